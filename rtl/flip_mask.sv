// Bits of one beat to flip for up to four codeword positions
module flip_mask (
  input  logic            beat,
  input  logic [3:0]      position_valid,
  input  logic [3:0][9:0] position,
  output logic [255:0]    data_flip,
  output logic [23:0]     slot_flip
);

  // Position p >= 41 is data bit p - 41 of the line. Check bit k sits in
  // slot k of beat 0 when k < 21, and in slot k - 21 of beat 1 otherwise.
  logic [3:0][255:0] data_one;
  logic [3:0][23:0]  slot_one;

  for (genvar k = 0; k < 4; k++) begin : positions
    logic [9:0] value;
    logic [9:0] offset;
    logic [9:0] check_slot;
    logic       data_hit;
    logic       check_hit;

    assign value = position[k];
    assign offset = value - 10'd41;
    assign check_slot = beat ? value - 10'd21 : value;
    assign data_hit = position_valid[k] && (value >= 10'd41) && (offset[8] == beat);
    assign check_hit = position_valid[k] && (value < 10'd41) && ((value >= 10'd21) == beat);

    for (genvar i = 0; i < 256; i++) begin : data_bits
      assign data_one[k][i] = data_hit && (offset[7:0] == 8'(i));
    end

    for (genvar s = 0; s < 24; s++) begin : slots
      assign slot_one[k][s] = check_hit && (check_slot == 10'(s));
    end
  end

  assign data_flip = data_one[0] | data_one[1] | data_one[2] | data_one[3];
  assign slot_flip = slot_one[0] | slot_one[1] | slot_one[2] | slot_one[3];

endmodule
