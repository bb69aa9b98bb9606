# Bauska-LLC constraints, in ps and fF

# SIGNOFF_MODE is func or shift at sign-off. The flow sets neither, so it times
# functional periods with scan_en and test_mode free and repairs hold on shift paths too.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# modes
if {$mode eq "func"} {
  # The scan enable is held low in functional mode.
  set_case_analysis 0 [get_ports scan_en]
  # Test mode is off in functional mode, so the reset synchronizer acts.
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Every scan flop takes its scan input while the chains shift.
  set_case_analysis 1 [get_ports scan_en]
  # Test mode holds the core reset inactive while the chains shift.
  set_case_analysis 1 [get_ports test_mode]
}

# clocks
if {$mode eq "shift"} {
  set clk_period 10000
  set hclk_period 10000
} else {
  set clk_period 938
  set hclk_period 2500
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup [expr {0.03 * $clk_period}] [get_clocks clk]
set_clock_uncertainty -setup [expr {0.03 * $hclk_period}] [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# derates
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# The RAMs have a typical view only, so they carry 10% instead of 5%.
set rams [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram7_64x28 */fakeram7_64x256}]
set_timing_derate -cell_delay -early 0.90 $rams
set_timing_derate -cell_delay -late 1.10 $rams

# drivers and loads
# Every neighbour is a register or a short repeater in the ring stop, the eDRAM
# periphery or the fabric, so inputs, the clocks among them, see a BUFx4 and outputs
# 4 fF (about three flop inputs and the wire across the abutment).
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# ring stop and eDRAM ports
set outside [at_mean_arrival clk]

set ring_inputs [get_ports {req_valid req_opcode* req_id* req_addr* req_data* req_last rsp_ready}]
set_input_delay {*}$outside -max 375 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs

set ring_outputs [get_ports {req_ready rsp_valid rsp_opcode* rsp_id* rsp_addr* rsp_data* rsp_err rsp_last}]
set_output_delay {*}$outside -max 375 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

set edram_inputs [get_ports {edram_rd_valid edram_rd_data*}]
set_input_delay {*}$outside -max 470 $edram_inputs
set_input_delay {*}$outside -min 0 $edram_inputs

set edram_outputs [get_ports {edram_cmd_* edram_wr_data*}]
set_output_delay {*}$outside -max 420 $edram_outputs
set_output_delay {*}$outside -min 0 $edram_outputs

# AHB ports
# hresetn is released synchronously to hclk, so its release is timed as an AHB input.
# Its assertion may come at any time; the sign-off configuration gives its crossing reason.
set fabric [at_mean_arrival hclk]

set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set_input_delay {*}$fabric -max 1100 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs

set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric -max 1100 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# test ports
# Chains 0 to 14 shift on clk and chain 15 on hclk. The tester has a fifth of the 10 ns
# shift period each way, and outside shift the ring's budget holds. scan_en and
# test_mode are held by case analysis at sign-off. In the flow they are timed as ring
# inputs, so their trees are built for the functional clock.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set scan_budget [expr {$mode eq "shift" ? 2000 : 375}]

set_input_delay {*}$outside -max $scan_budget $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max $scan_budget $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out

set_input_delay {*}$fabric -max $scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -max $scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[15]}]

# The flow leaves scan_en and test_mode free so that hold repair sees the shift paths
# through the SI pins. Both pins change only for shift, where the period is 10 ns and
# the tester takes 2 ns of it, so their paths get the other 8 ns rather than a core
# cycle, which the 8-level scan enable tree does not fit. Sign-off holds both by case
# analysis in each mode, and the tree is sized for slew when the chains are stitched.
if {$mode eq "flow"} {
  set_input_delay -clock clk -max 375 [get_ports {scan_en test_mode}]
  set_input_delay -clock clk -min 0 [get_ports {scan_en test_mode}]
  set_max_delay 8000 -from [get_ports {scan_en test_mode}]
  set_false_path -hold -from [get_ports {scan_en test_mode}]
} else {
  set_input_delay {*}$outside -max 375 [get_ports {scan_en test_mode}]
  set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
}

# clock crossings
# The AHB slave and the core registers hand over by a four-phase handshake. Each
# request and acknowledge passes a two-flop synchronizer, and the address and data
# beside it are held stable until the far side has seen the handshake, at least two
# cycles of the receiving clock. The clocks are asynchronous, so every path between
# them is bounded by one core period, which keeps the held data well ahead of its
# synchronized qualifier, and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] 938
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] 938
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# reset
# rst_n is asynchronous to clk and feeds only the first stage of the reset
# synchronizer. The zero input delay only gives its path a start, which is bounded by
# one core period and has no hold check.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 938
set_false_path -hold -from [get_ports rst_n]
