// Error locator of a binary BCH syndrome, by inversionless Berlekamp-Massey.
// For a binary code the even steps have a zero discrepancy, so steps 1 to 3 of
// the four odd ones run here as a discrepancy cycle and an update cycle each, and
// step 0, which needs S1 alone, is folded into the load. The locator comes out
// scaled by a nonzero constant, which leaves its roots unchanged. Each locator
// term has one multiplier, by its syndrome for the discrepancy and by gamma for
// the update, whose second operand is registered a cycle ahead.
module bch_solver
  import bch_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic            start,
  input  logic [39:0]     syndrome,
  output logic            done,
  output logic [4:0][9:0] locator,
  output logic [2:0]      degree
);

  element_t [7:1] sums;
  element_t [3:1] correction;
  element_t gamma;
  element_t delta;
  element_t first;
  element_t square_first;
  element_t fourth_first;
  element_t square_third;
  element_t [4:0] next_window;
  element_t [4:0] operand;
  element_t [4:0] product;
  element_t [3:1] shifted;
  logic [1:0] step;
  logic update_phase;
  logic busy;
  logic grow;

  // even syndromes S2 = S1^2, S4 = S1^4, S6 = S3^2
  assign first = syndrome[9:0];

  gf_square #(.REPEAT(1)) square_of_first (.value(first), .result(square_first));
  gf_square #(.REPEAT(2)) fourth_of_first (.value(first), .result(fourth_first));
  gf_square #(.REPEAT(1)) square_of_third (.value(syndrome[19:10]), .result(square_third));

  // syndromes S(2 step + 3 - i) that locator term i meets in the next step
  assign next_window = (step == 2'd1) ? {sums[1], sums[2], sums[3], sums[4], sums[5]} :
                                        {sums[3], sums[4], sums[5], sums[6], sums[7]};

  for (genvar i = 0; i < 5; i++) begin : term
    gf_multiply scale (
      .a(locator[i]),
      .b(operand[i]),
      .product(product[i])
    );
  end

  for (genvar j = 1; j < 4; j++) begin : correction_term
    gf_multiply scale (
      .a(delta),
      .b(correction[j]),
      .product(shifted[j])
    );
  end

  assign grow = delta != '0 && {1'b0, step} >= degree;

  // datapath
  always_ff @(posedge clk) begin
    if (start) begin
      sums <= {syndrome[39:30], square_third, syndrome[29:20], fourth_first, syndrome[19:10], square_first, first};
      locator <= {10'd0, 10'd0, 10'd0, first, 10'd1};
      operand <= {10'd0, 10'd0, first, square_first, syndrome[19:10]};
      if (first != '0) begin
        correction <= {10'd0, 10'd0, 10'd1};
        gamma <= first;
      end else begin
        correction <= {10'd0, 10'd1, 10'd0};
        gamma <= 10'd1;
      end
    end else if (busy && !update_phase) begin
      delta <= product[0] ^ product[1] ^ product[2] ^ product[3] ^ product[4];
      operand <= {5{gamma}};
    end else if (busy) begin
      operand <= next_window;
      locator <= {product[4] ^ shifted[3], product[3] ^ shifted[2], product[2] ^ shifted[1], product[1], product[0]};
      if (grow) begin
        correction <= {locator[2], locator[1], locator[0]};
        gamma <= delta;
      end else begin
        correction <= {correction[1], 10'd0, 10'd0};
      end
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      update_phase <= 1'b0;
      step <= 2'd1;
      degree <= 3'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        update_phase <= 1'b0;
        step <= 2'd1;
        degree <= (first != '0) ? 3'd1 : 3'd0;
      end else if (busy) begin
        update_phase <= !update_phase;
        if (update_phase) begin
          step <= step + 2'd1;
          if (grow)
            degree <= {step, 1'b1} - degree;
          if (step == 2'd3) begin
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
      end
    end
  end

endmodule
