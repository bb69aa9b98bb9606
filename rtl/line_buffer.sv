// Fill and writeback buffer: one 64x256 macro of 32 line slots, two words a
// slot, and the owner of its single port in each cycle. Landing eDRAM beats
// own the port outright, because the eDRAM cannot be held. The other users
// wait for a cycle that nothing above them wants, and a correction patches
// its slot in place by a read and a write of each word.
module line_buffer (
  input  logic            clk,
  input  logic            reset,

  // landing beats of an eDRAM read, into return slot land_slot
  input  logic            line_present,
  input  logic            land_valid,
  input  logic [3:0]      land_slot,
  input  logic            land_beat,
  input  logic [255:0]    land_data,

  // response read-out of both words of a slot, second word in the next cycle
  input  logic            readout_start,
  input  logic [4:0]      readout_slot,
  output logic            readout_blocked,
  input  logic            output_hold,

  // line register copied into a fill slot
  input  logic            copy_request,
  input  logic [3:0]      copy_slot,
  input  logic            copy_beat,
  input  logic [255:0]    copy_data,
  output logic            copy_grant,

  // slot read into the line register
  input  logic            load_request,
  input  logic [4:0]      load_slot,
  input  logic            load_beat,
  output logic            load_grant,

  // correction patched into a return slot
  input  logic            patch_request,
  input  logic [3:0]      patch_slot,
  input  logic [3:0]      patch_position_valid,
  input  logic [3:0][9:0] patch_position,
  output logic            patch_done,

  output logic [255:0]    read_data
);

  // Patch sequence: read word 0, write it, read word 1, write it
  logic       patch_active;
  logic [1:0] patch_step;
  logic       patch_high;
  logic       patch_start;
  logic       patch_grant;

  assign patch_high = patch_active && (patch_step != 2'd0);

  // Second word of a read-out
  logic       readout_second;
  logic [4:0] readout_second_slot;

  assign readout_blocked = readout_second || patch_active;

  // Port owner. Other writers keep off the port whenever a beat is in the
  // last return stage, landing or not, so that the write data multiplexer
  // is steered by flops alone and not by the late bypass decision.
  logic readout_grant;
  logic patch_write;

  assign patch_write = patch_step[0];
  assign readout_grant = readout_start && !land_valid && !readout_second && !patch_high;
  assign copy_grant = copy_request && !line_present && !readout_second && !patch_high && !readout_start;
  assign load_grant = load_request && !land_valid && !readout_second && !patch_high && !readout_start && !copy_request && !output_hold;
  assign patch_start = patch_request && !patch_active;
  assign patch_grant = patch_active && !land_valid && !(patch_write && line_present) && !readout_second && !output_hold && (patch_high || (!readout_start && !copy_request && !load_request));

  // Patch positions, registered a cycle ahead for the beat of the coming
  // write. The step before each write works on the same word, so the beat
  // is already right, and the write data then decodes from flops.
  logic [3:0]      flip_hit;
  logic [3:0][7:0] flip_bit;
  logic [255:0]    data_flip;

  for (genvar k = 0; k < 4; k++) begin : flip_positions
    logic [9:0] offset;

    assign offset = patch_position[k] - 10'd41;

    always_ff @(posedge clk) begin
      flip_hit[k] <= patch_position_valid[k] && (patch_position[k] >= 10'd41) && (offset[8] == patch_step[1]);
      flip_bit[k] <= offset[7:0];
    end
  end

  always_comb begin
    for (int i = 0; i < 256; i++) begin
      data_flip[i] = 1'b0;
      for (int k = 0; k < 4; k++)
        data_flip[i] = data_flip[i] || (flip_hit[k] && (flip_bit[k] == 8'(i)));
    end
  end

  // Port
  logic         enable;
  logic         write;
  logic [5:0]   address;
  logic [255:0] write_data;

  always_comb begin
    if (line_present)
      write_data = land_data;
    else if (patch_high)
      write_data = read_data ^ data_flip;
    else
      write_data = copy_data;
  end

  always_comb begin
    enable = 1'b1;
    write = 1'b0;
    address = {readout_slot, 1'b0};
    if (land_valid) begin
      write = 1'b1;
      address = {1'b1, land_slot, land_beat};
    end else if (readout_second) begin
      address = {readout_second_slot, 1'b1};
    end else if (patch_grant) begin
      write = patch_write;
      address = {1'b1, patch_slot, patch_step[1]};
    end else if (readout_grant) begin
      address = {readout_slot, 1'b0};
    end else if (copy_grant) begin
      write = 1'b1;
      address = {1'b0, copy_slot, copy_beat};
    end else if (load_grant) begin
      address = {load_slot, load_beat};
    end else begin
      enable = 1'b0;
    end
  end

  buffer_ram macro (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // Sequencing
  always_ff @(posedge clk) begin
    if (reset) begin
      readout_second <= 1'b0;
      patch_active <= 1'b0;
      patch_step <= 2'd0;
    end else begin
      readout_second <= readout_grant;
      if (patch_start)
        patch_active <= 1'b1;
      if (patch_grant) begin
        patch_step <= patch_step + 2'd1;
        if (patch_step == 2'd3)
          patch_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (readout_grant)
      readout_second_slot <= readout_slot;
  end

  assign patch_done = patch_grant && (patch_step == 2'd3);

endmodule
