// Write bus station

module bus_station #(
  parameter int WIDTH = 77
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_enable,
  input  logic             bus_load,
  input  logic [1:0]       bus_select,
  input  logic [WIDTH-1:0] bus_word,
  output logic [1:0]       station_select,
  output logic [WIDTH-1:0] station_word
);

  logic station_clk;

  // Copy the bus one edge after the update unit loads it
  clock_gate u_gate (
    .clk         (clk),
    .enable      (bus_load),
    .test_enable (test_enable),
    .gated_clk   (station_clk)
  );

  always_ff @(posedge station_clk)
    station_word <= bus_word;

  // Copy the selects
  always_ff @(posedge clk) begin
    if (!reset_n)
      station_select <= '0;
    else
      station_select <= bus_select;
  end

endmodule
