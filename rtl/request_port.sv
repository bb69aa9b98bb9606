// Request port: the port register and a one-beat skid behind it. A WRITE or
// FILL waits with beat 0 in the port register and beat 1 in the skid, and
// both move into the line register when the message is admitted, so the line
// register is never held by a message that is not yet in the pipeline.
// req_ready is a flop computed a cycle ahead from the occupancy after the
// coming edge, and it also falls for one cycle after every last beat,
// because the pipeline takes at most one message every two cycles.
module request_port
  import bauska_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_request,
  input  logic         scan_en,
  input  logic         accept_enable,

  input  logic         req_valid,
  input  logic [1:0]   req_opcode,
  input  logic [7:0]   req_id,
  input  logic [39:0]  req_addr,
  input  logic [255:0] req_data,
  input  logic         req_last,
  output logic         req_ready,

  // a complete message at the head, and its admission
  output logic         message_valid,
  output logic [1:0]   message_opcode,
  output logic [7:0]   message_id,
  output logic [31:0]  message_line,
  output logic [255:0] message_low,
  output logic [255:0] message_high,
  input  logic         admit
);

  logic         head_valid;
  logic [1:0]   head_opcode;
  logic [7:0]   head_id;
  logic [31:0]  head_line;
  logic [255:0] head_data;
  logic         head_last;
  logic         skid_valid;
  logic [255:0] skid_data;
  logic         skid_last;

  // Head classification. A reserved opcode is dropped, and so is a last beat
  // of a WRITE or FILL at the head, which is the tail of a message cut by a
  // core reset.
  logic two_beat;
  logic drop;
  logic pop_head;
  logic pop_both;

  assign two_beat = (head_opcode == REQ_WRITE) || (head_opcode == REQ_FILL);
  assign message_valid = head_valid && ((head_opcode == REQ_READ) || (two_beat && !head_last && skid_valid && skid_last));
  assign drop = head_valid && ((head_opcode == 2'd3) || (two_beat && head_last));
  assign pop_head = drop || (message_valid && admit && !two_beat);
  assign pop_both = message_valid && admit && two_beat;

  assign message_opcode = head_opcode;
  assign message_id = head_id;
  assign message_line = head_line;
  assign message_low = head_data;
  assign message_high = skid_data;

  // Occupancy
  logic accept;
  logic head_stays;
  logic skid_stays;
  logic head_from_skid;
  logic head_from_port;
  logic skid_from_port;
  logic head_valid_next;
  logic skid_valid_next;

  assign accept = req_valid && req_ready;
  assign head_stays = head_valid && !pop_head && !pop_both;
  assign skid_stays = skid_valid && !pop_both;
  assign head_from_skid = !head_stays && skid_stays;
  assign head_from_port = !head_stays && !skid_stays && accept;
  assign skid_from_port = accept && !head_from_port;
  assign head_valid_next = head_stays || skid_stays || accept;
  assign skid_valid_next = (head_stays && skid_stays) || skid_from_port;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  // Ready, a cycle ahead. It also stays low in the cycle after a WRITE is
  // admitted, because the next lookup slot is kept for its possible second
  // eDRAM command and a READ taken then would miss its command bound.
  logic write_waiting;

  assign write_waiting = message_valid && (head_opcode == REQ_WRITE);

  always_ff @(posedge clk) begin
    if (reset_request || reset)
      req_ready <= 1'b0;
    else
      req_ready <= accept_enable && !skid_valid_next && !(accept && req_last) && !write_waiting;
  end

  // Skid register
  logic         skid_clock;
  logic [1:0]   skid_opcode;
  logic [7:0]   skid_id;
  logic [31:0]  skid_line;

  clock_gate skid_gate (
    .clk         (clk),
    .enable      (skid_from_port),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_opcode <= req_opcode;
    skid_id <= req_id;
    skid_line <= req_addr[39:8];
    skid_data <= req_data;
    skid_last <= req_last;
  end

  // Port register
  logic head_clock;

  clock_gate head_gate (
    .clk         (clk),
    .enable      (head_from_skid || head_from_port),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  // The source is chosen from flops. When the head holds a complete WRITE or
  // FILL, the head is only reloaded if both registers empty, so from the port.
  logic from_skid;

  assign from_skid = skid_valid && !(two_beat && message_valid);

  always_ff @(posedge head_clock) begin
    if (from_skid) begin
      head_opcode <= skid_opcode;
      head_id <= skid_id;
      head_line <= skid_line;
      head_data <= skid_data;
      head_last <= skid_last;
    end else begin
      head_opcode <= req_opcode;
      head_id <= req_id;
      head_line <= req_addr[39:8];
      head_data <= req_data;
      head_last <= req_last;
    end
  end

endmodule
