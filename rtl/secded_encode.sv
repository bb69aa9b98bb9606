// Extended Hamming check bits of a 25-bit tag entry
module secded_encode (
  input  logic [24:0] data,
  output logic [30:0] entry
);

  // Data bit j sits at Hamming position hamming_position(j), the j-th position
  // from 3 upward that is not a power of two.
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
      check[i] = 1'b0;
      for (int j = 0; j < 25; j++) begin
        if (((hamming_position(j) >> i) & 1) == 1)
          check[i] = check[i] ^ data[j];
      end
    end
  end

  assign entry[24:0] = data;
  assign entry[29:25] = check;
  assign entry[30] = ^{check, data};

endmodule
