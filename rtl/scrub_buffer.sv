// Scrub buffer of the final revision: one line of data bits in flops. The two
// beats of a scrub line are captured from the last return stage, and each wrong
// position is flipped in place, one a cycle, through a shared decoder.
module scrub_buffer
  import bauska_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,

  input  logic         capture_low,
  input  logic         capture_high,
  input  logic [255:0] capture_data,

  input  logic         flip_valid,
  input  logic [9:0]   flip_position,

  output logic [255:0] low,
  output logic [255:0] high
);

  // Data bit of the position. Check positions 0 to 40 are not stored, because
  // the rewrite encodes its check bits afresh.
  logic [9:0] offset;
  logic       flip_data;

  assign offset = flip_position - 10'd41;
  assign flip_data = flip_valid && (flip_position >= 10'd41);

  // Predecode. Only the half that holds the position is clocked, so both
  // halves share one decode of bits 7:0.
  logic [15:0]  low_select;
  logic [15:0]  high_select;
  logic [255:0] flip;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      low_select[k] = (offset[3:0] == 4'(k));
      high_select[k] = (offset[7:4] == 4'(k));
    end
    for (int i = 0; i < 256; i++)
      flip[i] = high_select[i / 16] && low_select[i % 16];
  end

  // Halves
  logic low_clock;
  logic high_clock;

  clock_gate low_gate (
    .clk         (clk),
    .enable      (capture_low || (flip_data && !offset[8])),
    .test_enable (scan_en),
    .gated_clk   (low_clock)
  );

  clock_gate high_gate (
    .clk         (clk),
    .enable      (capture_high || (flip_data && offset[8])),
    .test_enable (scan_en),
    .gated_clk   (high_clock)
  );

  always_ff @(posedge low_clock) begin
    low <= capture_low ? capture_data : low ^ flip;
  end

  always_ff @(posedge high_clock) begin
    high <= capture_high ? capture_data : high ^ flip;
  end

endmodule
