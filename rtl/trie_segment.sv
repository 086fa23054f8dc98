// Trie segment partition

module trie_segment (
  input  logic        in_valid,
  input  logic        in_token,
  input  logic [31:0] in_key,
  input  logic        in_node_valid,
  input  logic [7:0]  in_node,
  input  logic        in_match_valid,
  input  logic [15:0] in_match,
  input  logic        upd_valid,
  input  logic        upd_write,
  input  logic [3:0]  upd_mem,
  input  logic [7:0]  upd_addr,
  input  logic [63:0] upd_wdata,
  output logic        upd_rvalid,
  output logic [63:0] upd_rdata,
  output logic        out_valid,
  output logic        out_token,
  output logic        out_node_valid,
  output logic [7:0]  out_node,
  output logic        out_match_valid,
  output logic [15:0] out_match,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out
);

  localparam int LEVELS = fib_pkg::LEVELS;

  logic reset_n;
  logic test_enable;

  // Register the reset
  always_ff @(posedge clk)
    reset_n <= rst_n;

  // Open every clock gate in test
  // The test controls go to the gates unregistered, because a registered scan enable would lag the shift by a cycle.
  assign test_enable = scan_en | test_mode;

  // Tie off scan outputs until stitching
  assign scan_out = 2'b00;

  logic        input_valid;
  logic        input_token;
  logic        input_node_valid;
  logic        input_match_valid;
  logic [31:0] input_key;
  logic [7:0]  input_node;
  logic [15:0] input_match;

  // Register the slot control
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
      input_token <= 1'b0;
      input_node_valid <= 1'b0;
      input_match_valid <= 1'b0;
    end
    else begin
      input_valid <= in_valid;
      input_token <= in_token;
      input_node_valid <= in_valid & in_node_valid;
      input_match_valid <= in_valid & in_match_valid;
    end
  end

  // Register the slot data
  always_ff @(posedge clk) begin
    input_key <= in_key;
    input_node <= in_node;
    input_match <= in_match;
  end

  logic        update_valid;
  logic        update_write;
  logic [3:0]  update_memory;
  logic [7:0]  update_address;
  logic [63:0] update_data;

  // Register the write bus
  always_ff @(posedge clk) begin
    if (!reset_n)
      update_valid <= 1'b0;
    else
      update_valid <= upd_valid;
  end

  always_ff @(posedge clk) begin
    update_write <= upd_write;
    update_memory <= upd_mem;
    update_address <= upd_addr;
    update_data <= upd_wdata;
  end

  logic [LEVELS-1:0] level_select;
  logic              result_select;
  logic              reserved_select;

  // Decode the memory number
  always_comb begin
    for (int level = 0; level < LEVELS; level++)
      level_select[level] = update_valid & (update_memory == 4'(level));
  end

  assign result_select = update_valid & (update_memory == 4'(fib_pkg::RESULT_MEMORY));
  assign reserved_select = update_valid & (update_memory >= 4'(LEVELS)) & ~result_select;

  logic        slot_valid       [LEVELS + 1];
  logic        slot_token       [LEVELS + 1];
  logic        slot_node_valid  [LEVELS + 1];
  logic        slot_match_valid [LEVELS + 1];
  logic        slot_match_own   [LEVELS + 1];
  logic [31:0] slot_key         [LEVELS + 1];
  logic [7:0]  slot_node        [LEVELS + 1];
  logic [3:0]  slot_node_offset [LEVELS + 1];
  logic [17:0] slot_match       [LEVELS + 1];
  logic [63:0] level_data       [LEVELS];
  logic [LEVELS-1:0] level_token_read;

  // Enter level 1 from the input registers
  assign slot_valid[0] = input_valid;
  assign slot_token[0] = input_token;
  assign slot_node_valid[0] = input_node_valid;
  assign slot_match_valid[0] = input_match_valid;
  assign slot_match_own[0] = 1'b0;
  assign slot_key[0] = input_key;
  assign slot_node[0] = input_node;
  assign slot_node_offset[0] = 4'd0;
  assign slot_match[0] = {2'b00, input_match};

  // Walk the levels
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    trie_level u_level (
      .clk             (clk),
      .reset_n         (reset_n),
      .test_enable     (test_enable),
      .update_select   (level_select[level]),
      .update_write    (update_write),
      .update_address  (update_address),
      .update_data     (update_data),
      .token_read      (level_token_read[level]),
      .read_data       (level_data[level]),
      .in_valid        (slot_valid[level]),
      .in_token        (slot_token[level]),
      .in_node_valid   (slot_node_valid[level]),
      .in_match_valid  (slot_match_valid[level]),
      .in_match_own    (slot_match_own[level]),
      .in_key          (slot_key[level]),
      .in_node         (slot_node[level]),
      .in_node_offset  (slot_node_offset[level]),
      .in_match        (slot_match[level]),
      .out_valid       (slot_valid[level + 1]),
      .out_token       (slot_token[level + 1]),
      .out_node_valid  (slot_node_valid[level + 1]),
      .out_match_valid (slot_match_valid[level + 1]),
      .out_match_own   (slot_match_own[level + 1]),
      .out_key         (slot_key[level + 1]),
      .out_node        (slot_node[level + 1]),
      .out_node_offset (slot_node_offset[level + 1]),
      .out_match       (slot_match[level + 1])
    );
  end

  logic        result_valid;
  logic        result_token;
  logic        result_node_valid;
  logic        result_match_valid;
  logic [7:0]  result_node;
  logic [15:0] result_match;
  logic        result_token_read;
  logic [63:0] result_data;

  // Read the result memory
  trie_result u_result (
    .clk             (clk),
    .reset_n         (reset_n),
    .test_enable     (test_enable),
    .update_select   (result_select),
    .update_write    (update_write),
    .update_address  (update_address),
    .update_data     (update_data),
    .token_read      (result_token_read),
    .read_data       (result_data),
    .in_valid        (slot_valid[LEVELS]),
    .in_token        (slot_token[LEVELS]),
    .in_node_valid   (slot_node_valid[LEVELS]),
    .in_match_valid  (slot_match_valid[LEVELS]),
    .in_match_own    (slot_match_own[LEVELS]),
    .in_node         (slot_node[LEVELS]),
    .in_node_offset  (slot_node_offset[LEVELS]),
    .in_match        (slot_match[LEVELS]),
    .out_valid       (result_valid),
    .out_token       (result_token),
    .out_node_valid  (result_node_valid),
    .out_match_valid (result_match_valid),
    .out_node        (result_node),
    .out_match       (result_match)
  );

  // Register the output control
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_token <= 1'b0;
      out_node_valid <= 1'b0;
      out_match_valid <= 1'b0;
    end
    else begin
      out_valid <= result_valid;
      out_token <= result_token;
      out_node_valid <= result_node_valid;
      out_match_valid <= result_match_valid;
    end
  end

  logic output_clk;

  // Register the output data
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (result_valid | result_token),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_node <= result_node;
    out_match <= result_match;
  end

  logic        readback_load;
  logic [63:0] readback_word;
  logic        readback_clk;

  // Load read-back after a token read
  // A reserved memory number loads zero when the token passes the result memory, so the access still completes with a defined word.
  assign readback_load = (|level_token_read) | result_token_read | (result_token & reserved_select & ~update_write);

  // Select the word by memory number
  always_comb begin
    readback_word = result_data & {64{result_select}};
    for (int level = 0; level < LEVELS; level++)
      readback_word = readback_word | (level_data[level] & {64{level_select[level]}});
  end

  // Register the read-back word
  always_ff @(posedge clk) begin
    if (!reset_n)
      upd_rvalid <= 1'b0;
    else
      upd_rvalid <= readback_load;
  end

  clock_gate u_readback_gate (
    .clk         (clk),
    .enable      (readback_load),
    .test_enable (test_enable),
    .gated_clk   (readback_clk)
  );

  always_ff @(posedge readback_clk)
    upd_rdata <= readback_word;

endmodule
