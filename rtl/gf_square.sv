// GF(2^10) element raised to the power 2^REPEAT, a linear map
module gf_square
  import bch_pkg::*;
#(
  parameter int REPEAT = 1
) (
  input  logic [9:0] value,
  output logic [9:0] result
);

  // Row k marks the input terms i whose alpha^(i 2^REPEAT) has term k.
  function automatic logic [99:0] square_rows();
    logic [99:0] rows;
    element_t power;
    for (int i = 0; i < 10; i++) begin
      power = alpha_power(i << REPEAT);
      for (int k = 0; k < 10; k++)
        rows[10*k + i] = power[k];
    end
    return rows;
  endfunction

  localparam logic [99:0] ROWS = square_rows();

  always_comb begin
    for (int k = 0; k < 10; k++)
      result[k] = ^(value & ROWS[10*k +: 10]);
  end

endmodule
