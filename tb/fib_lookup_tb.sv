// Forwarding lookup testbench

module fib_lookup_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import fib_pkg::LEVELS;

  localparam int LATENCY = 11 + 4 * LEVELS;

  localparam int REQUEST_WORDS = 1 << 16;
  localparam int EXPECT_WORDS = 1 << 18;
  localparam int SCRIPT_WORDS = 1 << 16;
  localparam int NAME_WORDS = 1024;
  localparam int VERSIONS = 1024;

  localparam int ERROR_LIMIT = 5;
  localparam longint WATCHDOG_EDGES = 3_000_000;
  localparam int ACK_TIMEOUT = 5000;
  localparam int ACK_BOUND = 64;
  localparam int QUARTER_ACK_BOUND = 128;
  localparam int RELEASE_LIMIT = 16;
  localparam int DRAIN_TIMEOUT = 2000;

  // Script operations
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_TRAFFIC = 8'h03;
  localparam logic [7:0] OP_WAIT_SENT = 8'h04;
  localparam logic [7:0] OP_DRAIN = 8'h05;
  localparam logic [7:0] OP_RESET = 8'h07;
  localparam logic [7:0] OP_HOST = 8'h08;
  localparam logic [7:0] OP_ARM_RESET = 8'h09;
  localparam logic [7:0] OP_SAY = 8'h0A;
  localparam logic [7:0] OP_MEASURE = 8'h0B;
  localparam logic [7:0] OP_LEVELS = 8'h0C;

  // Read flags
  localparam int FLAG_EITHER = 0;

  // Host flags
  localparam int FLAG_REGISTERED_ACK = 0;
  localparam int FLAG_REISSUE = 1;

  // Reset phases of an armed access
  localparam int PHASE_REQUEST = 0;
  localparam int PHASE_ACK = 1;
  localparam int PHASE_RELEASE = 2;

  // Ports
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

  // Test data
  logic [175:0] requests [REQUEST_WORDS];
  logic [63:0]  expects [EXPECT_WORDS];
  logic [215:0] script [SCRIPT_WORDS];
  logic [1023:0] names [NAME_WORDS];
  string        test_name;
  string        data_dir;

  // Clock
  initial begin
    real period_ns;
    realtime high_time;
    realtime low_time;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;

    // Round the high phase to the 1 ps grid, so that the two phases add up to the period
    high_time = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_time = period_ns - high_time;
    forever begin
      #(low_time) clk = 1'b1;
      #(high_time) clk = 1'b0;
    end
  end

  longint edge_count = 0;

  always @(posedge clk)
    edge_count <= edge_count + 1;

  // Failure reporting
  bit verbose = 1'b0;
  int error_count = 0;
  bit finished = 1'b0;

  task automatic stop(bit passed);
    if (finished)
      return;
    finished = 1'b1;
    if (passed)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic fail(string message);
    if (finished)
      return;
    error_count++;
    $display("ERROR edge %0d: %s", edge_count, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("bench: stopped after %0d errors", error_count);
      stop(1'b0);
    end
  endtask

  // Expected record of a request at one table version
  function automatic bit expected_record(int unsigned index, int unsigned version, output logic [33:0] record);
    int unsigned entry;
    bit found;

    entry = requests[index][31:0];
    found = 1'b0;
    record = '0;
    for (int step = 0; step < VERSIONS; step++) begin
      if (expects[entry + step][55:40] > 16'(version))
        break;
      record = expects[entry + step][33:0];
      found = 1'b1;
      if (expects[entry + step][63])
        break;
    end
    return found;
  endfunction

  // Reset state seen at the port
  bit     rst_now = 1'b0;
  bit     rst_before = 1'b0;
  bit     rst_before2 = 1'b0;
  bit     rst_before3 = 1'b0;
  bit     judging = 1'b0;
  bit     port_open = 1'b0;
  bit     rst_next = 1'b0;
  int     reset_left = 4;
  int     reset_ordered = 0;
  int     reset_served = 0;
  int     reset_length = 0;
  bit     align_traffic = 1'b0;
  longint reset_count = 0;

  // Traffic generator
  bit          traffic_active = 1'b0;
  int unsigned traffic_first;
  int unsigned traffic_count;
  int unsigned traffic_cycle;
  int unsigned traffic_period;
  int unsigned traffic_busy;
  int unsigned traffic_phase;
  int unsigned traffic_sent = 0;
  bit          traffic_full_rate = 1'b0;
  int          traffic_ordered = 0;
  int          traffic_started = 0;
  bit          driven_valid = 1'b0;
  int unsigned driven_index;

  // Lookups in flight
  typedef struct packed {
    int unsigned index;
    logic [15:0] tag;
    longint      taken;
    int unsigned low;
    int unsigned high;
    longint      idle_before;
  } flight_t;

  flight_t     flight [$];
  longint      results_checked = 0;
  longint      requests_taken = 0;
  int          max_latency = 0;
  longint      last_idle_edge = -1;
  longint      idle_stamp [256];

  // Table versions
  // Every write that changes an answer starts a new version. A lookup may see any version from the
  // last one acknowledged before it was taken to the last one whose write had a slot before it.
  int unsigned version_low = 0;
  int unsigned version_high = 0;
  int unsigned version_floor = 0;
  longint      last_taken_at_max [VERSIONS];

  // Register access in progress
  bit          access_open = 1'b0;
  longint      access_rise;
  int          access_idles;
  int          access_slots;
  longint      access_slot_edge;
  bit          access_bounded;
  bit          access_write;
  logic [21:0] access_addr;
  logic [63:0] access_expect;
  logic [63:0] access_alt;
  bit          access_either;
  int unsigned access_version;
  longint      accesses_done = 0;

  // Acknowledge monitor
  bit          ack_before = 1'b0;
  logic [63:0] ack_rdata;
  longint      ack_edge = 0;
  bit          release_seen = 1'b0;
  longint      release_edge = 0;

  // Host
  typedef enum logic [2:0] {
    HOST_IDLE,
    HOST_WAIT_ACK,
    HOST_HOLD,
    HOST_WAIT_RELEASE,
    HOST_SETTLE,
    HOST_RESET
  } host_state_t;

  host_state_t host_state = HOST_IDLE;
  int          host_ordered = 0;
  int          host_finished = 0;
  bit          host_registered_ack = 1'b0;
  bit          host_reissue = 1'b1;
  bit          command_write;
  logic [21:0] command_addr;
  logic [63:0] command_wdata;
  logic [63:0] command_expect;
  logic [63:0] command_alt;
  bit          command_either;
  int unsigned command_version;
  bit          command_acked;
  bit          command_aborted;
  longint      command_raise_edge;

  // Reset armed on the next access
  bit          arm_active = 1'b0;
  int          arm_phase;
  int          arm_delay;
  int          arm_length;
  int          arm_count;
  bit          arm_fired = 1'b0;

  // Throughput window, opened and closed at request counts of the current traffic
  int          measure_state = 0;
  longint      measure_start;
  longint      measure_results;
  int unsigned measure_from;
  int unsigned measure_to;

  // Quarter writes take two slots
  function automatic bit quarter_write(bit write, logic [21:0] address);
    return write && address[21:19] == 3'd4;
  endfunction

  // Check one result against the head of the flight queue
  task automatic check_result(longint now);
    flight_t     head;
    logic [33:0] record;
    logic [33:0] listed;
    int          latency;
    int unsigned first;
    int unsigned least;
    int unsigned most;
    bit          matched;
    string       wanted;

    if (flight.size() == 0) begin
      fail($sformatf("result with no lookup in flight: tag 0x%04h record 0x%09h", res_tag, res_record));
      return;
    end
    head = flight.pop_front();
    latency = int'(now - head.taken);
    if (latency > max_latency)
      max_latency = latency;
    if (latency != LATENCY)
      fail($sformatf("request %0d (tag 0x%04h) taken at edge %0d gave its result after %0d cycles, expected %0d",
                     head.index, head.tag, head.taken, latency, LATENCY));
    if (res_tag !== head.tag)
      fail($sformatf("result tag 0x%04h, expected 0x%04h of request %0d taken at edge %0d",
                     res_tag, head.tag, head.index, head.taken));

    // Find the table versions that give this record
    first = head.low > version_floor ? head.low : version_floor;
    matched = 1'b0;
    least = 0;
    most = 0;
    wanted = "";
    listed = '1;
    for (int unsigned version = first; version <= head.high; version++) begin
      if (!expected_record(head.index, version, record))
        continue;
      if (record === res_record) begin
        if (!matched)
          least = version;
        most = version;
        matched = 1'b1;
      end else if (record !== listed && wanted.len() < 120) begin
        wanted = {wanted, $sformatf(" 0x%09h (version %0d)", record, version)};
        listed = record;
      end
    end
    if (head.high < first) begin
      if (head.high < version_floor)
        fail($sformatf("request %0d (tag 0x%04h) taken at edge %0d: lookups ahead of it already saw table version %0d, but it was taken before any access beyond version %0d had a slot",
                       head.index, head.tag, head.taken, version_floor, head.high));
      else
        fail($sformatf("request %0d (tag 0x%04h): no table version between %0d and %0d", head.index, head.tag,
                       first, head.high));
      return;
    end
    if (!matched) begin
      fail($sformatf("request %0d (tag 0x%04h, dst 0x%016h, src 0x%016h) taken at edge %0d: record 0x%09h, expected%s, table versions %0d to %0d allowed",
                     head.index, head.tag, requests[head.index][159:96], requests[head.index][95:32], head.taken,
                     res_record, wanted, first, head.high));
      return;
    end

    // A newer table version can only start behind an idle slot
    if (least > version_floor) begin
      longint pinned;
      pinned = -1;
      for (int unsigned version = 0; version < least; version++)
        if (last_taken_at_max[version] > pinned)
          pinned = last_taken_at_max[version];
      if (head.idle_before <= pinned)
        fail($sformatf("request %0d taken at edge %0d sees table version %0d, but request at edge %0d saw an older one and no idle slot lies between them",
                       head.index, head.taken, least, pinned));
      $display("bench: edge %0d, results reach table version %0d with the request taken at edge %0d", now, least,
               head.taken);
      version_floor = least;
    end
    if (head.taken > last_taken_at_max[most])
      last_taken_at_max[most] = head.taken;
    results_checked++;
    if (results_checked % 2000 == 0)
      $display("bench: edge %0d, %0d results checked", now, results_checked);
  endtask

  // Acknowledge of the open access
  task automatic complete_access(longint now);
    logic [63:0] wanted;
    int          bound;
    longint      token;

    access_open = 1'b0;
    command_acked = 1'b1;
    accesses_done++;
    ack_edge = now;
    release_seen = 1'b0;
    ack_rdata = reg_rdata;

    // The acknowledge is driven from the edge that would drive a result of the token's slot
    token = now - LATENCY;
    if (verbose)
      $display("bench: edge %0d, access 0x%06h acknowledged %0d cycles after reg_req rose, token slot at edge %0d",
               now, access_addr, now - access_rise, token);
    if (access_idles < access_slots)
      fail($sformatf("access 0x%06h acknowledged at edge %0d, but only %0d of its %0d idle slots passed since reg_req rose at edge %0d",
                     access_addr, now, access_idles, access_slots, access_rise));
    else if (token < access_slot_edge)
      fail($sformatf("access 0x%06h acknowledged at edge %0d, %0d cycles after its earliest slot at edge %0d, expected at least %0d",
                     access_addr, now, now - access_slot_edge, access_slot_edge, LATENCY));
    else if (idle_stamp[token % 256] != token)
      fail($sformatf("access 0x%06h acknowledged at edge %0d, but edge %0d, %0d cycles earlier, was no idle slot",
                     access_addr, now, token, LATENCY));
    bound = quarter_write(access_write, access_addr) ? QUARTER_ACK_BOUND : ACK_BOUND;
    if (access_bounded && now - access_rise > bound)
      fail($sformatf("access 0x%06h acknowledged %0d cycles after reg_req rose at edge %0d, the limit is %0d",
                     access_addr, now - access_rise, access_rise, bound));

    if (access_write) begin
      if (reg_rdata !== 64'h0)
        fail($sformatf("write 0x%06h acknowledged with reg_rdata 0x%016h, expected zero", access_addr, reg_rdata));
      if (access_version > version_low)
        version_low = access_version;
    end else begin
      wanted = access_expect;
      if (access_either && reg_rdata === access_alt)
        wanted = access_alt;
      if (access_either)
        $display("bench: edge %0d, read 0x%06h gives the %s value 0x%016h", now, access_addr,
                 wanted == access_expect ? "old" : "new", reg_rdata);
      if (reg_rdata !== wanted) begin
        if (access_either)
          fail($sformatf("read 0x%06h returned 0x%016h, expected 0x%016h or 0x%016h", access_addr, reg_rdata,
                         access_expect, access_alt));
        else
          fail($sformatf("read 0x%06h returned 0x%016h, expected 0x%016h", access_addr, reg_rdata, access_expect));
      end
    end
    if ($isunknown(reg_rdata))
      fail($sformatf("reg_rdata 0x%016h unknown with reg_ack", reg_rdata));
  endtask

  // Observe the outputs launched at the last edge
  task automatic observe(longint now);
    bit      taken;
    flight_t entry;

    if (now >= 2 && !rst_before)
      judging = 1'b1;
    if (!judging)
      return;

    // Control outputs are never unknown
    if ($isunknown(res_valid) || $isunknown(reg_ack)) begin
      fail($sformatf("res_valid %b or reg_ack %b unknown", res_valid, reg_ack));
      return;
    end

    // Outputs are low from the first edge after reset is sampled
    if (!rst_before && res_valid)
      fail("res_valid high in the cycle after rst_n was sampled low");
    if (!rst_before && reg_ack)
      fail("reg_ack high in the cycle after rst_n was sampled low");

    // Results
    if (res_valid) begin
      if ($isunknown(res_tag) || $isunknown(res_record))
        fail($sformatf("res_tag 0x%04h or res_record 0x%09h unknown with res_valid", res_tag, res_record));
      check_result(now);
      if (measure_state >= 2)
        measure_results++;
    end

    // Lookups in flight when reset is sampled give no result
    if (!rst_now && rst_before && flight.size() > 0) begin
      $display("bench: edge %0d, reset drops %0d lookups in flight", now, flight.size());
      flight.delete();
    end

    if (flight.size() > 0 && flight[0].taken + LATENCY <= now) begin
      fail($sformatf("no result for request %0d (tag 0x%04h) taken at edge %0d", flight[0].index, flight[0].tag,
                     flight[0].taken));
      void'(flight.pop_front());
    end

    // Register port handshake
    if (reg_ack && !ack_before) begin
      if (!access_open)
        fail($sformatf("reg_ack rose at edge %0d with no access open (reg_req %b)", now, reg_req));
      else
        complete_access(now);
    end
    if (ack_before && !reg_req && now > ack_edge)
      if (!release_seen) begin
        release_seen = 1'b1;
        release_edge = now;
      end
    if (reg_ack && ack_before) begin
      if (reg_rdata !== ack_rdata)
        fail($sformatf("reg_rdata changed from 0x%016h to 0x%016h while reg_ack was high", ack_rdata, reg_rdata));
      if (release_seen && now - release_edge > RELEASE_LIMIT)
        fail($sformatf("reg_ack still high %0d cycles after reg_req was sampled low", now - release_edge));
    end
    if (!reg_ack && ack_before && rst_before && !release_seen)
      fail("reg_ack fell before reg_req was sampled low");
    ack_before = reg_ack;

    // Reset aborts the open access
    if (!rst_now && access_open) begin
      access_open = 1'b0;
      command_aborted = 1'b1;
      $display("bench: edge %0d, reset aborts access 0x%06h", now, access_addr);
    end

    // Requests taken, and idle slots
    taken = port_open && req_valid;
    if (port_open && !rst_before3 && now > 8)
      $display("bench: edge %0d is edge R + 2: req_valid %b, reg_req %b", now, req_valid, reg_req);
    if (taken) begin
      entry.index = driven_index;
      entry.tag = req_tag;
      entry.taken = now;
      entry.low = version_low;
      entry.high = version_high;
      entry.idle_before = last_idle_edge;
      flight.push_back(entry);
      requests_taken++;
      if (!driven_valid)
        fail("bench lost track of the request on the port");
    end else if (port_open) begin
      last_idle_edge = now;
      idle_stamp[now % 256] = now;
      if (access_open && access_idles < access_slots) begin
        access_idles++;
        if (access_idles == access_slots) begin
          access_slot_edge = now;
          if (access_write && access_version > version_high)
            version_high = access_version;
        end
      end
    end
    if (access_open && traffic_active && traffic_full_rate)
      access_bounded = 1'b0;
  endtask

  // Drive the next reset value
  task automatic drive_reset(longint now);
    if (reset_served != reset_ordered) begin
      reset_served = reset_ordered;
      reset_left = reset_length;
      align_traffic = 1'b1;
    end
    if (reset_left > 0) begin
      if (rst_now)
        reset_count++;
      rst_next = 1'b0;
      reset_left--;
    end else begin
      rst_next = 1'b1;
    end
    rst_n <= rst_next;
  endtask

  // Drive the next request
  task automatic drive_traffic();
    logic [175:0] request;

    if (traffic_started != traffic_ordered) begin
      traffic_started = traffic_ordered;
      traffic_active = 1'b1;
      traffic_sent = 0;
      traffic_phase = 0;
    end

    // Put edges R to R + 2 in the busy part of the pattern
    if (align_traffic && rst_next) begin
      align_traffic = 1'b0;
      traffic_phase = 0;
    end

    driven_valid = 1'b0;
    if (traffic_active && traffic_sent < traffic_count && traffic_phase < traffic_busy) begin
      driven_index = traffic_first + traffic_sent % traffic_cycle;
      request = requests[driven_index];
      req_valid <= 1'b1;
      req_tag <= request[175:160];
      req_dst <= request[159:96];
      req_src <= request[95:32];
      driven_valid = 1'b1;
      traffic_sent++;
    end else begin
      req_valid <= 1'b0;
      req_tag <= 16'($urandom);
      req_dst <= {$urandom, $urandom};
      req_src <= {$urandom, $urandom};
    end
    if (traffic_active) begin
      traffic_phase = (traffic_phase + 1) % traffic_period;
      if (traffic_sent >= traffic_count)
        traffic_active = 1'b0;
    end
  endtask

  // Raise reg_req for the current command
  task automatic raise_request(longint now);
    reg_req <= 1'b1;
    reg_write <= command_write;
    reg_addr <= command_addr;
    reg_wdata <= command_wdata;
    command_raise_edge = now + 1;

    access_open = 1'b1;
    access_rise = now + 1;
    access_idles = 0;
    access_slots = quarter_write(command_write, command_addr) ? 2 : 1;
    access_bounded = !(traffic_active && traffic_full_rate);
    access_write = command_write;
    access_addr = command_addr;
    access_expect = command_expect;
    access_alt = command_alt;
    access_either = command_either;
    access_version = command_version;
  endtask

  task automatic lower_request();
    reg_req <= 1'b0;
    reg_write <= 1'($urandom);
    reg_addr <= 22'($urandom);
    reg_wdata <= {$urandom, $urandom};
  endtask

  task automatic finish_command();
    host_finished++;
    host_state = HOST_IDLE;

    // An armed reset belongs to one access
    if (arm_active) begin
      $display("bench: edge %0d, access 0x%06h completed before its armed reset", edge_count, command_addr);
      arm_active = 1'b0;
    end
  endtask

  task automatic start_reset(int length);
    reset_length = length;
    reset_ordered++;
  endtask

  // Drive the register port
  task automatic drive_host(longint now);
    bit can_raise;
    bit reset_starting;

    // Reset ordered by an armed access
    if (arm_active && host_state != HOST_IDLE && !arm_fired) begin
      case (arm_phase)
        PHASE_REQUEST: begin
          if (host_state == HOST_WAIT_ACK && !command_acked) begin
            if (arm_count >= arm_delay) begin
              arm_fired = 1'b1;
              start_reset(arm_length);
            end
            arm_count++;
          end
        end
        PHASE_ACK: begin
          if (host_state == HOST_WAIT_ACK && command_acked) begin
            arm_fired = 1'b1;
            start_reset(arm_length);
          end
        end
        default: begin
          if (command_acked && (host_state == HOST_WAIT_ACK || host_state == HOST_WAIT_RELEASE)) begin
            if (arm_count >= arm_delay) begin
              arm_fired = 1'b1;
              start_reset(arm_length);
            end
            arm_count++;
          end
        end
      endcase
      if (arm_fired) begin
        $display("bench: edge %0d, reset in handshake phase %0d of access 0x%06h, %0d cycles after reg_req rose, %0d idle slots passed",
                 now, arm_phase, command_addr, now + 1 - access_rise, access_idles);
        arm_active = 1'b0;
      end
    end

    reset_starting = reset_served != reset_ordered;

    // A host lowers reg_req as reset starts and waits for the verdict of the next edge
    if (reset_starting && host_state != HOST_IDLE && host_state != HOST_RESET) begin
      if (!(arm_fired && arm_phase == PHASE_ACK && host_state == HOST_WAIT_ACK))
        lower_request();
      host_state = HOST_RESET;
      return;
    end

    case (host_state)
      HOST_IDLE: begin
        can_raise = host_finished != host_ordered && !reset_starting && reset_left == 0 && rst_now && rst_before
                    && !reg_ack && !reg_req;

        // The script may order a reset for this same edge
        can_raise = can_raise && reset_served == reset_ordered;
        if (can_raise) begin
          raise_request(now);
          host_state = HOST_WAIT_ACK;
        end
      end
      HOST_WAIT_ACK: begin
        if (command_acked) begin
          if (host_registered_ack) begin
            host_state = HOST_HOLD;
          end else begin
            lower_request();
            host_state = HOST_WAIT_RELEASE;
          end
        end else if (now - command_raise_edge > ACK_TIMEOUT) begin
          fail($sformatf("no acknowledge for access 0x%06h within %0d cycles", command_addr, ACK_TIMEOUT));
          lower_request();
          access_open = 1'b0;
          finish_command();
        end
      end
      HOST_HOLD: begin
        lower_request();
        host_state = HOST_WAIT_RELEASE;
      end
      HOST_WAIT_RELEASE: begin
        if (!reg_ack) begin
          if (host_registered_ack)
            host_state = HOST_SETTLE;
          else
            finish_command();
        end else if (now - ack_edge > ACK_TIMEOUT) begin
          fail("reg_ack never fell");
          finish_command();
        end
      end
      HOST_SETTLE: begin
        finish_command();
      end
      HOST_RESET: begin
        lower_request();

        // Decide at edge R, after the verdict of the first reset edge
        if (rst_now && !rst_before && !reset_starting) begin
          if (command_acked) begin
            finish_command();
          end else if (host_reissue) begin
            $display("bench: edge %0d, access 0x%06h is issued again after reset", now, command_addr);
            command_aborted = 1'b0;
            host_state = HOST_IDLE;
          end else begin
            finish_command();
          end
        end
      end
      default: begin
        host_state = HOST_IDLE;
      end
    endcase
  endtask

  // Measure results over whole 16-cycle frames
  task automatic drive_measure(longint now);
    if (measure_state == 1 && traffic_sent >= measure_from) begin
      measure_state = 2;
      measure_start = now;
      measure_results = 0;
      $display("FIGURE traffic_from_ns %0.1f", $realtime);
    end
    if (measure_state == 2 && traffic_sent >= measure_to)
      measure_state = 3;
    if (!traffic_active && measure_state != 0 && measure_state != 3) begin
      fail("the traffic ended before the throughput window closed");
      measure_state = 0;
    end
    if (measure_state == 3 && (now - measure_start) % 16 == 0) begin
      $display("bench: %0d results in %0d cycles from edge %0d", measure_results, now - measure_start,
               measure_start + 1);
      $display("FIGURE lookups_per_16_cycles %0.3f", 16.0 * real'(measure_results) / real'(now - measure_start));
      $display("FIGURE traffic_to_ns %0.1f", $realtime);
      measure_state = 0;
    end
  endtask

  // Cycle engine: observe at the falling edge, drive for the next rising edge
  always @(negedge clk) begin
    longint now;

    now = edge_count;
    rst_before3 = rst_before2;
    rst_before2 = rst_before;
    rst_before = rst_now;
    rst_now = rst_n;
    port_open = rst_now && rst_before && rst_before2;

    observe(now);
    drive_host(now);
    drive_reset(now);
    drive_traffic();
    drive_measure(now);

    if (now > WATCHDOG_EDGES) begin
      fail("watchdog, the run did not finish");
      stop(1'b0);
    end
  end

  // Wait routines for the script
  task automatic wait_edges(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_host();
    longint start;
    start = edge_count;
    while (host_finished != host_ordered) begin
      @(posedge clk);
      if (edge_count - start > 4 * ACK_TIMEOUT) begin
        fail("host command never finished");
        host_finished = host_ordered;
      end
    end
  endtask

  task automatic wait_traffic();
    while (traffic_active || traffic_started != traffic_ordered)
      @(posedge clk);
  endtask

  task automatic drain();
    longint start;
    wait_traffic();
    wait_host();
    start = edge_count;
    while (flight.size() > 0) begin
      @(posedge clk);
      if (edge_count - start > DRAIN_TIMEOUT) begin
        fail("lookups still in flight long after the traffic stopped");
        flight.delete();
      end
    end
    wait_edges(4);
  endtask

  // Progress messages are ASCII, right-aligned in 128 bytes
  function automatic string name_of(int number);
    if (number >= 0 && number < NAME_WORDS)
      return string'(names[number]);
    return $sformatf("step %0d", number);
  endfunction

  // Read the test data
  task automatic load_data();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    verbose = $test$plusargs("verbose");
    data_dir = {"tb/data/", test_name, "/"};

    foreach (script[index])
      script[index] = '0;
    foreach (expects[index])
      expects[index] = 64'h8000_0000_0000_0000;
    foreach (last_taken_at_max[index])
      last_taken_at_max[index] = -1;
    foreach (idle_stamp[index])
      idle_stamp[index] = -1;

    foreach (names[index])
      names[index] = '0;

    $readmemh({data_dir, "script.hex"}, script);
    if (script[0][215:208] != OP_LEVELS) begin
      $display("ERROR: no test data in %s, run make -C tb data", data_dir);
      stop(1'b0);
      return;
    end
    $readmemh({data_dir, "requests.hex"}, requests);
    $readmemh({data_dir, "expects.hex"}, expects);
    $readmemh({data_dir, "names.hex"}, names);
  endtask

  // Script
  initial begin
    logic [215:0] step;
    logic [7:0]   operation;
    logic [7:0]   flags;
    logic [15:0]  version;
    logic [21:0]  address;
    logic [63:0]  data;
    logic [63:0]  alt;
    logic [31:0]  argument;

    load_data();
    $display("bench: test %s, %0d levels, latency %0d cycles", test_name, LEVELS, LATENCY);

    // Wait for the power-up reset
    wait_edges(8);

    for (int pc = 0; pc < SCRIPT_WORDS && !finished; pc++) begin
      step = script[pc];
      operation = step[215:208];
      flags = step[207:200];
      version = step[199:184];
      address = step[181:160];
      data = step[159:96];
      alt = step[95:32];
      argument = step[31:0];

      case (operation)
        OP_WRITE, OP_READ: begin
          @(posedge clk);
          command_write = operation == OP_WRITE;
          command_addr = address;
          command_wdata = operation == OP_WRITE ? data : {$urandom, $urandom};
          command_expect = data;
          command_alt = alt;
          command_either = flags[FLAG_EITHER];
          command_version = version;
          command_acked = 1'b0;
          command_aborted = 1'b0;
          host_ordered++;
          wait_host();
        end
        OP_TRAFFIC: begin
          wait_traffic();
          @(posedge clk);
          traffic_first = data[31:0];
          traffic_count = data[63:32];
          traffic_cycle = alt[31:0] != 0 ? alt[31:0] : data[63:32];
          traffic_period = argument[7:0];
          traffic_busy = argument[15:8];
          traffic_full_rate = traffic_busy >= traffic_period;
          traffic_ordered++;
          @(posedge clk);
        end
        OP_WAIT_SENT: begin
          while (traffic_started != traffic_ordered || traffic_active && traffic_sent < data[31:0])
            @(posedge clk);
        end
        OP_DRAIN: begin
          drain();
        end
        OP_RESET: begin
          @(posedge clk);
          start_reset(argument[7:0]);
          while (reset_served != reset_ordered || reset_left > 0)
            @(posedge clk);
          wait_host();
        end
        OP_HOST: begin
          host_registered_ack = flags[FLAG_REGISTERED_ACK];
          host_reissue = flags[FLAG_REISSUE];
        end
        OP_ARM_RESET: begin
          @(posedge clk);
          arm_phase = flags;
          arm_length = argument[7:0];
          arm_delay = argument[15:8];
          arm_count = 0;
          arm_fired = 1'b0;
          arm_active = 1'b1;
        end
        OP_SAY: begin
          $display("bench: edge %0d, %s", edge_count, name_of(argument));
        end
        OP_MEASURE: begin
          @(posedge clk);
          measure_from = data[31:0];
          measure_to = data[63:32];
          measure_state = 1;
        end
        OP_LEVELS: begin
          if (data != 64'(LEVELS)) begin
            $display("ERROR: the data in %s were made for %0d levels, the design has %0d", data_dir, data, LEVELS);
            stop(1'b0);
          end
        end
        OP_END: begin
          drain();
          if (arm_active)
            fail("an armed reset never fired");
          if (measure_state != 0)
            fail("the throughput window never closed");
          $display("bench: %0d requests taken, %0d results checked, %0d register accesses, %0d resets",
                   requests_taken, results_checked, accesses_done, reset_count);
          if (results_checked > 0)
            $display("FIGURE latency_cycles %0d", max_latency);
          if (error_count == 0 && results_checked == 0)
            fail("the script checked no result");
          stop(error_count == 0);
        end
        default: begin
          fail($sformatf("unknown script operation 0x%02h at line %0d", operation, pc));
        end
      endcase
    end
    fail("script has no end");
    stop(1'b0);
  end

endmodule
