include = "signoff/bauska.limits.toml"
name = "bauska-$variant"
design = "design.json"

[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/bauska/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/bauska/$variant/6_final.odb"
gds = "build/flow/results/asap7/bauska/$variant/6_final.gds"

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
