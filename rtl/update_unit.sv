// Update unit

module update_unit (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 test_enable,
  input  logic                 port_open,
  input  logic                 reg_req,
  input  logic                 reg_write,
  input  logic [21:0]          reg_addr,
  input  logic [63:0]          reg_wdata,
  output logic                 reg_ack,
  output logic [63:0]          reg_rdata,
  output logic                 token_request,
  input  logic                 slot_token,
  input  logic                 status_token,
  input  logic                 token_complete,
  output logic [2:0]           bus_unit,
  output logic                 bus_raw,
  output logic [11:0]          bus_address,
  output logic                 bus_write,
  output logic                 bus_second,
  output logic [63:0]          bus_data,
  output logic                 bus_load,
  output logic [3:0]           segment_select,
  output logic [1:0]           table_select,
  input  logic [3:0][63:0]     segment_word,
  input  logic [63:0]          row_word,
  input  logic [63:0]          block_word,
  input  logic [33:0]          map_record,
  input  logic                 corrected_error,
  input  logic                 uncorrectable_error,
  input  logic [11:0]          error_address,
  output logic [7:0]           destination_root,
  output logic [7:0]           source_root
);

  localparam logic [2:0] UNIT_ROW = 3'd4;
  localparam logic [2:0] UNIT_BLOCK = 3'd5;
  localparam logic [2:0] UNIT_REGISTER = 3'd7;

  typedef enum logic [2:0] {
    WAIT_LOW,
    READY,
    LOAD,
    ISSUE,
    FLIGHT,
    DONE
  } state_t;

  state_t state;

  logic        request_sample;
  logic        write_sample;
  logic [63:0] data_sample;

  // Address bits 17:12 name nothing in any unit and are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  logic [21:0] address_sample;
  /* verilator lint_on UNUSEDSIGNAL */

  // Register the port inputs
  always_ff @(posedge clk) begin
    request_sample <= reg_req;
    write_sample <= reg_write;
    address_sample <= reg_addr;
    data_sample <= reg_wdata;
  end

  logic start;
  logic first_half;
  logic second_half;
  logic finish;

  assign start = (state == READY) & request_sample & port_open;
  assign first_half = (bus_unit == UNIT_ROW) & bus_write & ~bus_second;
  assign second_half = (state == FLIGHT) & token_complete & first_half;
  assign finish = (state == FLIGHT) & token_complete & ~first_half;

  // Handshake and token sequence
  // An access starts only from READY, which is reached by sampling reg_req low,
  // so a request still held after reg_ack is never taken twice.
  always_ff @(posedge clk) begin
    if (!reset_n)
      state <= WAIT_LOW;
    else begin
      case (state)
        WAIT_LOW:
          if (!request_sample)
            state <= READY;
        READY:
          if (request_sample & port_open)
            state <= LOAD;
        LOAD:
          state <= ISSUE;
        ISSUE:
          if (slot_token)
            state <= FLIGHT;
        FLIGHT:
          if (second_half)
            state <= LOAD;
          else if (token_complete)
            state <= DONE;
        DONE:
          if (!request_sample)
            state <= READY;
        default:
          state <= WAIT_LOW;
      endcase
    end
  end

  // Ask for a slot until the request port shows the token
  // The request waits in LOAD for one cycle after the bus loads at edge B, so the earliest slot
  // edge s is B + 2. The stations copy the bus at B + 1 and the partitions' pin registers at
  // B + 2, which leaves one edge to spare before the token enters a hi segment at s + 1.
  assign token_request = (state == ISSUE) & ~slot_token;

  // Acknowledge
  always_ff @(posedge clk) begin
    if (!reset_n)
      reg_ack <= 1'b0;
    else if (finish)
      reg_ack <= 1'b1;
    else if ((state == DONE) & ~request_sample)
      reg_ack <= 1'b0;
  end

  logic       bus_clk;
  logic [7:0] read_select;

  // Load the write bus at the start of an access
  // The read selects are one-hot by unit and all clear for a write, which returns zero.
  clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_enable),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_unit <= address_sample[21:19];
    bus_raw <= address_sample[18];
    bus_address <= address_sample[11:0];
    bus_write <= write_sample;
    bus_data <= data_sample;
    read_select <= write_sample ? 8'd0 : 8'b0000_0001 << address_sample[21:19];
  end

  // Select the addressed segment or table memory
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      segment_select <= '0;
      table_select <= '0;
    end
    else if (start) begin
      segment_select <= (4'b0001 << address_sample[20:19]) & {4{~address_sample[21]}};
      table_select <= {address_sample[21:19] == UNIT_BLOCK, address_sample[21:19] == UNIT_ROW};
    end
  end

  // Mark the second half of a quarter write
  always_ff @(posedge clk) begin
    if (!reset_n)
      bus_second <= 1'b0;
    else if (start)
      bus_second <= 1'b0;
    else if (second_half)
      bus_second <= 1'b1;
  end

  // Have the stations copy the bus
  // A register of its own drives the three station gates, so the state decode stays local.
  always_ff @(posedge clk) begin
    if (!reset_n)
      bus_load <= 1'b0;
    else
      bus_load <= start | second_half;
  end

  logic       register_access;
  logic [3:0] register_number;
  logic       root_write;

  assign register_access = (bus_unit == UNIT_REGISTER);
  assign register_number = bus_address[3:0];

  // Write a root one edge after its slot
  // The slot itself holds no lookup, so the next lookup is the first to see the new root.
  assign root_write = (state == ISSUE) & slot_token & register_access & bus_write;

  always_ff @(posedge clk) begin
    if (root_write & (register_number == 4'd1))
      destination_root <= bus_data[7:0];
  end

  always_ff @(posedge clk) begin
    if (root_write & (register_number == 4'd2))
      source_root <= bus_data[7:0];
  end

  logic        status_clear;
  logic        status_reset;
  logic [15:0] corrected_count;
  logic [15:0] uncorrectable_count;
  logic        last_error_valid;
  logic        last_error_uncorrectable;
  logic [11:0] last_error_address;
  logic        corrected_clk;
  logic        uncorrectable_clk;
  logic        last_error_clk;

  // Clear the status registers when the token passes the error flags
  // The flags of a slot and the token share a stage, so a clear never meets a count.
  assign status_clear = status_token & register_access & bus_write & (register_number >= 4'd3) & (register_number <= 4'd5);
  assign status_reset = ~reset_n | status_clear;

  // Count corrected errors
  clock_gate u_corrected_gate (
    .clk         (clk),
    .enable      (status_reset | (corrected_error & ~&corrected_count)),
    .test_enable (test_enable),
    .gated_clk   (corrected_clk)
  );

  always_ff @(posedge corrected_clk) begin
    if (status_reset)
      corrected_count <= '0;
    else
      corrected_count <= corrected_count + 1'b1;
  end

  // Count uncorrectable errors
  clock_gate u_uncorrectable_gate (
    .clk         (clk),
    .enable      (status_reset | (uncorrectable_error & ~&uncorrectable_count)),
    .test_enable (test_enable),
    .gated_clk   (uncorrectable_clk)
  );

  always_ff @(posedge uncorrectable_clk) begin
    if (status_reset)
      uncorrectable_count <= '0;
    else
      uncorrectable_count <= uncorrectable_count + 1'b1;
  end

  // Keep the last error
  clock_gate u_last_error_gate (
    .clk         (clk),
    .enable      (status_reset | corrected_error | uncorrectable_error),
    .test_enable (test_enable),
    .gated_clk   (last_error_clk)
  );

  always_ff @(posedge last_error_clk) begin
    if (status_reset) begin
      last_error_valid <= 1'b0;
      last_error_uncorrectable <= 1'b0;
      last_error_address <= '0;
    end
    else begin
      last_error_valid <= 1'b1;
      last_error_uncorrectable <= uncorrectable_error;
      last_error_address <= error_address;
    end
  end

  logic [63:0] register_value;

  // Unit 7 registers
  always_comb begin
    case (register_number)
      4'd0: register_value = fib_pkg::IDENTIFICATION;
      4'd1: register_value = {56'd0, destination_root};
      4'd2: register_value = {56'd0, source_root};
      4'd3: register_value = {48'd0, corrected_count};
      4'd4: register_value = {48'd0, uncorrectable_count};
      4'd5: register_value = {48'd0, last_error_valid, 2'b00, last_error_uncorrectable, last_error_address};
      default: register_value = '0;
    endcase
  end

  logic [7:0][63:0] read_source;
  logic [63:0]      read_value;

  // Select the read word by unit
  assign read_source = {register_value, {30'd0, map_record}, block_word, row_word, segment_word};

  always_comb begin
    read_value = '0;
    for (int unit = 0; unit < 8; unit++)
      read_value = read_value | (read_source[unit] & {64{read_select[unit]}});
  end

  logic rdata_clk;

  // Load the read data as the token leaves
  clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (test_enable),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk)
    reg_rdata <= read_value;

endmodule
