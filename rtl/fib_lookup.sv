// Forwarding lookup block

module fib_lookup (
  input  logic        req_valid,
  input  logic [15:0] req_tag,
  input  logic [63:0] req_dst,
  input  logic [63:0] req_src,
  output logic        res_valid,
  output logic [15:0] res_tag,
  output logic [33:0] res_record,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [21:0] reg_addr,
  input  logic [63:0] reg_wdata,
  output logic        reg_ack,
  output logic [63:0] reg_rdata,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int KEY_BITS = 4 * fib_pkg::LEVELS;
  localparam int KEY_SHIFT = 32 - KEY_BITS;

  logic test_enable;

  // Open every clock gate in test
  assign test_enable = scan_en | test_mode;

  // Drive the chains low until they are stitched
  assign scan_out = 8'h00;

  logic        reset_n;
  logic        partition_reset_n;
  logic        table_reset_n;
  logic        port_open;
  logic        token_request;
  logic        slot_valid;
  logic        slot_token;
  logic [15:0] slot_tag;
  logic [63:0] slot_dst;
  logic [63:0] slot_src;

  // Edge 0, request register
  request_port u_request_port (
    .clk           (clk),
    .rst_n         (rst_n),
    .req_valid     (req_valid),
    .req_tag       (req_tag),
    .req_dst       (req_dst),
    .req_src       (req_src),
    .token_request (token_request),
    .reset_n       (reset_n),
    .partition_reset_n (partition_reset_n),
    .port_open     (port_open),
    .slot_valid    (slot_valid),
    .slot_token    (slot_token),
    .slot_tag      (slot_tag),
    .slot_dst      (slot_dst),
    .slot_src      (slot_src)
  );

  logic [15:0]           result_tag;
  logic [2*KEY_BITS-1:0] ring_keys;
  logic [2*KEY_BITS-1:0] lo_keys;

  // Tag ring, written at edge 1 and read by the result register at edge 43
  data_ring #(
    .WIDTH (16),
    .DEPTH (fib_pkg::LATENCY - 1)
  ) u_tag_ring (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .write_data  (slot_tag),
    .read_data   (result_tag)
  );

  // Lo key ring, written at edge 1 and read by the key register at edge 2L + 3
  data_ring #(
    .WIDTH (2 * KEY_BITS),
    .DEPTH (fib_pkg::SEGMENT_DEPTH)
  ) u_key_ring (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .write_data  ({slot_dst[63-KEY_BITS -: KEY_BITS], slot_src[63-KEY_BITS -: KEY_BITS]}),
    .read_data   (ring_keys)
  );

  // Register the lo key halves beside the lo segments
  // The ring is one row shorter to make room for this register, so the lo input registers
  // still take the keys at edge 2L + 4.
  always_ff @(posedge clk)
    lo_keys <= ring_keys;

  logic [31:0] dst_hi_key;
  logic [31:0] src_hi_key;
  logic [31:0] dst_lo_key;
  logic [31:0] src_lo_key;

  // Left-justify the keys
  assign dst_hi_key = 32'(slot_dst[63 -: KEY_BITS]) << KEY_SHIFT;
  assign src_hi_key = 32'(slot_src[63 -: KEY_BITS]) << KEY_SHIFT;
  assign dst_lo_key = 32'(lo_keys[KEY_BITS +: KEY_BITS]) << KEY_SHIFT;
  assign src_lo_key = 32'(lo_keys[0 +: KEY_BITS]) << KEY_SHIFT;

  logic [2:0]       bus_unit;
  logic             bus_raw;
  logic [11:0]      bus_address;
  logic             bus_write;
  logic             bus_second;
  logic [63:0]      bus_data;
  logic             bus_load;
  logic [3:0]       segment_select;
  logic [1:0]       table_select;
  logic [3:0]       segment_rvalid;
  logic [3:0][63:0] segment_rdata;
  logic [7:0]       destination_root;
  logic [7:0]       source_root;

  logic [1:0]  hi_select;
  logic        hi_write;
  logic [11:0] hi_address;
  logic [63:0] hi_data;
  logic [1:0]  lo_select;
  logic        lo_write;
  logic [11:0] lo_address;
  logic [63:0] lo_data;

  // Write bus station of the hi segments
  bus_station #(
    .WIDTH (77)
  ) u_hi_station (
    .clk            (clk),
    .reset_n        (reset_n),
    .test_enable    (test_enable),
    .bus_load       (bus_load),
    .bus_select     ({segment_select[2], segment_select[0]}),
    .bus_word       ({bus_write, bus_address, bus_data}),
    .station_select (hi_select),
    .station_word   ({hi_write, hi_address, hi_data})
  );

  // Write bus station of the lo segments
  bus_station #(
    .WIDTH (77)
  ) u_lo_station (
    .clk            (clk),
    .reset_n        (reset_n),
    .test_enable    (test_enable),
    .bus_load       (bus_load),
    .bus_select     ({segment_select[3], segment_select[1]}),
    .bus_word       ({bus_write, bus_address, bus_data}),
    .station_select (lo_select),
    .station_word   ({lo_write, lo_address, lo_data})
  );

  // Partition chains are joined to the block chains when the scan chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] segment_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  logic        dst_hop_valid;
  logic        dst_hop_token;
  logic        dst_hop_node_valid;
  logic [7:0]  dst_hop_node;
  logic        dst_hop_match_valid;
  logic [15:0] dst_hop_match;

  // Destination hi segment, edges 1 to 19
  trie_segment u_dst_hi (
    .in_valid        (slot_valid),
    .in_token        (slot_token),
    .in_key          (dst_hi_key),
    .in_node_valid   (1'b1),
    .in_node         (destination_root),
    .in_match_valid  (1'b0),
    .in_match        (16'd0),
    .upd_valid       (hi_select[0]),
    .upd_write       (hi_write),
    .upd_mem         (hi_address[11:8]),
    .upd_addr        (hi_address[7:0]),
    .upd_wdata       (hi_data),
    .upd_rvalid      (segment_rvalid[0]),
    .upd_rdata       (segment_rdata[0]),
    .out_valid       (dst_hop_valid),
    .out_token       (dst_hop_token),
    .out_node_valid  (dst_hop_node_valid),
    .out_node        (dst_hop_node),
    .out_match_valid (dst_hop_match_valid),
    .out_match       (dst_hop_match),
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[1:0]),
    .scan_out        (segment_scan_out[1:0])
  );

  logic        lookup_valid;
  logic        lookup_token;
  logic        destination_valid;

  // Reserved index bits are written as zero and not looked at
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] destination_index;
  logic [15:0] source_index;
  /* verilator lint_on UNUSEDSIGNAL */

  // Only the match leaves the lo segments
  /* verilator lint_off UNUSEDSIGNAL */
  logic        dst_end_node_valid;
  logic [7:0]  dst_end_node;
  logic        src_end_valid;
  logic        src_end_token;
  logic        src_end_node_valid;
  logic [7:0]  src_end_node;
  /* verilator lint_on UNUSEDSIGNAL */

  // Destination lo segment, edges 20 to 38
  trie_segment u_dst_lo (
    .in_valid        (dst_hop_valid),
    .in_token        (dst_hop_token),
    .in_key          (dst_lo_key),
    .in_node_valid   (dst_hop_node_valid),
    .in_node         (dst_hop_node),
    .in_match_valid  (dst_hop_match_valid),
    .in_match        (dst_hop_match),
    .upd_valid       (lo_select[0]),
    .upd_write       (lo_write),
    .upd_mem         (lo_address[11:8]),
    .upd_addr        (lo_address[7:0]),
    .upd_wdata       (lo_data),
    .upd_rvalid      (segment_rvalid[1]),
    .upd_rdata       (segment_rdata[1]),
    .out_valid       (lookup_valid),
    .out_token       (lookup_token),
    .out_node_valid  (dst_end_node_valid),
    .out_node        (dst_end_node),
    .out_match_valid (destination_valid),
    .out_match       (destination_index),
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3:2]),
    .scan_out        (segment_scan_out[3:2])
  );

  logic        src_hop_valid;
  logic        src_hop_token;
  logic        src_hop_node_valid;
  logic [7:0]  src_hop_node;
  logic        src_hop_match_valid;
  logic [15:0] src_hop_match;

  // Source hi segment, edges 1 to 19
  trie_segment u_src_hi (
    .in_valid        (slot_valid),
    .in_token        (slot_token),
    .in_key          (src_hi_key),
    .in_node_valid   (1'b1),
    .in_node         (source_root),
    .in_match_valid  (1'b0),
    .in_match        (16'd0),
    .upd_valid       (hi_select[1]),
    .upd_write       (hi_write),
    .upd_mem         (hi_address[11:8]),
    .upd_addr        (hi_address[7:0]),
    .upd_wdata       (hi_data),
    .upd_rvalid      (segment_rvalid[2]),
    .upd_rdata       (segment_rdata[2]),
    .out_valid       (src_hop_valid),
    .out_token       (src_hop_token),
    .out_node_valid  (src_hop_node_valid),
    .out_node        (src_hop_node),
    .out_match_valid (src_hop_match_valid),
    .out_match       (src_hop_match),
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[5:4]),
    .scan_out        (segment_scan_out[5:4])
  );

  logic        source_valid;

  // Source lo segment, edges 20 to 38
  trie_segment u_src_lo (
    .in_valid        (src_hop_valid),
    .in_token        (src_hop_token),
    .in_key          (src_lo_key),
    .in_node_valid   (src_hop_node_valid),
    .in_node         (src_hop_node),
    .in_match_valid  (src_hop_match_valid),
    .in_match        (src_hop_match),
    .upd_valid       (lo_select[1]),
    .upd_write       (lo_write),
    .upd_mem         (lo_address[11:8]),
    .upd_addr        (lo_address[7:0]),
    .upd_wdata       (lo_data),
    .upd_rvalid      (segment_rvalid[3]),
    .upd_rdata       (segment_rdata[3]),
    .out_valid       (src_end_valid),
    .out_token       (src_end_token),
    .out_node_valid  (src_end_node_valid),
    .out_node        (src_end_node),
    .out_match_valid (source_valid),
    .out_match       (source_index),
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:6]),
    .scan_out        (segment_scan_out[7:6])
  );

  logic        index_valid;
  logic        index_token;
  logic [7:0]  nexthop_index;
  logic        corrected_error;
  logic        uncorrectable_error;
  logic [11:0] error_address;
  logic [63:0] row_quarter;
  logic [63:0] block_read;

  // Hold the table stage in reset until the partitions leave it
  // The lo segments clear their slots one edge after the block does, so a stage that
  // left reset with the block would take a slot from before the reset.
  assign table_reset_n = reset_n & partition_reset_n;

  logic [1:0]  table_station_select;
  logic        table_raw;
  logic [11:0] table_address;
  logic        table_write;
  logic        table_second;
  logic [63:0] table_data;

  // Write bus station of the table stage
  bus_station #(
    .WIDTH (79)
  ) u_table_station (
    .clk            (clk),
    .reset_n        (reset_n),
    .test_enable    (test_enable),
    .bus_load       (bus_load),
    .bus_select     (table_select),
    .bus_word       ({bus_raw, bus_address, bus_write, bus_second, bus_data}),
    .station_select (table_station_select),
    .station_word   ({table_raw, table_address, table_write, table_second, table_data})
  );

  // Edges 39 to 41, block pointers, unique blocks and the next-hop index
  table_stage u_table_stage (
    .clk                 (clk),
    .reset_n             (table_reset_n),
    .test_enable         (test_enable),
    .lookup_valid        (lookup_valid),
    .lookup_token        (lookup_token),
    .destination_valid   (destination_valid),
    .destination_direct  (destination_index[15]),
    .destination_row     (destination_index[8:0]),
    .source_valid        (source_valid),
    .source_column       (source_index[6:0]),
    .operand_load        (slot_token),
    .row_select          (table_station_select[0]),
    .block_select        (table_station_select[1]),
    .bus_raw             (table_raw),
    .bus_address         (table_address),
    .bus_write           (table_write),
    .bus_second          (table_second),
    .bus_data            (table_data),
    .index_valid         (index_valid),
    .index_token         (index_token),
    .nexthop_index       (nexthop_index),
    .corrected_error     (corrected_error),
    .uncorrectable_error (uncorrectable_error),
    .error_address       (error_address),
    .row_quarter         (row_quarter),
    .block_read          (block_read)
  );

  logic        token_complete;
  logic [33:0] map_record;

  // Edges 42 and 43, next-hop map and result register
  nexthop_map u_nexthop_map (
    .clk            (clk),
    .reset_n        (reset_n),
    .index_valid    (index_valid),
    .index_token    (index_token),
    .nexthop_index  (nexthop_index),
    .bus_unit       (bus_unit),
    .bus_write      (bus_write),
    .bus_entry      (bus_address[7:0]),
    .bus_record     (bus_data[33:0]),
    .tag            (result_tag),
    .token_complete (token_complete),
    .map_record     (map_record),
    .res_valid      (res_valid),
    .res_tag        (res_tag),
    .res_record     (res_record)
  );

  logic [3:0][63:0] segment_word;
  logic [63:0]      row_word;
  logic [63:0]      block_word;

  // Read-back station ahead of the read-back multiplexer
  // The segments' words are complete by edge s + 38 and the table stage's by s + 41,
  // and the station copies them by s + 42, in time for reg_rdata at s + 43.
  read_station u_read_station (
    .clk            (clk),
    .reset_n        (table_reset_n),
    .test_enable    (test_enable),
    .segment_rvalid (segment_rvalid),
    .segment_rdata  (segment_rdata),
    .table_load     (index_token),
    .row_quarter    (row_quarter),
    .block_read     (block_read),
    .segment_word   (segment_word),
    .row_word       (row_word),
    .block_word     (block_word)
  );

  // Register port, write bus, roots and status registers
  update_unit u_update_unit (
    .clk                 (clk),
    .reset_n             (reset_n),
    .test_enable         (test_enable),
    .port_open           (port_open),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .token_request       (token_request),
    .slot_token          (slot_token),
    .status_token        (index_token),
    .token_complete      (token_complete),
    .bus_unit            (bus_unit),
    .bus_raw             (bus_raw),
    .bus_address         (bus_address),
    .bus_write           (bus_write),
    .bus_second          (bus_second),
    .bus_data            (bus_data),
    .bus_load            (bus_load),
    .segment_select      (segment_select),
    .table_select        (table_select),
    .segment_word        (segment_word),
    .row_word            (row_word),
    .block_word          (block_word),
    .map_record          (map_record),
    .corrected_error     (corrected_error),
    .uncorrectable_error (uncorrectable_error),
    .error_address       (error_address),
    .destination_root    (destination_root),
    .source_root         (source_root)
  );

endmodule
