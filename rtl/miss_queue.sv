// Miss queue of 16 entries, shared by pending misses and the requests that
// wait behind them. The entries of one line form a chain in arrival order,
// headed by the pending miss. A FILL's install makes the first waiter ready,
// and each replay's decision makes the next one ready, so a line's requests
// are replayed in order. Every lookup compares its line with all entries.
module miss_queue
  import bauska_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // compare
  input  logic [31:0] compare_line,
  input  logic [7:0]  compare_id,
  output logic        line_match,
  output logic [3:0]  tail_index,
  output logic        fill_match,
  output logic [3:0]  fill_index,
  output logic [2:0]  fill_way,
  output logic        free_valid,
  output logic [3:0]  free_index,
  output logic [2:0]  tail_way,
  output logic [7:0]  reserved_ways,

  // decision
  input  logic [1:0]  decision_kind,
  input  logic [7:0]  decision_id,
  input  logic [31:0] decision_line,
  input  logic        decision_replay,
  input  logic [3:0]  decision_entry,
  input  logic        allocate_pending,
  input  logic        allocate_waiting,
  input  logic [3:0]  target,
  input  logic [3:0]  link,
  input  logic [2:0]  way,
  input  logic        fill,
  input  logic [3:0]  fill_entry,
  input  logic        replay_done,
  input  logic        replay_again,
  input  logic        replay_stall,

  // WRITE data parked in the entry's fill slot
  input  logic        park_done,
  input  logic [3:0]  park_entry,

  // RDATA of an installed FILL has left
  input  logic        fill_response_done,
  input  logic [3:0]  fill_response_entry,

  // replay
  output logic        replay_valid,
  output logic [3:0]  replay_entry,
  output logic        replay_write,
  output logic [7:0]  replay_id,
  output logic [31:0] replay_line,
  input  logic        replay_admit
);

  localparam logic [1:0] ENTRY_FREE = 2'd0;
  localparam logic [1:0] ENTRY_PENDING = 2'd1;
  localparam logic [1:0] ENTRY_WAITING = 2'd2;
  localparam logic [1:0] ENTRY_FILLED = 2'd3;

  logic [15:0][1:0]  entry_state;
  logic [15:0]       entry_write;
  logic [15:0][7:0]  entry_id;
  logic [15:0][31:0] entry_line;
  logic [15:0][2:0]  entry_way;
  logic [15:0]       entry_tail;
  logic [15:0]       entry_has_next;
  logic [15:0][3:0]  entry_next;
  logic [15:0]       entry_ready;
  logic [15:0]       entry_parked;
  logic [15:0]       entry_replaying;
  logic [15:0]       entry_stalled;

  // Compare
  logic [15:0] active;
  logic [15:0] set_equal;
  logic [15:0] tag_equal;
  logic [15:0] same_set;
  logic [15:0] same_line;
  logic [15:0] tail_hit;
  logic [15:0] fill_hit;
  logic [15:0] free;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      active[e] = (entry_state[e] == ENTRY_PENDING) || (entry_state[e] == ENTRY_WAITING);
      same_set[e] = active[e] && set_equal[e];
      same_line[e] = same_set[e] && tag_equal[e];
      tail_hit[e] = same_line[e] && entry_tail[e];
      fill_hit[e] = same_line[e] && (entry_state[e] == ENTRY_PENDING) && (entry_id[e] == compare_id);
      free[e] = (entry_state[e] == ENTRY_FREE);
    end
  end

  assign line_match = |same_line;
  assign fill_match = |fill_hit;
  assign free_valid = |free;

  always_comb begin
    tail_index = 4'd0;
    fill_index = 4'd0;
    free_index = 4'd0;
    for (int e = 15; e >= 0; e--) begin
      if (tail_hit[e])
        tail_index = 4'(e);
      if (fill_hit[e])
        fill_index = 4'(e);
      if (free[e])
        free_index = 4'(e);
    end
  end

  assign fill_way = entry_way[fill_index];

  // A line has one tail, so its way is an AND-OR of the tail hits
  always_comb begin
    tail_way = 3'd0;
    for (int e = 0; e < 16; e++)
      tail_way = tail_way | ({3{tail_hit[e]}} & entry_way[e]);
  end

  // Ways of the set kept for other lines: fill-pending for a pending miss, or
  // held while the line's requests wait. The entry is the authority, since a
  // double error can wipe the pending state from the tag entry.
  always_comb begin
    reserved_ways = 8'd0;
    for (int e = 0; e < 16; e++) begin
      if (same_set[e] && !same_line[e])
        reserved_ways[entry_way[e]] = 1'b1;
    end
  end

  // Replay choice, held until admitted
  logic [15:0] candidate;
  logic [3:0]  candidate_index;
  logic        candidate_valid;

  always_comb begin
    for (int e = 0; e < 16; e++)
      candidate[e] = (entry_state[e] == ENTRY_WAITING) && entry_ready[e] && !entry_replaying[e] && !entry_stalled[e] && (!entry_write[e] || entry_parked[e]);
    candidate_index = 4'd0;
    for (int e = 15; e >= 0; e--) begin
      if (candidate[e])
        candidate_index = 4'(e);
    end
  end

  assign candidate_valid = |candidate;

  always_ff @(posedge clk) begin
    if (reset) begin
      replay_valid <= 1'b0;
      replay_entry <= 4'd0;
      replay_write <= 1'b0;
    end else if (replay_valid && replay_admit) begin
      replay_valid <= 1'b0;
    end else if (!replay_valid && candidate_valid) begin
      replay_valid <= 1'b1;
      replay_entry <= candidate_index;
      replay_write <= entry_write[candidate_index];
    end
  end

  // A waiting entry does not change, so the replay's message is copied once.
  logic replay_clock;

  clock_gate replay_gate (
    .clk         (clk),
    .enable      (!replay_valid && candidate_valid),
    .test_enable (scan_en),
    .gated_clk   (replay_clock)
  );

  always_ff @(posedge replay_clock) begin
    replay_id <= entry_id[candidate_index];
    replay_line <= entry_line[candidate_index];
  end

  // Entry control
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_state <= '0;
      entry_tail <= '0;
      entry_has_next <= '0;
      entry_ready <= '0;
      entry_parked <= '0;
      entry_replaying <= '0;
      entry_stalled <= '0;
    end else begin
      if (replay_valid && replay_admit)
        entry_replaying[replay_entry] <= 1'b1;

      if (park_done)
        entry_parked[park_entry] <= 1'b1;

      if (fill_response_done)
        entry_state[fill_response_entry] <= ENTRY_FREE;

      // a FILL's install lets the first waiter replay
      if (fill) begin
        entry_state[fill_entry] <= ENTRY_FILLED;
        entry_tail[fill_entry] <= 1'b0;
        if (entry_has_next[fill_entry])
          entry_ready[entry_next[fill_entry]] <= 1'b1;
      end

      // a replay done frees its entry and lets the next waiter go
      if (replay_done) begin
        entry_state[decision_entry] <= ENTRY_FREE;
        entry_tail[decision_entry] <= 1'b0;
        if (entry_has_next[decision_entry])
          entry_ready[entry_next[decision_entry]] <= 1'b1;
      end

      // a replay that could not be performed waits for another turn
      if (replay_again)
        entry_replaying[decision_entry] <= 1'b0;

      // A replay that found no way sits out until an install or a finished
      // replay can have freed one. Otherwise it would be replayed at every
      // slot and hold req_ready low, and the FILL that frees the way would
      // never be taken.
      if (fill || replay_done)
        entry_stalled <= '0;
      else if (replay_again && replay_stall)
        entry_stalled[decision_entry] <= 1'b1;

      // a replayed READ that misses again heads its chain as a new pending miss
      if (allocate_pending) begin
        entry_state[target] <= ENTRY_PENDING;
        entry_replaying[target] <= 1'b0;
        entry_ready[target] <= 1'b0;
        if (!decision_replay) begin
          entry_tail[target] <= 1'b1;
          entry_has_next[target] <= 1'b0;
        end
      end

      if (allocate_waiting) begin
        entry_state[target] <= ENTRY_WAITING;
        entry_tail[target] <= 1'b1;
        entry_has_next[target] <= 1'b0;
        entry_ready[target] <= 1'b0;
        entry_parked[target] <= 1'b0;
        entry_replaying[target] <= 1'b0;
        entry_tail[link] <= 1'b0;
        entry_has_next[link] <= 1'b1;
      end
    end
  end

  // Entry contents
  logic [15:0] load;

  always_comb begin
    for (int e = 0; e < 16; e++)
      load[e] = (allocate_pending || allocate_waiting) && (target == 4'(e));
  end

  for (genvar e = 0; e < 16; e++) begin : entries
    logic        entry_clock;
    logic        link_clock;
    logic        write;
    logic [7:0]  id;
    logic [31:0] line;
    logic [2:0]  target_way;
    logic [3:0]  next;

    clock_gate entry_gate (
      .clk         (clk),
      .enable      (load[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      write <= (decision_kind == KIND_WRITE);
      id <= decision_id;
      line <= decision_line;
      target_way <= way;
    end

    clock_gate link_gate (
      .clk         (clk),
      .enable      (allocate_waiting && (link == 4'(e))),
      .test_enable (scan_en),
      .gated_clk   (link_clock)
    );

    always_ff @(posedge link_clock) begin
      next <= target;
    end

    assign entry_write[e] = write;
    assign entry_id[e] = id;
    assign entry_line[e] = line;
    assign set_equal[e] = (line[9:0] == compare_line[9:0]);
    assign tag_equal[e] = (line[31:10] == compare_line[31:10]);
    assign entry_way[e] = target_way;
    assign entry_next[e] = next;
  end

endmodule
