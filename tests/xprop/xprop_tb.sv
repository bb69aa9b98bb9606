// Four-state check that no control output of the slice is unknown after reset
`timescale 1ns/1ps

module xprop_tb;

  localparam real CLK_PERIOD = 0.938;
  localparam real HCLK_PERIOD = 2.5;
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 700;
  localparam int READS = 6;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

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
  bit fabric_driven = 1'b0;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // The slice is the only AHB slave, so HREADY is its own HREADYOUT.
  assign ahb_hready = fabric_driven ? ahb_hreadyout : 1'bx;

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(HCLK_PERIOD / 2) hclk = !hclk;

  bauska dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .req_valid       (req_valid),
    .req_opcode      (req_opcode),
    .req_id          (req_id),
    .req_addr        (req_addr),
    .req_data        (req_data),
    .req_last        (req_last),
    .req_ready       (req_ready),
    .rsp_valid       (rsp_valid),
    .rsp_opcode      (rsp_opcode),
    .rsp_id          (rsp_id),
    .rsp_addr        (rsp_addr),
    .rsp_data        (rsp_data),
    .rsp_err         (rsp_err),
    .rsp_last        (rsp_last),
    .rsp_ready       (rsp_ready),
    .edram_cmd_valid (edram_cmd_valid),
    .edram_cmd_write (edram_cmd_write),
    .edram_cmd_addr  (edram_cmd_addr),
    .edram_cmd_phase (edram_cmd_phase),
    .edram_wr_data   (edram_wr_data),
    .edram_rd_valid  (edram_rd_valid),
    .edram_rd_data   (edram_rd_data),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // control outputs under check
  localparam int OUTPUTS = 10;
  localparam int CORE_OUTPUTS = 8;

  string names [OUTPUTS] = '{"req_ready", "rsp_valid", "rsp_opcode", "rsp_last", "rsp_err",
                             "edram_cmd_valid", "edram_cmd_write", "edram_cmd_phase",
                             "ahb_hreadyout", "ahb_hresp"};

  int bad_cycles [OUTPUTS];
  real first_bad [OUTPUTS];
  int core_checks = 0;
  int fabric_checks = 0;
  int failures = 0;
  bit checking = 1'b0;

  // Sampled by the checks themselves, since an output that is unknown from time 0
  // never changes and so would never wake a combinational block.
  function automatic logic [OUTPUTS-1:0] unknown_outputs();
    return {$isunknown(ahb_hresp), $isunknown(ahb_hreadyout), $isunknown(edram_cmd_phase),
            $isunknown(edram_cmd_write), $isunknown(edram_cmd_valid), $isunknown(rsp_err),
            $isunknown(rsp_last), $isunknown(rsp_opcode), $isunknown(rsp_valid), $isunknown(req_ready)};
  endfunction

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      bad_cycles[i] = 0;
      first_bad[i] = 0.0;
    end
  end

  // Outputs are looked at half a period after the edge that drives them.
  always @(negedge clk) begin
    logic [OUTPUTS-1:0] unknown;
    if (checking) begin
      unknown = unknown_outputs();
      core_checks++;
      for (int i = 0; i < CORE_OUTPUTS; i++) begin
        if (unknown[i]) begin
          if (bad_cycles[i] == 0)
            first_bad[i] = $realtime;
          bad_cycles[i]++;
        end
      end
    end
  end

  always @(negedge hclk) begin
    logic [OUTPUTS-1:0] unknown;
    if (checking) begin
      unknown = unknown_outputs();
      fabric_checks++;
      for (int i = CORE_OUTPUTS; i < OUTPUTS; i++) begin
        if (unknown[i]) begin
          if (bad_cycles[i] == 0)
            first_bad[i] = $realtime;
          bad_cycles[i]++;
        end
      end
    end
  end

  // ring requests
  // READs carry no data, so req_data stays unknown throughout.
  bit req_taken;
  int reads_taken = 0;
  int response_beats = 0;

  always @(posedge clk) begin
    req_taken <= req_valid === 1'b1 && req_ready === 1'b1;
    if (req_valid === 1'b1 && req_ready === 1'b1)
      reads_taken++;
    if (rsp_valid === 1'b1 && rsp_ready === 1'b1)
      response_beats++;
  end

  task automatic send_read(input int number);
    @(negedge clk);
    req_valid = 1'b1;
    req_opcode = 2'd0;
    req_id = 8'(number);
    req_addr = {20'h00000, 4'(number), 8'h00, 8'h00};
    req_last = 1'b1;
    forever begin
      @(negedge clk);
      if (req_taken)
        break;
    end
    req_valid = 1'b0;
    req_opcode = 2'bx;
    req_id = 8'bx;
    req_addr = 40'bx;
    req_last = 1'bx;
  endtask

  // AHB read of one register
  // hwdata of a read is never looked at, so it stays unknown.
  task automatic ahb_read(input logic [11:0] address);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 12'bx;
    ahb_hwrite = 1'bx;
    ahb_hsize = 3'bx;
    for (int wait_cycles = 0; wait_cycles < 200; wait_cycles++) begin
      @(posedge hclk);
      if (ahb_hreadyout === 1'b1)
        break;
    end
  endtask

  initial begin
    // Every input but the clocks, resets and test controls starts unknown.
    req_valid = 1'bx;
    req_opcode = 2'bx;
    req_id = 8'bx;
    req_addr = 40'bx;
    req_data = 256'bx;
    req_last = 1'bx;
    rsp_ready = 1'bx;
    edram_rd_valid = 1'bx;
    edram_rd_data = 280'bx;
    ahb_hsel = 1'bx;
    ahb_haddr = 12'bx;
    ahb_htrans = 2'bx;
    ahb_hwrite = 1'bx;
    ahb_hsize = 3'bx;
    ahb_hwdata = 32'bx;
    scan_in = 16'bx;

    // handshake controls settle before the release
    repeat (RESET_CYCLES - 4) @(negedge clk);
    req_valid = 1'b0;
    rsp_ready = 1'b1;
    edram_rd_valid = 1'b0;
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    fabric_driven = 1'b1;

    // release both resets, hresetn just after an hclk edge
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    checking = 1'b1;

    fork
      begin
        // first requests after the init walk, and two register reads
        repeat (340) @(negedge clk);
        ahb_read(12'h000);
        ahb_read(12'h00c);
        for (int number = 0; number < READS; number++)
          send_read(number);
      end
    join_none
    repeat (CHECK_CYCLES) @(negedge clk);
    #(CLK_PERIOD / 4);
    disable fork;
    checking = 1'b0;

    for (int i = 0; i < OUTPUTS; i++) begin
      failures += bad_cycles[i];
      if (bad_cycles[i] == 0)
        $display("%-16s known in every checked cycle", names[i]);
      else
        $display("%-16s unknown in %0d checked cycles, first at %0.3f ns", names[i], bad_cycles[i], first_bad[i]);
    end
    $display("checked %0d clk cycles and %0d hclk cycles after reset", core_checks, fabric_checks);
    $display("READs taken %0d, response beats %0d", reads_taken, response_beats);

    if (core_checks < CHECK_CYCLES || failures != 0)
      $display("XPROP FAIL");
    else
      $display("XPROP PASS");
    $finish;
  end

endmodule
