// Correction of a 31-bit tag entry from its registered syndrome
module secded_decode (
  input  logic [30:0] entry,
  input  logic [5:0]  syndrome,
  output logic [24:0] data,
  output logic        single_error,
  output logic        double_error
);

  function automatic int hamming_position(int j);
    int count;
    count = 0;
    for (int p = 3; p < 32; p++) begin
      if ((p & (p - 1)) != 0) begin
        if (count == j)
          return p;
        count++;
      end
    end
    return 0;
  endfunction

  // Position 31 is not used, so a syndrome pointing there with odd parity
  // comes from three or more errors and is reported as uncorrectable.
  logic [24:0] flip;
  logic        parity;

  assign parity = syndrome[5];

  always_comb begin
    for (int j = 0; j < 25; j++)
      flip[j] = parity && (syndrome[4:0] == 5'(hamming_position(j)));
  end

  assign data = entry[24:0] ^ flip;
  assign single_error = parity && (syndrome[4:0] != 5'd31);
  assign double_error = (!parity && (syndrome[4:0] != 5'd0)) || (parity && (syndrome[4:0] == 5'd31));

endmodule
