// Extended Hamming encoder

module secded_encode (
  input  logic [31:0] data,
  output logic [38:0] word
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

  logic [5:0] check;

  // Check bits
  always_comb begin
    check = '0;
    for (int index = 0; index < 6; index++)
      for (int data_bit = 0; data_bit < 32; data_bit++)
        if (((position(data_bit) >> index) & 1) != 0)
          check[index] = check[index] ^ data[data_bit];
  end

  // Overall parity makes the whole word even
  assign word = {^{check, data}, check, data};

endmodule
