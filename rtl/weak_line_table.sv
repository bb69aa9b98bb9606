// FIFO of up to 64 weak lines in the weak_ram macro. The oldest entry is read
// into a head register, from which the scrub walker takes it for a revisit.
// Inserts are staged for a cycle and win the single port over head reads.
// The core reset empties the table through its pointers, so the macro itself
// is never cleared.
module weak_line_table (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // entry: [12:0] line index, [15:13] last error count, [19:16] revisits
  input  logic        insert_valid,
  input  logic        insert_return,
  input  logic [19:0] insert_entry,
  input  logic        reserved,

  input  logic        remove,
  output logic        head_valid,
  output logic [19:0] head_entry
);

  localparam int ENTRIES = 64;

  logic [6:0] stored;
  logic [5:0] head_pointer;
  logic [5:0] tail_pointer;
  logic       insert_pending;
  logic       reading;

  // An entry out on revisit keeps its place, so a new weak line needs room
  // for both. A returning entry always finds its own place.
  logic accept;

  assign accept = insert_valid && (insert_return || (stored + 7'(reserved) < 7'(ENTRIES)));

  // Port use, staged insert before head read
  logic read_head;
  logic ram_enable;

  assign read_head = !insert_pending && !head_valid && !reading && (stored != 0);
  assign ram_enable = !reset && (insert_pending || read_head);

  logic [19:0] insert_data;
  logic [27:0] read_data;

  weak_ram ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (insert_pending),
    .address    (insert_pending ? tail_pointer : head_pointer),
    .write_data ({8'd0, insert_data}),
    .read_data  (read_data)
  );

  // Staged insert
  logic insert_clock;

  clock_gate insert_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (insert_clock)
  );

  always_ff @(posedge insert_clock) begin
    insert_data <= insert_entry;
  end

  // Occupancy and flags
  always_ff @(posedge clk) begin
    if (reset) begin
      insert_pending <= 1'b0;
      reading <= 1'b0;
      head_valid <= 1'b0;
      stored <= '0;
    end else begin
      insert_pending <= accept;
      reading <= read_head;
      if (remove)
        head_valid <= 1'b0;
      else if (reading)
        head_valid <= 1'b1;
      stored <= stored + 7'(accept) - 7'(remove);
    end
  end

  // Pointers
  logic tail_clock;
  logic head_pointer_clock;

  clock_gate tail_gate (
    .clk         (clk),
    .enable      (reset || insert_pending),
    .test_enable (scan_en),
    .gated_clk   (tail_clock)
  );

  always_ff @(posedge tail_clock) begin
    if (reset)
      tail_pointer <= '0;
    else
      tail_pointer <= tail_pointer + 6'd1;
  end

  clock_gate head_pointer_gate (
    .clk         (clk),
    .enable      (reset || remove),
    .test_enable (scan_en),
    .gated_clk   (head_pointer_clock)
  );

  always_ff @(posedge head_pointer_clock) begin
    if (reset)
      head_pointer <= '0;
    else
      head_pointer <= head_pointer + 6'd1;
  end

  // Head entry, taken from the macro output one cycle after its read
  logic head_clock;

  clock_gate head_gate (
    .clk         (clk),
    .enable      (reading),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_entry <= read_data[19:0];
  end

endmodule
