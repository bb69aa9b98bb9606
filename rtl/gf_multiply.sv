// General GF(2^10) multiplier, partial products summed by balanced XOR trees
module gf_multiply
  import bch_pkg::*;
(
  input  logic [9:0] a,
  input  logic [9:0] b,
  output logic [9:0] product
);

  // Row k marks the partial products a[i] b[j] whose alpha^(i + j) has term k.
  function automatic logic [999:0] product_rows();
    logic [999:0] rows;
    element_t power;
    for (int i = 0; i < 10; i++) begin
      for (int j = 0; j < 10; j++) begin
        power = alpha_power(i + j);
        for (int k = 0; k < 10; k++)
          rows[100*k + 10*i + j] = power[k];
      end
    end
    return rows;
  endfunction

  localparam logic [999:0] ROWS = product_rows();

  logic [99:0] partial;

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      for (int j = 0; j < 10; j++)
        partial[10 * i + j] = a[i] & b[j];
    end
  end

  always_comb begin
    for (int k = 0; k < 10; k++)
      product[k] = ^(partial & ROWS[100*k +: 100]);
  end

endmodule
