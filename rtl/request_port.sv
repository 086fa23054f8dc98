// Request port

module request_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_valid,
  input  logic [15:0] req_tag,
  input  logic [63:0] req_dst,
  input  logic [63:0] req_src,
  input  logic        token_request,
  output logic        reset_n,
  output logic        partition_reset_n,
  output logic        port_open,
  output logic        slot_valid,
  output logic        slot_token,
  output logic [15:0] slot_tag,
  output logic [63:0] slot_dst,
  output logic [63:0] slot_src
);

  logic accept;

  // Register the reset twice
  // The second copy matches the partitions' own reset register.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    partition_reset_n <= reset_n;
  end

  // Refuse transfers while rst_n is low and at the two edges after
  // The partitions register the block reset once more, so a slot taken earlier
  // would meet their stages still in reset.
  assign accept = rst_n & reset_n & partition_reset_n;

  // Slot control
  always_ff @(posedge clk) begin
    slot_valid <= req_valid & accept;
    slot_token <= token_request & ~req_valid & accept;
    port_open <= accept;
  end

  // Slot data
  always_ff @(posedge clk) begin
    slot_tag <= req_tag;
    slot_dst <= req_dst;
    slot_src <= req_src;
  end

endmodule
