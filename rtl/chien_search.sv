// Roots of the error locator among codeword positions 0 to 552.
// Each cycle tests CHIEN_POSITIONS positions p by summing locator term k times
// alpha^(-k p), and registers the block's root flags. A read-out register then
// gives up the lowest root of a block each cycle. The search waits only while that
// register holds two roots or more, which a registered flag tells, so a nonzero
// locator of degree four costs at most three cycles of waiting.
module chien_search
  import bauska_pkg::*;
  import bch_pkg::*;
#(
  parameter int CHIEN_POSITIONS = 32
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            start,
  input  logic [4:0][9:0] locator,
  output logic            done,
  output logic [2:0]      root_count,
  output logic [3:0][9:0] root_position
);

  localparam int BLOCKS = (CODE_BITS + CHIEN_POSITIONS - 1) / CHIEN_POSITIONS;
  localparam int LAST_BASE = (BLOCKS - 1) * CHIEN_POSITIONS;
  localparam int LAST_WIDTH = CODE_BITS - LAST_BASE;
  localparam int OFFSET_BITS = $clog2(CHIEN_POSITIONS);

  // Row b of offset q marks the term bits whose product with alpha^(-k q) has term b.
  function automatic logic [499:0] evaluation_rows(int offset);
    logic [499:0] rows;
    element_t column;
    for (int k = 0; k < 5; k++) begin
      column = alpha_power(-k * offset);
      for (int i = 0; i < 10; i++) begin
        for (int b = 0; b < 10; b++)
          rows[50*b + 10*k + i] = column[b];
        column = times_alpha(column);
      end
    end
    return rows;
  endfunction

  localparam int WIDTH = 1 << OFFSET_BITS;

  // Lowest set flag, by a tree in which each node keeps its lower half's index
  // when that half has a flag.
  function automatic logic [OFFSET_BITS-1:0] lowest_index(logic [CHIEN_POSITIONS-1:0] flags);
    logic [WIDTH-1:0] any;
    logic [WIDTH*OFFSET_BITS-1:0] index;
    any = WIDTH'(flags);
    index = '0;
    for (int level = 0; level < OFFSET_BITS; level++) begin
      for (int n = 0; n < (WIDTH >> (level + 1)); n++) begin
        if (!any[2*n])
          index[OFFSET_BITS*n +: OFFSET_BITS] = index[OFFSET_BITS*(2*n + 1) +: OFFSET_BITS] | OFFSET_BITS'(1 << level);
        else
          index[OFFSET_BITS*n +: OFFSET_BITS] = index[OFFSET_BITS*(2*n) +: OFFSET_BITS];
        any[n] = any[2*n] | any[2*n + 1];
      end
    end
    return index[OFFSET_BITS-1:0];
  endfunction

  // Whether at least count flags are set (count 2 or 3), by a reduction tree.
  function automatic logic at_least(logic [CHIEN_POSITIONS-1:0] flags, int count);
    logic [WIDTH-1:0] one;
    logic [WIDTH-1:0] two;
    logic [WIDTH-1:0] three;
    one = WIDTH'(flags);
    two = '0;
    three = '0;
    for (int level = 0; level < OFFSET_BITS; level++) begin
      for (int n = 0; n < (WIDTH >> (level + 1)); n++) begin
        three[n] = three[2*n] | three[2*n + 1] | (two[2*n] & one[2*n + 1]) | (one[2*n] & two[2*n + 1]);
        two[n] = two[2*n] | two[2*n + 1] | (one[2*n] & one[2*n + 1]);
        one[n] = one[2*n] | one[2*n + 1];
      end
    end
    return (count == 3) ? three[0] : two[0];
  endfunction

  element_t [4:0] term;
  element_t [4:1] next_term;
  logic [9:0] base;
  logic last_block;
  logic [CHIEN_POSITIONS-1:0] roots;
  logic [CHIEN_POSITIONS-1:0] candidate;
  logic [9:0] candidate_base;
  logic candidate_valid;
  logic [CHIEN_POSITIONS-1:0] found;
  logic [9:0] found_base;
  logic found_multiple;
  logic [CHIEN_POSITIONS-1:0] remaining;
  logic [OFFSET_BITS-1:0] lowest_offset;
  logic candidate_multiple;
  logic found_beyond_two;
  logic searching;
  logic busy;
  logic advance;
  logic take;
  logic [3:0][9:0] slot_base;
  logic [3:0][OFFSET_BITS-1:0] slot_offset;

  // evaluation
  assign last_block = base == 10'(LAST_BASE);

  for (genvar q = 0; q < CHIEN_POSITIONS; q++) begin : position
    localparam logic [499:0] ROWS = evaluation_rows(q);

    logic [9:0] value;

    always_comb begin
      for (int b = 0; b < 10; b++)
        value[b] = ^(term & ROWS[50*b +: 50]);
    end

    if (q < LAST_WIDTH) begin : in_code
      assign roots[q] = value == '0;
    end else begin : past_code
      assign roots[q] = value == '0 && !last_block;
    end
  end

  // next block: term k times alpha^(-k P)
  for (genvar k = 1; k < 5; k++) begin : step
    gf_constant_multiply #(
      .EXPONENT(-k * CHIEN_POSITIONS)
    ) advance_term (
      .value(term[k]),
      .product(next_term[k])
    );
  end

  // read-out of the lowest root
  assign lowest_offset = lowest_index(found);
  assign candidate_multiple = at_least(candidate, 2);
  assign found_beyond_two = at_least(found, 3);

  for (genvar q = 0; q < CHIEN_POSITIONS; q++) begin : clear
    assign remaining[q] = found[q] && lowest_offset != OFFSET_BITS'(q);
  end

  for (genvar j = 0; j < 4; j++) begin : slot
    assign root_position[j] = slot_base[j] + 10'(slot_offset[j]);
  end

  // The read-out register takes the next block once it holds one root or none.
  assign take = candidate_valid && !found_multiple;
  assign advance = searching && !(candidate_valid && found_multiple);

  // datapath
  always_ff @(posedge clk) begin
    if (start) begin
      term <= locator;
      base <= '0;
    end else if (advance) begin
      term[4:1] <= next_term;
      base <= base + 10'(CHIEN_POSITIONS);
      candidate <= roots;
      candidate_base <= base;
    end

    if (take)
      found_base <= candidate_base;

    if (found != '0) begin
      slot_base[root_count[1:0]] <= found_base;
      slot_offset[root_count[1:0]] <= lowest_offset;
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (reset) begin
      searching <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      candidate_valid <= 1'b0;
      found <= '0;
      found_multiple <= 1'b0;
      root_count <= '0;
    end else begin
      done <= busy && !searching && !candidate_valid && !found_multiple;
      if (start) begin
        searching <= 1'b1;
        busy <= 1'b1;
        candidate_valid <= 1'b0;
        found <= '0;
        found_multiple <= 1'b0;
        root_count <= '0;
      end else begin
        if (advance) begin
          candidate_valid <= 1'b1;
          if (last_block)
            searching <= 1'b0;
        end else if (take) begin
          candidate_valid <= 1'b0;
        end

        if (take) begin
          found <= candidate;
          found_multiple <= candidate_multiple;
        end else begin
          found <= remaining;
          found_multiple <= found_beyond_two;
        end

        if (found != '0)
          root_count <= root_count + 3'd1;
        if (!searching && !candidate_valid && !found_multiple)
          busy <= 1'b0;
      end
    end
  end

endmodule
