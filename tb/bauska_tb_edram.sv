// eDRAM array model for the testbench
//
// The array stores two 280-bit beats for each of the 8,192 line indices and
// returns a read's beats L and L + 1 edges after the edge that sampled the
// command. The top calls step() once at every falling edge of clk, so the
// model samples the command port and drives the read port half a cycle away
// from the rising edge. Every line written must be a codeword of the line
// code, apart from the flips that an armed injection is expected to add.
module bauska_tb_edram (
  input  logic         clk,
  input  logic         cmd_valid,
  input  logic         cmd_write,
  input  logic [12:0]  cmd_addr,
  input  logic         cmd_phase,
  input  logic [279:0] wr_data,
  output logic         rd_valid,
  output logic [279:0] rd_data
);

  import bauska_bench_code::*;

  logic [279:0] store [16384];
  int latency;

  // returns in flight, by edge modulo 64
  logic return_valid [64];
  logic [279:0] return_data [64];

  // write whose second beat comes at the next edge
  logic write_open;
  logic [12:0] write_index;
  logic [279:0] write_beat0;
  logic write_checked;

  // expected injection on the next line written
  logic inject_armed;
  logic [279:0] inject0;
  logic [279:0] inject1;

  // a second injection that the next line may take instead
  logic inject_either;
  logic [279:0] other0;
  logic [279:0] other1;

  // phase: 0 while the core is in reset, toggling while it runs
  logic phase_seen;
  logic last_phase;

  // records for the checks of the top
  int read_count [8192];
  int dirty_reads [8192];
  longint read_beat0 [8192][$];
  longint command_edge [$];
  int command_index [$];
  logic command_write [$];
  logic command_clean [$];
  longint commands;

  int error_count;
  string first_error;

  function automatic void fail(string text);
    $display("ERROR eDRAM: %s", text);
    if (error_count == 0)
      first_error = text;
    error_count++;
  endfunction

  function automatic void clear();
    for (int i = 0; i < 16384; i++)
      store[i] = '0;
    for (int i = 0; i < 64; i++) begin
      return_valid[i] = 1'b0;
      return_data[i] = '0;
    end
    for (int i = 0; i < 8192; i++) begin
      read_count[i] = 0;
      dirty_reads[i] = 0;
      read_beat0[i].delete();
    end
    command_edge.delete();
    command_index.delete();
    command_write.delete();
    command_clean.delete();
    commands = 0;
    latency = 10;
    write_open = 1'b0;
    write_index = '0;
    write_beat0 = '0;
    write_checked = 1'b1;
    inject_armed = 1'b0;
    inject0 = '0;
    inject1 = '0;
    inject_either = 1'b0;
    other0 = '0;
    other1 = '0;
    phase_seen = 1'b0;
    last_phase = 1'b0;
    rd_valid = 1'b0;
    rd_data = '0;
    error_count = 0;
    first_error = "";
  endfunction

  // bench-side access to the array
  function automatic logic [279:0] peek(int index, int beat);
    return store[2 * index + beat];
  endfunction

  function automatic void flip(int index, logic [279:0] flips0, logic [279:0] flips1);
    store[2 * index] = store[2 * index] ^ flips0;
    store[2 * index + 1] = store[2 * index + 1] ^ flips1;
  endfunction

  function automatic void expect_inject(logic [279:0] flips0, logic [279:0] flips1);
    inject_armed = 1'b1;
    inject_either = 1'b0;
    inject0 = flips0;
    inject1 = flips1;
  endfunction

  function automatic void expect_inject_either(logic [279:0] flips0, logic [279:0] flips1,
                                               logic [279:0] second0, logic [279:0] second1);
    expect_inject(flips0, flips1);
    inject_either = 1'b1;
    other0 = second0;
    other1 = second1;
  endfunction

  function automatic logic stored_clean(int index);
    return is_codeword(store[2 * index], store[2 * index + 1]);
  endfunction

  // Called at the falling edge before rising edge number edge. The mode is
  // 0 while the core is held in reset, 1 while it runs and 2 in the edges
  // around a reset where the port may still move.
  function automatic void step(longint now, int mode, logic check_writes);
    logic [279:0] beat0;
    logic [279:0] beat1;
    logic [279:0] spare0;
    logic [279:0] spare1;
    logic read_clean;
    int slot;

    // read port
    slot = int'(now % 64);
    rd_valid = return_valid[slot];
    rd_data = return_valid[slot] ? return_data[slot] : '0;
    return_valid[slot] = 1'b0;

    // second write beat
    if (write_open) begin
      write_open = 1'b0;
      beat0 = write_beat0;
      beat1 = wr_data;
      if (write_checked && inject_armed) begin
        if (inject_either && !is_codeword(beat0 ^ inject0, beat1 ^ inject1)) begin
          beat0 = beat0 ^ other0;
          beat1 = beat1 ^ other1;
        end else begin
          beat0 = beat0 ^ inject0;
          beat1 = beat1 ^ inject1;
        end
        inject_armed = 1'b0;
        inject_either = 1'b0;
      end
      spare0 = spare_mask(0);
      spare1 = spare_mask(1);
      if (write_checked) begin
        if (encode(data_of(beat0, beat1)) != check_of(beat0, beat1))
          fail($sformatf("line %0d written at edge %0d is not a codeword: check bits %h, expected %h",
                         write_index, now - 1, check_of(beat0, beat1), encode(data_of(beat0, beat1))));
        if (((beat0 & spare0) != '0) || ((beat1 & spare1) != '0))
          fail($sformatf("line %0d written at edge %0d has spare columns set: %h %h",
                         write_index, now - 1, beat0 & spare0, beat1 & spare1));
      end
      store[2 * write_index] = write_beat0;
      store[2 * write_index + 1] = wr_data;
    end

    // phase and command checks
    if (mode == 0) begin
      if (cmd_valid)
        fail($sformatf("edram_cmd_valid at edge %0d while the core is in reset", now));
      if (cmd_phase)
        fail($sformatf("edram_cmd_phase is 1 at edge %0d while the core is in reset", now));
      phase_seen = 1'b0;
    end else if (mode == 1) begin
      if (phase_seen && cmd_phase == last_phase)
        fail($sformatf("edram_cmd_phase did not toggle at edge %0d (stays %0d)", now, cmd_phase));
      if (!phase_seen && !cmd_phase && cmd_valid)
        fail($sformatf("command at edge %0d with phase 0", now));
      phase_seen = 1'b1;
      last_phase = cmd_phase;
      if (cmd_valid && !cmd_phase)
        fail($sformatf("edram_cmd_valid at edge %0d with edram_cmd_phase 0", now));
    end else begin
      phase_seen = 1'b0;
    end

    // command sampled at this edge
    // A read returns the line as stored now, so whether it is a codeword is
    // decided here and not when its request was taken.
    if (cmd_valid && mode != 0) begin
      read_clean = cmd_write || stored_clean(int'(cmd_addr));
      commands++;
      command_edge.push_back(now);
      command_index.push_back(int'(cmd_addr));
      command_write.push_back(cmd_write);
      command_clean.push_back(read_clean);
      if (cmd_write) begin
        write_open = 1'b1;
        write_index = cmd_addr;
        write_beat0 = wr_data;
        write_checked = check_writes;
        read_beat0[cmd_addr].delete();
      end else begin
        read_count[cmd_addr]++;
        if (!read_clean)
          dirty_reads[cmd_addr]++;
        read_beat0[cmd_addr].push_back(now + latency);
        slot = int'((now + latency) % 64);
        return_valid[slot] = 1'b1;
        return_data[slot] = store[2 * cmd_addr];
        slot = int'((now + latency + 1) % 64);
        return_valid[slot] = 1'b1;
        return_data[slot] = store[2 * cmd_addr + 1];
      end
    end
  endfunction

endmodule
