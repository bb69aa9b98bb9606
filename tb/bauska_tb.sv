// Self-checking top-level testbench of the Bauska-LLC slice
//
// The bench drives the ring stop, the eDRAM array and an AHB-Lite master,
// and predicts every response from its own model of the cache rules. All of
// its work happens at the falling edges of clk and hclk: it looks at the
// outputs that the next rising edge will sample and sets the inputs for that
// edge, so a transfer is known at the falling edge before the edge where it
// happens. One run covers several scenarios chosen by +test.
module bauska_tb;

  import bauska_pkg::*;
  import bauska_bench_code::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ports of the slice
  logic clk;
  logic rst_n;
  logic hclk;
  logic hresetn;

  logic req_valid;
  logic [1:0] req_opcode;
  logic [7:0] req_id;
  logic [39:0] req_addr;
  logic [255:0] req_data;
  logic req_last;
  logic req_ready;

  logic rsp_valid;
  logic [2:0] rsp_opcode;
  logic [7:0] rsp_id;
  logic [39:0] rsp_addr;
  logic [255:0] rsp_data;
  logic rsp_err;
  logic rsp_last;
  logic rsp_ready;

  logic edram_cmd_valid;
  logic edram_cmd_write;
  logic [12:0] edram_cmd_addr;
  logic edram_cmd_phase;
  logic [279:0] edram_wr_data;
  logic edram_rd_valid;
  logic [279:0] edram_rd_data;

  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  bauska dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .req_valid(req_valid),
    .req_opcode(req_opcode),
    .req_id(req_id),
    .req_addr(req_addr),
    .req_data(req_data),
    .req_last(req_last),
    .req_ready(req_ready),
    .rsp_valid(rsp_valid),
    .rsp_opcode(rsp_opcode),
    .rsp_id(rsp_id),
    .rsp_addr(rsp_addr),
    .rsp_data(rsp_data),
    .rsp_err(rsp_err),
    .rsp_last(rsp_last),
    .rsp_ready(rsp_ready),
    .edram_cmd_valid(edram_cmd_valid),
    .edram_cmd_write(edram_cmd_write),
    .edram_cmd_addr(edram_cmd_addr),
    .edram_cmd_phase(edram_cmd_phase),
    .edram_wr_data(edram_wr_data),
    .edram_rd_valid(edram_rd_valid),
    .edram_rd_data(edram_rd_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  bauska_tb_edram edram (
    .clk(clk),
    .cmd_valid(edram_cmd_valid),
    .cmd_write(edram_cmd_write),
    .cmd_addr(edram_cmd_addr),
    .cmd_phase(edram_cmd_phase),
    .wr_data(edram_wr_data),
    .rd_valid(edram_rd_valid),
    .rd_data(edram_rd_data)
  );

  bauska_tb_ahb ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hrdata(ahb_hrdata),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp)
  );

  // a single slave, so HREADY is its own HREADYOUT
  assign ahb_hready = ahb_hreadyout;

  // opcodes and classes
  localparam logic [1:0] REQ_RESERVED = 2'd3;
  localparam int SEND_REQUEST = 0;
  localparam int SEND_FILL = 1;
  localparam int SEND_RAW = 2;

  localparam int CLASS_DO = 0;
  localparam int CLASS_RETRY = 1;
  localparam int CLASS_MAYBE = 2;
  localparam int CLASS_UNSURE = 3;

  // A message for the ring stop to send. Raw beats carry their own opcode
  // and last flag and expect no response.
  typedef struct {
    int kind;
    logic [1:0] opcode;
    logic [7:0] id;
    logic [39:0] address;
    line_t data;
    logic split;
    logic raw_last;
    int raw_beat;
    int script;
    longint due;
  } send_t;

  // expected response message
  typedef struct {
    logic [7:0] id;
    logic [2:0] opcode;
    logic [39:0] address;
    line_t data;
    logic err;
    logic final_message;
    logic optional;
    logic measure;
    logic array_read;
    int index;
    logic decided_late;
    logic replayed;
    longint decided;
  } expect_t;

  // per-line order of MISS, RDATA and WACK
  typedef struct {
    logic [31:0] line;
    logic [7:0] id;
    logic [2:0] opcode;
    logic optional;
  } order_t;

  // request waiting behind a pending miss
  typedef struct {
    logic [7:0] id;
    logic [31:0] line;
    logic maybe;
  } waiting_t;

  // miss-queue and writeback-slot use, for the bounds on RETRY
  typedef struct {
    logic [7:0] id;
    logic [31:0] line;
    logic fill_taken;
    logic maybe;
    longint freed;
  } resource_t;

  // request taken by the slice and not yet answered
  typedef struct {
    logic valid;
    logic [1:0] opcode;
    logic [39:0] address;
    line_t data;
    longint taken;
    logic retry_allowed;
    logic retry_required;
    logic deferred;
    logic maybe;
    logic lost;
    logic miss_seen;
    logic replay;
    int script;
  } outstanding_t;

  // run settings
  string test_name;
  real period_ns;
  int latency;
  logic [63:0] random_state;
  longint edge_limit;
  logic trace;
  logic keep_going;

  // clocks
  longint edge_count;

  initial begin
    period_ns = 0.938;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    forever #1.25 hclk = ~hclk;
  end

  always @(posedge clk)
    edge_count <= edge_count + 1;

  // errors
  int error_count;
  string first_error;

  // name of the directed case in progress, put ahead of its errors
  string case_label = "";

  function automatic void fail(string text);
    if (case_label != "")
      text = {case_label, ": ", text};
    if (error_count < 40)
      $display("ERROR [edge %0d]: %s", edge_count + 1, text);
    if (error_count == 0)
      first_error = text;
    error_count++;
  endfunction

  // A missed latency bound is counted, but the run goes on to its end so
  // that the scenarios after it still run.
  int bound_errors;

  function automatic void fail_bound(string text);
    bound_errors++;
    fail(text);
  endfunction

  function automatic int total_errors();
    return error_count + edram.error_count + ahb.error_count;
  endfunction

  function automatic string any_first_error();
    if (error_count != 0)
      return first_error;
    if (edram.error_count != 0)
      return edram.first_error;
    return ahb.first_error;
  endfunction

  task automatic finish_run();
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s (%0d errors)", any_first_error(), total_errors());
      $error("bench checks failed");
    end
    $finish;
  endtask

  // xorshift, so runs repeat from their seed
  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random32() % limit);
  endfunction

  function automatic line_t random_line();
    line_t value;
    for (int k = 0; k < 16; k++)
      value[32 * k +: 32] = random32();
    return value;
  endfunction

  // addresses
  function automatic logic [39:0] address_of(int tag, int set_index);
    logic [39:0] value;
    value = '0;
    value[39:18] = tag[21:0];
    value[17:8] = set_index[9:0];
    return value;
  endfunction

  function automatic logic [31:0] line_of(logic [39:0] address);
    return address[39:8];
  endfunction

  function automatic int set_of(logic [39:0] address);
    return int'(address[17:8]);
  endfunction

  function automatic int tag_of(logic [39:0] address);
    return int'(address[39:18]);
  endfunction

  function automatic string opcode_name(logic [2:0] opcode);
    case (opcode)
      RSP_RDATA: return "RDATA";
      RSP_MISS: return "MISS";
      RSP_WB: return "WB";
      RSP_RETRY: return "RETRY";
      RSP_WACK: return "WACK";
      default: return $sformatf("opcode %0d", opcode);
    endcase
  endfunction

  // model of the slice
  logic [21:0] model_tag [8192];
  logic [2:0] model_state [8192];
  line_t model_data [8192];
  logic [7:0] model_pending_id [8192];
  int model_tag_errors [8192];
  logic [279:0] model_flips0 [8192];
  logic [279:0] model_flips1 [8192];
  logic [6:0] model_plru [1024];
  int replays [logic [31:0]];

  // expected register values, by the revision that the design is built as
`ifdef FINAL_REVISION
  localparam logic [31:0] REVISION_ID = 32'h000000B0;
  localparam logic [31:0] CONTROL_BITS = 32'h3;
`else
  localparam logic [31:0] REVISION_ID = 32'h000000A0;
  localparam logic [31:0] CONTROL_BITS = 32'h1;
`endif
  logic [31:0] reg_control;
  logic [31:0] reg_scrub_rate;
  logic [31:0] reg_inject;
  logic [31:0] reg_inject_tag;
  logic [31:0] reg_inject_line [4];
  int count_corrected_lines;
  int count_corrected_bits;
  int count_uncorrectable;
  int count_tag_corrections;
  int count_tag_uncorrectable;
  logic [31:0] reg_last_uncorrectable;

  // the ring's memory
  line_t memory [logic [31:0]];

  // scoreboard
  outstanding_t requests [256];
  logic id_busy [256];
  int next_id;
  expect_t expected [$];
  order_t order [$];
  waiting_t waiting [$];
  resource_t queue_use [$];
  resource_t writeback_use [$];

  // figures
  int worst_request_command;
  int worst_read_response;
  int command_checks;
  int response_checks;
  int responses_over;
  logic check_request_command;
  logic check_read_response;
  logic judge_to_bound = 1'b0;
  int response_cycles [int];
  int line_response_cycles [logic [31:0]];
  int line_left_out [logic [31:0]];
  string line_over_text [logic [31:0]];
  longint command_wait [8192][$];
  longint array_write_edge [int];

  // counts of what the run saw
  int seen_messages [8];
  int retries_required;
  int retries_optional;
  int requests_taken;
  int requests_deferred;
  int requests_maybe;

  // Demand reads and dirty victims of each line index in decision order
  // (request id, or -1 for a victim), matched to the read commands that the
  // array samples, and the beat 0 edge of each request's own read.
  localparam int READ_VICTIM = -1;
  int expected_reads [8192][$];
  longint read_beat0_of [256];
  int read_index_of [256];
  longint other_beat0_of [256];
  logic perform_late;
  int extra_reads;

  // Whether each request's own read was a codeword when the array sampled
  // its command, and whether the two beats at the read port were one (-1
  // until they have been seen). Reads of requests still to return, by the
  // edge of beat 0.
  logic read_clean_of [256];
  int returned_clean_of [256];
  longint return_beat0 [$];
  int return_id [$];
  logic [279:0] returned_beat0;
  logic returned_beat0_valid;
  int classified_reads;
  int reclassified_errored;
  int reclassified_clean;

  // Edge of the request or FILL whose take decided the expectations being
  // made. A replay counts from its FILL, and a request decided at its first
  // response from its own take.
  longint decision_edge;

  // clean lines left out of the read-to-response bound, by reason
  localparam int EXCLUDE_READY = 0;
  localparam int EXCLUDE_SIX_BEATS = 1;
  localparam int EXCLUDE_SAME_LINE = 2;
  localparam int EXCLUDE_UNMATCHED = 3;
  localparam int EXCLUDE_RESET = 4;
  int excluded [5];
  int over_after_ready_low;
  int passings_seen;
  int shared_with_scrub;
  string worst_line_text;

  // what the response channel did at each edge
  localparam int CHANNEL_HISTORY = 4096;
  localparam longint AGE_UNKNOWN = 64'h7fffffffffffffff;
  int channel_beat [CHANNEL_HISTORY];
  longint channel_age [CHANNEL_HISTORY];
  longint ready_low_total [CHANNEL_HISTORY];
  longint ready_low_running;
  longint line_last_edge [logic [31:0]];

  function automatic int line_index(int way, int set_index);
    return way * 1024 + set_index;
  endfunction

  function automatic void model_reset();
    for (int i = 0; i < 8192; i++) begin
      model_tag[i] = '0;
      model_state[i] = STATE_INVALID;
      model_data[i] = '0;
      model_pending_id[i] = '0;
      model_tag_errors[i] = 0;
      model_flips0[i] = '0;
      model_flips1[i] = '0;
      command_wait[i].delete();
      expected_reads[i].delete();
    end
    for (int i = 0; i < 1024; i++)
      model_plru[i] = '0;
    replays.delete();
    reg_control = '0;
    reg_scrub_rate = '0;
    reg_inject = '0;
    reg_inject_tag = '0;
    for (int i = 0; i < 4; i++)
      reg_inject_line[i] = '0;
    count_corrected_lines = 0;
    count_corrected_bits = 0;
    count_uncorrectable = 0;
    count_tag_corrections = 0;
    count_tag_uncorrectable = 0;
    reg_last_uncorrectable = '0;
  endfunction

  // tree PLRU
  function automatic int plru_way(int set_index);
    logic [6:0] b;
    int w2;
    int w1;
    int w0;
    b = model_plru[set_index];
    w2 = int'(b[0]);
    w1 = int'(b[1 + w2]);
    w0 = int'(b[3 + 2 * w2 + w1]);
    return 4 * w2 + 2 * w1 + w0;
  endfunction

  function automatic void plru_use(int set_index, int way);
    int w2;
    int w1;
    int w0;
    w2 = (way >> 2) & 1;
    w1 = (way >> 1) & 1;
    w0 = way & 1;
    model_plru[set_index][0] = !w2[0];
    model_plru[set_index][1 + w2] = !w1[0];
    model_plru[set_index][3 + 2 * w2 + w1] = !w0[0];
  endfunction

  // A way whose tag entry holds a double error counts as invalid from its
  // next lookup on. A fill-pending way stays kept for its miss all the same.
  function automatic logic way_lost(int index);
    return model_tag_errors[index] >= 2;
  endfunction

  // A valid way is held while requests that waited on its line are still to
  // be replayed. The model keeps a replay until its final response, so the
  // slice may have performed it earlier, and a miss whose victim depends on
  // it is decided at its first response.
  function automatic logic way_held(int index, int set_index);
    return (model_state[index] == STATE_CLEAN || model_state[index] == STATE_DIRTY)
           && replays.exists({model_tag[index], set_index[9:0]});
  endfunction

  function automatic int choose_victim(int set_index, logic count_held);
    int choice;
    for (int way = 0; way < 8; way++)
      if (model_state[line_index(way, set_index)] == STATE_INVALID
          || (way_lost(line_index(way, set_index)) && model_state[line_index(way, set_index)] != STATE_PENDING))
        return way;
    choice = plru_way(set_index);
    if (model_state[line_index(choice, set_index)] != STATE_PENDING
        && !(count_held && way_held(line_index(choice, set_index), set_index)))
      return choice;
    for (int way = 0; way < 8; way++)
      if (model_state[line_index(way, set_index)] != STATE_PENDING
          && !(count_held && way_held(line_index(way, set_index), set_index)))
        return way;
    return -1;
  endfunction

  function automatic int find_victim(int set_index);
    return choose_victim(set_index, 1'b1);
  endfunction

  function automatic int find_hit(logic [39:0] address);
    int index;
    for (int way = 0; way < 8; way++) begin
      index = line_index(way, set_of(address));
      if ((model_state[index] == STATE_CLEAN || model_state[index] == STATE_DIRTY)
          && model_tag[index] == address[39:18] && !way_lost(index))
        return way;
    end
    return -1;
  endfunction

  function automatic int find_pending(logic [39:0] address);
    int index;
    for (int way = 0; way < 8; way++) begin
      index = line_index(way, set_of(address));
      if (model_state[index] == STATE_PENDING && model_tag[index] == address[39:18])
        return way;
    end
    return -1;
  endfunction

  function automatic logic set_lost(int set_index);
    for (int way = 0; way < 8; way++)
      if (way_lost(line_index(way, set_index)))
        return 1'b1;
    return 1'b0;
  endfunction

  // Lookup of a set: single tag errors are corrected and counted, double
  // errors invalidate their way. Returns whether a tag was lost. A
  // fill-pending way keeps its state here, because the slice keeps its way
  // for the pending miss in the miss queue and installs the FILL there.
  function automatic logic tag_lookup(int set_index);
    logic lost;
    int index;
    lost = 1'b0;
    for (int way = 0; way < 8; way++) begin
      index = line_index(way, set_index);
      if (model_tag_errors[index] == 1) begin
        count_tag_corrections++;
      end else if (model_tag_errors[index] >= 2) begin
        count_tag_uncorrectable++;
        if (model_state[index] != STATE_PENDING)
          model_state[index] = STATE_INVALID;
        lost = 1'b1;
      end
      model_tag_errors[index] = 0;
    end
    return lost;
  endfunction

  // resources
  function automatic void prune_resources(longint now);
    for (int i = queue_use.size() - 1; i >= 0; i--)
      if (queue_use[i].freed != 0 && now >= queue_use[i].freed + 8)
        queue_use.delete(i);
    for (int i = writeback_use.size() - 1; i >= 0; i--)
      if (writeback_use[i].freed != 0 && now >= writeback_use[i].freed + 8)
        writeback_use.delete(i);
  endfunction

  // 0 free, 1 surely full, 2 either
  function automatic int queue_class();
    int lower;
    lower = 0;
    foreach (queue_use[i])
      if (!queue_use[i].fill_taken && !queue_use[i].maybe)
        lower++;
    if (queue_use.size() < 16)
      return 0;
    if (lower >= 16)
      return 1;
    return 2;
  endfunction

  function automatic int writeback_class();
    return (writeback_use.size() < 8) ? 0 : 2;
  endfunction

  function automatic void resource_add(ref resource_t pool [$], input logic [7:0] id, logic [31:0] line, logic fill_taken, logic maybe);
    resource_t entry;
    entry.id = id;
    entry.line = line;
    entry.fill_taken = fill_taken;
    entry.maybe = maybe;
    entry.freed = 0;
    pool.push_back(entry);
  endfunction

  function automatic void resource_free(ref resource_t pool [$], input logic [7:0] id, longint now);
    foreach (pool[i])
      if (pool[i].id == id && pool[i].freed == 0)
        pool[i].freed = now;
  endfunction

  function automatic void resource_drop(ref resource_t pool [$], input logic [7:0] id);
    for (int i = pool.size() - 1; i >= 0; i--)
      if (pool[i].id == id && pool[i].freed == 0)
        pool.delete(i);
  endfunction

  // What a READ or WRITE will do if it is taken now
  function automatic int classify(logic [1:0] opcode, logic [39:0] address, logic lost_now);
    int set_index;
    int victim;
    int queue;
    int writeback;
    set_index = set_of(address);
    if (find_pending(address) >= 0 || replays.exists(line_of(address))) begin
      queue = queue_class();
      if (queue == 0)
        return CLASS_DO;
      if (queue == 1 && find_pending(address) >= 0)
        return CLASS_RETRY;
      return (opcode == REQ_READ) ? CLASS_MAYBE : CLASS_UNSURE;
    end
    if (find_hit(address) >= 0)
      return CLASS_DO;
    if (opcode == REQ_READ && (set_lost(set_index) || lost_now))
      return CLASS_DO;
    victim = find_victim(set_index);
    if (victim != choose_victim(set_index, 1'b0))
      return CLASS_UNSURE;
    if (victim < 0)
      return CLASS_RETRY;
    queue = (opcode == REQ_READ) ? queue_class() : 0;
    writeback = 0;
    if (model_state[line_index(victim, set_index)] == STATE_DIRTY && !way_lost(line_index(victim, set_index)))
      writeback = writeback_class();
    if (queue == 1)
      return CLASS_RETRY;
    if (queue != 0 || writeback != 0)
      return CLASS_UNSURE;
    return CLASS_DO;
  endfunction

  // expectations
  function automatic void expect_message(logic [7:0] id, logic [2:0] opcode, logic [39:0] address, line_t data,
                                         logic err, logic optional, logic measure, int index,
                                         logic array_read = 1'b0);
    expect_t entry;
    order_t place;
    entry.id = id;
    entry.opcode = opcode;
    entry.address = {address[39:8], 8'h00};
    entry.data = (opcode == RSP_RDATA || opcode == RSP_WB) ? data : '0;
    entry.err = err;
    entry.final_message = (opcode == RSP_RDATA || opcode == RSP_WACK);
    entry.optional = optional;
    entry.measure = measure;
    entry.array_read = array_read;
    entry.index = index;
    entry.decided_late = perform_late;
    entry.replayed = requests[id].replay || (opcode != RSP_WB && replays.exists(line_of(address)));
    entry.decided = perform_late ? requests[id].taken : decision_edge;
    expected.push_back(entry);
    if (opcode != RSP_WB) begin
      place.line = line_of(address);
      place.id = id;
      place.opcode = opcode;
      place.optional = optional;
      order.push_back(place);
    end
  endfunction

  // Data of a read of a valid way, from the flips that the bench put into
  // the array. Counts the outcome as the slice must.
  function automatic void read_outcome(int index, output line_t data, output logic err, output logic clean);
    int wrong;
    line_t flipped;
    wrong = coded_weight(model_flips0[index], model_flips1[index]);
    data = model_data[index];
    err = 1'b0;
    clean = (wrong == 0);
    if (wrong == 0)
      return;
    if (wrong <= 4) begin
      count_corrected_lines++;
      count_corrected_bits += wrong;
      model_flips0[index] = '0;
      model_flips1[index] = '0;
      return;
    end
    if (wrong > 5)
      fail($sformatf("bench put %0d wrong bits into line %0d, more than the code detects", wrong, index));
    flipped = data_of(model_flips0[index], model_flips1[index]);
    data = model_data[index] ^ flipped;
    err = 1'b1;
    count_uncorrectable++;
    reg_last_uncorrectable = 32'h80000000 | index;
  endfunction

  // line injection armed through INJECT_LINEn, applied to the next line written
  logic inject_line_expected;

  // Set while a position moves under an armed injection. The array then
  // takes either set of flips, and the case judges the line itself.
  logic inject_line_moving = 1'b0;

  function automatic void line_written(int index);
    model_flips0[index] = '0;
    model_flips1[index] = '0;
    if (inject_line_expected) begin
      inject_line_expected = 1'b0;
      for (int n = 0; n < 4; n++) begin
        if (reg_inject_line[n][15]) begin
          int position;
          position = int'(reg_inject_line[n][9:0]);
          for (int beat = 0; beat < 2; beat++)
            for (int column = 0; column < 280; column++)
              if (column_position[beat][column] == position) begin
                if (beat == 0)
                  model_flips0[index][column] = !model_flips0[index][column];
                else
                  model_flips1[index][column] = !model_flips1[index][column];
              end
        end
      end
      reg_inject[0] = 1'b0;
    end
  endfunction

  // tag injection armed through INJECT_TAG, applied to the next tag written
  logic inject_tag_expected;

  function automatic void tag_written(int index);
    if (inject_tag_expected) begin
      inject_tag_expected = 1'b0;
      model_tag_errors[index] = $countones(reg_inject_tag[30:0]);
      reg_inject[1] = 1'b0;
    end
  endfunction

  // A request performed only at its first response has had its reads
  // already, so it expects none.
  function automatic void expect_read(int id, int index);
    if (perform_late)
      return;
    expected_reads[index].push_back(id);
    if (id >= 0) begin
      read_beat0_of[id] = -1;
      read_index_of[id] = index;
      other_beat0_of[id] = -1;
    end
  endfunction

  function automatic void forget_read(int id);
    foreach (expected_reads[read_index_of[id]][i])
      if (expected_reads[read_index_of[id]][i] == id) begin
        expected_reads[read_index_of[id]].delete(i);
        break;
      end
  endfunction

  // Perform a READ or WRITE that the slice has taken, in the order taken.
  function automatic void perform(logic [7:0] id, logic maybe);
    logic [39:0] address;
    logic [1:0] opcode;
    int set_index;
    int way;
    int index;
    int victim_index;
    line_t data;
    logic err;
    logic clean;
    address = requests[id].address;
    opcode = requests[id].opcode;
    set_index = set_of(address);

    if (find_pending(address) >= 0) begin
      waiting_t entry;
      entry.id = id;
      entry.line = line_of(address);
      entry.maybe = maybe;
      waiting.push_back(entry);
      resource_add(queue_use, id, line_of(address), 1'b0, maybe);
      return;
    end
    if (replays.exists(line_of(address)))
      resource_add(queue_use, id, line_of(address), 1'b1, maybe);

    way = find_hit(address);
    if (way >= 0) begin
      index = line_index(way, set_index);
      plru_use(set_index, way);
      if (opcode == REQ_READ) begin
        read_outcome(index, data, err, clean);
        expect_read(int'(id), index);
        expect_message(id, RSP_RDATA, address, data, err, maybe, clean, index, 1'b1);
        if (!maybe && clean && !replays.exists(line_of(address)))
          command_wait[index].push_back(requests[id].taken);
      end else begin
        model_data[index] = requests[id].data;
        model_state[index] = STATE_DIRTY;
        line_written(index);
        expect_message(id, RSP_WACK, address, '0, 1'b0, maybe, 1'b0, index);
      end
      return;
    end

    if (opcode == REQ_READ && requests[id].lost) begin
      expect_message(id, RSP_RDATA, address, '0, 1'b1, maybe, 1'b0, 0);
      return;
    end

    way = find_victim(set_index);
    if (way < 0) begin
      string kind;
      kind = "WRITE";
      if (opcode == REQ_READ)
        kind = "READ";
      fail($sformatf("%s id %0d for %h missed where every way of set %0d is fill-pending or held, so only RETRY may answer it",
                     kind, id, address, set_index));
      return;
    end
    victim_index = line_index(way, set_index);
    if (model_state[victim_index] == STATE_DIRTY && !way_lost(victim_index)) begin
      line_t victim_data;
      logic victim_err;
      logic victim_clean;
      victim_data = model_data[victim_index];
      victim_err = 1'b0;
      if (!maybe) begin
        read_outcome(victim_index, victim_data, victim_err, victim_clean);
        expect_read(READ_VICTIM, victim_index);
      end
      expect_message(id, RSP_WB, address_of(int'(model_tag[victim_index]), set_index),
                     victim_data, victim_err, maybe, 1'b0, victim_index);
      resource_add(writeback_use, id, {model_tag[victim_index], set_index[9:0]}, 1'b0, maybe);
    end
    model_tag[victim_index] = address[39:18];
    model_tag_errors[victim_index] = 0;
    plru_use(set_index, way);
    tag_written(victim_index);
    if (opcode == REQ_READ) begin
      model_state[victim_index] = STATE_PENDING;
      model_pending_id[victim_index] = id;
      model_flips0[victim_index] = '0;
      model_flips1[victim_index] = '0;
      expect_message(id, RSP_MISS, address, '0, 1'b0, maybe, 1'b0, victim_index);
      resource_add(queue_use, id, line_of(address), 1'b0, maybe);
    end else begin
      model_state[victim_index] = STATE_DIRTY;
      model_data[victim_index] = requests[id].data;
      line_written(victim_index);
      expect_message(id, RSP_WACK, address, '0, requests[id].lost, maybe, 1'b0, victim_index);
    end
  endfunction

  // FILL taken: install and perform the requests that waited on the line
  function automatic void perform_fill(logic [7:0] id, logic [39:0] address, line_t data);
    int way;
    int index;
    int set_index;
    waiting_t popped [$];
    set_index = set_of(address);
    way = find_pending(address);
    if (way >= 0 && model_pending_id[line_index(way, set_index)] != id)
      way = -1;
    if (way < 0)
      return;
    index = line_index(way, set_index);

    // An error in the fill-pending entry that no lookup has met yet is met
    // by the FILL's own lookup, and the install writes a fresh entry.
    if (model_tag_errors[index] == 1)
      count_tag_corrections++;
    else if (model_tag_errors[index] >= 2)
      count_tag_uncorrectable++;
    model_tag_errors[index] = 0;

    model_state[index] = STATE_CLEAN;
    model_data[index] = data;
    plru_use(set_index, way);
    line_written(index);
    expect_message(id, RSP_RDATA, address, data, 1'b0, 1'b0, 1'b0, index);
    foreach (queue_use[i])
      if (queue_use[i].line == line_of(address))
        queue_use[i].fill_taken = 1'b1;
    pop_waiting(line_of(address), popped);
    foreach (popped[i]) begin
      replays[line_of(address)] = i + 1;
      perform_replay(popped[i].id, popped[i].maybe);
    end
  endfunction

  // the requests that waited on a line, in order, out of the waiting list
  function automatic void pop_waiting(logic [31:0] line, ref waiting_t popped [$]);
    for (int i = 0; i < waiting.size(); i++)
      if (waiting[i].line == line) begin
        popped.push_back(waiting[i]);
        waiting.delete(i);
        i--;
      end
  endfunction

  // a request that waited on a line is now a hit
  function automatic void perform_replay(logic [7:0] id, logic maybe);
    logic [39:0] address;
    int way;
    int index;
    line_t data;
    logic err;
    logic clean;
    address = requests[id].address;
    way = find_hit(address);
    if (way < 0) begin
      fail($sformatf("model: replay of id %0d does not hit", id));
      return;
    end
    index = line_index(way, set_of(address));
    plru_use(set_of(address), way);
    requests[id].replay = 1'b1;
    if (requests[id].opcode == REQ_READ) begin
      read_outcome(index, data, err, clean);
      expect_read(int'(id), index);
      expect_message(id, RSP_RDATA, address, data, err, maybe, clean, index, 1'b1);
    end else begin
      model_data[index] = requests[id].data;
      model_state[index] = STATE_DIRTY;
      line_written(index);
      expect_message(id, RSP_WACK, address, '0, 1'b0, maybe, 1'b0, index);
    end
  endfunction

  function automatic void replay_done(logic [39:0] address);
    logic [31:0] line;
    line = line_of(address);
    if (replays.exists(line)) begin
      replays[line] = replays[line] - 1;
      if (replays[line] <= 0)
        replays.delete(line);
    end
  endfunction

  // responses kept for the directed checks of ordering cases
  typedef struct {
    logic [2:0] opcode;
    logic [7:0] id;
    logic [39:0] address;
    line_t data;
    longint at;
    longint taken;
  } logged_t;

  logged_t response_log [$];
  logic log_responses = 1'b0;
  logic send_behind_replays = 1'b0;
  longint last_fill_edge = 0;

  function automatic int log_find(logic [2:0] opcode, logic [39:0] address, int id);
    foreach (response_log[i])
      if (response_log[i].opcode == opcode && line_of(response_log[i].address) == line_of(address)
          && (id < 0 || response_log[i].id == id))
        return i;
    return -1;
  endfunction

  function automatic int log_count(logic [2:0] opcode, logic [39:0] address);
    int count;
    count = 0;
    foreach (response_log[i])
      if (response_log[i].opcode == opcode && line_of(response_log[i].address) == line_of(address))
        count++;
    return count;
  endfunction

  // Newest request of each line whose response has left, for the order of
  // a RETRY among the responses to its line
  longint line_answered_take [logic [31:0]];
  int line_answered_id [logic [31:0]];
  logic [2:0] line_answered_opcode [logic [31:0]];

  // ring stop: request side
  send_t send_queue [$];
  send_t fill_queue [$];
  send_t current;
  logic current_active;
  int current_beat;
  logic [7:0] current_low_bits;
  int gap_left;
  int gap_max;
  int fill_delay_max;
  logic hold_fills;
  logic hold_sends;
  logic serial;
  logic allow_unsure;
  logic split_release;
  logic tail_after_reset;
  int retry_delay_max;

  // ring stop: response side
  int ready_percent;
  logic ready_forced_low;
  logic ready_low_edges [longint];
  logic hold_after_first_beat;
  logic response_open;
  logic [2:0] open_opcode;
  logic [7:0] open_id;
  logic [39:0] open_address;
  logic [255:0] open_data;
  logic open_err;
  longint open_edge;
  longint open_age;
  logic previous_valid;
  logic previous_moved;
  logic [2:0] previous_opcode;
  logic [7:0] previous_id;
  logic [39:0] previous_address;
  logic [255:0] previous_data;
  logic previous_last;
  logic previous_err;
  longint last_ready_low;
  longint last_response_edge;

  // core reset window
  logic core_reset_active;
  longint reset_fall_edge;
  longint reset_rise_edge;
  longint init_done_edge;
  logic init_seen;
  logic lost_ids [256];
  longint first_message_after_init;

  // workload stream
  logic stream_measure;
  longint stream_first;
  longint stream_last;
  int stream_lines;

  // scrub hazard trigger: a WRITE sent when the array reads this line index
  int trigger_index;
  send_t trigger_message;

  // Messages sent a set number of edges after the array samples a read of
  // their line index. The message's due holds the delay until then.
  send_t read_triggers [int];

  // Messages sent a set number of edges after a message of their key line
  // is taken, and the edge of the last such take
  send_t take_triggers [logic [31:0]];
  longint take_trigger_edge;

  // reads that no request expected, in order, and the beat 0 edges of those
  // taken while record_scrub_beats is set
  int scrub_reads [$];
  longint scrub_read_edges [$];
  longint scrub_read_edge;
  logic record_scrub_beats;
  longint scrub_beat0s [$];

  // scrub corrections that must hold req_ready low, while check_scrub_stall is set
  typedef struct {
    int index;
    longint beat0;
    logic failed;
  } stall_t;
  logic check_scrub_stall;
  stall_t stall_windows [$];
  int stall_lines;
  int stall_lines_failed;
  int stall_edges;
  int stall_offered;

  // demand lines with wrong bits: first read beat and first RDATA beat
  logic record_corrections;
  longint correction_beat0 [logic [31:0]];
  longint correction_first [logic [31:0]];

  // edge at which each line's last request was taken, while record_takes is set
  logic record_takes;
  longint taken_edge [logic [31:0]];

  // edges of the requests taken while log_takes is set, and the lines taken
  // with an older request to them still open
  logic log_takes = 1'b0;
  longint take_log [$];
  logic open_at_take [logic [31:0]];

  // every command that the array samples while record_commands is set
  logic record_commands;
  longint recorded_edges [$];
  int recorded_indices [$];
  logic recorded_writes [$];

  // flips taken out of the array when it reads this line index
  int heal_index;
  logic [279:0] heal0;
  logic [279:0] heal1;

  // results of the scripted sequence
  logic [1695:0] script_words [0:511];
  int script_length;
  logic script_wb [0:511];
  logic [39:0] script_wb_address [0:511];
  line_t script_wb_data [0:511];
  logic script_miss [0:511];
  logic [2:0] script_final [0:511];
  logic script_err [0:511];
  line_t script_data [0:511];
  logic script_done [0:511];

  // directed scenarios can narrow the ids that the ring stop hands out
  int id_first = 0;
  int id_count = 256;

  function automatic logic [7:0] allocate_id();
    for (int n = 0; n < id_count; n++) begin
      int candidate;
      candidate = id_first + ((next_id - id_first + n) % id_count + id_count) % id_count;
      if (!id_busy[candidate]) begin
        next_id = candidate + 1;
        id_busy[candidate] = 1'b1;
        return candidate[7:0];
      end
    end
    return 8'hff;
  endfunction

  function automatic logic id_free_exists();
    for (int n = id_first; n < id_first + id_count; n++)
      if (!id_busy[n])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int outstanding_count();
    int count;
    count = 0;
    for (int n = 0; n < 256; n++)
      if (requests[n].valid)
        count++;
    return count;
  endfunction

  function automatic logic deferred_in_set(int set_index);
    for (int n = 0; n < 256; n++)
      if (requests[n].valid && requests[n].deferred && set_of(requests[n].address) == set_index)
        return 1'b1;
    return 1'b0;
  endfunction

  // Another line of the set still has requests to replay after its FILL
  function automatic logic replays_in_set(logic [39:0] address);
    foreach (replays[line])
      if (line[9:0] == address[17:8] && line != line_of(address))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic may_send(send_t message);
    int decision;
    if (message.kind == SEND_RAW)
      return 1'b1;
    if (deferred_in_set(set_of(message.address)))
      return 1'b0;
    if (replays_in_set(message.address) && !send_behind_replays)
      return 1'b0;
    if (message.kind == SEND_FILL)
      return 1'b1;
    if (serial && (outstanding_count() != 0 || fill_queue.size() != 0))
      return 1'b0;
    if (!id_free_exists())
      return 1'b0;
    prune_resources(edge_count + 1);
    decision = classify(message.opcode, message.address, 1'b0);
    if (decision == CLASS_UNSURE
        && (!allow_unsure || find_pending(message.address) >= 0 || replays.exists(line_of(message.address))))
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic void send(logic [1:0] opcode, logic [39:0] address, line_t data);
    send_t message;
    message.kind = SEND_REQUEST;
    message.opcode = opcode;
    message.id = '0;
    message.address = address;
    message.data = data;
    message.split = 1'b0;
    message.raw_last = 1'b1;
    message.raw_beat = 0;
    message.script = -1;
    message.due = 0;
    send_queue.push_back(message);
  endfunction

  function automatic void send_raw(logic [1:0] opcode, logic [7:0] id, logic [39:0] address, line_t data,
                                   int beat, logic last);
    send_t message;
    message.kind = SEND_RAW;
    message.opcode = opcode;
    message.id = id;
    message.address = address;
    message.data = data;
    message.split = 1'b0;
    message.raw_last = last;
    message.raw_beat = beat;
    message.script = -1;
    message.due = 0;
    send_queue.push_back(message);
  endfunction

  function automatic void send_fill(logic [7:0] id, logic [39:0] address, longint due);
    send_t message;
    message.kind = SEND_FILL;
    message.opcode = REQ_FILL;
    message.id = id;
    message.address = address;
    message.data = '0;
    message.split = 1'b0;
    message.raw_last = 1'b1;
    message.raw_beat = 0;
    message.script = -1;
    message.due = due;
    fill_queue.push_back(message);
  endfunction

  function automatic line_t memory_read(logic [31:0] line);
    if (memory.exists(line))
      return memory[line];
    return memory_line(line);
  endfunction

  // a request or FILL is taken at this edge
  function automatic void message_taken(send_t message, longint now);
    logic [7:0] id;
    int decision;
    id = message.id;
    if (core_reset_active) begin
      if (message.kind == SEND_REQUEST)
        lost_ids[id] = 1'b1;
      return;
    end
    if (message.kind == SEND_RAW)
      return;
    if (take_triggers.exists(line_of(message.address))) begin
      send_t follower;
      follower = take_triggers[line_of(message.address)];
      follower.due = now + follower.due;
      take_triggers.delete(line_of(message.address));
      take_trigger_edge = now;
      send_queue.push_front(follower);
    end
    decision_edge = now;
    if (message.kind == SEND_FILL) begin
      last_fill_edge = now;
      perform_fill(id, message.address, message.data);
      return;
    end

    requests_taken++;
    if (record_takes)
      taken_edge[line_of(message.address)] = now;
    if (log_takes) begin
      for (int n = 0; n < 256; n++)
        if (requests[n].valid && n != id && line_of(requests[n].address) == line_of(message.address))
          open_at_take[line_of(message.address)] = 1'b1;
      take_log.push_back(now);
    end
    requests[id].valid = 1'b1;
    requests[id].opcode = message.opcode;
    requests[id].address = message.address;
    requests[id].data = message.data;
    requests[id].taken = now;
    requests[id].retry_allowed = 1'b0;
    requests[id].retry_required = 1'b0;
    requests[id].deferred = 1'b0;
    requests[id].maybe = 1'b0;
    requests[id].miss_seen = 1'b0;
    requests[id].replay = 1'b0;
    requests[id].script = message.script;
    prune_resources(now);
    requests[id].lost = 1'b0;
    if (find_pending(message.address) < 0 && !replays.exists(line_of(message.address)))
      requests[id].lost = tag_lookup(set_of(message.address));
    decision = classify(message.opcode, message.address, requests[id].lost);
    case (decision)
      CLASS_DO: begin
        perform(id, 1'b0);
      end
      CLASS_RETRY: begin
        requests[id].retry_allowed = 1'b1;
        requests[id].retry_required = 1'b1;
        retries_required++;
      end
      CLASS_MAYBE: begin
        requests[id].retry_allowed = 1'b1;
        requests[id].maybe = 1'b1;
        requests_maybe++;
        perform(id, 1'b1);
      end
      default: begin
        requests[id].retry_allowed = 1'b1;
        requests[id].deferred = 1'b1;
        requests_deferred++;
        if (message.opcode == REQ_READ)
          resource_add(queue_use, id, line_of(message.address), 1'b0, 1'b1);
        if (find_victim(set_of(message.address)) >= 0)
          if (model_state[line_index(find_victim(set_of(message.address)), set_of(message.address))] == STATE_DIRTY)
            resource_add(writeback_use, id, 32'h0, 1'b0, 1'b1);
      end
    endcase
  endfunction

  // Choose and drive the request beat for this edge, and note a transfer.
  function automatic void request_step(longint now);
    logic moved;

    if (!current_active) begin
      if (gap_left > 0) begin
        gap_left--;
      end else begin
        for (int i = 0; i < fill_queue.size(); i++) begin
          if (!hold_fills && fill_queue[i].due <= now && may_send(fill_queue[i])) begin
            current = fill_queue[i];
            current.data = memory_read(line_of(current.address));
            fill_queue.delete(i);
            current_active = 1'b1;
            break;
          end
        end
        if (!current_active && !hold_sends && send_queue.size() != 0 && send_queue[0].due <= now
            && may_send(send_queue[0])) begin
          current = send_queue.pop_front();
          if (current.kind == SEND_REQUEST)
            current.id = allocate_id();
          current_active = 1'b1;
        end
        if (current_active) begin
          current_beat = (current.kind == SEND_RAW) ? current.raw_beat : 0;
          current_low_bits = random32()[7:0];
        end
      end
    end

    req_valid = 1'b0;
    req_opcode = random32()[1:0];
    req_id = random32()[7:0];
    req_addr = {random32()[7:0], random32()};
    req_data = {8{random32()}};
    req_last = random32()[0];
    if (current_active && !(current.split && current_beat == 1 && !split_release)) begin
      req_valid = 1'b1;
      req_opcode = current.opcode;
      req_id = current.id;
      req_addr = {current.address[39:8], current_low_bits};
      req_data = current.data[256 * current_beat +: 256];
      if (current.kind == SEND_RAW)
        req_last = current.raw_last;
      else
        req_last = (current.opcode == REQ_READ) || (current_beat == 1);
    end

    moved = req_valid && req_ready;
    if (moved && !core_reset_active && first_message_after_init == 0)
      first_message_after_init = now;
    if (moved && release_edge != 0 && released_taken == 0)
      released_taken = now;
    if (moved) begin
      if (req_last || current.kind == SEND_RAW) begin
        current_active = 1'b0;
        gap_left = random_below(gap_max + 1);
        if (current.kind == SEND_FILL && fill_frees[current.id]) begin
          fill_frees[current.id] = 1'b0;
          id_busy[current.id] = 1'b0;
        end
        if (trace)
          $display("TRACE %0d taken kind %0d opcode %0d id %0d address %h", now, current.kind, current.opcode,
                   current.id, current.address);
        message_taken(current, now);
      end else begin
        current_beat++;
      end
    end
  endfunction

  // Only a demand RDATA is set aside. Any other response still expected
  // from an earlier decision is a waiting head that this one passed. A WB
  // may pass any head but a WB of its own line, since WBs of one line leave
  // in eviction order. Another response may pass any head but one of its
  // own line, where a WB head stands for the MISS or WACK of its request.
  // Replayed and deferred requests, and those taken behind their line's
  // replays, are left out, because the bench does not know when the slice
  // decided them.
  function automatic logic set_aside_kind(expect_t entry);
    return entry.opcode == RSP_RDATA && !requests[entry.id].miss_seen && !requests[entry.id].lost;
  endfunction

  function automatic logic shares_line_with_head(expect_t entry, expect_t head);
    logic [31:0] line;
    line = line_of(entry.address);
    if (entry.opcode == RSP_WB)
      return head.opcode == RSP_WB && line == line_of(head.address);
    if (head.opcode != RSP_WB && line == line_of(head.address))
      return 1'b1;
    return line == line_of(requests[head.id].address);
  endfunction

  function automatic void check_passing(expect_t entry, int position);
    logic passed;
    passed = 1'b0;
    for (int i = 0; i < position; i++) begin
      expect_t head;
      head = expected[i];
      if (head.id == entry.id || head.optional || head.decided_late || head.replayed || set_aside_kind(head))
        continue;
      passed = 1'b1;
      if (entry.opcode == RSP_WB && shares_line_with_head(entry, head))
        fail($sformatf("WB id %0d (victim %h) passed WB id %0d of the same line, which was evicted earlier", entry.id,
                       entry.address, head.id));
      else if (shares_line_with_head(entry, head))
        fail($sformatf("%s id %0d for line %h passed %s id %0d for line %h, whose request has that line and was decided earlier",
                       opcode_name(entry.opcode), entry.id, entry.address, opcode_name(head.opcode), head.id,
                       head.address));
    end
    if (passed)
      passings_seen++;
  endfunction

  // a complete response message
  function automatic void response_message(logic [2:0] opcode, logic [7:0] id, logic [39:0] address,
                                           line_t data, logic err, longint first_edge, longint now);
    int position;
    int place;
    expect_t entry;
    send_t again;
    seen_messages[opcode]++;
    last_response_edge = now;
    if (log_responses) begin
      logged_t logged;
      logged.opcode = opcode;
      logged.id = id;
      logged.address = address;
      logged.data = data;
      logged.at = now;
      logged.taken = requests[id].valid ? requests[id].taken : -1;
      response_log.push_back(logged);
    end
    if (trace)
      $display("TRACE %0d response %s id %0d address %h err %0d first beat %0d", now, opcode_name(opcode), id,
               address, err, first_edge);

    if (!requests[id].valid) begin
      fail($sformatf("%s id %0d address %h without an outstanding request", opcode_name(opcode), id, address));
      return;
    end

    if (opcode == RSP_RETRY) begin
      if (line_answered_take.exists(line_of(address)) && line_answered_take[line_of(address)] > requests[id].taken)
        fail($sformatf("RETRY id %0d for line %h (taken at edge %0d) left after %s id %0d of a request to that line taken later, at edge %0d: only a RETRY may leave ahead of older responses to its line, never behind newer ones (Bauska-LLC interface, Ordering)",
                       id, address, requests[id].taken, opcode_name(line_answered_opcode[line_of(address)]),
                       line_answered_id[line_of(address)], line_answered_take[line_of(address)]));
      if (!requests[id].retry_allowed) begin
        fail($sformatf("RETRY to id %0d (%s %h) where the request must be performed", id,
                       requests[id].opcode == REQ_READ ? "READ" : "WRITE", requests[id].address));
        return;
      end
      if (!requests[id].retry_required)
        retries_optional++;
      for (int i = expected.size() - 1; i >= 0; i--)
        if (expected[i].id == id)
          expected.delete(i);
      for (int i = order.size() - 1; i >= 0; i--)
        if (order[i].id == id)
          order.delete(i);
      for (int i = waiting.size() - 1; i >= 0; i--)
        if (waiting[i].id == id)
          waiting.delete(i);
      resource_drop(queue_use, id);
      resource_drop(writeback_use, id);
      if (requests[id].replay)
        replay_done(requests[id].address);
      if (requests[id].opcode == REQ_READ)
        forget_read(int'(id));
      requests[id].valid = 1'b0;
      id_busy[id] = 1'b0;
      again.kind = SEND_REQUEST;
      again.opcode = requests[id].opcode;
      again.id = '0;
      again.address = requests[id].address;
      again.data = requests[id].data;
      again.split = 1'b0;
      again.raw_last = 1'b1;
      again.raw_beat = 0;
      again.script = requests[id].script;
      again.due = now + 1 + random_below(retry_delay_max + 1);
      send_queue.push_front(again);
      return;
    end

    if (requests[id].retry_required) begin
      fail($sformatf("%s to id %0d where only RETRY is allowed (%s %h)", opcode_name(opcode), id,
                     requests[id].opcode == REQ_READ ? "READ" : "WRITE", requests[id].address));
      return;
    end

    if (requests[id].deferred) begin
      requests[id].deferred = 1'b0;
      resource_drop(queue_use, id);
      resource_drop(writeback_use, id);
      perform_late = 1'b1;
      perform(id, 1'b0);
      perform_late = 1'b0;
    end

    position = -1;
    foreach (expected[i])
      if (expected[i].id == id) begin
        position = i;
        break;
      end
    if (position < 0) begin
      fail($sformatf("%s id %0d address %h not expected", opcode_name(opcode), id, address));
      return;
    end
    entry = expected[position];
    if (entry.opcode != opcode || entry.address != address) begin
      fail($sformatf("id %0d: expected %s address %h, seen %s address %h", id, opcode_name(entry.opcode),
                     entry.address, opcode_name(opcode), address));
      return;
    end
    if (entry.err != err)
      fail($sformatf("id %0d %s address %h: expected rsp_err %0d, seen %0d", id, opcode_name(opcode), address,
                     entry.err, err));
    if (entry.data != data)
      fail($sformatf("id %0d %s address %h: data differs\n  expected %h\n  seen     %h", id, opcode_name(opcode),
                     address, entry.data, data));
    if (!entry.decided_late)
      check_passing(entry, position);
    expected.delete(position);

    // order on the line
    if (opcode != RSP_WB) begin
      place = -1;
      foreach (order[i])
        if (order[i].line == line_of(address)) begin
          if (order[i].id == id && order[i].opcode == opcode) begin
            place = i;
            break;
          end
          if (!order[i].optional) begin
            fail($sformatf("%s id %0d for line %h came before %s id %0d that was taken earlier",
                           opcode_name(opcode), id, address, opcode_name(order[i].opcode), order[i].id));
            place = -2;
            break;
          end
        end
      if (place == -1)
        fail($sformatf("%s id %0d for line %h is not in the line's order", opcode_name(opcode), id, address));
      if (place >= 0) begin
        for (int i = place - 1; i >= 0; i--)
          if (order[i].line == line_of(address)) begin
            requests[order[i].id].retry_required = 1'b1;
            order.delete(i);
            place--;
          end
        order.delete(place);
      end
    end

    // a WB before the MISS or WACK of the request that evicted its line
    if (opcode == RSP_MISS || opcode == RSP_WACK)
      foreach (expected[i])
        if (expected[i].opcode == RSP_WB && expected[i].id == id)
          fail($sformatf("%s id %0d for line %h before the WB of its victim %h", opcode_name(opcode), id, address,
                         expected[i].address));

    // a WB before any later MISS of its line
    if (opcode == RSP_MISS)
      foreach (expected[i])
        if (expected[i].opcode == RSP_WB && line_of(expected[i].address) == line_of(address))
          fail($sformatf("MISS id %0d for line %h before the WB of that line (id %0d)", id, address, expected[i].id));

    // an older WB of the line before a WACK that installs it again
    if (opcode == RSP_WACK)
      foreach (expected[i])
        if (expected[i].opcode == RSP_WB && line_of(expected[i].address) == line_of(address) && expected[i].id != id
            && !expected[i].optional && expected[i].decided < entry.decided)
          fail($sformatf("WACK id %0d for line %h (decided at edge %0d) before the WB of that line's older dirty copy (id %0d, decided at edge %0d): that WB must leave first (Bauska-LLC interface, Ordering)",
                         id, address, entry.decided, expected[i].id, expected[i].decided));

    if (opcode != RSP_WB && (!line_answered_take.exists(line_of(address))
                             || requests[id].taken > line_answered_take[line_of(address)])) begin
      line_answered_take[line_of(address)] = requests[id].taken;
      line_answered_id[line_of(address)] = id;
      line_answered_opcode[line_of(address)] = opcode;
    end

    if (opcode == RSP_WB) begin
      memory[line_of(address)] = data;
      resource_free(writeback_use, id, now);
    end

    if (opcode == RSP_MISS) begin
      requests[id].miss_seen = 1'b1;
      send_fill(id, address, now + 1 + random_below(fill_delay_max + 1));
    end

    // read to response
    if (reg_control[0])
      scrub_used = 1'b1;
    if (opcode == RSP_RDATA) begin
      string judged;
      string found;
      string outcome;
      longint command;
      logic clean;
      int checked;
      command = read_beat0_of[id] - edram.latency;
      checked = response_checks;
      clean = line_clean(id, address, entry);
      if (clean) begin
        read_response(id, address, entry.index, first_edge, entry.decided);
      end else begin
        if (record_corrections && read_beat0_of[id] >= 0 && read_index_of[id] == entry.index) begin
          correction_beat0[line_of(address)] = read_beat0_of[id];
          correction_first[line_of(address)] = first_edge;
        end
        read_beat0_of[id] = -1;
      end
      if (clean != entry.measure) begin
        judged = entry.measure ? "clean" : "with wrong bits";
        found = clean ? "clean" : "with wrong bits";
        outcome = "left out of the figure";
        if (response_checks != checked)
          outcome = $sformatf("measured at %0d cycles", response_cycles[entry.index]);
        else if (clean)
          outcome = "left out as an exception";
        $display("read to response: line %h (index %0d, RDATA id %0d) was %s when its READ was taken at edge %0d, and its read command sampled at edge %0d found it %s, so it is %s",
                 address, entry.index, id, judged, requests[id].taken, command, found, outcome);
      end
    end
    line_last_edge[line_of(address)] = now;

    if (stream_measure && opcode == RSP_RDATA) begin
      if (stream_lines == 0)
        stream_first = first_edge;
      stream_last = now;
      stream_lines++;
    end

    if (requests[id].script >= 0) begin
      int s;
      s = requests[id].script;
      if (opcode == RSP_WB) begin
        script_wb[s] = 1'b1;
        script_wb_address[s] = address;
        script_wb_data[s] = data;
      end
      if (opcode == RSP_MISS)
        script_miss[s] = 1'b1;
      if (entry.final_message) begin
        script_final[s] = opcode;
        script_err[s] = err;
        script_data[s] = data;
        script_done[s] = 1'b1;
      end
    end

    if (entry.final_message) begin
      resource_free(queue_use, id, now);
      if (requests[id].replay)
        replay_done(requests[id].address);
      requests[id].valid = 1'b0;
      id_busy[id] = 1'b0;
    end
  endfunction

  // An RDATA is of a clean line when the codeword that the array returned
  // for its own read had no wrong bit. The array decides that as it samples
  // the read command, so bits flipped after the take and before that edge
  // count, and every such decision must match the beats that the read port
  // returned. A line whose own read the bench cannot identify keeps the
  // model's judgement at the take.
  function automatic logic line_clean(logic [7:0] id, logic [39:0] address, expect_t entry);
    logic clean;
    longint beat0;
    beat0 = read_beat0_of[id];
    if (!entry.array_read || beat0 < 0 || read_index_of[id] != entry.index)
      return entry.measure;
    clean = read_clean_of[id];
    classified_reads++;
    if (returned_clean_of[id] < 0)
      fail($sformatf("RDATA id %0d for line %h: the read port did not return both beats of its read (beat 0 at edge %0d)",
                     id, address, beat0));
    else if (returned_clean_of[id] != int'(clean) && clean)
      fail($sformatf("RDATA id %0d for line %h (index %0d) is classified clean, but the beats returned at edges %0d and %0d are no codeword",
                     id, address, entry.index, beat0, beat0 + 1));
    else if (returned_clean_of[id] != int'(clean))
      fail($sformatf("RDATA id %0d for line %h (index %0d) is classified as read with wrong bits, but the beats returned at edges %0d and %0d are a codeword",
                     id, address, entry.index, beat0, beat0 + 1));
    if (clean && !entry.measure)
      reclassified_clean++;
    if (!clean && entry.measure)
      reclassified_errored++;
    return clean;
  endfunction

  // Read-to-response bound of a clean line. A line is left out only as the
  // interface allows (rsp_ready low in its window, six older beats at edges
  // 1 to 6, or a wait for an older response to its own line), or when the
  // bench cannot tell which read was its own. Every line over 6 is printed;
  // the scenarios that set check_read_response also fail on it. With
  // judge_to_bound set the window for rsp_ready ends 6 edges after beat 0,
  // because a line still waiting there with rsp_ready high has missed the
  // bound whatever happens later.
  function automatic void read_response(logic [7:0] id, logic [39:0] address, int index, longint first_edge,
                                        longint decided);
    longint beat0;
    longint window_end;
    longint other;
    int cycles;
    int reason;
    string text;
    beat0 = read_beat0_of[id];
    other = other_beat0_of[id];
    read_beat0_of[id] = -1;
    other_beat0_of[id] = -1;

    // A second read of the line in the window (scrub, or a victim read whose
    // request was open) cannot be told from the line's own. A clean line
    // leaves at least 4 edges after its beat 0, so the later read is taken
    // whenever the line could have come from it.
    if (beat0 >= 0 && other >= 0 && other < first_edge && other != beat0) begin
      longint later;
      longint earlier;
      later = (other > beat0) ? other : beat0;
      earlier = (other > beat0) ? beat0 : other;
      beat0 = (first_edge - later >= 4) ? later : earlier;
      shared_with_scrub++;
    end

    window_end = first_edge;
    if (judge_to_bound && first_edge > beat0 + 6)
      window_end = beat0 + 6;
    reason = -1;
    if (beat0 < 0 || read_index_of[id] != index || first_edge - beat0 >= CHANNEL_HISTORY)
      reason = EXCLUDE_UNMATCHED;
    else if (ready_low_total[window_end % CHANNEL_HISTORY] != ready_low_total[(beat0 - 1) % CHANNEL_HISTORY])
      reason = EXCLUDE_READY;
    else if (line_last_edge.exists(line_of(address)) && line_last_edge[line_of(address)] > beat0 + 5)
      reason = EXCLUDE_SAME_LINE;
    else if (first_edge - beat0 > 6 && six_older_beats(beat0, decided))
      reason = EXCLUDE_SIX_BEATS;
    if (reason >= 0) begin
      excluded[reason]++;
      line_left_out[line_of(address)] = reason;
      return;
    end

    cycles = int'(first_edge - beat0);
    response_checks++;
    response_cycles[index] = cycles;
    if (!line_response_cycles.exists(line_of(address)) || cycles > line_response_cycles[line_of(address)]) begin
      line_response_cycles[line_of(address)] = cycles;
      line_over_text.delete(line_of(address));
    end
    if (cycles > worst_read_response) begin
      worst_read_response = cycles;
      worst_line_text = $sformatf("line %h (index %0d, id %0d) %0d cycles, %s", address, index, id, cycles,
                                  channel_summary(beat0, first_edge, decided));
    end
    if (cycles > 6) begin
      responses_over++;
      if (ready_low_total[(beat0 - 1) % CHANNEL_HISTORY] != ready_low_total[(beat0 - 33) % CHANNEL_HISTORY])
        over_after_ready_low++;
      text = $sformatf("clean line %h (index %0d, RDATA id %0d) took %0d cycles from its first read beat to its first RDATA beat at L = %0d, bound 6: %s",
                       address, index, id, cycles, edram.latency, channel_summary(beat0, first_edge, decided));
      $display("read to response over 6 at edge %0d: %s", first_edge, text);
      if (line_response_cycles[line_of(address)] == cycles)
        line_over_text[line_of(address)] = text;
      if (check_read_response)
        fail_bound(text);
    end
  endfunction

  // Beats taken at every edge from 1 to 6 after beat 0, each of a response
  // decided before the line. A beat of a later decision does not count,
  // because the line could have gone ahead of it.
  function automatic logic six_older_beats(longint beat0, longint decided);
    for (int k = 1; k <= 6; k++)
      if (channel_beat[(beat0 + k) % CHANNEL_HISTORY] < 0 || channel_age[(beat0 + k) % CHANNEL_HISTORY] >= decided)
        return 1'b0;
    return 1'b1;
  endfunction

  // The response channel between a line's beat 0 and its first RDATA beat
  function automatic string channel_summary(longint beat0, longint first_edge, longint decided);
    int beats [8];
    int newer;
    int idle;
    int held;
    string text;
    newer = 0;
    idle = 0;
    held = 0;
    for (int n = 0; n < 8; n++)
      beats[n] = 0;
    for (longint at = beat0; at < first_edge; at++) begin
      int state;
      state = channel_beat[at % CHANNEL_HISTORY];
      if (state >= 0 && channel_age[at % CHANNEL_HISTORY] >= decided)
        newer++;
      else if (state >= 0)
        beats[state]++;
      else if (state == -1)
        idle++;
      else
        held++;
    end
    text = $sformatf("%0d beats of older responses (RDATA %0d, MISS %0d, WB %0d, RETRY %0d, WACK %0d), %0d of later ones, %0d idle edges",
                     beats[RSP_RDATA] + beats[RSP_MISS] + beats[RSP_WB] + beats[RSP_RETRY] + beats[RSP_WACK],
                     beats[RSP_RDATA], beats[RSP_MISS], beats[RSP_WB], beats[RSP_RETRY], beats[RSP_WACK], newer, idle);
    if (held != 0)
      text = {text, $sformatf(", %0d edges with rsp_ready low", held)};
    if (ready_low_total[(beat0 - 1) % CHANNEL_HISTORY] != ready_low_total[(beat0 - 33) % CHANNEL_HISTORY])
      text = {text, ", rsp_ready low in the 32 cycles before beat 0"};
    else
      text = {text, ", rsp_ready high"};
    return text;
  endfunction

  // Decision edge of the response that a beat belongs to. Beats that the
  // bench cannot place count as newer than every line.
  function automatic longint response_age(logic [2:0] opcode, logic [7:0] id);
    if (!requests[id].valid)
      return AGE_UNKNOWN;
    if (opcode == RSP_RETRY || requests[id].deferred)
      return requests[id].taken;
    foreach (expected[i])
      if (expected[i].id == id && expected[i].opcode == opcode)
        return expected[i].decided;
    return AGE_UNKNOWN;
  endfunction

  // Look at the response beat for this edge and take it if ready is high.
  function automatic void response_step(longint now);
    logic moved;
    logic in_window;

    in_window = core_reset_active;
    if (initial_reset) begin
      rsp_ready = 1'b0;
      previous_valid = 1'b0;
      ready_low_running++;
      ready_low_total[now % CHANNEL_HISTORY] = ready_low_running;
      channel_beat[now % CHANNEL_HISTORY] = -2;
      channel_age[now % CHANNEL_HISTORY] = AGE_UNKNOWN;
      return;
    end
    if (ready_forced_low || ready_low_edges.exists(now))
      rsp_ready = 1'b0;
    else if (hold_after_first_beat && response_open)
      rsp_ready = 1'b0;
    else
      rsp_ready = (random_below(100) < ready_percent);
    ready_low_edges.delete(now);
    if (!rsp_ready)
      last_ready_low = now;
    if (!rsp_ready)
      ready_low_running++;
    ready_low_total[now % CHANNEL_HISTORY] = ready_low_running;
    channel_beat[now % CHANNEL_HISTORY] = !rsp_valid ? -1 : !rsp_ready ? -2 : int'(rsp_opcode);
    channel_age[now % CHANNEL_HISTORY] = AGE_UNKNOWN;

    // a beat that has not moved stays
    if (previous_valid && !previous_moved && !in_window) begin
      if (!rsp_valid)
        fail("rsp_valid withdrawn before the beat moved");
      else if (rsp_opcode != previous_opcode || rsp_id != previous_id || rsp_addr != previous_address
               || rsp_data != previous_data || rsp_last != previous_last || rsp_err != previous_err)
        fail("response beat changed before it moved");
    end
    moved = rsp_valid && rsp_ready;
    previous_valid = rsp_valid;
    previous_moved = moved;
    previous_opcode = rsp_opcode;
    previous_id = rsp_id;
    previous_address = rsp_addr;
    previous_data = rsp_data;
    previous_last = rsp_last;
    previous_err = rsp_err;
    if (!moved)
      return;

    if (!response_open)
      open_age = response_age(rsp_opcode, rsp_id);
    channel_age[now % CHANNEL_HISTORY] = open_age;

    if (rsp_addr[7:0] != 8'h00)
      fail($sformatf("rsp_addr %h has bits 7:0 set", rsp_addr));
    if (!response_open) begin
      if (rsp_opcode > RSP_WACK) begin
        fail($sformatf("response opcode %0d", rsp_opcode));
        return;
      end
      if (rsp_opcode == RSP_RDATA || rsp_opcode == RSP_WB) begin
        if (rsp_last)
          fail($sformatf("first beat of %s id %0d has rsp_last set", opcode_name(rsp_opcode), rsp_id));
        response_open = 1'b1;
        open_opcode = rsp_opcode;
        open_id = rsp_id;
        open_address = rsp_addr;
        open_data = rsp_data;
        open_err = rsp_err;
        open_edge = now;
      end else begin
        if (!rsp_last)
          fail($sformatf("%s id %0d without rsp_last", opcode_name(rsp_opcode), rsp_id));
        if (rsp_data != '0)
          fail($sformatf("%s id %0d with nonzero rsp_data", opcode_name(rsp_opcode), rsp_id));
        if (rsp_err && rsp_opcode != RSP_WACK)
          fail($sformatf("%s id %0d with rsp_err set", opcode_name(rsp_opcode), rsp_id));
        response_message(rsp_opcode, rsp_id, rsp_addr, '0, rsp_err, now, now);
      end
    end else begin
      if (rsp_opcode != open_opcode || rsp_id != open_id || rsp_addr != open_address || !rsp_last
          || rsp_err != open_err) begin
        fail($sformatf("second beat (%s id %0d address %h last %0d err %0d) does not continue %s id %0d address %h",
                       opcode_name(rsp_opcode), rsp_id, rsp_addr, rsp_last, rsp_err, opcode_name(open_opcode),
                       open_id, open_address));
        response_open = 1'b0;
        return;
      end
      response_open = 1'b0;
      response_message(open_opcode, open_id, open_address, {rsp_data, open_data}, open_err, open_edge, now);
    end
  endfunction

  // A read that no request expects is a scrub read, or the victim read of a
  // request whose outcome was open at the time. A demand READ of the same
  // line that is waiting for its RDATA keeps it as a second candidate.
  function automatic void read_sampled(int index, longint beat0, logic clean);
    int id;
    if (expected_reads[index].size() == 0) begin
      extra_reads++;
      scrub_reads.push_back(index);
      scrub_read_edge = beat0 - edram.latency;
      scrub_read_edges.push_back(scrub_read_edge);
      if (record_scrub_beats)
        scrub_beat0s.push_back(beat0);
      if (check_scrub_stall && !reg_control[1] && !edram.stored_clean(index)) begin
        stall_t window;
        window.index = index;
        window.beat0 = beat0;
        window.failed = 1'b0;
        stall_windows.push_back(window);
      end
      for (int n = 0; n < 256; n++)
        if (requests[n].valid && requests[n].opcode == REQ_READ && read_index_of[n] == index)
          other_beat0_of[n] = beat0;
      return;
    end
    id = expected_reads[index].pop_front();
    if (id >= 0) begin
      read_beat0_of[id] = beat0;
      read_clean_of[id] = clean;
      returned_clean_of[id] = -1;
      return_beat0.push_back(beat0);
      return_id.push_back(id);
    end
  endfunction

  // beats of the requests' own reads at the read port, as the slice samples them
  always @(posedge clk) begin
    longint now;
    now = edge_count + 1;
    while (return_beat0.size() != 0 && return_beat0[0] + 1 < now) begin
      void'(return_beat0.pop_front());
      void'(return_id.pop_front());
      returned_beat0_valid = 1'b0;
    end
    if (return_beat0.size() != 0 && return_beat0[0] + 1 == now) begin
      if (returned_beat0_valid && edram_rd_valid)
        returned_clean_of[return_id[0]] = int'(is_codeword(returned_beat0, edram_rd_data));
      void'(return_beat0.pop_front());
      void'(return_id.pop_front());
      returned_beat0_valid = 1'b0;
    end
    if (return_beat0.size() != 0 && return_beat0[0] == now) begin
      returned_beat0 = edram_rd_data;
      returned_beat0_valid = edram_rd_valid;
    end
  end

  // request-to-command figure, from the commands that the array sampled
  function automatic void command_step();
    while (edram.command_edge.size() != 0) begin
      longint now;
      int index;
      logic write;
      logic clean;
      now = edram.command_edge.pop_front();
      index = edram.command_index.pop_front();
      write = edram.command_write.pop_front();
      clean = edram.command_clean.pop_front();
      if (trace)
        $display("TRACE %0d array %s line %0d", now, write ? "write" : "read", index);
      if (record_commands) begin
        recorded_edges.push_back(now);
        recorded_indices.push_back(index);
        recorded_writes.push_back(write);
      end
      if (write) begin
        command_wait[index].delete();
        array_write_edge[index] = now;
      end else begin
        read_sampled(index, now + edram.latency, clean);
        if (read_triggers.exists(index)) begin
          send_t message;
          message = read_triggers[index];
          message.due = now + message.due;
          read_triggers.delete(index);
          send_queue.push_front(message);
        end
        if (trigger_index == index) begin
          trigger_index = -1;
          send_queue.push_front(trigger_message);
        end
        if (heal_index == index) begin
          heal_index = -1;
          edram.flip(index, heal0, heal1);
        end
        if (command_wait[index].size() != 0) begin
          longint taken;
          int cycles;
          taken = command_wait[index].pop_front();
          cycles = int'(now - taken);
          command_checks++;
          if (cycles > worst_request_command)
            worst_request_command = cycles;
          if (check_request_command && cycles > 6)
            fail_bound($sformatf("read command for line %0d sampled %0d cycles after its READ was taken, bound 6",
                           index, cycles));
        end
      end
    end
  endfunction

  // A scrub line with errors stops admission as a demand line does, from the
  // cycle after its zero flag is registered at beat 0 + 2 until its result is
  // patched. req_ready for beat 0 + 3 was computed before the flag, and the
  // patch after the result has no fixed length, so only beat 0 + 4 to the
  // result edge is checked. The corrector takes the line at beat 0 + 4 at the
  // earliest, and its result comes 45 cycles later.
  function automatic void scrub_stall_step(longint now);
    logic counted;
    if (core_reset_active)
      stall_windows.delete();
    while (stall_windows.size() != 0 && now > stall_windows[0].beat0 + 4 + 45) begin
      stall_lines++;
      if (stall_windows[0].failed)
        stall_lines_failed++;
      stall_windows.delete(0);
    end
    counted = 1'b0;
    foreach (stall_windows[i]) begin
      if (now < stall_windows[i].beat0 + 4)
        continue;
      if (!counted) begin
        stall_edges++;
        if (req_valid)
          stall_offered++;
        counted = 1'b1;
      end
      if (req_ready && !stall_windows[i].failed) begin
        stall_windows[i].failed = 1'b1;
        fail($sformatf("req_ready high at edge %0d, %0d edges after beat 0 of scrub line %0d with errors (beat 0 at edge %0d): its correction must hold req_ready low from edge %0d to its result at edge %0d",
                       now, now - stall_windows[i].beat0, stall_windows[i].index, stall_windows[i].beat0,
                       stall_windows[i].beat0 + 4, stall_windows[i].beat0 + 4 + 45));
      end
    end
  endfunction

  // Reset checks: from the fifth edge after rst_n falls until the init
  // walk ends, the slice takes no beat and sends none.
  function automatic int array_mode(longint now);
    if (core_reset_active && now >= reset_fall_edge + 5 && (reset_rise_edge == 0 || now <= reset_rise_edge))
      return 0;
    if (reset_rise_edge != 0 && now >= reset_rise_edge + 6)
      return 1;
    return 2;
  endfunction

  function automatic void reset_step(longint now);
    logic quiet;
    quiet = core_reset_active && now >= reset_fall_edge + 5;
    if (quiet && !flushed)
      flush_for_reset();
    if (quiet && req_ready && (reset_rise_edge == 0 || now < reset_rise_edge + 300))
      fail($sformatf("req_ready high at edge %0d during core reset or the init walk", now));
    if (quiet && rsp_valid)
      fail($sformatf("rsp_valid high at edge %0d during core reset", now));
    if (core_reset_active && reset_rise_edge != 0 && req_ready) begin
      int walk;
      walk = int'(now - reset_rise_edge);
      if (walk < 318 || walk > 330)
        fail($sformatf("init walk ended %0d cycles after rst_n rose, expected 320 after the synchronizer", walk));
      init_done_edge = now;
      init_seen = 1'b1;
      core_reset_active = 1'b0;
    end
  endfunction

  // every falling edge of clk
  logic bench_running;
  logic initial_reset;
  logic scrub_used;
  longint stop_edge;
  longint progress_edge;

  // req_ready and rsp_valid come from flops, so they hold between edges
  // whatever the bench drives at the falling edge or does with rst_n.
  logic req_ready_seen;
  logic rsp_valid_seen;

  always @(negedge clk) begin
    #(period_ns * 0.4);
    if (bench_running && !initial_reset && (req_ready !== req_ready_seen || rsp_valid !== rsp_valid_seen))
      fail($sformatf("req_ready or rsp_valid changed between edges (%0d %0d, seen %0d %0d at the falling edge)",
                     req_ready, rsp_valid, req_ready_seen, rsp_valid_seen));
  end

  always @(negedge clk) begin
    if (bench_running) begin
      longint now;
      now = edge_count + 1;
      req_ready_seen = req_ready;
      rsp_valid_seen = rsp_valid;
      edram.step(now, array_mode(now), !core_reset_active);
      command_step();
      reset_step(now);
      response_step(now);
      release_step(now);
      request_step(now);
      scrub_stall_step(now);
      if (idle_go)
        idle_step();
      if (last_response_edge > progress_edge)
        progress_edge = last_response_edge;
      if (outstanding_count() == 0 || ready_forced_low || hold_fills || core_reset_active)
        progress_edge = now;
      if (now > progress_edge + 5000) begin
        fail("no response for 5000 cycles with requests outstanding");
        progress_edge = now;
      end
      if (total_errors() != bound_errors && stop_edge == 0 && !keep_going)
        stop_edge = now + 400;
      if (stop_edge != 0 && now >= stop_edge) begin
        bench_running = 1'b0;
        finish_run();
      end
      if (now > edge_limit) begin
        fail($sformatf("watchdog: run passed %0d cycles", edge_limit));
        bench_running = 1'b0;
        finish_run();
      end
    end
  end

  // sequencer waits
  task automatic wait_edges(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic logic ring_idle();
    return send_queue.size() == 0 && fill_queue.size() == 0 && !current_active && outstanding_count() == 0
           && !response_open;
  endfunction

  // Traffic drains in the falling-edge process, so the sequencer only waits.
  logic idle_go;
  int idle_phase;
  int idle_limit;
  longint idle_start;

  task automatic wait_idle(int limit);
    idle_limit = limit;
    idle_start = edge_count;
    idle_phase = 0;
    idle_go = 1'b1;
    while (idle_go)
      @(negedge clk);
  endtask

  function automatic void idle_step();
    if (idle_phase == 0) begin
      if (ring_idle()) begin
        idle_phase = 24;
      end else if (edge_count - idle_start > idle_limit) begin
        fail($sformatf("traffic did not drain in %0d cycles: %0d requests outstanding, %0d to send, %0d FILLs",
                       idle_limit, outstanding_count(), send_queue.size(), fill_queue.size()));
        for (int n = 0; n < 256; n++)
          if (requests[n].valid)
            $display("  outstanding id %0d %s %h taken at edge %0d", n,
                     requests[n].opcode == REQ_READ ? "READ" : "WRITE", requests[n].address, requests[n].taken);
        send_queue.delete();
        fill_queue.delete();
        idle_phase = 24;
      end
      return;
    end
    idle_phase--;
    if (idle_phase != 0)
      return;
    foreach (expected[i])
      if (!expected[i].optional)
        fail($sformatf("expected %s id %0d address %h never came", opcode_name(expected[i].opcode), expected[i].id,
                       expected[i].address));
    expected.delete();
    order.delete();
    idle_go = 1'b0;
  endfunction

  // register model
  function automatic logic [31:0] saturated(int value);
    return (value > 65535) ? 32'd65535 : value;
  endfunction

  function automatic logic [31:0] register_value(logic [11:0] address);
    case (address)
      12'h000: return REVISION_ID;
      12'h004: return reg_control;
      12'h008: return reg_scrub_rate;
      12'h00C: return 32'h1;
      12'h010: return saturated(count_corrected_lines);
      12'h014: return saturated(count_corrected_bits);
      12'h018: return saturated(count_uncorrectable);
      12'h01C: return saturated(count_tag_corrections);
      12'h020: return saturated(count_tag_uncorrectable);
      12'h024: return reg_last_uncorrectable;
      12'h028: return reg_inject;
      12'h02C: return reg_inject_tag;
      12'h030: return reg_inject_line[0];
      12'h034: return reg_inject_line[1];
      12'h038: return reg_inject_line[2];
      12'h03C: return reg_inject_line[3];
      default: return 32'h0;
    endcase
  endfunction

  // columns that the enabled INJECT_LINEn positions flip
  function automatic void injection_flips(output logic [279:0] flips0, output logic [279:0] flips1);
    flips0 = '0;
    flips1 = '0;
    for (int n = 0; n < 4; n++)
      if (reg_inject_line[n][15])
        for (int beat = 0; beat < 2; beat++)
          for (int column = 0; column < 280; column++)
            if (column_position[beat][column] == int'(reg_inject_line[n][9:0])) begin
              if (beat == 0)
                flips0[column] = !flips0[column];
              else
                flips1[column] = !flips1[column];
            end
  endfunction

  function automatic void register_written(logic [11:0] address, logic [31:0] data);
    logic [279:0] flips0;
    logic [279:0] flips1;
    case (address)
      12'h004: reg_control = data & CONTROL_BITS;
      12'h008: reg_scrub_rate = data & 32'hFFFF;
      12'h010: count_corrected_lines = 0;
      12'h014: count_corrected_bits = 0;
      12'h018: count_uncorrectable = 0;
      12'h01C: count_tag_corrections = 0;
      12'h020: count_tag_uncorrectable = 0;
      12'h028: begin
        reg_inject = data & 32'h3;
        inject_line_expected = data[0];
        inject_tag_expected = data[1];
        injection_flips(flips0, flips1);
        if (data[0])
          edram.expect_inject(flips0, flips1);
        else
          edram.inject_armed = 1'b0;
      end
      12'h02C: reg_inject_tag = data & 32'h7FFFFFFF;
      12'h030, 12'h034, 12'h038, 12'h03C: begin
        reg_inject_line[address[3:2]] = data & 32'h83FF;
        if (inject_line_expected && !inject_line_moving) begin
          injection_flips(flips0, flips1);
          edram.expect_inject(flips0, flips1);
        end
      end
      default: begin
      end
    endcase
  endfunction

  // One process performs every AHB transfer and updates the register model
  // when a write completes OKAY. It can also release hresetn at the falling
  // edge where the transfer starts, so that the address phase falls in the
  // first cycle after the reset.
  logic ahb_go;
  logic ahb_command_write;
  logic [11:0] ahb_command_address;
  logic [2:0] ahb_command_size;
  logic [31:0] ahb_command_data;
  logic ahb_command_release;
  logic ahb_command_applied;
  logic [31:0] ahb_command_read;
  logic [31:0] ahb_command_expected;
  int ahb_command_result;

  initial begin
    ahb_go = 1'b0;
    ahb_command_result = 0;
    ahb_command_read = '0;
    forever begin
      @(negedge hclk);
      if (ahb_go) begin
        if (ahb_command_release)
          hresetn = 1'b1;
        ahb.access(ahb_command_write, ahb_command_address, ahb_command_size, ahb_command_data, 1'b1,
                   ahb_command_read, ahb_command_result);
        ahb_command_expected = register_value(ahb_command_address);
        if (ahb_command_result == 0 && ahb_command_write && ahb_command_size == 3'd2 && !ahb_command_applied)
          register_written(ahb_command_address, ahb_command_data);
        ahb_go = 1'b0;
      end
    end
  end

  task automatic ahb_start(logic write, logic [11:0] address, logic [2:0] size, logic [31:0] data,
                           logic release_reset);
    ahb_command_write = write;
    ahb_command_address = address;
    ahb_command_size = size;
    ahb_command_data = data;
    ahb_command_release = release_reset;
    ahb_command_applied = 1'b0;
    ahb_go = 1'b1;
  endtask

  task automatic ahb_wait();
    while (ahb_go)
      @(negedge hclk);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    ahb_start(1'b1, address, 3'd2, data, 1'b0);
    ahb_wait();
    if (ahb_command_result != 0)
      fail($sformatf("AHB write of 0x%03h: expected OKAY, seen result %0d", address, ahb_command_result));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    ahb_start(1'b0, address, 3'd2, 32'h0, 1'b0);
    ahb_wait();
    data = ahb_command_read;
    if (ahb_command_result != 0)
      fail($sformatf("AHB read of 0x%03h: expected OKAY, seen result %0d", address, ahb_command_result));
  endtask

  task automatic reg_check(logic [11:0] address, string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== ahb_command_expected)
      fail($sformatf("register 0x%03h (%s): expected 0x%08h, seen 0x%08h", address, what, ahb_command_expected, data));
  endtask

  task automatic reg_expect_error(logic write, logic [11:0] address, logic [2:0] size, logic [31:0] data, string what);
    ahb_start(write, address, size, data, 1'b0);
    ahb_wait();
    if (ahb_command_result != 1)
      fail($sformatf("AHB %s (%s) at 0x%03h size %0d: expected ERROR, seen result %0d", write ? "write" : "read", what,
                     address, size, ahb_command_result));
  endtask

  // Requests and FILLs held back until an AHB write completes are offered
  // for the first clk edge after the completing hclk edge. The register
  // model takes the write at that point, since a write is in effect when it
  // completes and the AHB process would only see it an hclk cycle later.
  logic release_armed;
  logic release_okay;
  realtime release_time;
  longint release_edge;
  longint released_taken;

  always @(negedge hclk) begin
    #0.01;
    if (release_armed && release_time == 0.0 && ahb.completing) begin
      release_time = $realtime - 0.01 + 1.25;
      release_okay = !ahb_hresp;
    end
  end

  function automatic void release_step(longint now);
    if (!release_armed || release_time == 0.0 || $realtime + period_ns / 2.0 <= release_time)
      return;
    release_armed = 1'b0;
    release_edge = now;
    released_taken = 0;
    if (release_okay && ahb_command_write && ahb_command_size == 3'd2) begin
      register_written(ahb_command_address, ahb_command_data);
      ahb_command_applied = 1'b1;
    end
    hold_sends = 1'b0;
    hold_fills = 1'b0;
  endfunction

  task automatic reg_write_release(logic [11:0] address, logic [31:0] data, string what);
    release_time = 0.0;
    release_edge = 0;
    release_armed = 1'b1;
    reg_write(address, data);
    if (release_armed) begin
      fail($sformatf("%s: the AHB write of 0x%03h was not seen to complete", what, address));
      release_armed = 1'b0;
      hold_sends = 1'b0;
      hold_fills = 1'b0;
    end
    while (released_taken == 0 && edge_count < release_edge + 4)
      @(negedge clk);
    if (released_taken != release_edge)
      fail($sformatf("%s: first beat taken at edge %0d, not at edge %0d, the first clk edge after the AHB write completed",
                     what, released_taken, release_edge));
  endtask

  task automatic check_counters(string when);
    reg_check(12'h010, {"CORRECTED_LINES ", when});
    reg_check(12'h014, {"CORRECTED_BITS ", when});
    reg_check(12'h018, {"UNCORRECTABLE_LINES ", when});
    reg_check(12'h01C, {"TAG_CORRECTIONS ", when});
    reg_check(12'h020, {"TAG_UNCORRECTABLE ", when});
    reg_check(12'h024, {"LAST_UNCORRECTABLE ", when});
  endtask

  task automatic check_all_registers(string when);
    for (int address = 0; address <= 12'h03C; address += 4)
      reg_check(address[11:0], when);
    reg_check(12'h040, {"unmapped ", when});
    reg_check(12'hFFC, {"unmapped ", when});
  endtask

  // The array must hold the model's data, with only the bench's own flips.
  function automatic void check_array(string when);
    int mismatches;
    logic [279:0] beat0;
    logic [279:0] beat1;
    check_t check;
    mismatches = 0;
    for (int index = 0; index < 8192; index++) begin
      if (model_state[index] == STATE_CLEAN || model_state[index] == STATE_DIRTY) begin
        check = encode(model_data[index]);
        beat0 = beat_of(model_data[index], check, 0) ^ model_flips0[index];
        beat1 = beat_of(model_data[index], check, 1) ^ model_flips1[index];
        if (edram.peek(index, 0) != beat0 || edram.peek(index, 1) != beat1) begin
          mismatches++;
          if (mismatches <= 4)
            fail($sformatf("%s: line %0d in the array differs from the model\n  expected %h %h\n  seen     %h %h",
                           when, index, beat1, beat0, edram.peek(index, 1), edram.peek(index, 0)));
        end
      end
    end
  endfunction

  // inject flips into the array and the model
  function automatic void flip_line(int index, logic [279:0] flips0, logic [279:0] flips1);
    edram.flip(index, flips0, flips1);
    model_flips0[index] = model_flips0[index] ^ flips0;
    model_flips1[index] = model_flips1[index] ^ flips1;
  endfunction

  function automatic void flip_positions(int index, int first, int count, int stride);
    logic [279:0] flips0;
    logic [279:0] flips1;
    flips0 = '0;
    flips1 = '0;
    for (int n = 0; n < count; n++) begin
      int position;
      position = (first + n * stride) % 553;
      for (int beat = 0; beat < 2; beat++)
        for (int column = 0; column < 280; column++)
          if (column_position[beat][column] == position) begin
            if (beat == 0)
              flips0[column] = 1'b1;
            else
              flips1[column] = 1'b1;
          end
    end
    flip_line(index, flips0, flips1);
  endfunction

  function automatic int index_of(logic [39:0] address);
    int way;
    way = find_hit(address);
    if (way < 0)
      return -1;
    return line_index(way, set_of(address));
  endfunction

  // rst_n moves a third of a cycle after a falling edge, away from both edges
  task automatic core_reset_begin();
    @(negedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    core_reset_active = 1'b1;
    flushed = 1'b0;
    reset_fall_edge = edge_count + 1;
    reset_rise_edge = 0;
    init_seen = 1'b0;
    first_message_after_init = 0;
  endtask

  task automatic core_reset_end();
    @(negedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    reset_rise_edge = edge_count + 1;
  endtask

  task automatic core_reset(int low_cycles);
    core_reset_begin();
    wait_edges(low_cycles);
    core_reset_end();
  endtask

  task automatic wait_init();
    longint start;
    start = edge_count;
    while (core_reset_active) begin
      @(negedge clk);
      if (edge_count - start > 2000) begin
        fail("req_ready did not rise after the init walk");
        core_reset_active = 1'b0;
      end
    end
  endtask

  // Drop what a core reset cuts: the requests in flight, the expectations,
  // and the model. A MISS seen before the reset keeps its id until its FILL
  // has been sent.
  logic flushed;
  logic fill_frees [256];

  function automatic void flush_for_reset();
    for (int n = 0; n < 256; n++) begin
      if (requests[n].valid) begin
        logic fill_pending;
        fill_pending = 1'b0;
        foreach (fill_queue[i])
          if (fill_queue[i].id == n)
            fill_pending = 1'b1;
        if (current_active && current.kind == SEND_FILL && current.id == n)
          fill_pending = 1'b1;
        if (fill_pending)
          fill_frees[n] = 1'b1;
        else
          id_busy[n] = 1'b0;
        requests[n].valid = 1'b0;
      end
      if (lost_ids[n]) begin
        lost_ids[n] = 1'b0;
        id_busy[n] = 1'b0;
      end
    end
    if (current_active && current_beat == 1 && current.kind != SEND_RAW) begin
      if (tail_after_reset) begin
        current.kind = SEND_RAW;
        current.raw_beat = 1;
        current.raw_last = 1'b1;
      end else begin
        current_active = 1'b0;
      end
      if (fill_frees[current.id]) begin
        fill_frees[current.id] = 1'b0;
      end
      id_busy[current.id] = 1'b0;
    end
    foreach (expected[i])
      if (expected[i].opcode == RSP_RDATA && expected[i].measure)
        excluded[EXCLUDE_RESET]++;
    expected.delete();
    order.delete();
    waiting.delete();
    queue_use.delete();
    writeback_use.delete();
    line_answered_take.delete();
    line_answered_id.delete();
    line_answered_opcode.delete();
    response_open = 1'b0;
    previous_valid = 1'b0;
    inject_line_expected = 1'b0;
    inject_tag_expected = 1'b0;
    edram.inject_armed = 1'b0;
    model_reset();
    flushed = 1'b1;
  endfunction

  // random traffic over a pool of lines
  int pool_sets [$];
  int pool_tags [$];

  function automatic void make_pool(int set_count, int tag_count, int first_set, int set_stride);
    pool_sets.delete();
    pool_tags.delete();
    for (int n = 0; n < set_count; n++)
      pool_sets.push_back((first_set + n * set_stride) % 1024);
    for (int n = 0; n < tag_count; n++)
      pool_tags.push_back(int'(random32() & 32'h3FFFFF));
  endfunction

  function automatic logic [39:0] pool_address();
    logic [39:0] address;
    address = address_of(pool_tags[random_below(pool_tags.size())], pool_sets[random_below(pool_sets.size())]);
    address[7:0] = random32()[7:0];
    return address;
  endfunction

  function automatic void random_traffic(int count, int write_percent);
    for (int n = 0; n < count; n++) begin
      if (random_below(100) < write_percent)
        send(REQ_WRITE, pool_address(), random_line());
      else
        send(REQ_READ, pool_address(), '0);
    end
  endfunction

  // scenarios

  task automatic test_registers();
    logic [31:0] data;
    check_all_registers("after reset");
    reg_write(12'h000, 32'hFFFFFFFF);
    reg_write(12'h00C, 32'h0);
    reg_write(12'h024, 32'hFFFFFFFF);
    reg_write(12'h040, 32'h12345678);
    reg_write(12'h004, 32'h3);
    reg_write(12'h008, 32'hABCD1234);
    reg_write(12'h02C, 32'hFFFFFFFF);
    reg_write(12'h030, 32'hFFFFFFFF);
    reg_write(12'h034, 32'h00008155);
    reg_write(12'h038, 32'h000003FF);
    reg_write(12'h03C, 32'h00008000);
    reg_write(12'h010, 32'h1234);
    check_all_registers("after writes");
    reg_write(12'h028, 32'h3);
    reg_check(12'h028, "INJECT armed");
    reg_write(12'h028, 32'h0);
    reg_check(12'h028, "INJECT disarmed");

    // ERROR responses leave the registers alone
    reg_expect_error(1'b1, 12'h008, 3'd0, 32'h1, "byte write");
    reg_expect_error(1'b1, 12'h008, 3'd1, 32'h1, "halfword write");
    reg_expect_error(1'b0, 12'h008, 3'd0, 32'h0, "byte read");
    reg_expect_error(1'b1, 12'h00A, 3'd2, 32'h1, "unaligned write");
    reg_expect_error(1'b0, 12'h006, 3'd2, 32'h0, "unaligned read");
    reg_expect_error(1'b1, 12'h004, 3'd3, 32'h0, "doubleword write");
    check_all_registers("after ERROR accesses");

    reg_write(12'h004, 32'h0);
    reg_write(12'h008, 32'h0);
    reg_write(12'h02C, 32'h0);
    for (int n = 0; n < 4; n++)
      reg_write(12'h030 + 4 * n, 32'h0);
    reg_read(12'h00C, data);
    if (data[0] !== 1'b1)
      fail("STATUS.init_done is not set after the init walk");
  endtask

  // One request at a time, against the responses that the Python model wrote.
  task automatic test_sequence();
    int mismatches;
    for (int n = 0; n < 512; n++)
      script_words[n] = '1;
    $readmemh("tests/cases/sequence.hex", script_words);
    script_length = 0;
    for (int n = 0; n < 512; n++)
      if (script_words[n] != '1)
        script_length = n + 1;
    if (script_length == 0)
      fail("tests/cases/sequence.hex holds no requests");
    for (int n = 0; n < script_length; n++) begin
      send_t message;
      script_wb[n] = 1'b0;
      script_miss[n] = 1'b0;
      script_done[n] = 1'b0;
      script_final[n] = 3'd7;
      message.kind = SEND_REQUEST;
      message.opcode = script_words[n][1:0];
      message.id = '0;
      message.address = script_words[n][63:24];
      message.data = script_words[n][575:64];
      message.split = 1'b0;
      message.raw_last = 1'b1;
      message.raw_beat = 0;
      message.script = n;
      message.due = 0;
      send_queue.push_back(message);
    end
    serial = 1'b1;
    wait_idle(200000);
    serial = 1'b0;
    mismatches = 0;
    for (int n = 0; n < script_length; n++) begin
      logic [1695:0] word;
      logic wrong;
      word = script_words[n];
      wrong = !script_done[n] || script_wb[n] != word[576] || script_miss[n] != word[1172]
              || script_final[n] != word[1170:1168] || script_err[n] != word[1171]
              || script_data[n] != word[1695:1184];
      if (script_wb[n] && word[576])
        wrong = wrong || script_wb_address[n][39:8] != word[655:624] || script_wb_data[n] != word[1167:656];
      if (wrong) begin
        mismatches++;
        if (mismatches <= 4)
          fail($sformatf("sequence step %0d (%s %h): expected WB %0d MISS %0d %s err %0d, seen WB %0d MISS %0d %s err %0d",
                         n, word[1:0] == 0 ? "READ" : "WRITE", word[63:24], word[576], word[1172],
                         opcode_name(word[1170:1168]), word[1171], script_wb[n], script_miss[n],
                         opcode_name(script_final[n]), script_err[n]));
      end
    end
    $display("sequence: %0d requests against the Python model, %0d differ", script_length, mismatches);
  endtask

  // Reserved opcodes and FILLs that match no pending miss are dropped.
  task automatic test_dropped();
    logic [39:0] address;
    logic [39:0] other;
    line_t data;
    address = address_of(22'h2A5A5, 700);
    other = address_of(22'h15A5A, 701);
    send_raw(REQ_RESERVED, 8'd200, address, random_line(), 0, 1'b1);
    send_raw(REQ_RESERVED, 8'd201, address, random_line(), 0, 1'b0);
    send_raw(REQ_RESERVED, 8'd201, address, random_line(), 1, 1'b1);
    send_raw(REQ_FILL, 8'd202, other, random_line(), 0, 1'b0);
    send_raw(REQ_FILL, 8'd202, other, random_line(), 1, 1'b1);
    wait_idle(2000);
    send(REQ_READ, other, '0);
    wait_idle(2000);

    // a FILL with the right address and another id is dropped too
    hold_fills = 1'b1;
    send(REQ_READ, address, '0);
    wait_edges(60);
    data = random_line();
    send_raw(REQ_FILL, 8'd203, address, data, 0, 1'b0);
    send_raw(REQ_FILL, 8'd203, address, data, 1, 1'b1);
    wait_edges(60);
    hold_fills = 1'b0;
    wait_idle(2000);
    send(REQ_READ, address, '0);
    send(REQ_READ, other, '0);
    wait_idle(2000);
  endtask

  // requests that meet on one line
  task automatic test_one_line();
    logic [39:0] address;
    for (int round = 0; round < 6; round++) begin
      address = address_of(int'(random32() & 32'h3FFFFF), 300 + round);
      fill_delay_max = 10 + 20 * round;
      gap_max = round % 3;
      send(REQ_READ, address, '0);
      send(REQ_READ, address, '0);
      send(REQ_WRITE, address, random_line());
      send(REQ_READ, address, '0);
      send(REQ_WRITE, address, random_line());
      send(REQ_READ, address, '0);
      wait_edges(random_below(40));
      send(REQ_READ, address, '0);
      send(REQ_WRITE, address, random_line());
      send(REQ_READ, address, '0);
      address[39:18] = address[39:18] + 1;
      send(REQ_WRITE, address, random_line());
      send(REQ_READ, address, '0);
      send(REQ_WRITE, address, random_line());
      send(REQ_READ, address, '0);
      wait_idle(4000);
    end
    fill_delay_max = 30;
    gap_max = 2;

    // A READ of a victim's line while its WB waits misses, and its MISS
    // leaves after the WB.
    for (int round = 0; round < 4; round++) begin
      int set_index;
      int victim;
      set_index = 320 + round;
      for (int way = 0; way < 8; way++)
        send(REQ_WRITE, address_of(22'h2000 + 16 * round + way, set_index), random_line());
      wait_idle(4000);
      victim = find_victim(set_index);
      ready_forced_low = (round % 2 == 0);
      send(REQ_READ, address_of(22'h3000 + round, set_index), '0);
      send(REQ_READ, address_of(int'(model_tag[line_index(victim, set_index)]), set_index), '0);
      send(REQ_WRITE, address_of(22'h3100 + round, set_index), random_line());
      wait_edges(100);
      ready_forced_low = 1'b0;
      wait_idle(4000);
    end
  endtask

  // lines of one set compete for its ways
  task automatic test_one_set(int count);
    make_pool(1, 13, 400 + random_below(100), 1);
    fill_delay_max = 40;
    random_traffic(count, 40);
    wait_idle(40000);
    make_pool(2, 10, 600, 512);
    random_traffic(count, 55);
    wait_idle(40000);
  endtask

  // RETRY where the miss queue, the ways or the writeback slots run out
  task automatic test_retry();
    logic [39:0] address;
    logic [39:0] pending [$];
    int prior;

    // sixteen pending misses fill the miss queue
    hold_fills = 1'b1;
    for (int n = 0; n < 16; n++) begin
      address = address_of(22'h100 + n, 32 * n + 5);
      pending.push_back(address);
      send(REQ_READ, address, '0);
    end
    wait_edges(200);
    prior = retries_required;
    send(REQ_READ, address_of(22'h300, 900), '0);
    send(REQ_READ, pending[3], '0);
    send(REQ_WRITE, pending[4], random_line());
    send(REQ_WRITE, address_of(22'h301, 901), random_line());
    send(REQ_READ, address_of(22'h301, 901), '0);
    wait_edges(300);
    if (retries_required - prior < 3)
      fail($sformatf("only %0d RETRYs while the miss queue was full", retries_required - prior));
    hold_fills = 1'b0;
    wait_idle(20000);

    // eight pending misses in one set leave no way to give
    hold_fills = 1'b1;
    pending.delete();
    for (int n = 0; n < 8; n++) begin
      address = address_of(22'h200 + n, 77);
      pending.push_back(address);
      send(REQ_READ, address, '0);
    end
    wait_edges(100);
    prior = retries_required;
    send(REQ_READ, address_of(22'h2F0, 77), '0);
    send(REQ_WRITE, address_of(22'h2F1, 77), random_line());
    send(REQ_READ, pending[2], '0);
    send(REQ_WRITE, pending[5], random_line());
    wait_edges(200);
    if (retries_required - prior < 2)
      fail($sformatf("only %0d RETRYs while every way of set 77 was pending", retries_required - prior));
    hold_fills = 1'b0;
    wait_idle(20000);

    // dirty victims with the response channel stopped fill the writeback slots
    for (int set_index = 0; set_index < 12; set_index++)
      for (int way = 0; way < 8; way++)
        send(REQ_WRITE, address_of(22'h400 + way, 128 + set_index), random_line());
    wait_idle(20000);
    allow_unsure = 1'b1;
    ready_forced_low = 1'b1;
    prior = retries_optional;
    for (int set_index = 0; set_index < 12; set_index++) begin
      send(REQ_READ, address_of(22'h500, 128 + set_index), '0);
      send(REQ_WRITE, address_of(22'h501, 128 + set_index), random_line());
    end
    wait_edges(600);
    ready_forced_low = 1'b0;
    wait_idle(20000);
    $display("retry: %0d RETRYs where required, %0d where allowed", retries_required, retries_optional);
    allow_unsure = 1'b0;

    // random traffic near the miss-queue limit
    allow_unsure = 1'b1;
    make_pool(24, 3, 40, 37);
    fill_delay_max = 300;
    random_traffic(300, 30);
    wait_idle(60000);
    fill_delay_max = 30;
    allow_unsure = 1'b0;

    // case P8: waiting replay not starved by READs of its line
    address = address_of(22'h7600, 117);
    retry_delay_max = 0;
    gap_max = 0;
    hold_fills = 1'b1;
    id_first = 1;
    id_count = 2;
    next_id = 1;
    send(REQ_READ, address, '0);
    send(REQ_READ, address, '0);
    wait_edges(80);
    id_first = 3;
    id_count = 2;
    next_id = 3;
    response_log.delete();
    log_responses = 1'b1;
    for (int n = 0; n < 60; n++)
      send(REQ_READ, address, '0);
    wait_edges(20);
    hold_fills = 1'b0;
    wait_idle(20000);
    id_first = 0;
    id_count = 256;
    log_responses = 1'b0;
    begin
      int waiting_rdata;
      waiting_rdata = log_find(RSP_RDATA, address, 2);
      if (waiting_rdata < 0)
        fail("case P8: the READ waiting behind the miss (id 2) got no RDATA");
      else
        foreach (response_log[i])
          if (response_log[i].opcode == RSP_RDATA && line_of(response_log[i].address) == line_of(address)
              && response_log[i].taken > last_fill_edge && i < waiting_rdata)
            fail($sformatf("case P8: READ from id %0d taken after the FILL got RDATA before the waiting READ",
                           response_log[i].id));
    end
    retry_delay_max = 40;
    gap_max = 2;
  endtask

  // Wait until the response log holds a response of this kind for the
  // line, or fail after limit cycles.
  task automatic wait_logged(logic [2:0] opcode, logic [39:0] address, int limit, string what);
    longint start;
    start = edge_count;
    while (log_find(opcode, address, -1) < 0 && edge_count - start < limit)
      @(negedge clk);
    if (log_find(opcode, address, -1) < 0)
      fail($sformatf("%s: no %s for line %h in %0d cycles", what, opcode_name(opcode), address, limit));
  endtask

  // Take the FILL of a line out of the held FILLs, with the memory's data
  task automatic take_fill(logic [39:0] address, int limit, output send_t fill, output logic found);
    longint start;
    start = edge_count;
    found = 1'b0;
    while (!found && edge_count - start < limit) begin
      @(negedge clk);
      foreach (fill_queue[i])
        if (!found && line_of(fill_queue[i].address) == line_of(address)) begin
          fill = fill_queue[i];
          fill_queue.delete(i);
          found = 1'b1;
        end
    end
    if (!found) begin
      fail($sformatf("READ %h gave no MISS in %0d cycles", address, limit));
      return;
    end
    fill.data = memory_read(line_of(fill.address));
    fill.due = 0;
  endtask

  // Take the FILL of a READ that missed and let the requests queued behind
  // it settle. Without the FILL the traffic drains and the case ends.
  task automatic hold_fill_of(logic [39:0] address, int settle, output send_t fill, output logic found);
    take_fill(address, 400, fill, found);
    if (!found) begin
      hold_fills = 1'b0;
      wait_idle(4000);
      case_label = "";
      return;
    end
    while (send_queue.size() != 0 || current_active)
      @(negedge clk);
    wait_edges(settle);
  endtask

  // First response of the request that read line address in the log, and
  // the WB that the same request sent ahead of it (-1 if none)
  function automatic void first_answer(logic [39:0] address, output int answer, output int writeback);
    answer = -1;
    writeback = -1;
    foreach (response_log[i])
      if (answer < 0 && response_log[i].opcode != RSP_WB && line_of(response_log[i].address) == line_of(address))
        answer = i;
    if (answer < 0)
      return;
    for (int i = 0; i < answer; i++)
      if (response_log[i].opcode == RSP_WB && response_log[i].id == response_log[answer].id)
        writeback = i;
  endfunction

  // Last RDATA of a line in the response log, or -1
  function automatic int last_rdata(logic [39:0] address);
    int found;
    found = -1;
    foreach (response_log[i])
      if (response_log[i].opcode == RSP_RDATA && line_of(response_log[i].address) == line_of(address))
        found = i;
    return found;
  endfunction

  // WRITE X was answered, and a READ of X returns its data
  task automatic read_back(logic [39:0] x_address, line_t written, int set_index);
    int answer;
    if (log_find(RSP_WACK, x_address, -1) < 0)
      fail("WRITE X was never answered");
    send(REQ_READ, x_address, '0);
    wait_idle(3000);
    answer = last_rdata(x_address);
    if (answer < 0 || response_log[answer].data != written)
      fail("READ X after WRITE X did not return WRITE X's data");
    log_responses = 1'b0;
    check_array($sformatf("after the held way case of set %0d", set_index));
    case_label = "";
  endtask

  // Eight dirty lines in ways 0 to 7 of a set, with the PLRU back at way 0
  task automatic dirty_set(int first_tag, int set_index, output logic [39:0] way_address [8]);
    for (int way = 0; way < 8; way++) begin
      way_address[way] = address_of(first_tag + way, set_index);
      send(REQ_WRITE, way_address[way], random_line());
    end
    wait_idle(4000);
    if (plru_way(set_index) != 0 || index_of(way_address[0]) != line_index(0, set_index))
      fail("the set does not start with its lines in ways 0 to 7 and the PLRU at way 0");
  endtask

  // A way is held while requests that waited on its line wait for their
  // replay, and no miss may take it. Set S holds eight dirty lines with the
  // PLRU at way 0. READ X misses into way 0 with WRITE X behind it, READ B
  // misses into way 4, and READ hits of ways 5, 6 and 1 leave the PLRU at
  // way 4. READ Y of the set follows FILL X by delay edges, while WRITE X is
  // still to be replayed, so its victim is way 1 (or way 0 with X's new data
  // once WRITE X has been replayed and answered).
  task automatic held_way_dirty_set(int set_index, int delay);
    logic [39:0] x_address;
    logic [39:0] y_address;
    logic [39:0] b_address;
    logic [39:0] way_address [8];
    line_t written;
    send_t fill;
    send_t y_message;
    logic found;
    int answer;
    int writeback;
    case_label = $sformatf("held way, dirty set %0d, READ Y offered %0d edges after FILL X", set_index, delay);
    dirty_set(22'h6600, set_index, way_address);

    x_address = address_of(22'h6610, set_index);
    b_address = address_of(22'h6611, set_index);
    y_address = address_of(22'h6612, set_index);
    written = random_line();
    response_log.delete();
    log_responses = 1'b1;
    hold_fills = 1'b1;
    send(REQ_READ, x_address, '0);
    send(REQ_WRITE, x_address, written);
    send(REQ_READ, b_address, '0);
    send(REQ_READ, way_address[5], '0);
    send(REQ_READ, way_address[6], '0);
    send(REQ_READ, way_address[1], '0);
    hold_fill_of(x_address, 40, fill, found);
    if (!found)
      return;
    if (find_pending(x_address) != 0 || find_pending(b_address) != 4 || plru_way(set_index) != 4)
      fail($sformatf("before FILL X: X pending in way %0d, B in way %0d, PLRU at way %0d (expected 0, 4 and 4)",
                     find_pending(x_address), find_pending(b_address), plru_way(set_index)));

    // FILL X, and READ Y delay edges after it
    allow_unsure = 1'b1;
    send_behind_replays = 1'b1;
    y_message = request_message(REQ_READ, y_address, '0, delay);
    take_triggers[line_of(x_address)] = y_message;
    send_queue.push_back(fill);
    wait_logged(RSP_WACK, x_address, 600, "WRITE X after FILL X");
    wait_logged(RSP_MISS, y_address, 600, "READ Y");
    hold_fills = 1'b0;
    wait_idle(3000);
    allow_unsure = 1'b0;
    send_behind_replays = 1'b0;

    take_triggers.delete();
    first_answer(y_address, answer, writeback);
    if (answer >= 0) begin
      case_label = $sformatf("held way, dirty set %0d, READ Y taken %0d edges after FILL X", set_index,
                             response_log[answer].taken - take_trigger_edge);
      if (response_log[answer].opcode == RSP_RETRY)
        fail($sformatf("RETRY for READ Y %h, while way 1 was neither fill-pending nor held", y_address));
      else if (writeback < 0)
        fail($sformatf("%s for READ Y %h with no WB: every way that it may take holds a dirty line, so it took a way that was fill-pending or held",
                       opcode_name(response_log[answer].opcode), y_address));
      else if (line_of(response_log[writeback].address) == line_of(way_address[1]))
        $display("held way, READ Y taken %0d edges after FILL X: victim way 1, as WRITE X was still to be replayed",
                 response_log[answer].taken - take_trigger_edge);
      else if (line_of(response_log[writeback].address) == line_of(x_address) && response_log[writeback].data == written
               && log_find(RSP_WACK, x_address, -1) < writeback)
        $display("held way, READ Y taken %0d edges after FILL X: victim way 0 after WRITE X was replayed",
                 response_log[answer].taken - take_trigger_edge);
      else
        fail($sformatf("READ Y %h evicted line %h, neither way 1 nor way 0 after WRITE X", y_address,
                       response_log[writeback].address));
    end
    read_back(x_address, written, set_index);
  endtask

  // Every way of set S but way 0 is fill-pending, with their FILLs held
  // back. READ X misses into way 0 and WRITE X waits behind it. READ Y
  // follows FILL X by delay edges, while WRITE X is still to be replayed,
  // so every way is fill-pending or held and READ Y must get RETRY. Then
  // the FILLs come and every request must be answered.
  task automatic held_way_full_set(int set_index, int delay);
    logic [39:0] x_address;
    logic [39:0] y_address;
    line_t written;
    send_t fill;
    logic found;
    int answer;
    int writeback;
    case_label = $sformatf("held way, set %0d with seven ways fill-pending, READ Y offered %0d edges after FILL X",
                           set_index, delay);
    x_address = address_of(22'h6700, set_index);
    y_address = address_of(22'h6710, set_index);
    written = random_line();
    response_log.delete();
    log_responses = 1'b1;
    hold_fills = 1'b1;
    send(REQ_READ, x_address, '0);
    send(REQ_WRITE, x_address, written);
    for (int way = 1; way < 8; way++)
      send(REQ_READ, address_of(22'h6700 + way, set_index), '0);
    hold_fill_of(x_address, 40, fill, found);
    if (!found)
      return;
    for (int way = 0; way < 8; way++)
      if (model_state[line_index(way, set_index)] != STATE_PENDING)
        fail($sformatf("before FILL X: way %0d is not fill-pending", way));

    allow_unsure = 1'b1;
    send_behind_replays = 1'b1;
    take_triggers[line_of(x_address)] = request_message(REQ_READ, y_address, '0, delay);
    send_queue.push_back(fill);
    wait_logged(RSP_RDATA, x_address, 600, "FILL X");
    wait_edges(60);
    take_triggers.delete();
    first_answer(y_address, answer, writeback);
    if (answer >= 0)
      case_label = $sformatf("held way, set %0d with seven ways fill-pending, READ Y taken %0d edges after FILL X",
                             set_index, response_log[answer].taken - take_trigger_edge);
    if (answer < 0)
      fail("READ Y got no response while the other FILLs were held");
    else if (response_log[answer].opcode == RSP_RETRY)
      $display("held way, READ Y taken %0d edges after FILL X: RETRY, every way fill-pending or held",
               response_log[answer].taken - take_trigger_edge);
    else if (response_log[answer].opcode != RSP_MISS || writeback < 0
             || line_of(response_log[writeback].address) != line_of(x_address)
             || log_find(RSP_WACK, x_address, -1) < 0 || log_find(RSP_WACK, x_address, -1) > writeback)
      fail($sformatf("READ Y %h got %s%s where every way was fill-pending or held, so only RETRY may answer it",
                     y_address, (writeback < 0) ? "" : $sformatf("WB of %h and ", response_log[writeback].address),
                     opcode_name(response_log[answer].opcode)));
    else
      $display("held way, READ Y taken %0d edges after FILL X: WB of X and MISS after WRITE X was replayed",
               response_log[answer].taken - take_trigger_edge);

    // the held FILLs free the ways, and every request is answered
    hold_fills = 1'b0;
    wait_idle(3000);
    allow_unsure = 1'b0;
    send_behind_replays = 1'b0;
    read_back(x_address, written, set_index);
  endtask

  task automatic test_held_ways();
    ready_percent = 100;
    gap_max = 0;
    fill_delay_max = 30;
    if (case_wanted("held_dirty"))
      for (int delay = 1; delay <= 7; delay++)
        held_way_dirty_set(600 + delay, delay);
    if (case_wanted("held_full"))
      for (int delay = 1; delay <= 7; delay++)
        held_way_full_set(610 + delay, delay);
    gap_max = 2;
  endtask

  // READ X misses with the responses logged and the FILLs held, and
  // INJECT_TAG 0x00220000 flips two tag bits of its fill-pending entry
  task automatic miss_with_tag_error(logic [39:0] x_address, output send_t fill_x, output logic found);
    response_log.delete();
    log_responses = 1'b1;
    hold_fills = 1'b1;
    reg_write(12'h02C, 32'h00220000);
    reg_write(12'h028, 32'h2);
    send(REQ_READ, x_address, '0);
    take_fill(x_address, 400, fill_x, found);
  endtask

  // A double tag error in a fill-pending entry leaves its miss pending, and
  // the way stays kept for it. INJECT_TAG 0x00220000 flips two tag bits of
  // the entry that READ X's miss writes into way 0. READ Z of the set must
  // then miss into way 1, and FILL X installs into way 0, where WRITE X hits.
  task automatic test_pending_tag_error();
    logic [39:0] x_address;
    logic [39:0] y_address;
    logic [39:0] z_address;
    line_t written;
    send_t fill_x;
    send_t fill_z;
    logic found;
    int answer;
    int set_index;
    ready_percent = 100;
    set_index = 620;
    case_label = $sformatf("double tag error in the fill-pending way of set %0d", set_index);
    x_address = address_of(22'h6800, set_index);
    y_address = address_of(22'h6801, set_index);
    z_address = address_of(22'h6802, set_index);
    written = random_line();

    // READ X misses into way 0, READ Y finds the double error, READ Z takes way 1
    miss_with_tag_error(x_address, fill_x, found);
    if (found) begin
      send(REQ_READ, y_address, '0);
      wait_logged(RSP_RDATA, y_address, 400, "READ Y");
      send(REQ_READ, z_address, '0);
      take_fill(z_address, 400, fill_z, found);
    end
    if (!found) begin
      hold_fills = 1'b0;
      wait_idle(4000);
      case_label = "";
      return;
    end

    // FILL X, WRITE X, FILL Z, then READ X
    send_queue.push_back(fill_x);
    wait_logged(RSP_RDATA, x_address, 400, "FILL X");
    send(REQ_WRITE, x_address, written);
    wait_logged(RSP_WACK, x_address, 400, "WRITE X");
    send_queue.push_back(fill_z);
    wait_logged(RSP_RDATA, z_address, 400, "FILL Z");
    send(REQ_READ, x_address, '0);
    hold_fills = 1'b0;
    wait_idle(3000);
    answer = last_rdata(x_address);
    if (answer < 0 || response_log[answer].data != written)
      fail("READ X after WRITE X did not return WRITE X's data, so the acknowledged WRITE was lost");
    log_responses = 1'b0;
    check_counters("after a double tag error in a fill-pending way");
    check_array("after a double tag error in a fill-pending way");
    case_label = "";
  endtask

  // A request that waits behind a miss holds the miss's own way, also after
  // a double tag error has wiped the fill-pending entry. Set S holds eight
  // dirty lines, and a READ hit of way 0 leaves the PLRU at way 4. READ X
  // misses into way 4 with INJECT_TAG 0x00220000 flipping two bits of its
  // entry, READ Y of the set meets the error, and a second READ X waits
  // behind X's miss. READ hits of ways 1, 2 and 5 bring the PLRU back to way
  // 0, which is neither fill-pending nor held, so READ W must evict way 0.
  task automatic test_waiter_way();
    logic [39:0] way_address [8];
    logic [39:0] x_address;
    logic [39:0] y_address;
    logic [39:0] w_address;
    send_t fill_x;
    logic found;
    logic x_waiting;
    int answer;
    int writeback;
    int set_index;
    ready_percent = 100;
    set_index = 630;
    case_label = $sformatf("READ W of set %0d while a READ waits on a miss whose entry took a double tag error",
                           set_index);
    dirty_set(22'h6900, set_index, way_address);
    send(REQ_READ, way_address[0], '0);
    wait_idle(2000);

    // READ X misses into way 4 with a double error in its entry
    x_address = address_of(22'h6910, set_index);
    y_address = address_of(22'h6911, set_index);
    w_address = address_of(22'h6912, set_index);
    miss_with_tag_error(x_address, fill_x, found);
    if (!found) begin
      hold_fills = 1'b0;
      wait_idle(4000);
      log_responses = 1'b0;
      case_label = "";
      return;
    end

    // READ Y meets the error, READ X waits, hits move the PLRU to way 0
    send(REQ_READ, y_address, '0);
    wait_logged(RSP_RDATA, y_address, 400, "READ Y");
    send(REQ_READ, x_address, '0);
    send(REQ_READ, way_address[1], '0);
    send(REQ_READ, way_address[2], '0);
    send(REQ_READ, way_address[5], '0);
    wait_logged(RSP_RDATA, way_address[5], 400, "READ of way 5");
    x_waiting = 1'b0;
    foreach (waiting[i])
      if (waiting[i].line == line_of(x_address))
        x_waiting = 1'b1;
    if (find_pending(x_address) != 4 || !x_waiting || plru_way(set_index) != 0)
      fail($sformatf("before READ W: X pending in way %0d, %0s READ of X waiting, PLRU at way %0d (expected 4, one and 0)",
                     find_pending(x_address), x_waiting ? "one" : "no", plru_way(set_index)));

    // READ W evicts way 0
    send(REQ_READ, w_address, '0);
    wait_logged(RSP_MISS, w_address, 400, "READ W");
    first_answer(w_address, answer, writeback);
    if (answer >= 0 && (writeback < 0 || line_of(response_log[writeback].address) != line_of(way_address[0])))
      fail($sformatf("READ W %h evicted %s, not way 0's line %h, which was neither fill-pending nor held",
                     w_address, (writeback < 0) ? "no dirty line" : $sformatf("line %h", response_log[writeback].address),
                     way_address[0]));

    // FILL X answers both READs of X
    send_queue.push_back(fill_x);
    hold_fills = 1'b0;
    wait_idle(3000);
    if (log_count(RSP_RDATA, x_address) != 2)
      fail($sformatf("%0d RDATA for the two READs of X after FILL X", log_count(RSP_RDATA, x_address)));
    log_responses = 1'b0;
    check_counters("after a READ waited on a miss whose entry took a double tag error");
    check_array("after a READ waited on a miss whose entry took a double tag error");
    case_label = "";
  endtask

  // long stops of the response channel under mixed traffic
  task automatic test_backpressure();
    test_same_line_writebacks();
    make_pool(24, 12, 3, 41);
    fill_delay_max = 60;
    for (int round = 0; round < 6; round++) begin
      random_traffic(150, 45);
      wait_edges(100 + random_below(200));
      ready_forced_low = 1'b1;
      wait_edges(200 + random_below(400));
      ready_forced_low = 1'b0;
      ready_percent = 30 + random_below(70);
      wait_edges(200);
    end
    ready_percent = 100;
    wait_idle(60000);
    test_all_slots();
  endtask

  // Clean READ hits offered on every edge, with rsp_ready low for low_cycles
  // cycles and then high for good while the stream goes on. Lines that the
  // stop left in the buffer wait for a pause in the returns, and those whose
  // window had rsp_ready high throughout are recorded in the figure.
  task automatic ready_stop_stream(int low_cycles, int stream_length);
    logic [39:0] lines [64];
    int checked_before;
    int worst_before;
    for (int n = 0; n < 64; n++)
      lines[n] = address_of(22'h3000 + 7 * n, 16 * n + 3);
    checked_before = response_checks;
    worst_before = worst_read_response;
    worst_read_response = 0;
    for (int n = 0; n < stream_length; n++)
      send(REQ_READ, lines[n % 64], '0);
    wait_edges(40);
    ready_forced_low = 1'b1;
    wait_edges(low_cycles);
    ready_forced_low = 1'b0;
    wait_idle(20000);
    $display("rsp_ready low for %0d cycles in a stream of %0d clean READ hits: %0d clean lines checked, worst %0d cycles",
             low_cycles, stream_length, response_checks - checked_before, worst_read_response);
    if (worst_before > worst_read_response)
      worst_read_response = worst_before;
  endtask

  // Rounds of three READ misses of a set of dirty lines and a clean READ
  // hit of set B, offered on every edge, with each MISS answered by its FILL
  // a few cycles later.
  task automatic miss_rounds(int rounds, int fill_delay);
    int worst_before;
    int first_set;
    worst_before = worst_read_response;
    worst_read_response = 0;
    first_set = 300 + 10 * fill_delay;
    for (int round = 0; round < rounds; round++)
      for (int way = 0; way < 8; way++)
        send(REQ_WRITE, address_of(22'h3D00 + way, first_set + round), random_line());
    wait_idle(20000);
    fill_delay_max = fill_delay;
    for (int round = 0; round < rounds; round++) begin
      for (int k = 0; k < 3; k++)
        send(REQ_READ, address_of(22'h3D10 + k, first_set + round), '0);
      send(REQ_READ, address_of(22'h3F00 + round % 4, 200), '0);
    end
    wait_idle(20000);
    $display("read response at L = %0d, %0d rounds of three READ misses with dirty victims and a clean READ hit, FILLs 1 to %0d cycles after their MISS: worst %0d cycles",
             latency, rounds, fill_delay + 1, worst_read_response);
    if (worst_before > worst_read_response)
      worst_read_response = worst_before;
    fill_delay_max = 30;
  endtask

  // Clean lines over the read-to-response bound that the interface gives no
  // exception for, recorded in the figure only. At L = 4 a stream at the
  // full rate needs five of the eight read slots, so set-aside lines can hold
  // the others and wait for a pause while the stream goes on.
  task automatic test_read_response_figures();
    restart(4);
    ready_percent = 100;
    gap_max = 0;
    for (int n = 0; n < 64; n++)
      send(REQ_WRITE, address_of(22'h3000 + 7 * n, 16 * n + 3), random_line());
    wait_idle(8000);
    for (int low_cycles = 10; low_cycles <= 60; low_cycles += 5)
      ready_stop_stream(low_cycles, 100);
    restart(9);
    ready_percent = 100;
    gap_max = 0;
    for (int n = 0; n < 4; n++)
      send(REQ_READ, address_of(22'h3F00 + n, 200), '0);
    wait_idle(4000);
    miss_rounds(40, 0);
    miss_rounds(40, 4);
    gap_max = 2;
  endtask

  // Two WBs of one line waiting together, in a set that is still as the init
  // walk left it. The line is written into way 0 and seven clean lines fill
  // ways 1 to 7 one at a time, so the PLRU points to way 0. With rsp_ready
  // low, a READ miss evicts the line, a WRITE puts it into way 4, and six
  // READ misses take the other clean ways until the line is the only way left
  // that is not fill-pending. The seventh READ evicts it again.
  task automatic test_same_line_writebacks();
    logic [39:0] line_address;
    int set_index;
    int copies;
    set_index = 700;
    line_address = address_of(22'h7A00, set_index);

    // line dirty in way 0, clean lines in ways 1 to 7
    send(REQ_WRITE, line_address, random_line());
    wait_idle(20000);
    for (int way = 1; way < 8; way++) begin
      send(REQ_READ, address_of(22'h7A00 + way, set_index), '0);
      wait_idle(20000);
    end

    // evict, write again, evict again
    ready_forced_low = 1'b1;
    send(REQ_READ, address_of(22'h7B00, set_index), '0);
    send(REQ_WRITE, line_address, random_line());
    for (int n = 1; n < 8; n++)
      send(REQ_READ, address_of(22'h7B00 + n, set_index), '0);
    while (send_queue.size() != 0 || current_active)
      @(negedge clk);
    wait_edges(20);
    copies = 0;
    foreach (expected[i])
      if (expected[i].opcode == RSP_WB && line_of(expected[i].address) == line_of(line_address))
        copies++;
    if (copies != 2)
      fail($sformatf("same-line WB case: %0d WBs of line %h wait, not 2", copies, line_address));
    ready_forced_low = 1'b0;
    wait_idle(20000);
    check_array("after two WBs of one line");
  endtask

  // Every landing slot in use at once: dirty victims in all writeback slots
  // and READ hits in all read slots, drained slowly, then WRITEs and READs
  // that wait behind pending misses.
  task automatic test_all_slots();
    logic [39:0] address;
    for (int set_index = 0; set_index < 12; set_index++)
      for (int way = 0; way < 8; way++)
        send(REQ_WRITE, address_of(22'h6100 + way, 37 * set_index + 5), random_line());
    for (int n = 0; n < 16; n++)
      send(REQ_WRITE, address_of(22'h6300 + n, 37 * n + 600), random_line());
    wait_idle(20000);
    gap_max = 0;
    fill_delay_max = 20;
    for (int round = 0; round < 8; round++) begin
      ready_forced_low = (round % 2 == 0);
      ready_percent = 10 + 10 * round;
      for (int n = 0; n < 12; n++) begin
        address = address_of(22'h6300 + (n + round) % 16, 37 * ((n + round) % 16) + 600);
        if (round >= 4 && (n % 3) != 2)
          flip_positions(index_of(address), 13 * n + 61 * round, 1 + (n + round) % 4, 37);
        if (round >= 2 && (n + round) % 3 != 0)
          flip_positions(line_index(find_victim(37 * n + 5), 37 * n + 5), 17 * n + 5 * round, 1 + n % 3, 41);
        send(REQ_WRITE, address_of(22'h6400 + 16 * round + n, 37 * n + 5), random_line());
        send(REQ_READ, address, '0);
      end
      wait_edges(150 + 40 * round);
      ready_forced_low = 1'b0;
      wait_edges(100);
      ready_percent = 100;
      wait_idle(20000);
    end
    check_array("after every landing slot was in use");
    check_counters("after every landing slot was in use");

    // WRITEs parked behind misses on several lines at once
    fill_delay_max = 120;
    for (int round = 0; round < 3; round++) begin
      for (int n = 0; n < 6; n++) begin
        address = address_of(22'h6800 + 8 * round + n, 53 * n + 200);
        send(REQ_READ, address, '0);
        send(REQ_WRITE, address, random_line());
        send(REQ_READ, address, '0);
        send(REQ_WRITE, address, random_line());
      end
      for (int n = 0; n < 6; n++)
        send(REQ_READ, address_of(22'h6800 + 8 * round + n, 53 * n + 200), '0);
      ready_percent = 40 + 30 * round;
      wait_idle(20000);
      ready_percent = 100;
    end
    fill_delay_max = 60;
    check_array("after WRITEs parked behind misses");
  endtask

  // messages offered on every edge, with WRITEs and READ misses that evict
  // dirty lines
  task automatic test_full_rate();
    gap_max = 0;
    ready_percent = 100;
    fill_delay_max = 6;
    for (int set_index = 0; set_index < 8; set_index++)
      for (int way = 0; way < 8; way++)
        send(REQ_WRITE, address_of(22'h700 + way, 64 * set_index + 9), random_line());
    wait_idle(20000);
    check_request_command = 1'b1;
    for (int n = 0; n < 900; n++) begin
      int choice;
      int set_index;
      set_index = 64 * random_below(8) + 9;
      choice = random_below(100);
      if (choice < 55)
        send(REQ_READ, address_of(22'h700 + random_below(8), set_index), '0);
      else if (choice < 78)
        send(REQ_WRITE, address_of(22'h800 + random_below(64), set_index), random_line());
      else
        send(REQ_READ, address_of(22'h900 + random_below(64), set_index), '0);
    end
    wait_idle(60000);
    check_request_command = 1'b0;
  endtask

  // sustained clean READ hits at the longest eDRAM latency
  task automatic test_workload();
    logic [39:0] lines [64];
    longint commands_before;
    real line_cycles;
    gap_max = 0;
    ready_percent = 100;
    for (int n = 0; n < 64; n++) begin
      lines[n] = address_of(22'h3000 + 7 * n, 16 * n + 3);
      send(REQ_WRITE, lines[n], random_line());
    end
    wait_idle(20000);
    check_request_command = 1'b1;
    check_read_response = 1'b1;
    stream_measure = 1'b1;
    stream_lines = 0;
    commands_before = edram.commands;
    for (int round = 0; round < 24; round++)
      for (int n = 0; n < 64; n++)
        send(REQ_READ, lines[n], '0);
    wait_idle(40000);
    stream_measure = 1'b0;
    check_request_command = 1'b0;
    check_read_response = 1'b0;
    line_cycles = (stream_lines == 0) ? 0.0 : real'(stream_last - stream_first + 1) / real'(stream_lines);
    $display("FIGURE line_cycles %0.3f", line_cycles);
    $display("FIGURE req_cmd_cycles %0d", worst_request_command);
    if (edram.commands - commands_before != 24 * 64)
      fail($sformatf("workload of %0d clean READ hits gave %0d eDRAM commands", 24 * 64,
                     edram.commands - commands_before));
    if (stream_lines != 24 * 64)
      fail($sformatf("workload saw %0d RDATA lines, expected %0d", stream_lines, 24 * 64));
    if (line_cycles > 2.0)
      fail($sformatf("clean READ hits leave one line every %0.3f cycles, bound 2", line_cycles));
    if (command_checks == 0 || response_checks == 0)
      fail("workload measured no latency");

    // Lines that land while rsp_ready is low hold all eight read slots.
    // Every slot must come back once they have left, or the rate falls.
    ready_forced_low = 1'b1;
    for (int n = 0; n < 12; n++)
      send(REQ_READ, lines[5 * n], '0);
    wait_edges(150);
    ready_forced_low = 1'b0;
    wait_idle(4000);
    check_request_command = 1'b1;
    check_read_response = 1'b1;
    stream_measure = 1'b1;
    stream_lines = 0;
    for (int round = 0; round < 8; round++)
      for (int n = 0; n < 64; n++)
        send(REQ_READ, lines[n], '0);
    wait_idle(40000);
    stream_measure = 1'b0;
    check_request_command = 1'b0;
    check_read_response = 1'b0;
    line_cycles = (stream_lines == 0) ? 0.0 : real'(stream_last - stream_first + 1) / real'(stream_lines);
    $display("after lines held in every read slot: one line every %0.3f cycles", line_cycles);
    if (stream_lines != 8 * 64)
      fail($sformatf("stream after backpressure saw %0d RDATA lines, expected %0d", stream_lines, 8 * 64));
    if (line_cycles > 2.0)
      fail($sformatf("after lines were held in every read slot, clean READ hits leave one line every %0.3f cycles, bound 2",
                     line_cycles));
    test_model_cases();
  endtask

  // ordering cases found by the models, at eDRAM latency 10
  task automatic test_model_cases();
    logic [39:0] address;
    logic [39:0] victim_address;
    line_t written;
    line_t victim_data;
    int victim;
    int first;
    int second;
    fill_delay_max = 30;
    gap_max = 0;
    ready_percent = 100;

    // case M1: held way not chosen as victim
    address = address_of(22'h7100, 21);
    written = random_line();
    hold_fills = 1'b1;
    send(REQ_READ, address, '0);
    wait_edges(80);
    send(REQ_WRITE, address, written);
    wait_edges(80);
    response_log.delete();
    log_responses = 1'b1;
    send_behind_replays = 1'b1;
    for (int n = 0; n < 8; n++)
      send(REQ_READ, address_of(22'h7110 + n, 21), '0);
    hold_fills = 1'b0;
    wait_idle(8000);
    send_behind_replays = 1'b0;
    first = log_find(RSP_WACK, address, -1);
    second = log_find(RSP_WB, address, -1);
    if (first < 0)
      fail("case M1: no WACK for the WRITE that waited behind its line's miss");
    else if (second >= 0 && second < first)
      fail("case M1: WB of the line came before the WACK of its waiting WRITE");
    response_log.delete();
    send(REQ_READ, address, '0);
    wait_idle(4000);
    first = log_find(RSP_RDATA, address, -1);
    if (first < 0 || response_log[first].data != written)
      fail("case M1: READ after the replayed WRITE did not return the written data");

    // case P1: WACK held behind an older RDATA of its line
    address = address_of(22'h7200, 37);
    written = random_line();
    send(REQ_WRITE, address, written);
    wait_idle(4000);
    response_log.delete();
    send(REQ_READ, address, '0);
    send(REQ_WRITE, address, random_line());
    wait_idle(4000);
    first = log_find(RSP_RDATA, address, -1);
    second = log_find(RSP_WACK, address, -1);
    if (first < 0 || second < 0 || second < first)
      fail("case P1: WACK of a WRITE hit left ahead of the RDATA of the READ before it");
    else if (response_log[first].data != written)
      fail("case P1: RDATA ahead of the WRITE did not carry the old data");

    // case P2: replay keeps its place when the read slots are taken
    for (int n = 0; n < 8; n++)
      send(REQ_WRITE, address_of(22'h7310 + n, 69), random_line());
    wait_idle(4000);
    address = address_of(22'h7300, 53);
    response_log.delete();
    hold_fills = 1'b1;
    send(REQ_READ, address, '0);
    send(REQ_READ, address, '0);
    wait_edges(80);
    ready_forced_low = 1'b1;
    for (int n = 0; n < 8; n++)
      send(REQ_READ, address_of(22'h7310 + n, 69), '0);
    wait_edges(60);
    hold_fills = 1'b0;
    wait_edges(100);
    ready_forced_low = 1'b0;
    wait_idle(4000);
    if (log_count(RSP_RETRY, address) != 0)
      fail("case P2: RETRY for a READ that waited behind its line's miss");
    if (log_count(RSP_RDATA, address) != 2)
      fail($sformatf("case P2: %0d RDATAs for the two READs of the missed line", log_count(RSP_RDATA, address)));

    // case P4: WB of the victim, then both WACKs, then the MISS of the victim
    for (int n = 0; n < 8; n++)
      send(REQ_WRITE, address_of(22'h7410 + n, 85), random_line());
    wait_idle(4000);
    victim = find_victim(85);
    victim_address = address_of(int'(model_tag[line_index(victim, 85)]), 85);
    victim_data = model_data[line_index(victim, 85)];
    address = address_of(22'h7400, 85);
    response_log.delete();
    send(REQ_WRITE, address, random_line());
    send(REQ_WRITE, address, random_line());
    send(REQ_READ, victim_address, '0);
    wait_idle(4000);
    begin
      int writeback;
      int miss;
      int last_wack;
      writeback = log_find(RSP_WB, victim_address, -1);
      miss = log_find(RSP_MISS, victim_address, -1);
      first = log_find(RSP_WACK, address, -1);
      last_wack = -1;
      foreach (response_log[i])
        if (response_log[i].opcode == RSP_WACK && line_of(response_log[i].address) == line_of(address))
          last_wack = i;
      if (writeback < 0 || first < 0 || miss < 0 || log_count(RSP_WACK, address) != 2)
        fail("case P4: a WB, two WACKs and a MISS were expected");
      else if (!(writeback < first && first < last_wack && last_wack < miss))
        fail("case P4: responses did not leave as WB of the victim, WACK, WACK, MISS of the victim");
      else if (response_log[writeback].data != victim_data)
        fail("case P4: WB of the victim did not carry its data");
      first = log_find(RSP_RDATA, victim_address, -1);
      if (first < 0 || response_log[first].data != victim_data)
        fail("case P4: READ of the evicted line did not return its data");
    end

    // case P5: MISS held behind the RDATA of an evicted line
    address = address_of(22'h7500, 101);
    send(REQ_READ, address, '0);
    for (int n = 0; n < 7; n++)
      send(REQ_READ, address_of(22'h7510 + n, 101), '0);
    wait_idle(4000);
    response_log.delete();
    ready_forced_low = 1'b1;
    send(REQ_READ, address, '0);
    for (int n = 0; n < 8; n++) begin
      longint start;
      if (find_hit(address) < 0)
        break;
      send(REQ_READ, address_of(22'h7520 + n, 101), '0);
      start = edge_count;
      while ((send_queue.size() != 0 || current_active) && edge_count - start < 200)
        @(negedge clk);
    end
    send(REQ_READ, address, '0);
    wait_edges(60);
    ready_forced_low = 1'b0;
    wait_idle(4000);
    first = log_find(RSP_RDATA, address, -1);
    second = log_find(RSP_MISS, address, -1);
    if (second < 0)
      fail("case P5: the second READ of the line did not miss");
    else if (first < 0 || first > second)
      fail("case P5: MISS of the second READ left before the RDATA of the first");
    log_responses = 1'b0;
    gap_max = 2;
  endtask

  // bit errors in lines read on demand
  logic [115:0] patterns [0:31];

  task automatic test_errors();
    logic [39:0] lines [50];
    int index;
    int pattern_count;
    logic [39:0] address;
    ready_percent = 100;
    gap_max = 0;
    for (int n = 0; n < 50; n++) begin
      lines[n] = address_of(22'h5000 + n, 20 * n + 1);
      send(REQ_WRITE, lines[n], random_line());
    end
    wait_idle(20000);

    // each pattern alone, so every count is exact
    for (int n = 0; n < 32; n++)
      patterns[n] = '1;
    $readmemh("tests/cases/error_patterns.hex", patterns);
    pattern_count = 0;
    for (int n = 0; n < 32; n++)
      if (patterns[n] != '1)
        pattern_count = n + 1;
    if (pattern_count == 0)
      fail("tests/cases/error_patterns.hex holds no patterns");
    for (int n = 0; n < pattern_count; n++) begin
      logic [279:0] flips0;
      logic [279:0] flips1;
      int flips;
      flips0 = '0;
      flips1 = '0;
      flips = int'(patterns[n][103:96]);
      for (int k = 0; k < flips; k++) begin
        logic [11:0] field;
        field = patterns[n][12 * k +: 12];
        if (field[11])
          flips1[field[10:0]] = 1'b1;
        else
          flips0[field[10:0]] = 1'b1;
      end
      if (coded_weight(flips0, flips1) != int'(patterns[n][111:104]))
        fail($sformatf("pattern %0d: bench counts %0d coded flips, the model %0d", n, coded_weight(flips0, flips1),
                       patterns[n][111:104]));
      index = index_of(lines[n]);
      flip_line(index, flips0, flips1);
      send(REQ_READ, lines[n], '0);
      wait_idle(4000);
      send(REQ_READ, lines[n], '0);
      wait_idle(4000);
    end
    check_counters("after the error patterns");
    check_array("after the error patterns");
    for (int address_offset = 12'h010; address_offset <= 12'h020; address_offset += 4)
      reg_write(address_offset[11:0], 32'h0);
    check_counters("after clearing");

    // an errored line followed by clean lines, each within the read bound
    check_read_response = 1'b1;
    for (int round = 0; round < 4; round++) begin
      flip_positions(index_of(lines[20 + round]), 50 + 97 * round, 1 + round, 131);
      send(REQ_READ, lines[20 + round], '0);
      for (int n = 0; n < 8; n++)
        send(REQ_READ, lines[30 + (n + round) % 10], '0);
      wait_idle(4000);
    end
    check_read_response = 1'b0;

    // The array is healed as soon as the errored line is read, so the READs
    // behind it find a clean line that must wait for the corrected RDATA.
    // From round 3 a clean READ of another line sits among them and must
    // meet the read bound.
    check_read_response = 1'b1;
    for (int round = 0; round < 6; round++) begin
      int clean_index;
      index = index_of(lines[30 + round]);
      clean_index = index_of(lines[36 + round]);
      flip_positions(index, 77 + 50 * round, 1 + round % 4, 29);
      heal_index = index;
      heal0 = model_flips0[index];
      heal1 = model_flips1[index];
      response_cycles.delete(clean_index);
      send(REQ_READ, lines[30 + round], '0);
      send(REQ_READ, lines[30 + round], '0);
      if (round >= 3)
        send(REQ_READ, lines[36 + round], '0);
      send(REQ_READ, lines[30 + round], '0);
      wait_idle(4000);
      if (heal_index >= 0)
        fail($sformatf("line %0d was never read", heal_index));
      heal_index = -1;
      if (round >= 3) begin
        if (!response_cycles.exists(clean_index))
          fail($sformatf("clean line %h among READs of corrected line %h was not measured", lines[36 + round],
                         lines[30 + round]));
        else
          $display("clean READ among READs of a corrected line, round %0d: line %h left %0d cycles after its first read beat",
                   round, lines[36 + round], response_cycles[clean_index]);
      end
    end
    check_read_response = 1'b0;
    check_counters("after clean READs behind a corrected one");
    check_array("after clean READs behind a corrected one");

    // dirty victims with wrong bits leave corrected in their WB
    for (int round = 0; round < 4; round++) begin
      int set_index;
      int victim;
      set_index = 900 + round;
      for (int way = 0; way < 8; way++)
        send(REQ_WRITE, address_of(22'h5800 + 16 * round + way, set_index), random_line());
      wait_idle(4000);
      victim = line_index(find_victim(set_index), set_index);
      flip_positions(victim, 30 + 111 * round, 1 + round, 7 + round);
      if (round % 2 == 0)
        send(REQ_READ, address_of(22'h5900 + round, set_index), '0);
      else
        send(REQ_WRITE, address_of(22'h5900 + round, set_index), random_line());
      wait_idle(4000);
    end
    check_counters("after dirty victims with wrong bits");
    check_array("after dirty victims with wrong bits");

    // three errored lines back to back, then a WRITE of the third
    for (int round = 0; round < 3; round++) begin
      line_t data;
      flip_positions(index_of(lines[40 + round]), 11 + round, 2, 200);
      flip_positions(index_of(lines[43 + round]), 300 + round, 3, 50);
      flip_positions(index_of(lines[46 + round]), 500 + round, 4, 13);
      send(REQ_READ, lines[40 + round], '0);
      send(REQ_READ, lines[43 + round], '0);
      send(REQ_READ, lines[46 + round], '0);
      data = random_line();
      if (round != 2) begin
        send(REQ_WRITE, lines[46 + round], data);
        send(REQ_READ, lines[46 + round], '0);
      end
      wait_idle(6000);
    end
    check_counters("after errored lines back to back");

    // a corrected line whose rewrite meets a later WRITE
    for (int round = 0; round < 3; round++) begin
      flip_positions(index_of(lines[14 + round]), 7 + round * 100, round + 1, 17);
      send(REQ_READ, lines[14 + round], '0);
      send(REQ_WRITE, lines[14 + round], random_line());
      wait_idle(4000);
    end
    check_array("after rewrites met WRITEs");

    // WRITEs at several distances behind an errored READ of their line,
    // some of them behind other errored lines, to reach every read slot
    for (int round = 0; round < 8; round++) begin
      for (int n = 0; n < 6; n++)
        flip_positions(index_of(lines[30 + n]), 45 + 60 * n + 7 * round, 1 + (n + round) % 4, 23);
      for (int n = 0; n < 6; n++)
        send(REQ_READ, lines[30 + n], '0);
      wait_edges(4 * round);
      for (int n = 0; n < 6; n++)
        if ((n + round) % 2 == 0)
          send(REQ_WRITE, lines[30 + n], random_line());
      wait_idle(6000);
    end
    check_counters("after WRITEs behind errored READs");
    check_array("after WRITEs behind errored READs");

    // Three or four wrong bits in one block of Chien positions. Each set
    // stays inside one block of 16 whether the blocks count from position 0
    // or from 552.
    for (int round = 0; round < 8; round++) begin
      int positions [4];
      int count;
      int free_lines [8];
      free_lines = '{13, 17, 18, 19, 24, 27, 28, 29};
      case (round)
        0: positions = '{320, 321, 322, 323};
        1: positions = '{96, 97, 98, 0};
        2: positions = '{0, 1, 2, 3};
        3: positions = '{549, 550, 551, 552};
        4: positions = '{112, 115, 120, 127};
        5: positions = '{128, 135, 143, 0};
        6: positions = '{160, 161, 170, 171};
        default: positions = '{40, 41, 42, 43};
      endcase
      count = (round == 1 || round == 5) ? 3 : 4;
      for (int k = 0; k < count; k++)
        flip_positions(index_of(lines[free_lines[round]]), positions[k], 1, 1);
      send(REQ_READ, lines[free_lines[round]], '0);
      wait_idle(4000);
      send(REQ_READ, lines[free_lines[round]], '0);
      wait_idle(4000);
    end
    check_counters("after errors clustered in one block");

    // three wrong bits whose S1 is zero
    for (int round = 0; round < 2; round++) begin
      flip_positions(index_of(lines[49]), 41, 1, 1);
      flip_positions(index_of(lines[49]), 42 + round, 1, 1);
      flip_positions(index_of(lines[49]), (round == 0) ? 118 : 195, 1, 1);
      send(REQ_READ, lines[49], '0);
      wait_idle(4000);
      send(REQ_READ, lines[49], '0);
      wait_idle(4000);
    end
    check_counters("after wrong bits with a zero S1");
    check_array("after errors clustered in one block");

    // line injection through INJECT_LINEn, by WRITE and by FILL
    reg_write(12'h030, 32'h8000 | 3);
    reg_write(12'h034, 32'h8000 | 41);
    reg_write(12'h038, 32'h8000 | 552);
    reg_write(12'h03C, 32'h0);
    reg_write(12'h028, 32'h1);
    send(REQ_WRITE, lines[25], random_line());
    wait_idle(4000);
    reg_check(12'h028, "INJECT after a line injection");
    check_array("after line injection");
    send(REQ_READ, lines[25], '0);
    wait_idle(4000);
    reg_write(12'h03C, 32'h8000 | 300);
    reg_write(12'h028, 32'h1);
    address = address_of(22'h6000, 25 * 20 + 1);
    send(REQ_READ, address, '0);
    wait_idle(4000);
    reg_check(12'h028, "INJECT after a FILL injection");
    send(REQ_READ, address, '0);
    wait_idle(4000);
    for (int n = 0; n < 4; n++)
      reg_write(12'h030 + 4 * n, 32'h8000 | (100 + 111 * n));
    reg_write(12'h028, 32'h1);
    send(REQ_WRITE, lines[26], random_line());
    wait_idle(4000);
    flip_positions(index_of(lines[26]), 9, 1, 1);
    send(REQ_READ, lines[26], '0);
    wait_idle(4000);
    check_counters("after line injection");
    check_array("at the end of the error scenarios");
  endtask

  // A READ of a line with 2 to 4 wrong bits inside a stream of clean READ
  // hits offered on every edge, at every L. The clean lines pass it while it
  // is corrected. The slice must then stop taking requests until it has let
  // the corrected line out, or the stream would hold it back for as long as
  // the stream lasts.
  localparam int STREAM_READS = 150;
  localparam int STREAM_LINES = 16;

  // A clean line leaves 6 cycles after its beat 0 at most, and a corrected
  // one about 10 + 553/P cycles later, 45 at P = 16 (553/16 taken as 35).
  // We allow 20 cycles over that for the word "about".
  localparam int CORRECTED_BOUND = 6 + 10 + 35 + 20;

  task automatic corrected_stream_case(logic [39:0] errored, logic [39:0] clean_lines [STREAM_LINES], int wrong_bits,
                                       int position, int number, output int cycles);
    logic ready_at [$];
    longint first_beats [$];
    longint start;
    longint now;
    longint beat0;
    longint first;
    longint passed;
    longint window_start;
    longint first_high;
    int left_in_stream;
    int high_edges;
    string what;
    what = $sformatf("corrected line in a stream, case %0d (L = %0d, %0d wrong bits, READ %0d of %0d)", number,
                     latency, wrong_bits, position, STREAM_READS);
    cycles = -1;
    correction_beat0.delete();
    correction_first.delete();
    record_corrections = 1'b1;
    flip_positions(index_of(errored), 61 + 37 * number, wrong_bits, 97 + 2 * wrong_bits);
    for (int n = 0; n < STREAM_READS; n++) begin
      if (n == position)
        send(REQ_READ, errored, '0);
      else
        send(REQ_READ, clean_lines[(n + number) % STREAM_LINES], '0);
    end

    // req_ready and the first RDATA beats, edge by edge
    start = edge_count + 1;
    first = -1;
    left_in_stream = -1;
    while (send_queue.size() != 0 || current_active || first < 0) begin
      @(negedge clk);
      now = edge_count + 1;
      ready_at.push_back(req_ready);
      if (rsp_valid && rsp_ready && rsp_opcode == RSP_RDATA && !rsp_last) begin
        if (line_of(rsp_addr) == line_of(errored) && first < 0) begin
          first = now;
          left_in_stream = send_queue.size();
        end else if (line_of(rsp_addr) != line_of(errored)) begin
          first_beats.push_back(now);
        end
      end
      if (now - start > 3000) begin
        fail($sformatf("%s: the stream did not end within 3000 cycles", what));
        break;
      end
    end
    wait_idle(4000);
    record_corrections = 1'b0;

    if (!correction_beat0.exists(line_of(errored)) || first < 0) begin
      fail($sformatf("%s: the line's RDATA was not seen as read with wrong bits", what));
      return;
    end
    beat0 = correction_beat0[line_of(errored)];
    cycles = int'(first - beat0);
    if (cycles > CORRECTED_BOUND)
      fail($sformatf("%s: first RDATA beat taken %0d cycles after its first read beat (edge %0d), bound %0d",
                     what, cycles, beat0, CORRECTED_BOUND));
    if (left_in_stream == 0)
      fail($sformatf("%s: the stream had run dry when the line left, so it shows nothing", what));

    // The first clean RDATA more than 6 edges after beat 0 comes from a later
    // read, so it has passed the line. One edge is allowed for the req_ready
    // flop, and from then until the line's first beat req_ready must be low.
    passed = -1;
    foreach (first_beats[i])
      if (passed < 0 && first_beats[i] > beat0 + 6 && first_beats[i] < first)
        passed = first_beats[i];
    if (passed < 0) begin
      fail($sformatf("%s: no clean line passed it", what));
      return;
    end
    window_start = passed + 2;
    high_edges = 0;
    first_high = -1;
    for (longint at = window_start; at < first; at++)
      if (ready_at[at - start]) begin
        high_edges++;
        if (first_high < 0)
          first_high = at;
      end
    if (high_edges != 0)
      fail($sformatf("%s: req_ready high at %0d of the edges %0d to %0d (first at %0d, %0d after beat 0 at %0d), while the line waited after a clean line passed it at edge %0d",
                     what, high_edges, window_start, first - 1, first_high, first_high - beat0, beat0, passed));
  endtask

  task automatic test_corrected_in_stream();
    logic [39:0] errored;
    logic [39:0] clean_lines [STREAM_LINES];
    int positions [5];
    int number;
    int cycles;
    int worst;
    int best;
    positions = '{0, 7, 24, 51, 80};
    number = 0;
    worst = 0;
    best = 1000;
    gap_max = 0;
    errored = address_of(22'h6A00, 700);
    for (int n = 0; n < STREAM_LINES; n++)
      clean_lines[n] = address_of(22'h6B00 + n, 701 + n);
    for (int new_latency = 4; new_latency <= 10; new_latency++) begin
      restart(new_latency);
      ready_percent = 100;
      send(REQ_WRITE, errored, random_line());
      for (int n = 0; n < STREAM_LINES; n++)
        send(REQ_WRITE, clean_lines[n], random_line());
      wait_idle(4000);
      check_read_response = 1'b1;
      for (int wrong_bits = 2; wrong_bits <= 4; wrong_bits++) begin
        corrected_stream_case(errored, clean_lines, wrong_bits, positions[number % 5], number, cycles);
        if (cycles >= 0 && cycles > worst)
          worst = cycles;
        if (cycles >= 0 && cycles < best)
          best = cycles;
        number++;
      end
      check_read_response = 1'b0;
      check_counters($sformatf("after the corrected lines in streams at L = %0d", new_latency));
      check_array($sformatf("after the corrected lines in streams at L = %0d", new_latency));
    end
    $display("corrected line in a stream: %0d cases, first RDATA beat %0d to %0d cycles after the first read beat, bound %0d",
             number, best, worst, CORRECTED_BOUND);
  endtask
  // A READ miss and a WRITE miss in a set of dirty lines whose first or both
  // victims have one to five wrong bits, then four clean READ hits of another
  // set. The WBs wait for their patches, and the clean lines behind the
  // second WB are recorded in the read-to-response figure only.
  task automatic test_corrected_victim_pair();
    logic [39:0] clean_lines [4];
    int set_index;
    int worst;
    ready_percent = 100;
    gap_max = 0;
    for (int n = 0; n < 4; n++) begin
      clean_lines[n] = address_of(22'h5F00 + n, 990);
      send(REQ_WRITE, clean_lines[n], random_line());
    end
    wait_idle(4000);
    for (int round = 0; round < 10; round++) begin
      int wrong;
      int first_victim;
      int second_victim;
      string victims;
      victims = (round >= 5) ? "both victims" : "the first victim";
      wrong = 1 + round % 5;
      set_index = 1000 + round;
      for (int way = 0; way < 8; way++)
        send(REQ_WRITE, address_of(22'h5E80 + way, set_index), random_line());
      wait_idle(4000);
      first_victim = line_index(find_victim(set_index), set_index);
      second_victim = line_index(4, set_index);
      flip_positions(first_victim, 70 + 31 * round, wrong, 47);
      if (round >= 5)
        flip_positions(second_victim, 210 + 17 * round, wrong, 53);
      for (int n = 0; n < 4; n++)
        response_cycles.delete(index_of(clean_lines[n]));
      send(REQ_READ, address_of(22'h5E90 + round, set_index), '0);
      send(REQ_WRITE, address_of(22'h5EA0 + round, set_index), random_line());
      for (int n = 0; n < 4; n++)
        send(REQ_READ, clean_lines[n], '0);
      wait_idle(4000);
      worst = -1;
      for (int n = 0; n < 4; n++)
        if (response_cycles.exists(index_of(clean_lines[n])) && response_cycles[index_of(clean_lines[n])] > worst)
          worst = response_cycles[index_of(clean_lines[n])];
      $display("read response at L = %0d, READ miss and WRITE miss with %s of %0d wrong bits, four clean READ hits behind: worst clean line %0d cycles",
               latency, victims, wrong, worst);
    end
    check_counters("after WB pairs with wrong bits");
    check_array("after WB pairs with wrong bits");
  endtask

  // FILL X take edges reached, relative to READ Z
  int race_offsets [int];
  logic trace_cases;

  // A replayed WRITE gives the line register up to a corrected rewrite only
  // before its admission. READ X misses and WRITE X waits behind it. READ Z
  // of a line with two wrong bits is offered offset cycles before FILL X
  // (after it when negative), so that Z's rewrite becomes ready near the
  // admission of WRITE X's replay. A WRITE of line W, in one pass, and READ X
  // follow, and READ X must return WRITE X's data.
  task automatic rewrite_race_case(int offset, int number, logic with_write);
    logic [39:0] x_address;
    logic [39:0] z_address;
    logic [39:0] w_address;
    send_t fill;
    send_t z_message;
    logic found;
    longint start;
    x_address = address_of(22'h6A00 + number, 300 + number);
    z_address = address_of(22'h6B00 + number % 200, number % 200);
    w_address = address_of(22'h6C00 + number, 600 + number);
    if (offset < 0)
      case_label = $sformatf("replayed WRITE against a rewrite, READ Z offered %0d cycles after FILL X", -offset);
    else
      case_label = $sformatf("replayed WRITE against a rewrite, READ Z offered %0d cycles before FILL X", offset);
    if (!with_write)
      case_label = {case_label, " with no WRITE W"};
    flip_positions(index_of(z_address), 100 + 3 * number, 2, 211);
    hold_fills = 1'b1;
    send(REQ_READ, x_address, '0);
    send(REQ_WRITE, x_address, random_line());
    hold_fill_of(x_address, 20, fill, found);
    if (!found)
      return;

    start = edge_count + 4;
    z_message = request_message(REQ_READ, z_address, '0, start + (offset < 0 ? -offset : 0));
    fill.due = start + (offset < 0 ? 0 : offset);
    if (offset < 0) begin
      send_queue.push_back(fill);
      send_queue.push_back(z_message);
    end else begin
      send_queue.push_back(z_message);
      send_queue.push_back(fill);
    end
    if (with_write)
      send_queue.push_back(request_message(REQ_WRITE, w_address, random_line(), 0));
    send_queue.push_back(request_message(REQ_READ, x_address, '0, 0));
    record_takes = 1'b1;
    wait_idle(3000);
    record_takes = 1'b0;
    hold_fills = 1'b0;
    if (taken_edge.exists(line_of(z_address))) begin
      race_offsets[int'(last_fill_edge - taken_edge[line_of(z_address)])] = 1;
      if (trace_cases)
        $display("rewrite race case %0d: READ Z offered %0d before FILL X, FILL X taken %0d cycles after READ Z", number,
                 offset, last_fill_edge - taken_edge[line_of(z_address)]);
    end
    case_label = "";
  endtask

  task automatic test_rewrite_race();
    string reached;
    restart(4);
    ready_percent = 100;
    gap_max = 0;
    fill_delay_max = 30;
    for (int number = 0; number <= 120; number++)
      send(REQ_WRITE, address_of(22'h6B00 + number, number), random_line());
    wait_idle(8000);
    race_offsets.delete();
    for (int number = 0; number <= 120; number++)
      rewrite_race_case(80 - number, number, 1'b1);
    for (int number = 0; number <= 120; number++)
      rewrite_race_case(80 - number, 200 + number, 1'b0);
    taken_edge.delete();
    check_array("after replayed WRITEs against rewrites");
    reached = "";
    foreach (race_offsets[offset])
      reached = {reached, $sformatf(" %0d", offset)};
    $display("replayed WRITE against a rewrite: FILL X taken at%s cycles after READ Z", reached);
  endtask

  // Dirty victims with wrong bits, one in every writeback slot. rsp_ready
  // stays low, so no WB leaves, no slot is given back and no FILL can come.
  // Each victim's line must then already hold its corrected codeword.
  task automatic test_victim_rewrites();
    int victims [8];
    line_t victim_data [8];
    ready_percent = 100;
    gap_max = 0;
    for (int n = 0; n < 8; n++)
      for (int way = 0; way < 8; way++)
        send(REQ_WRITE, address_of(22'h6A00 + 16 * n + way, 944 + n), random_line());
    wait_idle(20000);
    ready_forced_low = 1'b1;
    for (int n = 0; n < 8; n++) begin
      victims[n] = line_index(find_victim(944 + n), 944 + n);
      victim_data[n] = model_data[victims[n]];
      flip_positions(victims[n], 60 + 57 * n, 1 + n % 4, 19 + n);
      send(REQ_READ, address_of(22'h6B00 + n, 944 + n), '0);
    end
    wait_edges(1500);
    for (int n = 0; n < 8; n++) begin
      check_t check;
      check = encode(victim_data[n]);
      if (edram.peek(victims[n], 0) != beat_of(victim_data[n], check, 0)
          || edram.peek(victims[n], 1) != beat_of(victim_data[n], check, 1))
        fail($sformatf("dirty victim %0d (WB %0d of 8 held) was not written back corrected before its FILL",
                       victims[n], n + 1));
    end
    ready_forced_low = 1'b0;
    wait_idle(20000);
    check_counters("after corrected dirty victims");
    check_array("after corrected dirty victims");
  endtask

  // A WACK whose line has an RDATA set aside for correction waits for that
  // RDATA, also when the head has just moved on by a one-beat response. At
  // L = 10 no read slot is given back within the first eight reads from
  // idle, so round n puts the errored READ into read slot n.
  task automatic test_set_aside_order();
    logic [39:0] clean_lines [8];
    logic [39:0] errored [8];
    ready_percent = 100;
    gap_max = 0;
    for (int n = 0; n < 8; n++) begin
      clean_lines[n] = address_of(22'h6C00 + n, 962 + n);
      errored[n] = address_of(22'h6C10 + n, 970 + n);
      send(REQ_WRITE, clean_lines[n], random_line());
      send(REQ_WRITE, errored[n], random_line());
    end
    wait_idle(20000);
    for (int round = 0; round < 8; round++) begin
      flip_positions(index_of(errored[round]), 90 + 41 * round, 1 + round % 4, 13);
      for (int n = 0; n < round; n++)
        send(REQ_READ, clean_lines[n], '0);
      send(REQ_READ, errored[round], '0);
      send(REQ_READ, address_of(22'h6D00 + round, 982 + round), '0);
      send(REQ_WRITE, errored[round], random_line());
      wait_idle(6000);
    end
    check_counters("after WACKs behind set-aside lines");
    check_array("after WACKs behind set-aside lines");
  endtask

  // Line injection at the tightest timing. Each line write is offered for
  // the first clk edge after the AHB write that arms or changes the
  // injection completes.
  task automatic test_injection_timing();
    logic [39:0] first;
    logic [39:0] lines [6];
    longint written_before;
    ready_percent = 100;
    gap_max = 0;
    for (int n = 0; n < 6; n++)
      lines[n] = address_of(22'h7E00 + n, 610 + 4 * n);

    // armed, then two WRITEs back to back: only the first is flipped
    reg_write(12'h030, 32'h8000 | 5);
    reg_write(12'h034, 32'h8000 | 200);
    reg_write(12'h038, 32'h8000 | 452);
    reg_write(12'h03C, 32'h0);
    hold_sends = 1'b1;
    send(REQ_WRITE, lines[0], random_line());
    send(REQ_WRITE, lines[1], random_line());
    reg_write_release(12'h028, 32'h1, "WRITE after INJECT armed");
    wait_idle(4000);
    reg_check(12'h028, "INJECT after two WRITEs");
    check_array("after two WRITEs behind one injection");

    // positions changed while armed: the line takes the new ones
    reg_write(12'h030, 32'h8000 | 17);
    reg_write(12'h034, 32'h8000 | 300);
    reg_write(12'h038, 32'h8000 | 511);
    reg_write(12'h028, 32'h1);
    reg_write(12'h038, 32'h0);
    hold_sends = 1'b1;
    send(REQ_WRITE, lines[2], random_line());
    reg_write_release(12'h034, 32'h8000 | 44, "WRITE after INJECT_LINE1 rewritten while armed");
    wait_idle(4000);
    reg_check(12'h028, "INJECT after positions changed while armed");
    check_array("after positions changed while armed");

    // positions rewritten between two line writes, as soon as the first
    // line is in the array
    for (int n = 0; n < 4; n++)
      reg_write(12'h030 + 4 * n, 32'h8000 | (30 + 131 * n));
    hold_sends = 1'b1;
    send(REQ_WRITE, lines[3], random_line());
    written_before = edge_count;
    reg_write_release(12'h028, 32'h1, "first of two WRITEs with rewritten positions");
    while (!array_write_edge.exists(index_of(lines[3])) || array_write_edge[index_of(lines[3])] <= written_before)
      @(negedge clk);
    reg_write(12'h030, 32'h8000 | 99);
    reg_write(12'h034, 32'h8000 | 250);
    reg_write(12'h038, 32'h0);
    reg_write(12'h03C, 32'h8000 | 550);
    hold_sends = 1'b1;
    send(REQ_WRITE, lines[4], random_line());
    reg_write_release(12'h028, 32'h1, "second of two WRITEs with rewritten positions");
    wait_idle(4000);

    // rewritten without arming: the next line is clean
    hold_sends = 1'b1;
    send(REQ_WRITE, lines[5], random_line());
    reg_write_release(12'h030, 32'h8000 | 123, "WRITE after INJECT_LINE0 rewritten unarmed");
    wait_idle(4000);
    reg_check(12'h028, "INJECT after rewritten positions");
    check_array("after positions rewritten between line writes");

    // a FILL as the first line written after the arming
    first = address_of(22'h7E10, 640);
    fill_delay_max = 0;
    hold_fills = 1'b1;
    send(REQ_READ, first, '0);
    while (fill_queue.size() == 0)
      @(negedge clk);
    wait_edges(4);
    reg_write(12'h030, 32'h8000 | 0);
    reg_write(12'h034, 32'h8000 | 40);
    reg_write(12'h038, 32'h8000 | 41);
    reg_write(12'h03C, 32'h8000 | 552);
    reg_write_release(12'h028, 32'h1, "FILL after INJECT armed");
    wait_idle(4000);
    fill_delay_max = 30;
    reg_check(12'h028, "INJECT after a FILL");
    check_array("after a FILL behind the injection");

    // read every line back: corrected where flipped, clean elsewhere
    for (int n = 0; n < 6; n++)
      send(REQ_READ, lines[n], '0);
    send(REQ_READ, first, '0);
    wait_idle(4000);
    for (int n = 0; n < 4; n++)
      reg_write(12'h030 + 4 * n, 32'h0);
    check_counters("after line injection at the tightest timing");
    check_array("after line injection at the tightest timing");
  endtask

  // columns that a list of codeword positions flips
  function automatic void position_flips(int positions [$], output logic [279:0] flips0,
                                         output logic [279:0] flips1);
    flips0 = '0;
    flips1 = '0;
    foreach (positions[k])
      for (int beat = 0; beat < 2; beat++)
        for (int column = 0; column < 280; column++)
          if (column_position[beat][column] == positions[k]) begin
            if (beat == 0)
              flips0[column] = 1'b1;
            else
              flips1[column] = 1'b1;
          end
  endfunction

  function automatic string position_text(logic [279:0] flips0, logic [279:0] flips1);
    int found [$];
    string text;
    for (int column = 0; column < 280; column++) begin
      if (flips0[column])
        found.push_back(column_position[0][column]);
      if (flips1[column])
        found.push_back(column_position[1][column]);
    end
    found.sort();
    text = "";
    foreach (found[i])
      text = {text, (i == 0) ? "" : " ", (found[i] < 0) ? "spare" : $sformatf("%0d", found[i])};
    return (text == "") ? "{}" : {"{", text, "}"};
  endfunction

  // edge number to the time of that rising edge of clk
  function automatic realtime edge_time(longint number);
    return (real'(number) - 0.5) * period_ns;
  endfunction

  // Commands of the moving-position cases by when they were issued: before
  // the INJECT_LINE3 write's address phase, while it waited, after it
  // completed. Those while it waited are split by the position taken.
  int moving_cases [3];
  int moving_old;
  int moving_new;

  // One case: INJECT_LINE3 moves from first to second while the injection
  // is armed. The AHB write starts at the ahb_delay-th falling hclk edge and
  // the WRITE is offered from the write_delay-th falling clk edge.
  task automatic moving_position_case(logic [39:0] address, int others [$], int first, int second,
                                      int ahb_delay, int write_delay);
    int index;
    int positions [$];
    int edges;
    int when;
    longint previous;
    longint command_edge;
    logic started;
    logic offered;
    logic [279:0] old0;
    logic [279:0] old1;
    logic [279:0] new0;
    logic [279:0] new1;
    logic [279:0] seen0;
    logic [279:0] seen1;
    check_t check;
    realtime start;
    realtime command_time;
    realtime address_time;
    realtime complete_time;
    string expected_text;

    reg_write(12'h03C, 32'h8000 | first);
    reg_write(12'h028, 32'h1);
    positions = others;
    positions.push_back(first);
    position_flips(positions, old0, old1);
    positions = others;
    positions.push_back(second);
    position_flips(positions, new0, new1);
    edram.expect_inject_either(old0, old1, new0, new1);
    inject_line_moving = 1'b1;
    index = index_of(address);
    previous = array_write_edge[index];
    hold_sends = 1'b1;
    send(REQ_WRITE, address, random_line());

    start = $realtime;
    started = 1'b0;
    offered = 1'b0;
    edges = 0;
    while (!started || !offered) begin
      @(negedge clk);
      edges++;
      if (!started && $realtime > start + (ahb_delay - 1) * 2.5 + 0.01) begin
        ahb_start(1'b1, 12'h03C, 3'd2, 32'h8000 | second, 1'b0);
        started = 1'b1;
      end
      if (edges == write_delay) begin
        hold_sends = 1'b0;
        offered = 1'b1;
      end
    end
    ahb_wait();
    inject_line_moving = 1'b0;
    address_time = ahb.address_time;
    complete_time = ahb.complete_time;
    if (ahb_command_result != 0)
      fail($sformatf("AHB write of INJECT_LINE3: expected OKAY, seen result %0d", ahb_command_result));
    edges = 0;
    while (array_write_edge[index] == previous && edges < 400) begin
      @(negedge clk);
      edges++;
    end
    wait_idle(4000);
    if (array_write_edge[index] == previous) begin
      fail($sformatf("WRITE offered %0d edges into the case was never written to line %0d", write_delay, index));
      return;
    end

    command_edge = array_write_edge[index];
    command_time = edge_time(command_edge);
    if (command_time < address_time)
      when = 0;
    else if (command_time - period_ns > complete_time)
      when = 2;
    else
      when = 1;
    moving_cases[when]++;
    check = encode(model_data[index]);
    seen0 = edram.peek(index, 0) ^ beat_of(model_data[index], check, 0);
    seen1 = edram.peek(index, 1) ^ beat_of(model_data[index], check, 1);
    if (when == 1 && seen0 == old0 && seen1 == old1)
      moving_old++;
    if (when == 1 && seen0 == new0 && seen1 == new1)
      moving_new++;
    if (when == 0)
      expected_text = position_text(old0, old1);
    else if (when == 2)
      expected_text = position_text(new0, new1);
    else
      expected_text = {position_text(old0, old1), " or ", position_text(new0, new1)};
    if (!((when != 2 && seen0 == old0 && seen1 == old1) || (when != 0 && seen0 == new0 && seen1 == new1)))
      fail($sformatf("INJECT_LINE3 moved from %0d to %0d while armed, write command at edge %0d, %0.3f ns after the AHB write's address phase and %0.3f ns before it completed: line %0d has positions %s flipped, expected %s",
                     first, second, command_edge, command_time - address_time, complete_time - command_time,
                     index, position_text(seen0, seen1), expected_text));
    model_flips0[index] = seen0;
    model_flips1[index] = seen1;
  endtask

  // Sweep the WRITE from a few cycles before the INJECT_LINE3 write to a
  // few cycles after it. A WRITE offered at edge k has its command sampled
  // about 6 edges later. Three start points of the AHB write, one hclk
  // cycle apart, put the register write at either parity of
  // edram_cmd_phase.
  task automatic moving_position_sweep(logic [39:0] address, int others [$], int first, int second);
    realtime length;
    int first_delay;
    int last_delay;
    for (int n = 0; n < 3; n++)
      moving_cases[n] = 0;
    moving_old = 0;
    moving_new = 0;
    reg_write(12'h03C, 32'h8000 | first);
    length = ahb.complete_time - ahb.address_time;
    for (int ahb_delay = 4; ahb_delay <= 6; ahb_delay++) begin
      first_delay = int'((ahb_delay * 2.5 + 1.25) / period_ns) - 10;
      last_delay = int'((ahb_delay * 2.5 + 1.25 + length) / period_ns) + 2;
      for (int write_delay = first_delay; write_delay <= last_delay; write_delay++)
        moving_position_case(address, others, first, second, ahb_delay, write_delay);
    end
    if (moving_cases[0] == 0 || moving_cases[2] == 0)
      fail($sformatf("INJECT_LINE3 moved from %0d to %0d: the sweep issued %0d write commands before the AHB write and %0d after it, and needs both",
                     first, second, moving_cases[0], moving_cases[2]));
    $display("INJECT_LINE3 moved from %0d to %0d: %0d write commands before the AHB write, %0d while it waited (%0d took the old position, %0d the new), %0d after",
             first, second, moving_cases[0], moving_cases[1], moving_old, moving_new, moving_cases[2]);
  endtask

  // Positions 28 (check bit 28) and 352 are carried in beat 1 of the
  // array, 45 and 290 in beat 0.
  task automatic test_injection_moving();
    logic [39:0] address;
    int none [$];
    int three [$];
    case_label = "line injection with a moving position";
    ready_percent = 100;
    gap_max = 0;
    address = address_of(22'h7E20, 700);
    for (int n = 0; n < 4; n++)
      reg_write(12'h030 + 4 * n, 32'h0);
    send(REQ_WRITE, address, random_line());
    wait_idle(4000);

    moving_position_sweep(address, none, 28, 45);
    moving_position_sweep(address, none, 45, 28);
    three = '{5, 200, 452};
    reg_write(12'h030, 32'h8000 | 5);
    reg_write(12'h034, 32'h8000 | 200);
    reg_write(12'h038, 32'h8000 | 452);
    moving_position_sweep(address, three, 352, 290);

    send(REQ_READ, address, '0);
    wait_idle(4000);
    for (int n = 0; n < 4; n++)
      reg_write(12'h030 + 4 * n, 32'h0);
    reg_check(12'h028, "INJECT after the moving-position cases");
    check_counters("after the moving-position cases");
    check_array("after the moving-position cases");
    case_label = "";
  endtask

  // WB and MISS counts of a directed read-response case
  int case_wb_before;
  int case_miss_before;

  // The case's first count clean lines start unmeasured, and the bound is
  // checked from here on.
  function automatic void case_start(logic [39:0] lines [], int count);
    for (int n = 0; n < count; n++)
      response_cycles.delete(index_of(lines[n]));
    case_wb_before = seen_messages[RSP_WB];
    case_miss_before = seen_messages[RSP_MISS];
    check_read_response = 1'b1;
  endfunction

  // The case's WB and MISS counts, then the worst of its first count clean
  // lines. With every_line set each line must have been measured, else at
  // least one of them.
  function automatic int case_worst(string what, int wbs, int misses, logic [39:0] lines [], int count,
                                    logic every_line, output int worst_place);
    int indices [];
    int worst;
    check_read_response = 1'b0;
    indices = new [count];
    for (int n = 0; n < count; n++)
      indices[n] = index_of(lines[n]);
    if (seen_messages[RSP_WB] != case_wb_before + wbs || seen_messages[RSP_MISS] != case_miss_before + misses)
      fail($sformatf("%s at L = %0d: %0d WB and %0d MISS, expected %0d and %0d", what, latency,
                     seen_messages[RSP_WB] - case_wb_before, seen_messages[RSP_MISS] - case_miss_before, wbs,
                     misses));
    worst = -1;
    worst_place = 0;
    for (int n = 0; n < count; n++)
      if (!response_cycles.exists(indices[n])) begin
        if (every_line)
          fail($sformatf("%s at L = %0d: clean line %h was not measured", what, latency, lines[n]));
      end else if (response_cycles[indices[n]] > worst) begin
        worst = response_cycles[indices[n]];
        worst_place = n;
      end
    if (worst < 0 && !every_line)
      fail($sformatf("%s at L = %0d: no clean line of %0d was measured", what, latency, count));
    return worst;
  endfunction

  // A clean READ hit behind a READ miss with a dirty victim and a READ hit
  // with wrong bits, at every eDRAM latency, first alone and then with two
  // more clean hits behind it. The array's latency changes only while the
  // core is held in reset, since it is fixed while the block runs. Every
  // clean line of the run is held to the read-to-response bound.
  task automatic test_read_response();
    logic [39:0] miss;
    logic [39:0] corrected;
    logic [39:0] clean_lines [3];
    int set_index;
    int victim;
    int corrected_index;
    int clean_index;
    int reads_before;
    int wb_before;
    int miss_before;
    ready_percent = 100;
    gap_max = 0;
    for (int step = 0; step < 7; step++) begin
      if (step != 0) begin
        core_reset_begin();
        wait_edges(6);
        latency = 4 + step;
        edram.latency = latency;
        core_reset_end();
        wait_init();
        wait_edges(10);
      end

      check_read_response = 1'b1;
      for (int variant = 0; variant < 2; variant++) begin
        // a set of dirty lines, a line to correct and clean lines
        set_index = 200 + 16 * step + 8 * variant;
        for (int way = 0; way < 8; way++)
          send(REQ_WRITE, address_of(22'h7A00 + way, set_index), random_line());
        corrected = address_of(22'h7B00 + step, set_index + 1);
        send(REQ_WRITE, corrected, random_line());
        for (int n = 0; n < 3; n++) begin
          clean_lines[n] = address_of(22'h7C00 + n, set_index + 2 + n);
          send(REQ_WRITE, clean_lines[n], random_line());
        end
        wait_idle(4000);
        victim = line_index(find_victim(set_index), set_index);
        if (model_state[victim] != STATE_DIRTY)
          fail($sformatf("read response at L = %0d: victim %0d of set %0d is not dirty", latency, victim, set_index));
        corrected_index = index_of(corrected);
        clean_index = index_of(clean_lines[0]);
        flip_positions(corrected_index, 60 + 71 * step + 13 * variant, 1 + (step + variant) % 4, 37);

        // READ miss, READ of the line with wrong bits, clean READ hits
        miss = address_of(22'h7D00 + step, set_index);
        reads_before = edram.dirty_reads[corrected_index];
        wb_before = seen_messages[RSP_WB];
        miss_before = seen_messages[RSP_MISS];
        response_cycles.delete(clean_index);
        send(REQ_READ, miss, '0);
        send(REQ_READ, corrected, '0);
        send(REQ_READ, clean_lines[0], '0);
        if (variant == 1) begin
          send(REQ_READ, clean_lines[1], '0);
          send(REQ_READ, clean_lines[2], '0);
        end
        wait_idle(4000);

        if (seen_messages[RSP_WB] != wb_before + 1 || seen_messages[RSP_MISS] != miss_before + 1)
          fail($sformatf("read response at L = %0d: READ %h gave %0d WB and %0d MISS, expected one of each", latency,
                         miss, seen_messages[RSP_WB] - wb_before, seen_messages[RSP_MISS] - miss_before));
        if (edram.dirty_reads[corrected_index] != reads_before + 1)
          fail($sformatf("read response at L = %0d: line %h was not read with its wrong bits", latency, corrected));
        if (!response_cycles.exists(clean_index))
          fail($sformatf("read response at L = %0d: clean line %h behind the corrected line was not measured",
                         latency, clean_lines[0]));
        else
          $display("read response at L = %0d, %0d clean READs: first clean line %h (index %0d) left %0d cycles after its first read beat",
                   latency, 1 + 2 * variant, clean_lines[0], clean_index, response_cycles[clean_index]);
        check_counters($sformatf("after the read response case at L = %0d", latency));
        check_array($sformatf("after the read response case at L = %0d", latency));
      end
      check_read_response = 1'b0;
      test_miss_streams(step);
      test_corrected_victim(step);
      for (int variant = 0; variant < 2; variant++)
        test_same_set_victim(step, variant);
      for (int position = 1; position <= 6; position++)
        test_fill_in_stream(step, position);
    end
  endtask

  // A READ miss whose dirty victim has wrong bits, then a clean READ hit of
  // another way of the same set and two clean READ hits of other sets, the
  // same-set hit first or second. The WB and its MISS wait for the patch.
  // The hit shares a line with neither, so every clean line must meet the
  // read bound.
  task automatic test_same_set_victim(int step, int variant);
    logic [39:0] clean_lines [3];
    int set_index;
    int victim_way;
    int hit_way;
    int worst;
    int worst_place;
    string place;
    set_index = 800 + 3 * step;
    place = (variant == 0) ? "just behind the miss" : "behind a hit of another set";
    if (variant == 0) begin
      for (int way = 0; way < 8; way++)
        send(REQ_WRITE, address_of(22'h4A00 + way, set_index), random_line());
      for (int n = 1; n <= 2; n++)
        send(REQ_WRITE, address_of(22'h4C00 + n, set_index + n), random_line());
      wait_idle(4000);
    end
    victim_way = find_victim(set_index);
    if (model_state[line_index(victim_way, set_index)] != STATE_DIRTY)
      fail($sformatf("same-set victim at L = %0d: victim way %0d of set %0d is not dirty", latency, victim_way,
                     set_index));
    hit_way = -1;
    for (int way = 0; way < 8; way++)
      if (hit_way < 0 && way != victim_way && model_state[line_index(way, set_index)] == STATE_DIRTY)
        hit_way = way;
    if (hit_way < 0) begin
      fail($sformatf("same-set victim at L = %0d: set %0d has no other dirty way to hit", latency, set_index));
      return;
    end
    flip_positions(line_index(victim_way, set_index), 120 + 29 * step + 7 * variant, 2 + (step + variant) % 3, 43);

    // hit of the victim's set first or behind a hit of another set
    clean_lines[0] = address_of(int'(model_tag[line_index(hit_way, set_index)]), set_index);
    clean_lines[1] = address_of(22'h4C01, set_index + 1);
    clean_lines[2] = address_of(22'h4C02, set_index + 2);

    case_start(clean_lines, 3);
    send(REQ_READ, address_of(22'h4D00 + 2 * step + variant, set_index), '0);
    if (variant == 1)
      send(REQ_READ, clean_lines[1], '0);
    send(REQ_READ, clean_lines[0], '0);
    if (variant == 0)
      send(REQ_READ, clean_lines[1], '0);
    send(REQ_READ, clean_lines[2], '0);
    wait_idle(4000);

    worst = case_worst("same-set victim", 1, 1, clean_lines, 3, 1'b1, worst_place);
    if (response_cycles.exists(index_of(clean_lines[0])))
      $display("read response at L = %0d, clean READ hit in the set of a corrected dirty victim, %s: %0d cycles, worst clean line %0d cycles",
               latency, place, response_cycles[index_of(clean_lines[0])], worst);
    check_counters($sformatf("after the same-set victim case at L = %0d", latency));
    check_array($sformatf("after the same-set victim case at L = %0d", latency));
  endtask

  // A FILL taken inside a stream of three READ misses with dirty victims
  // and four clean READs, after the stream's READ number position. The
  // FILL's miss is sent ahead of the stream, and its FILL is held until it
  // can be placed among the stream's READs. The FILLs of the stream wait
  // until the stream has left.
  task automatic test_fill_in_stream(int step, int position);
    logic [39:0] clean_lines [4];
    logic [39:0] stream [7];
    logic [39:0] pending;
    int miss_sets [3];
    int fill_place;
    longint start;
    send_t fill;
    int worst;
    int worst_clean;
    for (int n = 0; n < 4; n++) begin
      clean_lines[n] = address_of(22'h4E00 + n, 830 + 4 * step + n);
      if (position == 1)
        send(REQ_WRITE, clean_lines[n], random_line());
    end
    for (int k = 0; k < 3; k++) begin
      miss_sets[k] = 320 + 18 * step + 3 * (position - 1) + k;
      for (int way = 0; way < 8; way++)
        send(REQ_WRITE, address_of(22'h4F00 + way, miss_sets[k]), random_line());
    end
    wait_idle(4000);
    for (int k = 0; k < 3; k++)
      if (model_state[line_index(find_victim(miss_sets[k]), miss_sets[k])] != STATE_DIRTY)
        fail($sformatf("FILL in a miss stream at L = %0d: the victim of set %0d is not dirty", latency, miss_sets[k]));

    // the miss whose FILL goes into the stream
    hold_fills = 1'b1;
    pending = address_of(22'h4B00 + position, 100 + 6 * step + position);
    send(REQ_READ, pending, '0);
    fill_place = -1;
    start = edge_count;
    while (fill_place < 0 && edge_count - start < 1000) begin
      @(negedge clk);
      foreach (fill_queue[i])
        if (line_of(fill_queue[i].address) == line_of(pending))
          fill_place = i;
    end
    if (fill_place < 0) begin
      fail($sformatf("FILL in a miss stream at L = %0d: READ %h gave no MISS", latency, pending));
      hold_fills = 1'b0;
      wait_idle(4000);
      return;
    end
    fill = fill_queue[fill_place];
    fill_queue.delete(fill_place);
    fill.data = memory_read(line_of(fill.address));
    fill.due = 0;
    wait_edges(4);

    // the stream, with the FILL after READ number position
    for (int k = 0; k < 3; k++)
      stream[k] = address_of(22'h4D80 + 8 * step + position, miss_sets[k]);
    for (int n = 0; n < 4; n++)
      stream[3 + n] = clean_lines[n];
    case_start(clean_lines, 4);
    for (int k = 0; k < 7; k++) begin
      send(REQ_READ, stream[k], '0);
      if (k + 1 == position)
        send_queue.push_back(fill);
    end
    wait_edges(100);
    hold_fills = 1'b0;
    wait_idle(4000);

    worst = case_worst("FILL in a miss stream", 3, 3, clean_lines, 4, 1'b0, worst_clean);
    if (worst >= 0)
      $display("read response at L = %0d, FILL after READ %0d of a stream of three READ misses with dirty victims: worst clean line %h (index %0d) %0d cycles",
               latency, position, clean_lines[worst_clean], index_of(clean_lines[worst_clean]), worst);
    check_counters($sformatf("after the FILL in a miss stream at L = %0d", latency));
    check_array($sformatf("after the FILL in a miss stream at L = %0d", latency));
  endtask

  // A READ miss whose dirty victim has wrong bits, with clean READ hits and
  // a READ miss of other sets behind it. The WB and its MISS wait for the
  // patch, the entries behind them pass, and every clean line must meet the
  // read bound.
  task automatic test_corrected_victim(int step);
    logic [39:0] clean_lines [4];
    int set_index;
    int victim;
    int worst;
    int worst_place;
    set_index = 720 + 8 * step;
    for (int n = 0; n < 4; n++)
      clean_lines[n] = address_of(22'h5C00 + n, set_index + 1 + n);
    for (int way = 0; way < 8; way++)
      send(REQ_WRITE, address_of(22'h5A00 + way, set_index), random_line());
    foreach (clean_lines[n])
      send(REQ_WRITE, clean_lines[n], random_line());
    wait_idle(4000);
    victim = line_index(find_victim(set_index), set_index);
    if (model_state[victim] != STATE_DIRTY)
      fail($sformatf("corrected victim at L = %0d: victim %0d of set %0d is not dirty", latency, victim, set_index));
    flip_positions(victim, 90 + 37 * step, 2 + step % 3, 41);

    case_start(clean_lines, 4);
    send(REQ_READ, address_of(22'h5D00 + step, set_index), '0);
    send(REQ_READ, clean_lines[0], '0);
    send(REQ_READ, clean_lines[1], '0);
    send(REQ_READ, address_of(22'h5E00 + step, set_index + 5), '0);
    send(REQ_READ, clean_lines[2], '0);
    send(REQ_READ, clean_lines[3], '0);
    wait_idle(4000);

    worst = case_worst("corrected victim", 1, 2, clean_lines, 4, 1'b1, worst_place);
    $display("read response at L = %0d, READ miss with a corrected dirty victim: worst clean line %0d cycles", latency,
             worst);
    check_counters($sformatf("after the corrected victim case at L = %0d", latency));
    check_array($sformatf("after the corrected victim case at L = %0d", latency));
  endtask

  // Two or three READ misses with dirty victims in one stream of READs, with
  // no clean READ between them or one or two, and four clean READs behind.
  // Each miss owes three response beats in a two-cycle slot, so the channel
  // falls behind the returns, and the clean lines must still meet the bound.
  task automatic test_miss_streams(int step);
    logic [39:0] clean_lines [10];
    int miss_sets [3];
    int next_clean;
    int worst;
    int worst_clean;
    for (int n = 0; n < 10; n++) begin
      clean_lines[n] = address_of(22'h6C00 + n, 640 + 10 * step + n);
      send(REQ_WRITE, clean_lines[n], random_line());
    end
    wait_idle(4000);

    for (int count = 2; count <= 3; count++)
      for (int spacing = 0; spacing <= 2; spacing++) begin
        int scenario;
        scenario = 3 * (count - 2) + spacing;

        // sets whose victims are dirty
        for (int k = 0; k < count; k++) begin
          miss_sets[k] = 480 + 20 * step + 3 * scenario + k;
          for (int way = 0; way < 8; way++)
            send(REQ_WRITE, address_of(22'h6A00 + way, miss_sets[k]), random_line());
        end
        wait_idle(4000);
        for (int k = 0; k < count; k++)
          if (model_state[line_index(find_victim(miss_sets[k]), miss_sets[k])] != STATE_DIRTY)
            fail($sformatf("miss stream at L = %0d: the victim of set %0d is not dirty", latency, miss_sets[k]));

        case_start(clean_lines, 10);

        // FILLs wait until the stream has left, since a FILL taken among its
        // READs adds a line to the channel and makes it another case.
        hold_fills = 1'b1;
        next_clean = 0;
        for (int k = 0; k < count; k++) begin
          send(REQ_READ, address_of(22'h6D00 + 4 * scenario + k, miss_sets[k]), '0);
          if (k != count - 1)
            for (int n = 0; n < spacing; n++)
              send(REQ_READ, clean_lines[next_clean++], '0);
        end
        for (int n = 0; n < 4; n++)
          send(REQ_READ, clean_lines[next_clean++], '0);
        wait_edges(100);
        hold_fills = 1'b0;
        wait_idle(4000);

        worst = case_worst("miss stream", count, count, clean_lines, next_clean, 1'b0, worst_clean);
        if (worst >= 0)
          $display("read response at L = %0d, %0d READ misses with dirty victims %0d READs apart: worst clean line %h (index %0d) %0d cycles",
                   latency, count, spacing, clean_lines[worst_clean], index_of(clean_lines[worst_clean]), worst);
      end
  endtask

  // Clean lines behind responses that wait, in six cases (a) to (f). Their
  // figures go into rd_rsp_cycles and are printed for each case, and every
  // other check of the bench applies as usual. Cases (a) to (d) and (f)
  // start with their first message taken in either phase of
  // edram_cmd_phase, because a READ taken in the other phase waits a cycle
  // in the port register.
  int bound_next_set;
  int bound_next_tag = 22'h100000;
  int bound_worst [string];
  int bound_wb_before;
  int bound_miss_before;

  function automatic int fresh_set();
    return bound_next_set++ % 1024;
  endfunction

  // Tags of one case are base + 0 to base + 255, so base + 256 has the low 8
  // bits of base.
  function automatic int fresh_tag();
    bound_next_tag += 22'h200;
    return bound_next_tag;
  endfunction

  // first edge from two ahead whose cycle has edram_cmd_phase at phase
  function automatic longint phase_edge(int phase);
    longint now;
    now = edge_count + 1;
    if (int'(edram_cmd_phase) == phase)
      return now + 2;
    return now + 3;
  endfunction

  function automatic void send_at(logic [1:0] opcode, logic [39:0] address, longint take);
    send_queue.push_back(request_message(opcode, address, '0, take));
  endfunction

  // eight dirty lines in ways 0 to 7 of a set
  function automatic void write_set(int set_index, int tags [8]);
    for (int way = 0; way < 8; way++)
      send(REQ_WRITE, address_of(tags[way], set_index), random_line());
  endfunction

  function automatic void expect_dirty_victim(int set_index, int way);
    if (find_victim(set_index) != way || model_state[line_index(way, set_index)] != STATE_DIRTY)
      fail($sformatf("victim of set %0d is way %0d, expected dirty way %0d", set_index, find_victim(set_index), way));
  endfunction

  function automatic void bound_start(string name, logic [39:0] clean_lines [$]);
    case_label = {"read to response case ", name};
    foreach (clean_lines[n]) begin
      line_response_cycles.delete(line_of(clean_lines[n]));
      line_left_out.delete(line_of(clean_lines[n]));
      line_over_text.delete(line_of(clean_lines[n]));
    end
    bound_wb_before = seen_messages[RSP_WB];
    bound_miss_before = seen_messages[RSP_MISS];
  endfunction

  // The case's WB and MISS counts, then the worst figure of its clean lines
  // (of each line, its worst RDATA in the case),
  // or -1 where the interface leaves every one of them out of the bound. A
  // line over 6 that no exception covers fails the run unless figure_only is
  // set.
  function automatic int bound_figure(int wbs, int misses, logic [39:0] clean_lines [$], logic figure_only = 1'b0);
    int worst;
    if (seen_messages[RSP_WB] != bound_wb_before + wbs || seen_messages[RSP_MISS] != bound_miss_before + misses)
      fail($sformatf("at L = %0d: %0d WB and %0d MISS, expected %0d and %0d", latency,
                     seen_messages[RSP_WB] - bound_wb_before, seen_messages[RSP_MISS] - bound_miss_before, wbs,
                     misses));
    worst = -1;
    foreach (clean_lines[n]) begin
      logic [31:0] line;
      line = line_of(clean_lines[n]);
      if (line_response_cycles.exists(line)) begin
        if (line_response_cycles[line] > worst)
          worst = line_response_cycles[line];
        if (line_response_cycles[line] > 6 && !figure_only)
          fail_bound(line_over_text[line]);
      end else if (!line_left_out.exists(line) || line_left_out[line] == EXCLUDE_UNMATCHED) begin
        fail($sformatf("at L = %0d: clean line %h was not measured", latency, clean_lines[n]));
      end
    end
    case_label = "";
    return worst;
  endfunction

  // (a) A READ miss whose dirty victim in way 0 has four wrong bits, then a
  // clean READ hit of way 5 of the same set, whose tag has the victim's low 8
  // bits. The variants change the hit's tag to the victim's plus delta, or
  // put the hit in another set, and give the victim wrong_bits.
  task automatic victim_alias_case(string name, int phase, logic same_set, int delta, int wrong_bits,
                                   logic figure_only, output int figure);
    int set_index;
    int base;
    int tags [8];
    logic [39:0] hit;
    set_index = fresh_set();
    base = fresh_tag();
    for (int way = 0; way < 8; way++)
      tags[way] = base + way;
    if (same_set) begin
      tags[5] = base + delta;
      hit = address_of(tags[5], set_index);
    end else begin
      hit = address_of(base + delta, fresh_set());
      send(REQ_WRITE, hit, random_line());
    end
    write_set(set_index, tags);
    wait_idle(4000);
    expect_dirty_victim(set_index, 0);
    flip_positions(line_index(0, set_index), 70 + 11 * phase, wrong_bits, 53);

    bound_start(name, '{hit});
    send_at(REQ_READ, address_of(base + 8, set_index), phase_edge(phase));
    send(REQ_READ, hit, '0);
    wait_idle(4000);
    figure = bound_figure(1, 1, '{hit}, figure_only);
  endtask

  // (b) READ misses of two sets whose dirty victims have four and one wrong
  // bits, then a clean READ hit of a third set
  task automatic two_victims_case(int phase, output int figure);
    int sets [3];
    int base;
    int tags [8];
    logic [39:0] hit;
    base = fresh_tag();
    for (int way = 0; way < 8; way++)
      tags[way] = base + way;
    foreach (sets[k])
      sets[k] = fresh_set();
    write_set(sets[0], tags);
    write_set(sets[1], tags);
    hit = address_of(base + 8, sets[2]);
    send(REQ_WRITE, hit, random_line());
    wait_idle(4000);
    for (int k = 0; k < 2; k++)
      expect_dirty_victim(sets[k], 0);
    flip_positions(line_index(0, sets[0]), 130 + 7 * phase, 4, 61);
    flip_positions(line_index(0, sets[1]), 300 + 7 * phase, 1, 1);

    bound_start("(b)", '{hit});
    send_at(REQ_READ, address_of(base + 9, sets[0]), phase_edge(phase));
    send(REQ_READ, address_of(base + 9, sets[1]), '0);
    send(REQ_READ, hit, '0);
    wait_idle(4000);
    figure = bound_figure(2, 2, '{hit});
  endtask

  // (c) A READ miss whose dirty victim V in way 0 has one wrong bit, a READ
  // of V's line, which misses and evicts way 4 (dirty, without wrong bits),
  // and a clean READ hit of another set
  task automatic victim_reread_case(int phase, output int figure);
    int set_index;
    int base;
    int tags [8];
    logic [39:0] hit;
    set_index = fresh_set();
    base = fresh_tag();
    for (int way = 0; way < 8; way++)
      tags[way] = base + way;
    write_set(set_index, tags);
    hit = address_of(base + 8, fresh_set());
    send(REQ_WRITE, hit, random_line());
    wait_idle(4000);
    expect_dirty_victim(set_index, 0);
    flip_positions(line_index(0, set_index), 200 + 5 * phase, 1, 1);

    bound_start("(c)", '{hit});
    send_at(REQ_READ, address_of(base + 9, set_index), phase_edge(phase));
    send(REQ_READ, address_of(tags[0], set_index), '0);
    send(REQ_READ, hit, '0);
    wait_idle(4000);
    figure = bound_figure(2, 2, '{hit});
  endtask

  // (d) READ X misses and a second READ X waits behind it. X's FILL is
  // followed by READ misses of two sets whose dirty victims have one and
  // four wrong bits, and the waiting READ is replayed as a clean hit.
  task automatic replay_behind_victims_case(int phase, output int figure);
    int sets [2];
    int base;
    int tags [8];
    logic [39:0] x_address;
    send_t fill;
    logic found;
    base = fresh_tag();
    for (int way = 0; way < 8; way++)
      tags[way] = base + way;
    foreach (sets[k]) begin
      sets[k] = fresh_set();
      write_set(sets[k], tags);
    end
    x_address = address_of(base + 8, fresh_set());
    wait_idle(4000);
    for (int k = 0; k < 2; k++)
      expect_dirty_victim(sets[k], 0);
    flip_positions(line_index(0, sets[0]), 410 + 3 * phase, 1, 1);
    flip_positions(line_index(0, sets[1]), 20 + 3 * phase, 4, 97);

    bound_start("(d)", '{x_address});
    hold_fills = 1'b1;
    send(REQ_READ, x_address, '0);
    send(REQ_READ, x_address, '0);
    take_fill(x_address, 400, fill, found);
    while (send_queue.size() != 0 || current_active)
      @(negedge clk);
    wait_edges(8);
    if (found) begin
      fill.due = phase_edge(phase);
      send_queue.push_back(fill);
      send(REQ_READ, address_of(base + 9, sets[0]), '0);
      send(REQ_READ, address_of(base + 9, sets[1]), '0);
      wait_edges(150);
    end
    hold_fills = 1'b0;
    wait_idle(4000);
    figure = bound_figure(2, 3, '{x_address});
  endtask

  // Variants of (b) to (d) from a plan, a string of steps of two characters
  // separated by spaces:
  //   Rn, Wn  READ or WRITE miss of a fresh set of dirty lines, whose victim
  //           (way 0) has n wrong bits
  //   Vn      READ of the line that the previous miss evicted, which misses
  //           and evicts the way that its set's PLRU then points to, given n
  //           wrong bits
  //   H0      clean READ hit of a fresh set
  //   Sk      clean READ hit of way 5 of the set of miss step k
  //   Cn      READ hit of a fresh line with n wrong bits
  //   Uk      WRITE hit of the line of step k
  //   Ak      READ of the line of step k, a W or C step. It hits, and its
  //           RDATA must follow the WACK of the line's last WRITE before it,
  //           with that WRITE's data.
  //   w0      WRITE hit of a fresh line
  //   m0      READ miss of an empty set
  //   X0      first step only: READ X misses and a second READ X waits, and
  //           X's FILL is sent ahead of the other steps, so the waiting READ
  //           is replayed as a clean hit
  // The first message is taken in the given phase of edram_cmd_phase. With a
  // V or X step the FILLs are held until the case has settled, so that the
  // PLRU order of the sets does not hang on when they arrive.
  function automatic int plan_victim(logic [6:0] plru, logic [7:0] pending);
    int way;
    way = 4 * int'(plru[0]);
    way += 2 * int'(plru[1 + way / 4]);
    way += int'(plru[3 + way / 2]);
    if (!pending[way])
      return way;
    for (int other = 0; other < 8; other++)
      if (!pending[other])
        return other;
    return -1;
  endfunction

  function automatic logic [6:0] plan_use(logic [6:0] plru, int way);
    int w2;
    int w1;
    w2 = (way >> 2) & 1;
    w1 = (way >> 1) & 1;
    plru[0] = !w2[0];
    plru[1 + w2] = !w1[0];
    plru[3 + 2 * w2 + w1] = !way[0];
    return plru;
  endfunction

  task automatic victim_plan_case(string name, string plan, int phase, logic figure_only, output int figure);
    int base;
    int steps;
    int miss_sets [$];
    int victim_ways [$];
    int victim_bits [$];
    int tag_at [int];
    logic [6:0] plru [int];
    logic [7:0] pending [int];
    logic [39:0] clean_lines [$];
    logic [39:0] evicted;
    logic [1:0] opcodes [$];
    logic [39:0] addresses [$];
    byte kinds [$];
    line_t written [$];
    int reread_of [$];
    logic [39:0] corrected [$];
    int corrected_bits [$];
    logic [39:0] x_address;
    logic hold;
    logic replay;
    int wbs;
    int misses;
    send_t fill;
    logic found;

    base = fresh_tag();
    steps = (plan.len() + 1) / 3;
    wbs = 0;
    misses = 0;
    hold = 1'b0;
    replay = 1'b0;
    evicted = '0;

    // lines and messages
    for (int step = 0; step < steps; step++) begin
      byte kind;
      int count;
      int set_index;
      int victim;
      logic [39:0] address;
      kind = plan[3 * step];
      count = int'(plan[3 * step + 1]) - 48;
      case (kind)
        "R", "W": begin
          int tags [8];
          set_index = fresh_set();
          for (int way = 0; way < 8; way++) begin
            tags[way] = base + way;
            tag_at[line_index(way, set_index)] = base + way;
          end
          write_set(set_index, tags);
          plru[set_index] = '0;
          for (int way = 0; way < 8; way++)
            plru[set_index] = plan_use(plru[set_index], way);
          pending[set_index] = '0;
          miss_sets.push_back(set_index);
          address = address_of(base + 16 + step, set_index);
          opcodes.push_back((kind == "R") ? REQ_READ : REQ_WRITE);
        end
        "V": begin
          set_index = set_of(evicted);
          address = evicted;
          opcodes.push_back(REQ_READ);
          hold = 1'b1;
        end
        "H": begin
          address = address_of(base + 64 + step, fresh_set());
          send(REQ_WRITE, address, random_line());
          clean_lines.push_back(address);
          opcodes.push_back(REQ_READ);
        end
        "S": begin
          set_index = miss_sets[count - 1];
          address = address_of(tag_at[line_index(5, set_index)], set_index);
          plru[set_index] = plan_use(plru[set_index], 5);
          clean_lines.push_back(address);
          opcodes.push_back(REQ_READ);
        end
        "C": begin
          address = address_of(base + 64 + step, fresh_set());
          send(REQ_WRITE, address, random_line());
          corrected.push_back(address);
          corrected_bits.push_back(count);
          opcodes.push_back(REQ_READ);
        end
        "U": begin
          address = addresses[count - 1];
          opcodes.push_back(REQ_WRITE);
        end
        "A": begin
          logic listed;
          address = addresses[count - 1];
          listed = 1'b0;
          foreach (reread_of[k])
            if (reread_of[k] == count - 1)
              listed = 1'b1;
          if (!listed) begin
            clean_lines.push_back(address);
            reread_of.push_back(count - 1);
          end
          opcodes.push_back(REQ_READ);
        end
        "w": begin
          address = address_of(base + 64 + step, fresh_set());
          send(REQ_WRITE, address, random_line());
          opcodes.push_back(REQ_WRITE);
        end
        "m": begin
          address = address_of(base + 64 + step, fresh_set());
          opcodes.push_back(REQ_READ);
          misses++;
        end
        default: begin
          x_address = address_of(base + 64 + step, fresh_set());
          clean_lines.push_back(x_address);
          replay = 1'b1;
          hold = 1'b1;
          misses++;
          opcodes.push_back(REQ_READ);
          address = x_address;
        end
      endcase
      addresses.push_back(address);
      kinds.push_back(kind);

      // the victim of a miss step, with its wrong bits
      if (kind == "R" || kind == "W" || kind == "V") begin
        victim = plan_victim(plru[set_index], pending[set_index]);
        plru[set_index] = plan_use(plru[set_index], victim);
        if (kind != "W")
          pending[set_index][victim] = 1'b1;
        evicted = address_of(tag_at[line_index(victim, set_index)], set_index);
        tag_at[line_index(victim, set_index)] = tag_of(address);
        victim_ways.push_back(line_index(victim, set_index));
        victim_bits.push_back(count);
        wbs++;
        if (kind != "W")
          misses++;
      end
    end
    wait_idle(4000);
    foreach (victim_ways[k]) begin
      if (model_state[victim_ways[k]] != STATE_DIRTY)
        fail($sformatf("%s: victim %0d is not dirty", name, victim_ways[k]));
      flip_positions(victim_ways[k], 40 + 61 * k + 7 * phase, victim_bits[k], 97);
    end
    foreach (corrected[k])
      flip_positions(index_of(corrected[k]), 150 + 37 * k + 5 * phase, corrected_bits[k], 89);

    bound_start(name, clean_lines);
    response_log.delete();
    log_responses = reread_of.size() != 0;
    hold_fills = hold;
    if (replay) begin
      send(REQ_READ, x_address, '0);
      send(REQ_READ, x_address, '0);
      take_fill(x_address, 400, fill, found);
      while (send_queue.size() != 0 || current_active)
        @(negedge clk);
      wait_edges(8);
      fill.due = phase_edge(phase);
      if (found)
        send_queue.push_back(fill);
    end
    foreach (addresses[n]) begin
      written.push_back('0);
      if (replay && n == 0)
        continue;
      if (opcodes[n] == REQ_WRITE)
        written[n] = random_line();
      if (n == 0 || (replay && n == 1))
        send_queue.push_back(request_message(opcodes[n], addresses[n], written[n], replay ? 0 : phase_edge(phase)));
      else
        send(opcodes[n], addresses[n], written[n]);
    end
    if (hold) begin
      while (send_queue.size() != 0 || current_active)
        @(negedge clk);
      wait_edges(300);
      hold_fills = 1'b0;
    end
    wait_idle(4000);

    // Each line read again answers its steps in plan order: a WRITE miss
    // with its WB and then its WACK, and every READ with RDATA. An A step's
    // RDATA follows the WACK of the line's last WRITE and carries its data.
    foreach (reread_of[k]) begin
      logic [31:0] line;
      int rdatas [$];
      int wacks [$];
      int last_write;
      int last_wack;
      line = line_of(addresses[reread_of[k]]);
      rdatas.delete();
      wacks.delete();
      foreach (response_log[i])
        if (line_of(response_log[i].address) == line && response_log[i].opcode == RSP_RDATA)
          rdatas.push_back(i);
        else if (line_of(response_log[i].address) == line && response_log[i].opcode == RSP_WACK)
          wacks.push_back(i);
      last_write = -1;
      last_wack = -1;
      foreach (addresses[n]) begin
        int answer;
        if (line_of(addresses[n]) != line)
          continue;
        if (opcodes[n] == REQ_WRITE) begin
          if (wacks.size() == 0) begin
            fail($sformatf("at L = %0d: no WACK for the WRITE of %h at step %0d", latency, addresses[n], n + 1));
            break;
          end
          answer = wacks.pop_front();
          if (kinds[n] == "W") begin
            int writeback;
            writeback = -1;
            foreach (response_log[i])
              if (response_log[i].opcode == RSP_WB && response_log[i].id == response_log[answer].id)
                writeback = i;
            if (writeback < 0 || writeback > answer)
              fail($sformatf("at L = %0d: WACK id %0d of line %h at edge %0d without its WB ahead of it", latency,
                             response_log[answer].id, addresses[n], response_log[answer].at));
          end
          last_write = n;
          last_wack = answer;
        end else begin
          if (rdatas.size() == 0) begin
            fail($sformatf("at L = %0d: no RDATA for the READ of %h at step %0d", latency, addresses[n], n + 1));
            break;
          end
          answer = rdatas.pop_front();
          if (kinds[n] == "A" && last_write >= 0 && answer < last_wack)
            fail($sformatf("at L = %0d: RDATA id %0d of line %h at edge %0d left before WACK id %0d at edge %0d",
                           latency, response_log[answer].id, addresses[n], response_log[answer].at,
                           response_log[last_wack].id, response_log[last_wack].at));
          if (kinds[n] == "A" && last_write >= 0 && response_log[answer].data != written[last_write])
            fail($sformatf("at L = %0d: RDATA id %0d of line %h does not carry the data of the WRITE of step %0d",
                           latency, response_log[answer].id, addresses[n], last_write + 1));
        end
      end
    end
    log_responses = 1'b0;
    figure = bound_figure(wbs, misses, clean_lines, figure_only);
  endtask

  // (e) With rsp_ready low, 16 messages are offered in groups of three: two
  // READ hits of clean lines and a WRITE at place write_place of the group.
  // The WRITEs hit, or with evict set they miss in a set of dirty lines and
  // evict one. rsp_ready stays low for stall cycles, long after the slice
  // has stopped taking messages, and rises in either phase. The last READ
  // taken in the stall waits for a read slot until rsp_ready rises, and the
  // lines set aside in the stall leave ahead of it and of the READs taken
  // after the rise.
  task automatic stalled_stream_case(int write_place, logic evict, int stall, output int figure);
    logic [39:0] lines [16];
    logic [39:0] reads [$];
    int base;
    int dirty_home;
    int writes;
    base = fresh_tag();
    foreach (lines[n]) begin
      lines[n] = address_of(base + n, fresh_set());
      send(REQ_WRITE, lines[n], random_line());
    end
    dirty_home = fresh_set();
    for (int way = 0; way < 8; way++)
      send(REQ_WRITE, address_of(base + 32 + way, dirty_home), random_line());
    wait_idle(4000);

    writes = 0;
    foreach (lines[n])
      if (n % 3 != write_place)
        reads.push_back(lines[n]);
    bound_start("(e)", reads);
    ready_forced_low = 1'b1;
    foreach (lines[n]) begin
      if (n % 3 != write_place) begin
        send(REQ_READ, lines[n], '0);
      end else if (evict) begin
        send(REQ_WRITE, address_of(base + 64 + n, dirty_home), random_line());
        writes++;
      end else begin
        send(REQ_WRITE, lines[n], random_line());
      end
    end
    wait_edges(stall);
    ready_forced_low = 1'b0;
    wait_idle(4000);
    figure = bound_figure(writes, 0, reads);
  endtask

  // Variants of (e). The messages offered while rsp_ready is low follow a
  // pattern, one character a message:
  //   r  clean READ hit
  //   c  READ hit of a line with 1 to 4 wrong bits
  //   w  WRITE hit
  //   e  WRITE miss that evicts a dirty line
  //   m  READ miss that evicts a dirty line
  //   n  READ miss of an empty set
  task automatic stalled_mix_case(string name, string pattern, int stall, logic figure_only, output int figure);
    logic [39:0] lines [$];
    logic [39:0] reads [$];
    int base;
    int dirty_home;
    int wbs;
    int misses;
    base = fresh_tag();
    dirty_home = fresh_set();
    for (int way = 0; way < 8; way++)
      send(REQ_WRITE, address_of(base + 32 + way, dirty_home), random_line());
    wbs = 0;
    misses = 0;
    for (int n = 0; n < pattern.len(); n++) begin
      logic [39:0] line;
      case (pattern[n])
        "e", "m": begin
          line = address_of(base + 64 + n, dirty_home);
          wbs++;
        end
        "n": line = address_of(base + n, fresh_set());
        default: begin
          line = address_of(base + n, fresh_set());
          send(REQ_WRITE, line, random_line());
        end
      endcase
      if (pattern[n] == "m" || pattern[n] == "n")
        misses++;
      if (pattern[n] == "r")
        reads.push_back(line);
      lines.push_back(line);
    end
    wait_idle(4000);
    foreach (lines[n])
      if (pattern[n] == "c")
        flip_positions(index_of(lines[n]), 90 + 17 * n, 1 + n % 4, 41);

    bound_start(name, reads);
    ready_forced_low = 1'b1;
    foreach (lines[n])
      if (pattern[n] == "w" || pattern[n] == "e")
        send(REQ_WRITE, lines[n], random_line());
      else
        send(REQ_READ, lines[n], '0);
    wait_edges(stall);
    ready_forced_low = 1'b0;
    wait_idle(4000);
    figure = bound_figure(wbs, misses, reads, figure_only);
  endtask

  // Cases (g) to (i) put clean READ hits behind responses that cannot leave
  // yet. Their lines are made resident and clean by READ misses and FILLs.
  // Each case and variant keeps its worst figure over every latency and the
  // text of its worst line, and fails the run with one line when that is
  // over 6. The cases use sets from 0 up and restart the core before the
  // sets run out, so every set starts empty.
  string late_names [$];
  string late_text [string];
  int late_worst_now [string];

  task automatic make_resident(logic [39:0] lines [$]);
    foreach (lines[n])
      send(REQ_READ, lines[n], '0);
    wait_idle(4000);
  endtask

  task automatic sets_needed(int count);
    if (bound_next_set + count <= 1024)
      return;
    restart(latency);
    ready_percent = 100;
    gap_max = 0;
    bound_next_set = 0;
  endtask

  // The clean lines of a case have no older request to them open when taken.
  function automatic void open_lines_check(logic [39:0] lines [$]);
    foreach (lines[n])
      if (open_at_take.exists(line_of(lines[n]))) begin
        fail($sformatf("at L = %0d: clean line %h was taken with an older request to it still open", latency,
                       lines[n]));
        return;
      end
  endfunction

  function automatic string take_offsets();
    string text;
    text = "taken at";
    foreach (take_log[n])
      text = {text, $sformatf(" +%0d", take_log[n] - take_log[0])};
    return text;
  endfunction

  function automatic void late_note(string name, int figure, logic [39:0] lines [$], string how);
    string text;
    if (!bound_worst.exists(name)) begin
      late_names.push_back(name);
      bound_worst[name] = -1;
    end
    if (!late_worst_now.exists(name) || figure > late_worst_now[name])
      late_worst_now[name] = figure;
    if (figure <= bound_worst[name])
      return;
    bound_worst[name] = figure;
    text = $sformatf("at L = %0d, %s", latency, how);
    foreach (lines[n])
      if (line_response_cycles.exists(line_of(lines[n])) && line_response_cycles[line_of(lines[n])] == figure
          && line_over_text.exists(line_of(lines[n]))) begin
        text = {text, ", ", line_over_text[line_of(lines[n])]};
        break;
      end
    late_text[name] = text;
  endfunction

  // (g) READ X of a line with wrong bits, WRITE X, READ X, a message of
  // another line and two clean READ hits of other sets, each taken at its
  // offset from READ X. The corrected RDATA X is set aside, WACK X waits for
  // it and the second RDATA X for the WACK, and the message between stands
  // behind them:
  //   m  READ miss of an empty set (MISS)
  //   w  WRITE hit of another line (WACK)
  //   e  WRITE miss of an empty set (WACK)
  //   d  READ miss of a set of dirty lines whose victim has no wrong bit
  //      (WB and MISS)
  task automatic corrected_then_other_case(string name, byte between, int offsets [5], int wrong_bits, int phase);
    int figure;
    int base;
    int x_index;
    int reads_before;
    logic [39:0] x_address;
    logic [39:0] other;
    logic [39:0] hits [$];
    logic [39:0] resident [$];
    logic between_write;
    longint start;
    sets_needed(5);
    base = fresh_tag();
    x_address = address_of(base, fresh_set());
    for (int n = 0; n < 2; n++)
      hits.push_back(address_of(base + 1 + n, fresh_set()));
    resident = '{x_address, hits[0], hits[1]};
    if (between == "d") begin
      int tags [8];
      int set_index;
      set_index = fresh_set();
      for (int way = 0; way < 8; way++)
        tags[way] = base + 8 + way;
      write_set(set_index, tags);
      other = address_of(base + 16, set_index);
    end else begin
      other = address_of(base + 3, fresh_set());
      if (between == "w")
        resident.push_back(other);
    end
    make_resident(resident);
    if (between == "d")
      expect_dirty_victim(set_of(other), 0);
    x_index = index_of(x_address);
    flip_positions(x_index, 80 + 29 * phase + 3 * offsets[0], wrong_bits, 101);

    bound_start(name, hits);
    take_log.delete();
    open_at_take.delete();
    log_takes = 1'b1;
    reads_before = edram.dirty_reads[x_index];
    between_write = between == "w" || between == "e";
    start = phase_edge(phase);
    send_at(REQ_READ, x_address, start);
    send_queue.push_back(request_message(REQ_WRITE, x_address, random_line(), start + offsets[0]));
    send_at(REQ_READ, x_address, start + offsets[1]);
    send_queue.push_back(request_message(between_write ? REQ_WRITE : REQ_READ, other,
                                         between_write ? random_line() : '0, start + offsets[2]));
    send_at(REQ_READ, hits[0], start + offsets[3]);
    send_at(REQ_READ, hits[1], start + offsets[4]);
    wait_idle(4000);
    log_takes = 1'b0;
    if (edram.dirty_reads[x_index] != reads_before + 1)
      fail($sformatf("at L = %0d: line %h was read %0d times with wrong bits, expected once", latency, x_address,
                     edram.dirty_reads[x_index] - reads_before));
    open_lines_check(hits);
    figure = bound_figure((between == "d") ? 1 : 0, (between == "m" || between == "d") ? 1 : 0, hits, 1'b1);
    late_note(name, figure, hits, $sformatf("phase %0d, %s", phase, take_offsets()));
  endtask

  // (h) READs of a line with wrong bits one after another, then a clean READ
  // hit of another set. Each READ of the line reads it before the rewrite,
  // so every one of them is corrected in turn.
  task automatic repeated_correction_case(string name, int reads, int wrong_bits, int phase);
    int figure;
    int base;
    int x_index;
    int reads_before;
    logic [39:0] x_address;
    logic [39:0] hit;
    sets_needed(2);
    base = fresh_tag();
    x_address = address_of(base, fresh_set());
    hit = address_of(base + 1, fresh_set());
    make_resident('{x_address, hit});
    x_index = index_of(x_address);
    flip_positions(x_index, 200 + 41 * phase + 7 * reads, wrong_bits, 67);

    bound_start(name, '{hit});
    take_log.delete();
    open_at_take.delete();
    log_takes = 1'b1;
    reads_before = edram.dirty_reads[x_index];
    send_at(REQ_READ, x_address, phase_edge(phase));
    for (int n = 1; n < reads; n++)
      send(REQ_READ, x_address, '0);
    send(REQ_READ, hit, '0);
    wait_idle(4000);
    log_takes = 1'b0;
    if (edram.dirty_reads[x_index] != reads_before + reads)
      fail($sformatf("at L = %0d: line %h was read %0d times with wrong bits, expected %0d", latency, x_address,
                     edram.dirty_reads[x_index] - reads_before, reads));
    open_lines_check('{hit});

    // The model corrects the line at its first read, and the slice counts
    // every read that found the wrong bits.
    count_corrected_lines += reads - 1;
    count_corrected_bits += (reads - 1) * wrong_bits;
    figure = bound_figure(0, 0, '{hit}, 1'b1);
    late_note(name, figure, '{hit}, $sformatf("phase %0d, %s", phase, take_offsets()));
  endtask

  // (g) with the later messages at 3, 6, 8, 10 and 12 edges after READ X,
  // and with each of them moved by -1, 1, 2 or 3 edges together with the
  // ones after it
  task automatic corrected_then_other_cases();
    byte kinds [4] = '{"m", "w", "e", "d"};
    string kind_names [4] = '{"", " WACK of a WRITE hit", " WACK of a WRITE miss", " WB and MISS"};
    int plan [5] = '{3, 6, 8, 10, 12};
    int steps [4] = '{-1, 1, 2, 3};
    if (!bound_wanted("g"))
      return;
    foreach (kinds[k])
      for (int moved = -1; moved < 5; moved++)
        foreach (steps[s]) begin
          int offsets [5];
          if (moved < 0 && s != 0)
            continue;
          offsets = plan;
          for (int p = (moved < 0) ? 5 : moved; p < 5; p++)
            offsets[p] += steps[s];
          for (int phase = 0; phase < 2; phase++)
            corrected_then_other_case({"(g)", kind_names[k]}, kinds[k], offsets, 3, phase);
        end
  endtask

  // (h) with two to four READs of X, which has one or four wrong bits
  task automatic repeated_correction_cases();
    if (!bound_wanted("h"))
      return;
    for (int reads = 2; reads <= 4; reads++)
      for (int wrong_bits = 1; wrong_bits <= 4; wrong_bits += 3)
        for (int phase = 0; phase < 2; phase++) begin
          string name;
          name = "(h)";
          if (reads != 3 || wrong_bits != 1)
            name = $sformatf("(h) %0d READs of X, %0d wrong bits", reads, wrong_bits);
          if (reads != 3 && wrong_bits == 1)
            name = $sformatf("(h) %0d READs of X, 1 wrong bit", reads);
          repeated_correction_case(name, reads, wrong_bits, phase);
        end
  endtask

  // (i) Clean READ hits offered on every edge from the first take, with
  // rsp_ready low in windows that start first[k] edges after that take and
  // last length[k] edges. In every run of period READs the first
  // group_reads read the lines of a group of group_size in turn, so each
  // finds the previous READ of its line still open, and the others read
  // lines of their own. Only those lines count for the case, and a line is
  // judged when rsp_ready is high from its beat 0 to 6 edges after it.
  // With every line of the stream read once, no stall of 1 to 30 edges at
  // any place and latency keeps a line over the bound on this design.
  logic [39:0] stream_pool [$];

  task automatic stalled_hits_case(string name, int count, int group_size, int group_reads, int period,
                                   int first [$], int length [$], int phase);
    int figure;
    string how;
    logic [39:0] lines [$];
    logic [39:0] judged [$];
    int own;
    longint start;
    own = 0;
    for (int n = 0; n < count; n++)
      if (n % period < group_reads) begin
        lines.push_back(stream_pool[n % group_size]);
      end else begin
        lines.push_back(stream_pool[group_size + own % (stream_pool.size() - group_size)]);
        judged.push_back(lines[n]);
        own++;
      end
    bound_start(name, lines);
    take_log.delete();
    open_at_take.delete();
    log_takes = 1'b1;
    judge_to_bound = 1'b1;
    start = phase_edge(phase);
    send_at(REQ_READ, lines[0], start);
    for (int n = 1; n < count; n++)
      send(REQ_READ, lines[n], '0);
    foreach (first[k])
      for (int e = 0; e < length[k]; e++)
        ready_low_edges[start + first[k] + e] = 1'b1;
    wait_idle(4000);
    judge_to_bound = 1'b0;
    log_takes = 1'b0;
    open_lines_check(judged);
    figure = bound_figure(0, 0, judged, 1'b1);
    how = $sformatf("phase %0d, %0d READs of a group of %0d lines", phase, group_reads, group_size);
    if (group_size == 1)
      how = $sformatf("phase %0d, %0d READs of one line", phase, group_reads);
    if (first.size() == 1)
      how = {how, $sformatf(", rsp_ready low at +%0d to +%0d", first[0], first[0] + length[0] - 1)};
    else
      how = {how, $sformatf(" in every %0d, %0d windows of rsp_ready low", period, first.size())};
    late_note(name, figure, judged, how);
  endtask

  task automatic stalled_hits_cases();
    int first [$];
    int length [$];
    int stall_starts [6];
    int count;
    int at;
    int unsigned draw;
    if (!bound_wanted("i"))
      return;
    sets_needed(128);
    stream_pool.delete();
    for (int n = 0; n < 128; n++)
      stream_pool.push_back(address_of(22'h2A00 + n, fresh_set()));
    make_resident(stream_pool);

    // A group of four lines, then READ R of a line of its own taken 4 edges
    // before a stall of 7 edges, or R the last READ of the group
    for (int phase = 0; phase < 2; phase++)
      for (int once_from = 11; once_from <= 12; once_from++)
        stalled_hits_case("(i)", 48, 4, once_from, 48, '{26}, '{7}, phase);

    // groups of 1 to 5 lines, the first line of its own taken 0 to 5 edges
    // before the stall
    for (int group_size = 1; group_size <= 5; group_size++)
      for (int stall = 26; stall <= 27; stall++)
        for (int once_from = 11; once_from <= 13; once_from++)
          for (int phase = 0; phase < 2; phase++)
            stalled_hits_case("(i) groups of 1 to 5 lines", 48, group_size, once_from, 48, '{stall}, '{7}, phase);

    // a stall of 1 to 30 edges at six places in the stream
    stall_starts = '{12, 13, 26, 27, 40, 41};
    for (int low = 1; low <= 30; low++)
      foreach (stall_starts[k])
        for (int phase = 0; phase < 2; phase++) begin
          count = (stall_starts[k] + low + 48) / 2;
          stalled_hits_case("(i) stalls of 1 to 30 edges", count, 4, stall_starts[k] / 2 - 1, count,
                            '{stall_starts[k]}, '{low}, phase);
        end

    // a stall of 27 edges soon after the stream starts on an idle slice, with
    // READs taken in the stall
    for (int group_size = 1; group_size <= 4; group_size += 3)
      for (int stall = 2; stall <= 6; stall++)
        for (int once_from = 4; once_from <= 8; once_from++)
          for (int phase = 0; phase < 2; phase++)
            stalled_hits_case("(i) idle start, 27 edges", 40, group_size, once_from, 40, '{stall}, '{27}, phase);

    // Random stalls of 1 to 6 edges, 4 to 40 edges apart, in runs of eight
    // READs of a group of four lines and eight of lines of their own. The
    // stalls come from a generator of their own, so the case sees the same
    // ones when it runs alone.
    first.delete();
    length.delete();
    draw = 32'h2545F491 + latency;
    at = 20;
    while (at < 760) begin
      first.push_back(at);
      draw = draw * 1664525 + 1013904223;
      length.push_back(1 + (draw >> 16) % 6);
      draw = draw * 1664525 + 1013904223;
      at += length[$] + 4 + (draw >> 16) % 37;
    end
    stalled_hits_case("(i) random stalls", 400, 4, 8, 16, first, length, 0);
  endtask

  // One variant of a case: its name, the case it varies, its plan or
  // pattern and, for (a), the hit's place. A variant that the interface
  // bounds but that misses the bound on this design is kept with its figure
  // alone and listed in over.
  typedef struct {
    string name;
    int kind;
    string plan;
    logic same_set;
    int delta;
    int count;
  } bound_variant_t;

  function automatic bound_variant_t variant_of(int kind, string plan, logic same_set = 1'b0, int delta = 0,
                                                int count = 0);
    bound_variant_t variant;
    string letters;
    letters = "abcdef";
    variant.kind = kind;
    variant.plan = plan;
    variant.same_set = same_set;
    variant.delta = delta;
    variant.count = count;
    if (kind == 0 && same_set)
      variant.name = $sformatf("(a) same set, tag + %0h, %0d wrong bits", delta, count);
    else if (kind == 0)
      variant.name = $sformatf("(a) other set, tag + %0h, %0d wrong bits", delta, count);
    else if (kind == 4)
      variant.name = $sformatf("(e) %s, %0d cycles", plan, count);
    else
      variant.name = $sformatf("(%s) %s", letters.substr(kind, kind), plan);
    return variant;
  endfunction

  task automatic test_bound_cases();
    string names [6] = '{"(a)", "(b)", "(c)", "(d)", "(e)", "(f)"};
    bound_variant_t variants [$];
    logic over [string];
    int variant_worst;
    string variant_text;

    // variants
    variants.push_back(variant_of(0, "", 1'b1, 22'h200000, 4));
    variants.push_back(variant_of(0, "", 1'b1, 22'h1000, 2));
    variants.push_back(variant_of(0, "", 1'b1, 5, 4));
    variants.push_back(variant_of(0, "", 1'b1, 256, 1));
    variants.push_back(variant_of(0, "", 1'b0, 0, 4));
    variants.push_back(variant_of(0, "", 1'b0, 256, 3));
    variants.push_back(variant_of(1, "R4 W1 R2 H0"));
    variants.push_back(variant_of(1, "R1 R4 R1 H0"));
    variants.push_back(variant_of(1, "W4 W2 W3 H0"));
    variants.push_back(variant_of(1, "R3 R2 R1 S1"));
    variants.push_back(variant_of(1, "R2 W4 R1 S3"));
    variants.push_back(variant_of(1, "R4 R1 w0 H0"));
    variants.push_back(variant_of(1, "R4 R1 m0 H0"));
    variants.push_back(variant_of(1, "R4 R1 R3 R2 H0"));
    variants.push_back(variant_of(1, "R1 H0 R4 H0"));
    variants.push_back(variant_of(1, "R1 R0 R0 H0"));
    variants.push_back(variant_of(2, "R1 V0 V2 H0"));
    variants.push_back(variant_of(2, "R1 V1 V1 H0"));
    variants.push_back(variant_of(2, "R2 V3 V4 S1"));
    variants.push_back(variant_of(2, "W1 V4 V0 H0"));
    variants.push_back(variant_of(3, "X0 R1 R4 R2"));
    variants.push_back(variant_of(3, "X0 W4 R1 W2"));
    variants.push_back(variant_of(3, "X0 R4 m0 R1"));
    variants.push_back(variant_of(3, "X0 R1 R1 R1"));
    variants.push_back(variant_of(3, "X0 W1 W4 W2"));
    variants.push_back(variant_of(3, "X0 R2 R3 R4 R1"));
    variants.push_back(variant_of(3, "X0 R1 R0 R0"));
    variants.push_back(variant_of(3, "X0 R0 R1 R0"));
    variants.push_back(variant_of(3, "X0 R0 R0 R1"));
    variants.push_back(variant_of(3, "X0 R1 W4 R2"));
    variants.push_back(variant_of(3, "X0 R1 R4 w0"));
    variants.push_back(variant_of(3, "X0 R1 R4 H0"));
    variants.push_back(variant_of(3, "X0 R1 R4 m0"));
    variants.push_back(variant_of(5, "W1 A1 A1 H0"));
    variants.push_back(variant_of(5, "W2 A1 A1 A1 H0"));
    variants.push_back(variant_of(5, "W4 A1 S1"));
    variants.push_back(variant_of(5, "W3 A1 A1 A1 S1"));
    variants.push_back(variant_of(5, "C2 U1 A1 H0"));
    variants.push_back(variant_of(5, "C4 U1 A1 A1 H0"));
    variants.push_back(variant_of(5, "C2 U1 A1 A1 H0"));
    variants.push_back(variant_of(5, "C4 U1 A1 A1 A1 H0"));
    variants.push_back(variant_of(5, "C1 U1 A1 C3 H0"));
    variants.push_back(variant_of(5, "C4 U1 A1 A1 A1 A1 H0"));
    variants.push_back(variant_of(5, "C3 U1 A1 C2 A1 H0"));
    variants.push_back(variant_of(5, "C1 U1 A1 C3 H0 H0"));
    variants.push_back(variant_of(5, "C1 U1 A1 C3 H0 H0 H0"));
    variants.push_back(variant_of(5, "C1 U1 A1 C3 H0 C2 H0"));
    variants.push_back(variant_of(4, "rrwrrerrcrrmrrwr", 1'b0, 0, 40));
    variants.push_back(variant_of(4, "rrwrrerrcrrmrrwr", 1'b0, 0, 1100));
    variants.push_back(variant_of(4, "rcrerrmrrnrrwrre", 1'b0, 0, 300));
    variants.push_back(variant_of(4, "rrmrrmrrcrrcrrrr", 1'b0, 0, 80));
    variants.push_back(variant_of(4, "rwrwrwrerererr", 1'b0, 0, 600));

    for (int step = 4; step <= 10; step++) begin
      restart(step);
      ready_percent = 100;
      gap_max = 0;
      bound_next_set = 860;

      // the six cases
      foreach (names[c]) begin
        int worst;
        if (!bound_wanted(names[c].substr(1, 1)))
          continue;
        worst = -1;
        for (int variant = 0; variant < ((c == 4) ? 8 : 2); variant++) begin
          int figure;
          case (c)
            0: victim_alias_case("(a)", variant, 1'b1, 256, 4, 1'b0, figure);
            1: two_victims_case(variant, figure);
            2: victim_reread_case(variant, figure);
            3: replay_behind_victims_case(variant, figure);
            4: stalled_stream_case(1 + variant % 2, variant[1], 150 + variant / 4, figure);
            // (f) WRITE X misses in a set of dirty lines whose victim has
            // four wrong bits, READ X hits, and a clean READ hit of another
            // set stands third behind WACK X and RDATA X
            default: victim_plan_case("(f)", "W4 A1 H0", variant, 1'b0, figure);
          endcase
          if (figure > worst)
            worst = figure;
        end
        $display("read to response case %s at L = %0d: worst %0d cycles", names[c], latency, worst);
        if (!bound_worst.exists(names[c]) || worst > bound_worst[names[c]])
          bound_worst[names[c]] = worst;
      end

      // their variants, each in both phases, all but those of (e) at L = 4, 7
      // and 10
      variant_worst = -1;
      foreach (variants[v]) begin
        int worst;
        if (!bound_wanted("variants") || (variants[v].kind != 4 && step % 3 != 1))
          continue;
        worst = -1;
        for (int phase = 0; phase < 2; phase++) begin
          int figure;
          bound_variant_t variant;
          variant = variants[v];
          case (variant.kind)
            0: victim_alias_case(variant.name, phase, variant.same_set, variant.delta, variant.count,
                                 over.exists(variant.name), figure);
            4: stalled_mix_case(variant.name, variant.plan, variant.count + phase, over.exists(variant.name), figure);
            default: victim_plan_case(variant.name, variant.plan, phase, over.exists(variant.name), figure);
          endcase
          if (figure > worst)
            worst = figure;
        end
        if (!bound_worst.exists(variants[v].name) || worst > bound_worst[variants[v].name])
          bound_worst[variants[v].name] = worst;
        if (worst > variant_worst) begin
          variant_worst = worst;
          variant_text = variants[v].name;
        end
      end
      if (variant_worst >= 0)
        $display("read to response variants at L = %0d: worst %0d cycles, case %s", latency, variant_worst,
                 variant_text);
      check_counters($sformatf("after the bound cases at L = %0d", latency));
      check_array($sformatf("after the bound cases at L = %0d", latency));
    end

    // cases (g) to (i), on sets of their own
    for (int step = 4; step <= 10; step++) begin
      if (!bound_wanted("g") && !bound_wanted("h") && !bound_wanted("i"))
        break;
      restart(step);
      ready_percent = 100;
      gap_max = 0;
      bound_next_set = 0;
      late_worst_now.delete();
      corrected_then_other_cases();
      repeated_correction_cases();
      stalled_hits_cases();
      foreach (late_names[n])
        if (late_worst_now.exists(late_names[n]))
          $display("read to response case %s at L = %0d: worst %0d cycles", late_names[n], latency,
                   late_worst_now[late_names[n]]);
      check_counters($sformatf("after the bound cases (g) to (i) at L = %0d", latency));
      check_array($sformatf("after the bound cases (g) to (i) at L = %0d", latency));
    end

    foreach (names[c])
      if (bound_worst.exists(names[c]))
        $display("read to response case %s: worst %0d cycles at L = 4 to 10", names[c], bound_worst[names[c]]);
    foreach (variants[v])
      if (bound_worst.exists(variants[v].name)) begin
        string text;
        text = "4, 7 and 10";
        if (variants[v].kind == 4)
          text = "4 to 10";
        if (over.exists(variants[v].name))
          text = {text, ", figure only"};
        $display("read to response case %s: worst %0d cycles at L = %s", variants[v].name,
                 bound_worst[variants[v].name], text);
      end
    foreach (late_names[n]) begin
      string name;
      name = late_names[n];
      $display("read to response case %s: worst %0d cycles at L = 4 to 10", name, bound_worst[name]);
      if (bound_worst[name] > 6)
        fail_bound($sformatf("read to response case %s: worst %0d cycles, over the bound of 6, %s", name,
                             bound_worst[name], late_text[name]));
    end
  endtask

  // Order of the responses to one line around a WB and a RETRY, at every L

  // READ X of a line with two wrong bits and WRITE X, then a READ or WRITE
  // miss M of set S that evicts dirty line V from way 0, and WRITE V, which
  // misses again and evicts a clean way. V's WB must leave ahead of WACK V.
  task automatic writeback_order_case(logic write_miss, int phase, int offsets [3]);
    string kind;
    int set_index;
    int base;
    logic [39:0] x_address;
    logic [39:0] v_address;
    logic [39:0] m_address;
    logic [39:0] resident [$];
    longint start;
    set_index = fresh_set();
    base = fresh_tag();
    v_address = address_of(base, set_index);
    m_address = address_of(base + 8, set_index);
    x_address = address_of(base + 9, fresh_set());

    // V dirty in way 0, clean lines in ways 1 to 7, PLRU back at way 0
    send(REQ_WRITE, v_address, random_line());
    for (int way = 1; way < 8; way++)
      resident.push_back(address_of(base + way, set_index));
    resident.push_back(x_address);
    make_resident(resident);
    expect_dirty_victim(set_index, 0);
    flip_positions(index_of(x_address), 150 + 41 * phase + 7 * latency, 2, 59);

    kind = "READ";
    if (write_miss)
      kind = "WRITE";
    case_label = $sformatf("WB order, %s M offered %0d, %0d and %0d edges after READ X at L = %0d, phase %0d", kind,
                           offsets[0], offsets[1], offsets[2], latency, phase);
    response_log.delete();
    log_responses = 1'b1;
    start = phase_edge(phase);
    send_at(REQ_READ, x_address, start);
    send_queue.push_back(request_message(REQ_WRITE, x_address, random_line(), start + offsets[0]));
    send_queue.push_back(request_message(write_miss ? REQ_WRITE : REQ_READ, m_address,
                                         write_miss ? random_line() : '0, start + offsets[1]));
    send_queue.push_back(request_message(REQ_WRITE, v_address, random_line(), start + offsets[2]));
    wait_idle(4000);
    log_responses = 1'b0;
    if (log_count(RSP_WB, v_address) != 1 || log_count(RSP_WACK, v_address) != 1)
      fail($sformatf("%0d WB and %0d WACK of line V %h, expected one of each", log_count(RSP_WB, v_address),
                     log_count(RSP_WACK, v_address), v_address));
    else if (log_find(RSP_WB, v_address, -1) < log_find(RSP_WACK, v_address, -1))
      $display("%s: WB of V ahead of WACK V, READ X to WRITE V taken at +%0d", case_label,
               response_log[log_find(RSP_WACK, v_address, -1)].taken - start);
    else
      $display("%s: WB of V behind WACK V, READ X to WRITE V taken at +%0d", case_label,
               response_log[log_find(RSP_WACK, v_address, -1)].taken - start);
    case_label = "";
  endtask

  // Sixteen READ misses with their FILLs held fill the miss queue. READ X
  // of a line with three wrong bits, WRITE X and READ X again, then READ R
  // of a line that is not resident, which only RETRY may answer, WRITE R,
  // a WRITE miss that needs no entry, and a clean READ hit Y. The RETRY of R
  // must leave ahead of WACK R.
  task automatic retry_order_case(int phase, int offsets [5]);
    int base;
    int retry_at;
    int wack_at;
    logic [39:0] x_address;
    logic [39:0] y_address;
    logic [39:0] r_address;
    longint start;
    base = fresh_tag();
    x_address = address_of(base, fresh_set());
    y_address = address_of(base + 1, fresh_set());
    r_address = address_of(base + 2, fresh_set());
    make_resident('{x_address, y_address});
    flip_positions(index_of(x_address), 210 + 43 * phase + 5 * latency, 3, 71);

    // the miss queue full
    hold_fills = 1'b1;
    for (int n = 0; n < 16; n++)
      send(REQ_READ, address_of(base + 16 + n, fresh_set()), '0);
    while (send_queue.size() != 0 || current_active)
      @(negedge clk);
    wait_edges(10);

    case_label = $sformatf("RETRY order, offered at +%0d +%0d +%0d +%0d +%0d at L = %0d, phase %0d", offsets[0],
                           offsets[1], offsets[2], offsets[3], offsets[4], latency, phase);
    response_log.delete();
    log_responses = 1'b1;
    start = phase_edge(phase);
    send_at(REQ_READ, x_address, start);
    send_queue.push_back(request_message(REQ_WRITE, x_address, random_line(), start + offsets[0]));
    send_at(REQ_READ, x_address, start + offsets[1]);
    send_at(REQ_READ, r_address, start + offsets[2]);
    send_queue.push_back(request_message(REQ_WRITE, r_address, random_line(), start + offsets[3]));
    send_at(REQ_READ, y_address, start + offsets[4]);
    wait_logged(RSP_WACK, r_address, 400, "WRITE R");
    wait_logged(RSP_RETRY, r_address, 400, "READ R");
    hold_fills = 1'b0;
    wait_idle(4000);
    log_responses = 1'b0;
    retry_at = log_find(RSP_RETRY, r_address, -1);
    wack_at = log_find(RSP_WACK, r_address, -1);
    if (retry_at >= 0 && wack_at >= 0)
      $display("%s: RETRY of R at edge %0d, WACK R at edge %0d, WRITE R taken at +%0d", case_label,
               response_log[retry_at].at, response_log[wack_at].at, response_log[wack_at].taken - start);
    case_label = "";
  endtask

  // Each case in both phases, with its messages offered at the given edges
  // after the first take or, with all zeros, back to back. The FILLs follow
  // their MISSes at once and every L starts from a reset, so a case runs the
  // same alone and in the whole test.
  task automatic test_response_order();
    for (int step = 4; step <= 10; step++) begin
      restart(step);
      ready_percent = 100;
      gap_max = 0;
      fill_delay_max = 0;
      bound_next_set = 0;
      for (int phase = 0; phase < 2; phase++) begin
        if (case_wanted("writeback_order")) begin
          writeback_order_case(1'b0, phase, '{3, 6, 9});
          writeback_order_case(1'b1, phase, '{0, 0, 0});
        end
        if (case_wanted("retry_order")) begin
          retry_order_case(phase, '{3, 7, 9, 12, 15});
          retry_order_case(phase, '{0, 0, 0, 0, 0});
        end
      end
    end
    check_array("after the response order cases");
    gap_max = 2;
    fill_delay_max = 30;
  endtask

  // Read-to-response bound after rsp_ready has been low. The messages are
  // offered back to back from the first take, one character a message:
  //   r  clean READ hit
  //   w  WRITE hit
  //   a  READ hit of the line of the last w or b
  //   b  WRITE hit of the line of the last r or a
  //   e  WRITE miss that evicts a dirty line
  //   m  READ miss that evicts a dirty line
  //   n  READ miss of an empty set
  // rsp_ready is low at the edges low_start to low_start + low_length - 1
  // after the first take, each with low_percent chance from a generator of
  // the case's own, and high from then on. Every clean line over 6 fails
  // the run, and the figure is -1 when rsp_ready was low in the window of
  // each of them.
  task automatic ready_mix_case(string name, string pattern, int phase, int low_start, int low_length,
                                int low_percent, int unsigned seed, output int figure);
    logic [39:0] lines [$];
    logic [39:0] reads [$];
    logic [39:0] last_written;
    logic [39:0] last_read;
    int base;
    int dirty_home;
    int unsigned draw;
    longint start;
    sets_needed(pattern.len() + 1);
    base = fresh_tag();
    dirty_home = fresh_set();
    for (int way = 0; way < 8; way++)
      send(REQ_WRITE, address_of(base + 32 + way, dirty_home), random_line());
    for (int n = 0; n < pattern.len(); n++) begin
      logic [39:0] line;
      case (pattern[n])
        "e", "m": line = address_of(base + 64 + n, dirty_home);
        "n": line = address_of(base + n, fresh_set());
        "a": line = last_written;
        "b": line = last_read;
        default: begin
          line = address_of(base + n, fresh_set());
          send(REQ_WRITE, line, random_line());
        end
      endcase
      if (pattern[n] == "r" || pattern[n] == "a") begin
        reads.push_back(line);
        last_read = line;
      end
      if (pattern[n] == "w" || pattern[n] == "b")
        last_written = line;
      lines.push_back(line);
    end
    wait_idle(4000);

    bound_start(name, reads);
    judge_to_bound = 1'b1;
    start = phase_edge(phase);
    foreach (lines[n])
      send_queue.push_back(request_message((pattern[n] inside {"w", "b", "e"}) ? REQ_WRITE : REQ_READ, lines[n],
                                           (pattern[n] inside {"w", "b", "e"}) ? random_line() : '0,
                                           (n == 0) ? start : 0));
    draw = seed;
    for (int e = 0; e < low_length; e++) begin
      draw = draw * 1664525 + 1013904223;
      if ((draw >> 16) % 100 < low_percent)
        ready_low_edges[start + low_start + e] = 1'b1;
    end
    wait_idle(8000);
    judge_to_bound = 1'b0;
    ready_low_edges.delete();

    figure = -1;
    foreach (reads[n]) begin
      logic [31:0] line;
      line = line_of(reads[n]);
      if (line_response_cycles.exists(line)) begin
        if (line_response_cycles[line] > figure)
          figure = line_response_cycles[line];
        if (line_response_cycles[line] > 6)
          fail_bound(line_over_text[line]);
      end
    end
    case_label = "";
  endtask

  // Messages of the held-read cases, one a character, each to a line written
  // beforehand: r a clean READ hit, w a WRITE hit and c a clean READ hit of
  // the line of the message before.
  task automatic stall_case_lines(string pattern, output logic [39:0] lines [$]);
    int base;
    base = fresh_tag();
    for (int n = 0; n < pattern.len(); n++)
      if (pattern[n] == "c") begin
        lines.push_back(lines[n - 1]);
      end else begin
        lines.push_back(address_of(base + n, fresh_set()));
        send(REQ_WRITE, lines[n], random_line());
      end
  endtask

  function automatic void stall_case_send(string pattern, logic [39:0] lines [$], longint due);
    foreach (lines[n])
      send_queue.push_back(request_message((pattern[n] == "w") ? REQ_WRITE : REQ_READ, lines[n],
                                           (pattern[n] == "w") ? random_line() : '0, due));
  endfunction

  function automatic void stall_case_reads(string pattern, logic [39:0] lines [$], ref logic [39:0] reads [$]);
    foreach (lines[n])
      if (pattern[n] == "r")
        reads.push_back(lines[n]);
  endfunction

  // stall_hold: with rsp_ready low, two clean READ hits and six WRITE hits
  // are taken, then READ A, three WRITE hits, READ B and a WRITE hit. The
  // queued beats hold the reads of A and B, and the WACKs behind A leave only
  // after A's line. rsp_ready rises 159 edges after A is taken and is low
  // again at 171 and 172.
  task automatic stall_hold_case(output int figure);
    string pattern;
    logic [39:0] lines [$];
    logic [39:0] reads [$];
    logic [39:0] line_a;
    longint start;
    longint taken_a;
    pattern = "rrwwwwwwrwwwrw";
    sets_needed(pattern.len());
    stall_case_lines(pattern, lines);
    stall_case_reads(pattern, lines, reads);
    line_a = lines[8];
    wait_idle(4000);

    bound_start("stall_hold", reads);
    judge_to_bound = 1'b1;
    taken_edge.delete();
    record_takes = 1'b1;
    ready_forced_low = 1'b1;
    start = edge_count + 2;
    stall_case_send(pattern, lines, start);

    // rsp_ready is timed from the take of READ A, or from 400 edges on if
    // the slice holds the ring through the stall
    while (!taken_edge.exists(line_of(line_a)) && edge_count < start + 400)
      @(negedge clk);
    taken_a = taken_edge.exists(line_of(line_a)) ? taken_edge[line_of(line_a)] : edge_count;
    for (longint e = edge_count; e <= taken_a + 158; e++)
      ready_low_edges[e] = 1'b1;
    ready_low_edges[taken_a + 171] = 1'b1;
    ready_low_edges[taken_a + 172] = 1'b1;
    ready_forced_low = 1'b0;
    wait_idle(4000);
    record_takes = 1'b0;
    judge_to_bound = 1'b0;
    ready_low_edges.delete();
    figure = bound_figure(0, 0, reads);
  endtask

  // stall_overtake: in a stall of 150 edges the eight messages that open
  // stall_hold are followed by READ P, four WRITE hits, READ Q and two READs
  // of line X, and a WRITE hit, two clean READ hits and three WRITE hits are
  // offered as rsp_ready rises. Q and X land while P and the WACKs are still
  // owed, and responses to the messages taken after the stall leave before X.
  task automatic stall_overtake_case(output int figure);
    string stalled;
    string after;
    logic [39:0] stalled_lines [$];
    logic [39:0] after_lines [$];
    logic [39:0] reads [$];
    longint start;
    stalled = "rrwwwwwwrwwwwrrc";
    after = "wrrwww";
    sets_needed(stalled.len() + after.len());
    stall_case_lines(stalled, stalled_lines);
    stall_case_lines(after, after_lines);
    stall_case_reads(stalled, stalled_lines, reads);
    stall_case_reads(after, after_lines, reads);
    wait_idle(4000);

    bound_start("stall_overtake", reads);
    judge_to_bound = 1'b1;
    start = edge_count + 2;
    for (int e = 0; e < 150; e++)
      ready_low_edges[start + e] = 1'b1;
    stall_case_send(stalled, stalled_lines, start);
    stall_case_send(after, after_lines, start + 150);
    wait_idle(4000);
    judge_to_bound = 1'b0;
    ready_low_edges.delete();
    figure = bound_figure(0, 0, reads);
  endtask

  // stall_stream: random READs and WRITEs over six sets of twelve lines, of
  // which eight a set are resident and three have one to four wrong bits, so
  // the stream holds hits, misses, dirty victims and corrected lines, while
  // rsp_ready is low for spans of a few edges to several hundred. The case
  // draws from its own seed at a fixed eDRAM phase, so it repeats whether it
  // runs alone or after the other cases. Every clean line over the bound
  // fails the run, and so does a case with no clean line measured.
  task automatic stall_stream_case(logic [31:0] seed, output int figure);
    logic [63:0] saved_state;
    int sets [6];
    int base;
    logic [39:0] pool [$];
    logic [39:0] flipped [$];
    int flipped_at [$];
    int spacing;
    int read_percent;
    int stalled;
    longint start;
    longint at;
    int requests_before;
    int checks_before;
    int over_before;
    int corrected_before;
    int messages_before [8];

    // own draw from a fixed phase
    while (edram_cmd_phase !== 1'b0)
      @(negedge clk);
    saved_state = random_state;
    random_state = 64'h9E3779B97F4A7C15 ^ {seed, seed};
    fill_delay_max = 20;

    // pool: tags 0 to 4 written, 5 to 7 read in, 8 to 11 absent
    sets_needed(6);
    base = int'(random32() & 32'h3FFF00);
    for (int s = 0; s < 6; s++)
      sets[s] = fresh_set();
    for (int s = 0; s < 6; s++)
      for (int t = 0; t < 12; t++) begin
        pool.push_back(address_of(base + t, sets[s]));
        if (t < 5)
          send(REQ_WRITE, pool[$], random_line());
        else if (t < 8)
          send(REQ_READ, pool[$], '0);
      end
    wait_idle(4000);

    // Each line with wrong bits gets a READ somewhere in the first 60
    // requests, so that corrected lines meet the stalls.
    while (flipped.size() < 3) begin
      logic [39:0] line;
      int index;
      line = pool[12 * random_below(6) + random_below(8)];
      index = index_of(line);
      if (model_flips0[index] == '0 && model_flips1[index] == '0) begin
        flip_positions(index, random_below(553), 1 + random_below(4), 1 + random_below(60));
        flipped.push_back(line);
        flipped_at.push_back(random_below(60));
      end
    end

    bound_start($sformatf("stall_stream, seed %0d", seed), pool);
    requests_before = requests_taken;
    checks_before = response_checks;
    over_before = responses_over;
    corrected_before = count_corrected_lines;
    foreach (seen_messages[n])
      messages_before[n] = seen_messages[n];
    judge_to_bound = 1'b1;
    check_read_response = 1'b1;
    start = edge_count + 2;

    // 120 requests, one every spacing edges at most
    spacing = 2 + random_below(4);
    read_percent = 40 + random_below(31);
    for (int n = 0; n < 120; n++) begin
      logic [39:0] line;
      logic read;
      line = pool[random_below(pool.size())];
      read = (random_below(100) < read_percent);
      foreach (flipped_at[k])
        if (flipped_at[k] == n) begin
          line = flipped[k];
          read = 1'b1;
        end
      send_queue.push_back(request_message(read ? REQ_READ : REQ_WRITE, line, read ? '0 : random_line(),
                                           start + spacing * n));
    end

    // rsp_ready low spans, of which the second is always long
    stalled = 0;
    at = start + 4 + random_below(40);
    for (int span = 0; at < start + 650; span++) begin
      int kind;
      int length;
      kind = (span == 1) ? 0 : random_below(100);
      if (kind < 15)
        length = 100 + random_below(300);
      else if (kind < 45)
        length = 10 + random_below(50);
      else
        length = 1 + random_below(8);
      for (int e = 0; e < length; e++)
        ready_low_edges[at + e] = 1'b1;
      stalled += length;
      at += length + 4 + random_below(50);
    end
    wait_idle(8000);
    judge_to_bound = 1'b0;
    check_read_response = 1'b0;
    ready_low_edges.delete();
    fill_delay_max = 0;
    random_state = saved_state;

    figure = -1;
    foreach (pool[n])
      if (line_response_cycles.exists(line_of(pool[n])) && line_response_cycles[line_of(pool[n])] > figure)
        figure = line_response_cycles[line_of(pool[n])];
    $display("read to response case stall_stream at L = %0d, seed %0d: %0d requests (%0d%% READ, one every %0d edges at most), RDATA %0d, MISS %0d, WB %0d, RETRY %0d, WACK %0d, %0d lines corrected, %0d edges with rsp_ready low, %0d clean lines measured, %0d over 6",
             latency, seed, requests_taken - requests_before, read_percent, spacing,
             seen_messages[RSP_RDATA] - messages_before[RSP_RDATA], seen_messages[RSP_MISS] - messages_before[RSP_MISS],
             seen_messages[RSP_WB] - messages_before[RSP_WB], seen_messages[RSP_RETRY] - messages_before[RSP_RETRY],
             seen_messages[RSP_WACK] - messages_before[RSP_WACK], count_corrected_lines - corrected_before, stalled,
             response_checks - checks_before, responses_over - over_before);
    if (response_checks == checks_before)
      fail($sformatf("at L = %0d: no clean line was measured", latency));
    if (count_corrected_lines == corrected_before)
      fail($sformatf("at L = %0d: no line with wrong bits was read", latency));
    if (seen_messages[RSP_WB] == messages_before[RSP_WB])
      fail($sformatf("at L = %0d: no dirty line was evicted", latency));
    case_label = "";
  endtask

  // stall_mix: READs and WRITEs with a READ miss and a WRITE miss that evict
  // dirty lines and READs of a line written just before, with rsp_ready low
  // for 94 edges. stall_random: READ D, WRITE D and a WRITE of another line
  // among READ misses, then clean READ C, with rsp_ready low at random and
  // then high for good. As in the order cases, the FILLs follow their MISSes
  // at once and every L starts from a reset.
  task automatic test_stall_cases();
    int figure;
    int stream_seed;
    for (int step = 4; step <= 10; step++) begin
      restart(step);
      ready_percent = 100;
      gap_max = 0;
      fill_delay_max = 0;
      bound_next_set = 0;
      if (case_wanted("stall_stream") && (step == 4 || step == 7 || step == 10)) begin
        stream_seed = (step == 4) ? 889 : (step == 7) ? 24 : 824;
        if ($value$plusargs("stream_seed=%d", stream_seed)) begin
        end
        stall_stream_case(stream_seed, figure);
        $display("read to response case stall_stream at L = %0d: worst %0d cycles", latency, figure);
      end
      if (case_wanted("stall_mix"))
        for (int phase = 0; phase < 2; phase++) begin
          ready_mix_case($sformatf("stall_mix, phase %0d", phase), "rerrwrmerwwmwnramarabrn", phase, 10, 94, 100, 1,
                         figure);
          $display("read to response case stall_mix at L = %0d, phase %0d: worst %0d cycles", latency, phase, figure);
        end
      if (case_wanted("stall_random")) begin
        ready_mix_case("stall_random rmnrbwwrnrwnn", "rmnrbwwrnrwnn", 0, 13, 43, 92, 1869627812, figure);
        $display("read to response case stall_random rmnrbwwrnrwnn at L = %0d: worst %0d cycles", latency, figure);
        ready_mix_case("stall_random rnmmnrbwwwrnrrrwn", "rnmmnrbwwwrnrrrwn", 1, 7, 64, 99, 3136385156, figure);
        $display("read to response case stall_random rnmmnrbwwwrnrrrwn at L = %0d: worst %0d cycles", latency, figure);
      end
      if (case_wanted("stall_hold") && step == 7) begin
        stall_hold_case(figure);
        $display("read to response case stall_hold at L = %0d: worst %0d cycles", latency, figure);
      end
      if (case_wanted("stall_overtake")) begin
        stall_overtake_case(figure);
        $display("read to response case stall_overtake at L = %0d: worst %0d cycles", latency, figure);
      end
    end
    check_array("after the stall cases");
    fill_delay_max = 30;
    gap_max = 2;
  endtask

  // tag errors through INJECT_TAG
  task automatic test_tags();
    logic [39:0] address;
    logic [39:0] other;
    line_t data;
    ready_percent = 100;

    // a single error is corrected and counted once
    address = address_of(22'h1111, 10);
    other = address_of(22'h1112, 10);
    reg_write(12'h02C, 32'h00000008);
    reg_write(12'h028, 32'h2);
    send(REQ_WRITE, address, random_line());
    wait_idle(2000);
    reg_check(12'h028, "INJECT after a tag injection");
    send(REQ_READ, address, '0);
    wait_idle(2000);
    send(REQ_READ, address, '0);
    send(REQ_READ, other, '0);
    wait_idle(2000);
    check_counters("after a single tag error");

    // single errors in the state and check fields
    reg_write(12'h02C, 32'h00800000);
    reg_write(12'h028, 32'h2);
    send(REQ_WRITE, address_of(22'h1113, 11), random_line());
    wait_idle(2000);
    send(REQ_READ, address_of(22'h1113, 11), '0);
    wait_idle(2000);
    reg_write(12'h02C, 32'h10000000);
    reg_write(12'h028, 32'h2);
    send(REQ_WRITE, address_of(22'h1114, 12), random_line());
    wait_idle(2000);
    send(REQ_WRITE, address_of(22'h1114, 12), random_line());
    wait_idle(2000);
    check_counters("after single tag errors in state and check bits");

    // a double error loses the line: RDATA of zero with rsp_err, never a WB
    address = address_of(22'h2221, 20);
    reg_write(12'h02C, 32'h00000081);
    reg_write(12'h028, 32'h2);
    send(REQ_WRITE, address, random_line());
    wait_idle(2000);
    send(REQ_READ, address, '0);
    wait_idle(2000);
    send(REQ_READ, address, '0);
    wait_idle(2000);
    check_counters("after a double tag error");

    // Hamming positions 14 and 17 give syndrome 31, which names no position,
    // so the entry must still be taken as a double error.
    address = address_of(22'h2231, 21);
    reg_write(12'h02C, 32'h00000A00);
    reg_write(12'h028, 32'h2);
    send(REQ_WRITE, address, random_line());
    wait_idle(2000);
    send(REQ_READ, address, '0);
    wait_idle(2000);
    send(REQ_WRITE, address, random_line());
    wait_idle(2000);
    send(REQ_READ, address, '0);
    wait_idle(2000);
    address = address_of(22'h2232, 22);
    reg_write(12'h02C, 32'h20000400);
    reg_write(12'h028, 32'h2);
    send(REQ_WRITE, address, random_line());
    wait_idle(2000);
    send(REQ_READ, address, '0);
    wait_idle(2000);

    // Three wrong bits whose Hamming syndrome is 31 (positions 3, 5 and 25,
    // then 1, 2 and 28) name no single position, so the entry is lost.
    address = address_of(22'h2233, 23);
    reg_write(12'h02C, 32'h00080003);
    reg_write(12'h028, 32'h2);
    send(REQ_WRITE, address, random_line());
    wait_idle(2000);
    send(REQ_READ, address, '0);
    wait_idle(2000);
    address = address_of(22'h2234, 24);
    reg_write(12'h02C, 32'h06400000);
    reg_write(12'h028, 32'h2);
    send(REQ_WRITE, address, random_line());
    wait_idle(2000);
    send(REQ_WRITE, address, random_line());
    wait_idle(2000);
    send(REQ_READ, address, '0);
    wait_idle(2000);

    // the same triple in every way of a set, so each way's decoder sees it
    for (int way = 0; way < 8; way++) begin
      for (int earlier = 0; earlier < way; earlier++)
        send(REQ_WRITE, address_of(22'h2240 + 16 * way + earlier, 25 + way), random_line());
      wait_idle(2000);
      reg_write(12'h02C, (way % 2 == 0) ? 32'h00080003 : 32'h06400000);
      reg_write(12'h028, 32'h2);
      send(REQ_WRITE, address_of(22'h2240 + 16 * way + 8, 25 + way), random_line());
      wait_idle(2000);
      send(REQ_READ, address_of(22'h2240 + 16 * way + 8, 25 + way), '0);
      wait_idle(2000);
    end
    check_counters("after double and triple tag errors of syndrome 31");

    // a double error beside a hit in another way
    address = address_of(22'h3331, 30);
    other = address_of(22'h3332, 30);
    send(REQ_WRITE, address, random_line());
    wait_idle(2000);
    reg_write(12'h02C, 32'h02000400);
    reg_write(12'h028, 32'h2);
    send(REQ_WRITE, other, random_line());
    wait_idle(2000);
    send(REQ_READ, address, '0);
    wait_idle(2000);
    send(REQ_READ, other, '0);
    wait_idle(2000);

    // a WRITE that misses beside a double error is acknowledged with rsp_err
    address = address_of(22'h4441, 40);
    reg_write(12'h02C, 32'h00C00000);
    reg_write(12'h028, 32'h2);
    send(REQ_WRITE, address, random_line());
    wait_idle(2000);
    send(REQ_WRITE, address_of(22'h4442, 40), random_line());
    wait_idle(2000);
    send(REQ_READ, address_of(22'h4442, 40), '0);
    send(REQ_READ, address, '0);
    wait_idle(2000);

    // a double error written by a WRITE miss into a full set of dirty lines
    for (int way = 0; way < 8; way++)
      send(REQ_WRITE, address_of(22'h5550 + way, 50), random_line());
    wait_idle(4000);
    reg_write(12'h02C, 32'h00000011);
    reg_write(12'h028, 32'h2);
    send(REQ_WRITE, address_of(22'h5558, 50), random_line());
    wait_idle(2000);
    for (int n = 0; n < 3; n++)
      send(REQ_READ, address_of(22'h5560 + n, 50), '0);
    wait_idle(4000);
    check_counters("after the tag scenarios");
    check_array("after the tag scenarios");
  endtask

  // scrub with weak lines
  task automatic test_scrub();
    logic [39:0] lines [48];
    int weak_lines [$];
    int single_lines [$];
    int hazard;
    int reads_before [8192];
    int lower_lines;
    int lower_bits;
    int upper_lines;
    logic [31:0] value;
    ready_percent = 100;
    check_scrub_stall = 1'b1;
    for (int n = 0; n < 48; n++) begin
      lines[n] = address_of(22'h7000 + n, n);
      send(REQ_WRITE, lines[n], random_line());
    end
    for (int way = 1; way < 3; way++)
      send(REQ_WRITE, address_of(22'h7100 + way, 3), random_line());
    wait_idle(20000);
    for (int i = 0; i < 8192; i++)
      reads_before[i] = edram.read_count[i];

    flip_positions(index_of(lines[5]), 100, 1, 1);
    flip_positions(index_of(lines[9]), 200, 2, 90);
    flip_positions(index_of(lines[14]), 0, 3, 41);
    flip_positions(index_of(lines[27]), 540, 4, 3);
    flip_positions(index_of(lines[31]), 60, 1, 1);
    flip_line(index_of(lines[31]), 280'h1 << 256, '0);
    weak_lines = '{9, 14, 27};
    single_lines = '{5, 31};
    lower_lines = 5;
    lower_bits = 1 + 2 + 3 + 4 + 1;

    // The line at index 40 gets a WRITE as soon as scrub reads it, so its
    // corrected rewrite must be dropped.
    hazard = 40;
    flip_positions(index_of(lines[hazard]), 333, 2, 7);
    lower_lines++;
    lower_bits += 2;
    trigger_message.kind = SEND_REQUEST;
    trigger_message.opcode = REQ_WRITE;
    trigger_message.id = '0;
    trigger_message.address = lines[hazard];
    trigger_message.data = random_line();
    trigger_message.split = 1'b0;
    trigger_message.raw_last = 1'b1;
    trigger_message.raw_beat = 0;
    trigger_message.script = -1;
    trigger_message.due = 0;
    trigger_index = index_of(lines[hazard]);

    reg_write(12'h008, 32'd3);
    reg_write(12'h004, 32'h1);
    wait_edges(2500);
    reg_write(12'h004, 32'h0);
    wait_edges(200);
    wait_idle(4000);
    if (trigger_index >= 0)
      fail("scrub never read the line of the rewrite hazard");

    // the scrub's count is between the lines and the errored reads
    upper_lines = 0;
    for (int i = 0; i < 8192; i++)
      upper_lines += edram.dirty_reads[i];
    reg_read(12'h010, value);
    if (value < lower_lines || value > upper_lines)
      fail($sformatf("CORRECTED_LINES after scrub: expected %0d to %0d, seen %0d", lower_lines, upper_lines, value));
    reg_read(12'h014, value);
    if (value < lower_bits || value > 4 * upper_lines)
      fail($sformatf("CORRECTED_BITS after scrub: expected at least %0d, seen %0d", lower_bits, value));
    foreach (weak_lines[n])
      if (edram.read_count[index_of(lines[weak_lines[n]])] - reads_before[index_of(lines[weak_lines[n]])] < 2)
        fail($sformatf("weak line %0d was not revisited", index_of(lines[weak_lines[n]])));
    foreach (single_lines[n])
      if (edram.read_count[index_of(lines[single_lines[n]])] - reads_before[index_of(lines[single_lines[n]])] != 1)
        fail($sformatf("line %0d with one wrong bit was read %0d times by scrub, expected once",
                       index_of(lines[single_lines[n]]),
                       edram.read_count[index_of(lines[single_lines[n]])] - reads_before[index_of(lines[single_lines[n]])]));
    for (int i = 0; i < 8192; i++)
      if (model_state[i] == STATE_INVALID && edram.read_count[i] != reads_before[i])
        fail($sformatf("scrub read invalid line %0d", i));

    // scrub's rewrites leave clean lines, and the hazard line holds the WRITE
    for (int n = 0; n < 48; n++) begin
      int i;
      i = index_of(lines[n]);
      model_flips0[i] = '0;
      model_flips1[i] = '0;
    end
    check_array("after scrub");
    reg_write(12'h010, 32'h0);
    reg_write(12'h014, 32'h0);
    for (int n = 0; n < 48; n++)
      send(REQ_READ, lines[n], '0);
    wait_idle(4000);
    check_counters("after reading the scrubbed lines");

    // A whole pass of the walk reads every valid line and leaves the PLRU
    // alone, so the next miss in a full set evicts the way the model expects.
    for (int way = 0; way < 8; way++)
      send(REQ_WRITE, address_of(22'h7200 + way, 700), random_line());
    send(REQ_READ, address_of(22'h7203, 700), '0);
    send(REQ_WRITE, address_of(22'h7206, 700), random_line());
    wait_idle(4000);
    for (int i = 0; i < 8192; i++)
      reads_before[i] = edram.read_count[i];
    reg_write(12'h008, 32'd4);
    reg_write(12'h004, 32'h1);
    for (int waited = 0; waited < 60; waited++) begin
      int unread;
      wait_edges(1000);
      unread = 0;
      for (int i = 0; i < 8192; i++)
        if ((model_state[i] == STATE_CLEAN || model_state[i] == STATE_DIRTY) && edram.read_count[i] == reads_before[i])
          unread++;
      if (unread == 0)
        break;
      if (waited == 59)
        fail($sformatf("%0d valid lines not read by scrub after 60000 cycles", unread));
    end
    reg_write(12'h004, 32'h0);
    wait_idle(4000);
    send(REQ_READ, address_of(22'h7208, 700), '0);
    send(REQ_WRITE, address_of(22'h7209, 700), random_line());
    wait_idle(4000);
    check_counters("after a whole scrub pass");
    check_array("after a whole scrub pass");
    test_scrub_stall();
    check_scrub_stall = 1'b0;
    $display("scrub corrections: req_ready low from beat 0 + 4 to the result in %0d of %0d lines",
             stall_lines - stall_lines_failed, stall_lines);
  endtask

  // The scrub variant of the replayed WRITE against a rewrite. READ X misses
  // with WRITE X and READ X waiting behind it, and FILL X is sent offset
  // cycles after the scrub read of a line with wrong bits. WRITE X's data
  // must be written at X's line index and returned to the READ. Five such
  // lines at a time fill fifteen of the sixteen miss-queue entries, each FILL
  // following its own scrub line. In the final revision the scrub engine is
  // enabled.
  //
  // Every fourth walk line has one to four wrong bits and the lines between
  // are clean, which keeps each rewrite apart from the next. Two wrong bits
  // in one block of Chien positions cost the search a cycle, so half of these
  // lines end their correction a cycle later and reach both phases of the
  // lookup cycle.
  task automatic test_scrub_rewrite_race();
    int walk_lines;
    int armed;
    int missed;
    int offset;
    int batch;
    logic [39:0] x_address;
    send_t fills [5];
    logic found;
    longint start;
    string engine;
    restart(latency);
    ready_percent = 100;
    gap_max = 0;
    fill_delay_max = 30;
    walk_lines = 760;
    for (int s = 0; s < walk_lines; s++)
      send(REQ_WRITE, address_of(22'h6D00, s), random_line());
    wait_idle(8000);
    for (int s = 0; s < walk_lines; s += 4)
      case ((s / 4) % 4)
        0: flip_list(s, '{100 + s % 300});
        1: flip_list(s, '{320, 321});
        2: flip_list(s, '{40, 200, 400 + s % 100});
        default: flip_list(s, '{96, 97, 300, 500});
      endcase
    scrub_reads.delete();
    reg_write(12'h008, 32'd4);
    reg_write(12'h004, 32'h3);
    missed = 0;
    offset = 0;
    armed = 0;
    found = 1'b1;
    while (offset <= 90 && found) begin
      batch = (91 - offset < 5) ? 91 - offset : 5;
      case_label = $sformatf("replayed WRITE against a scrub rewrite, FILL X %0d to %0d cycles after a scrub read", offset,
                             offset + batch - 1);
      hold_fills = 1'b1;
      for (int j = 0; j < batch; j++) begin
        x_address = address_of(22'h6E00 + offset + j, 800 + offset + j);
        send(REQ_READ, x_address, '0);
        send(REQ_WRITE, x_address, random_line());
        send(REQ_READ, x_address, '0);
      end
      for (int j = 0; j < batch && found; j++)
        take_fill(address_of(22'h6E00 + offset + j, 800 + offset + j), 3000, fills[j], found);
      hold_fills = 1'b0;
      if (!found)
        break;

      // the next lines with wrong bits that the walk has not read
      armed = 0;
      foreach (scrub_reads[i])
        if (scrub_reads[i] + 2 > armed && scrub_reads[i] < walk_lines)
          armed = scrub_reads[i] + 2;
      armed = 4 * ((armed + 3) / 4);
      if (armed + 4 * batch > walk_lines) begin
        fail($sformatf("the %0d walk lines ran out at offset %0d", walk_lines, offset));
        for (int j = 0; j < batch; j++)
          send_queue.push_back(fills[j]);
        wait_idle(3000);
        break;
      end
      for (int j = 0; j < batch; j++) begin
        fills[j].due = offset + j;
        read_triggers[armed + 4 * j] = fills[j];
      end
      start = edge_count;
      while (read_triggers.size() != 0 && edge_count - start < 4000)
        @(negedge clk);
      foreach (read_triggers[index]) begin
        missed++;
        send_queue.push_back(read_triggers[index]);
      end
      read_triggers.delete();
      wait_idle(3000);
      offset += batch;
    end
    case_label = "";
    if (missed != 0)
      fail($sformatf("scrub rewrite race: %0d FILLs found no scrub read to follow", missed));
    engine = "disabled";
    if (reg_control[1])
      engine = "enabled";
    reg_write(12'h004, 32'h0);
    wait_idle(4000);
    wait_edges(200);
    settle_scrubbed("after replayed WRITEs against scrub rewrites");
    $display("replayed WRITE against a scrub rewrite: FILL X 0 to %0d cycles after a scrub read, walk at line %0d, scrub engine %s",
             offset - 1, armed, engine);
  endtask

  // Scrub lines with errors while READ hits are offered on every edge. The
  // walk starts at line index 0 after the restart, so lines 1, 2, 5 and 7 of
  // way 0 are the first with errors that it reads, 1 and 2 back to back.
  task automatic test_scrub_stall();
    int targets [$];
    int positions [$];
    int reads_before [8];
    int lines_before;
    int edges_before;
    int offered_before;
    int reader;
    int old_gap;
    logic [39:0] readers [4];
    logic done;
    restart(latency);
    for (int s = 0; s < 8; s++)
      send(REQ_WRITE, address_of(22'h7400, s), random_line());
    for (int n = 0; n < 4; n++) begin
      readers[n] = address_of(22'h7500 + n, 800 + n);
      send(REQ_WRITE, readers[n], random_line());
    end
    wait_idle(4000);
    for (int s = 0; s < 8; s++)
      if (index_of(address_of(22'h7400, s)) != s)
        fail($sformatf("scrub stall: walk line %0d is not in way 0", s));
    targets = '{1, 2, 5, 7};
    foreach (targets[n]) begin
      flip_positions(targets[n], 90 + 113 * n, 1, 1);
      reads_before[n] = edram.read_count[targets[n]];
    end
    lines_before = stall_lines;
    edges_before = stall_edges;
    offered_before = stall_offered;

    // READs queued ahead of the register writes keep the ring busy
    old_gap = gap_max;
    gap_max = 0;
    reader = 0;
    for (int n = 0; n < 24; n++)
      send(REQ_READ, readers[reader++ % 4], '0);
    reg_write(12'h008, 32'd4);
    reg_write(12'h004, 32'h1);
    done = 1'b0;
    for (int waited = 0; waited < 4000 && !done; waited++) begin
      if (send_queue.size() < 4)
        send(REQ_READ, readers[reader++ % 4], '0);
      @(negedge clk);
      done = stall_windows.size() == 0;
      foreach (targets[n])
        if (edram.read_count[targets[n]] == reads_before[n])
          done = 1'b0;
    end
    if (!done)
      fail("scrub stall: scrub did not read every line with errors in 4000 cycles");
    reg_write(12'h004, 32'h0);
    wait_idle(4000);
    gap_max = old_gap;

    if (stall_lines - lines_before < targets.size())
      fail($sformatf("scrub stall: %0d scrub corrections checked, expected %0d", stall_lines - lines_before,
                     targets.size()));
    if (stall_offered - offered_before != stall_edges - edges_before)
      fail($sformatf("scrub stall: a READ was offered at only %0d of the %0d edges checked",
                     stall_offered - offered_before, stall_edges - edges_before));
    count_corrected_lines += targets.size();
    count_corrected_bits += targets.size();
    check_counters("after the scrub corrections under READ traffic");
    foreach (targets[n]) begin
      positions = '{90 + 113 * n};
      scrub_line_done(targets[n], 1'b0, positions, "scrub stall");
    end
    check_array("after the scrub corrections under READ traffic");
    $display("scrub stall: %0d scrub corrections under READ traffic, a READ offered at %0d of %0d edges checked",
             stall_lines - lines_before, stall_offered - offered_before, stall_edges - edges_before);
  endtask

  // each reset alone, in mid-traffic

  task automatic test_resets();
    int result;
    logic [31:0] data;
    logic [39:0] address;
    logic [7:0] missed;
    logic [31:0] old_rate;

    // configuration that a fabric reset must keep
    reg_write(12'h004, 32'h1);
    reg_write(12'h02C, 32'h5);
    reg_write(12'h008, 32'h0);
    make_pool(16, 12, 5, 61);
    fill_delay_max = 40;
    random_traffic(200, 40);

    // fabric reset in the middle of an AHB access, then an access in the
    // first cycle after hresetn rises
    for (int round = 0; round < 4; round++) begin
      old_rate = reg_scrub_rate;
      ahb_start(round[0], 12'h008, 3'd2, 32'h40 + round, 1'b0);
      repeat (1 + round) @(negedge hclk);
      hresetn = 1'b0;
      repeat (3) @(negedge hclk);
      ahb_wait();
      if (ahb_command_result != 2 && ahb_command_result != 0)
        fail($sformatf("AHB access cut by hresetn ended with %0d", ahb_command_result));
      ahb_start(1'b1, 12'h008, 3'd2, 32'h77 + round, 1'b1);
      ahb_wait();
      if (ahb_command_result != 0)
        fail("AHB write in the first cycle after hresetn rose was not taken");
      reg_check(12'h008, "SCRUB_RATE after a fabric reset");
      reg_check(12'h004, "CONTROL after a fabric reset");
      reg_check(12'h02C, "INJECT_TAG after a fabric reset");
    end
    wait_idle(40000);
    check_counters("after fabric resets");

    // A WRITE is cut between its beats by a core reset. Its tail is sent
    // after the reset and must be dropped.
    random_traffic(100, 50);
    wait_edges(150);
    begin
      send_t message;
      message.kind = SEND_REQUEST;
      message.opcode = REQ_WRITE;
      message.id = '0;
      message.address = address_of(22'h3A3A, 77);
      message.data = random_line();
      message.split = 1'b1;
      message.raw_last = 1'b1;
      message.raw_beat = 0;
      message.script = -1;
      message.due = 0;
      split_release = 1'b0;
      send_queue.push_front(message);
    end
    while (!(current_active && current.split && current_beat == 1))
      @(negedge clk);
    tail_after_reset = 1'b1;
    ahb_start(1'b0, 12'h00C, 3'd2, 32'h0, 1'b0);
    wait_edges(4);
    core_reset(6);
    ahb_wait();
    if (ahb_command_result != 1)
      fail($sformatf("AHB access waiting on the core through a core reset: expected ERROR, seen %0d",
                     ahb_command_result));
    split_release = 1'b1;
    reg_expect_error(1'b0, 12'h00C, 3'd2, 32'h0, "read during the init walk");
    reg_expect_error(1'b1, 12'h004, 3'd2, 32'h1, "write during the init walk");
    send(REQ_READ, address_of(22'h3A3B, 78), '0);
    wait_init();
    tail_after_reset = 1'b0;
    wait_edges(40);
    check_all_registers("after a core reset");
    wait_idle(40000);

    // core reset with an RDATA cut between its beats
    address = address_of(22'h4B4B, 79);
    send(REQ_WRITE, address, random_line());
    wait_idle(4000);
    hold_after_first_beat = 1'b1;
    send(REQ_READ, address, '0);
    while (!response_open)
      @(negedge clk);
    core_reset(5);
    hold_after_first_beat = 1'b0;
    wait_init();
    wait_edges(20);
    send(REQ_READ, address, '0);
    wait_idle(4000);

    // A FILL for a MISS seen before a core reset is dropped after it. An
    // AHB access that arrives while rst_n is low gets ERROR.
    hold_fills = 1'b1;
    address = address_of(22'h5C5C, 80);
    send(REQ_READ, address, '0);
    send(REQ_READ, address_of(22'h5C5D, 81), '0);
    wait_edges(100);
    for (int n = 0; n < 256; n++)
      if (requests[n].valid && requests[n].address == address && requests[n].miss_seen)
        missed = n;
    core_reset_begin();
    wait_edges(10);
    ahb_start(1'b0, 12'h004, 3'd2, 32'h0, 1'b0);
    wait_edges(90);
    core_reset_end();
    ahb_wait();
    if (ahb_command_result != 1)
      fail($sformatf("AHB access during the core reset: expected ERROR, seen result %0d", ahb_command_result));
    wait_init();
    hold_fills = 1'b0;
    wait_idle(4000);

    // case reset: a stale FILL does not answer a new miss of its id
    begin
      line_t fresh;
      fresh = random_line();
      memory[line_of(address)] = fresh;
      id_first = missed;
      id_count = 1;
      next_id = missed;
      response_log.delete();
      log_responses = 1'b1;
      send(REQ_READ, address, '0);
      wait_idle(4000);
      log_responses = 1'b0;
      id_first = 0;
      id_count = 256;
      if (log_find(RSP_MISS, address, missed) < 0)
        fail("case reset: READ with the id of a pre-reset MISS did not miss");
      result = log_find(RSP_RDATA, address, missed);
      if (result < 0 || response_log[result].data != fresh)
        fail("case reset: READ after the stale FILL did not return the new FILL's data");
    end

    // a request waiting through the reset is taken in the first cycle after
    // the walk, and traffic resumes
    random_traffic(120, 40);
    wait_edges(200);
    core_reset(4);
    send_queue.delete();
    send(REQ_WRITE, address_of(22'h6D6D, 82), random_line());
    wait_init();
    wait_edges(2);
    if (first_message_after_init != init_done_edge)
      fail($sformatf("the first beat offered through the reset was taken at edge %0d, the init walk ended at edge %0d",
                     first_message_after_init, init_done_edge));
    send(REQ_READ, address_of(22'h6D6D, 82), '0);
    random_traffic(100, 40);
    wait_idle(40000);
    check_array("after the resets");
  endtask

  // Fabric reset in the data phase of a write that follows a read back to
  // back. From the assertion on, the master drives other data on HWDATA (an
  // idle transfer to CORRECTED_LINES in the counter cases), and the register
  // must end with its old value or the written one.
  localparam int FABRIC_KINDS = 4;
  logic [39:0] bump_address;
  int fabric_cases;
  int fabric_written;
  int fabric_kept;
  int fabric_completed;

  // one corrected line: CORRECTED_LINES + 1, CORRECTED_BITS + 2
  task automatic bump_counters();
    flip_positions(index_of(bump_address), 60, 2, 101);
    send(REQ_READ, bump_address, '0);
    wait_idle(4000);
  endtask

  task automatic fabric_reset_case(int kind, int cycle, real offset);
    logic [11:0] target;
    logic [11:0] read_address;
    logic [31:0] old_value;
    logic [31:0] written;
    logic [31:0] new_value;
    logic [31:0] mask;
    logic [31:0] junk [2];
    logic [31:0] read_data;
    logic [31:0] value;
    logic select;
    logic completed;
    int result;
    realtime address_edge;
    string name;
    string when;

    junk = '{32'h401e742e, 32'h1c3a5d96};
    select = 1'b0;
    read_address = 12'h008;
    case (kind)
      0: begin
        name = "INJECT_TAG";
        target = 12'h02C;
        old_value = 32'h2f9b3eff;
        written = 32'h5fbcc807;
        new_value = written;
        mask = 32'h7FFFFFFF;
      end
      1: begin
        name = "CONTROL";
        target = 12'h004;
        old_value = 32'h0;
        written = 32'h1;
        new_value = written;
        mask = CONTROL_BITS;
      end
      2: begin
        name = "SCRUB_RATE";
        target = 12'h008;
        read_address = 12'h02C;
        old_value = 32'h1234;
        written = 32'h0567;
        new_value = written;
        mask = 32'hFFFF;
      end
      default: begin
        name = "CORRECTED_BITS";
        target = 12'h014;
        written = 32'h5fbcc807;
        new_value = 32'h0;
        mask = 32'h0;
        select = 1'b1;
      end
    endcase

    // the old value, and for a counter an earlier write that must not come back
    if (kind == 3) begin
      reg_write(12'h010, 32'h0);
      bump_counters();
      old_value = register_value(target);
    end else if (register_value(target) != old_value) begin
      reg_write(target, old_value);
    end
    when = $sformatf("fabric reset %0.2f ns into hclk cycle %0d of the data phase of a write of %s behind a read",
                     offset, cycle, name);

    ahb.read_then_write(read_address, target, written, read_data, result);
    if (result != 0)
      fail($sformatf("%s: the read ended with result %0d", when, result));
    else if (read_data !== register_value(read_address))
      fail($sformatf("%s: read of 0x%03h returned 0x%08h, expected 0x%08h", when, read_address, read_data,
                     register_value(read_address)));

    @(posedge hclk);
    address_edge = $realtime;
    if (cycle * 2.5 + offset > 1.25) begin
      #1.25;
      ahb.data_phase_idle();
      #(cycle * 2.5 + offset - 1.25);
    end else begin
      #(cycle * 2.5 + offset);
    end
    completed = ahb.complete_time > address_edge;
    hresetn = 1'b0;
    ahb.reset_bus(select, select ? 12'h010 : target, select, junk[0]);
    @(posedge hclk);
    @(negedge hclk);
    ahb.reset_bus(select, select ? 12'h010 : target, select, junk[1]);
    @(posedge hclk);

    // read back in the first cycle after hresetn rises
    ahb_start(1'b0, target, 3'd2, 32'h0, 1'b1);
    ahb_wait();
    value = ahb_command_read;
    fabric_cases++;
    if (completed)
      fabric_completed++;
    if (ahb_command_result != 0) begin
      fail($sformatf("%s: read of %s in the first cycle after hresetn rose ended with result %0d", when, name,
                     ahb_command_result));
    end else if (value === new_value && (value !== old_value || completed)) begin
      register_written(target, written);
      fabric_written++;
    end else if (value === old_value && !completed) begin
      fabric_kept++;
    end else if (completed) begin
      fail($sformatf("%s: the write completed before the reset, but %s reads 0x%08h, expected 0x%08h", when, name,
                     value, new_value));
    end else begin
      string source;
      source = "";
      for (int n = 0; n < 2; n++)
        if (value === (junk[n] & mask))
          source = $sformatf(" (HWDATA of reset cycle %0d)", n);
      fail($sformatf("%s: %s reads 0x%08h%s, expected the old 0x%08h or the written 0x%08h", when, name, value,
                     source, old_value, new_value));
    end

    if (kind == 3)
      reg_check(12'h010, {"CORRECTED_LINES after a ", when});
    else
      reg_check(kind == 2 ? 12'h004 : 12'h008, {"after a ", when});
  endtask

  task automatic test_fabric_reset_data();
    int waited;
    int result;
    int last_cycle;
    logic [31:0] read_data;
    real offsets [5];
    fabric_cases = 0;
    fabric_written = 0;
    fabric_kept = 0;
    fabric_completed = 0;
    offsets = '{0.05, 0.6, 1.25, 1.9, 2.45};
    reg_write(12'h004, 32'h0);
    reg_write(12'h008, 32'h0);
    reg_write(12'h02C, 32'h2f9b3eff);
    bump_address = address_of(22'h3C3C, 902);
    send(REQ_WRITE, bump_address, random_line());
    wait_idle(4000);

    // length of the write's data phase without a reset
    ahb.read_then_write(12'h008, 12'h02C, 32'h2f9b3eff, read_data, result);
    ahb.finish_write(waited, result);
    if (result != 0)
      fail($sformatf("write of INJECT_TAG behind a read ended with result %0d", result));
    last_cycle = waited + 3;

    for (int kind = 0; kind < FABRIC_KINDS; kind++) begin
      if (kind == 2)
        reg_write(12'h004, 32'h0);
      for (int cycle = 0; cycle <= last_cycle; cycle++)
        foreach (offsets[n])
          fabric_reset_case(kind, cycle, offsets[n]);
    end
    reg_write(12'h008, 32'h0);
    check_all_registers("after fabric resets in a write's data phase");
    $display("fabric resets in a write's data phase: %0d cases over hclk cycles 0 to %0d (the data phase waits %0d), %0d took the write, %0d kept the old value, %0d came after the write completed",
             fabric_cases, last_cycle, waited, fabric_written, fabric_kept, fabric_completed);
  endtask

  task automatic test_random();
    make_pool(6, 14, random_below(1024), 171);
    fill_delay_max = 50;
    ready_percent = 80;
    gap_max = 3;
    for (int round = 0; round < 4; round++) begin
      random_traffic(300, 20 + 15 * round);
      wait_edges(random_below(500));
      ready_percent = 50 + random_below(51);
    end
    wait_idle(60000);
    check_array("after random traffic");
  endtask

  // scrub engine of the final revision

  // core reset with the array latency changed while the core is held
  task automatic restart(int new_latency);
    core_reset_begin();
    wait_edges(6);
    latency = new_latency;
    edram.latency = new_latency;
    core_reset_end();
    wait_init();
    wait_edges(10);
  endtask

  function automatic longint last_write(int index);
    return array_write_edge.exists(index) ? array_write_edge[index] : -1;
  endfunction

  function automatic send_t request_message(logic [1:0] opcode, logic [39:0] address, line_t data, longint delay);
    send_t message;
    message.kind = SEND_REQUEST;
    message.opcode = opcode;
    message.id = '0;
    message.address = address;
    message.data = data;
    message.split = 1'b0;
    message.raw_last = 1'b1;
    message.raw_beat = 0;
    message.script = -1;
    message.due = delay;
    return message;
  endfunction

  task automatic wait_scrub_read(int index, int previous, int limit, string what);
    for (int n = 0; n < limit && edram.read_count[index] == previous; n++)
      @(negedge clk);
    if (edram.read_count[index] == previous)
      fail($sformatf("%s: scrub did not read line %0d in %0d cycles", what, index, limit));
  endtask

  task automatic wait_write(int index, longint previous, int limit, string what);
    for (int n = 0; n < limit && last_write(index) == previous; n++)
      @(negedge clk);
    if (last_write(index) == previous)
      fail($sformatf("%s: line %0d was not written in %0d cycles", what, index, limit));
  endtask

  // Lines the scrub engine may have rewritten hold either the model's flips
  // or none. The model follows the array, and a line with other content fails.
  function automatic void settle_scrubbed(string when);
    for (int index = 0; index < 8192; index++)
      if ((model_state[index] == STATE_CLEAN || model_state[index] == STATE_DIRTY)
          && (model_flips0[index] != '0 || model_flips1[index] != '0) && edram.stored_clean(index)) begin
        check_t check;
        check = encode(model_data[index]);
        if (edram.peek(index, 0) == beat_of(model_data[index], check, 0)
            && edram.peek(index, 1) == beat_of(model_data[index], check, 1)) begin
          model_flips0[index] = '0;
          model_flips1[index] = '0;
        end
      end
    check_array(when);
  endfunction

  task automatic test_scrub_engine();
    logic [39:0] line;
    logic [39:0] lines [24];
    logic [279:0] saved0;
    logic [279:0] saved1;
    int index;
    int victim;
    int reads;
    int last_reads;
    longint previous;
    ready_percent = 100;
    gap_max = 0;
    fill_delay_max = 4;
    if (CONTROL_BITS[1] == 1'b0)
      fail("the scrub engine runs need the final revision");

    // A line with two injected errors is corrected and rewritten by the
    // engine. A READ after the rewrite finds it clean and is not counted.
    reg_write(12'h030, 32'h8000 | 32'd77);
    reg_write(12'h034, 32'h8000 | 32'd401);
    reg_write(12'h028, 32'h1);
    line = address_of(22'h3100, 0);
    send(REQ_WRITE, line, random_line());
    wait_idle(4000);
    index = index_of(line);
    if (coded_weight(model_flips0[index], model_flips1[index]) != 2)
      fail("rewritten line: the injected WRITE did not leave two wrong bits");
    previous = last_write(index);
    reg_write(12'h008, 32'd4);
    reg_write(12'h004, 32'h3);
    wait_write(index, previous, 3000, "rewritten line");
    reg_write(12'h004, 32'h2);
    wait_idle(4000);
    count_corrected_lines += 1;
    count_corrected_bits += 2;
    model_flips0[index] = '0;
    model_flips1[index] = '0;
    check_counters("after the scrub engine rewrote a line");
    check_array("after the scrub engine rewrote a line");
    send(REQ_READ, line, '0);
    wait_idle(4000);
    check_counters("after reading a line that the scrub engine rewrote");

    // A WRITE of each scrubbed line at a growing delay after its scrub read:
    // before beat 0, while the engine corrects it, and while its rewrite
    // waits. Then a FILL into the way of a line that scrub is correcting.
    // The newer write must be the last one in the array.
    restart(10);
    for (int j = 0; j < 24; j++) begin
      lines[j] = address_of(22'h3200 + j, j);
      send(REQ_WRITE, lines[j], random_line());
    end
    for (int way = 0; way < 8; way++)
      send(REQ_WRITE, address_of(22'h3400 + way, 100), random_line());
    wait_idle(4000);
    for (int j = 0; j < 24; j++) begin
      index = index_of(lines[j]);
      flip_positions(index, 30 + 19 * j, 1, 1);
      read_triggers[index] = request_message(REQ_WRITE, lines[j], random_line(), 3 * j);
    end
    victim = line_index(find_victim(100), 100);
    if (victim != 100)
      fail($sformatf("newer FILL: the victim of set 100 is line %0d, not way 0", victim));
    flip_positions(victim, 222, 1, 1);
    read_triggers[victim] = request_message(REQ_READ, address_of(22'h3500, 100), '0, 2);
    reg_write(12'h008, 32'd4);
    reg_write(12'h004, 32'h3);
    for (int n = 0; n < 8000 && read_triggers.size() != 0; n++)
      @(negedge clk);
    if (read_triggers.size() != 0)
      fail($sformatf("newer writes: scrub did not read %0d of the lines", read_triggers.size()));
    read_triggers.delete();
    wait_idle(4000);
    wait_edges(200);
    reg_write(12'h004, 32'h2);
    wait_idle(4000);
    count_corrected_lines += 25;
    count_corrected_bits += 25;
    check_array("after scrub rewrites met newer writes");
    for (int j = 0; j < 24; j++)
      send(REQ_READ, lines[j], '0);
    send(REQ_READ, address_of(22'h3500, 100), '0);
    wait_idle(4000);
    check_counters("after scrub rewrites met newer writes");

    // A FILL holds the line register while its RDATA waits with rsp_ready
    // low behind the RDATA of three READ hits, so the first scrub line's
    // rewrite waits. No other scrub read may issue until that rewrite has,
    // and the walk then goes on in order.
    restart(10);
    for (int j = 0; j < 6; j++) begin
      lines[j] = address_of(22'h3600 + j, j);
      send(REQ_WRITE, lines[j], random_line());
    end
    for (int j = 0; j < 3; j++)
      send(REQ_WRITE, address_of(22'h3680 + j, 400 + j), random_line());
    wait_idle(4000);
    for (int j = 0; j < 6; j++)
      flip_positions(index_of(lines[j]), 90 + 41 * j, 1, 1);
    hold_fills = 1'b1;
    send(REQ_READ, address_of(22'h3700, 300), '0);
    wait_edges(60);
    scrub_reads.delete();
    scrub_read_edges.delete();
    previous = last_write(0);
    reads = edram.read_count[0];
    last_reads = edram.read_count[5];
    reg_write(12'h008, 32'd4);
    reg_write(12'h004, 32'h3);
    wait_scrub_read(0, reads, 3000, "scrub buffer busy");
    wait_edges(latency + 10);
    ready_forced_low = 1'b1;
    for (int j = 0; j < 3; j++)
      send(REQ_READ, address_of(22'h3680 + j, 400 + j), '0);
    wait_edges(10);
    hold_fills = 1'b0;
    wait_edges(300);
    if (last_write(0) != previous)
      $display("scrub buffer busy: the first line was rewritten at edge %0d, while rsp_ready was still low",
               last_write(0));
    ready_forced_low = 1'b0;
    wait_scrub_read(5, last_reads, 3000, "scrub buffer busy");
    reg_write(12'h004, 32'h2);
    wait_idle(4000);
    wait_edges(200);
    if (last_write(0) == previous)
      fail("scrub buffer busy: the first line was never rewritten");
    else if (scrub_read_edges.size() > 1 && scrub_read_edges[1] <= last_write(0))
      fail($sformatf("scrub buffer busy: the next scrub read issued at edge %0d, before the first line's rewrite at edge %0d",
                     scrub_read_edges[1], last_write(0)));
    for (int j = 0; j < 6; j++)
      if (scrub_reads.size() <= j || scrub_reads[j] != j)
        fail($sformatf("scrub buffer busy: scrub read %0d was of line %0d, expected %0d", j,
                       scrub_reads.size() > j ? scrub_reads[j] : -1, j));
    count_corrected_lines += 6;
    count_corrected_bits += 6;
    settle_scrubbed("after the scrub buffer was busy");
    check_counters("after the scrub buffer was busy");

    // Demand traffic over lines with errors under continuous scrub, with the
    // engine bit written while scrub lines are in flight. Every response
    // must be as the model gives it.
    make_pool(10, 8, 0, 3);
    fill_delay_max = 30;
    random_traffic(120, 60);
    wait_idle(20000);
    reg_write(12'h008, 32'd4);
    reg_write(12'h004, 32'h3);
    for (int round = 0; round < 6; round++) begin
      for (int index_any = 0; index_any < 8192; index_any++)
        if ((model_state[index_any] == STATE_CLEAN || model_state[index_any] == STATE_DIRTY)
            && model_flips0[index_any] == '0 && model_flips1[index_any] == '0 && edram.stored_clean(index_any))
          flip_positions(index_any, 17 * round + index_any % 500, 1 + (index_any + round) % 3, 97);
      random_traffic(50, 30);
      wait_edges(150 + random_below(100));
      reg_write(12'h004, (round % 2 == 0) ? 32'h1 : 32'h3);
    end
    reg_write(12'h004, 32'h0);
    wait_idle(20000);
    settle_scrubbed("after the engine bit changed in mid-traffic");

    // core reset while the engine corrects a line, with a READ offered and
    // an AHB write made as the reset ends
    restart(10);
    line = address_of(22'h3800, 0);
    send(REQ_WRITE, line, random_line());
    wait_idle(4000);
    index = index_of(line);
    flip_positions(index, 150, 2, 111);
    saved0 = edram.peek(index, 0);
    saved1 = edram.peek(index, 1);
    make_pool(6, 6, 40, 5);
    reads = edram.read_count[index];
    reg_write(12'h008, 32'd4);
    reg_write(12'h004, 32'h3);
    random_traffic(40, 40);
    wait_scrub_read(index, reads, 3000, "core reset during a scrub correction");
    wait_edges(latency + 15);
    core_reset_begin();
    wait_edges(6);
    send_queue.delete();
    send(REQ_READ, address_of(22'h3801, 7), '0);
    core_reset_end();
    reg_expect_error(1'b1, 12'h004, 3'd2, 32'h3, "write as the core reset ends");
    wait_init();
    wait_edges(2);
    if (first_message_after_init != init_done_edge)
      fail($sformatf("the READ offered through the reset was taken at edge %0d, the init walk ended at edge %0d",
                     first_message_after_init, init_done_edge));
    reg_write(12'h008, 32'd9);
    check_all_registers("after a core reset during a scrub correction");
    wait_idle(4000);
    if (edram.peek(index, 0) != saved0 || edram.peek(index, 1) != saved1)
      fail("core reset during a scrub correction: the line was written after the reset");

    // fabric reset while the engine corrects a line, then an AHB access in
    // the first hclk cycle after hresetn rises
    send(REQ_WRITE, line, random_line());
    wait_idle(4000);
    flip_positions(index, 300, 2, 77);
    reads = edram.read_count[index];
    previous = last_write(index);
    reg_write(12'h008, 32'd4);
    reg_write(12'h004, 32'h3);
    wait_scrub_read(index, reads, 40000, "fabric reset during a scrub correction");
    wait_edges(latency + 15);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (3) @(negedge hclk);
    ahb_start(1'b0, 12'h004, 3'd2, 32'h0, 1'b1);
    ahb_wait();
    if (ahb_command_result != 0 || ahb_command_read != 32'h3)
      fail($sformatf("AHB read of CONTROL in the first cycle after hresetn rose: result %0d, 0x%08h",
                     ahb_command_result, ahb_command_read));
    wait_write(index, previous, 2000, "fabric reset during a scrub correction");
    reg_write(12'h004, 32'h2);
    wait_idle(4000);
    count_corrected_lines += 1;
    count_corrected_bits += 2;
    model_flips0[index] = '0;
    model_flips1[index] = '0;
    check_counters("after a fabric reset during a scrub correction");
    check_array("after a fabric reset during a scrub correction");
  endtask

  // Demand-correction latency with scrub stopped and under continuous scrub.
  // Each pass is one sequence of demand READs with the same error patterns:
  // isolated lines, then back-to-back pairs. Under scrub every scrubbed line
  // has an error, and each isolated READ waits a growing number of edges
  // after a scrub read so that the scrub lines fall at every offset.
  int pattern_first [8];
  int pattern_count [8];
  int pattern_stride [8];
  int worst_scrub_delay;
  logic offset_covered [121];

  task automatic demand_pass(int tag_base, int count, int pairs, logic under_scrub, int step);
    logic [39:0] address;
    for (int n = 0; n < count; n++) begin
      address = address_of(tag_base + n, n);
      if (under_scrub) begin
        longint seen;
        seen = scrub_read_edge;
        for (int waited = 0; waited < 400 && scrub_read_edge == seen; waited++)
          @(negedge clk);
        if (scrub_read_edge == seen)
          fail("continuous scrub: no scrub read in 400 cycles");
        wait_edges(step * n % 90);
      end
      flip_positions(index_of(address), pattern_first[n % 8], pattern_count[n % 8], pattern_stride[n % 8]);
      send(REQ_READ, address, '0);
      wait_idle(4000);
      wait_edges(150);
    end
    for (int p = 0; p < pairs; p++) begin
      for (int k = 0; k < 2; k++) begin
        address = address_of(tag_base + count + 2 * p + k, count + 2 * p + k);
        flip_positions(index_of(address), pattern_first[1] + 5 * k, pattern_count[1], pattern_stride[1]);
      end
      send(REQ_READ, address_of(tag_base + count + 2 * p, count + 2 * p), '0);
      send(REQ_READ, address_of(tag_base + count + 2 * p + 1, count + 2 * p + 1), '0);
      wait_idle(4000);
      wait_edges(150);
    end
  endtask

  function automatic int demand_latency(int tag, int set_index, string what);
    logic [31:0] line;
    line = line_of(address_of(tag, set_index));
    if (!correction_first.exists(line)) begin
      fail($sformatf("%s: demand line %h with errors was not measured", what, address_of(tag, set_index)));
      return 0;
    end
    return int'(correction_first[line] - correction_beat0[line]);
  endfunction

  // A queued line is accepted by the corrector at max(b + 4, a' + 47), with
  // no extra roots in the line ahead, and its first RDATA beat is taken at
  // a - 4 plus the isolated latency of its pattern.
  function automatic void check_pair(int tag_base, int first_set, int isolated, string what);
    logic [31:0] line1;
    logic [31:0] line2;
    longint accept;
    longint expected;
    line1 = line_of(address_of(tag_base + first_set, first_set));
    line2 = line_of(address_of(tag_base + first_set + 1, first_set + 1));
    if (!correction_first.exists(line1) || !correction_first.exists(line2)) begin
      fail($sformatf("%s: a line of the pair at set %0d was not measured", what, first_set));
      return;
    end
    if (correction_first[line1] - correction_beat0[line1] != isolated)
      $display("%s: first line of the pair at set %0d took %0d cycles, isolated %0d", what, first_set,
               correction_first[line1] - correction_beat0[line1], isolated);
    accept = correction_beat0[line2] + 4;
    if (correction_beat0[line1] + 4 + 47 > accept)
      accept = correction_beat0[line1] + 4 + 47;
    expected = accept - 4 + isolated;
    if (correction_first[line2] != expected)
      fail($sformatf("%s: queued line at set %0d left at edge %0d, the corrector's schedule gives %0d (beat 0 at %0d and %0d)",
                     what, first_set + 1, correction_first[line2], expected, correction_beat0[line1],
                     correction_beat0[line2]));
  endfunction

  task automatic scrub_latency_at(int new_latency, int count, int step);
    int idle_latency [8];
    int scrub_latency [8];
    int covered;
    int pairs;
    pairs = 4;
    if (latency != new_latency)
      restart(new_latency);
    correction_beat0.delete();
    correction_first.delete();

    // scrub lines in way 0 of sets 0 to 599, demand lines in ways 1 and 2
    for (int s = 0; s < 600; s++)
      send(REQ_WRITE, address_of(22'h2000, s), random_line());
    for (int n = 0; n < count + 2 * pairs; n++) begin
      send(REQ_WRITE, address_of(22'h2100 + n, n), random_line());
      send(REQ_WRITE, address_of(22'h2200 + n, n), random_line());
    end
    wait_idle(20000);

    // engine enabled, scrub stopped
    reg_write(12'h008, 32'd4);
    reg_write(12'h004, 32'h2);
    record_corrections = 1'b1;
    demand_pass(22'h2100, count, pairs, 1'b0, step);

    // continuous scrub, an error in every scrubbed line
    for (int s = 0; s < 600; s++)
      flip_positions(s, (7 * s) % 553, 1, 1);
    scrub_beat0s.delete();
    record_scrub_beats = 1'b1;
    reg_write(12'h004, 32'h3);
    demand_pass(22'h2200, count, pairs, 1'b1, step);
    reg_write(12'h004, 32'h2);
    record_scrub_beats = 1'b0;
    record_corrections = 1'b0;
    wait_idle(4000);
    wait_edges(200);

    // isolated pairs
    for (int n = 0; n < count; n++) begin
      int idle;
      int scrub;
      int difference;
      longint beat0;
      idle = demand_latency(22'h2100 + n, n, "scrub stopped");
      scrub = demand_latency(22'h2200 + n, n, "continuous scrub");
      if (n < 8) begin
        idle_latency[n] = idle;
        scrub_latency[n] = scrub;
      end
      difference = (scrub > idle) ? scrub - idle : idle - scrub;
      if (difference > worst_scrub_delay)
        worst_scrub_delay = difference;
      if (difference != 0)
        $display("demand correction at L = %0d, line %0d (%0d errors): %0d cycles with scrub stopped, %0d under scrub",
                 latency, n, pattern_count[n % 8], idle, scrub);
      beat0 = correction_beat0[line_of(address_of(22'h2200 + n, n))];
      foreach (scrub_beat0s[i])
        if (scrub_beat0s[i] >= beat0 - 60 && scrub_beat0s[i] <= beat0 + 60)
          offset_covered[scrub_beat0s[i] - beat0 + 60] = 1'b1;
    end
    for (int n = 0; n < 8; n++)
      $display("demand correction at L = %0d, pattern %0d (%0d errors from position %0d): %0d cycles with scrub stopped, %0d under scrub",
               latency, n, pattern_count[n], pattern_first[n], idle_latency[n], scrub_latency[n]);

    // queued lines
    for (int p = 0; p < pairs; p++) begin
      check_pair(22'h2100, count + 2 * p, idle_latency[1], $sformatf("scrub stopped at L = %0d", latency));
      check_pair(22'h2200, count + 2 * p, idle_latency[1], $sformatf("continuous scrub at L = %0d", latency));
    end

    covered = 0;
    for (int n = 0; n < 121; n++)
      covered += offset_covered[n];
    $display("demand correction at L = %0d: %0d isolated pairs, worst difference so far %0d, scrub lines at %0d of the 121 offsets from -60 to +60",
             latency, count, worst_scrub_delay, covered);

    // the model follows the scrub rewrites
    settle_scrubbed($sformatf("after the demand corrections at L = %0d", latency));
  endtask

  // With the engine bit clear, a scrub line with errors is corrected by the
  // demand corrector and stalls admission, as in the base revision. A demand
  // line read just behind it waits for its correction in the queue, and a
  // READ offered during that correction is taken only after it.
  task automatic engine_disabled_case(int target, logic [39:0] behind, logic queued, int delay, int isolated);
    int positions [$];
    int reads;
    longint scrub_beat0;
    longint scrub_result;
    longint demand_beat0;
    longint accept;
    longint expected_first;
    string kind;
    string what;
    kind = queued ? "demand READ with errors" : "clean READ";
    what = $sformatf("engine disabled, scrub line %0d with a %s %0d edges after its read", target, kind, delay);
    positions = '{150 + 60 * target};
    flip_list(target, positions);
    read_triggers[target] = request_message(REQ_READ, behind, '0, delay);
    scrub_reads.delete();
    scrub_beat0s.delete();
    reads = edram.read_count[target];
    reg_write(12'h004, 32'h1);
    wait_scrub_read(target, reads, 3000, what);
    reg_write(12'h004, 32'h0);
    wait_idle(4000);
    wait_edges(150);
    read_triggers.delete();
    count_corrected_lines += 1;
    count_corrected_bits += 1;
    check_counters(what);
    scrub_line_done(target, 1'b0, positions, what);

    scrub_beat0 = -1;
    foreach (scrub_reads[i])
      if (scrub_reads[i] == target && i < scrub_beat0s.size())
        scrub_beat0 = scrub_beat0s[i];
    if (scrub_beat0 < 0) begin
      fail($sformatf("%s: the scrub read was not seen", what));
      return;
    end

    // one wrong bit, so no extra root: the corrector takes the scrub line at
    // beat 0 + 4 and its result is valid 45 cycles later
    scrub_result = scrub_beat0 + 4 + 45;
    if (!queued) begin
      if (!taken_edge.exists(line_of(behind))) begin
        fail($sformatf("%s: the READ was not taken", what));
        return;
      end
      $display("%s: scrub beat 0 at edge %0d, READ taken at edge %0d", what, scrub_beat0, taken_edge[line_of(behind)]);
      if (taken_edge[line_of(behind)] <= scrub_result)
        fail($sformatf("%s: the READ was taken at edge %0d, %0d edges after the scrub line's beat 0, during the scrub line's correction (result at edge %0d)",
                       what, taken_edge[line_of(behind)], taken_edge[line_of(behind)] - scrub_beat0, scrub_result));
      return;
    end
    if (!correction_beat0.exists(line_of(behind))) begin
      fail($sformatf("%s: the demand line was not measured", what));
      return;
    end
    demand_beat0 = correction_beat0[line_of(behind)];
    if (demand_beat0 <= scrub_beat0 || demand_beat0 + 4 >= scrub_result + 2)
      fail($sformatf("%s: the demand line's beat 0 came at edge %0d, not during the scrub line's correction (beat 0 at %0d)",
                     what, demand_beat0, scrub_beat0));
    accept = demand_beat0 + 4;
    if (scrub_result + 2 > accept)
      accept = scrub_result + 2;
    expected_first = accept - 4 + isolated;
    $display("%s: scrub beat 0 at edge %0d, demand beat 0 at %0d, its RDATA at %0d", what, scrub_beat0, demand_beat0,
             correction_first[line_of(behind)]);
    if (correction_first[line_of(behind)] != expected_first)
      fail($sformatf("%s: its RDATA left at edge %0d, %0d cycles after its beat 0, but behind the scrub line in the correction queue it leaves at edge %0d (scrub beat 0 at %0d, demand beat 0 at %0d)",
                     what, correction_first[line_of(behind)], correction_first[line_of(behind)] - demand_beat0,
                     expected_first, scrub_beat0, demand_beat0));
  endtask

  task automatic test_engine_disabled();
    int isolated;
    int next_line;
    restart(10);
    for (int s = 0; s < 8; s++)
      send(REQ_WRITE, address_of(22'h2600, s), random_line());
    for (int n = 0; n < 3; n++)
      send(REQ_WRITE, address_of(22'h2700 + n, 600 + n), random_line());
    send(REQ_WRITE, address_of(22'h2800, 700), random_line());
    wait_idle(4000);
    for (int s = 0; s < 8; s++)
      if (index_of(address_of(22'h2600, s)) != s)
        fail($sformatf("engine disabled: walk line %0d is not in way 0", s));
    reg_write(12'h008, 32'd4);
    reg_write(12'h004, 32'h0);
    correction_beat0.delete();
    correction_first.delete();
    record_corrections = 1'b1;

    // the demand pattern alone, scrub stopped
    flip_positions(index_of(address_of(22'h2700, 600)), pattern_first[1], pattern_count[1], pattern_stride[1]);
    send(REQ_READ, address_of(22'h2700, 600), '0);
    wait_idle(4000);
    wait_edges(100);
    isolated = demand_latency(22'h2700, 600, "engine disabled, scrub stopped");

    // The walk starts at line 0, and each case scrubs the next line that it
    // has not read.
    record_scrub_beats = 1'b1;
    record_takes = 1'b1;
    taken_edge.delete();
    next_line = 0;
    for (int k = 0; k < 3; k++) begin
      logic [39:0] behind;
      if (k < 2) begin
        behind = address_of(22'h2701 + k, 601 + k);
        flip_positions(index_of(behind), pattern_first[1], pattern_count[1], pattern_stride[1]);
      end else begin
        behind = address_of(22'h2800, 700);
      end
      engine_disabled_case(next_line, behind, k < 2, (k < 2) ? 2 * k : latency + 8, isolated);
      foreach (scrub_reads[i])
        if (scrub_reads[i] >= next_line && scrub_reads[i] < 8)
          next_line = scrub_reads[i] + 1;
    end
    record_takes = 1'b0;
    record_scrub_beats = 1'b0;
    record_corrections = 1'b0;
    check_array("after the scrub lines with the engine disabled");
    $display("engine disabled: demand pattern alone %0d cycles, three scrub lines with errors checked", isolated);
  endtask

  task automatic test_scrub_latency();
    int covered;
    pattern_first = '{100, 37, 5, 20, 64, 200, 320, 540};
    pattern_count = '{1, 2, 3, 4, 2, 3, 4, 2};
    pattern_stride = '{1, 263, 205, 130, 1, 1, 1, 12};
    worst_scrub_delay = 0;
    for (int n = 0; n < 121; n++)
      offset_covered[n] = 1'b0;
    ready_percent = 100;
    gap_max = 0;
    if (CONTROL_BITS[1] == 1'b0)
      fail("the scrub engine runs need the final revision");
    scrub_latency_at(4, 30, 3);
    scrub_latency_at(10, 90, 1);

    // the corrected demand lines, now clean, read back to back
    for (int n = 0; n < 16; n++)
      send(REQ_READ, address_of(22'h2100 + n, n), '0);
    wait_idle(4000);
    // Reads issue only while edram_cmd_phase is 1, one at an edge, so two
    // beat 0 edges are an even number of edges apart and never the same. A
    // scrub line cannot follow a demand line with errors by more than about
    // L + 4, because the demand line's correction stops admission. The sweep
    // must reach every even offset from -60 to -4.
    begin
      string missing;
      missing = "";
      covered = 0;
      for (int n = 0; n <= 120; n++)
        covered += offset_covered[n];
      for (int n = 0; n <= 62; n += 2)
        if (!offset_covered[n]) begin
          missing = {missing, $sformatf(" %0d", n - 60)};
          if (n <= 56)
            fail($sformatf("continuous scrub: no scrub line %0d cycles from an isolated line's beat 0", n - 60));
        end
      $display("continuous scrub: scrub lines at %0d offsets from -60 to +60, none at the even offsets%s", covered,
               missing);
      for (int n = 120; n > 60; n--)
        if (offset_covered[n]) begin
          $display("continuous scrub: latest scrub line %0d cycles after an isolated line's beat 0", n - 60);
          break;
        end
    end
    test_engine_disabled();
    $display("FIGURE scrub_demand_delay_cycles %0d", worst_scrub_delay);
  endtask

  // Clean READ hits at the full rate under continuous scrub with the engine,
  // with one wrong bit in every scrubbed line. Scrub reads and rewrites take
  // array cycles of their own, so the rate counts every command that the
  // array samples from the stream's first read to its last.
  task automatic test_scrub_workload();
    logic [39:0] lines [64];
    logic stream_index [int];
    int dirty_before [120];
    int reads;
    longint first;
    longint last;
    int commands;
    int scrub_count;
    int rewrite_count;
    int dirty_count;
    real line_cycles;
    real rdata_cycles;
    int idle_after_rewrite;
    int idle_after_scrub;
    int idle_elsewhere;
    restart(10);
    ready_percent = 100;
    gap_max = 0;

    // scrubbed lines in way 0 of sets 0 to 119, stream lines beyond the walk
    for (int s = 0; s < 120; s++)
      send(REQ_WRITE, address_of(22'h3C00, s), random_line());
    for (int n = 0; n < 64; n++) begin
      lines[n] = address_of(22'h3D00 + n, 512 + 7 * n);
      send(REQ_WRITE, lines[n], random_line());
    end
    wait_idle(20000);
    for (int n = 0; n < 64; n++)
      stream_index[index_of(lines[n])] = 1'b1;
    for (int s = 0; s < 120; s++) begin
      if (index_of(address_of(22'h3C00, s)) != s)
        fail($sformatf("workload under scrub: scrubbed line %0d is not in way 0", s));
      dirty_before[s] = edram.dirty_reads[s];
      flip_positions(s, 50 + 13 * s, 1, 1);
    end
    reads = edram.read_count[0];
    reg_write(12'h008, 32'd4);
    reg_write(12'h004, 32'h3);
    wait_scrub_read(0, reads, 2000, "workload under scrub");

    recorded_edges.delete();
    recorded_indices.delete();
    recorded_writes.delete();
    record_commands = 1'b1;
    check_read_response = 1'b1;
    stream_measure = 1'b1;
    stream_lines = 0;
    for (int round = 0; round < 24; round++)
      for (int n = 0; n < 64; n++)
        send(REQ_READ, lines[n], '0);
    wait_idle(40000);
    stream_measure = 1'b0;
    check_read_response = 1'b0;
    record_commands = 1'b0;
    reg_write(12'h004, 32'h2);
    wait_idle(4000);
    wait_edges(200);

    // every command from the stream's first read to its last
    first = -1;
    last = -1;
    foreach (recorded_edges[i])
      if (!recorded_writes[i] && stream_index.exists(recorded_indices[i])) begin
        if (first < 0)
          first = recorded_edges[i];
        last = recorded_edges[i];
      end
    commands = 0;
    scrub_count = 0;
    rewrite_count = 0;
    foreach (recorded_edges[i])
      if (recorded_edges[i] >= first && recorded_edges[i] <= last) begin
        commands++;
        if (recorded_writes[i])
          rewrite_count++;
        else if (!stream_index.exists(recorded_indices[i]))
          scrub_count++;
      end
    line_cycles = (commands == 0) ? 0.0 : real'(last - first + 2) / real'(commands);

    // Each array cycle without a command is put down to the scrub read or
    // rewrite in the two array cycles before it, if there is one.
    idle_after_rewrite = 0;
    idle_after_scrub = 0;
    idle_elsewhere = 0;
    begin
      int next;
      int previous;
      next = 0;
      previous = -1;
      for (longint at = first; at <= last; at += 2) begin
        while (next < recorded_edges.size() && recorded_edges[next] < at)
          next++;
        if (next < recorded_edges.size() && recorded_edges[next] == at) begin
          previous = next;
          continue;
        end
        if (previous >= 0 && at - recorded_edges[previous] <= 4 && recorded_writes[previous])
          idle_after_rewrite++;
        else if (previous >= 0 && at - recorded_edges[previous] <= 4 && !stream_index.exists(recorded_indices[previous]))
          idle_after_scrub++;
        else
          idle_elsewhere++;
      end
    end
    rdata_cycles = (stream_lines == 0) ? 0.0 : real'(stream_last - stream_first + 1) / real'(stream_lines);
    $display("workload under scrub at L = %0d: %0d demand reads, %0d scrub reads and %0d rewrites in %0d cycles, one line every %0.3f cycles (the demand RDATA alone every %0.3f)",
             latency, commands - scrub_count - rewrite_count, scrub_count, rewrite_count, last - first + 2,
             line_cycles, rdata_cycles);
    $display("workload under scrub: %0d array cycles without a command, %0d just after a rewrite, %0d just after a scrub read, %0d elsewhere",
             idle_after_rewrite + idle_after_scrub + idle_elsewhere, idle_after_rewrite, idle_after_scrub,
             idle_elsewhere);
    $display("FIGURE line_cycles %0.3f", line_cycles);
    if (stream_lines != 24 * 64 || commands - scrub_count - rewrite_count != 24 * 64)
      fail($sformatf("workload under scrub: %0d RDATA lines and %0d demand reads for %0d READs", stream_lines,
                     commands - scrub_count - rewrite_count, 24 * 64));
    if (scrub_count < 20 || rewrite_count + 1 < scrub_count)
      fail($sformatf("workload under scrub: %0d scrub reads and %0d rewrites in the stream, too few errored scrub lines",
                     scrub_count, rewrite_count));
    if (line_cycles > 2.0)
      fail_bound($sformatf("with errored scrub lines under continuous scrub, the array takes one line every %0.3f cycles, bound 2 (%0d idle array cycles: %0d just after a rewrite, %0d just after a scrub read, %0d elsewhere)",
                           line_cycles, idle_after_rewrite + idle_after_scrub + idle_elsewhere, idle_after_rewrite,
                           idle_after_scrub, idle_elsewhere));
    if (idle_elsewhere != 0)
      fail_bound($sformatf("workload under scrub: %0d idle array cycles that follow no scrub read or rewrite",
                           idle_elsewhere));

    // one count for each scrub read of a line with its wrong bit
    dirty_count = 0;
    for (int s = 0; s < 120; s++)
      dirty_count += edram.dirty_reads[s] - dirty_before[s];
    count_corrected_lines += dirty_count;
    count_corrected_bits += dirty_count;
    settle_scrubbed("after the workload under scrub");
    check_counters("after the workload under scrub");
  endtask

  // Counter events of the demand corrector and the scrub engine close
  // together. Each case scrubs two lines of the walk, a clean one and then
  // the case's scrub line S, and a READ of the demand line D is sent a set
  // delay after the clean line's read, so that over the delays S's beat 0
  // sweeps past D's. Positions and extra-root cycles (blocks of 16 counted
  // from either end) come from the reference model's decoder.
  localparam int MEET_FIRST_DELAY = 4;
  localparam int MEET_MAX_DELAYS = 24;
  int walk_next;
  logic meet_offsets [4][41];
  int meet_same_cycle [4];
  int meet_cases [4];
  string meet_reached [4];

  function automatic void flip_list(int index, int positions [$]);
    foreach (positions[k])
      flip_positions(index, positions[k], 1, 1);
  endfunction

  // After a case: a corrected scrub line must hold its data clean, and an
  // uncorrectable one is healed so that a revisit finds it clean.
  function automatic void scrub_line_done(int index, logic uncorrectable, int positions [$], string what);
    check_t check;
    if (uncorrectable) begin
      flip_list(index, positions);
      return;
    end
    check = encode(model_data[index]);
    if (edram.peek(index, 0) != beat_of(model_data[index], check, 0)
        || edram.peek(index, 1) != beat_of(model_data[index], check, 1))
      fail($sformatf("%s: scrub line %0d was not rewritten with its corrected data", what, index));
    model_flips0[index] = '0;
    model_flips1[index] = '0;
  endfunction

  function automatic void walk_advance();
    foreach (scrub_reads[i])
      if (scrub_reads[i] >= walk_next && scrub_reads[i] < 240)
        walk_next = scrub_reads[i] + 1;
  endfunction

  // each case is judged on its own counts
  task automatic clear_line_counters();
    reg_write(12'h010, 32'h0);
    reg_write(12'h014, 32'h0);
    reg_write(12'h018, 32'h0);
  endtask

  task automatic meet_case(int kind, int delay, int number, output logic seen, output int delta);
    int demand_positions [$];
    int scrub_positions [$];
    int demand_roots;
    int scrub_roots;
    int pacer;
    int target;
    int reads;
    logic uncorrectable;
    logic [39:0] demand_address;
    longint scrub_beat0;
    longint demand_beat0;
    longint demand_result;
    longint scrub_result;
    string what;
    case (kind)
      0: begin
        demand_positions = '{320, 321, 322};
        scrub_positions = '{150};
        demand_roots = 2;
        scrub_roots = 0;
      end
      1: begin
        demand_positions = '{320, 321, 322};
        scrub_positions = '{96, 97};
        demand_roots = 2;
        scrub_roots = 1;
      end
      2: begin
        demand_positions = '{29, 255, 367, 476, 542};
        scrub_positions = '{115, 160, 252, 380, 480};
        demand_roots = 0;
        scrub_roots = 0;
      end
      default: begin
        // the locator has roots at 365 and 366 only
        demand_positions = '{56, 121, 196, 454, 456};
        scrub_positions = '{115, 160, 252, 380, 480};
        demand_roots = 1;
        scrub_roots = 0;
      end
    endcase
    uncorrectable = (kind >= 2);
    pacer = walk_next;
    target = walk_next + 1;
    demand_address = address_of(22'h3E00, 600 + number);
    what = $sformatf("counters meet, case %0d (kind %0d, delay %0d)", number, kind, delay);
    seen = 1'b0;
    delta = 0;

    clear_line_counters();
    flip_list(target, scrub_positions);
    flip_list(index_of(demand_address), demand_positions);
    read_triggers[pacer] = request_message(REQ_READ, demand_address, '0, delay);
    scrub_reads.delete();
    scrub_beat0s.delete();
    reads = edram.read_count[target];
    reg_write(12'h004, 32'h3);
    wait_scrub_read(target, reads, 3000, what);
    reg_write(12'h004, 32'h2);
    wait_idle(4000);
    wait_edges(150);
    read_triggers.delete();
    walk_advance();

    scrub_beat0 = -1;
    foreach (scrub_reads[i])
      if (scrub_reads[i] == target && i < scrub_beat0s.size())
        scrub_beat0 = scrub_beat0s[i];
    if (scrub_beat0 < 0 || !correction_beat0.exists(line_of(demand_address))) begin
      fail($sformatf("%s: the scrub read or the demand read was not seen", what));
      return;
    end
    demand_beat0 = correction_beat0[line_of(demand_address)];
    delta = int'(scrub_beat0 - demand_beat0);
    seen = 1'b1;
    if (delta >= -20 && delta <= 20 && !meet_offsets[kind][delta + 20]) begin
      meet_offsets[kind][delta + 20] = 1'b1;
      meet_reached[kind] = {meet_reached[kind], $sformatf(" %0d (delay %0d)", delta, delay)};
    end

    // Results by the corrector's schedule: the demand corrector accepts at
    // beat 0 + 4, the engine captures at beat 0 + 3, and both take 45 cycles
    // plus their extra roots. The scrub line is counted second.
    demand_result = demand_beat0 + 4 + 45 + demand_roots;
    scrub_result = scrub_beat0 + 3 + 45 + scrub_roots;
    if (uncorrectable) begin
      count_uncorrectable += 1;
      if (scrub_result >= demand_result)
        reg_last_uncorrectable = 32'h80000000 | target;
      else
        reg_last_uncorrectable = 32'h80000000 | index_of(demand_address);
    end else begin
      count_corrected_lines += 1;
      count_corrected_bits += scrub_positions.size();
    end
    if (demand_result == scrub_result)
      meet_same_cycle[kind]++;
    if (trace || demand_result == scrub_result)
      $display("%s: scrub beat 0 %0d edges after the demand line's, both results at edge %0d", what, delta,
               demand_result);
    check_counters(what);
    scrub_line_done(target, uncorrectable, scrub_positions, what);
    if (uncorrectable)
      flip_list(index_of(demand_address), demand_positions);
  endtask

  // A READ of a line a set delay after the scrub read that found its two
  // wrong bits, before the scrub rewrite reaches the array. Both reads count.
  task automatic read_after_scrub(int delay);
    int target;
    int reads;
    int dirty;
    int positions [$];
    string what;
    target = walk_next;
    positions = '{60 + delay, 400};
    what = $sformatf("READ %0d cycles after the scrub read of its line", delay);
    clear_line_counters();
    flip_list(target, positions);
    read_triggers[target] = request_message(REQ_READ, address_of(22'h3B00, target), '0, delay);
    scrub_reads.delete();
    scrub_beat0s.delete();
    dirty = edram.dirty_reads[target];
    reads = edram.read_count[target];
    reg_write(12'h004, 32'h3);
    wait_scrub_read(target, reads, 3000, what);
    reg_write(12'h004, 32'h2);
    wait_idle(4000);
    wait_edges(150);
    read_triggers.delete();
    walk_advance();
    if (edram.dirty_reads[target] - dirty != 2)
      fail($sformatf("%s: %0d reads of line %0d found its wrong bits, expected the scrub read and the READ", what,
                     edram.dirty_reads[target] - dirty, target));
    count_corrected_lines += 1;
    count_corrected_bits += 2;
    check_counters(what);
    scrub_line_done(target, 1'b0, positions, what);
  endtask

  task automatic test_counters_meet();
    int number;
    int delta;
    logic seen;
    string missing;
    restart(10);
    ready_percent = 100;
    gap_max = 0;
    for (int s = 0; s < 240; s++)
      send(REQ_WRITE, address_of(22'h3B00, s), random_line());
    for (int n = 0; n < 4 * MEET_MAX_DELAYS; n++)
      send(REQ_WRITE, address_of(22'h3E00, 600 + n), random_line());
    wait_idle(20000);
    for (int s = 0; s < 240; s++)
      if (index_of(address_of(22'h3B00, s)) != s)
        fail($sformatf("counters meet: walk line %0d is not in way 0", s));
    for (int kind = 0; kind < 4; kind++) begin
      meet_same_cycle[kind] = 0;
      meet_cases[kind] = 0;
      meet_reached[kind] = "";
      for (int n = 0; n < 41; n++)
        meet_offsets[kind][n] = 1'b0;
    end
    reg_write(12'h008, 32'd4);
    reg_write(12'h004, 32'h2);
    correction_beat0.delete();
    correction_first.delete();
    record_corrections = 1'b1;
    record_scrub_beats = 1'b1;
    walk_next = 0;
    number = 0;
    // Sweep the delay up until D's read comes at least 4 edges after S's.
    // Where that happens depends on whether a demand READ can follow a scrub
    // read by 2 edges, which the interface leaves open, so the sweep goes by
    // the offsets that it sees rather than by a fixed list of delays.
    for (int kind = 0; kind < 4; kind++)
      for (int delay = MEET_FIRST_DELAY; delay < MEET_FIRST_DELAY + MEET_MAX_DELAYS; delay++) begin
        meet_case(kind, delay, number, seen, delta);
        number++;
        meet_cases[kind]++;
        if (seen && delta <= -4)
          break;
      end
    for (int delay = 0; delay <= 40; delay += 10)
      read_after_scrub(delay);
    record_corrections = 1'b0;
    record_scrub_beats = 1'b0;

    // The sweep must bring S's beat 0 to every even offset from -4 to +8
    // edges of D's, which holds the cycle where both results land. Two reads
    // cannot share an array cycle, so 0 never occurs. An offset of -2 needs a
    // demand READ 2 edges after a scrub read, which the RTL may or may not
    // allow, so it is printed when reached and not required.
    for (int kind = 0; kind < 4; kind++) begin
      missing = "";
      for (int offset = -4; offset <= 8; offset += 2)
        if (offset != -2 && offset != 0 && !meet_offsets[kind][offset + 20])
          missing = {missing, $sformatf(" %0d", offset)};
      if (missing != "")
        fail($sformatf("counters meet, kind %0d: no scrub line at offsets%s from the demand line's beat 0 in %0d cases",
                       kind, missing, meet_cases[kind]));
      $display("counters meet, kind %0d: %0d cases, %0d with both results in one cycle, scrub line at offsets%s",
               kind, meet_cases[kind], meet_same_cycle[kind], meet_reached[kind]);
    end
    settle_scrubbed("after the counter cases");
  endtask

  // +case=NAME runs only the named directed case of a run, and the run's
  // other scenarios are those of the empty name.
  string only_case = "";

  function automatic logic case_wanted(string name);
    return only_case == "" || only_case == name;
  endfunction

  // +case=bound runs every case, +case=bound_a only case (a) and
  // +case=bound_variants only the variants
  function automatic logic bound_wanted(string name);
    return only_case == "" || only_case == "bound" || only_case == {"bound_", name};
  endfunction

  // Each scenario runs in its own process. Verilator inlines every task into
  // its caller, and one process holding all of them takes minutes to compile.
  logic test_go;
  logic test_done;
  logic engine_cases_done;
  logic registers_done;

  initial begin
    test_go = 1'b0;
    test_done = 1'b0;
    registers_done = 1'b0;
    wait (test_go);
    if (test_name == "basic") begin
      test_registers();
      registers_done = 1'b1;
      test_sequence();
      test_dropped();
      test_one_line();
      test_one_set(300);
      check_array("at the end");
      check_counters("at the end");
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "retry") begin
      if (case_wanted("")) begin
        test_retry();
        test_tags();
      end
      if (case_wanted("pending_tag"))
        test_pending_tag_error();
      if (case_wanted("waiter_way"))
        test_waiter_way();
      if (case_wanted("held_dirty") || case_wanted("held_full"))
        test_held_ways();
      if (case_wanted("writeback_order") || case_wanted("retry_order"))
        test_response_order();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "backpressure") begin
      if (case_wanted(""))
        test_backpressure();
      if (case_wanted("read_response_figures"))
        test_read_response_figures();
      if (case_wanted("stall_mix") || case_wanted("stall_random") || case_wanted("stall_hold")
          || case_wanted("stall_overtake") || case_wanted("stall_stream"))
        test_stall_cases();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "fullrate") begin
      test_full_rate();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "errors") begin
      if (case_wanted("")) begin
        test_errors();
        test_victim_rewrites();
        test_set_aside_order();
        test_injection_timing();
        test_injection_moving();
      end
      if (case_wanted("victim_pairs"))
        test_corrected_victim_pair();
      if (case_wanted("rewrite_race"))
        test_rewrite_race();
      if (case_wanted("corrected_stream"))
        test_corrected_in_stream();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "scrub") begin
      if (case_wanted(""))
        test_scrub();
      if (case_wanted("scrub_rewrite_race"))
        test_scrub_rewrite_race();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "resets") begin
      test_resets();
      test_fabric_reset_data();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "read_response") begin
      if (case_wanted(""))
        test_read_response();
      if (case_wanted("") || only_case.substr(0, 4) == "bound")
        test_bound_cases();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "scrub_engine") begin
      test_scrub_engine();
      engine_cases_done = 1'b1;
    end
  end

  initial begin
    engine_cases_done = 1'b0;
    wait (test_go);
    if (test_name == "scrub_engine") begin
      wait (engine_cases_done);
      test_scrub_workload();
      test_counters_meet();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "scrub_latency") begin
      test_scrub_latency();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "random") begin
      test_random();
      test_done = 1'b1;
    end
  end

  // bench setup and the run
  logic [1135:0] codec_vectors [0:15];

  initial begin
    int code_errors;
    error_count = 0;
    bound_errors = 0;
    first_error = "";
    edge_count = 0;
    bench_running = 1'b0;
    random_state = 64'h9E3779B97F4A7C15;
    if ($value$plusargs("seed=%d", code_errors))
      random_state = random_state ^ (64'(code_errors) << 20) ^ 64'(code_errors);
    test_name = "workload";
    if ($value$plusargs("test=%s", test_name)) begin
    end
    // eDRAM latency of each scenario unless +lat sets it
    case (test_name)
      "basic": latency = 4;
      "retry": latency = 6;
      "backpressure": latency = 8;
      "fullrate": latency = 5;
      "scrub": latency = 9;
      "resets": latency = 4;
      "read_response": latency = 4;
      "scrub_latency": latency = 4;
      "random": latency = 4 + int'(random_state % 7);
      default: latency = 10;
    endcase
    if ($value$plusargs("lat=%d", latency)) begin
    end
    if (latency < 4 || latency > 10)
      fail($sformatf("eDRAM latency %0d is outside the array's 4 to 10", latency));
    edge_limit = (test_name == "read_response") ? 2000000 : 120000;
    trace = $test$plusargs("trace");
    if ($value$plusargs("case=%s", only_case)) begin
    end
    trace_cases = $test$plusargs("trace_cases");
    keep_going = $test$plusargs("keep_going");

    // ports at rest
    rst_n = 1'b0;
    hresetn = 1'b0;
    req_valid = 1'b0;
    req_opcode = '0;
    req_id = '0;
    req_addr = '0;
    req_data = '0;
    req_last = 1'b0;
    rsp_ready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // bench state
    edram.clear();
    edram.latency = latency;
    ahb.clear();
    model_reset();
    memory.delete();
    for (int n = 0; n < 256; n++) begin
      requests[n].valid = 1'b0;
      requests[n].script = -1;
      id_busy[n] = 1'b0;
      lost_ids[n] = 1'b0;
      fill_frees[n] = 1'b0;
    end
    next_id = 0;
    expected.delete();
    order.delete();
    waiting.delete();
    queue_use.delete();
    writeback_use.delete();
    send_queue.delete();
    fill_queue.delete();
    current_active = 1'b0;
    current_beat = 0;
    gap_left = 0;
    gap_max = 2;
    fill_delay_max = 30;
    retry_delay_max = 40;
    hold_fills = 1'b0;
    hold_sends = 1'b0;
    release_armed = 1'b0;
    release_time = 0.0;
    release_edge = 0;
    released_taken = 0;
    serial = 1'b0;
    allow_unsure = 1'b0;
    split_release = 1'b1;
    tail_after_reset = 1'b0;
    ready_percent = 100;
    ready_forced_low = 1'b0;
    hold_after_first_beat = 1'b0;
    response_open = 1'b0;
    previous_valid = 1'b0;
    previous_moved = 1'b0;
    last_ready_low = 0;
    last_response_edge = 0;
    progress_edge = 0;
    stop_edge = 0;
    scrub_used = 1'b0;
    idle_go = 1'b0;
    idle_phase = 0;
    inject_line_expected = 1'b0;
    inject_tag_expected = 1'b0;
    worst_request_command = 0;
    worst_read_response = 0;
    command_checks = 0;
    response_checks = 0;
    responses_over = 0;
    over_after_ready_low = 0;
    passings_seen = 0;
    shared_with_scrub = 0;
    worst_line_text = "none";
    for (int n = 0; n < 5; n++)
      excluded[n] = 0;
    extra_reads = 0;
    perform_late = 1'b0;
    ready_low_running = 0;
    for (int n = 0; n < CHANNEL_HISTORY; n++) begin
      channel_beat[n] = -1;
      channel_age[n] = AGE_UNKNOWN;
      ready_low_total[n] = 0;
    end
    line_last_edge.delete();
    line_response_cycles.delete();
    line_left_out.delete();
    line_over_text.delete();
    for (int n = 0; n < 256; n++) begin
      read_beat0_of[n] = -1;
      read_index_of[n] = -1;
      other_beat0_of[n] = -1;
      read_clean_of[n] = 1'b0;
      returned_clean_of[n] = -1;
    end
    return_beat0.delete();
    return_id.delete();
    returned_beat0_valid = 1'b0;
    classified_reads = 0;
    reclassified_errored = 0;
    reclassified_clean = 0;
    check_request_command = 1'b0;
    check_read_response = 1'b0;
    stream_measure = 1'b0;
    stream_lines = 0;
    stream_first = 0;
    stream_last = 0;
    trigger_index = -1;
    heal_index = -1;
    read_triggers.delete();
    take_triggers.delete();
    take_trigger_edge = 0;
    scrub_reads.delete();
    scrub_read_edges.delete();
    scrub_read_edge = 0;
    record_scrub_beats = 1'b0;
    scrub_beat0s.delete();
    check_scrub_stall = 1'b0;
    stall_windows.delete();
    stall_lines = 0;
    stall_lines_failed = 0;
    stall_edges = 0;
    stall_offered = 0;
    record_corrections = 1'b0;
    record_commands = 1'b0;
    record_takes = 1'b0;
    taken_edge.delete();
    retries_required = 0;
    retries_optional = 0;
    requests_taken = 0;
    requests_deferred = 0;
    requests_maybe = 0;
    for (int n = 0; n < 8; n++)
      seen_messages[n] = 0;

    // the bench's own code against the model's vectors
    code_errors = build_code();
    if (code_errors != 0 || generator != 42'h2873c3b23ad)
      fail($sformatf("the bench's generator polynomial is not binary or not x^10 + x^3 + 1 based: %h", generator));
    for (int n = 0; n < 16; n++)
      codec_vectors[n] = '1;
    $readmemh("tests/cases/codec_vectors.hex", codec_vectors);
    for (int n = 0; n < 16; n++) begin
      line_t data;
      if (codec_vectors[n] == '1) begin
        fail($sformatf("tests/cases/codec_vectors.hex has no vector %0d", n));
        break;
      end
      data = codec_vectors[n][511:0];
      if (encode(data) != codec_vectors[n][552:512])
        fail($sformatf("codec vector %0d: check bits %h, the model has %h", n, encode(data), codec_vectors[n][552:512]));
      if (beat_of(data, encode(data), 0) != codec_vectors[n][855:576]
          || beat_of(data, encode(data), 1) != codec_vectors[n][1135:856])
        fail($sformatf("codec vector %0d: beats differ from the model's column map", n));
    end

    // first reset of both domains
    core_reset_active = 1'b1;
    flushed = 1'b0;
    reset_fall_edge = 1;
    reset_rise_edge = 0;
    init_seen = 1'b0;
    init_done_edge = 0;
    first_message_after_init = 0;
    initial_reset = 1'b1;
    bench_running = 1'b1;
    repeat (6) @(negedge hclk);
    hresetn = 1'b1;
    wait_edges(8);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    reset_rise_edge = edge_count + 1;
    wait_init();
    initial_reset = 1'b0;
    wait_edges(10);

    if (!(test_name inside {"workload", "basic", "retry", "backpressure", "fullrate", "errors", "scrub", "resets",
                            "random", "read_response", "scrub_engine", "scrub_latency"})) begin
      fail($sformatf("unknown test %s", test_name));
      test_done = 1'b1;
    end
    test_go = 1'b1;
    while (!test_done)
      @(negedge clk);

    wait_idle(100000);
    $display("run %s at L = %0d: %0d requests taken, RDATA %0d, MISS %0d, WB %0d, RETRY %0d, WACK %0d",
             test_name, latency, requests_taken, seen_messages[0], seen_messages[1], seen_messages[2],
             seen_messages[3], seen_messages[4]);
    $display("RETRY free by timing for %0d requests, outcome decided at the first response for %0d",
             requests_maybe, requests_deferred);
    $display("worst request to command %0d cycles (%0d reads)", worst_request_command, command_checks);
    $display("read to response: %0d clean lines checked, %0d over 6 (%0d of them with rsp_ready low in the 32 cycles before beat 0), worst %s",
             response_checks, responses_over, over_after_ready_low, worst_line_text);
    $display("read to response: excluded %0d with rsp_ready low, %0d behind six older beats, %0d behind a late response to the same line, %0d read not identified, %0d cut by a core reset (%0d reads no request expected, %0d checked lines with a second read of their line in the window)",
             excluded[EXCLUDE_READY], excluded[EXCLUDE_SIX_BEATS], excluded[EXCLUDE_SAME_LINE],
             excluded[EXCLUDE_UNMATCHED], excluded[EXCLUDE_RESET], extra_reads, shared_with_scrub);
    $display("read to response: %0d RDATA classified by their own read, each as the read port returned it, %0d of them other than the model judged at the take (%0d read with wrong bits, %0d read clean)",
             classified_reads, reclassified_errored + reclassified_clean, reclassified_errored, reclassified_clean);
    $display("responses that passed a waiting response of an earlier decision: %0d", passings_seen);
    $display("FIGURE rd_rsp_cycles %0d", worst_read_response);
    bench_running = 1'b0;
    finish_run();
  end


endmodule
