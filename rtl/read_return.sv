// Read return path. The eDRAM read port registers feed the syndrome unit and
// a two-stage delay of the data bits, so that beat 0 reaches the last stage
// together with the registered syndrome and zero flags. There the line either
// goes straight to the response register or lands in its reserved slot, and
// a nonzero syndrome is queued for the corrector.
module read_return
  import bauska_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         active,

  input  logic         edram_rd_valid,
  input  logic [279:0] edram_rd_data,

  // slot of the oldest read in flight
  input  logic         return_head_valid,
  input  logic [3:0]   return_head_slot,
  output logic         return_pop,

  input  logic [15:0][1:0] slot_purpose,

  // beats one stage before the last, for the response port's schedule
  output logic         early_valid,
  output logic         early_first,
  output logic [3:0]   early_slot,

  // last stage
  output logic         line_valid,
  output logic         line_first,
  output logic [3:0]   line_slot,
  output logic [1:0]   line_purpose,
  output logic [255:0] line_data,
  output logic         line_clean,
  output logic [7:0]   line_clean_copy,
  input  logic         bypass,

  // the stage after the last, holding a clean line that landed
  output logic         late_valid,
  output logic         late_first,
  output logic [255:0] late_data,

  // landing
  output logic         land_valid,
  output logic [3:0]   land_slot,
  output logic         land_beat,

  // return events
  output logic         returned,
  output logic         returned_clean,

  // syndromes for the correction queue
  output logic         syndrome_push,
  output logic [40:0]  syndrome
);

  // Port registers
  logic         port_valid;
  logic [279:0] port_data;
  logic         port_clock;

  always_ff @(posedge clk) begin
    if (reset)
      port_valid <= 1'b0;
    else
      port_valid <= edram_rd_valid && active;
  end

  clock_gate port_gate (
    .clk         (clk),
    .enable      (edram_rd_valid),
    .test_enable (scan_en),
    .gated_clk   (port_clock)
  );

  always_ff @(posedge port_clock) begin
    port_data <= edram_rd_data;
  end

  // Beat count and the slot of the line
  logic       port_first;
  logic [3:0] port_slot;

  always_ff @(posedge clk) begin
    if (reset)
      port_first <= 1'b1;
    else if (port_valid)
      port_first <= !port_first;
  end

  assign return_pop = port_valid && port_first && return_head_valid;

  always_ff @(posedge clk) begin
    if (port_valid && port_first)
      port_slot <= return_head_slot;
  end

  // Syndrome unit
  logic        syndrome_valid;
  logic [40:0] syndrome_value;
  logic [7:0]  syndrome_zero;

  syndrome_unit syndromes (
    .clk            (clk),
    .reset          (reset),
    .beat_valid     (port_valid),
    .beat_data      (port_data),
    .syndrome_valid (syndrome_valid),
    .syndrome       (syndrome_value),
    .syndrome_zero  (syndrome_zero)
  );

  // Data bits of the beat
  logic [255:0] port_bits;

  for (genvar i = 0; i < 256; i++) begin : bits
    assign port_bits[i] = port_data[data_column(i)];
  end

  // Delay stages
  logic         delay_valid;
  logic         delay_first;
  logic [3:0]   delay_slot;
  logic [255:0] delay_data;
  logic         delay_clock;
  logic         last_clock;
  logic [3:0]   beat_slot;

  assign beat_slot = port_first ? return_head_slot : port_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      delay_valid <= 1'b0;
      line_valid <= 1'b0;
    end else begin
      delay_valid <= port_valid;
      line_valid <= delay_valid;
    end
  end

  clock_gate delay_gate (
    .clk         (clk),
    .enable      (port_valid),
    .test_enable (scan_en),
    .gated_clk   (delay_clock)
  );

  always_ff @(posedge delay_clock) begin
    delay_first <= port_first;
    delay_slot <= beat_slot;
    delay_data <= port_bits;
  end

  clock_gate last_gate (
    .clk         (clk),
    .enable      (delay_valid),
    .test_enable (scan_en),
    .gated_clk   (last_clock)
  );

  always_ff @(posedge last_clock) begin
    line_first <= delay_first;
    line_slot <= delay_slot;
    line_data <= delay_data;
  end

  assign early_valid = delay_valid;
  assign early_first = delay_first;
  assign early_slot = delay_slot;
  assign line_purpose = slot_purpose[line_slot];
  assign line_clean = syndrome_zero[0];
  assign line_clean_copy = syndrome_zero;

  // Landing: both beats follow the decision made on beat 0. A clean scrub
  // line is not kept.
  logic land_first;
  logic land_second;

  assign land_first = line_valid && line_first && !bypass && !((line_purpose == PURPOSE_SCRUB) && line_clean);

  always_ff @(posedge clk) begin
    if (reset)
      land_second <= 1'b0;
    else
      land_second <= land_first;
  end

  assign land_valid = land_first || (line_valid && !line_first && land_second);
  assign land_slot = line_slot;
  assign land_beat = !line_first;

  // Late stage: a line that landed because the response channel was busy for
  // one cycle can still go out from here, a cycle after its decision.
  logic late_clock;

  always_ff @(posedge clk) begin
    if (reset)
      late_valid <= 1'b0;
    else
      late_valid <= line_valid && (line_first ? (land_first && line_clean) : late_valid);
  end

  clock_gate late_gate (
    .clk         (clk),
    .enable      (line_valid),
    .test_enable (scan_en),
    .gated_clk   (late_clock)
  );

  always_ff @(posedge late_clock) begin
    late_first <= line_first;
    late_data <= line_data;
  end

  assign returned = line_valid && line_first;
  assign returned_clean = line_clean;

  assign syndrome_push = line_valid && line_first && syndrome_valid && !line_clean;
  assign syndrome = syndrome_value;

endmodule
