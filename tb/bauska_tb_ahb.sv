// AHB-Lite master of the testbench, one transfer at a time
module bauska_tb_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  // transfer results
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABANDONED = 2;

  int wait_limit;
  int reset_edges;
  int error_count;
  string first_error;

  // high from the falling edge before the edge that completes a transfer
  logic completing;

  function automatic void fail(string text);
    $display("ERROR AHB: %s", text);
    if (error_count == 0)
      first_error = text;
    error_count++;
  endfunction

  function automatic void clear();
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    wait_limit = 400;
    completing = 1'b0;
    error_count = 0;
    first_error = "";
    reset_edges = 0;
  endfunction

  always @(posedge hclk)
    reset_edges <= hresetn ? 0 : reset_edges + 1;

  // edges at which the last address phase was sampled and the last
  // transfer completed, whoever drove them
  realtime address_time;
  realtime complete_time;
  logic data_phase;

  initial begin
    address_time = 0.0;
    complete_time = 0.0;
    data_phase = 1'b0;
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      data_phase = 1'b0;
    end else if (hreadyout) begin
      if (data_phase)
        complete_time = $realtime;
      data_phase = hsel && htrans[1];
      if (data_phase)
        address_time = $realtime;
    end
  end

  // While hresetn is low the slave must show an idle, OKAY bus.
  always @(negedge hclk) begin
    if (!hresetn && reset_edges >= 1 && (!hreadyout || hresp))
      fail($sformatf("hreadyout %0d hresp %0d while hresetn is low", hreadyout, hresp));
  end

  // Outputs are driven and inputs observed at the falling edge, so what is
  // observed is what the next rising edge samples.
  task automatic access(input logic write, input logic [11:0] address, input logic [2:0] size,
                        input logic [31:0] data, input logic immediate,
                        output logic [31:0] read_data, output int result);
    int waited;
    logic error_seen;
    read_data = '0;
    result = OKAY;

    // address phase, at once when the caller is already at a falling edge
    if (!immediate)
      @(negedge hclk);
    while (!hreadyout && hresetn)
      @(negedge hclk);
    if (!hresetn) begin
      result = ABANDONED;
      return;
    end
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;

    // data phase
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write ? data : 32'h0;
    waited = 0;
    error_seen = 1'b0;
    while (hresetn && !hreadyout) begin
      if (hresp)
        error_seen = 1'b1;
      waited++;
      if (waited > wait_limit) begin
        fail($sformatf("transfer to 0x%03h waits more than %0d hclk cycles", address, wait_limit));
        break;
      end
      @(negedge hclk);
    end
    if (!hresetn) begin
      result = ABANDONED;
    end else begin
      completing = 1'b1;
      read_data = hrdata;
      if (hresp) begin
        result = ERROR;
        if (!error_seen)
          fail($sformatf("ERROR response to 0x%03h without its first cycle (hreadyout low, hresp high)", address));
      end else if (error_seen) begin
        fail($sformatf("transfer to 0x%03h showed hresp high while waiting but ended OKAY", address));
      end
    end
    @(negedge hclk);
    completing = 1'b0;
    hwdata = '0;
  endtask

  // A read and a write back to back. The write's address phase is driven in
  // the read's last data-phase cycle, so the edge that ends the read samples
  // it. Returns at that falling edge, with the write data already on HWDATA,
  // which the read ignores.
  task automatic read_then_write(input logic [11:0] read_address, input logic [11:0] write_address,
                                 input logic [31:0] data, output logic [31:0] read_data, output int result);
    int waited;
    logic error_seen;
    read_data = '0;
    result = OKAY;

    @(negedge hclk);
    while (!hreadyout && hresetn)
      @(negedge hclk);
    if (!hresetn) begin
      result = ABANDONED;
      return;
    end
    hsel = 1'b1;
    haddr = read_address;
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize = 3'd2;

    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    waited = 0;
    error_seen = 1'b0;
    while (hresetn && !hreadyout) begin
      if (hresp)
        error_seen = 1'b1;
      waited++;
      if (waited > wait_limit) begin
        fail($sformatf("read of 0x%03h waits more than %0d hclk cycles", read_address, wait_limit));
        break;
      end
      @(negedge hclk);
    end
    if (!hresetn) begin
      result = ABANDONED;
      return;
    end
    read_data = hrdata;
    if (error_seen || hresp) begin
      result = ERROR;
      return;
    end

    hsel = 1'b1;
    haddr = write_address;
    htrans = 2'b10;
    hwrite = 1'b1;
    hwdata = data;
  endtask

  // the master's side of a data phase: no further transfer
  function automatic void data_phase_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
  endfunction

  // Bus while hresetn is low: an idle transfer, as AHB-Lite asks, with
  // whatever address, direction and data the caller gives.
  function automatic void reset_bus(logic select, logic [11:0] address, logic write, logic [31:0] data);
    hsel = select;
    haddr = address;
    htrans = 2'b00;
    hwrite = write;
    hwdata = data;
  endfunction

  // rest of a write's data phase, with the hclk cycles that it waited
  task automatic finish_write(output int waited, output int result);
    logic error_seen;
    waited = 0;
    result = OKAY;
    error_seen = 1'b0;
    @(negedge hclk);
    data_phase_idle();
    while (hresetn && !hreadyout) begin
      if (hresp)
        error_seen = 1'b1;
      waited++;
      if (waited > wait_limit) begin
        fail($sformatf("write waits more than %0d hclk cycles", wait_limit));
        break;
      end
      @(negedge hclk);
    end
    if (!hresetn)
      result = ABANDONED;
    else if (error_seen || hresp)
      result = ERROR;
    @(negedge hclk);
    hwdata = '0;
  endtask

endmodule
