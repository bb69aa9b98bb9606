// Write path: the line register that holds one line on its way to the eDRAM,
// the BCH encoder, and the eDRAM write data register. The line register is
// filled from the request port when a WRITE or FILL is admitted, or from a
// buffer slot (a parked WRITE before its replay, a corrected rewrite), and is
// given back when every use that the decision asked for is done. Columns are
// packed by the map of the line code, and line error injection flips the
// enabled positions of the next line written.
module write_path
  import bauska_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,

  // WRITE or FILL from the request port, both beats at its admission
  output logic            port_line_free,
  input  logic            port_admit,
  input  logic [255:0]    port_low,
  input  logic [255:0]    port_high,

  // replayed WRITE, loaded from its fill slot before it is admitted
  input  logic            replay_valid,
  input  logic            replay_write,
  input  logic [3:0]      replay_entry,
  output logic            replay_loaded,
  input  logic            replay_admit,

  // corrected rewrite, loaded from its return slot
  input  logic            rewrite_valid,
  input  logic [3:0]      rewrite_slot,
  output logic            rewrite_taken,
  output logic            rewrite_ready,
  output logic [12:0]     rewrite_index,
  input  logic [15:0][12:0] slot_index,
  input  logic [15:0]     slot_superseded,
  output logic            rewrite_superseded,
  output logic            rewrite_finished,
  output logic [3:0]      rewrite_finished_slot,

  // decision on the message that owns the line
  input  logic            decision_write,
  input  logic            decision_park,
  input  logic [3:0]      decision_park_entry,
  input  logic            decision_fill_response,
  input  logic            decision_release,

  // buffer port
  output logic            copy_request,
  output logic [3:0]      copy_slot,
  output logic            copy_beat,
  output logic [255:0]    copy_data,
  input  logic            copy_grant,
  output logic            park_done,
  output logic [3:0]      park_entry,
  output logic            load_request,
  output logic [4:0]      load_slot,
  output logic            load_beat,
  input  logic            load_grant,
  input  logic [255:0]    buffer_data,

  // RDATA of a FILL, sent from the line register
  output logic [511:0]    line_data,
  input  logic            fill_response_done,

  // eDRAM writes
  output logic            line_ready,
  input  logic            write_issue,
  input  logic            rewrite_issue,
  input  logic            rewrite_drop,
  output logic [279:0]    edram_wr_data,

  // line error injection
  input  logic            line_inject_armed,
  input  logic [3:0]      line_inject_enable,
  input  logic [3:0][9:0] line_inject_position,
  input  logic            line_inject_update,
  output logic            line_inject_done
);

  localparam logic [1:0] OWNER_NONE = 2'd0;
  localparam logic [1:0] OWNER_PORT = 2'd1;
  localparam logic [1:0] OWNER_REPLAY = 2'd2;
  localparam logic [1:0] OWNER_REWRITE = 2'd3;

  // Ownership and outstanding uses
  logic [1:0] owner;
  logic       loading;
  logic [1:0] loaded;
  logic       complete;
  logic       check_valid;
  logic       decided;
  logic       write_pending;
  logic       park_pending;
  logic [1:0] parked;
  logic       response_pending;
  logic [3:0] source_slot;
  logic       idle;
  logic       write_second;
  logic       write_done;
  logic       release_line;
  logic       admitted;
  logic       yield_line;
  logic       replay_claim;
  logic       rewrite_claim;

  assign idle = (owner == OWNER_NONE);
  assign rewrite_claim = idle && rewrite_valid;
  assign replay_claim = idle && !rewrite_valid && replay_valid && replay_write;
  assign port_line_free = idle && !rewrite_valid && !(replay_valid && replay_write);

  assign replay_loaded = (owner == OWNER_REPLAY) && check_valid && !decided;
  assign line_ready = ((owner == OWNER_PORT) || (owner == OWNER_REPLAY)) && check_valid;
  assign rewrite_ready = (owner == OWNER_REWRITE) && check_valid;
  assign rewrite_taken = rewrite_claim;
  assign rewrite_index = slot_index[source_slot];
  assign rewrite_superseded = slot_superseded[source_slot];

  // Loads from a buffer slot: request a word, take the macro output in the next cycle
  logic capture;
  logic capture_beat;

  assign load_request = loading && !capture && !release_line;
  assign load_slot = (owner == OWNER_REWRITE) ? {1'b1, source_slot} : {1'b0, source_slot};
  assign load_beat = loaded[0];

  // Copies into a fill slot
  assign copy_request = park_pending;
  assign copy_slot = park_entry;
  assign copy_beat = parked[0];

  // Uses done
  assign write_done = write_second;
  // A replayed WRITE that is loaded but not yet admitted gives the line
  // register to a rewrite and loads again later. Its data is still in its
  // fill slot, and the rewrite may be what frees the read slot it waits for.
  // In the cycle of its admission the WRITE is already on its way to the
  // tags, and admitted only rises at the next edge, so the admission itself
  // keeps the register.
  assign yield_line = (owner == OWNER_REPLAY) && !admitted && !replay_admit && rewrite_valid;
  assign release_line = !idle && ((decided && !write_pending && !park_pending && !response_pending) || rewrite_drop || (write_second && owner == OWNER_REWRITE) || yield_line);

  always_ff @(posedge clk) begin
    if (reset) begin
      owner <= OWNER_NONE;
      loading <= 1'b0;
      loaded <= 2'd0;
      complete <= 1'b0;
      check_valid <= 1'b0;
      decided <= 1'b0;
      write_pending <= 1'b0;
      park_pending <= 1'b0;
      parked <= 2'd0;
      response_pending <= 1'b0;
      capture <= 1'b0;
      admitted <= 1'b0;
    end else begin
      capture <= load_grant;
      if (release_line)
        admitted <= 1'b0;
      else if (replay_admit || port_admit)
        admitted <= 1'b1;
      check_valid <= complete;

      if (release_line) begin
        owner <= OWNER_NONE;
        loading <= 1'b0;
        complete <= 1'b0;
        check_valid <= 1'b0;
        decided <= 1'b0;
      end else if (rewrite_claim) begin
        owner <= OWNER_REWRITE;
        loading <= 1'b1;
        loaded <= 2'd0;
      end else if (replay_claim) begin
        owner <= OWNER_REPLAY;
        loading <= 1'b1;
        loaded <= 2'd0;
      end else if (port_admit) begin
        owner <= OWNER_PORT;
        complete <= 1'b1;
      end

      if (capture && loading && !release_line) begin
        loaded <= loaded + 2'd1;
        if (loaded == 2'd1) begin
          loading <= 1'b0;
          complete <= 1'b1;
        end
      end

      if (decision_write || decision_park || decision_fill_response || decision_release)
        decided <= 1'b1;
      if (decision_write)
        write_pending <= 1'b1;
      else if (write_done)
        write_pending <= 1'b0;
      if (decision_park) begin
        park_pending <= 1'b1;
        parked <= 2'd0;
      end else if (copy_grant) begin
        parked <= parked + 2'd1;
        if (parked == 2'd1)
          park_pending <= 1'b0;
      end
      if (decision_fill_response)
        response_pending <= 1'b1;
      else if (fill_response_done)
        response_pending <= 1'b0;
    end
  end

  assign park_done = copy_grant && (parked == 2'd1);

  always_ff @(posedge clk) begin
    if (decision_park)
      park_entry <= decision_park_entry;
  end

  always_ff @(posedge clk) begin
    if (rewrite_claim)
      source_slot <= rewrite_slot;
    else if (replay_claim)
      source_slot <= replay_entry;
    if (load_grant)
      capture_beat <= load_beat;
  end

  assign rewrite_finished = !idle && (owner == OWNER_REWRITE) && (rewrite_drop || write_second);
  assign rewrite_finished_slot = source_slot;

  // Line register, one gate a half
  logic [255:0] low;
  logic [255:0] high;
  logic         low_load;
  logic         high_load;
  logic         low_clock;
  logic         high_clock;

  assign low_load = port_admit || (capture && loading && !capture_beat);
  assign high_load = port_admit || (capture && loading && capture_beat);

  clock_gate low_gate (
    .clk         (clk),
    .enable      (low_load),
    .test_enable (scan_en),
    .gated_clk   (low_clock)
  );

  clock_gate high_gate (
    .clk         (clk),
    .enable      (high_load),
    .test_enable (scan_en),
    .gated_clk   (high_clock)
  );

  always_ff @(posedge low_clock) begin
    low <= capture ? buffer_data : port_low;
  end

  always_ff @(posedge high_clock) begin
    high <= capture ? buffer_data : port_high;
  end

  assign line_data = {high, low};
  assign copy_data = parked[0] ? high : low;

  // Check bits, registered the cycle after the line is complete
  logic [40:0] check;
  logic [40:0] encoded;
  logic        check_clock;

  bch_encoder encoder (
    .data  (line_data),
    .check (encoded)
  );

  clock_gate check_gate (
    .clk         (clk),
    .enable      (complete && !check_valid),
    .test_enable (scan_en),
    .gated_clk   (check_clock)
  );

  always_ff @(posedge check_clock) begin
    check <= encoded;
  end

  // Write beats: beat 0 with the command, beat 1 at the next edge
  logic inject;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_second <= 1'b0;
      inject <= 1'b0;
    end else begin
      write_second <= write_issue || rewrite_issue;
      if (write_issue || rewrite_issue)
        inject <= line_inject_armed;
    end
  end

  assign line_inject_done = write_second && inject;

  // Injection mask by codeword position, decoded in the cycle after an
  // INJECT_LINEn write and loaded through every reset cycle. The write beats
  // then take their flips from flops, and the decode stays out of their cycle.
  // A new mask waits for the edge after a write's beat 0, so both beats of one
  // line take their flips from the same mask.
  logic [CODE_BITS-1:0] decoded_flip;
  logic [CODE_BITS-1:0] flip;
  logic                 flip_clock;
  logic                 flip_load;
  logic                 flip_waiting;

  assign flip_load = (line_inject_update || flip_waiting) && !(write_issue || rewrite_issue);

  always_ff @(posedge clk) begin
    if (reset)
      flip_waiting <= 1'b0;
    else
      flip_waiting <= (line_inject_update || flip_waiting) && !flip_load;
  end

  flip_mask inject_mask (
    .position_valid (line_inject_enable),
    .position       (line_inject_position),
    .flip           (decoded_flip)
  );

  clock_gate flip_gate (
    .clk         (clk),
    .enable      (reset || flip_load),
    .test_enable (scan_en),
    .gated_clk   (flip_clock)
  );

  always_ff @(posedge flip_clock) begin
    flip <= decoded_flip;
  end

  // Beat select, a kept copy for each group of 35 columns. Without the keep,
  // synthesis merges it with the return slots' equal register of the issue.
  logic [7:0] beat;

  for (genvar g = 0; g < 8; g++) begin : beat_copies
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset)
        beat[g] <= 1'b0;
      else
        beat[g] <= write_issue || rewrite_issue;
    end
  end

  // Columns. Beat 0 flips when the injection is armed in the command's
  // cycle, and beat 1 follows beat 0.
  logic [279:0] columns;

  for (genvar i = 0; i < 256; i++) begin : data_columns
    logic low_bit;
    logic high_bit;

    assign low_bit = low[i] ^ (flip[data_position(0, i)] && line_inject_armed);
    assign high_bit = high[i] ^ (flip[data_position(1, i)] && inject);
    assign columns[data_column(i)] = beat[i / 32] ? high_bit : low_bit;
  end

  for (genvar s = 0; s < 24; s++) begin : slot_columns
    localparam int POSITION0 = slot_position(0, s);
    localparam int POSITION1 = slot_position(1, s);

    logic check0;
    logic check1;

    if (POSITION0 >= 0) begin : beat0_check
      assign check0 = check[POSITION0] ^ (flip[POSITION0] && line_inject_armed);
    end else begin : beat0_spare
      assign check0 = 1'b0;
    end

    if (POSITION1 >= 0) begin : beat1_check
      assign check1 = check[POSITION1] ^ (flip[POSITION1] && inject);
    end else begin : beat1_spare
      assign check1 = 1'b0;
    end

    assign columns[slot_column(s)] = beat[s / 3] ? check1 : check0;
  end

  logic write_clock;

  clock_gate write_gate (
    .clk         (clk),
    .enable      (write_issue || rewrite_issue || write_second),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    edram_wr_data <= columns;
  end

endmodule
