// Tag pipeline: eight tag macros and the PLRU macro, read in the lookup cycle
// (edram_cmd_phase 1) and written from the update register in the other
// cycle. A message admitted at edge 0 has its set captured by the macros at
// edge 1, its words registered at edge 2, and SEC-DED, way compare and the
// miss-queue compare registered at edge 3. The decision is made in the cycle
// after edge 3, so the command register can be loaded at edge 4.
module tag_pipeline
  import bauska_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        phase,

  // init walk
  input  logic        init_write,
  input  logic [7:0]  init_address,

  // admission
  input  logic        admit_valid,
  input  logic [1:0]  admit_kind,
  input  logic        admit_replay,
  input  logic [3:0]  admit_entry,
  input  logic [7:0]  admit_id,
  input  logic [31:0] admit_line,
  input  logic [2:0]  admit_way,

  // miss-queue compare on the message at edge 2
  output logic [31:0] compare_line,
  output logic [7:0]  compare_id,
  input  logic        miss_queue_line_match,
  input  logic [3:0]  miss_queue_tail_index,
  input  logic        miss_queue_fill_match,
  input  logic [3:0]  miss_queue_fill_index,
  input  logic [2:0]  miss_queue_fill_way,
  input  logic [2:0]  miss_queue_tail_way,
  input  logic [7:0]  miss_queue_reserved,

  // free resources in the decision cycle
  input  logic        miss_queue_free_valid,
  input  logic [3:0]  miss_queue_free_index,
  input  logic        wb_free_valid,
  input  logic [2:0]  wb_free_index,

  // tag error injection
  input  logic        tag_inject_armed,
  input  logic [30:0] tag_inject_mask,
  output logic        tag_inject_done,

  // decision
  output logic        decision_valid,
  output logic [1:0]  decision_kind,
  output logic        decision_replay,
  output logic [3:0]  decision_entry,
  output logic [7:0]  decision_id,
  output logic [31:0] decision_line,

  output logic        command_valid,
  output logic        command_write,
  output logic [12:0] command_index,
  output logic [1:0]  command_purpose,
  output logic [2:0]  command_wb_slot,
  output logic        second_write,

  output logic        response_valid,
  output logic [2:0]  response_kind,
  output logic        response_err,
  output logic        response_wb,
  output logic        eviction_ahead,

  output logic        wb_allocate,
  output logic [2:0]  wb_slot,
  output logic [31:0] wb_line,

  output logic        miss_queue_allocate_pending,
  output logic        miss_queue_allocate_waiting,
  output logic [3:0]  miss_queue_target,
  output logic [3:0]  miss_queue_link,
  output logic [2:0]  miss_queue_way,
  output logic        miss_queue_fill,
  output logic [3:0]  miss_queue_fill_entry,
  output logic        miss_queue_replay_done,
  output logic        miss_queue_replay_again,
  output logic        miss_queue_replay_stall,

  output logic        line_write,
  output logic        line_park,
  output logic        line_fill_response,
  output logic        line_release,

  output logic        scrub_skip,

  output logic        count_tag_correction,
  output logic        count_tag_uncorrectable
);

  // Message being decided, seen by the stage 3 bypass of the next one
  logic               stage3_valid;
  logic [31:0]        stage3_line;

  // Update register
  logic               update_valid;
  logic               update_loaded;
  logic [7:0]         update_loaded_copy;
  logic [9:0]         update_set;
  logic [7:0][24:0]   update_data;
  logic [7:0]         update_inject;
  logic [5:0]         update_inject_syndrome;
  logic [7:0][30:0]   update_entry;
  logic [27:0]        update_plru;
  logic               update_tag_pending;
  logic               update_plru_pending;

  // The update register holds the data bits of the entries as a lookup would
  // read them, an injected error included. The check bits are added on the
  // way to the macros, which keeps the encoders out of the decision cycle.
  // The code is linear, so the injected entry is the encoding of its stored
  // data bits with a fixed pattern on the check bits: the mask's syndrome in
  // bits 29 to 25, and its parity over all six in bit 30. The mask then
  // never passes through an encoder on the way to the macros.
  logic [5:0] inject_check;

  assign inject_check = {^update_inject_syndrome, update_inject_syndrome[4:0]};

  for (genvar w = 0; w < 8; w++) begin : update_encoders
    logic [30:0] encoded;

    secded_encode encoder (
      .data  (update_data[w]),
      .entry (encoded)
    );

    assign update_entry[w] = update_inject[w] ? encoded ^ {inject_check, 25'd0} : encoded;
  end

  // Macros
  logic [7:0][127:0]  tag_read;
  logic [31:0]        plru_read;
  logic               tag_write_cycle;
  logic               plru_write_cycle;

  assign tag_write_cycle = !phase && update_tag_pending;
  assign plru_write_cycle = !phase && update_plru_pending;

  for (genvar m = 0; m < 8; m++) begin : tags
    logic         enable;
    logic [7:0]   address;
    logic [127:0] write_data;

    assign enable = init_write || (phase && admit_valid && (admit_line[9:8] == 2'(m / 2))) || (tag_write_cycle && (update_set[9:8] == 2'(m / 2)));
    assign address = init_write ? init_address : phase ? admit_line[7:0] : update_set[7:0];
    assign write_data = init_write ? 128'd0 : {4'd0, update_entry[4 * (m % 2) + 3], update_entry[4 * (m % 2) + 2], update_entry[4 * (m % 2) + 1], update_entry[4 * (m % 2)]};

    tag_ram macro (
      .clk        (clk),
      .enable     (enable),
      .write      (init_write || !phase),
      .address    (address),
      .write_data (write_data),
      .read_data  (tag_read[m])
    );
  end

  plru_ram plru (
    .clk        (clk),
    .enable     (init_write || (phase && admit_valid) || plru_write_cycle),
    .write      (init_write || !phase),
    .address    (init_write ? init_address : phase ? admit_line[7:0] : update_set[7:0]),
    .write_data (init_write ? 32'd0 : {4'd0, update_plru}),
    .read_data  (plru_read)
  );

  // Stage 1
  logic        stage1_valid;
  logic [1:0]  stage1_kind;
  logic        stage1_word_new;
  logic        stage1_word_old;
  logic        stage1_replay;
  logic [3:0]  stage1_entry;
  logic [7:0]  stage1_id;
  logic [31:0] stage1_line;
  logic [2:0]  stage1_way;
  logic        stage1_clock;

  always_ff @(posedge clk) begin
    if (reset)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= admit_valid;
  end

  clock_gate stage1_gate (
    .clk         (clk),
    .enable      (admit_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    stage1_word_new <= stage3_valid && (stage3_line[7:0] == admit_line[7:0]);
    stage1_word_old <= update_valid && (update_set[7:0] == admit_line[7:0]);
    stage1_kind <= admit_kind;
    stage1_replay <= admit_replay;
    stage1_entry <= admit_entry;
    stage1_id <= admit_id;
    stage1_line <= admit_line;
    stage1_way <= admit_way;
  end

  // The bank and the update register bypass are chosen by a copy of their
  // selects for each way, because a single select would fan out to all 248
  // entry bits behind the macros. Each copy is kept, or synthesis would
  // merge them back into one.
  logic [7:0][3:0] stage1_bank;
  logic [7:0]      stage1_set_new;
  logic [7:0]      stage1_set_old;

  for (genvar w = 0; w < 8; w++) begin : stage1_selects
    (* keep *)
    always_ff @(posedge stage1_clock) begin
      stage1_bank[w] <= 4'b0001 << admit_line[9:8];
      stage1_set_new[w] <= stage3_valid && (stage3_line[9:0] == admit_line[9:0]);
      stage1_set_old[w] <= update_valid && (update_set == admit_line[9:0]);
    end
  end

  // Stage 2: words beside the macros with their syndromes, or the update
  // register when it holds the same set. The syndrome of a codeword with an
  // error pattern added is the syndrome of the pattern, so the update register
  // needs no tree of its own, and its choice is a flop like the one at stage 3.
  // The west banks (0 and 1) and the east banks (2 and 3) stand at opposite
  // ends of the block, so each side has its own trees and syndrome registers
  // next to its macros. The side not selected reads as zero, whose syndrome is
  // zero, so the two registered sides are simply ORed at stage 3.
  logic [7:0][30:0] read_entry;
  logic [7:0][5:0]  read_west_syndrome;
  logic [7:0][5:0]  read_east_syndrome;
  logic [7:0][5:0]  west_syndrome;
  logic [7:0][5:0]  east_syndrome;
  logic [7:0][5:0]  update_syndrome;
  logic [7:0][30:0] update_view;
  logic [7:0][30:0] west_entry;
  logic [7:0][30:0] east_entry;
  logic [7:0]       take_update;
  logic [27:0]      read_plru;
  logic             take_update_word;

  assign take_update_word = update_loaded ? stage1_word_new : stage1_word_old;

  for (genvar w = 0; w < 8; w++) begin : syndromes
    assign west_entry[w] = ({31{stage1_bank[w][0]}} & tag_read[w / 4][31 * (w % 4) +: 31]) | ({31{stage1_bank[w][1]}} & tag_read[2 + w / 4][31 * (w % 4) +: 31]);
    assign east_entry[w] = ({31{stage1_bank[w][2]}} & tag_read[4 + w / 4][31 * (w % 4) +: 31]) | ({31{stage1_bank[w][3]}} & tag_read[6 + w / 4][31 * (w % 4) +: 31]);

    secded_syndrome west_check (
      .entry    (west_entry[w]),
      .syndrome (west_syndrome[w])
    );

    secded_syndrome east_check (
      .entry    (east_entry[w]),
      .syndrome (east_syndrome[w])
    );

    assign update_view[w] = {6'd0, update_data[w]};
    assign update_syndrome[w] = update_inject[w] ? update_inject_syndrome : 6'd0;
    assign take_update[w] = update_loaded_copy[w] ? stage1_set_new[w] : stage1_set_old[w];
    assign read_entry[w] = take_update[w] ? update_view[w] : (west_entry[w] | east_entry[w]);
    assign read_west_syndrome[w] = take_update[w] ? update_syndrome[w] : west_syndrome[w];
    assign read_east_syndrome[w] = take_update[w] ? 6'd0 : east_syndrome[w];
  end

  assign read_plru = take_update_word ? update_plru : plru_read[27:0];

  logic             stage2_valid;
  logic [1:0]       stage2_kind;
  logic             stage2_replay;
  logic [3:0]       stage2_entry;
  logic [7:0]       stage2_id;
  logic [31:0]      stage2_line;
  logic [2:0]       stage2_way;
  logic [7:0][30:0] stage2_tag_entry;
  logic [7:0][5:0]  stage2_west_syndrome;
  logic [7:0][5:0]  stage2_east_syndrome;
  logic [27:0]      stage2_plru;
  logic             stage2_word_new;
  logic             stage2_word_old;
  logic             stage2_clock;

  always_ff @(posedge clk) begin
    if (reset)
      stage2_valid <= 1'b0;
    else
      stage2_valid <= stage1_valid;
  end

  clock_gate stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    stage2_kind <= stage1_kind;
    stage2_replay <= stage1_replay;
    stage2_entry <= stage1_entry;
    stage2_id <= stage1_id;
    stage2_line <= stage1_line;
    stage2_way <= stage1_way;
    stage2_tag_entry <= read_entry;
    stage2_west_syndrome <= read_west_syndrome;
    stage2_east_syndrome <= read_east_syndrome;
    stage2_plru <= read_plru;
    stage2_word_new <= stage3_valid && (stage3_line[7:0] == stage1_line[7:0]);
    stage2_word_old <= update_valid && (update_set[7:0] == stage1_line[7:0]);
  end

  logic [7:0] stage2_set_new;
  logic [7:0] stage2_set_old;

  for (genvar w = 0; w < 8; w++) begin : stage2_selects
    (* keep *)
    always_ff @(posedge stage2_clock) begin
      stage2_set_new[w] <= stage3_valid && (stage3_line[9:0] == stage1_line[9:0]);
      stage2_set_old[w] <= update_valid && (update_set == stage1_line[9:0]);
    end
  end

  assign compare_line = stage2_line;
  assign compare_id = stage2_id;

  // Stage 3: the update of the message just ahead is taken here, since it
  // was registered at the same edge as these words. Both possible set matches
  // are compared a cycle early, while that message is being decided, and the
  // choice between them is a flop that says whether the update register was
  // loaded at this edge.
  logic [7:0][30:0] check_entry;
  logic [7:0][5:0]  check_syndrome;
  logic [27:0]      check_plru;
  logic [7:0][24:0] corrected;
  logic [7:0]       single_error;
  logic [7:0]       double_error;
  logic [7:0]       hit;
  logic [7:0]       way_valid;
  logic [7:0]       way_invalid;
  logic [7:0]       way_pending;
  logic [7:0]       way_dirty;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      if (update_loaded_copy[w] ? stage2_set_new[w] : stage2_set_old[w]) begin
        check_entry[w] = update_view[w];
        check_syndrome[w] = update_syndrome[w];
      end else begin
        check_entry[w] = stage2_tag_entry[w];
        check_syndrome[w] = stage2_west_syndrome[w] | stage2_east_syndrome[w];
      end
    end
    if (update_loaded ? stage2_word_new : stage2_word_old)
      check_plru = update_plru;
    else
      check_plru = stage2_plru;
  end

  for (genvar w = 0; w < 8; w++) begin : decoders
    logic [24:0] value;

    secded_decode decoder (
      .entry        (check_entry[w]),
      .syndrome     (check_syndrome[w]),
      .data         (value),
      .single_error (single_error[w]),
      .double_error (double_error[w])
    );

    assign corrected[w] = value;
    assign way_valid[w] = !double_error[w] && ((value[24:22] == STATE_CLEAN) || (value[24:22] == STATE_DIRTY));
    assign way_invalid[w] = double_error[w] || (value[24:22] == STATE_INVALID);
    assign way_pending[w] = !double_error[w] && (value[24:22] == STATE_PENDING);
    assign way_dirty[w] = !double_error[w] && (value[24:22] == STATE_DIRTY);
    assign hit[w] = way_valid[w] && (value[21:0] == stage2_line[31:10]);
  end

  // Victim: lowest free invalid way, else the PLRU way if it is free, else the
  // lowest free way. A way is free when it is neither fill-pending nor kept by
  // the miss queue for another line. It is chosen here, beside the tag
  // compare, so that the decision starts from a registered victim.
  logic [6:0] field;
  logic       plru_top;
  logic       plru_middle;
  logic       plru_bottom;
  logic [2:0] plru_way;
  logic       any_invalid;
  logic [2:0] lowest_invalid;
  logic [2:0] lowest_settled;
  logic [2:0] chosen_victim;
  logic [7:0] way_free;
  logic [7:0] invalid_free;

  assign field = check_plru[7 * stage2_line[9:8] +: 7];
  assign plru_top = field[0];
  assign plru_middle = plru_top ? field[2] : field[1];
  assign plru_bottom = field[3 + {plru_top, plru_middle}];
  assign plru_way = {plru_top, plru_middle, plru_bottom};

  assign way_free = ~way_pending & ~miss_queue_reserved;
  assign invalid_free = way_invalid & ~miss_queue_reserved;

  always_comb begin
    lowest_invalid = 3'd0;
    lowest_settled = 3'd0;
    for (int w = 7; w >= 0; w--) begin
      if (invalid_free[w])
        lowest_invalid = 3'(w);
      if (way_free[w])
        lowest_settled = 3'(w);
    end
  end

  assign any_invalid = |invalid_free;
  assign chosen_victim = any_invalid ? lowest_invalid : way_free[plru_way] ? plru_way : lowest_settled;

  logic [1:0]       stage3_kind;
  logic             stage3_replay;
  logic [3:0]       stage3_entry;
  logic [7:0]       stage3_id;
  logic [2:0]       stage3_way;
  logic [7:0][24:0] stage3_data;
  logic [7:0]       stage3_single;
  logic [7:0]       stage3_double;
  logic [7:0]       stage3_hit;
  logic [7:0]       stage3_valid_way;
  logic             stage3_any_settled;
  logic [2:0]       stage3_victim;
  logic             stage3_victim_dirty;
  logic [6:0]       stage3_field;
  logic [27:0]      stage3_plru;
  logic             stage3_line_match;
  logic [3:0]       stage3_tail_index;
  logic             stage3_fill_match;
  logic [3:0]       stage3_fill_index;
  logic [2:0]       stage3_fill_way;
  logic [2:0]       stage3_tail_way;
  logic             stage3_clock;

  always_ff @(posedge clk) begin
    if (reset)
      stage3_valid <= 1'b0;
    else
      stage3_valid <= stage2_valid;
  end

  clock_gate stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (stage3_clock)
  );

  always_ff @(posedge stage3_clock) begin
    stage3_kind <= stage2_kind;
    stage3_replay <= stage2_replay;
    stage3_entry <= stage2_entry;
    stage3_id <= stage2_id;
    stage3_line <= stage2_line;
    stage3_way <= stage2_way;
    stage3_data <= corrected;
    stage3_single <= single_error;
    stage3_double <= double_error;
    stage3_hit <= hit;
    stage3_valid_way <= way_valid;
    stage3_any_settled <= |way_free;
    stage3_victim <= chosen_victim;
    stage3_victim_dirty <= way_dirty[chosen_victim];
    stage3_field <= field;
    stage3_plru <= check_plru;
    stage3_line_match <= miss_queue_line_match;
    stage3_tail_index <= miss_queue_tail_index;
    stage3_fill_match <= miss_queue_fill_match;
    stage3_fill_index <= miss_queue_fill_index;
    stage3_fill_way <= miss_queue_fill_way;
    stage3_tail_way <= miss_queue_tail_way;
  end

  // Set and tag of the message
  logic [9:0]  set;
  logic [21:0] tag;

  assign set = stage3_line[9:0];
  assign tag = stage3_line[31:10];

  // Hit way
  logic       any_hit;
  logic [2:0] hit_way;

  assign any_hit = |stage3_hit;

  always_comb begin
    hit_way = 3'd0;
    for (int w = 7; w >= 0; w--) begin
      if (stage3_hit[w])
        hit_way = 3'(w);
    end
  end

  logic       any_double;
  logic       any_settled;
  logic [2:0] victim;
  logic       victim_dirty;
  logic [6:0] plru_bits;

  assign any_double = |stage3_double;
  assign any_settled = stage3_any_settled;
  assign victim = stage3_victim;
  assign victim_dirty = stage3_victim_dirty;
  assign plru_bits = stage3_field;

  // Outcome
  logic       is_read;
  logic       is_write;
  logic       is_fill;
  logic       is_scrub;
  logic       wait_behind;
  logic       miss_ok;
  logic       read_hit;
  logic       read_zero;
  logic       read_miss;
  logic       write_hit;
  logic       write_miss;
  logic       retry;
  logic       fill_install;
  logic       scrub_read;
  logic       use_way;
  logic [2:0] used_way;
  logic       primary_change;
  logic [2:0] primary_way;
  logic [2:0] primary_state;

  assign is_read = stage3_valid && (stage3_kind == KIND_READ);
  assign is_write = stage3_valid && (stage3_kind == KIND_WRITE);
  assign is_fill = stage3_valid && (stage3_kind == KIND_FILL);
  assign is_scrub = stage3_valid && (stage3_kind == KIND_SCRUB);

  assign wait_behind = (is_read || is_write) && !stage3_replay && stage3_line_match && miss_queue_free_valid;
  assign miss_ok = any_settled && (!victim_dirty || wb_free_valid);

  assign read_hit = is_read && !(stage3_line_match && !stage3_replay) && any_hit;
  assign read_zero = is_read && !(stage3_line_match && !stage3_replay) && !any_hit && any_double;
  assign read_miss = is_read && !(stage3_line_match && !stage3_replay) && !any_hit && !any_double && miss_ok && (stage3_replay || miss_queue_free_valid);
  assign write_hit = is_write && !(stage3_line_match && !stage3_replay) && any_hit;
  assign write_miss = is_write && !(stage3_line_match && !stage3_replay) && !any_hit && miss_ok;
  assign retry = (is_read || is_write) && !wait_behind && !read_hit && !read_zero && !read_miss && !write_hit && !write_miss;
  assign fill_install = is_fill && stage3_fill_match;
  assign scrub_read = is_scrub && stage3_valid_way[stage3_way];

  always_comb begin
    primary_change = 1'b0;
    primary_way = victim;
    primary_state = STATE_INVALID;
    if (read_miss) begin
      primary_change = 1'b1;
      primary_state = STATE_PENDING;
    end else if (write_hit) begin
      primary_change = 1'b1;
      primary_way = hit_way;
      primary_state = STATE_DIRTY;
    end else if (write_miss) begin
      primary_change = 1'b1;
      primary_state = STATE_DIRTY;
    end else if (fill_install) begin
      primary_change = 1'b1;
      primary_way = stage3_fill_way;
      primary_state = STATE_CLEAN;
    end
  end

  assign use_way = read_hit || write_hit || read_miss || write_miss || fill_install;
  assign used_way = (read_hit || write_hit) ? hit_way : fill_install ? stage3_fill_way : victim;

  // New entries: corrected, uncorrectable ones made invalid, and the primary change
  logic [7:0][24:0] new_data;
  logic             tag_change;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      if (stage3_double[w])
        new_data[w] = 25'd0;
      else
        new_data[w] = stage3_data[w];
      if (primary_change && (primary_way == 3'(w)))
        new_data[w] = {primary_state, tag};
    end
  end

  logic [5:0] mask_syndrome;

  secded_syndrome mask_check (
    .entry    (tag_inject_mask),
    .syndrome (mask_syndrome)
  );

  assign tag_change = stage3_valid && (primary_change || (|stage3_single) || any_double);
  assign tag_inject_done = stage3_valid && primary_change && tag_inject_armed;

  // PLRU use: point away from the way just used
  logic [27:0] new_plru;
  logic [6:0]  used_bits;

  always_comb begin
    used_bits = plru_bits;
    used_bits[0] = !used_way[2];
    used_bits[1 + used_way[2]] = !used_way[1];
    used_bits[3 + 2 * used_way[2] + used_way[1]] = !used_way[0];
    new_plru = stage3_plru;
    // Write the field through constant slices: Yosys writes a variable
    // part-select on the left as a select with a negative base, which a
    // simulation of its netlist in Verilator gets wrong.
    for (int f = 0; f < 4; f++) begin
      if (set[9:8] == 2'(f))
        new_plru[7 * f +: 7] = used_bits;
    end
  end

  // Update register. The flag that says it was just loaded steers the
  // bypass multiplexers of every way, so it has a kept copy for each way.
  logic update_clock;

  for (genvar w = 0; w < 8; w++) begin : loaded_copies
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset)
        update_loaded_copy[w] <= 1'b0;
      else
        update_loaded_copy[w] <= tag_change || use_way;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      update_loaded <= 1'b0;
      update_valid <= 1'b0;
      update_tag_pending <= 1'b0;
      update_plru_pending <= 1'b0;
    end else begin
      update_loaded <= tag_change || use_way;
      if (tag_change || use_way)
        update_valid <= 1'b1;
      if (tag_change)
        update_tag_pending <= 1'b1;
      else if (tag_write_cycle)
        update_tag_pending <= 1'b0;
      if (use_way)
        update_plru_pending <= 1'b1;
      else if (plru_write_cycle)
        update_plru_pending <= 1'b0;
    end
  end

  clock_gate update_gate (
    .clk         (clk),
    .enable      (tag_change || use_way),
    .test_enable (scan_en),
    .gated_clk   (update_clock)
  );

  // A set whose tags did not change keeps its words, so the update register
  // still holds the newest copy of every word that it names.
  always_ff @(posedge update_clock) begin
    update_set <= set;
    for (int w = 0; w < 8; w++) begin
      update_inject[w] <= primary_change && tag_inject_armed && (primary_way == 3'(w));
      update_data[w] <= (primary_change && tag_inject_armed && (primary_way == 3'(w))) ? new_data[w] ^ tag_inject_mask[24:0] : new_data[w];
    end
    update_inject_syndrome <= mask_syndrome;
    update_plru <= use_way ? new_plru : stage3_plru;
  end

  // Decision outputs
  assign decision_valid = stage3_valid;
  assign decision_kind = stage3_kind;
  assign decision_replay = stage3_replay;
  assign decision_entry = stage3_entry;
  assign decision_id = stage3_id;
  assign decision_line = stage3_line;

  logic victim_read;

  assign victim_read = (read_miss || write_miss) && victim_dirty;

  always_comb begin
    command_valid = 1'b0;
    command_write = 1'b0;
    command_index = {hit_way, set};
    command_purpose = PURPOSE_DEMAND;
    if (read_hit) begin
      command_valid = 1'b1;
    end else if (victim_read) begin
      command_valid = 1'b1;
      command_index = {victim, set};
      command_purpose = PURPOSE_VICTIM;
    end else if (write_hit) begin
      command_valid = 1'b1;
      command_write = 1'b1;
    end else if (write_miss) begin
      command_valid = 1'b1;
      command_write = 1'b1;
      command_index = {victim, set};
    end else if (fill_install) begin
      command_valid = 1'b1;
      command_write = 1'b1;
      command_index = {stage3_fill_way, set};
    end else if (scrub_read) begin
      command_valid = 1'b1;
      command_index = {stage3_way, set};
      command_purpose = PURPOSE_SCRUB;
    end
  end

  assign command_wb_slot = wb_free_index;
  assign second_write = write_miss && victim_dirty;

  always_comb begin
    response_valid = 1'b1;
    response_kind = RESPONSE_RETRY;
    if (read_hit)
      response_kind = RESPONSE_RDATA_READ;
    else if (read_zero)
      response_kind = RESPONSE_RDATA_ZERO;
    else if (read_miss)
      response_kind = RESPONSE_MISS;
    else if (write_hit || write_miss)
      response_kind = RESPONSE_WACK;
    else if (fill_install)
      response_kind = RESPONSE_RDATA_FILL;
    else if (!retry || stage3_replay)
      response_valid = 1'b0;
  end

  assign response_err = read_zero || (write_miss && any_double);
  assign response_wb = victim_read;

  // A lookup that may evict a dirty line, from stage 3 flops alone, so that
  // req_ready can fall at the edge of its decision
  assign eviction_ahead = stage3_valid && ((stage3_kind == KIND_READ) || (stage3_kind == KIND_WRITE)) && (stage3_hit == 8'd0) && stage3_victim_dirty;

  assign wb_allocate = victim_read;
  assign wb_slot = wb_free_index;
  logic [24:0] victim_data;

  assign victim_data = stage3_data[victim];
  assign wb_line = {victim_data[21:0], set};

  assign miss_queue_allocate_pending = read_miss;
  assign miss_queue_allocate_waiting = wait_behind;
  assign miss_queue_target = (read_miss && stage3_replay) ? stage3_entry : miss_queue_free_index;
  assign miss_queue_link = stage3_tail_index;
  assign miss_queue_way = wait_behind ? stage3_tail_way : victim;
  assign miss_queue_fill = fill_install;
  assign miss_queue_fill_entry = stage3_fill_index;
  // A replay is never answered with RETRY, because the requests behind it
  // are already ordered after it. It stays in the queue and is replayed again.
  assign miss_queue_replay_done = stage3_valid && stage3_replay && !read_miss && !retry;
  assign miss_queue_replay_again = stage3_valid && stage3_replay && retry;
  assign miss_queue_replay_stall = !any_settled;

  assign line_write = write_hit || write_miss || fill_install;
  assign line_park = is_write && wait_behind;
  assign line_fill_response = fill_install;
  assign line_release = (is_write && retry) || (is_fill && !stage3_fill_match);

  assign scrub_skip = is_scrub && !scrub_read;

  // Tag error counts, given to the counters one a cycle
  logic [3:0] corrections;
  logic [3:0] losses;
  logic [4:0] corrections_owed;
  logic [4:0] losses_owed;

  always_comb begin
    corrections = 4'd0;
    losses = 4'd0;
    for (int w = 0; w < 8; w++) begin
      corrections = corrections + 4'(stage3_valid && stage3_single[w]);
      losses = losses + 4'(stage3_valid && stage3_double[w]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      corrections_owed <= '0;
      losses_owed <= '0;
    end else begin
      corrections_owed <= corrections_owed + 5'(corrections) - 5'(corrections_owed != 5'd0);
      losses_owed <= losses_owed + 5'(losses) - 5'(losses_owed != 5'd0);
    end
  end

  assign count_tag_correction = (corrections_owed != 5'd0);
  assign count_tag_uncorrectable = (losses_owed != 5'd0);

endmodule
