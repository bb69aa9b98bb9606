// Response port. Responses are queued in decision order, and the head is
// served when its data is at hand: from the read return stage, a buffer
// slot, the line register (a FILL's RDATA) or the queue entry itself. A head
// whose data is not at hand (a line being corrected, a line that waits for an
// older response to its own line, or one left in the buffer while the returns
// hold the buffer port) is set aside in its slot, so that later lines can
// pass it, while any later response to the same line waits until it has
// left. Beats enter a four-deep output queue headed by the rsp_* register,
// and a message starts only when the queue has room for all of its beats.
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
    logic [3:0]  entry;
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
  logic [3:0] queue_head;
  logic [3:0] queue_tail;
  logic [4:0] queue_count;
  logic [4:0] reserved;
  logic       pop;
  logic       queue_clock;
  response_t  head;
  response_t  pushed;
  response_t  following;
  logic       head_valid;
  logic       head_wb_done;
  logic       head_clock;
  logic       following_clock;

  assign pushed = {push_kind, push_err, push_wb, push_wb_slot, push_id, push_line, push_entry};
  assign head_valid = (queue_count != 5'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= 4'd0;
      queue_tail <= 4'd0;
      queue_count <= 5'd0;
      reserved <= 5'd0;
    end else begin
      queue_head <= queue_head + 4'(pop);
      queue_tail <= queue_tail + 4'(push);
      queue_count <= queue_count + 5'(push) - 5'(pop);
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

  clock_gate queue_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (queue_clock)
  );

  always_ff @(posedge queue_clock) begin
    queue[queue_tail] <= pushed;
  end

  clock_gate head_gate (
    .clk         (clk),
    .enable      (pop || (push && (queue_count == 5'd0))),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    if ((queue_count == 5'd0) || (pop && (queue_count == 5'd1)))
      head <= pushed;
    else
      head <= following;
  end

  clock_gate following_gate (
    .clk         (clk),
    .enable      (pop || (push && (queue_count == 5'd1))),
    .test_enable (scan_en),
    .gated_clk   (following_clock)
  );

  always_ff @(posedge following_clock) begin
    if (push && (queue_count == (pop ? 5'd2 : 5'd1)))
      following <= pushed;
    else
      following <= queue[queue_head + 4'd2];
  end

  // Demand reads in issue order, matching the RDATA entries of the queue
  logic [2:0] demand [8];
  logic [2:0] demand_head;
  logic [2:0] demand_tail;
  logic [3:0] demand_count;
  logic       demand_pop;
  logic [3:0] demand_return_slot;
  logic [3:0] demand_second_slot;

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

  always_ff @(posedge clk) begin
    if (demand_issue)
      demand[demand_tail] <= demand_slot;
  end

  assign demand_return_slot = {1'b1, demand[demand_head]};
  assign demand_second_slot = {1'b1, demand[demand_head + 3'd1]};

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
  // the next cycle is left idle, so these registers are never stale when
  // they are used. A line's return or patch seen one cycle late only delays it.
  logic       wb_part;
  logic [3:0] head_slot;
  logic       blocked;

  assign wb_part = head.wb && !head_wb_done;
  assign head_slot = wb_part ? {1'b0, head.wb_slot} : demand_return_slot;

  // Set-aside entries. A read slot holds a set-aside RDATA. A writeback slot
  // holds a set-aside WB with the MISS or WACK that follows it, whose line
  // is the victim's set with the tag kept here.
  logic [15:0]      pending;
  logic [7:0][21:0] aside_tag;
  logic [7:0]       aside_wack;
  logic [7:0]       aside_err;
  logic [7:0]       aside_wb_sent;
  logic [7:0][31:0] aside_line;

  always_comb begin
    for (int r = 0; r < 16; r++)
      pending[r] = slot_busy[r] && slot_deferred[r] && !slot_response_done[r];
    for (int k = 0; k < 8; k++)
      aside_line[k] = {aside_tag[k], slot_line[k][9:0]};
  end

  // A response waits while an older response to its line is set aside: an
  // RDATA of the line, or a WB entry whose victim or request line it is. A
  // WB waits as well for a set-aside WACK of its victim's line. It does not
  // wait for a set-aside RDATA of its own line.
  logic [15:0] head_holders;
  logic [31:0] head_victim;

  assign head_victim = slot_line[{1'b0, head.wb_slot}];

  always_comb begin
    head_holders = '0;
    for (int r = 0; r < 16; r++) begin
      if (pending[r] && (slot_line[r] == head.line))
        head_holders[r] = 1'b1;
    end
    for (int k = 0; k < 8; k++) begin
      if (pending[k] && ((aside_line[k] == head.line) || (wb_part && (aside_line[k] == head_victim))))
        head_holders[k] = 1'b1;
    end
  end

  assign blocked = |head_holders;

  // A set-aside entry whose data is at hand, or whose WB has left. An RDATA
  // also waits for the set-aside responses to its line that it was held by.
  logic [7:0][15:0] waits;
  logic [15:0]      aside_ready;
  logic             aside_found;
  logic [3:0]       aside_first;
  logic             aside_follow;

  always_comb begin
    for (int r = 0; r < 16; r++)
      aside_ready[r] = pending[r] && ((slot_state[r] == SLOT_CLEAN) || (slot_state[r] == SLOT_PATCHED));
    for (int k = 0; k < 8; k++) begin
      aside_ready[k] = pending[k] && (aside_wb_sent[k] || (slot_state[k] == SLOT_CLEAN) || (slot_state[k] == SLOT_PATCHED));
      aside_ready[8 + k] = aside_ready[8 + k] && (waits[k] == 16'd0);
    end
  end

  always_comb begin
    aside_found = 1'b0;
    aside_first = 4'd0;
    aside_follow = 1'b0;
    for (int r = 15; r >= 0; r--) begin
      if (aside_ready[r]) begin
        aside_found = 1'b1;
        aside_first = 4'(r);
        aside_follow = (r < 8) && aside_wb_sent[r % 8];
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
  logic [15:0] current_holders;
  logic       info_aside;
  logic [3:0] info_aside_slot;
  logic       info_aside_follow;
  logic       action;
  logic       simple_pop;
  logic       next_following;
  logic       use_following;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold <= 1'b0;
      current_valid <= 1'b0;
      current_held <= 1'b0;
      info_aside <= 1'b0;
    end else begin
      hold <= action && !next_following;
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
    current_holders <= head_holders;
    info_aside_slot <= aside_first;
    info_aside_follow <= aside_follow;
  end

  // The same for the entry behind the head, which is used after a one-beat,
  // zero-data or FILL response or after a line is set aside. Its demand read
  // is the one after the head's when the head is RDATA of a demand read.
  logic [15:0] following_holders;
  logic [31:0] following_victim;
  logic        following_blocked;
  logic [3:0]  following_slot;
  logic        following_valid;
  logic        following_held;
  logic [15:0] following_holders_r;
  logic        following_wb_part;
  logic [3:0]  following_slot_r;
  logic [1:0]  following_state;
  logic        following_line_data;
  logic        following_arriving;
  logic        following_late;
  logic        following_late_second;
  logic        following_demand_ready;

  assign following_slot = following.wb ? {1'b0, following.wb_slot} : (head.kind == RESPONSE_RDATA_READ) ? demand_second_slot : demand_return_slot;
  assign following_demand_ready = demand_count > 4'(head.kind == RESPONSE_RDATA_READ);
  assign following_victim = slot_line[{1'b0, following.wb_slot}];

  always_comb begin
    following_holders = '0;
    for (int r = 0; r < 16; r++) begin
      if (pending[r] && (slot_line[r] == following.line))
        following_holders[r] = 1'b1;
    end
    for (int k = 0; k < 8; k++) begin
      if (pending[k] && ((aside_line[k] == following.line) || (following.wb && (aside_line[k] == following_victim))))
        following_holders[k] = 1'b1;
    end
  end

  assign following_blocked = |following_holders;

  always_ff @(posedge clk) begin
    if (reset) begin
      use_following <= 1'b0;
      following_valid <= 1'b0;
      following_held <= 1'b0;
    end else begin
      use_following <= next_following;
      following_valid <= (queue_count >= 5'd2) && !following_blocked;
      following_held <= (queue_count >= 5'd2) && following_blocked;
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
    following_holders_r <= following_holders;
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
  logic [15:0] info_holders;

  assign info_valid = use_following ? following_valid : current_valid;
  assign info_wb_part = use_following ? following_wb_part : current_wb_part;
  assign info_slot = use_following ? following_slot_r : current_slot;
  assign info_state = use_following ? following_state : current_state;
  assign info_line_data = use_following ? following_line_data : current_line_data;
  assign info_arriving = use_following ? following_arriving : current_arriving;
  assign info_late = use_following ? following_late : current_late;
  assign info_late_second = use_following ? following_late_second : current_late_second;
  assign info_held = use_following ? following_held : current_held;
  assign info_holders = use_following ? following_holders_r : current_holders;

  // Insert schedule: beat_next enters the output queue at the coming edge,
  // beat_later at the one after. A one-beat response chosen while beat_next
  // is taken follows it from beat_next, so it needs no bubble behind a
  // read-out.
  beat_t beat_next;
  beat_t beat_later;
  logic [2:0] occupancy;
  logic [2:0] committed;

  assign committed = occupancy + 3'(beat_next.valid) + 3'(beat_later.valid);

  // Port use: a read-out needs this cycle and the next free of landing beats.
  // A follow-up after a set-aside WB enters the output queue a cycle late,
  // from beat_next, so that its data is zero without a new source.
  logic readout_ok;
  logic port_busy;
  logic follow_ok;
  logic ready;
  logic one_beat;
  logic two_now;
  logic clean_head_line;
  logic data_waits;

  assign port_busy = readout_blocked || line_valid || (early_valid && early_first);
  assign readout_ok = !port_busy && !beat_later.valid && (committed <= 3'd2);
  assign follow_ok = !beat_next.valid && !beat_later.valid && (committed <= 3'd3);
  assign two_now = !beat_next.valid && !beat_later.valid && (committed <= 3'd2);
  assign ready = !hold && info_valid;
  assign one_beat = (head.kind == RESPONSE_MISS) || (head.kind == RESPONSE_RETRY) || (head.kind == RESPONSE_WACK);
  assign clean_head_line = line_valid && line_first && line_clean && info_arriving;

  // The head's data is not at hand: its line is being corrected, or it has
  // passed both late stages and its read-out waits for a pause in the
  // returns while the output queue could take it.
  assign data_waits = (info_state == SLOT_CORRECTING) || (line_valid && line_first && !line_clean && info_arriving) || (((info_state == SLOT_CLEAN) || (info_state == SLOT_PATCHED)) && port_busy && two_now);

  // Choice of the cycle's action
  logic take_bypass;
  logic take_late;
  logic take_late_second;
  logic take_aside;
  logic take_head_readout;
  logic take_defer;
  logic take_one_beat;
  logic take_zero;
  logic take_fill;

  assign take_bypass = ready && info_line_data && clean_head_line && two_now;
  assign take_late = ready && !take_bypass && info_line_data && info_late && late_valid && late_first && two_now;
  assign take_late_second = ready && !take_bypass && !take_late && info_line_data && info_late_second && late_second_valid && late_second_first && two_now;
  assign take_aside = !hold && !take_bypass && !take_late && !take_late_second && info_aside && (info_aside_follow ? follow_ok : readout_ok);
  assign take_head_readout = ready && !take_bypass && !take_late && !take_late_second && !take_aside && info_line_data && ((info_state == SLOT_CLEAN) || (info_state == SLOT_PATCHED)) && readout_ok;
  // A head whose data is not at hand is set aside at once, so the line
  // behind it finds its own data at the head two cycles later. So is an
  // RDATA held by a set-aside response to its own line.
  assign take_defer = (ready && !take_bypass && !take_late && !take_late_second && info_line_data && data_waits) || (!hold && info_held && (head.kind == RESPONSE_RDATA_READ) && info_line_data);
  assign take_one_beat = ready && !take_late && !take_aside && !info_wb_part && one_beat && !beat_later.valid && (committed <= 3'd3);
  assign take_zero = ready && !take_late && !take_aside && !info_wb_part && (head.kind == RESPONSE_RDATA_ZERO) && two_now;
  assign take_fill = ready && !take_late && !take_aside && !info_wb_part && (head.kind == RESPONSE_RDATA_FILL) && two_now;

  assign bypass = take_bypass;
  assign action = take_bypass || take_late || take_late_second || take_aside || take_head_readout || take_defer || take_one_beat || take_zero || take_fill;
  assign simple_pop = take_one_beat || take_zero || take_fill;

  // After an RDATA is set aside, the entry behind it is served at once
  // unless it belongs to the same line, since the flag that holds it is only
  // set at the coming edge. A WB entry set aside holds two lines, and the
  // cycle after it is left idle.
  assign next_following = simple_pop || (take_defer && !info_wb_part && (following.line != head.line));

  assign pop = ((take_bypass || take_late || take_late_second || take_head_readout) && !info_wb_part) || take_defer || take_one_beat || take_zero || take_fill;
  assign demand_pop = (take_bypass || take_late || take_late_second || take_head_readout || take_defer) && !info_wb_part && (head.kind == RESPONSE_RDATA_READ);

  always_ff @(posedge clk) begin
    if (reset)
      head_wb_done <= 1'b0;
    else if (pop)
      head_wb_done <= 1'b0;
    else if ((take_bypass || take_late || take_late_second || take_head_readout) && info_wb_part)
      head_wb_done <= 1'b1;
  end

  // A set-aside WB is done with its slot only after its follow-up has left.
  logic aside_wb;

  assign aside_wb = (info_aside_slot < 4'd8) && !info_aside_follow;

  assign deferred = take_defer;
  assign deferred_slot = info_slot;
  assign response_done = take_bypass || take_late || take_late_second || (take_aside && !aside_wb) || take_head_readout;
  assign response_done_slot = take_aside ? info_aside_slot : info_slot;
  assign readout_start = (take_aside && !info_aside_follow) || take_head_readout;
  assign readout_slot = {1'b1, take_aside ? info_aside_slot : info_slot};

  // Set-aside WB entries
  for (genvar k = 0; k < 8; k++) begin : aside_entries
    logic        aside_clock;
    logic [21:0] tag;
    logic        wack;
    logic        err;

    clock_gate aside_gate (
      .clk         (clk),
      .enable      (take_defer && info_wb_part && (info_slot == 4'(k))),
      .test_enable (scan_en),
      .gated_clk   (aside_clock)
    );

    always_ff @(posedge aside_clock) begin
      tag <= head.line[31:10];
      wack <= (head.kind == RESPONSE_WACK);
      err <= head.err;
    end

    assign aside_tag[k] = tag;
    assign aside_wack[k] = wack;
    assign aside_err[k] = err;

    always_ff @(posedge clk) begin
      if (reset)
        aside_wb_sent[k] <= 1'b0;
      else if (take_defer && info_wb_part && (info_slot == 4'(k)))
        aside_wb_sent[k] <= 1'b0;
      else if (take_aside && aside_wb && (info_aside_slot == 4'(k)))
        aside_wb_sent[k] <= 1'b1;
    end
  end

  // The set-aside responses that a held RDATA waits for. Each bit clears
  // once its response has left.
  always_ff @(posedge clk) begin
    if (reset) begin
      waits <= '0;
    end else begin
      for (int r = 0; r < 8; r++) begin
        if (take_defer && (info_slot == 4'(8 + r)))
          waits[r] <= info_holders & pending;
        else
          waits[r] <= waits[r] & pending;
      end
    end
  end

  assign fill_done = take_fill;
  assign fill_entry = head.entry;

  // Beat headers
  beat_t header;
  beat_t aside_header;
  beat_t first_now;
  beat_t second;
  beat_t aside_second;
  beat_t beat_next_d;
  beat_t beat_later_d;

  always_comb begin
    header = '0;
    header.valid = 1'b1;
    header.id = head.id;
    header.line = head.line;
    if (info_wb_part) begin
      header.opcode = RSP_WB;
      header.line = slot_line[info_slot];
      header.err = slot_err[info_slot];
      header.source = take_bypass ? SOURCE_RETURN : take_late ? SOURCE_LATE : take_late_second ? SOURCE_LATE_SECOND : SOURCE_BUFFER;
    end else begin
      case (head.kind)
        RESPONSE_MISS: header.opcode = RSP_MISS;
        RESPONSE_RETRY: header.opcode = RSP_RETRY;
        RESPONSE_WACK: header.opcode = RSP_WACK;
        default: header.opcode = RSP_RDATA;
      endcase
      header.err = (head.kind == RESPONSE_RDATA_READ) ? slot_err[info_slot] : head.err;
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

  // A set-aside RDATA or WB from its slot, or the MISS or WACK after a WB
  always_comb begin
    aside_header = '0;
    aside_header.valid = 1'b1;
    aside_header.opcode = (info_aside_slot < 4'd8) ? RSP_WB : RSP_RDATA;
    aside_header.id = slot_id[info_aside_slot];
    aside_header.line = slot_line[info_aside_slot];
    aside_header.err = slot_err[info_aside_slot];
    aside_header.source = SOURCE_BUFFER;
    if (info_aside_follow) begin
      aside_header.opcode = aside_wack[info_aside_slot[2:0]] ? RSP_WACK : RSP_MISS;
      aside_header.line = aside_line[info_aside_slot[2:0]];
      aside_header.err = aside_err[info_aside_slot[2:0]];
      aside_header.last = 1'b1;
      aside_header.source = SOURCE_ZERO;
    end
  end

  always_comb begin
    first_now = '0;
    second = header;
    second.last = 1'b1;
    second.half = 1'b1;
    aside_second = aside_header;
    aside_second.last = 1'b1;
    aside_second.half = 1'b1;
    beat_next_d = beat_later;
    beat_later_d = '0;
    if (take_bypass || take_late || take_late_second || take_zero || take_fill) begin
      first_now = header;
      beat_next_d = second;
    end else if (take_one_beat) begin
      first_now = header;
      if (beat_next.valid)
        beat_next_d = header;
    end else if (take_aside) begin
      beat_next_d = aside_header;
      if (!info_aside_follow)
        beat_later_d = aside_second;
    end else if (take_head_readout) begin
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
  // source from its own copy of use_following, and the copies are kept, or
  // synthesis would merge them back into one select across the edge.
  localparam int DATA_GROUPS = 8;

  logic [DATA_GROUPS-1:0] group_use_following;

  for (genvar g = 0; g < DATA_GROUPS; g++) begin : data_groups
    logic       wb_part_now;
    logic       late_now;
    logic       late_second_now;
    logic [2:0] first_source;
    logic [2:0] source;
    logic       half;

    (* keep *)
    always_ff @(posedge clk) begin
      if (reset)
        group_use_following[g] <= 1'b0;
      else
        group_use_following[g] <= next_following;
    end

    assign wb_part_now = group_use_following[g] ? following_wb_part : current_wb_part;
    assign late_now = group_use_following[g] ? following_late : current_late;
    assign late_second_now = group_use_following[g] ? following_late_second : current_late_second;

    always_comb begin
      if (!wb_part_now && (head.kind == RESPONSE_RDATA_FILL))
        first_source = SOURCE_LINE;
      else if (!wb_part_now && (head.kind != RESPONSE_RDATA_READ))
        first_source = SOURCE_ZERO;
      else if (late_now)
        first_source = SOURCE_LATE;
      else if (late_second_now)
        first_source = SOURCE_LATE_SECOND;
      else
        first_source = SOURCE_RETURN;
    end

    assign source = beat_next.valid ? beat_next.source : first_source;
    assign half = beat_next.valid && beat_next.half;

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

  // Output queue: entry 0 is the port register. Four entries let a buffer
  // read-out start while two beats of the message before it are still owed,
  // so read-outs can follow each other every two cycles.
  localparam int OUTPUT_ENTRIES = 4;

  logic [OUTPUT_ENTRIES-1:0]        entry_valid;
  logic [OUTPUT_ENTRIES-1:0][2:0]   entry_opcode;
  logic [OUTPUT_ENTRIES-1:0][7:0]   entry_id;
  logic [OUTPUT_ENTRIES-1:0][31:0]  entry_line;
  logic [OUTPUT_ENTRIES-1:0][255:0] entry_data;
  logic [OUTPUT_ENTRIES-1:0]        entry_err;
  logic [OUTPUT_ENTRIES-1:0]        entry_last;
  logic                             drain;
  logic [2:0]                       kept;
  logic [OUTPUT_ENTRIES-1:0]        entry_load;
  logic [OUTPUT_ENTRIES-1:0]        entry_from_insert;

  assign drain = entry_valid[0] && rsp_ready;
  assign kept = occupancy - 3'(drain);

  always_comb begin
    occupancy = 3'd0;
    for (int k = 0; k < OUTPUT_ENTRIES; k++)
      occupancy = occupancy + 3'(entry_valid[k]);
  end

  always_comb begin
    for (int k = 0; k < OUTPUT_ENTRIES; k++) begin
      entry_from_insert[k] = insert.valid && (kept == 3'(k));
      entry_load[k] = entry_from_insert[k] || (drain && (3'(k) < kept));
    end
  end

  always_ff @(posedge clk) begin
    if (reset_request || reset) begin
      entry_valid <= '0;
    end else begin
      for (int k = 0; k < OUTPUT_ENTRIES; k++)
        entry_valid[k] <= (3'(k) < kept) || entry_from_insert[k];
    end
  end

  // The opcode, error and last flags are reset, so that the ports driven
  // from entry 0 are known from reset on. The data fields are not.
  for (genvar k = 0; k < OUTPUT_ENTRIES; k++) begin : entries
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
    if (k < OUTPUT_ENTRIES - 1) begin : shifted
      always_ff @(posedge entry_clock) begin
        if (reset) begin
          entry_opcode[k] <= 3'd0;
          entry_err[k] <= 1'b0;
          entry_last[k] <= 1'b0;
        end else if (occupancy <= 3'(k + 1)) begin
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
        if (occupancy <= 3'(k + 1)) begin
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
