// Configuration and error registers in the core clock domain. An AHB access
// arrives as a request level from hclk with its address and data held in
// hclk flops. We take a copy when the synchronized request rises, decode it
// in the next cycle, perform it in the cycle after, and hold the read data
// while the acknowledge is up. Requests are ignored while core_ready is low,
// and the fabric side answers those accesses with ERROR on its own.
module core_registers #(
  parameter bit FINAL_REVISION = 1'b0
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            core_ready,

  input  logic            transfer_request,
  input  logic [9:0]      transfer_address,
  input  logic            transfer_write,
  input  logic [31:0]     transfer_write_data,
  output logic            transfer_acknowledge,
  output logic [31:0]     transfer_read_data,

  output logic            scrub_enable,
  output logic            scrub_engine_enable,
  output logic [15:0]     scrub_rate,
  output logic            tag_inject_armed,
  output logic [30:0]     tag_inject_mask,
  input  logic            tag_inject_done,
  output logic            line_inject_armed,
  output logic [3:0]      line_inject_enable,
  output logic [3:0][9:0] line_inject_position,
  output logic            line_inject_update,
  input  logic            line_inject_done,
  input  logic            count_corrected_line,
  input  logic [2:0]      count_corrected_bits,
  input  logic            count_uncorrectable_line,
  input  logic [12:0]     uncorrectable_index,
  input  logic            count_tag_correction,
  input  logic            count_tag_uncorrectable,
  input  logic            init_done
);

  // Register word addresses
  localparam int ADDRESS_ID = 0;
  localparam int ADDRESS_CONTROL = 1;
  localparam int ADDRESS_SCRUB_RATE = 2;
  localparam int ADDRESS_STATUS = 3;
  localparam int ADDRESS_COUNTERS = 4;
  localparam int ADDRESS_LAST_UNCORRECTABLE = 9;
  localparam int ADDRESS_INJECT = 10;
  localparam int ADDRESS_INJECT_TAG = 11;
  localparam int ADDRESS_INJECT_LINE = 12;

  localparam logic [31:0] REVISION = FINAL_REVISION ? 32'h0000_00B0 : 32'h0000_00A0;

  localparam int COUNTERS = 5;

  // Request crossing
  logic request_synced;

  sync_bit request_sync (
    .clk (clk),
    .d   (transfer_request),
    .q   (request_synced)
  );

  // Command handshake, with a cycle to decode and one to perform
  logic start;
  logic decoding;
  logic performing;

  assign start = request_synced && core_ready && !decoding && !performing && !transfer_acknowledge;

  always_ff @(posedge clk) begin
    if (reset) begin
      decoding <= 1'b0;
      performing <= 1'b0;
      transfer_acknowledge <= 1'b0;
    end else begin
      decoding <= start;
      performing <= decoding;
      if (performing)
        transfer_acknowledge <= 1'b1;
      else if (!request_synced)
        transfer_acknowledge <= 1'b0;
    end
  end

  // Command copy
  logic        command_clock;
  logic [9:0]  command_address;
  logic        command_write;
  logic [31:0] command_data;

  clock_gate command_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (command_clock)
  );

  always_ff @(posedge command_clock) begin
    command_address <= transfer_address;
    command_write <= transfer_write;
    command_data <= transfer_write_data;
  end

  // Word select, one-hot, and none for unmapped addresses
  logic        select_clock;
  logic [15:0] select;

  clock_gate select_gate (
    .clk         (clk),
    .enable      (decoding),
    .test_enable (scan_en),
    .gated_clk   (select_clock)
  );

  always_ff @(posedge select_clock) begin
    for (int word = 0; word < 16; word++)
      select[word] <= (command_address == 10'(word));
  end

  // Write strobes
  logic store;
  logic write_control;
  logic write_scrub_rate;
  logic write_inject;
  logic write_inject_tag;
  logic [3:0] write_inject_line;
  logic [COUNTERS-1:0] clear_counter;

  assign store = performing && command_write;
  assign write_control = store && select[ADDRESS_CONTROL];
  assign write_scrub_rate = store && select[ADDRESS_SCRUB_RATE];
  assign write_inject = store && select[ADDRESS_INJECT];
  assign write_inject_tag = store && select[ADDRESS_INJECT_TAG];

  for (genvar n = 0; n < 4; n++) begin : line_strobes
    assign write_inject_line[n] = store && select[ADDRESS_INJECT_LINE + n];
  end

  for (genvar n = 0; n < COUNTERS; n++) begin : counter_strobes
    assign clear_counter[n] = store && select[ADDRESS_COUNTERS + n];
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset)
      scrub_enable <= 1'b0;
    else if (write_control)
      scrub_enable <= command_data[0];
  end

  if (FINAL_REVISION) begin : engine_control
    always_ff @(posedge clk) begin
      if (reset)
        scrub_engine_enable <= 1'b0;
      else if (write_control)
        scrub_engine_enable <= command_data[1];
    end
  end else begin : no_engine
    assign scrub_engine_enable = 1'b0;
  end

  // SCRUB_RATE
  logic rate_clock;

  clock_gate rate_gate (
    .clk         (clk),
    .enable      (reset || write_scrub_rate),
    .test_enable (scan_en),
    .gated_clk   (rate_clock)
  );

  always_ff @(posedge rate_clock) begin
    if (reset)
      scrub_rate <= '0;
    else
      scrub_rate <= command_data[15:0];
  end

  // Error counters, in address order
  logic [COUNTERS-1:0]       counter_event;
  logic [COUNTERS-1:0][2:0]  counter_increment;
  logic [COUNTERS-1:0][15:0] counter;

  assign counter_event = {count_tag_uncorrectable, count_tag_correction, count_uncorrectable_line,
                          count_corrected_line, count_corrected_line};
  assign counter_increment = {3'd1, 3'd1, 3'd1, count_corrected_bits, 3'd1};

  // An event in the cycle of a clearing write is counted after the clear.
  for (genvar n = 0; n < COUNTERS; n++) begin : counters
    logic        counter_clock;
    logic [15:0] value;
    logic [15:0] base;
    logic [16:0] sum;

    clock_gate counter_gate (
      .clk         (clk),
      .enable      (reset || clear_counter[n] || counter_event[n]),
      .test_enable (scan_en),
      .gated_clk   (counter_clock)
    );

    assign base = clear_counter[n] ? 16'd0 : value;
    assign sum = {1'b0, base} + (counter_event[n] ? 17'(counter_increment[n]) : 17'd0);

    always_ff @(posedge counter_clock) begin
      if (reset)
        value <= '0;
      else if (sum[16])
        value <= 16'hFFFF;
      else
        value <= sum[15:0];
    end

    assign counter[n] = value;
  end

  // LAST_UNCORRECTABLE
  logic        last_clock;
  logic        last_valid;
  logic [12:0] last_index;

  clock_gate last_gate (
    .clk         (clk),
    .enable      (reset || count_uncorrectable_line),
    .test_enable (scan_en),
    .gated_clk   (last_clock)
  );

  always_ff @(posedge last_clock) begin
    if (reset) begin
      last_valid <= 1'b0;
      last_index <= '0;
    end else begin
      last_valid <= 1'b1;
      last_index <= uncorrectable_index;
    end
  end

  // INJECT. A write in the cycle of a done pulse wins, since it arms the next write.
  always_ff @(posedge clk) begin
    if (reset) begin
      line_inject_armed <= 1'b0;
      tag_inject_armed <= 1'b0;
    end else if (write_inject) begin
      line_inject_armed <= command_data[0];
      tag_inject_armed <= command_data[1];
    end else begin
      if (line_inject_done)
        line_inject_armed <= 1'b0;
      if (tag_inject_done)
        tag_inject_armed <= 1'b0;
    end
  end

  // INJECT_TAG
  logic tag_mask_clock;

  clock_gate tag_mask_gate (
    .clk         (clk),
    .enable      (reset || write_inject_tag),
    .test_enable (scan_en),
    .gated_clk   (tag_mask_clock)
  );

  always_ff @(posedge tag_mask_clock) begin
    if (reset)
      tag_inject_mask <= '0;
    else
      tag_inject_mask <= command_data[30:0];
  end

  // INJECT_LINE0 to INJECT_LINE3
  for (genvar n = 0; n < 4; n++) begin : inject_lines
    logic       line_clock;
    logic       enable_bit;
    logic [9:0] position;

    clock_gate line_gate (
      .clk         (clk),
      .enable      (reset || write_inject_line[n]),
      .test_enable (scan_en),
      .gated_clk   (line_clock)
    );

    always_ff @(posedge line_clock) begin
      if (reset) begin
        enable_bit <= 1'b0;
        position <= '0;
      end else begin
        enable_bit <= command_data[15];
        position <= command_data[9:0];
      end
    end

    assign line_inject_enable[n] = enable_bit;
    assign line_inject_position[n] = position;
  end

  // The write path decodes the positions into its mask in the cycle after a write.
  always_ff @(posedge clk) begin
    if (reset)
      line_inject_update <= 1'b0;
    else
      line_inject_update <= |write_inject_line;
  end

  // Read selection
  logic [15:0][31:0] word_value;
  logic [31:0]       read_value;

  assign word_value[ADDRESS_ID] = REVISION;
  assign word_value[ADDRESS_CONTROL] = {30'd0, scrub_engine_enable, scrub_enable};
  assign word_value[ADDRESS_SCRUB_RATE] = {16'd0, scrub_rate};
  assign word_value[ADDRESS_STATUS] = {31'd0, init_done};
  assign word_value[ADDRESS_LAST_UNCORRECTABLE] = {last_valid, 18'd0, last_index};
  assign word_value[ADDRESS_INJECT] = {30'd0, tag_inject_armed, line_inject_armed};
  assign word_value[ADDRESS_INJECT_TAG] = {1'b0, tag_inject_mask};

  for (genvar n = 0; n < COUNTERS; n++) begin : counter_words
    assign word_value[ADDRESS_COUNTERS + n] = {16'd0, counter[n]};
  end

  for (genvar n = 0; n < 4; n++) begin : line_words
    assign word_value[ADDRESS_INJECT_LINE + n] = {16'd0, line_inject_enable[n], 5'd0, line_inject_position[n]};
  end

  always_comb begin
    read_value = '0;
    for (int word = 0; word < 16; word++)
      read_value = read_value | (select[word] ? word_value[word] : 32'd0);
  end

  // Read data, held while the acknowledge is up
  logic read_clock;

  clock_gate read_gate (
    .clk         (clk),
    .enable      (performing && !command_write),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    transfer_read_data <= read_value;
  end

endmodule
