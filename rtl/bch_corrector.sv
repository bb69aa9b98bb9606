// Wrong positions of one codeword from its syndrome.
// The solver finds the error locator and the Chien search its roots. The line is
// uncorrectable when fewer roots than the locator degree lie in positions 0 to 552,
// or when the parity of the degree differs from the overall parity bit, so five
// errors are always caught. A degree above four needs no test of its own, because
// the search finds at most four roots.
module bch_corrector
  import bauska_pkg::*;
  import bch_pkg::*;
#(
  parameter int CHIEN_POSITIONS = 32
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  start_valid,
  output logic                  start_ready,
  input  logic [CHECK_BITS-1:0] syndrome,
  output logic                  result_valid,
  input  logic                  result_ready,
  output logic                  result_uncorrectable,
  output logic [2:0]            result_count,
  output logic [3:0][9:0]       result_position,
  output logic [3:0]            result_position_valid
);

  logic accept;
  logic busy;
  logic parity;
  logic solved;
  logic [4:0][9:0] locator;
  logic [2:0] degree;
  logic searched;
  logic [2:0] root_count;
  logic [3:0][9:0] root_position;
  logic uncorrectable;

  assign start_ready = !busy;
  assign accept = start_valid && start_ready;

  bch_solver solver (
    .clk(clk),
    .reset(reset),
    .start(accept),
    .syndrome(syndrome[39:0]),
    .done(solved),
    .locator(locator),
    .degree(degree)
  );

  chien_search #(
    .CHIEN_POSITIONS(CHIEN_POSITIONS)
  ) search (
    .clk(clk),
    .reset(reset),
    .start(solved),
    .locator(locator),
    .done(searched),
    .root_count(root_count),
    .root_position(root_position)
  );

  // verdict
  assign uncorrectable = root_count != degree || degree[0] != parity;

  always_ff @(posedge clk) begin
    if (accept)
      parity <= syndrome[CHECK_BITS-1];
    if (searched)
      result_position <= root_position;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      result_valid <= 1'b0;
      result_uncorrectable <= 1'b0;
      result_count <= '0;
      result_position_valid <= '0;
    end else begin
      if (accept)
        busy <= 1'b1;
      if (searched) begin
        result_valid <= 1'b1;
        result_uncorrectable <= uncorrectable;
        result_count <= uncorrectable ? 3'd0 : root_count;
        for (int j = 0; j < 4; j++)
          result_position_valid[j] <= !uncorrectable && root_count > 3'(j);
      end
      if (result_valid && result_ready) begin
        result_valid <= 1'b0;
        busy <= 1'b0;
      end
    end
  end

endmodule
