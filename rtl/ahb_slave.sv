// AHB-Lite slave on hclk. Every good access is passed to the core register
// file by a four-phase handshake. The request level crosses to clk, the core
// performs the access and raises its acknowledge, and the access completes
// here when the acknowledge arrives. Bad sizes, misaligned addresses and any
// access while the core is not ready complete with the two-cycle ERROR.
module ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  input  logic        core_ready,
  output logic        transfer_request,
  output logic [9:0]  transfer_address,
  output logic        transfer_write,
  output logic [31:0] transfer_write_data,
  input  logic        transfer_acknowledge,
  input  logic [31:0] transfer_read_data
);

  typedef enum logic [1:0] {
    IDLE,
    DATA,
    WAIT,
    ERROR
  } phase_t;

  phase_t phase;
  logic   ready_synced;
  logic   acknowledge_synced;

  // Crossings from clk
  sync_bit ready_sync (
    .clk (hclk),
    .d   (core_ready),
    .q   (ready_synced)
  );

  sync_bit acknowledge_sync (
    .clk (hclk),
    .d   (transfer_acknowledge),
    .q   (acknowledge_synced)
  );

  // Address phase
  logic accept;
  logic malformed;

  assign accept = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign malformed = (ahb_hsize != 3'd2) || (ahb_haddr[1:0] != 2'd0);

  // The handshake is idle once the acknowledge of the last request has fallen.
  // hresetn may fall at any time. The transfer registers take the data phase
  // at one edge while loaded samples hresetn, and the request rises at the
  // next edge only if hresetn is still high. The gate of those registers is
  // then already shut by loaded, so hresetn reaches no enable of them, and a
  // request never carries data from a cycle with hresetn low.
  logic handshake_idle;
  logic loaded;
  logic raise;
  logic complete;

  assign handshake_idle = !transfer_request && !acknowledge_synced;

  always_ff @(posedge hclk) begin
    loaded <= hresetn && (phase == DATA) && ready_synced && handshake_idle && !loaded;
  end

  assign raise = hresetn && loaded && (phase == DATA) && ready_synced && handshake_idle;
  assign complete = (phase == WAIT) && ready_synced && acknowledge_synced;

  // Transfer phase and response
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          ahb_hresp <= 1'b0;
          if (accept && (malformed || !ready_synced)) begin
            phase <= ERROR;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (accept) begin
            phase <= DATA;
            ahb_hreadyout <= 1'b0;
          end
        end
        DATA: begin
          if (!ready_synced) begin
            phase <= ERROR;
            ahb_hresp <= 1'b1;
          end else if (raise) begin
            phase <= WAIT;
          end
        end
        WAIT: begin
          if (!ready_synced) begin
            phase <= ERROR;
            ahb_hresp <= 1'b1;
          end else if (complete) begin
            phase <= IDLE;
            ahb_hreadyout <= 1'b1;
          end
        end
        ERROR: begin
          phase <= IDLE;
          ahb_hreadyout <= 1'b1;
        end
        default: begin
          phase <= IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
        end
      endcase
    end
  end

  // The request is left to finish its handshake through a fabric reset, so
  // that the core never sees it withdrawn before its acknowledge. It is
  // dropped at once only while the core is not ready, because then the core
  // ignores it, and the init walk outlasts the crossing by far.
  always_ff @(posedge hclk) begin
    if (!ready_synced)
      transfer_request <= 1'b0;
    else if (acknowledge_synced)
      transfer_request <= 1'b0;
    else if (raise)
      transfer_request <= 1'b1;
  end

  // Address phase, kept until the request can be raised
  logic       address_clock;
  logic [9:0] access_address;
  logic       access_write;

  clock_gate address_gate (
    .clk         (hclk),
    .enable      (phase == IDLE && accept),
    .test_enable (scan_en),
    .gated_clk   (address_clock)
  );

  always_ff @(posedge address_clock) begin
    access_address <= ahb_haddr[11:2];
    access_write <= ahb_hwrite;
  end

  // Transfer held for the core. It follows the access while the handshake is
  // idle and freezes at the edge that sets loaded, so a request always carries
  // the access of its own data phase. It never changes while a request, even
  // one left over from a fabric reset, may still be read by the core. Write
  // data is stable for the whole data phase.
  logic transfer_clock;

  clock_gate transfer_gate (
    .clk         (hclk),
    .enable      (handshake_idle && !loaded),
    .test_enable (scan_en),
    .gated_clk   (transfer_clock)
  );

  always_ff @(posedge transfer_clock) begin
    transfer_address <= access_address;
    transfer_write <= access_write;
    transfer_write_data <= ahb_hwdata;
  end

  // Read data, held by the core while its acknowledge is up
  logic read_data_clock;

  clock_gate read_data_gate (
    .clk         (hclk),
    .enable      (complete && !access_write),
    .test_enable (scan_en),
    .gated_clk   (read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    ahb_hrdata <= transfer_read_data;
  end

endmodule
