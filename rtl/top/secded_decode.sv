// ============================================================================
// secded_decode.sv : SECDED check and correction of a map word
// ============================================================================

module secded_decode (
  input  logic [38:0] word,
  output logic [31:0] data,
  output logic        single_error,
  output logic        double_error
);

  // Hamming position of each data bit, skipping the powers of two
  function automatic logic [5:0] data_position(input int index);
    int count;
    count = 0;
    data_position = '0;
    for (int candidate = 3; candidate <= 38; candidate++) begin
      if ((candidate & (candidate - 1)) != 0) begin
        if (count == index) begin
          data_position = 6'(candidate);
        end
        count++;
      end
    end
  endfunction

  logic [5:0] syndrome;
  logic [5:0] position;
  logic       parity_error;
  logic       position_valid;

  // Syndrome and overall parity
  always_comb begin
    syndrome = word[37:32];
    for (int index = 0; index < 32; index++) begin
      position = data_position(index);
      for (int bit_idx = 0; bit_idx < 6; bit_idx++) begin
        if (position[bit_idx]) begin
          syndrome[bit_idx] = syndrome[bit_idx] ^ word[index];
        end
      end
    end
  end

  assign parity_error   = ^word;
  assign position_valid = (syndrome <= 6'd38);

  // Correction
  always_comb begin
    for (int index = 0; index < 32; index++) begin
      data[index] = word[index] ^ (parity_error && (syndrome == data_position(index)));
    end
  end

  // A parity error whose syndrome names no bit of the word has more than one
  // bit in error, so it is reported as a double error.
  assign single_error = parity_error && position_valid;
  assign double_error = (!parity_error && (syndrome != 6'd0)) || (parity_error && !position_valid);

endmodule
