// Core reset synchronizer, with no asynchronous clear on either stage
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset_request
);

  logic first_n;
  logic synced_rst_n;

  DFFHQNx1_ASAP7_75t_R reset_sync_stage0 (
    .D   (rst_n),
    .CLK (clk),
    .QN  (first_n)
  );

  DFFHQNx1_ASAP7_75t_R reset_sync_stage1 (
    .D   (first_n),
    .CLK (clk),
    .QN  (synced_rst_n)
  );

  // Test mode holds the core out of reset so that scan controls every flop.
  assign reset_request = !synced_rst_n && !test_mode;

endmodule
