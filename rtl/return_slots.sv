// Bookkeeping of the 16 slots that eDRAM reads land in: writeback slots 0 to
// 7 and read slots 8 to 15 (buffer slots 16 to 31). A slot is taken when its
// read is issued, or for a victim when the miss is decided, and is given up
// once its response has left and any corrected rewrite is issued or dropped.
module return_slots
  import bauska_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  // allocation of a writeback slot by a decision
  input  logic              victim_allocate,
  input  logic [2:0]        victim_slot,
  input  logic [12:0]       victim_index,
  input  logic [31:0]       victim_line,
  input  logic [7:0]        victim_id,

  // allocation of a read slot by a read command
  input  logic              read_allocate,
  input  logic [2:0]        read_slot,
  input  logic [1:0]        read_purpose,
  input  logic [12:0]       read_index,
  input  logic [31:0]       read_line,
  input  logic [7:0]        read_id,

  // return of a line: clean or errored, and whether it went straight out
  input  logic              returned,
  input  logic [3:0]        returned_slot,
  input  logic              returned_clean,
  input  logic              returned_bypass,

  // correction applied
  input  logic              patched,
  input  logic [3:0]        patched_slot,
  input  logic              patched_uncorrectable,
  input  logic              patched_rewrite,

  // response port
  input  logic              deferred,
  input  logic [3:0]        deferred_slot,
  input  logic              response_done,
  input  logic [3:0]        response_done_slot,

  // rewrite taken by the line register, then issued or dropped
  input  logic              rewrite_taken,
  input  logic [3:0]        rewrite_taken_slot,
  input  logic              rewrite_finished,
  input  logic [3:0]        rewrite_finished_slot,

  // every write command issued
  input  logic              write_issued,
  input  logic [12:0]       write_index,

  // state
  output logic              wb_free_valid,
  output logic [2:0]        wb_free_index,
  output logic              read_free_valid,
  output logic [2:0]        read_free_index,
  output logic              read_free_two,
  output logic [15:0]       slot_busy,
  output logic [15:0][1:0]  slot_state,
  output logic [15:0][1:0]  slot_purpose,
  output logic [15:0]       slot_err,
  output logic [15:0]       slot_deferred,
  output logic [15:0]       slot_response_done,
  output logic [15:0]       slot_superseded,
  output logic [15:0][31:0] slot_line,
  output logic [15:0][7:0]  slot_id,
  output logic [15:0][12:0] slot_index,
  output logic              rewrite_valid,
  output logic [3:0]        rewrite_slot
);

  logic [15:0] allocate;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      allocate[r] = victim_allocate && (victim_slot == 3'(r));
      allocate[8 + r] = read_allocate && (read_slot == 3'(r));
    end
  end

  // Writes issued, compared with the slots one cycle later. Commands are two
  // edges apart, so the mark is always in place before the next rewrite can issue.
  logic        issued_write;
  logic [12:0] issued_index;
  logic [15:0] fresh;

  always_ff @(posedge clk) begin
    if (reset) begin
      issued_write <= 1'b0;
      fresh <= '0;
    end else begin
      issued_write <= write_issued;
      fresh <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    if (write_issued)
      issued_index <= write_index;
  end

  logic [15:0] need_rewrite;
  logic [15:0] rewrite_busy;
  logic [15:0] release_slot;

  always_comb begin
    for (int r = 0; r < 16; r++) begin
      release_slot[r] = slot_busy[r] && ((slot_state[r] == SLOT_CLEAN) || (slot_state[r] == SLOT_PATCHED)) && ((slot_purpose[r] == PURPOSE_SCRUB) || slot_response_done[r]) && !(need_rewrite[r] && !slot_superseded[r]) && !rewrite_busy[r];
    end
  end

  // Slot flags
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_busy <= '0;
      slot_state <= '0;
      slot_err <= '0;
      slot_deferred <= '0;
      slot_response_done <= '0;
      slot_superseded <= '0;
      need_rewrite <= '0;
      rewrite_busy <= '0;
    end else begin
      for (int r = 0; r < 16; r++) begin
        if (release_slot[r])
          slot_busy[r] <= 1'b0;
        if (issued_write && slot_busy[r] && !fresh[r] && (slot_index[r] == issued_index))
          slot_superseded[r] <= 1'b1;
      end

      for (int r = 0; r < 16; r++) begin
        if (allocate[r]) begin
          slot_busy[r] <= 1'b1;
          slot_state[r] <= SLOT_WAIT;
          slot_err[r] <= 1'b0;
          slot_deferred[r] <= 1'b0;
          slot_response_done[r] <= 1'b0;
          slot_superseded[r] <= 1'b0;
          need_rewrite[r] <= 1'b0;
          rewrite_busy[r] <= 1'b0;
        end
      end

      // A line that goes straight to the response register is done with its slot.
      if (returned) begin
        slot_state[returned_slot] <= returned_clean ? SLOT_CLEAN : SLOT_CORRECTING;
        if (returned_bypass) begin
          slot_response_done[returned_slot] <= 1'b1;
          slot_busy[returned_slot] <= 1'b0;
        end
      end

      if (patched) begin
        slot_state[patched_slot] <= SLOT_PATCHED;
        slot_err[patched_slot] <= patched_uncorrectable;
        need_rewrite[patched_slot] <= patched_rewrite;
      end

      if (deferred)
        slot_deferred[deferred_slot] <= 1'b1;

      if (response_done)
        slot_response_done[response_done_slot] <= 1'b1;

      if (rewrite_taken)
        rewrite_busy[rewrite_taken_slot] <= 1'b1;

      if (rewrite_finished) begin
        rewrite_busy[rewrite_finished_slot] <= 1'b0;
        need_rewrite[rewrite_finished_slot] <= 1'b0;
      end
    end
  end

  // Slot contents
  for (genvar r = 0; r < 16; r++) begin : contents
    logic content_clock;

    clock_gate content_gate (
      .clk         (clk),
      .enable      (allocate[r]),
      .test_enable (scan_en),
      .gated_clk   (content_clock)
    );

    // The set bits of the index are those of the line, so only the way is kept.
    logic [1:0]  purpose;
    logic [2:0]  way;
    logic [31:0] line;
    logic [7:0]  id;

    if (r < 8) begin : victim
      assign purpose = PURPOSE_VICTIM;

      always_ff @(posedge content_clock) begin
        way <= victim_index[12:10];
        line <= victim_line;
        id <= victim_id;
      end
    end else begin : read
      always_ff @(posedge content_clock) begin
        purpose <= read_purpose;
        way <= read_index[12:10];
        line <= read_line;
        id <= read_id;
      end
    end

    assign slot_purpose[r] = purpose;
    assign slot_index[r] = {way, line[9:0]};
    assign slot_line[r] = line;
    assign slot_id[r] = id;
  end

  // Free slots, registered. Allocations are only made at edges that start a
  // phase-1 cycle, two edges apart, so the choice registered at one of them
  // already counts the slot taken at the one before. A slot given up is seen
  // one cycle late.
  logic       wb_found;
  logic [2:0] wb_first;
  logic       read_found;
  logic [2:0] read_first;
  logic [3:0] read_free_count;

  always_comb begin
    wb_found = 1'b0;
    wb_first = 3'd0;
    read_found = 1'b0;
    read_first = 3'd0;
    read_free_count = 4'd0;
    for (int r = 7; r >= 0; r--) begin
      if (!slot_busy[r]) begin
        wb_found = 1'b1;
        wb_first = 3'(r);
      end
      if (!slot_busy[8 + r]) begin
        read_found = 1'b1;
        read_first = 3'(r);
      end
      read_free_count = read_free_count + 4'(!slot_busy[8 + r]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wb_free_valid <= 1'b0;
      read_free_valid <= 1'b0;
      read_free_two <= 1'b0;
    end else begin
      wb_free_valid <= wb_found;
      read_free_valid <= read_found;
      read_free_two <= (read_free_count >= 4'd2);
    end
  end

  always_ff @(posedge clk) begin
    wb_free_index <= wb_first;
    read_free_index <= read_first;
  end

  // Next rewrite
  always_comb begin
    rewrite_valid = 1'b0;
    rewrite_slot = 4'd0;
    for (int r = 15; r >= 0; r--) begin
      if (slot_busy[r] && (slot_state[r] == SLOT_PATCHED) && need_rewrite[r] && !slot_superseded[r] && !rewrite_busy[r]) begin
        rewrite_valid = 1'b1;
        rewrite_slot = 4'(r);
      end
    end
  end

endmodule
