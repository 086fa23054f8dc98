// Extended Hamming decoder

module secded_decode (
  input  logic [38:0] word,
  input  logic [1:0]  byte_select,
  output logic [7:0]  value,
  output logic        corrected,
  output logic        uncorrectable
);

  // Find the code position of a data bit, skipping the powers of two
  function automatic int position(input int data_bit);
    int count;
    count = 0;
    for (int code = 3; code <= 38; code++) begin
      if ((code & (code - 1)) != 0) begin
        if (count == data_bit)
          return code;
        count++;
      end
    end
    return 0;
  endfunction

  // Only the check bits of the recomputed word are compared
  /* verilator lint_off UNUSEDSIGNAL */
  logic [38:0] recomputed;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]  syndrome;
  logic        parity;

  // Recompute the check bits from the stored data
  secded_encode u_check (
    .data (word[31:0]),
    .word (recomputed)
  );

  assign syndrome = word[37:32] ^ recomputed[37:32];
  assign parity = ^word;

  // Classify
  assign corrected = parity & (syndrome < 6'd39);
  assign uncorrectable = parity ? (syndrome >= 6'd39) : (syndrome != 6'd0);

  logic [7:0] stored_byte;
  logic [5:0] byte_position [8];

  // Select the byte and the code positions of its bits
  // Both depend only on byte_select, so they settle while the syndrome is still forming.
  always_comb begin
    case (byte_select)
      2'd0: stored_byte = word[7:0];
      2'd1: stored_byte = word[15:8];
      2'd2: stored_byte = word[23:16];
      default: stored_byte = word[31:24];
    endcase
  end

  for (genvar data_bit = 0; data_bit < 8; data_bit++) begin : g_position
    always_comb begin
      case (byte_select)
        2'd0: byte_position[data_bit] = 6'(position(data_bit));
        2'd1: byte_position[data_bit] = 6'(position(data_bit + 8));
        2'd2: byte_position[data_bit] = 6'(position(data_bit + 16));
        default: byte_position[data_bit] = 6'(position(data_bit + 24));
      endcase
    end

    // Invert the bit at the syndrome position
    assign value[data_bit] = stored_byte[data_bit] ^ (parity & (syndrome == byte_position[data_bit]));
  end

endmodule
