// Tree-bitmap node evaluation

module trie_node (
  input  logic [49:0] word,
  input  logic [3:0]  nibble,
  output logic        match_found,
  output logic [9:0]  match_base,
  output logic [3:0]  match_offset,
  output logic [3:0]  match_leaf_offset,
  output logic        child_found,
  output logic [7:0]  child_base,
  output logic [3:0]  child_offset
);

  // Count the set bits of a group of four
  function automatic logic [2:0] count_four(input logic [3:0] bits);
    logic low_sum;
    logic low_carry;
    logic high_sum;
    logic high_carry;
    low_sum = bits[0] ^ bits[1];
    low_carry = bits[0] & bits[1];
    high_sum = bits[2] ^ bits[3];
    high_carry = bits[2] & bits[3];
    return {low_carry & high_carry, low_carry ^ high_carry ^ (low_sum & high_sum), low_sum ^ high_sum};
  endfunction

  // Add two counts whose sum stays below sixteen
  function automatic logic [3:0] add_counts(input logic [3:0] a, input logic [3:0] b);
    logic carry;
    carry = 1'b0;
    for (int i = 0; i < 4; i++) begin
      add_counts[i] = a[i] ^ b[i] ^ carry;
      carry = (a[i] & b[i]) | (carry & (a[i] ^ b[i]));
    end
  endfunction

  // Count the set bits of fifteen in a two-level tree
  function automatic logic [3:0] count_ones(input logic [14:0] bits);
    logic [3:0] low;
    logic [3:0] high;
    low = add_counts(4'(count_four(bits[3:0])), 4'(count_four(bits[7:4])));
    high = add_counts(4'(count_four(bits[11:8])), 4'(count_four({1'b0, bits[14:12]})));
    return add_counts(low, high);
  endfunction

  logic [15:0] external;
  logic [14:0] internal;
  logic        leaf;

  // Split the node word
  assign external = word[15:0];
  assign internal = word[30:16];
  assign child_base = word[38:31];
  assign match_base = word[48:39];
  assign leaf = word[49];

  logic [14:0] external_mask;
  logic [3:0]  position [1:3];
  logic [14:0] internal_mask [1:3];
  logic [3:0]  internal_hit;

  // Decode the nibble into bitmap masks and prefix positions
  always_comb begin
    for (int v = 0; v < 15; v++)
      external_mask[v] = 4'(v) < nibble;
    position[1] = 4'd1 + 4'(nibble[3]);
    position[2] = 4'd3 + 4'(nibble[3:2]);
    position[3] = 4'd7 + 4'(nibble[3:1]);
    for (int length = 1; length <= 3; length++) begin
      for (int p = 0; p < 15; p++)
        internal_mask[length][p] = 4'(p) < position[length];
    end
  end

  // Look up the prefix of every length
  always_comb begin
    internal_hit[0] = internal[0];
    for (int length = 1; length <= 3; length++)
      internal_hit[length] = internal[position[length]];
  end

  logic [3:0] external_below;
  logic [3:0] internal_total;
  logic [3:0] internal_below [1:3];

  // Count in parallel for every candidate
  always_comb begin
    external_below = count_ones(external[14:0] & external_mask);
    internal_total = count_ones(internal);
    for (int length = 1; length <= 3; length++)
      internal_below[length] = count_ones(internal & internal_mask[length]);
  end

  logic [3:0] internal_count;
  logic       external_hit;
  logic       leaf_match;

  // Pick the longest internal prefix
  always_comb begin
    if (internal_hit[3])
      internal_count = internal_below[3];
    else if (internal_hit[2])
      internal_count = internal_below[2];
    else if (internal_hit[1])
      internal_count = internal_below[1];
    else
      internal_count = 4'd0;
  end

  // Select late between leaf and internal match
  // A full-stride leaf prefix follows every internal prefix of the node. Its offset is left in two parts for the result stage to sum.
  assign external_hit = external[nibble];
  assign leaf_match = leaf & external_hit;
  assign match_found = leaf_match | (|internal_hit);
  assign match_offset = leaf_match ? internal_total : internal_count;
  assign match_leaf_offset = leaf_match ? external_below : 4'd0;

  // Follow the child
  assign child_found = ~leaf & external_hit;
  assign child_offset = external_below;

endmodule
