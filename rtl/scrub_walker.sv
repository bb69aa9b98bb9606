// Scrub request source. A timer issues one request every scrub_rate cycles
// while scrub is enabled, walking the line index from 0 to 8,191. Every 16th
// slot takes the oldest entry of the weak-line table instead, if one is ready
// and no other revisit is still out. Results of two or more wrong bits enter
// the table, and a revisit result puts its entry back in the same way.
module scrub_walker
  import bauska_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,

  input  logic                       scrub_enable,
  input  logic [15:0]                scrub_rate,

  output logic                       scrub_valid,
  input  logic                       scrub_ready,
  output logic [LINE_INDEX_BITS-1:0] scrub_index,
  output logic                       scrub_revisit,

  input  logic                       result_valid,
  input  logic [LINE_INDEX_BITS-1:0] result_index,
  input  logic                       result_revisit,
  input  logic [2:0]                 result_errors,
  input  logic                       result_read
);

  // Rate timer
  logic        active;
  logic [15:0] remaining;
  logic        due;
  logic        slot_free;
  logic        issue;

  assign active = scrub_enable && (scrub_rate != 16'd0);
  assign due = active && (remaining == 16'd0);
  assign slot_free = !scrub_valid || scrub_ready;
  assign issue = due && slot_free;

  // Rates of 1 to 3 act as 4, so demand keeps at least half of the pipeline slots.
  logic [15:0] reload;

  assign reload = (scrub_rate[15:2] == 14'd0) ? 16'd3 : scrub_rate - 16'd1;

  logic timer_clock;

  clock_gate timer_gate (
    .clk         (clk),
    .enable      (reset || issue || (remaining != 16'd0)),
    .test_enable (scan_en),
    .gated_clk   (timer_clock)
  );

  // The count is loaded with each request rather than compared with the
  // rate, to keep the compare out of this loop. A new rate therefore applies
  // from the next request, and enabling scrub issues one at once.
  always_ff @(posedge timer_clock) begin
    if (reset || !active)
      remaining <= '0;
    else if (issue)
      remaining <= reload;
    else if (remaining != 16'd0)
      remaining <= remaining - 16'd1;
  end

  // Slot choice
  logic                       head_valid;
  logic [19:0]                head_entry;
  logic [3:0]                 slot;
  logic                       revisit_pending;
  logic                       take_revisit;
  logic [LINE_INDEX_BITS-1:0] walk_index;

  assign take_revisit = (slot == 4'd15) && head_valid && !revisit_pending;

  logic slot_clock;

  clock_gate slot_gate (
    .clk         (clk),
    .enable      (reset || issue),
    .test_enable (scan_en),
    .gated_clk   (slot_clock)
  );

  always_ff @(posedge slot_clock) begin
    if (reset)
      slot <= '0;
    else
      slot <= slot + 4'd1;
  end

  logic walk_clock;

  clock_gate walk_gate (
    .clk         (clk),
    .enable      (reset || (issue && !take_revisit)),
    .test_enable (scan_en),
    .gated_clk   (walk_clock)
  );

  always_ff @(posedge walk_clock) begin
    if (reset)
      walk_index <= '0;
    else
      walk_index <= walk_index + 1'b1;
  end

  // Request register
  always_ff @(posedge clk) begin
    if (reset)
      scrub_valid <= 1'b0;
    else if (issue)
      scrub_valid <= 1'b1;
    else if (scrub_ready)
      scrub_valid <= 1'b0;
  end

  logic request_clock;

  clock_gate request_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    scrub_index <= take_revisit ? head_entry[12:0] : walk_index;
    scrub_revisit <= take_revisit;
  end

  // Revisit in flight, with the revisit count of its entry
  logic [3:0] revisit_count;
  logic       revisit_result;

  assign revisit_result = result_valid && result_revisit;

  always_ff @(posedge clk) begin
    if (reset)
      revisit_pending <= 1'b0;
    else if (issue && take_revisit)
      revisit_pending <= 1'b1;
    else if (revisit_result)
      revisit_pending <= 1'b0;
  end

  logic count_clock;

  clock_gate count_gate (
    .clk         (clk),
    .enable      (issue && take_revisit),
    .test_enable (scan_en),
    .gated_clk   (count_clock)
  );

  always_ff @(posedge count_clock) begin
    revisit_count <= head_entry[19:16];
  end

  // Two or more wrong bits, uncorrectable (5) included, make a weak line. A
  // revisit of a line that was skipped as invalid drops its entry.
  logic       weak_result;
  logic [3:0] revisits;

  assign weak_result = result_valid && result_read && (result_errors >= 3'd2);
  assign revisits = !result_revisit ? 4'd0 : (revisit_count == 4'd15) ? 4'd15 : revisit_count + 4'd1;

  weak_line_table table_fifo (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .insert_valid  (weak_result),
    .insert_return (result_revisit && revisit_pending),
    .insert_entry  ({revisits, result_errors, result_index}),
    .reserved      (revisit_pending),
    .remove        (issue && take_revisit),
    .head_valid    (head_valid),
    .head_entry    (head_entry)
  );

endmodule
