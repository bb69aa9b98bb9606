// Bauska-LLC eDRAM last-level-cache slice controller
module bauska
  import bauska_pkg::*;
#(
  parameter int CHIEN_POSITIONS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // ring request
  input  logic         req_valid,
  input  logic [1:0]   req_opcode,
  input  logic [7:0]   req_id,
  input  logic [39:0]  req_addr,
  input  logic [255:0] req_data,
  input  logic         req_last,
  output logic         req_ready,

  // ring response
  output logic         rsp_valid,
  output logic [2:0]   rsp_opcode,
  output logic [7:0]   rsp_id,
  output logic [39:0]  rsp_addr,
  output logic [255:0] rsp_data,
  output logic         rsp_err,
  output logic         rsp_last,
  input  logic         rsp_ready,

  // eDRAM command and write data
  output logic         edram_cmd_valid,
  output logic         edram_cmd_write,
  output logic [12:0]  edram_cmd_addr,
  output logic         edram_cmd_phase,
  output logic [279:0] edram_wr_data,

  // eDRAM read data
  input  logic         edram_rd_valid,
  input  logic [279:0] edram_rd_data,

  // AHB-Lite
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

`ifdef FINAL_REVISION
  localparam bit FINAL_REVISION = 1'b1;
`else
  localparam bit FINAL_REVISION = 1'b0;
`endif

  // The chains are stitched after synthesis, which connects these outputs.
  assign scan_out = 16'd0;

  // Core reset: req_ready and rsp_valid fall at the first edge that sees the
  // request, and the core logic is held from the next edge.
  logic reset_request;
  logic reset;

  reset_sync core_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .reset_request (reset_request)
  );

  always_ff @(posedge clk) begin
    reset <= reset_request;
  end

  // Init walk: 256 cycles over the tag and PLRU macros, then the weak-line
  // table, which the walker's own reset empties
  logic [8:0] init_count;
  logic       init_done;
  logic       array_phase;
  logic       init_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      init_count <= 9'd0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_count <= init_count + 9'd1;
      if (init_count == 9'd319)
        init_done <= 1'b1;
    end
  end

  assign init_write = !reset && !init_done && !init_count[8];

  // Configuration and counters
  logic            scrub_enable;
  logic            scrub_engine_enable;
  logic [15:0]     scrub_rate;
  logic            tag_inject_armed;
  logic [30:0]     tag_inject_mask;
  logic            tag_inject_done;
  logic            line_inject_armed;
  logic [3:0]      line_inject_enable;
  logic [3:0][9:0] line_inject_position;
  logic            line_inject_update;
  logic            line_inject_done;
  logic            count_corrected_line;
  logic [2:0]      count_corrected_bits;
  logic            count_uncorrectable_line;
  logic [12:0]     uncorrectable_index;
  logic            count_tag_correction;
  logic            count_tag_uncorrectable;

  ahb_bridge #(
    .FINAL_REVISION (FINAL_REVISION)
  ) registers (
    .hclk                     (hclk),
    .hresetn                  (hresetn),
    .ahb_hsel                 (ahb_hsel),
    .ahb_haddr                (ahb_haddr),
    .ahb_htrans               (ahb_htrans),
    .ahb_hwrite               (ahb_hwrite),
    .ahb_hsize                (ahb_hsize),
    .ahb_hwdata               (ahb_hwdata),
    .ahb_hready               (ahb_hready),
    .ahb_hrdata               (ahb_hrdata),
    .ahb_hreadyout            (ahb_hreadyout),
    .ahb_hresp                (ahb_hresp),
    .clk                      (clk),
    .reset                    (reset),
    .scan_en                  (scan_en),
    .core_ready               (init_done),
    .scrub_enable             (scrub_enable),
    .scrub_engine_enable      (scrub_engine_enable),
    .scrub_rate               (scrub_rate),
    .tag_inject_armed         (tag_inject_armed),
    .tag_inject_mask          (tag_inject_mask),
    .tag_inject_done          (tag_inject_done),
    .line_inject_armed        (line_inject_armed),
    .line_inject_enable       (line_inject_enable),
    .line_inject_position     (line_inject_position),
    .line_inject_update       (line_inject_update),
    .line_inject_done         (line_inject_done),
    .count_corrected_line     (count_corrected_line),
    .count_corrected_bits     (count_corrected_bits),
    .count_uncorrectable_line (count_uncorrectable_line),
    .uncorrectable_index      (uncorrectable_index),
    .count_tag_correction     (count_tag_correction),
    .count_tag_uncorrectable  (count_tag_uncorrectable),
    .init_done                (init_done)
  );

  // Signals between the units
  logic              message_valid;
  logic [1:0]        message_opcode;
  logic [7:0]        message_id;
  logic [31:0]       message_line;
  logic [255:0]      message_low;
  logic [255:0]      message_high;
  logic              port_line_free;

  logic [31:0]       compare_line;
  logic [7:0]        compare_id;
  logic              miss_queue_line_match;
  logic [3:0]        miss_queue_tail_index;
  logic              miss_queue_fill_match;
  logic [3:0]        miss_queue_fill_index;
  logic [2:0]        miss_queue_fill_way;
  logic              miss_queue_free_valid;
  logic [3:0]        miss_queue_free_index;
  logic [2:0]        miss_queue_tail_way;
  logic [7:0]        miss_queue_reserved;
  logic              miss_queue_replay_stall;

  logic              decision_valid;
  logic [1:0]        decision_kind;
  logic              decision_replay;
  logic [3:0]        decision_entry;
  logic [7:0]        decision_id;
  logic [31:0]       decision_line;
  logic              command_valid;
  logic              command_write;
  logic [12:0]       command_index;
  logic [1:0]        command_purpose;
  logic [2:0]        command_wb_slot;
  logic              second_write;
  logic              response_valid;
  logic [2:0]        response_kind;
  logic              response_err;
  logic              response_wb;
  logic              eviction_ahead;
  logic              wb_allocate;
  logic [2:0]        wb_slot;
  logic [31:0]       wb_line;
  logic              miss_queue_allocate_pending;
  logic              miss_queue_allocate_waiting;
  logic [3:0]        miss_queue_target;
  logic [3:0]        miss_queue_link;
  logic [2:0]        miss_queue_way;
  logic              miss_queue_fill;
  logic [3:0]        miss_queue_fill_entry;
  logic              miss_queue_replay_done;
  logic              miss_queue_replay_again;
  logic              line_write;
  logic              line_park;
  logic              line_fill_response;
  logic              line_release;
  logic              scrub_skip;

  logic              replay_valid;
  logic [3:0]        replay_entry;
  logic              replay_write;
  logic [7:0]        replay_id;
  logic [31:0]       replay_line;
  logic              replay_loaded;

  logic              wb_free_valid;
  logic [2:0]        wb_free_index;
  logic              read_free_valid;
  logic [2:0]        read_free_index;
  logic              read_free_two;
  logic [15:0]       slot_busy;
  logic [15:0][1:0]  slot_state;
  logic [15:0][1:0]  slot_purpose;
  logic [15:0]       slot_err;
  logic [15:0]       slot_deferred;
  logic [15:0]       slot_response_done;
  logic [15:0]       slot_superseded;
  logic [15:0][31:0] slot_line;
  logic [15:0][7:0]  slot_id;
  logic [15:0][12:0] slot_index;
  logic              rewrite_valid;
  logic [3:0]        rewrite_slot;

  logic              read_allocate;
  logic [2:0]        read_slot;
  logic [1:0]        read_purpose;
  logic [12:0]       read_index;
  logic [31:0]       read_line;
  logic [7:0]        read_id;
  logic              demand_issue;
  logic              write_issue;
  logic              rewrite_issue;
  logic              rewrite_drop;
  logic              backlog;
  logic              backlog_deep;
  logic              return_head_valid;
  logic [3:0]        return_head_slot;
  logic              return_pop;

  logic              line_ready;
  logic              rewrite_taken;
  logic              rewrite_ready;
  logic [12:0]       rewrite_index;
  logic              rewrite_superseded;
  logic              rewrite_finished;
  logic [3:0]        rewrite_finished_slot;
  logic              copy_request;
  logic [3:0]        copy_slot;
  logic              copy_beat;
  logic [255:0]      copy_data;
  logic              copy_grant;
  logic              park_done;
  logic [3:0]        park_entry;
  logic              load_request;
  logic [4:0]        load_slot;
  logic              load_beat;
  logic              load_grant;
  logic [511:0]      held_line;

  logic              early_valid;
  logic              early_first;
  logic [3:0]        early_slot;
  logic              line_valid;
  logic              line_first;
  logic [3:0]        line_slot;
  logic [1:0]        line_purpose;
  logic [255:0]      line_data;
  logic              line_clean;
  logic [7:0]        line_clean_copy;
  logic              bypass;
  logic              late_valid;
  logic              late_first;
  logic [255:0]      late_data;
  logic              land_valid;
  logic [3:0]        land_slot;
  logic              land_beat;
  logic              returned;
  logic              returned_clean;
  logic              syndrome_push;
  logic [40:0]       syndrome;

  logic              patch_request;
  logic [3:0]        patch_slot;
  logic [3:0]        patch_position_valid;
  logic [3:0][9:0]   patch_position;
  logic              patch_done;
  logic              patch_uncorrectable;
  logic              patch_rewrite;
  logic              correction_busy;
  logic [3:0]        result_slot;
  logic [2:0]        result_errors;

  logic              readout_blocked;
  logic              output_hold;
  logic              readout_start;
  logic [4:0]        readout_slot;
  logic [255:0]      buffer_data;
  logic              response_room;
  logic              response_behind;
  logic              response_landed;
  logic              deferred;
  logic [3:0]        deferred_slot;
  logic              response_done;
  logic [3:0]        response_done_slot;
  logic              fill_done;
  logic [3:0]        fill_entry;

  logic              scrub_valid;
  logic              scrub_ready;
  logic [12:0]       scrub_index;
  logic              scrub_revisit;
  logic              scrub_result_valid;
  logic [12:0]       scrub_result_index;
  logic              scrub_result_revisit;
  logic [2:0]        scrub_result_errors;
  logic              scrub_result_read;

  // Scrub engine path of the final revision, and the base connections it takes over
  logic              scrub_hold;
  logic [7:0]        engine_line_copy;
  logic              scrub_engine_result;
  logic [2:0]        scrub_engine_errors;
  logic              queue_push;
  logic              slot_returned_clean;
  logic              return_early_valid;
  logic              return_line_valid;
  logic              buffer_land_valid;
  logic              buffer_load_request;
  logic              line_rewrite_valid;
  logic [12:0]       line_rewrite_index;
  logic              line_rewrite_superseded;
  logic              line_load_grant;
  logic [255:0]      line_load_data;
  logic              slot_rewrite_taken;
  logic              slot_rewrite_finished;
  logic              demand_corrected_line;
  logic [2:0]        demand_corrected_bits;
  logic              demand_uncorrectable_line;
  logic              rewrite_waiting;

  // These two and their connections are built under the define alone. A name
  // added to the base's branch, even as a plain alias, reorders the base's
  // synthesis and changes its netlist.
`ifdef FINAL_REVISION
  logic              scrub_waiting;
  logic              slot_returned_done;
`endif

  // Admission: one message a lookup cycle. A message already taken from the
  // ring goes first, then a replay, then scrub, and req_ready stays low while
  // a replay or scrub waits, so the port empties and they get the next slot.
  // It also stays low while the response port is behind and from a lookup
  // that may evict a dirty line. These hold the ring, not admission, so a
  // READ already taken keeps its command bound.
  // A line with errors stops admission in the cycle after its zero flag is
  // registered. Each copy of the flag gates its own group of enables, so no
  // single flag drives them all.
  logic       scrub_busy;
  logic       slot_used;
  logic       slot_kept;
  logic       queue_hold;
  logic       lookup_open;
  logic       replay_eligible;
  logic       scrub_eligible;
  logic       port_eligible;
  logic       choose_replay;
  logic       choose_scrub;
  logic       choose_port;
  logic [7:0] errored_line;
  logic [6:0] admit;

  // The lookup slot after a WRITE is kept empty, so that a second eDRAM
  // command (the write behind a dirty victim's read) issues in it instead of
  // delaying the commands of the READs behind. One queued command that will
  // go out in an empty slot just before does not hold admission.
  assign queue_hold = backlog_deep || (backlog && slot_used);
  assign lookup_open = init_done && array_phase && !queue_hold && !slot_kept && !rewrite_waiting && !correction_busy;
  assign replay_eligible = replay_valid && (!replay_write || (replay_loaded && read_free_two)) && response_room && !response_behind;
  assign scrub_eligible = scrub_valid && !scrub_busy && !scrub_hold;
  assign port_eligible = message_valid && response_room && ((message_opcode == KIND_READ) || (port_line_free && read_free_two));
  assign choose_port = port_eligible;
  assign choose_replay = !port_eligible && replay_eligible;
  assign choose_scrub = !port_eligible && !replay_eligible && scrub_eligible;

  always_comb begin
    for (int k = 0; k < 8; k++)
      errored_line[k] = !line_clean_copy[k] && !engine_line_copy[k];
    for (int k = 0; k < 7; k++)
      admit[k] = lookup_open && !errored_line[k] && (choose_replay || choose_scrub || choose_port);
  end

  // Message admitted
  logic [1:0]  admit_kind;
  logic [7:0]  admit_id;
  logic [31:0] admit_line;
  logic [2:0]  admit_way;

  always_comb begin
    if (choose_replay) begin
      admit_kind = replay_write ? KIND_WRITE : KIND_READ;
      admit_id = replay_id;
      admit_line = replay_line;
      admit_way = 3'd0;
    end else if (choose_scrub) begin
      admit_kind = KIND_SCRUB;
      admit_id = 8'd0;
      admit_line = {22'd0, scrub_index[9:0]};
      admit_way = scrub_index[12:10];
    end else begin
      admit_kind = message_opcode;
      admit_id = message_id;
      admit_line = message_line;
      admit_way = 3'd0;
    end
  end

  // Slot use, for the next admission
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_used <= 1'b0;
      slot_kept <= 1'b0;
    end else if (array_phase) begin
      slot_used <= admit[6];
      slot_kept <= admit[6] && (admit_kind == KIND_WRITE);
    end
  end

  // A replay holds req_ready from its admission until the next replay of its
  // chain is offered, so that no newer request is decided between two
  // replays of one chain.
  logic [3:0] replay_flight;

  always_ff @(posedge clk) begin
    if (reset)
      replay_flight <= 4'd0;
    else
      replay_flight <= {replay_flight[2:0], admit[3] && choose_replay};
  end

  // Request port
  request_port port (
    .clk            (clk),
    .reset          (reset),
    .reset_request  (reset_request),
    .scan_en        (scan_en),
`ifdef FINAL_REVISION
    .accept_enable  (init_done && !correction_busy && !errored_line[7] && !queue_hold && !rewrite_waiting && !replay_valid && (replay_flight == 4'd0) && !scrub_waiting && !response_behind && !eviction_ahead),
`else
    .accept_enable  (init_done && !correction_busy && !errored_line[7] && !queue_hold && !rewrite_waiting && !replay_valid && (replay_flight == 4'd0) && !scrub_eligible && !response_behind && !eviction_ahead),
`endif
    .req_valid      (req_valid),
    .req_opcode     (req_opcode),
    .req_id         (req_id),
    .req_addr       (req_addr),
    .req_data       (req_data),
    .req_last       (req_last),
    .req_ready      (req_ready),
    .message_valid  (message_valid),
    .message_opcode (message_opcode),
    .message_id     (message_id),
    .message_line   (message_line),
    .message_low    (message_low),
    .message_high   (message_high),
    .admit          (admit[1] && choose_port)
  );

  // Tag pipeline
  tag_pipeline tags (
    .clk                         (clk),
    .reset                       (reset),
    .scan_en                     (scan_en),
    .phase                       (array_phase),
    .init_write                  (init_write),
    .init_address                (init_count[7:0]),
    .admit_valid                 (admit[0]),
    .admit_kind                  (admit_kind),
    .admit_replay                (choose_replay),
    .admit_entry                 (replay_entry),
    .admit_id                    (admit_id),
    .admit_line                  (admit_line),
    .admit_way                   (admit_way),
    .compare_line                (compare_line),
    .compare_id                  (compare_id),
    .miss_queue_line_match       (miss_queue_line_match),
    .miss_queue_tail_index       (miss_queue_tail_index),
    .miss_queue_fill_match       (miss_queue_fill_match),
    .miss_queue_fill_index       (miss_queue_fill_index),
    .miss_queue_fill_way         (miss_queue_fill_way),
    .miss_queue_tail_way         (miss_queue_tail_way),
    .miss_queue_reserved         (miss_queue_reserved),
    .miss_queue_free_valid       (miss_queue_free_valid),
    .miss_queue_free_index       (miss_queue_free_index),
    .wb_free_valid               (wb_free_valid),
    .wb_free_index               (wb_free_index),
    .tag_inject_armed            (tag_inject_armed),
    .tag_inject_mask             (tag_inject_mask),
    .tag_inject_done             (tag_inject_done),
    .decision_valid              (decision_valid),
    .decision_kind               (decision_kind),
    .decision_replay             (decision_replay),
    .decision_entry              (decision_entry),
    .decision_id                 (decision_id),
    .decision_line               (decision_line),
    .command_valid               (command_valid),
    .command_write               (command_write),
    .command_index               (command_index),
    .command_purpose             (command_purpose),
    .command_wb_slot             (command_wb_slot),
    .second_write                (second_write),
    .response_valid              (response_valid),
    .response_kind               (response_kind),
    .response_err                (response_err),
    .response_wb                 (response_wb),
    .eviction_ahead              (eviction_ahead),
    .wb_allocate                 (wb_allocate),
    .wb_slot                     (wb_slot),
    .wb_line                     (wb_line),
    .miss_queue_allocate_pending (miss_queue_allocate_pending),
    .miss_queue_allocate_waiting (miss_queue_allocate_waiting),
    .miss_queue_target           (miss_queue_target),
    .miss_queue_link             (miss_queue_link),
    .miss_queue_way              (miss_queue_way),
    .miss_queue_fill             (miss_queue_fill),
    .miss_queue_fill_entry       (miss_queue_fill_entry),
    .miss_queue_replay_done      (miss_queue_replay_done),
    .miss_queue_replay_again     (miss_queue_replay_again),
    .miss_queue_replay_stall     (miss_queue_replay_stall),
    .line_write                  (line_write),
    .line_park                   (line_park),
    .line_fill_response          (line_fill_response),
    .line_release                (line_release),
    .scrub_skip                  (scrub_skip),
    .count_tag_correction        (count_tag_correction),
    .count_tag_uncorrectable     (count_tag_uncorrectable)
  );

  // Miss queue
  miss_queue misses (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .compare_line        (compare_line),
    .compare_id          (compare_id),
    .line_match          (miss_queue_line_match),
    .tail_index          (miss_queue_tail_index),
    .fill_match          (miss_queue_fill_match),
    .fill_index          (miss_queue_fill_index),
    .fill_way            (miss_queue_fill_way),
    .free_valid          (miss_queue_free_valid),
    .free_index          (miss_queue_free_index),
    .tail_way            (miss_queue_tail_way),
    .reserved_ways       (miss_queue_reserved),
    .decision_kind       (decision_kind),
    .decision_id         (decision_id),
    .decision_line       (decision_line),
    .decision_replay     (decision_replay),
    .decision_entry      (decision_entry),
    .allocate_pending    (miss_queue_allocate_pending),
    .allocate_waiting    (miss_queue_allocate_waiting),
    .target              (miss_queue_target),
    .link                (miss_queue_link),
    .way                 (miss_queue_way),
    .fill                (miss_queue_fill),
    .fill_entry          (miss_queue_fill_entry),
    .replay_done         (miss_queue_replay_done),
    .replay_again        (miss_queue_replay_again),
    .replay_stall        (miss_queue_replay_stall),
    .park_done           (park_done),
    .park_entry          (park_entry),
    .fill_response_done  (fill_done),
    .fill_response_entry (fill_entry),
    .replay_valid        (replay_valid),
    .replay_entry        (replay_entry),
    .replay_write        (replay_write),
    .replay_id           (replay_id),
    .replay_line         (replay_line),
    .replay_admit        (admit[3] && choose_replay)
  );

  // eDRAM scheduler
  edram_scheduler scheduler (
    .clk                (clk),
    .reset              (reset),
    .reset_request      (reset_request),
    .scan_en            (scan_en),
    .edram_cmd_valid    (edram_cmd_valid),
    .edram_cmd_write    (edram_cmd_write),
    .edram_cmd_addr     (edram_cmd_addr),
    .edram_cmd_phase    (edram_cmd_phase),
    .array_phase        (array_phase),
    .command_valid      (command_valid),
    .command_write      (command_write),
    .command_index      (command_index),
    .command_purpose    (command_purpose),
    .command_wb_slot    (command_wb_slot),
    .second_write       (second_write),
    .command_id         (decision_id),
    .command_line       (decision_line),
    .read_free_valid    (read_free_valid && !response_landed),
    .read_free_index    (read_free_index),
    .line_ready         (line_ready),
    .rewrite_ready      (rewrite_ready),
    .rewrite_index      (rewrite_index),
    .rewrite_superseded (rewrite_superseded),
    .read_allocate      (read_allocate),
    .read_slot          (read_slot),
    .read_purpose       (read_purpose),
    .read_index         (read_index),
    .read_line          (read_line),
    .read_id            (read_id),
    .demand_issue       (demand_issue),
    .write_issue        (write_issue),
    .rewrite_issue      (rewrite_issue),
    .rewrite_drop       (rewrite_drop),
    .backlog            (backlog),
    .backlog_deep       (backlog_deep),
    .return_head_valid  (return_head_valid),
    .return_head_slot   (return_head_slot),
    .return_pop         (return_pop)
  );

  // Write path. Expressions with package constants are kept out of port
  // connections, which Icarus evaluates as unknown in the four-state check.
  logic port_line_admit;

  assign port_line_admit = admit[2] && choose_port && (message_opcode != KIND_READ);

  write_path writer (
    .clk                    (clk),
    .reset                  (reset),
    .scan_en                (scan_en),
    .port_line_free         (port_line_free),
    .port_admit             (port_line_admit),
    .port_low               (message_low),
    .port_high              (message_high),
    .replay_valid           (replay_valid),
    .replay_write           (replay_write),
    .replay_entry           (replay_entry),
    .replay_loaded          (replay_loaded),
    .replay_admit           (admit[2] && choose_replay),
    .rewrite_valid          (line_rewrite_valid),
    .rewrite_slot           (rewrite_slot),
    .rewrite_taken          (rewrite_taken),
    .rewrite_ready          (rewrite_ready),
    .rewrite_index          (line_rewrite_index),
    .slot_index             (slot_index),
    .slot_superseded        (slot_superseded),
    .rewrite_superseded     (line_rewrite_superseded),
    .rewrite_finished       (rewrite_finished),
    .rewrite_finished_slot  (rewrite_finished_slot),
    .decision_write         (line_write),
    .decision_park          (line_park),
    .decision_park_entry    (miss_queue_target),
    .decision_fill_response (line_fill_response),
    .decision_release       (line_release),
    .copy_request           (copy_request),
    .copy_slot              (copy_slot),
    .copy_beat              (copy_beat),
    .copy_data              (copy_data),
    .copy_grant             (copy_grant),
    .park_done              (park_done),
    .park_entry             (park_entry),
    .load_request           (load_request),
    .load_slot              (load_slot),
    .load_beat              (load_beat),
    .load_grant             (line_load_grant),
    .buffer_data            (line_load_data),
    .line_data              (held_line),
    .fill_response_done     (fill_done),
    .line_ready             (line_ready),
    .write_issue            (write_issue),
    .rewrite_issue          (rewrite_issue),
    .rewrite_drop           (rewrite_drop),
    .edram_wr_data          (edram_wr_data),
    .line_inject_armed      (line_inject_armed),
    .line_inject_enable     (line_inject_enable),
    .line_inject_position   (line_inject_position),
    .line_inject_update     (line_inject_update),
    .line_inject_done       (line_inject_done)
  );

  // Read return
  read_return returns (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .active            (init_done),
    .edram_rd_valid    (edram_rd_valid),
    .edram_rd_data     (edram_rd_data),
    .return_head_valid (return_head_valid),
    .return_head_slot  (return_head_slot),
    .return_pop        (return_pop),
    .slot_purpose      (slot_purpose),
    .early_valid       (early_valid),
    .early_first       (early_first),
    .early_slot        (early_slot),
    .line_valid        (line_valid),
    .line_first        (line_first),
    .line_slot         (line_slot),
    .line_purpose      (line_purpose),
    .line_data         (line_data),
    .line_clean        (line_clean),
    .line_clean_copy   (line_clean_copy),
    .bypass            (bypass),
    .late_valid        (late_valid),
    .late_first        (late_first),
    .late_data         (late_data),
    .land_valid        (land_valid),
    .land_slot         (land_slot),
    .land_beat         (land_beat),
    .returned          (returned),
    .returned_clean    (returned_clean),
    .syndrome_push     (syndrome_push),
    .syndrome          (syndrome)
  );

  // Return slots, with the line index of each write issued for the rewrite checks
  logic [12:0] edram_write_index;

  assign edram_write_index = rewrite_issue ? rewrite_index : read_index;

  return_slots slots (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .victim_allocate       (wb_allocate),
    .victim_slot           (wb_slot),
    .victim_index          (command_index),
    .victim_line           (wb_line),
    .victim_id             (decision_id),
    .read_allocate         (read_allocate),
    .read_slot             (read_slot),
    .read_purpose          (read_purpose),
    .read_index            (read_index),
    .read_line             (read_line),
    .read_id               (read_id),
    .returned              (returned),
    .returned_slot         (line_slot),
    .returned_clean        (slot_returned_clean),
`ifdef FINAL_REVISION
    .returned_bypass       (slot_returned_done),
`else
    .returned_bypass       (bypass),
`endif
    .patched               (patch_done),
    .patched_slot          (patch_slot),
    .patched_uncorrectable (patch_uncorrectable),
    .patched_rewrite       (patch_rewrite),
    .deferred              (deferred),
    .deferred_slot         (deferred_slot),
    .response_done         (response_done),
    .response_done_slot    (response_done_slot),
    .rewrite_taken         (slot_rewrite_taken),
    .rewrite_taken_slot    (rewrite_slot),
    .rewrite_finished      (slot_rewrite_finished),
    .rewrite_finished_slot (rewrite_finished_slot),
    .write_issued          (write_issue || rewrite_issue),
    .write_index           (edram_write_index),
    .wb_free_valid         (wb_free_valid),
    .wb_free_index         (wb_free_index),
    .read_free_valid       (read_free_valid),
    .read_free_index       (read_free_index),
    .read_free_two         (read_free_two),
    .slot_busy             (slot_busy),
    .slot_state            (slot_state),
    .slot_purpose          (slot_purpose),
    .slot_err              (slot_err),
    .slot_deferred         (slot_deferred),
    .slot_response_done    (slot_response_done),
    .slot_superseded       (slot_superseded),
    .slot_line             (slot_line),
    .slot_id               (slot_id),
    .slot_index            (slot_index),
    .rewrite_valid         (rewrite_valid),
    .rewrite_slot          (rewrite_slot)
  );

  // Fill and writeback buffer
  line_buffer buffer (
    .clk                  (clk),
    .reset                (reset),
    .line_present         (return_line_valid),
    .land_valid           (buffer_land_valid),
    .land_slot            (land_slot),
    .land_beat            (land_beat),
    .land_data            (line_data),
    .readout_start        (readout_start),
    .readout_slot         (readout_slot),
    .readout_blocked      (readout_blocked),
    .output_hold          (output_hold),
    .copy_request         (copy_request),
    .copy_slot            (copy_slot),
    .copy_beat            (copy_beat),
    .copy_data            (copy_data),
    .copy_grant           (copy_grant),
    .load_request         (buffer_load_request),
    .load_slot            (load_slot),
    .load_beat            (load_beat),
    .load_grant           (load_grant),
    .patch_request        (patch_request),
    .patch_slot           (patch_slot),
    .patch_position_valid (patch_position_valid),
    .patch_position       (patch_position),
    .patch_done           (patch_done),
    .read_data            (buffer_data)
  );

  // Correction
  correction_queue #(
    .CHIEN_POSITIONS (CHIEN_POSITIONS)
  ) corrections (
    .clk                      (clk),
    .reset                    (reset),
    .scan_en                  (scan_en),
    .push                     (queue_push),
    .push_slot                (line_slot),
    .push_syndrome            (syndrome),
    .patch_request            (patch_request),
    .patch_slot               (patch_slot),
    .patch_position_valid     (patch_position_valid),
    .patch_position           (patch_position),
    .patch_done               (patch_done),
    .patch_uncorrectable      (patch_uncorrectable),
    .patch_rewrite            (patch_rewrite),
    .busy                     (correction_busy),
    .count_corrected_line     (demand_corrected_line),
    .count_corrected_bits     (demand_corrected_bits),
    .count_uncorrectable_line (demand_uncorrectable_line),
    .result_slot              (result_slot),
    .result_errors            (result_errors)
  );

  // Response port
  logic response_decided;

  assign response_decided = decision_valid && (decision_kind != KIND_SCRUB);

  response_port responses (
    .clk                (clk),
    .reset              (reset),
    .reset_request      (reset_request),
    .scan_en            (scan_en),
    .rsp_valid          (rsp_valid),
    .rsp_opcode         (rsp_opcode),
    .rsp_id             (rsp_id),
    .rsp_addr           (rsp_addr),
    .rsp_data           (rsp_data),
    .rsp_err            (rsp_err),
    .rsp_last           (rsp_last),
    .rsp_ready          (rsp_ready),
    .reserve            (admit[5] && !choose_scrub),
    .decision_done      (response_decided),
    .room               (response_room),
    .behind             (response_behind),
    .landed_waiting     (response_landed),
    .push               (response_valid),
    .push_kind          (response_kind),
    .push_err           (response_err),
    .push_wb            (response_wb),
    .push_wb_slot       (wb_slot),
    .push_id            (decision_id),
    .push_line          (decision_line),
    .push_entry         (miss_queue_fill_entry),
    .demand_issue       (demand_issue),
    .demand_slot        (read_slot),
    .early_valid        (return_early_valid),
    .early_first        (early_first),
    .early_slot         (early_slot),
    .line_valid         (return_line_valid),
    .line_first         (line_first),
    .line_slot          (line_slot),
    .line_data          (line_data),
    .line_clean         (line_clean),
    .bypass             (bypass),
    .late_valid         (late_valid),
    .late_first         (late_first),
    .late_data          (late_data),
    .slot_busy          (slot_busy),
    .slot_state         (slot_state),
    .slot_err           (slot_err),
    .slot_deferred      (slot_deferred),
    .slot_response_done (slot_response_done),
    .slot_line          (slot_line),
    .slot_id            (slot_id),
    .deferred           (deferred),
    .deferred_slot      (deferred_slot),
    .response_done      (response_done),
    .response_done_slot (response_done_slot),
    .readout_blocked    (readout_blocked),
    .output_hold        (output_hold),
    .readout_start      (readout_start),
    .readout_slot       (readout_slot),
    .read_data          (buffer_data),
    .fill_data          (held_line),
    .fill_done          (fill_done),
    .fill_entry         (fill_entry)
  );

  // Scrub: one request in flight at a time, so its results never meet
  logic [12:0] scrub_held_index;
  logic        scrub_held_revisit;
  logic        scrub_returned_clean;
  logic        scrub_patched;

  // The walker sees the admission a cycle late, which keeps its table out of
  // the admission path. scrub_busy is set at once, so nothing is issued twice.
  logic scrub_taken;

  always_ff @(posedge clk) begin
    if (reset)
      scrub_taken <= 1'b0;
    else
      scrub_taken <= admit[4] && choose_scrub;
  end

  assign scrub_ready = scrub_taken;
  assign scrub_returned_clean = returned && returned_clean && (line_purpose == PURPOSE_SCRUB);
  assign scrub_patched = patch_done && (slot_purpose[patch_slot] == PURPOSE_SCRUB);

  always_ff @(posedge clk) begin
    if (reset) begin
      scrub_busy <= 1'b0;
      scrub_result_valid <= 1'b0;
    end else begin
      if (admit[6] && choose_scrub)
        scrub_busy <= 1'b1;
      else if (scrub_result_valid)
        scrub_busy <= 1'b0;
      scrub_result_valid <= (decision_valid && scrub_skip) || scrub_returned_clean || scrub_patched || scrub_engine_result;
    end
  end

  always_ff @(posedge clk) begin
    if (admit[6] && choose_scrub) begin
      scrub_held_index <= scrub_index;
      scrub_held_revisit <= scrub_revisit;
    end
    scrub_result_read <= !scrub_skip;
    scrub_result_errors <= scrub_engine_result ? scrub_engine_errors : scrub_patched ? result_errors : 3'd0;
  end

  assign scrub_result_index = scrub_held_index;
  assign scrub_result_revisit = scrub_held_revisit;

  scrub_walker walker (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .scrub_enable   (scrub_enable),
    .scrub_rate     (scrub_rate),
    .scrub_valid    (scrub_valid),
    .scrub_ready    (scrub_ready),
    .scrub_index    (scrub_index),
    .scrub_revisit  (scrub_revisit),
    .result_valid   (scrub_result_valid),
    .result_index   (scrub_result_index),
    .result_revisit (scrub_result_revisit),
    .result_errors  (scrub_result_errors),
    .result_read    (scrub_result_read)
  );

  // Scrub engine (final revision). With the engine enabled, a scrub line with
  // errors is corrected in the scrub buffer and never lands, queues or stalls.
  if (FINAL_REVISION) begin : scrub_engine
    logic engine_early;
    logic engine_line;
    logic demand_taken;
    logic rewrite_request;
    logic rewrite_owned;
    logic [12:0] engine_index;
    logic engine_superseded;
    logic engine_corrected_line;
    logic [2:0] engine_corrected_bits;
    logic engine_uncorrectable_line;

    assign demand_taken = demand_corrected_line || demand_uncorrectable_line;

    scrub_corrector #(
      .CHIEN_POSITIONS (16)
    ) corrector (
      .clk                      (clk),
      .reset                    (reset),
      .scan_en                  (scan_en),
      .engine_enable            (scrub_engine_enable),
      .read_allocate            (read_allocate),
      .read_purpose             (read_purpose),
      .read_index               (read_index),
      .write_issued             (write_issue || rewrite_issue),
      .write_index              (edram_write_index),
      .early_valid              (early_valid),
      .early_slot               (early_slot),
      .slot_purpose             (slot_purpose),
      .syndrome_push            (syndrome_push),
      .syndrome                 (syndrome),
      .line_data                (line_data),
      .engine_early             (engine_early),
      .engine_line              (engine_line),
      .engine_line_copy         (engine_line_copy),
      .busy                     (scrub_hold),
      .demand_taken             (demand_taken),
      .result_taken             (scrub_engine_result),
      .result_errors            (scrub_engine_errors),
      .count_corrected_line     (engine_corrected_line),
      .count_corrected_bits     (engine_corrected_bits),
      .count_uncorrectable_line (engine_uncorrectable_line),
      .line_index               (engine_index),
      .slot_rewrite_valid       (rewrite_valid),
      .rewrite_request          (rewrite_request),
      .rewrite_taken            (rewrite_taken),
      .rewrite_finished         (rewrite_finished),
      .rewrite_owned            (rewrite_owned),
      .rewrite_superseded       (engine_superseded),
      .load_request             (load_request),
      .load_beat                (load_beat),
      .buffer_grant             (load_grant),
      .load_grant               (line_load_grant),
      .buffer_data              (buffer_data),
      .load_data                (line_load_data)
    );

    // return path: the line gives its slot up and stays off the buffer port
    assign queue_push = syndrome_push && !engine_line;
    assign slot_returned_clean = returned_clean || engine_line;
    assign slot_returned_done = bypass || engine_line;
    assign return_early_valid = early_valid && !engine_early;
    assign return_line_valid = line_valid && !engine_line;
    assign buffer_land_valid = land_valid && !engine_line;

    // line register: slot rewrites first, then the scrub buffer
    assign line_rewrite_valid = rewrite_valid || rewrite_request;
    assign slot_rewrite_taken = rewrite_taken && rewrite_valid;
    assign slot_rewrite_finished = rewrite_finished && !rewrite_owned;
    assign rewrite_index = rewrite_owned ? engine_index : line_rewrite_index;
    assign rewrite_superseded = rewrite_owned ? engine_superseded : line_rewrite_superseded;
    assign buffer_load_request = load_request && !rewrite_owned;

    // Counters take one result a cycle. The scrub engine holds its result for
    // the cycle in which the demand corrector's is taken.
    assign count_corrected_line = demand_corrected_line || engine_corrected_line;
    assign count_corrected_bits = demand_taken ? demand_corrected_bits : engine_corrected_bits;
    assign count_uncorrectable_line = demand_uncorrectable_line || engine_uncorrectable_line;
    assign uncorrectable_index = demand_uncorrectable_line ? slot_index[result_slot] : engine_index;

    // An engine rewrite holds admission and req_ready for one lookup slot
    // only. That slot reaches the scheduler empty, so the rewrite issues
    // there. If a queued command takes it instead, the next lookup slot is
    // held again.
    logic rewrite_slot_kept;
    logic rewrite_issued;

    always_ff @(posedge clk) begin
      if (reset) begin
        rewrite_slot_kept <= 1'b0;
        rewrite_issued <= 1'b0;
      end else begin
        rewrite_issued <= rewrite_issue;
        if (array_phase)
          rewrite_slot_kept <= rewrite_owned && rewrite_waiting;
      end
    end

    assign rewrite_waiting = rewrite_ready && !(rewrite_owned && (rewrite_slot_kept || rewrite_issued));

    // With the engine enabled, a scrub request stops holding req_ready in the
    // cycle it is admitted, so the next lookup slot can take a READ. The
    // other conditions of its admission are terms of accept_enable already.
    logic scrub_admitted;

    assign scrub_admitted = scrub_engine_enable && array_phase && !slot_kept && !port_eligible;
    assign scrub_waiting = scrub_eligible && !scrub_admitted;
  end else begin : base_connections
    assign scrub_hold = 1'b0;
    assign engine_line_copy = '0;
    assign scrub_engine_result = 1'b0;
    assign scrub_engine_errors = 3'd0;
    assign queue_push = syndrome_push;
    assign slot_returned_clean = returned_clean;
    assign return_early_valid = early_valid;
    assign return_line_valid = line_valid;
    assign buffer_land_valid = land_valid;
    assign line_rewrite_valid = rewrite_valid;
    assign slot_rewrite_taken = rewrite_taken;
    assign slot_rewrite_finished = rewrite_finished;
    assign rewrite_index = line_rewrite_index;
    assign rewrite_superseded = line_rewrite_superseded;
    assign buffer_load_request = load_request;
    assign line_load_grant = load_grant;
    assign line_load_data = buffer_data;
    assign count_corrected_line = demand_corrected_line;
    assign count_corrected_bits = demand_corrected_bits;
    assign count_uncorrectable_line = demand_uncorrectable_line;
    assign uncorrectable_index = slot_index[result_slot];
    assign rewrite_waiting = rewrite_ready;
  end

endmodule
