// Trie level

module trie_level (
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
  input  logic [31:0] in_key,
  input  logic [7:0]  in_node,
  input  logic [3:0]  in_node_offset,
  input  logic [17:0] in_match,

  output logic        out_valid,
  output logic        out_token,
  output logic        out_node_valid,
  output logic        out_match_valid,
  output logic        out_match_own,
  output logic [31:0] out_key,
  output logic [7:0]  out_node,
  output logic [3:0]  out_node_offset,
  output logic [17:0] out_match
);

  logic       token_access;
  logic       memory_enable;
  logic       memory_write;
  logic [7:0] memory_address;

  // Read the node unless the token acts here
  // The child address is summed here rather than in the level before, because this path has most of a cycle to spare.
  assign token_access = in_token & update_select;
  assign memory_enable = in_node_valid | token_access;
  assign memory_write = token_access & update_write;
  assign memory_address = token_access ? update_address : in_node + 8'(in_node_offset);

  sram_256x64 u_memory (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (update_data),
    .read_data  (read_data)
  );

  logic        fetch_valid;
  logic        fetch_token;
  logic        fetch_node_valid;
  logic        fetch_match_valid;
  logic        fetch_match_own;
  logic [31:0] fetch_key;
  logic [17:0] fetch_match;
  logic        fetch_clk;

  // Register the fetch control
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_valid <= 1'b0;
      fetch_token <= 1'b0;
      fetch_node_valid <= 1'b0;
      fetch_match_valid <= 1'b0;
      fetch_match_own <= 1'b0;
    end
    else begin
      fetch_valid <= in_valid;
      fetch_token <= in_token;
      fetch_node_valid <= in_node_valid;
      fetch_match_valid <= in_match_valid;
      fetch_match_own <= in_match_own;
    end
  end

  // Register the fetch data
  clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (in_valid | in_token),
    .test_enable (test_enable),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_key <= in_key;
    fetch_match <= in_match;
  end

  // Flag a token read for the read-back register
  assign token_read = fetch_token & update_select & ~update_write;

  logic       match_found;
  logic [9:0] match_base;
  logic [3:0] match_offset;
  logic [3:0] match_leaf_offset;
  logic       child_found;
  logic [7:0] child_base;
  logic [3:0] child_offset;
  logic       match_taken;

  // Evaluate the node word straight from the memory
  trie_node u_node (
    .word              (read_data[49:0]),
    .nibble            (fetch_key[31:28]),
    .match_found       (match_found),
    .match_base        (match_base),
    .match_offset      (match_offset),
    .match_leaf_offset (match_leaf_offset),
    .child_found       (child_found),
    .child_base        (child_base),
    .child_offset      (child_offset)
  );

  // The memory output is X for a slot that did not read it, so every use is qualified by node-valid.
  assign match_taken = fetch_node_valid & match_found;

  // Register the level control
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_token <= 1'b0;
      out_node_valid <= 1'b0;
      out_match_valid <= 1'b0;
      out_match_own <= 1'b0;
    end
    else begin
      out_valid <= fetch_valid;
      out_token <= fetch_token;
      out_node_valid <= fetch_node_valid & child_found;
      out_match_valid <= fetch_match_valid | match_taken;
      out_match_own <= fetch_match_own | match_taken;
    end
  end

  logic level_clk;

  // Register the level data
  clock_gate u_level_gate (
    .clk         (clk),
    .enable      (fetch_valid | fetch_token),
    .test_enable (test_enable),
    .gated_clk   (level_clk)
  );

  always_ff @(posedge level_clk) begin
    out_key <= {fetch_key[27:0], 4'b0000};
    out_node <= child_base;
    out_node_offset <= child_offset;
    out_match <= match_taken ? {match_leaf_offset, match_offset, match_base} : fetch_match;
  end

endmodule
