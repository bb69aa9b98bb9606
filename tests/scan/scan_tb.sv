// Scan shift of the placed netlist through all 16 chains
`timescale 1ns/1ps

module scan_tb;

  localparam real PERIOD = 10.0;
  localparam int MAX_CYCLES = 1 << 16;

  logic tick = 1'b0;
  logic core_shift = 1'b0;
  logic fabric_shift = 1'b0;
  logic clk;
  logic hclk;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  always #(PERIOD / 2) tick = !tick;

  // The enables change only while tick is low, so the clocks have no glitches.
  assign clk = tick && core_shift;
  assign hclk = tick && fabric_shift;

  // Shift mode, with chains 0 to 14 on clk and chain 15 on hclk
  bauska dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .hclk            (hclk),
    .hresetn         (1'b1),
    .req_valid       (1'b0),
    .req_opcode      (2'd0),
    .req_id          (8'd0),
    .req_addr        (40'd0),
    .req_data        (256'd0),
    .req_last        (1'b0),
    .req_ready       (),
    .rsp_valid       (),
    .rsp_opcode      (),
    .rsp_id          (),
    .rsp_addr        (),
    .rsp_data        (),
    .rsp_err         (),
    .rsp_last        (),
    .rsp_ready       (1'b0),
    .edram_cmd_valid (),
    .edram_cmd_write (),
    .edram_cmd_addr  (),
    .edram_cmd_phase (),
    .edram_wr_data   (),
    .edram_rd_valid  (1'b0),
    .edram_rd_data   (280'd0),
    .ahb_hsel        (1'b0),
    .ahb_haddr       (12'd0),
    .ahb_htrans      (2'd0),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'd0),
    .ahb_hwdata      (32'd0),
    .ahb_hready      (1'b1),
    .ahb_hrdata      (),
    .ahb_hreadyout   (),
    .ahb_hresp       (),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // One pattern bit a chain goes in before each rising edge, and scan_out is
  // recorded half a period after it. Each clock shifts while the other is stopped.
  task automatic shift(input string clock, output bit ok);
    logic [15:0] stimulus [MAX_CYCLES];
    string stimulus_file;
    string observed_file;
    int cycles;
    int observed;

    ok = $value$plusargs({clock, "_cycles=%d"}, cycles) && cycles <= MAX_CYCLES
         && $value$plusargs({clock, "_stimulus=%s"}, stimulus_file)
         && $value$plusargs({clock, "_observed=%s"}, observed_file);
    if (!ok)
      return;
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    observed = $fopen(observed_file, "w");

    @(negedge tick);
    core_shift = (clock == "clk");
    fabric_shift = (clock == "hclk");
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      @(negedge tick);
      $fdisplay(observed, "%b", scan_out);
    end
    core_shift = 1'b0;
    fabric_shift = 1'b0;
    $fclose(observed);
  endtask

  initial begin
    bit ok;
    shift("clk", ok);
    if (ok)
      shift("hclk", ok);
    if (!ok)
      $display("scan_tb needs +CLOCK_cycles=N +CLOCK_stimulus=FILE +CLOCK_observed=FILE for clk and hclk");
    $finish;
  end

endmodule
