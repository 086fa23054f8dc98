// Trie result lookup

module trie_result (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,

  input  logic        update_select,
  input  logic        update_write,
  input  logic [7:0]  update_address,
  input  logic [63:0] update_data,
  output logic        token_read,
  output logic [63:0] read_data,

  input  logic        in_valid,
  input  logic        in_token,
  input  logic        in_node_valid,
  input  logic        in_match_valid,
  input  logic        in_match_own,
  input  logic [7:0]  in_node,
  input  logic [3:0]  in_node_offset,
  input  logic [17:0] in_match,

  output logic        out_valid,
  output logic        out_token,
  output logic        out_node_valid,
  output logic        out_match_valid,
  output logic [7:0]  out_node,
  output logic [15:0] out_match
);

  logic [9:0] index;
  logic       token_access;
  logic       memory_enable;
  logic       memory_write;
  logic [7:0] memory_address;

  // Sum the result base and both offsets of an own match
  // The levels leave this sum to the result stage, because the node evaluation cycle has no room for a 10-bit adder.
  assign index = in_match[9:0] + 10'(in_match[13:10]) + 10'(in_match[17:14]);

  // Read the result word of an own match unless the token acts here
  assign token_access = in_token & update_select;
  assign memory_enable = in_match_own | token_access;
  assign memory_write = token_access & update_write;
  assign memory_address = token_access ? update_address : index[9:2];

  sram_256x64 u_memory (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (update_data),
    .read_data  (read_data)
  );

  logic        result_match_own;
  logic [15:0] result_match;
  logic        result_clk;

  // Register the result control
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_token <= 1'b0;
      out_node_valid <= 1'b0;
      out_match_valid <= 1'b0;
      result_match_own <= 1'b0;
    end
    else begin
      out_valid <= in_valid;
      out_token <= in_token;
      out_node_valid <= in_node_valid;
      out_match_valid <= in_match_valid;
      result_match_own <= in_match_own;
    end
  end

  // Register the result data
  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (in_valid | in_token),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    out_node <= in_node + 8'(in_node_offset);
    result_match <= in_match_own ? {6'b000000, index} : in_match[15:0];
  end

  // Flag a token read for the read-back register
  assign token_read = out_token & update_select & ~update_write;

  logic [15:0] lane;

  // Pick the lane of an own match, else pass the incoming match on
  assign lane = read_data[16 * result_match[1:0] +: 16];
  assign out_match = result_match_own ? lane : result_match;

endmodule
