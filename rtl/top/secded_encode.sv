// ============================================================================
// secded_encode.sv : SECDED check bits for a map word
// ============================================================================

module secded_encode (
  input  logic [31:0] data,
  output logic [6:0]  check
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

  logic [5:0] hamming;
  logic [5:0] position;

  always_comb begin
    hamming = '0;
    for (int index = 0; index < 32; index++) begin
      position = data_position(index);
      for (int bit_idx = 0; bit_idx < 6; bit_idx++) begin
        if (position[bit_idx]) begin
          hamming[bit_idx] = hamming[bit_idx] ^ data[index];
        end
      end
    end
  end

  assign check = {^{data, hamming}, hamming};

endmodule
