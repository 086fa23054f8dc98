// Four-state reset check

`timescale 1ns / 1ps

module xcheck_tb;

  localparam int LATENCY = fib_pkg::LATENCY;
  localparam int RESET_EDGES = 6;
  localparam int IDLE_EDGES = 300;
  localparam int KNOWN_REQUESTS = 48;
  localparam int UNWRITTEN_REQUESTS = 32;
  localparam int REQUESTS = KNOWN_REQUESTS + UNWRITTEN_REQUESTS;
  localparam int DRAIN_EDGES = 200;
  localparam int ACK_BOUND = 64;
  localparam int ERROR_LIMIT = 10;
  localparam int WATCHDOG_EDGES = 5000;

  // Table contents for the traffic
  // The kit memories OR each write into the stored word, so a word that starts X
  // only becomes fully known when every bit is written as one. An all-ones node is
  // a leaf with every prefix, which sends each lookup to direct next hop 0xFF.
  localparam logic [7:0]  DESTINATION_ROOT = 8'h5A;
  localparam logic [7:0]  SOURCE_ROOT = 8'hA5;
  localparam logic [7:0]  DIRECT_HOP = 8'hFF;
  localparam logic [63:0] ALL_ONES = '1;
  localparam logic [33:0] DIRECT_RECORD = '1;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        req_valid = 1'b0;
  logic [15:0] req_tag = '0;
  logic [63:0] req_dst = '0;
  logic [63:0] req_src = '0;
  logic        res_valid;
  logic [15:0] res_tag;
  logic [33:0] res_record;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [21:0] reg_addr = '0;
  logic [63:0] reg_wdata = '0;
  logic        reg_ack;
  logic [63:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  fib_lookup dut (
    .req_valid  (req_valid),
    .req_tag    (req_tag),
    .req_dst    (req_dst),
    .req_src    (req_src),
    .res_valid  (res_valid),
    .res_tag    (res_tag),
    .res_record (res_record),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Clock
  always #0.5 clk = ~clk;

  int edge_count = 0;

  always @(posedge clk)
    edge_count <= edge_count + 1;

  int error_count = 0;

  task automatic fail(input string message);
    error_count++;
    $display("xcheck: FAIL edge %0d: %s", edge_count, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("xcheck: stopped after %0d errors", error_count);
      $display("XCHECK FAIL");
      $fatal(1);
    end
  endtask

  // Checks between edges
  // Outputs are looked at half a cycle after the edge that drove them. Control
  // outputs are checked from the second edge of reset on, when the specification
  // has res_valid and reg_ack low.
  bit          checking = 1'b0;
  bit          in_reset = 1'b1;
  int          sent_edge [REQUESTS];
  logic [15:0] sent_tag [REQUESTS];
  bit          sent_known [REQUESTS];
  int          sent_count = 0;
  int          seen_count = 0;
  int          unknown_records = 0;

  always @(negedge clk) begin
    if (!checking && edge_count >= 2)
      checking = 1'b1;

    if (checking) begin
      if ($isunknown(res_valid))
        fail($sformatf("res_valid is %b", res_valid));
      if ($isunknown(reg_ack))
        fail($sformatf("reg_ack is %b", reg_ack));
      if ($isunknown(scan_out))
        fail($sformatf("scan_out is %b", scan_out));
      if (in_reset && res_valid !== 1'b0)
        fail("res_valid is not low in reset");
      if (in_reset && reg_ack !== 1'b0)
        fail("reg_ack is not low in reset");
      if (reg_ack === 1'b1 && $isunknown(reg_rdata))
        fail($sformatf("reg_rdata is %h while reg_ack is high", reg_rdata));
    end

    if (res_valid === 1'b1) begin
      if ($isunknown(res_tag))
        fail($sformatf("res_tag is %h while res_valid is high", res_tag));
      if (seen_count >= sent_count)
        fail("result without a request");
      else begin
        if (edge_count != sent_edge[seen_count] + LATENCY)
          fail($sformatf("result of the request taken at edge %0d came at edge %0d, expected %0d",
                         sent_edge[seen_count], edge_count, sent_edge[seen_count] + LATENCY));
        if (res_tag !== sent_tag[seen_count])
          fail($sformatf("res_tag %h, expected %h", res_tag, sent_tag[seen_count]));
        if (sent_known[seen_count] && res_record !== DIRECT_RECORD)
          fail($sformatf("res_record %h, expected %h", res_record, DIRECT_RECORD));
        if ($isunknown(res_record))
          unknown_records++;
        seen_count++;
      end
    end
    else if (seen_count < sent_count && edge_count > sent_edge[seen_count] + LATENCY) begin
      fail($sformatf("no result for the request taken at edge %0d", sent_edge[seen_count]));
      seen_count++;
    end
  end

  // Watchdog
  always @(posedge clk) begin
    if (edge_count > WATCHDOG_EDGES) begin
      $display("xcheck: watchdog expired at edge %0d", edge_count);
      $display("XCHECK FAIL");
      $fatal(1);
    end
  end

  // Four-phase register access
  task automatic access(input bit write, input logic [21:0] address, input logic [63:0] data,
                        output logic [63:0] read_word);
    int rise;

    @(negedge clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    rise = edge_count + 1;

    while (reg_ack !== 1'b1) begin
      @(negedge clk);
      if (edge_count - rise > ACK_BOUND) begin
        fail($sformatf("no reg_ack within %0d edges of reg_req", ACK_BOUND));
        return;
      end
    end
    read_word = reg_rdata;
    if (write && reg_rdata !== 64'd0)
      fail($sformatf("reg_rdata %h on a write acknowledge, expected zero", reg_rdata));

    reg_req = 1'b0;
    while (reg_ack !== 1'b0) begin
      @(negedge clk);
      if (edge_count - rise > 2 * ACK_BOUND) begin
        fail("reg_ack stays high after reg_req fell");
        return;
      end
    end
  endtask

  function automatic logic [21:0] segment_address(input int segment, input int memory, input logic [7:0] word);
    return {3'(segment), 7'd0, 4'(memory), word};
  endfunction

  function automatic logic [21:0] register_address(input int number);
    return {3'd7, 15'd0, 4'(number)};
  endfunction

  // Requests at 15 in 16 slots
  // A known lookup keeps the level 1 nibbles at 0 or 1, which select result word 3.
  task automatic send_traffic(input int count, input bit known);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      if (i % 16 == 15) begin
        req_valid = 1'b0;
        @(negedge clk);
      end
      req_valid = 1'b1;
      req_tag = 16'(sent_count) + (known ? 16'h1000 : 16'h2000);
      req_dst = {$urandom, $urandom};
      req_src = {$urandom, $urandom};
      if (known) begin
        req_dst[63:60] = 4'(i % 2);
        req_src[63:60] = 4'((i / 2) % 2);
      end
      sent_tag[sent_count] = req_tag;
      sent_known[sent_count] = known;
      sent_edge[sent_count] = edge_count + 1;
      sent_count++;
    end
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  logic [63:0] word;

  initial begin
    $display("xcheck: reset held for %0d edges", RESET_EDGES);
    repeat (RESET_EDGES) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    in_reset = 1'b0;
    $display("xcheck: reset released at edge %0d", edge_count);

    // Idle after reset
    repeat (IDLE_EDGES) @(negedge clk);
    $display("xcheck: %0d idle edges checked", IDLE_EDGES);

    // Write the roots, then the words that the traffic reads
    access(1'b1, register_address(1), 64'(DESTINATION_ROOT), word);
    access(1'b1, register_address(2), 64'(SOURCE_ROOT), word);
    access(1'b1, segment_address(0, 0, DESTINATION_ROOT), ALL_ONES, word);
    access(1'b1, segment_address(2, 0, SOURCE_ROOT), ALL_ONES, word);
    access(1'b1, segment_address(0, fib_pkg::RESULT_MEMORY, 8'd3), ALL_ONES, word);
    access(1'b1, segment_address(2, fib_pkg::RESULT_MEMORY, 8'd3), ALL_ONES, word);
    access(1'b1, {3'd6, 11'd0, DIRECT_HOP}, ALL_ONES, word);
    $display("xcheck: roots and tables written by edge %0d", edge_count);

    // Look up with reads in flight
    fork
      send_traffic(KNOWN_REQUESTS, 1'b1);
      begin
        repeat (5) @(negedge clk);
        access(1'b0, segment_address(0, 0, DESTINATION_ROOT), 64'd0, word);
        if (word !== ALL_ONES)
          fail($sformatf("node read returned %h, expected %h", word, ALL_ONES));
        access(1'b0, register_address(0), 64'd0, word);
        if (word !== fib_pkg::IDENTIFICATION)
          fail($sformatf("identification read returned %h, expected %h", word, fib_pkg::IDENTIFICATION));
      end
    join
    repeat (LATENCY + 2) @(negedge clk);
    access(1'b0, register_address(3), 64'd0, word);
    if (word !== 64'd0)
      fail($sformatf("corrected error count %h, expected zero", word));
    $display("xcheck: %0d lookups on written words checked by edge %0d", seen_count, edge_count);

    // Look up from unwritten roots
    // Node, result and table words are X here, so results carry any record,
    // but the valids, tags and acknowledges must stay known. The map is then read
    // at an unknown index, which the kit model answers by setting every entry to X,
    // so this phase must come last.
    access(1'b1, register_address(1), 64'd0, word);
    access(1'b1, register_address(2), 64'd0, word);
    fork
      send_traffic(UNWRITTEN_REQUESTS, 1'b0);
      begin
        repeat (5) @(negedge clk);
        access(1'b0, register_address(0), 64'd0, word);
        if (word !== fib_pkg::IDENTIFICATION)
          fail($sformatf("identification read returned %h, expected %h", word, fib_pkg::IDENTIFICATION));
      end
    join

    // Drain and keep checking
    repeat (DRAIN_EDGES) @(negedge clk);
    if (seen_count != sent_count)
      fail($sformatf("%0d results for %0d requests", seen_count, sent_count));
    $display("xcheck: %0d results checked, %0d of them with an unknown record, last edge %0d",
             seen_count, unknown_records, edge_count);

    if (error_count == 0) begin
      $display("XCHECK PASS");
      $finish;
    end
    $display("XCHECK FAIL");
    $fatal(1);
  end

endmodule
