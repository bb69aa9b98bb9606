// AHB-Lite slave and core register file, joined by their clock-domain handshake
module ahb_bridge #(
  parameter bit FINAL_REVISION = 1'b0
) (
  input  logic            hclk,
  input  logic            hresetn,
  input  logic            ahb_hsel,
  input  logic [11:0]     ahb_haddr,
  input  logic [1:0]      ahb_htrans,
  input  logic            ahb_hwrite,
  input  logic [2:0]      ahb_hsize,
  input  logic [31:0]     ahb_hwdata,
  input  logic            ahb_hready,
  output logic [31:0]     ahb_hrdata,
  output logic            ahb_hreadyout,
  output logic            ahb_hresp,

  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            core_ready,

  output logic            scrub_enable,
  output logic            scrub_engine_enable,
  output logic [15:0]     scrub_rate,
  output logic            tag_inject_armed,
  output logic [30:0]     tag_inject_mask,
  input  logic            tag_inject_done,
  output logic            line_inject_armed,
  output logic [3:0]      line_inject_enable,
  output logic [3:0][9:0] line_inject_position,
  output logic            line_inject_update,
  input  logic            line_inject_done,
  input  logic            count_corrected_line,
  input  logic [2:0]      count_corrected_bits,
  input  logic            count_uncorrectable_line,
  input  logic [12:0]     uncorrectable_index,
  input  logic            count_tag_correction,
  input  logic            count_tag_uncorrectable,
  input  logic            init_done
);

  logic        transfer_request;
  logic [9:0]  transfer_address;
  logic        transfer_write;
  logic [31:0] transfer_write_data;
  logic        transfer_acknowledge;
  logic [31:0] transfer_read_data;

  ahb_slave fabric (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .scan_en              (scan_en),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .core_ready           (core_ready),
    .transfer_request     (transfer_request),
    .transfer_address     (transfer_address),
    .transfer_write       (transfer_write),
    .transfer_write_data  (transfer_write_data),
    .transfer_acknowledge (transfer_acknowledge),
    .transfer_read_data   (transfer_read_data)
  );

  core_registers #(
    .FINAL_REVISION (FINAL_REVISION)
  ) registers (
    .clk                      (clk),
    .reset                    (reset),
    .scan_en                  (scan_en),
    .core_ready               (core_ready),
    .transfer_request         (transfer_request),
    .transfer_address         (transfer_address),
    .transfer_write           (transfer_write),
    .transfer_write_data      (transfer_write_data),
    .transfer_acknowledge     (transfer_acknowledge),
    .transfer_read_data       (transfer_read_data),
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

endmodule
