// Codec unit test on cases written by the reference model
module codec_tb;

  parameter int CHIEN_POSITIONS = 32;

  localparam int MAX_LINES = 2048;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #5 clk = !clk;

  // units under test
  logic [511:0] encode_data;
  logic [40:0] encode_check;

  logic beat_valid = 1'b0;
  logic [279:0] beat_data = '0;
  logic syndrome_valid;
  logic [40:0] syndrome;
  logic [7:0] syndrome_zero;

  logic start_valid = 1'b0;
  logic start_ready;
  logic [40:0] start_syndrome = '0;
  logic result_valid;
  logic result_ready = 1'b0;
  logic result_uncorrectable;
  logic [2:0] result_count;
  logic [3:0][9:0] result_position;
  logic [3:0] result_position_valid;

  bch_encoder encoder (
    .data(encode_data),
    .check(encode_check)
  );

  syndrome_unit syndromes (
    .clk(clk),
    .reset(reset),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .syndrome_valid(syndrome_valid),
    .syndrome(syndrome),
    .syndrome_zero(syndrome_zero)
  );

  bch_corrector #(
    .CHIEN_POSITIONS(CHIEN_POSITIONS)
  ) corrector (
    .clk(clk),
    .reset(reset),
    .start_valid(start_valid),
    .start_ready(start_ready),
    .syndrome(start_syndrome),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_uncorrectable(result_uncorrectable),
    .result_count(result_count),
    .result_position(result_position),
    .result_position_valid(result_position_valid)
  );

  // cases
  logic [279:0] line_beat [2][MAX_LINES];
  logic [40:0] line_syndrome [MAX_LINES];
  logic [40:0] seen_syndrome [MAX_LINES];
  logic [7:0] seen_zero [MAX_LINES];
  logic line_direct [MAX_LINES];
  logic line_uncorrectable [MAX_LINES];
  logic [2:0] line_count [MAX_LINES];
  logic [3:0][9:0] line_position [MAX_LINES];
  int lines = 0;
  int streamed = 0;
  int seen = 0;
  int passed = 0;
  int failed = 0;
  int shortest = 1 << 30;
  int longest = 0;

  // Inputs change and outputs are sampled just after each rising edge.
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  task automatic check(input logic ok, input string what, input int index);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("FAIL %s, case %0d", what, index);
    end
  endtask

  task automatic read_cases(input string path);
    int file;
    int fields;
    string kind;
    logic [511:0] data;
    logic [40:0] check_bits;
    int uncorrectable;
    int count;
    logic [9:0] position [4];
    logic [279:0] first_beat;
    logic [279:0] second_beat;
    logic [40:0] value;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("0 passed, 1 failed");
      $fatal(1, "cannot open %s", path);
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%s", kind);
      if (fields != 1)
        break;
      if (kind == "E") begin
        fields = $fscanf(file, "%h %h", data, check_bits);
        encode_data = data;
        #1;
        check(encode_check === check_bits, "encoder check bits", passed + failed);
      end else begin
        line_direct[lines] = kind == "S";
        if (kind == "L") begin
          fields = $fscanf(file, "%h %h", first_beat, second_beat);
          line_beat[0][lines] = first_beat;
          line_beat[1][lines] = second_beat;
        end
        fields = $fscanf(file, "%h %d %d %h %h %h %h", value, uncorrectable, count,
                         position[0], position[1], position[2], position[3]);
        line_syndrome[lines] = value;
        line_uncorrectable[lines] = uncorrectable[0];
        line_count[lines] = count[2:0];
        line_position[lines] = {position[3], position[2], position[1], position[0]};
        lines++;
      end
    end
    $fclose(file);
  endtask

  // Every line is streamed through the syndrome unit with its beats back to back.
  task automatic stream_lines();
    for (int i = 0; i < lines; i++) begin
      if (!line_direct[i]) begin
        for (int beat = 0; beat < 2; beat++) begin
          beat_valid = 1'b1;
          beat_data = line_beat[beat][i];
          tick();
        end
        streamed++;
      end
    end
    beat_valid = 1'b0;
    repeat (4) tick();
  endtask

  // Between syndromes the zero flags must read 1, so they never stall on their own.
  int idle_flag_errors = 0;

  always @(posedge clk) begin
    if (syndrome_valid) begin
      seen_syndrome[seen] <= syndrome;
      seen_zero[seen] <= syndrome_zero;
      seen <= seen + 1;
    end else if (!reset && syndrome_zero !== 8'hff) begin
      idle_flag_errors <= idle_flag_errors + 1;
    end
  end

  task automatic correct(input int index, input logic [40:0] value);
    int cycles;
    while (!start_ready)
      tick();
    start_valid = 1'b1;
    start_syndrome = value;
    tick();
    start_valid = 1'b0;
    cycles = 0;
    while (!result_valid) begin
      tick();
      cycles++;
    end
    if (cycles < shortest)
      shortest = cycles;
    if (cycles > longest)
      longest = cycles;

    // hold the result a few cycles to see that it stays
    repeat (index % 3) tick();
    check(result_valid === 1'b1 && start_ready === 1'b0, "result held", index);
    check(result_uncorrectable === line_uncorrectable[index], "uncorrectable", index);
    check(result_count === (line_uncorrectable[index] ? 3'd0 : line_count[index]), "count", index);
    for (int j = 0; j < 4; j++) begin
      check(result_position_valid[j] === (!line_uncorrectable[index] && j < line_count[index]), "position valid", index);
      if (j < line_count[index] && !line_uncorrectable[index])
        check(result_position[j] === line_position[index][j], "position", index);
    end
    result_ready = 1'b1;
    tick();
    result_ready = 1'b0;
    check(result_valid === 1'b0, "result taken", index);
  endtask

  initial begin
    string path;
    int line_index;
    if (!$value$plusargs("cases=%s", path))
      path = "cases.txt";

    repeat (3) tick();
    reset = 1'b0;
    tick();
    check(start_ready === 1'b1 && result_valid === 1'b0 && syndrome_valid === 1'b0, "state after reset", 0);
    check(syndrome_zero === 8'hff, "zero flags after reset", 0);

    read_cases(path);
    check(lines > 100, "cases read", lines);
    stream_lines();

    // syndromes in order, each with its eight zero flags
    check(seen == streamed, "syndrome count", seen);
    check(idle_flag_errors == 0, "zero flags between syndromes", idle_flag_errors);
    line_index = 0;
    for (int i = 0; i < lines; i++) begin
      if (!line_direct[i]) begin
        check(seen_syndrome[line_index] === line_syndrome[i], "syndrome", i);
        check(seen_zero[line_index] === {8{line_syndrome[i] == '0}}, "zero flags", i);
        line_index++;
      end
    end

    // the corrector takes the syndrome unit's own output where there is one
    line_index = 0;
    for (int i = 0; i < lines; i++) begin
      if (line_direct[i]) begin
        correct(i, line_syndrome[i]);
      end else begin
        correct(i, seen_syndrome[line_index]);
        line_index++;
      end
    end

    $display("corrector latency %0d to %0d cycles at %0d positions a cycle", shortest, longest, CHIEN_POSITIONS);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "codec unit test failed");
    $finish;
  end

endmodule
