// Product of a GF(2^10) element and the constant alpha^EXPONENT
module gf_constant_multiply
  import bch_pkg::*;
#(
  parameter int EXPONENT = 0
) (
  input  logic [9:0] value,
  output logic [9:0] product
);

  localparam logic [99:0] ROWS = constant_rows(EXPONENT);

  always_comb begin
    for (int k = 0; k < 10; k++)
      product[k] = ^(value & ROWS[10*k +: 10]);
  end

endmodule
