// Response port. Responses are queued in decision order, and the head is
// served when its data is at hand: from the read return stage, a buffer
// slot, the line register (a FILL's RDATA) or the queue entry itself. A head
// RDATA whose data is not at hand is set aside in its slot so that later
// lines can pass it, and any later response to the same line waits until it
// has left. A waiting head of another kind, or a held RDATA while the held
// register is taken, lets later entries pass that share a line with neither
// its request nor its victim.
// Beats enter a three-deep output queue headed by the rsp_* register.
module response_port
  import bauska_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              reset_request,
  input  logic              scan_en,

  output logic              rsp_valid,
  output logic [2:0]        rsp_opcode,
  output logic [7:0]        rsp_id,
  output logic [39:0]       rsp_addr,
  output logic [255:0]      rsp_data,
  output logic              rsp_err,
  output logic              rsp_last,
  input  logic              rsp_ready,

  // room, reserved at admission and taken at the decision
  input  logic              reserve,
  input  logic              decision_done,
  output logic              room,
  output logic              behind,
  output logic              landed_waiting,

  // decided responses
  input  logic              push,
  input  logic [2:0]        push_kind,
  input  logic              push_err,
  input  logic              push_wb,
  input  logic [2:0]        push_wb_slot,
  input  logic [7:0]        push_id,
  input  logic [31:0]       push_line,
  input  logic [3:0]        push_entry,

  // demand reads in issue order
  input  logic              demand_issue,
  input  logic [2:0]        demand_slot,

  // read return stage
  input  logic              early_valid,
  input  logic              early_first,
  input  logic [3:0]        early_slot,
  input  logic              line_valid,
  input  logic              line_first,
  input  logic [3:0]        line_slot,
  input  logic [255:0]      line_data,
  input  logic              line_clean,
  output logic              bypass,
  input  logic              late_valid,
  input  logic              late_first,
  input  logic [255:0]      late_data,

  // slots
  input  logic [15:0]       slot_busy,
  input  logic [15:0][1:0]  slot_state,
  input  logic [15:0]       slot_err,
  input  logic [15:0]       slot_deferred,
  input  logic [15:0]       slot_response_done,
  input  logic [15:0][31:0] slot_line,
  input  logic [15:0][7:0]  slot_id,
  output logic              deferred,
  output logic [3:0]        deferred_slot,
  output logic              response_done,
  output logic [3:0]        response_done_slot,

  // buffer
  input  logic              readout_blocked,
  output logic              readout_start,
  output logic [4:0]        readout_slot,
  output logic              output_hold,
  input  logic [255:0]      read_data,

  // FILL data in the line register
  input  logic [511:0]      fill_data,
  output logic              fill_done,
  output logic [3:0]        fill_entry
);

  localparam logic [2:0] SOURCE_RETURN = 3'd0;
  localparam logic [2:0] SOURCE_BUFFER = 3'd1;
  localparam logic [2:0] SOURCE_ZERO = 3'd2;
  localparam logic [2:0] SOURCE_LINE = 3'd3;
  localparam logic [2:0] SOURCE_LATE = 3'd4;
  localparam logic [2:0] SOURCE_LATE_SECOND = 3'd5;

  typedef struct packed {
    logic [2:0]  kind;
    logic        err;
    logic        wb;
    logic [2:0]  wb_slot;
    logic [7:0]  id;
    logic [31:0] line;
  } response_t;

  typedef struct packed {
    logic        valid;
    logic [2:0]  opcode;
    logic [7:0]  id;
    logic [31:0] line;
    logic        err;
    logic        last;
    logic [2:0]  source;
    logic        half;
  } beat_t;

  // Response queue. The head and the entry behind it are kept in registers of
  // their own, so the choice of the cycle's action and the order check of the
  // next head start from flops rather than from a 16-way multiplexer.
  response_t  queue [16];
  logic [2:0] queue_kind [16];
  logic [3:0] queue_head;
  logic [3:0] queue_tail;
  logic [4:0] queue_count;
  logic [3:0] skip;
  logic [4:0] live;
  logic [4:0] reserved;
  logic       pop;
  logic       pop_head;
  logic       pop_following;
  logic       queue_clock;
  response_t  head;
  response_t  pushed;
  response_t  following;
  logic       head_valid;
  logic       head_wb_done;
  logic       head_clock;
  logic       following_clock;

  assign pushed = {push_kind, push_err, push_wb, push_wb_slot, push_id, push_line};

  // Swap. While the head waits and the entry behind it cannot pass, an entry
  // further back that may pass both takes the place of that entry in the
  // following registers. The search finds it, one entry a cycle. reach counts
  // the places behind the entry that stays, and reach_reads the demand RDATAs
  // among them. If the entry leaves, its place in the queue is marked as sent
  // ahead and is dropped without a beat when it is reached.
  logic       swapped;
  logic       swapped_demand;
  logic       third_fits;
  logic       swap;
  logic       unswap;
  logic       mark_ahead;
  logic [3:0] reach;
  logic [3:0] reach_reads;
  logic [3:0] swapped_index;
  logic [31:0] stay_line;
  logic       swap_fresh;
  logic       next_fits;
  logic       chain;
  logic       searching;
  logic [3:0] reload_index;
  response_t  after_following;

  // While a search or a swap holds the following registers away from the
  // entry behind the head, the head does not act, since a pop would load them
  // from the wrong place.
  assign searching = swapped || (reach != 4'd1);
  // While swapped the index points at the entry that the swap stepped over,
  // so that undoing the swap reloads it, except in the cycle after a swap,
  // which checks the entry right behind the swapped RDATA, and while that
  // entry is known to fit, so that it can follow at once.
  assign reload_index = swapped ? ((swap_fresh || next_fits) ? swapped_index + 4'd1 : queue_head + skip + 4'd1) : queue_head + skip + 4'd1 + reach;

  always_comb begin
    after_following = queue[reload_index];
    after_following.kind = queue_kind[reload_index];
  end
  assign head_valid = (queue_count != 5'd0);

  // Entries that have passed a waiting head leave their places behind it
  // until the head itself leaves, so skip counts them and live counts the
  // entries still to be sent.
  assign live = queue_count - 5'(skip);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= 4'd0;
      queue_tail <= 4'd0;
      queue_count <= 5'd0;
      skip <= 4'd0;
      reserved <= 5'd0;
    end else begin
      queue_head <= queue_head + (pop_head ? 4'd1 + skip : 4'd0);
      queue_tail <= queue_tail + 4'(push);
      queue_count <= queue_count + 5'(push) - (pop_head ? 5'd1 + 5'(skip) : 5'd0);
      skip <= pop_head ? 4'd0 : skip + 4'(pop_following && !swapped);
      reserved <= reserved + 5'(reserve) - 5'(decision_done);
    end
  end

  // One more message may be admitted while the queue, counting the places
  // held for messages in the pipeline, has a free place. Registered, so it
  // lags by a cycle, which only ever understates the room.
  always_ff @(posedge clk) begin
    if (reset)
      room <= 1'b0;
    else
      room <= (queue_count + reserved + 5'(reserve)) < 5'd16;
  end

  // The line register holds one FILL until its RDATA has left, so at most one
  // RDATA of a FILL waits, and its miss-queue entry is kept here.
  always_ff @(posedge clk) begin
    if (push && (push_kind == RESPONSE_RDATA_FILL))
      fill_entry <= push_entry;
  end

  clock_gate queue_gate (
    .clk         (clk),
    .enable      (push || mark_ahead),
    .test_enable (scan_en),
    .gated_clk   (queue_clock)
  );

  // The kinds stand in an array of their own, because the mark writes the
  // kind alone and Icarus cannot assign a member of an array element.
  always_ff @(posedge queue_clock) begin
    if (push)
      queue[queue_tail] <= pushed;
  end

  always_ff @(posedge queue_clock) begin
    if (push)
      queue_kind[queue_tail] <= push_kind;
    if (mark_ahead)
      queue_kind[swapped_index] <= RESPONSE_RDATA_AHEAD;
  end

  clock_gate head_gate (
    .clk         (clk),
    .enable      (pop_head || (push && (queue_count == 5'd0))),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    if ((queue_count == 5'd0) || (pop_head && (live == 5'd1)))
      head <= pushed;
    else
      head <= following;
  end

  clock_gate following_gate (
    .clk         (clk),
    .enable      (pop || (push && (live == 5'd1)) || swap || unswap),
    .test_enable (scan_en),
    .gated_clk   (following_clock)
  );

  always_ff @(posedge following_clock) begin
    if (push && (live == (pop ? 5'd2 : 5'd1)))
      following <= pushed;
    else
      following <= after_following;
  end

  // Demand reads in issue order, matching the RDATA entries of the queue. An
  // RDATA sent ahead of a demand RDATA takes its read out of the second place,
  // and the read of the first moves up into it.
  logic [2:0] demand [8];
  logic [2:0] demand_head;
  logic [2:0] demand_tail;
  logic [3:0] demand_count;
  logic       demand_pop;
  logic       demand_shift;
  logic [3:0] demand_offset;
  logic [3:0] demand_return_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      demand_head <= 3'd0;
      demand_tail <= 3'd0;
      demand_count <= 4'd0;
    end else begin
      demand_head <= demand_head + 3'(demand_pop);
      demand_tail <= demand_tail + 3'(demand_issue);
      demand_count <= demand_count + 4'(demand_issue) - 4'(demand_pop);
    end
  end

  // An RDATA that leaves from a swap takes its read out of the FIFO at
  // demand_offset, and the reads ahead of it move up by one place.
  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      if (demand_issue && (demand_tail == 3'(j)))
        demand[j] <= demand_slot;
      else if (demand_shift && (3'(j) != demand_head) && ({1'b0, 3'(j) - demand_head} <= demand_offset))
        demand[j] <= demand[3'(j) - 3'd1];
    end
  end

  assign demand_return_slot = {1'b1, demand[demand_head]};

  // Second late stage. A clean line that landed while two older beats were
  // still owed leaves from here, since its buffer read-out would have to wait
  // for a pause in the returns.
  logic         late_second_valid;
  logic         late_second_first;
  logic [255:0] late_second_data;
  logic [3:0]   late_slot;
  logic         late_second_clock;

  always_ff @(posedge clk) begin
    if (reset)
      late_second_valid <= 1'b0;
    else
      late_second_valid <= late_valid;
  end

  always_ff @(posedge clk) begin
    if (line_valid)
      late_slot <= line_slot;
  end

  clock_gate late_second_gate (
    .clk         (clk),
    .enable      (late_valid),
    .test_enable (scan_en),
    .gated_clk   (late_second_clock)
  );

  always_ff @(posedge late_second_clock) begin
    late_second_first <= late_first;
    late_second_data <= late_data;
  end

  // What the head waits on, registered for the next cycle. After any action
  // of the head the next cycle is left idle, so these registers are never
  // stale when they are used. A line's return or patch seen one cycle late only delays it.
  logic       wb_part;
  logic       port_busy;
  logic [3:0] head_slot;
  logic       blocked;
  logic [7:0] pending;
  logic [7:0] head_holders;
  logic       held_valid;
  logic [2:0] held_slot;
  logic [7:0] held_waits;
  logic       aside_found;
  logic [3:0] aside_first;

  assign wb_part = head.wb && !head_wb_done;
  assign head_slot = wb_part ? {1'b0, head.wb_slot} : demand_return_slot;

  // A response waits while an older one to its line is set aside. A WB is
  // held by the line of the request that caused it, not by its own line.
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      pending[r] = slot_busy[8 + r] && slot_deferred[8 + r] && !slot_response_done[8 + r];
      head_holders[r] = pending[r] && (slot_line[8 + r] == head.line);
    end
  end

  assign blocked = |head_holders;

  // A set-aside line whose data is at hand and which waits for no older
  // set-aside line of its own address
  always_comb begin
    aside_found = 1'b0;
    aside_first = 4'd8;
    for (int r = 7; r >= 0; r--) begin
      if (pending[r] && ((slot_state[8 + r] == SLOT_CLEAN) || (slot_state[8 + r] == SLOT_PATCHED)) && !(held_valid && (held_slot == 3'(r)) && ((held_waits & pending) != 8'd0))) begin
        aside_found = 1'b1;
        aside_first = 4'(8 + r);
      end
    end
  end

  // Slot states with this cycle's return applied. The return reaches the
  // slot flags only at the coming edge, and a head registered from them
  // would see its line as still waiting for one more cycle.
  logic [15:0][1:0] state_ahead;

  always_comb begin
    state_ahead = slot_state;
    if (line_valid && line_first)
      state_ahead[line_slot] = line_clean ? SLOT_CLEAN : SLOT_CORRECTING;
  end

  logic       hold;
  logic       current_valid;
  logic       current_wb_part;
  logic [3:0] current_slot;
  logic [1:0] current_state;
  logic       current_line_data;
  logic       current_arriving;
  logic       current_late;
  logic       current_late_second;
  logic       current_held;
  logic       info_aside;
  logic [3:0] info_aside_slot;
  logic       action;
  logic       simple_pop;
  logic       next_following;
  logic       use_following;
  logic       passing;
  response_t  served;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold <= 1'b0;
      current_valid <= 1'b0;
      current_held <= 1'b0;
      info_aside <= 1'b0;
    end else begin
      hold <= action && !next_following && !passing;
      current_valid <= head_valid && !blocked;
      current_held <= head_valid && blocked;
      info_aside <= aside_found;
    end
  end

  always_ff @(posedge clk) begin
    current_wb_part <= wb_part;
    current_slot <= head_slot;
    current_state <= state_ahead[head_slot];
    current_line_data <= ((head.kind == RESPONSE_RDATA_READ) && (demand_count != 4'd0)) || wb_part;
    current_arriving <= early_valid && early_first && (early_slot == head_slot);
    current_late <= line_valid && line_first && (line_slot == head_slot);
    current_late_second <= late_valid && late_first && (late_slot == head_slot);
    info_aside_slot <= aside_first;
  end

  // The same for the entry behind the head, which is used after a one-beat,
  // zero-data or FILL response or after a line is set aside. Its demand read
  // is the one after the head's when the head is RDATA of a demand read.
  logic       following_blocked;
  logic [3:0] following_slot;
  logic       following_valid;
  logic       following_held;
  logic       following_wb_part;
  logic [3:0] following_slot_r;
  logic [1:0] following_state;
  logic       following_line_data;
  logic       following_arriving;
  logic       following_late;
  logic       following_late_second;
  logic       following_demand_ready;

  // The demand read of the entry behind the head comes after that of a head
  // that is a demand RDATA, and while swapped also after those of the entry
  // that the swap stepped over and of the demand RDATAs that the search passed.
  assign demand_offset = 4'(head.kind == RESPONSE_RDATA_READ) + (swapped ? 4'(swapped_demand) + reach_reads : 4'd0);
  assign following_slot = following.wb ? {1'b0, following.wb_slot} : {1'b1, demand[demand_head + demand_offset[2:0]]};
  assign following_demand_ready = demand_count > demand_offset;

  // A set-aside line of this address that has not left
  function automatic logic aside_holds(logic [31:0] line, logic [7:0] waiting, logic [15:0][31:0] lines);
    aside_holds = 1'b0;
    for (int r = 0; r < 8; r++) begin
      if (waiting[r] && (lines[8 + r] == line))
        aside_holds = 1'b1;
    end
  endfunction

  assign following_blocked = aside_holds(following.line, pending, slot_line);

  // A head other than a demand RDATA that waits, for its victim's patch, for
  // a pause in the returns to read its victim out, or for a set-aside line of
  // its own address, lets the entries behind it pass. A victim that can still
  // leave from a late stage keeps its place. An entry passes only when it is
  // no WB and shares a line with neither the head's request nor its victim,
  // so the WB still leaves ahead of a later MISS for the victim's line.
  logic same_set;
  logic same_line;
  logic victim_line;
  logic stuck;
  logic victim_read_out;
  logic passing_next;
  logic [31:0] victim_slot_line;

  assign victim_slot_line = slot_line[{1'b0, head.wb_slot}];
  assign same_set = (following.line[9:0] == head.line[9:0]);
  assign same_line = same_set && (following.line[31:10] == head.line[31:10]);
  // Only the low 8 bits of the victim's tag are compared, because the full
  // compare did not fit under the placed utilization limit. A false match
  // only keeps the entry in its place. An RDATA of a hit or a FILL skips the
  // compare: its line can be the victim's only after an install that queued a
  // response to that line between the two entries.
  assign victim_line = head.wb && same_set && (following.line[17:10] == victim_slot_line[17:10]) && (following.kind != RESPONSE_RDATA_READ) && (following.kind != RESPONSE_RDATA_FILL);
  assign victim_read_out = ((state_ahead[head_slot] == SLOT_CLEAN) || (state_ahead[head_slot] == SLOT_PATCHED)) && !(line_valid && line_first && (line_slot == head_slot)) && !(late_valid && late_first && (late_slot == head_slot));
  // A demand RDATA held by a set-aside line of its own address waits at the
  // head only while the held register is taken, and is stuck then too.
  assign stuck = head_valid && (head.kind != RESPONSE_RDATA_AHEAD) && ((blocked && ((head.kind != RESPONSE_RDATA_READ) || held_valid)) || ((head.kind != RESPONSE_RDATA_READ) && wb_part && ((state_ahead[head_slot] == SLOT_CORRECTING) || (port_busy && victim_read_out))));
  // The cycle after the WB beats of a MISS or WACK carries no new beat, so a
  // demand RDATA behind it may pass in that cycle to be set aside. Otherwise
  // it would be set aside only after the one-beat response, in a cycle of its
  // own, and leave an idle edge on the channel.
  logic wb_passed;

  assign passing_next = (stuck || wb_passed) && (live >= 5'd2) && ((following.kind == RESPONSE_RDATA_AHEAD) || (!following.wb && !same_line && !victim_line && !following_blocked)) && !pop;

  // Each entry of the search is compared a cycle before the swap, and the
  // entries that it is compared with do not change without a pop. A
  // candidate has no WB part, shares a line with neither the head, the entry
  // that stays nor the recorded entry, and is not held by a set-aside line.
  // Any kind may be one while neither the head, the entry that stays nor an
  // entry stepped over has a WB part, else only a demand RDATA, whose line
  // can never be a victim's that waits. The search steps over entries sent
  // ahead, entries of the line that stays, and MISS entries, since a later
  // request to their line waits for the FILL, whose RDATA stands between.
  // Any other entry that cannot pass, a RETRY among them, is stepped over
  // once its line is recorded, and one line can be recorded. A WRITE miss
  // right after a RETRY of its line queues its WACK behind the RETRY.
  // That step waits a cycle for its registered verdict, since the compares
  // with the set-aside lines are too slow for the step's own cycle.
  logic following_stays;
  logic search_on;
  logic candidate_present;
  logic candidate_kind;
  logic candidate_same;
  logic candidate_other;
  logic candidate_blocked;
  logic candidate_fits;
  logic candidate_ahead;
  logic candidate_free;
  logic [31:0] stay_compare;
  logic stay_wb;
  logic stay_has_wb;
  logic step_over;
  logic record_step;
  logic stepped_valid;
  logic stepped_wb;
  logic [31:0] stepped_line;
  logic stepped_same;

  assign following_stays = (following.kind != RESPONSE_RDATA_AHEAD) && (following.wb || same_line || victim_line || following_blocked);
  assign search_on = !swapped && stuck && following_stays && !pop;
  assign candidate_present = (live > 5'(reach) + 5'd1);
  assign stay_compare = swapped ? stay_line : following.line;
  assign stay_has_wb = swapped ? stay_wb : following.wb;
  assign candidate_same = (after_following.line == stay_compare);
  assign stepped_same = stepped_valid && (after_following.line == stepped_line);
  assign candidate_other = !candidate_same && !stepped_same && (after_following.line != head.line);
  assign candidate_kind = !after_following.wb && ((after_following.kind == RESPONSE_RDATA_READ) || (!head.wb && !stay_has_wb && !stepped_wb && ((after_following.kind == RESPONSE_WACK) || (after_following.kind == RESPONSE_RETRY) || (after_following.kind == RESPONSE_RDATA_FILL) || (after_following.kind == RESPONSE_RDATA_ZERO))));

  assign candidate_blocked = aside_holds(after_following.line, pending, slot_line);

  assign candidate_fits = candidate_present && candidate_kind && candidate_other && !candidate_blocked;
  assign candidate_ahead = candidate_present && (after_following.kind == RESPONSE_RDATA_AHEAD);
  assign candidate_free = candidate_ahead || candidate_same || (after_following.kind == RESPONSE_MISS);
  assign step_over = search_on && candidate_present && (candidate_free || record_step) && (reach != 4'd15);
  assign swap = third_fits && search_on && !passing && !hold;
  // An RDATA that leaves from a swap is followed at once by the RDATA right
  // behind it when that one fits as well (a chain). A swap is undone only
  // while no such follower is lined up, since the index points at it then.
  assign mark_ahead = swapped && pop && passing;
  assign chain = mark_ahead && next_fits;
  assign unswap = swapped && ((mark_ahead && !next_fits) || (!stuck && !pop && !passing && !next_fits && !swap_fresh));

  always_ff @(posedge clk) begin
    if (reset) begin
      third_fits <= 1'b0;
      record_step <= 1'b0;
      swapped <= 1'b0;
      swap_fresh <= 1'b0;
      next_fits <= 1'b0;
      reach <= 4'd1;
      reach_reads <= 4'd0;
      stepped_valid <= 1'b0;
      stepped_wb <= 1'b0;
    end else begin
      third_fits <= search_on && candidate_fits && !swap;
      record_step <= search_on && candidate_present && !candidate_free && !candidate_fits && (!stepped_valid || stepped_same) && !step_over;
      swapped <= swap || (swapped && !unswap);
      swap_fresh <= swap || chain;
      if (unswap || chain || !swapped)
        next_fits <= 1'b0;
      else if (swap_fresh)
        next_fits <= stuck && ((5'(reach) + 5'(skip) + 5'd2) < queue_count) && candidate_kind && candidate_other && !candidate_blocked;
      else if (!stuck)
        next_fits <= 1'b0;
      // After an RDATA has left from a swap the search goes on behind its
      // place, where the entries behind it are already near their returns.
      if (mark_ahead && (reach != 4'd15)) begin
        reach <= reach + 4'd1;
      end else if (unswap || (!swapped && !search_on)) begin
        reach <= 4'd1;
        reach_reads <= 4'd0;
        stepped_valid <= 1'b0;
        stepped_wb <= 1'b0;
      end else if (step_over) begin
        reach <= reach + 4'd1;
        reach_reads <= reach_reads + 4'(after_following.kind == RESPONSE_RDATA_READ);
        stepped_valid <= stepped_valid || !candidate_free;
        stepped_wb <= stepped_wb || after_following.wb;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_over && !candidate_free)
      stepped_line <= after_following.line;
  end

  always_ff @(posedge clk) begin
    if (swap) begin
      swapped_demand <= (following.kind == RESPONSE_RDATA_READ);
      swapped_index <= reload_index;
      stay_line <= following.line;
      stay_wb <= following.wb;
    end else if (chain) begin
      swapped_index <= swapped_index + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      use_following <= 1'b0;
      passing <= 1'b0;
      following_valid <= 1'b0;
      following_held <= 1'b0;
    end else begin
      use_following <= next_following || passing_next;
      passing <= passing_next;
      following_valid <= (live >= 5'd2) && !following_blocked;
      following_held <= (live >= 5'd2) && following_blocked;
    end
  end

  always_ff @(posedge clk) begin
    following_wb_part <= following.wb;
    following_slot_r <= following_slot;
    following_state <= state_ahead[following_slot];
    following_line_data <= ((following.kind == RESPONSE_RDATA_READ) && following_demand_ready) || following.wb;
    following_arriving <= early_valid && early_first && (early_slot == following_slot);
    following_late <= line_valid && line_first && (line_slot == following_slot);
    following_late_second <= late_valid && late_first && (late_slot == following_slot);
  end

  logic       info_valid;
  logic       info_wb_part;
  logic [3:0] info_slot;
  logic [1:0] info_state;
  logic       info_line_data;
  logic       info_arriving;
  logic       info_late;
  logic       info_late_second;
  logic       info_held;

  assign info_valid = use_following ? following_valid : current_valid;
  assign info_wb_part = use_following ? following_wb_part : current_wb_part;
  assign info_slot = use_following ? following_slot_r : current_slot;
  assign info_state = use_following ? following_state : current_state;
  assign info_line_data = use_following ? following_line_data : current_line_data;
  assign info_arriving = use_following ? following_arriving : current_arriving;
  assign info_late = use_following ? following_late : current_late;
  assign info_late_second = use_following ? following_late_second : current_late_second;
  assign info_held = use_following ? following_held : current_held;

  // Insert schedule: beat_next enters the output queue at the coming edge,
  // beat_later at the one after. A beat that finds the output queue full
  // waits in beat_next. Only the second word of a read-out and a one-beat
  // response can be there then, and the macro is not read while such a word
  // may still wait, so its output still holds the word.
  beat_t beat_next;
  beat_t beat_later;
  logic [1:0] occupancy;
  logic [1:0] kept;
  logic [2:0] committed;
  logic       insert_waits;

  assign committed = 3'(occupancy) + 3'(beat_next.valid) + 3'(beat_later.valid);
  assign insert_waits = beat_next.valid && (kept == 2'd3);
  assign output_hold = beat_next.valid && beat_next.half && (beat_next.source == SOURCE_BUFFER) && (occupancy == 2'd3);

  // Port use: a read-out needs this cycle and the next free of landing beats.
  logic readout_ok;
  logic ready;
  logic one_beat;
  logic two_now;
  logic clean_head_line;
  logic data_waits;

  assign port_busy = readout_blocked || line_valid || (early_valid && early_first);
  assign readout_ok = !port_busy && !beat_later.valid && (committed <= 3'd2);
  assign two_now = !beat_next.valid && !beat_later.valid && (committed <= 3'd1);
  assign ready = !hold && info_valid && !(searching && !passing);
  assign served = passing ? following : head;
  assign one_beat = (served.kind == RESPONSE_MISS) || (served.kind == RESPONSE_RETRY) || (served.kind == RESPONSE_WACK);
  assign clean_head_line = line_valid && line_first && line_clean && info_arriving;

  // The head's line is being corrected, or it has passed both late stages
  // and its read-out waits for a pause in the returns. It is set aside
  // whatever the output queue holds, so that while rsp_ready is low each
  // line that lands is set aside as it reaches the head, and the lines
  // still in flight find the head free when it rises. A line that can still
  // leave from the second late stage keeps its place.
  assign data_waits = (info_state == SLOT_CORRECTING) || (line_valid && line_first && !line_clean && info_arriving) || (((info_state == SLOT_CLEAN) || (info_state == SLOT_PATCHED)) && port_busy && (two_now || !info_late));

  // The ring is held while a line waits in the buffer for a read-out or a
  // head waits, so that the returns pause and the read-outs find the port.
  // It is also held from the decision of a dirty eviction until its victim
  // has come back clean or been patched, so that only the messages already
  // taken from the ring can stand behind a WB that waits for its patch.
  logic [7:0] victim_open;

  always_comb begin
    for (int r = 0; r < 8; r++)
      victim_open[r] = slot_busy[r] && !slot_response_done[r] && ((slot_state[r] == SLOT_WAIT) || (slot_state[r] == SLOT_CORRECTING));
  end

  always_ff @(posedge clk) begin
    if (reset)
      behind <= 1'b0;
    else
      behind <= (pending != 8'd0) || stuck || (victim_open != 8'd0) || (push && push_wb);
  end

  // Lines that have landed and wait in their read slots to be sent, as after
  // rsp_ready was low.
  logic [3:0] landed_count;

  always_comb begin
    landed_count = 4'd0;
    for (int r = 8; r < 16; r++)
      landed_count = landed_count + 4'(slot_busy[r] && !slot_response_done[r] && ((slot_state[r] == SLOT_CLEAN) || (slot_state[r] == SLOT_PATCHED)));
  end

  // Choice of the cycle's action
  logic take_bypass;
  logic take_late;
  logic take_late_second;
  logic take_aside;
  logic take_head_readout;
  logic take_defer;
  logic take_defer_passing;
  logic take_held;
  logic take_one_beat;
  logic take_zero;
  logic take_fill;
  logic take_skip;

  assign take_bypass = ready && info_line_data && clean_head_line && two_now;
  assign take_late = ready && !take_bypass && info_line_data && info_late && late_valid && late_first && two_now;
  assign take_late_second = ready && !take_bypass && !take_late && info_line_data && info_late_second && late_second_valid && late_second_first && two_now;
  // A one-beat response of the head goes ahead of a set-aside line, whose
  // data waits in the buffer anyway.
  assign take_aside = !hold && !take_bypass && !take_late && !take_late_second && !take_one_beat && info_aside && readout_ok;
  assign take_head_readout = ready && !take_bypass && !take_late && !take_late_second && !take_aside && info_line_data && ((info_state == SLOT_CLEAN) || (info_state == SLOT_PATCHED)) && readout_ok;
  // A head RDATA whose data is not at hand is set aside at once, so the line
  // behind it finds its own data at the head two cycles later.
  assign take_defer = (ready && !take_bypass && !take_late && !take_late_second && !take_aside && !info_wb_part && info_line_data && data_waits) || take_defer_passing;
  // Set aside while passing in the idle cycle after a WB. A line that has
  // landed by now has passed both late stages before the head's one-beat
  // response is out of the way.
  assign take_defer_passing = hold && passing && info_valid && info_line_data && !info_wb_part && (info_state != SLOT_WAIT);
  // So is an RDATA held by a set-aside line of its own address, one at a
  // time. It leaves after every set-aside line that held it.
  assign take_held = !hold && !(searching && !passing) && !held_valid && info_held && info_line_data && !info_wb_part && (served.kind == RESPONSE_RDATA_READ) && !take_bypass && !take_late && !take_late_second && !take_aside;
  assign take_one_beat = ready && !info_wb_part && one_beat && !beat_later.valid && (occupancy <= 2'd2) && (committed <= 3'd3);
  assign take_zero = ready && !take_late && !take_aside && !info_wb_part && (served.kind == RESPONSE_RDATA_ZERO) && two_now;
  assign take_fill = ready && !take_late && !take_aside && !info_wb_part && (served.kind == RESPONSE_RDATA_FILL) && two_now;

  assign wb_passed = (take_bypass || take_late || take_late_second || take_head_readout) && info_wb_part && ((head.kind == RESPONSE_MISS) || (head.kind == RESPONSE_WACK)) && (following.kind == RESPONSE_RDATA_READ);

  assign bypass = take_bypass;
  // An entry sent ahead leaves without a beat, whatever waits on its line.
  assign take_skip = !hold && !(searching && !passing) && (served.kind == RESPONSE_RDATA_AHEAD) && (passing ? (live >= 5'd2) : head_valid);

  assign action = take_bypass || take_late || take_late_second || take_aside || take_head_readout || take_defer || take_held || take_one_beat || take_zero || take_fill || take_skip;
  assign simple_pop = take_one_beat || take_zero || take_fill || take_skip;

  // After a line is set aside, the entry behind it is served at once unless
  // it belongs to the same line, since the flag that holds it is only set at
  // the coming edge. An entry that passes is followed by a cycle in which
  // only the head can act, since only the head and the entry behind it have
  // registered state, and the head's registers stay valid while it waits.
  assign next_following = !passing && (simple_pop || ((take_defer || take_held) && !same_line));

  assign pop_head = pop && !passing;
  assign pop_following = pop && passing;
  assign pop = ((take_bypass || take_late || take_late_second || take_head_readout) && !info_wb_part) || take_defer || take_held || take_one_beat || take_zero || take_fill || take_skip;
  assign demand_pop = (take_bypass || take_late || take_late_second || take_head_readout || take_defer || take_held) && !info_wb_part && (served.kind == RESPONSE_RDATA_READ);
  assign demand_shift = demand_pop && passing && (demand_offset != 4'd0);

  // Beats of queued responses that come from no read still to land: MISS,
  // RETRY and WACK, zero-data and FILL RDATA, and WB parts.
  logic [5:0] queued_beats;
  logic [5:0] backlog_beats;
  logic [5:0] push_beats;
  logic       wb_sent;

  function automatic logic [5:0] beats_at_hand(logic [2:0] kind);
    case (kind)
      RESPONSE_MISS, RESPONSE_RETRY, RESPONSE_WACK: beats_at_hand = 6'd1;
      RESPONSE_RDATA_ZERO, RESPONSE_RDATA_FILL: beats_at_hand = 6'd2;
      default: beats_at_hand = 6'd0;
    endcase
  endfunction

  assign wb_sent = (take_bypass || take_late || take_late_second || take_head_readout) && info_wb_part;
  assign push_beats = push ? beats_at_hand(push_kind) + {4'd0, push_wb, 1'b0} : 6'd0;

  // The beats that leave are counted a cycle late, since pop settles late in
  // the cycle.
  logic [2:0] sent_beats;

  always_ff @(posedge clk) begin
    if (reset) begin
      sent_beats <= 3'd0;
      queued_beats <= 6'd0;
    end else begin
      sent_beats <= (pop ? 3'(beats_at_hand(served.kind)) : 3'd0) + {1'b0, wb_sent, 1'b0};
      queued_beats <= queued_beats + push_beats - {3'd0, sent_beats};
    end
  end

  // Demand RDATAs whose reads have not issued, each with the beats pushed
  // between the demand RDATA before it and itself. Reads issue in RDATA
  // order, and the command queue holds at most four.
  logic [5:0] unread_gap [4];
  logic [1:0] unread_head;
  logic [1:0] unread_tail;
  logic [2:0] unread_count;
  logic       unread_push;
  logic       unread_pop;
  logic       read_push;
  logic [5:0] tail_gap;

  assign read_push = push && (push_kind == RESPONSE_RDATA_READ);
  assign unread_push = read_push && !(demand_issue && (unread_count == 3'd0));
  assign unread_pop = demand_issue && (unread_count != 3'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      unread_head <= 2'd0;
      unread_tail <= 2'd0;
      unread_count <= 3'd0;
      tail_gap <= 6'd0;
    end else begin
      unread_head <= unread_head + 2'(unread_pop);
      unread_tail <= unread_tail + 2'(unread_push);
      unread_count <= unread_count + 3'(unread_push) - 3'(unread_pop);
      tail_gap <= read_push ? 6'd0 : tail_gap + push_beats;
    end
  end

  always_ff @(posedge clk) begin
    if (unread_push)
      unread_gap[unread_tail] <= tail_gap;
  end

  // Beats that need no read ahead of the next read's RDATA. When a read
  // issues, the beats between its RDATA and the next one join them. The
  // count goes below zero only when an entry behind that RDATA has passed it.
  logic signed [6:0] ahead_read;
  logic signed [6:0] ahead_kept;
  logic signed [6:0] ahead_joined;
  logic [5:0]        gap_next;
  logic [5:0]        between_beats;
  logic [3:0]        ready_cycles;
  logic [2:0]        ready_lost;

  // demand_issue and push settle late, so they enter last
  assign gap_next = (unread_count >= 3'd2) ? unread_gap[unread_head + 2'd1] : (unread_count == 3'd1) ? tail_gap : 6'd0;
  assign ahead_kept = ahead_read - 7'(sent_beats);
  assign ahead_joined = ahead_kept + 7'(gap_next);
  assign between_beats = (unread_count != 3'd0) ? unread_gap[unread_head] : tail_gap;

  always_ff @(posedge clk) begin
    if (reset) begin
      ahead_read <= 7'sd0;
      ready_cycles <= 4'd15;
      ready_lost <= 3'd7;
    end else begin
      if (demand_issue)
        ahead_read <= ahead_joined + 7'((unread_count == 3'd1) ? push_beats : 6'd0);
      else
        ahead_read <= ahead_kept + 7'((unread_count == 3'd0) ? push_beats : 6'd0);
      if (demand_issue)
        ready_cycles <= 4'(rsp_ready);
      else if (rsp_ready && (ready_cycles != 4'd15))
        ready_cycles <= ready_cycles + 4'd1;
      if (demand_issue)
        ready_lost <= 3'(!rsp_ready);
      else if (!rsp_ready && (ready_lost != 3'd7))
        ready_lost <= ready_lost + 3'd1;
    end
  end

  // Read hold. No read issues while two or more landed lines wait. After
  // rsp_ready has been low, the next demand read also waits while five or
  // more beats stand ahead of its RDATA, counting two for each line read and
  // not sent, unless the cycles with rsp_ready high since the last read
  // cover that line's two beats and the beats queued between the two RDATAs.
  // Beats behind the RDATA are left out, since they cannot leave first. A
  // landed line still queued counts twice. Only the count applies after a
  // long stall of rsp_ready, and while the ring is held: a response that
  // the previous RDATA passed, or a WB whose victim is still open, stays
  // ahead of the next line and is not among the beats between the RDATAs.
  logic [4:0] owed_lines;
  logic       ahead_high;
  logic       spaced;
  logic       backlog_high;
  logic       stall_drain;

  assign backlog_beats = queued_beats + {1'b0, landed_count, 1'b0};
  assign backlog_high = (backlog_beats >= 6'd5);
  assign owed_lines = {1'b0, demand_count} + {1'b0, landed_count};
  assign ahead_high = (owed_lines >= 5'd3) || ((owed_lines == 5'd2) && (ahead_read >= 7'sd1)) || ((owed_lines == 5'd1) && (ahead_read >= 7'sd3)) || ((owed_lines == 5'd0) && (ahead_read >= 7'sd5));
  assign spaced = !behind && (ready_lost != 3'd7) && ({2'd0, ready_cycles} > between_beats);

  always_ff @(posedge clk) begin
    if (reset) begin
      stall_drain <= 1'b0;
      landed_waiting <= 1'b0;
    end else begin
      stall_drain <= !rsp_ready || (stall_drain && (backlog_high || (unread_count != 3'd0)));
      landed_waiting <= (landed_count >= 4'd2) || (stall_drain && ahead_high && !spaced);
    end
  end

  // Set-aside lines that the held RDATA waits for. A bit clears once its
  // line has left, and the register is free once the held RDATA has left.
  always_ff @(posedge clk) begin
    if (reset)
      held_valid <= 1'b0;
    else if (take_held)
      held_valid <= 1'b1;
    else if (!pending[held_slot])
      held_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (take_held) begin
      held_slot <= info_slot[2:0];
      held_waits <= head_holders & pending;
    end else begin
      held_waits <= held_waits & pending;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      head_wb_done <= 1'b0;
    else if (pop_head)
      head_wb_done <= 1'b0;
    else if ((take_bypass || take_late || take_late_second || take_head_readout) && info_wb_part)
      head_wb_done <= 1'b1;
  end

  assign deferred = take_defer || take_held;
  assign deferred_slot = info_slot;
  assign response_done = take_bypass || take_late || take_late_second || take_aside || take_head_readout;
  assign response_done_slot = take_aside ? info_aside_slot : info_slot;
  assign readout_start = take_aside || take_head_readout;
  assign readout_slot = {1'b1, take_aside ? info_aside_slot : info_slot};
  assign fill_done = take_fill;

  // Beat headers
  beat_t header;
  beat_t first_now;
  beat_t second;
  beat_t beat_next_d;
  beat_t beat_later_d;

  always_comb begin
    header = '0;
    header.valid = 1'b1;
    header.id = served.id;
    header.line = served.line;
    if (take_aside) begin
      header.opcode = RSP_RDATA;
      header.id = slot_id[info_aside_slot];
      header.line = slot_line[info_aside_slot];
      header.err = slot_err[info_aside_slot];
      header.source = SOURCE_BUFFER;
    end else if (info_wb_part) begin
      header.opcode = RSP_WB;
      header.line = slot_line[info_slot];
      header.err = slot_err[info_slot];
      header.source = take_bypass ? SOURCE_RETURN : take_late ? SOURCE_LATE : take_late_second ? SOURCE_LATE_SECOND : SOURCE_BUFFER;
    end else begin
      case (served.kind)
        RESPONSE_MISS: header.opcode = RSP_MISS;
        RESPONSE_RETRY: header.opcode = RSP_RETRY;
        RESPONSE_WACK: header.opcode = RSP_WACK;
        default: header.opcode = RSP_RDATA;
      endcase
      header.err = (served.kind == RESPONSE_RDATA_READ) ? slot_err[info_slot] : served.err;
      header.last = one_beat;
      if (take_bypass)
        header.source = SOURCE_RETURN;
      else if (take_late)
        header.source = SOURCE_LATE;
      else if (take_late_second)
        header.source = SOURCE_LATE_SECOND;
      else if (take_zero || one_beat)
        header.source = SOURCE_ZERO;
      else if (take_fill)
        header.source = SOURCE_LINE;
      else
        header.source = SOURCE_BUFFER;
    end
  end

  always_comb begin
    first_now = '0;
    second = header;
    second.last = 1'b1;
    second.half = 1'b1;
    beat_next_d = beat_later;
    beat_later_d = '0;
    if (insert_waits) begin
      beat_next_d = beat_next;
      beat_later_d = beat_later;
    end else if (take_bypass || take_late || take_late_second || take_zero || take_fill) begin
      first_now = header;
      beat_next_d = second;
    end else if (take_one_beat) begin
      // behind a beat still to enter, it follows from beat_next
      if (beat_next.valid)
        beat_next_d = header;
      else
        first_now = header;
    end else if (take_aside || take_head_readout) begin
      beat_next_d = header;
      beat_later_d = second;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_next <= '0;
      beat_later <= '0;
    end else begin
      beat_next <= beat_next_d;
      beat_later <= beat_later_d;
    end
  end

  // Beat entering the output queue at the coming edge. A first beat chosen in
  // this cycle takes its data from a source fixed by the head's kind, so the
  // data multiplexer is steered by flops.
  beat_t        insert;
  logic [255:0] insert_data;

  assign insert = beat_next.valid ? beat_next : first_now;

  // The data pins stand bit by bit along the whole south edge, so the data
  // multiplexer is steered in eight groups of 32 bits. Each group decodes its
  // source from its own copies of use_following, passing and the valid flag
  // of beat_next, and the copies are kept, or synthesis would merge them back
  // into one select across the edge. The shared flags also steer the choice
  // of the cycle's action, whose loads had slowed the select.
  localparam int DATA_GROUPS = 8;

  logic [DATA_GROUPS-1:0] group_use_following;
  logic [DATA_GROUPS-1:0] group_passing;
  logic [DATA_GROUPS-1:0] group_next_valid;

  for (genvar g = 0; g < DATA_GROUPS; g++) begin : data_groups
    logic       wb_part_now;
    logic       late_now;
    logic       late_second_now;
    logic [2:0] served_kind;
    logic [2:0] first_source;
    logic [2:0] source;
    logic       half;

    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        group_use_following[g] <= 1'b0;
        group_passing[g] <= 1'b0;
        group_next_valid[g] <= 1'b0;
      end else begin
        group_use_following[g] <= next_following || passing_next;
        group_passing[g] <= passing_next;
        group_next_valid[g] <= beat_next_d.valid;
      end
    end

    assign served_kind = group_passing[g] ? following.kind : head.kind;

    assign wb_part_now = group_use_following[g] ? following_wb_part : current_wb_part;
    assign late_now = group_use_following[g] ? following_late : current_late;
    assign late_second_now = group_use_following[g] ? following_late_second : current_late_second;

    always_comb begin
      if (!wb_part_now && (served_kind == RESPONSE_RDATA_FILL))
        first_source = SOURCE_LINE;
      else if (!wb_part_now && (served_kind != RESPONSE_RDATA_READ))
        first_source = SOURCE_ZERO;
      else if (late_now)
        first_source = SOURCE_LATE;
      else if (late_second_now)
        first_source = SOURCE_LATE_SECOND;
      else
        first_source = SOURCE_RETURN;
    end

    assign source = group_next_valid[g] ? beat_next.source : first_source;
    assign half = group_next_valid[g] && beat_next.half;

    always_comb begin
      case (source)
        SOURCE_RETURN: insert_data[32 * g +: 32] = line_data[32 * g +: 32];
        SOURCE_BUFFER: insert_data[32 * g +: 32] = read_data[32 * g +: 32];
        SOURCE_LINE: insert_data[32 * g +: 32] = half ? fill_data[256 + 32 * g +: 32] : fill_data[32 * g +: 32];
        SOURCE_LATE: insert_data[32 * g +: 32] = late_data[32 * g +: 32];
        SOURCE_LATE_SECOND: insert_data[32 * g +: 32] = late_second_data[32 * g +: 32];
        default: insert_data[32 * g +: 32] = 32'd0;
      endcase
    end
  end

  // Output queue: entry 0 is the port register
  logic [2:0]        entry_valid;
  logic [2:0][2:0]   entry_opcode;
  logic [2:0][7:0]   entry_id;
  logic [2:0][31:0]  entry_line;
  logic [2:0][255:0] entry_data;
  logic [2:0]        entry_err;
  logic [2:0]        entry_last;
  logic              drain;
  logic [2:0]        entry_load;
  logic [2:0]        entry_from_insert;

  assign drain = entry_valid[0] && rsp_ready;
  assign occupancy = 2'(entry_valid[0]) + 2'(entry_valid[1]) + 2'(entry_valid[2]);
  assign kept = occupancy - 2'(drain);

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      entry_from_insert[k] = insert.valid && (kept == 2'(k));
      entry_load[k] = entry_from_insert[k] || (drain && (2'(k) < kept));
    end
  end

  always_ff @(posedge clk) begin
    if (reset_request || reset) begin
      entry_valid <= 3'd0;
    end else begin
      for (int k = 0; k < 3; k++)
        entry_valid[k] <= (2'(k) < kept) || entry_from_insert[k];
    end
  end

  // The opcode, error and last flags are reset, so that the ports driven
  // from entry 0 are known from reset on. The data fields are not.
  for (genvar k = 0; k < 3; k++) begin : entries
    logic entry_clock;

    clock_gate entry_gate (
      .clk         (clk),
      .enable      (entry_load[k] || reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    // The source of an entry that loads follows from the occupancy alone:
    // the beat behind it when that one is there, else the new beat. rsp_ready
    // then only reaches the clock gates, not the wide data multiplexers.
    if (k < 2) begin : shifted
      always_ff @(posedge entry_clock) begin
        if (reset) begin
          entry_opcode[k] <= 3'd0;
          entry_err[k] <= 1'b0;
          entry_last[k] <= 1'b0;
        end else if (occupancy <= 2'(k + 1)) begin
          entry_opcode[k] <= insert.opcode;
          entry_err[k] <= insert.err;
          entry_last[k] <= insert.last;
        end else begin
          entry_opcode[k] <= entry_opcode[k + 1];
          entry_err[k] <= entry_err[k + 1];
          entry_last[k] <= entry_last[k + 1];
        end
      end

      always_ff @(posedge entry_clock) begin
        if (occupancy <= 2'(k + 1)) begin
          entry_id[k] <= insert.id;
          entry_line[k] <= insert.line;
          entry_data[k] <= insert_data;
        end else begin
          entry_id[k] <= entry_id[k + 1];
          entry_line[k] <= entry_line[k + 1];
          entry_data[k] <= entry_data[k + 1];
        end
      end
    end else begin : tail
      always_ff @(posedge entry_clock) begin
        if (reset) begin
          entry_opcode[k] <= 3'd0;
          entry_err[k] <= 1'b0;
          entry_last[k] <= 1'b0;
        end else begin
          entry_opcode[k] <= insert.opcode;
          entry_err[k] <= insert.err;
          entry_last[k] <= insert.last;
        end
      end

      always_ff @(posedge entry_clock) begin
        entry_id[k] <= insert.id;
        entry_line[k] <= insert.line;
        entry_data[k] <= insert_data;
      end
    end
  end

  assign rsp_valid = entry_valid[0];
  assign rsp_opcode = entry_opcode[0];
  assign rsp_id = entry_id[0];
  assign rsp_addr = {entry_line[0], 8'd0};
  assign rsp_data = entry_data[0];
  assign rsp_err = entry_err[0];
  assign rsp_last = entry_last[0];

endmodule
