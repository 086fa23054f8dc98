// Next-hop map and result register

module nexthop_map (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        index_valid,
  input  logic        index_token,
  input  logic [7:0]  nexthop_index,
  input  logic [2:0]  bus_unit,
  input  logic        bus_write,
  input  logic [7:0]  bus_entry,
  input  logic [33:0] bus_record,
  input  logic [15:0] tag,
  output logic        token_complete,
  output logic [33:0] map_record,
  output logic        res_valid,
  output logic [15:0] res_tag,
  output logic [33:0] res_record
);

  logic map_token;

  // Read the map for every lookup, and for a token only when it addresses the map
  assign map_token = index_token & (bus_unit == 3'd6);

  sram_256x34 u_memory (
    .clk        (clk),
    .enable     (index_valid | map_token),
    .write      (map_token & bus_write),
    .address    (index_token ? bus_entry : nexthop_index),
    .write_data (bus_record),
    .read_data  (map_record)
  );

  logic valid_42;

  // Stage 42 control
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_42 <= 1'b0;
      token_complete <= 1'b0;
    end
    else begin
      valid_42 <= index_valid;
      token_complete <= index_token;
    end
  end

  // Result register
  always_ff @(posedge clk) begin
    if (!reset_n)
      res_valid <= 1'b0;
    else
      res_valid <= valid_42;
  end

  always_ff @(posedge clk) begin
    res_tag <= tag;
    res_record <= map_record;
  end

endmodule
