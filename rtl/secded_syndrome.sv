// Extended Hamming syndrome of a 31-bit tag entry: overall parity in bit 5
module secded_syndrome (
  input  logic [30:0] entry,
  output logic [5:0]  syndrome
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

  logic [4:0] check;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      check[i] = entry[25 + i];
      for (int j = 0; j < 25; j++) begin
        if (((hamming_position(j) >> i) & 1) == 1)
          check[i] = check[i] ^ entry[j];
      end
    end
  end

  assign syndrome = {^entry, check};

endmodule
