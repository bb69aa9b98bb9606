include = ["signoff/bauska.limits.toml", "signoff/bauska-$variant.goals.toml", "signoff/bauska-bounds.goals.toml"]
name = "bauska-$variant"
design = "$design"
# The final's gate-level +test=read_response simulates about 1 ms and needs about
# 21 minutes, over the 20 that one time-out allows.
patience = 2

[vars]
# the final revision: -D variant=final -D design=design-final.json
variant = "base"
design = "design.json"
# the routed stage that sign-off reads: the ECO's database, or 6_final where no ECO ran
stage = "7_eco"

[files]
synth = "build/flow/results/asap7/bauska/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/bauska/$variant/$stage.odb"
gds = "build/flow/results/asap7/bauska/$variant/$stage.gds"

# own models: the kit's fakeram models OR each write into the old word, or are empty stubs
[[macro]]
name = "fakeram_256x128"
model = ["sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sram/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sram/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sram/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/bauska.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bauska.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
reason = "scan chains are stitched after placement; in functional mode scan_en and test_mode are 0"

# ports that the specification gives no budget: the fabric reset is timed as an AHB input
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.1]

# scan ports are static in functional mode, and shift at 100 MHz
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# every port is driven by a mid-size buffer and sees a short route to its neighbour
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The floorplan check must catch a tag macro mirrored in the placed database.
[[fault]]
name = "flipped_tag_macro"
build = "openroad -no_init -exit flow/flip_macro.tcl"
command = "openroad -no_init -exit flow/check_floorplan.tcl"
says = "FAIL macros"
needs = ["build/flow/results/asap7/bauska/base/3_place.odb"]

# ports that the interface leaves unused
[[allow]]
what = "constant_output"
names = ["rsp_addr[0]", "rsp_addr[1]", "rsp_addr[2]", "rsp_addr[3]", "rsp_addr[4]", "rsp_addr[5]", "rsp_addr[6]", "rsp_addr[7]"]
reason = "responses carry whole-line addresses: the byte offset (bits 5:0) and the slice bits (7:6) are driven as zero"

[[allow]]
what = "unread_input"
names = ["req_addr[0]", "req_addr[1]", "req_addr[2]", "req_addr[3]", "req_addr[4]", "req_addr[5]", "req_addr[6]", "req_addr[7]"]
reason = "every request is a whole line, and the ring has already routed on the slice bits"

[[allow]]
what = "unread_input"
names = ["edram_rd_data[256]", "edram_rd_data[268]", "edram_rd_data[279]"]
reason = "spare eDRAM columns, written as zero and not decoded"

[[allow]]
what = "constant_output"
names = ["edram_wr_data[256]", "edram_wr_data[268]", "edram_wr_data[279]"]
reason = "the same spare eDRAM columns, spare in both beats, written as zero; line error injection covers codeword positions 0 to 552 only, so nothing drives them"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[31]"]
reason = "the slave tells only active (NONSEQ, SEQ) from idle transfers, and no register has a bit 31"

# core and fabric clock domains
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["core_reset.reset_sync_stage0"]
modes = ["func"]
reason = "asynchronous to clk at both edges; assertion and release both pass the two-flop reset synchronizer, which has no asynchronous clear"

# AHB-Lite lets hresetn fall at any time; its release is synchronous and timed as an AHB input
[[crossing]]
scheme = "other"
from = ["hresetn"]
modes = ["func"]
reason = "assertion at any time reaches only the slave's phase, response, loaded and request flops; the transfer registers take the data phase at the edge that sets loaded, behind a clock gate enabled from flops alone, and the request rises one edge later only with hresetn still high, so a request never carries data of a cycle with hresetn low and never disagrees with its transfer registers however the flops resolve the assertion (specification, Clocks, resets and modes)"

[[crossing]]
scheme = "synchroniser"
from = ["init_done", "registers.fabric.transfer_request", "registers.registers.transfer_acknowledge"]
reason = "level flags of the four-phase handshake and the init-done status, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["registers.fabric.transfer_write", "registers.fabric.transfer_write_data", "registers.fabric.transfer_address"]
to = ["registers.registers.command_write", "registers.registers.command_data", "registers.registers.command_address"]
reason = "held by the fabric while the request is raised; the core takes them under a clock gate enabled from the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["registers.registers.transfer_read_data"]
to = ["registers.fabric.ahb_hrdata"]
reason = "held by the core from the acknowledge until the request falls; the fabric takes it under a clock gate enabled from the synchronized acknowledge"
