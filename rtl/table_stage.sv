// Table stage

module table_stage (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        lookup_valid,
  input  logic        lookup_token,
  input  logic        destination_valid,
  input  logic        destination_direct,
  input  logic [8:0]  destination_row,
  input  logic        source_valid,
  input  logic [6:0]  source_column,
  input  logic        operand_load,
  input  logic        row_select,
  input  logic        block_select,
  input  logic        bus_raw,
  input  logic [11:0] bus_address,
  input  logic        bus_write,
  input  logic        bus_second,
  input  logic [63:0] bus_data,
  output logic        index_valid,
  output logic        index_token,
  output logic [7:0]  nexthop_index,
  output logic        corrected_error,
  output logic        uncorrectable_error,
  output logic [11:0] error_address,
  output logic [63:0] row_quarter,
  output logic [63:0] block_read
);

  logic        operand_clk;
  logic        row_access;
  logic        block_access;
  logic        raw_access;
  logic [11:0] operand_address;
  logic        operand_write;
  logic        operand_second;
  logic [63:0] operand_data;

  // Copy the write bus beside the memories as the token enters the pipeline
  // The station ahead holds the access from edge s - 1 at the latest until the access
  // completes, so the copy is stable long before the token arrives.
  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_load),
    .test_enable (test_enable),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    row_access <= row_select;
    block_access <= block_select;
    raw_access <= bus_raw;
    operand_address <= bus_address;
    operand_write <= bus_write;
    operand_second <= bus_second;
    operand_data <= bus_data;
  end

  logic       raw_memory;
  logic [1:0] quarter;

  assign raw_memory = operand_address[11];
  assign quarter = operand_address[1:0];

  logic         row_lookup;
  logic         row_token;
  logic         row_memory;
  logic [7:0]   row_address;
  logic [1:0]   row_enable;
  logic         row_write;
  logic [255:0] staging;
  logic [255:0] row_write_data;
  logic [255:0] row_word [2];

  // Address the block pointer memories
  assign row_lookup = lookup_valid & destination_valid & ~destination_direct;
  assign row_token = lookup_token & row_access;
  assign row_memory = lookup_token ? operand_address[10] : destination_row[8];
  assign row_address = lookup_token ? operand_address[9:2] : destination_row[7:0];
  assign row_enable[0] = (row_lookup | row_token) & ~row_memory;
  assign row_enable[1] = (row_lookup | row_token) & row_memory;
  assign row_write = row_token & operand_write & operand_second;

  // Merge the new quarter into the staged row
  for (genvar index = 0; index < 4; index++) begin : g_merge
    assign row_write_data[64*index +: 64] = (quarter == 2'(index)) ? operand_data : staging[64*index +: 64];
  end

  for (genvar memory = 0; memory < 2; memory++) begin : g_row_memory
    sram_256x256 u_memory (
      .clk        (clk),
      .enable     (row_enable[memory]),
      .write      (row_write),
      .address    (row_address),
      .write_data (row_write_data),
      .read_data  (row_word[memory])
    );
  end

  logic       valid_39;
  logic       token_39;
  logic       row_lookup_39;
  logic       block_lookup_39;
  logic       row_memory_39;
  logic [6:0] column_39;
  logic [7:0] direct_39;

  // Stage 39 control
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_39 <= 1'b0;
      token_39 <= 1'b0;
      row_lookup_39 <= 1'b0;
      block_lookup_39 <= 1'b0;
    end
    else begin
      valid_39 <= lookup_valid;
      token_39 <= lookup_token;
      row_lookup_39 <= row_lookup;
      block_lookup_39 <= row_lookup & source_valid;
    end
  end

  // Stage 39 data
  always_ff @(posedge clk) begin
    row_memory_39 <= row_memory;
    column_39 <= source_column;
    direct_39 <= (destination_valid & destination_direct) ? destination_row[7:0] : 8'd0;
  end

  logic [11:0] row_cell [2][16];
  logic [11:0] selected_cell;
  logic [7:0]  row_default;
  logic        cell_valid;
  logic [10:0] pointer;

  // Split each row word into its sixteen cells
  for (genvar memory = 0; memory < 2; memory++) begin : g_cell_memory
    for (genvar index = 0; index < 16; index++) begin : g_cell
      assign row_cell[memory][index] = row_word[memory][64*(index/4) + 12*(index%4) +: 12];
    end
  end

  // Chase the pointer
  // Nothing is registered between the row memory output and the block memory address.
  assign selected_cell = row_memory_39 ? row_cell[1][column_39[6:3]] : row_cell[0][column_39[6:3]];
  assign cell_valid = selected_cell[11];
  assign pointer = selected_cell[10:0];
  assign row_default = row_memory_39 ? row_word[1][55:48] : row_word[0][55:48];

  logic        block_token;
  logic [10:0] block_address;
  logic [1:0]  block_enable;
  logic        block_write;
  logic [38:0] encoded [2];
  logic [38:0] block_word [2];

  // Address the unique block memories
  assign block_token = token_39 & block_access;
  assign block_address = token_39 ? operand_address[10:0] : pointer;
  assign block_enable[0] = (block_lookup_39 & cell_valid & ~column_39[2]) | (block_token & ~(raw_access & raw_memory));
  assign block_enable[1] = (block_lookup_39 & cell_valid & column_39[2]) | (block_token & ~(raw_access & ~raw_memory));
  assign block_write = block_token & operand_write;

  for (genvar memory = 0; memory < 2; memory++) begin : g_block_memory
    secded_encode u_encode (
      .data (operand_data[32*memory +: 32]),
      .word (encoded[memory])
    );

    sram_2048x39 u_memory (
      .clk        (clk),
      .enable     (block_enable[memory]),
      .write      (block_write),
      .address    (block_address),
      .write_data (raw_access ? operand_data[38:0] : encoded[memory]),
      .read_data  (block_word[memory])
    );
  end

  logic staging_clk;

  // Stage the row for a quarter read or the first half of a quarter write
  clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (token_39 & row_access & ~operand_second),
    .test_enable (test_enable),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk)
    staging <= row_memory_39 ? row_word[1] : row_word[0];

  // Return the addressed quarter
  always_comb begin
    case (quarter)
      2'd0: row_quarter = staging[63:0];
      2'd1: row_quarter = staging[127:64];
      2'd2: row_quarter = staging[191:128];
      default: row_quarter = staging[255:192];
    endcase
  end

  logic        valid_40;
  logic        token_40;
  logic        block_read_40;
  logic [7:0]  fallback_40;
  logic [2:0]  column_40;
  logic [11:0] error_address_40;

  // Stage 40 control
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_40 <= 1'b0;
      token_40 <= 1'b0;
      block_read_40 <= 1'b0;
    end
    else begin
      valid_40 <= valid_39;
      token_40 <= token_39;
      block_read_40 <= block_lookup_39 & cell_valid;
    end
  end

  // Stage 40 data
  // The fallback is the row default for a row lookup and the direct next hop otherwise,
  // which is zero when the destination did not match.
  always_ff @(posedge clk) begin
    fallback_40 <= row_lookup_39 ? row_default : direct_39;
    column_40 <= column_39[2:0];
    error_address_40 <= {column_39[2], pointer};
  end

  logic [38:0] stored;
  logic        corrected;
  logic        uncorrectable;
  logic [7:0]  value;
  logic [7:0]  index;

  // Correct the selected value
  assign stored = column_40[2] ? block_word[1] : block_word[0];

  secded_decode u_decode (
    .word          (stored),
    .byte_select   (column_40[1:0]),
    .value         (value),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  // Apply the next-hop cases
  always_comb begin
    if (!block_read_40)
      index = fallback_40;
    else if (uncorrectable)
      index = 8'd0;
    else if (value == 8'd0)
      index = fallback_40;
    else
      index = value;
  end

  logic block_read_clk;

  // Keep the words of a unique block read without correction
  clock_gate u_block_read_gate (
    .clk         (clk),
    .enable      (token_40 & block_access & ~operand_write),
    .test_enable (test_enable),
    .gated_clk   (block_read_clk)
  );

  always_ff @(posedge block_read_clk) begin
    if (raw_access)
      block_read <= {25'd0, raw_memory ? block_word[1] : block_word[0]};
    else
      block_read <= {block_word[1][31:0], block_word[0][31:0]};
  end

  // Stage 41 control
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      index_valid <= 1'b0;
      index_token <= 1'b0;
      corrected_error <= 1'b0;
      uncorrectable_error <= 1'b0;
    end
    else begin
      index_valid <= valid_40;
      index_token <= token_40;
      corrected_error <= block_read_40 & corrected;
      uncorrectable_error <= block_read_40 & uncorrectable;
    end
  end

  // Stage 41 data
  always_ff @(posedge clk) begin
    nexthop_index <= index;
    error_address <= error_address_40;
  end

endmodule
