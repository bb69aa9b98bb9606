// Correction queue and corrector. Every line that arrives with a nonzero
// syndrome leaves its syndrome here, with one entry for each slot a read can
// land in, so the queue is never full. Syndromes are served in arrival
// order, and each result is patched into the line's slot before the next
// result is taken.
module correction_queue #(
  parameter int CHIEN_POSITIONS = 32
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,

  input  logic            push,
  input  logic [3:0]      push_slot,
  input  logic [40:0]     push_syndrome,

  // result to patch into the slot
  output logic            patch_request,
  output logic [3:0]      patch_slot,
  output logic [3:0]      patch_position_valid,
  output logic [3:0][9:0] patch_position,
  input  logic            patch_done,
  output logic            patch_uncorrectable,
  output logic            patch_rewrite,

  output logic            busy,

  // counters
  output logic            count_corrected_line,
  output logic [2:0]      count_corrected_bits,
  output logic            count_uncorrectable_line,

  output logic [3:0]      result_slot,
  output logic [2:0]      result_errors
);

  // Queue
  logic        in_flight;
  logic [40:0] queue_syndrome [16];
  logic [3:0]  queue_slot [16];
  logic [3:0]  queue_head;
  logic [3:0]  queue_tail;
  logic [4:0]  queue_count;
  logic        queue_clock;
  logic        start;
  logic        start_ready;

  logic        queue_filled;

  assign start = queue_filled && start_ready && !in_flight;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= 4'd0;
      queue_tail <= 4'd0;
      queue_count <= 5'd0;
      queue_filled <= 1'b0;
    end else begin
      queue_head <= queue_head + 4'(start);
      queue_tail <= queue_tail + 4'(push);
      queue_count <= queue_count + 5'(push) - 5'(start);
      queue_filled <= (queue_count + 5'(push) - 5'(start)) != 5'd0;
    end
  end

  clock_gate queue_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (queue_clock)
  );

  always_ff @(posedge queue_clock) begin
    queue_syndrome[queue_tail] <= push_syndrome;
    queue_slot[queue_tail] <= push_slot;
  end

  // The oldest entry is kept in its own register for the corrector's input.
  logic [40:0] head_syndrome;
  logic [3:0]  head_slot;
  logic        head_clock;
  logic        head_from_push;

  assign head_from_push = (queue_count == 5'd0) || (start && (queue_count == 5'd1));

  clock_gate head_gate (
    .clk         (clk),
    .enable      (start || (push && (queue_count == 5'd0))),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (head_from_push) begin
      head_syndrome <= push_syndrome;
      head_slot <= push_slot;
    end else begin
      head_syndrome <= queue_syndrome[queue_head + 4'd1];
      head_slot <= queue_slot[queue_head + 4'd1];
    end
  end

  // Corrector, one syndrome at a time
  logic [3:0]      flight_slot;
  logic            result_valid;
  logic            result_ready;
  logic            result_uncorrectable;
  logic [2:0]      result_count;
  logic [3:0][9:0] result_position;
  logic [3:0]      result_position_valid;

  bch_corrector #(
    .CHIEN_POSITIONS (CHIEN_POSITIONS)
  ) corrector (
    .clk                   (clk),
    .reset                 (reset),
    .start_valid           (start),
    .start_ready           (start_ready),
    .syndrome              (head_syndrome),
    .result_valid          (result_valid),
    .result_ready          (result_ready),
    .result_uncorrectable  (result_uncorrectable),
    .result_count          (result_count),
    .result_position       (result_position),
    .result_position_valid (result_position_valid)
  );

  assign result_ready = !patch_request;

  always_ff @(posedge clk) begin
    if (reset)
      in_flight <= 1'b0;
    else if (start)
      in_flight <= 1'b1;
    else if (result_valid && result_ready)
      in_flight <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (start)
      flight_slot <= head_slot;
  end

  // Result held until patched
  logic take;
  logic result_clock;

  assign take = result_valid && result_ready;

  always_ff @(posedge clk) begin
    if (reset)
      patch_request <= 1'b0;
    else if (take)
      patch_request <= 1'b1;
    else if (patch_done)
      patch_request <= 1'b0;
  end

  clock_gate result_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  // An uncorrectable line is not patched, so its positions are cleared.
  always_ff @(posedge result_clock) begin
    patch_slot <= flight_slot;
    patch_position <= result_position;
    patch_position_valid <= result_uncorrectable ? 4'd0 : result_position_valid;
    patch_uncorrectable <= result_uncorrectable;
    patch_rewrite <= !result_uncorrectable && (result_count != 3'd0);
    result_errors <= result_uncorrectable ? 3'd5 : result_count;
  end

  assign busy = queue_filled || in_flight || patch_request;

  assign count_corrected_line = take && !result_uncorrectable;
  assign count_corrected_bits = result_count;
  assign count_uncorrectable_line = take && result_uncorrectable;
  assign result_slot = flight_slot;

endmodule
