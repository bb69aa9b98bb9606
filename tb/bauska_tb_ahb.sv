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

endmodule
