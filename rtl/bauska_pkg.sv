// Shared sizes, codes and the eDRAM column map
package bauska_pkg;

  localparam int LINE_BITS = 512;
  localparam int BEAT_BITS = 256;
  localparam int COLUMNS = 280;
  localparam int CHECK_BITS = 41;
  localparam int CODE_BITS = 553;
  localparam int SLOTS = 24;
  localparam int TAG_BITS = 22;
  localparam int SET_BITS = 10;
  localparam int WAYS = 8;
  localparam int LINE_INDEX_BITS = 13;

  // request and response opcodes
  localparam logic [1:0] REQ_READ = 2'd0;
  localparam logic [1:0] REQ_WRITE = 2'd1;
  localparam logic [1:0] REQ_FILL = 2'd2;

  localparam logic [2:0] RSP_RDATA = 3'd0;
  localparam logic [2:0] RSP_MISS = 3'd1;
  localparam logic [2:0] RSP_WB = 3'd2;
  localparam logic [2:0] RSP_RETRY = 3'd3;
  localparam logic [2:0] RSP_WACK = 3'd4;

  // tag states
  localparam logic [2:0] STATE_INVALID = 3'd0;
  localparam logic [2:0] STATE_CLEAN = 3'd1;
  localparam logic [2:0] STATE_DIRTY = 3'd3;
  localparam logic [2:0] STATE_PENDING = 3'd4;

  // message kinds in the tag pipeline, a request opcode or scrub
  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_FILL = 2'd2;
  localparam logic [1:0] KIND_SCRUB = 2'd3;

  // response queue entries
  localparam logic [2:0] RESPONSE_RDATA_READ = 3'd1;
  localparam logic [2:0] RESPONSE_RDATA_FILL = 3'd2;
  localparam logic [2:0] RESPONSE_RDATA_ZERO = 3'd3;
  localparam logic [2:0] RESPONSE_MISS = 3'd4;
  localparam logic [2:0] RESPONSE_RETRY = 3'd5;
  localparam logic [2:0] RESPONSE_WACK = 3'd6;
  // an entry sent ahead of the entries in front of it
  localparam logic [2:0] RESPONSE_RDATA_AHEAD = 3'd7;

  // return slot purposes
  localparam logic [1:0] PURPOSE_DEMAND = 2'd0;
  localparam logic [1:0] PURPOSE_SCRUB = 2'd1;
  localparam logic [1:0] PURPOSE_VICTIM = 2'd2;

  // return slot data states
  localparam logic [1:0] SLOT_WAIT = 2'd0;
  localparam logic [1:0] SLOT_CLEAN = 2'd1;
  localparam logic [1:0] SLOT_CORRECTING = 2'd2;
  localparam logic [1:0] SLOT_PATCHED = 2'd3;

  // Column of data bit i (0 to 255) of a beat. A group of 35 columns holds
  // 32 data bits with a slot after data bits 10 and 21 and at its end.
  function automatic int data_column(int i);
    int group;
    int offset;
    group = i / 32;
    offset = i % 32;
    if (offset < 11)
      return 35 * group + offset;
    else if (offset < 22)
      return 35 * group + offset + 1;
    else
      return 35 * group + offset + 2;
  endfunction

  // column of slot s (0 to 23)
  function automatic int slot_column(int s);
    int offset;
    offset = (s % 3 == 0) ? 11 : (s % 3 == 1) ? 23 : 34;
    return 35 * (s / 3) + offset;
  endfunction

  // Codeword position held by slot s of a beat, or -1 for a spare column.
  // Beat 0 holds check bits 0 to 20, beat 1 check bits 21 to 40.
  function automatic int slot_position(int beat, int s);
    if (beat == 0)
      return (s < 21) ? s : -1;
    else
      return (s < 20) ? 21 + s : -1;
  endfunction

  // codeword position of data bit i of a beat
  function automatic int data_position(int beat, int i);
    return CHECK_BITS + BEAT_BITS * beat + i;
  endfunction

endpackage
