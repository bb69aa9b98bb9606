// Codeword positions to flip for up to four injected errors, one bit a position
module flip_mask
  import bauska_pkg::*;
(
  input  logic [3:0]           position_valid,
  input  logic [3:0][9:0]      position,
  output logic [CODE_BITS-1:0] flip
);

  // A position above 552 names no column and flips nothing.
  for (genvar p = 0; p < CODE_BITS; p++) begin : positions
    logic [3:0] hit;

    for (genvar k = 0; k < 4; k++) begin : errors
      assign hit[k] = position_valid[k] && (position[k] == 10'(p));
    end

    assign flip[p] = |hit;
  end

endmodule
