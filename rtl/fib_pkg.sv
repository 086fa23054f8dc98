// Forwarding lookup constants

`ifndef FIB_LEVELS
`define FIB_LEVELS 8
`endif

package fib_pkg;

  // Trie levels per segment
  localparam int LEVELS = `FIB_LEVELS;

  // Lookup latency, request register to result register
  localparam int LATENCY = 11 + 4 * LEVELS;

  // Edges from a segment's input registers to its output registers
  localparam int SEGMENT_DEPTH = 2 * LEVELS + 2;

  // Memory number of a segment's result memory
  localparam int RESULT_MEMORY = 8;

  // Identification register
  localparam logic [63:0] IDENTIFICATION = {48'h0000_0000_F1B0, 8'h01, 8'(LEVELS)};

endpackage
