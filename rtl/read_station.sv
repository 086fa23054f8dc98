// Read-back station

module read_station (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_enable,
  input  logic [3:0]       segment_rvalid,
  input  logic [3:0][63:0] segment_rdata,
  input  logic             table_load,
  input  logic [63:0]      row_quarter,
  input  logic [63:0]      block_read,
  output logic [3:0][63:0] segment_word,
  output logic [63:0]      row_word,
  output logic [63:0]      block_word
);

  logic [3:0] segment_loaded;

  // Register the read-back strobes
  always_ff @(posedge clk) begin
    if (!reset_n)
      segment_loaded <= '0;
    else
      segment_loaded <= segment_rvalid;
  end

  // Copy each segment word one edge after its strobe
  // A segment holds its read-back word until its next token read, so the gate can take
  // its enable from the local strobe register.
  for (genvar segment = 0; segment < 4; segment++) begin : g_segment
    logic        segment_clk;
    logic [63:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (segment_loaded[segment]),
      .test_enable (test_enable),
      .gated_clk   (segment_clk)
    );

    always_ff @(posedge segment_clk)
      stored <= segment_rdata[segment];

    assign segment_word[segment] = stored;
  end

  logic table_clk;

  // Copy the table stage words as the token leaves it
  clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_load),
    .test_enable (test_enable),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    row_word <= row_quarter;
    block_word <= block_read;
  end

endmodule
