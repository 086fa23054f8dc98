// Data ring

module data_ring #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 42
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] read_data
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [POINTER_WIDTH-1:0]   pointer;
  logic [DEPTH-1:0][WIDTH-1:0] rows;

  // Advance the row pointer
  always_ff @(posedge clk) begin
    if (!reset_n)
      pointer <= '0;
    else if (pointer == POINTER_WIDTH'(DEPTH - 1))
      pointer <= '0;
    else
      pointer <= pointer + 1'b1;
  end

  // Rows
  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic             row_clk;
    logic [WIDTH-1:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (pointer == POINTER_WIDTH'(row)),
      .test_enable (test_enable),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk)
      stored <= write_data;

    assign rows[row] = stored;
  end

  // Read the row under the pointer
  // It is read at the edge that overwrites it, so it holds the word written DEPTH edges earlier
  // and one pointer serves both ends.
  assign read_data = rows[pointer];

endmodule
