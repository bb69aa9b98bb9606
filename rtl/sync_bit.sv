// Two-stage synchronizer of kit flip-flops
module sync_bit (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_n;

  // Each stage inverts, so two stages give back the input polarity.
  DFFHQNx1_ASAP7_75t_R sync_stage0 (
    .D   (d),
    .CLK (clk),
    .QN  (first_n)
  );

  DFFHQNx1_ASAP7_75t_R sync_stage1 (
    .D   (first_n),
    .CLK (clk),
    .QN  (q)
  );

endmodule
