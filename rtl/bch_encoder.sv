// BCH check bits of a line, one XOR tree per check bit
module bch_encoder
  import bauska_pkg::*;
  import bch_pkg::*;
(
  input  logic [LINE_BITS-1:0]  data,
  output logic [CHECK_BITS-1:0] check
);

  for (genvar k = 0; k < CHECK_BITS; k++) begin : check_bit
    localparam logic [LINE_BITS-1:0] ROW = encoder_row(6'(k));

    assign check[k] = ^(data & ROW);
  end

endmodule
