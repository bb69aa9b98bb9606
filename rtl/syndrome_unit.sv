// Syndrome of a line read as two beats on consecutive edges.
// Both beats share one XOR tree for their 256 data columns, built for beat 1's
// positions. Beat 0's sum is moved to its own positions by a constant product
// on the way to the partial register, so beat 1's path to the zero flag stays
// a plain tree. The check columns, 21 or 20 a beat, have a small tree of their own.
module syndrome_unit
  import bauska_pkg::*;
  import bch_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  beat_valid,
  input  logic [COLUMNS-1:0]    beat_data,
  output logic                  syndrome_valid,
  output logic [CHECK_BITS-1:0] syndrome,
  output logic [7:0]            syndrome_zero
);

  logic [BEAT_BITS-1:0] data_bits;
  logic [SLOTS-1:0] slot_bits;
  logic [CHECK_BITS-1:0] data_sum;
  logic [CHECK_BITS-1:0] first_slot_sum;
  logic [CHECK_BITS-1:0] second_slot_sum;
  logic [CHECK_BITS-2:0] first_data_sum;
  logic [CHECK_BITS-1:0] partial;
  logic [CHECK_BITS-1:0] full;
  logic second_beat;

  // columns to data bits and slots
  for (genvar i = 0; i < BEAT_BITS; i++) begin : gather_data
    assign data_bits[i] = beat_data[data_column(i)];
  end

  for (genvar s = 0; s < SLOTS; s++) begin : gather_slots
    assign slot_bits[s] = beat_data[slot_column(s)];
  end

  // Trees. Beat 0 holds check bits 0 to 20 in slots 0 to 20, beat 1 check bits
  // 21 to 40 in slots 0 to 19.
  for (genvar k = 0; k < CHECK_BITS; k++) begin : row
    localparam logic [LINE_BITS-1:0] DATA_ROW = syndrome_row(k, data_position(1, 0), BEAT_BITS);
    localparam logic [LINE_BITS-1:0] FIRST_SLOT_ROW = syndrome_row(k, 0, 21);
    localparam logic [LINE_BITS-1:0] SECOND_SLOT_ROW = syndrome_row(k, 21, 20);

    assign data_sum[k] = ^(data_bits & DATA_ROW[BEAT_BITS-1:0]);
    assign first_slot_sum[k] = ^(slot_bits & FIRST_SLOT_ROW[SLOTS-1:0]);
    assign second_slot_sum[k] = ^(slot_bits & SECOND_SLOT_ROW[SLOTS-1:0]);
  end

  // Beat 0's data bits sit 256 positions lower, so S_j is scaled by alpha^(-256 j).
  for (genvar field = 0; field < 4; field++) begin : shift_first
    gf_constant_multiply #(
      .EXPONENT(-256 * (2 * field + 1))
    ) shift (
      .value(data_sum[10 * field +: 10]),
      .product(first_data_sum[10 * field +: 10])
    );
  end

  // beat order
  always_ff @(posedge clk) begin
    if (reset) begin
      second_beat <= 1'b0;
      syndrome_valid <= 1'b0;
    end else begin
      if (beat_valid)
        second_beat <= !second_beat;
      syndrome_valid <= beat_valid && second_beat;
    end
  end

  // Partial and full syndromes. The zero test compares beat 1's data sum
  // with the early terms, so the late tree output meets one XNOR and the
  // AND tree, and no XOR with the partial sum in between.
  logic [CHECK_BITS-1:0] early_sum;

  assign early_sum = partial ^ second_slot_sum;
  assign full = early_sum ^ data_sum;

  always_ff @(posedge clk) begin
    if (beat_valid && !second_beat)
      partial <= {data_sum[CHECK_BITS-1], first_data_sum} ^ first_slot_sum;
    if (beat_valid && second_beat)
      syndrome <= full;
  end

  // Eight copies of the zero flag, each driving a share of the stall enables.
  // They read 1 in every cycle without a new syndrome, so a stall needs no
  // qualification by syndrome_valid. Synthesis merges equal registers unless
  // the flop process itself is marked keep (a mark on the wire is not enough).
  for (genvar copy = 0; copy < 8; copy++) begin : zero_flag
    logic zero;

    (* keep *)
    always_ff @(posedge clk) begin
      if (reset)
        zero <= 1'b1;
      else
        zero <= (data_sum == early_sum) || !(beat_valid && second_beat);
    end

    assign syndrome_zero[copy] = zero;
  end

endmodule
