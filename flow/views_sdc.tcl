# Hand-off SDC of one mode: tclsh flow/views_sdc.tcl MODE OUTPUT SOURCE [ARRIVAL_FILE ...]

lassign $argv mode output source
set arrival_files [lrange $argv 3 end]

if {$mode ni {func shift}} {
  puts stderr "views_sdc.tcl: mode must be func or shift, not '$mode'"
  exit 2
}

# mean arrivals
# Each file holds one line, CORNER {clk {EARLY LATE} hclk {EARLY LATE}}, as measured
# by views_timing.tcl. Without files every arrival is 0, which serves only the session
# that measures them, since the arrivals move port delays and nothing else.
set arrivals {}
foreach file $arrival_files {
  set channel [open $file]
  set arrivals [dict merge $arrivals [read $channel]]
  close $channel
}
if {![dict size $arrivals]} {
  set arrivals {slow {clk {0 0} hclk {0 0}} typical {clk {0 0} hclk {0 0}} fast {clk {0 0} hclk {0 0}}}
  set note "Every arrival is 0 here, since this copy only serves to measure them."
} else {
  set note "They were measured on $source with these clocks, drivers and derates."
}

set table ""
foreach corner {slow typical fast} {
  if {![dict exists $arrivals $corner]} {
    puts stderr "views_sdc.tcl: no arrivals for the $corner corner"
    exit 1
  }
  set row {}
  foreach clock {clk hclk} {
    lappend row $clock [lmap value [dict get $arrivals $corner $clock] {format %.1f $value}]
  }
  append table "  [format %-8s $corner] {$row}\n"
}

# The clocks, budgets and exceptions below are those of constraints/bauska.sdc, which
# sign-off reads, written without its helpers. A change there must be made here too.
set text {# Bauska-LLC hand-off constraints, @MODE@ mode, in ps and fF
# Written by flow/views_sdc.tcl (make views) with the budgets of constraints/bauska.sdc
# and the mean clock arrivals below as numbers. Make it again rather than edit it.

# corner
# The port budgets count from the mean clock arrival at the registers, which differs
# by corner. Name the corner (slow, typical or fast) as VIEW_CORNER in Tcl or in the
# environment before this file is read.
if {[info exists ::VIEW_CORNER]} {
  set corner $::VIEW_CORNER
} elseif {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
} else {
  error "bauska_@MODE@.sdc: set VIEW_CORNER to slow, typical or fast"
}

# mean clock arrival at the registers, early and late
# Each figure is the mean over the clock's registers, macros and clock gates left out,
# of the early or the late arrival of the rising edge, derates included.
# @NOTE@
set arrival {
@TABLE@}
lassign [dict get $arrival $corner clk] clk_early clk_late
lassign [dict get $arrival $corner hclk] hclk_early hclk_late

# modes
# @MODE_NOTE@
set_case_analysis @SCAN@ [get_ports scan_en]
set_case_analysis @SCAN@ [get_ports test_mode]

# clocks
create_clock -name clk -period @CLK_PERIOD@ [get_ports clk]
create_clock -name hclk -period @HCLK_PERIOD@ [get_ports hclk]
set_propagated_clock [all_clocks]

set_clock_uncertainty -setup @CLK_SETUP@ [get_clocks clk]
set_clock_uncertainty -setup @HCLK_SETUP@ [get_clocks hclk]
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
# clk and hclk get no driving cell, because a timing model written with one counts
# its delay into every arc of the clock.
@DRIVERS@
set_load 4 [all_outputs]

# ring stop and eDRAM ports
# Every maximum delay counts from the late mean arrival and every minimum delay from
# the early one. That is how a delay that refers to a register's clock pin is timed,
# which is the form in which sign-off reads these budgets.
set ring_inputs [get_ports {req_valid req_opcode* req_id* req_addr* req_data* req_last rsp_ready}]
set_input_delay -clock clk -max [expr {$clk_late + 375}] $ring_inputs
set_input_delay -clock clk -min [expr {$clk_early + 0}] $ring_inputs

set ring_outputs [get_ports {req_ready rsp_valid rsp_opcode* rsp_id* rsp_addr* rsp_data* rsp_err rsp_last}]
set_output_delay -clock clk -max [expr {375 - $clk_late}] $ring_outputs
set_output_delay -clock clk -min [expr {0 - $clk_early}] $ring_outputs

set edram_inputs [get_ports {edram_rd_valid edram_rd_data*}]
set_input_delay -clock clk -max [expr {$clk_late + 470}] $edram_inputs
set_input_delay -clock clk -min [expr {$clk_early + 0}] $edram_inputs

set edram_outputs [get_ports {edram_cmd_* edram_wr_data*}]
set_output_delay -clock clk -max [expr {420 - $clk_late}] $edram_outputs
set_output_delay -clock clk -min [expr {0 - $clk_early}] $edram_outputs

# AHB ports
# hresetn is released synchronously to hclk, so it is timed as an AHB input.
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set_input_delay -clock hclk -max [expr {$hclk_late + 1100}] $ahb_inputs
set_input_delay -clock hclk -min [expr {$hclk_early + 0}] $ahb_inputs

set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay -clock hclk -max [expr {1100 - $hclk_late}] $ahb_outputs
set_output_delay -clock hclk -min [expr {0 - $hclk_early}] $ahb_outputs

# test ports
# Chains 0 to 14 shift on clk and chain 15 on hclk. The tester has a fifth of the
# 10 ns shift period each way, and outside shift the ring's budget holds.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay -clock clk -max [expr {$clk_late + @SCAN_BUDGET@}] $core_scan_in
set_input_delay -clock clk -min [expr {$clk_early + 0}] $core_scan_in
set_output_delay -clock clk -max [expr {@SCAN_BUDGET@ - $clk_late}] $core_scan_out
set_output_delay -clock clk -min [expr {0 - $clk_early}] $core_scan_out

set_input_delay -clock hclk -max [expr {$hclk_late + @SCAN_BUDGET@}] [get_ports {scan_in[15]}]
set_input_delay -clock hclk -min [expr {$hclk_early + 0}] [get_ports {scan_in[15]}]
set_output_delay -clock hclk -max [expr {@SCAN_BUDGET@ - $hclk_late}] [get_ports {scan_out[15]}]
set_output_delay -clock hclk -min [expr {0 - $hclk_early}] [get_ports {scan_out[15]}]

set_input_delay -clock clk -max [expr {$clk_late + 375}] [get_ports {scan_en test_mode}]
set_input_delay -clock clk -min [expr {$clk_early + 0}] [get_ports {scan_en test_mode}]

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
# synchronizer. The input delay only gives its path a start, which is bounded by one
# core period and has no hold check.
set_input_delay -clock clk -max $clk_late [get_ports rst_n]
set_input_delay -clock clk -min $clk_early [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 938
set_false_path -hold -from [get_ports rst_n]
}

if {$mode eq "func"} {
  set values {SCAN 0 CLK_PERIOD 938 HCLK_PERIOD 2500 SCAN_BUDGET 375}
  dict set values MODE_NOTE "Scan enable and test mode are held low in functional mode."
} else {
  set values {SCAN 1 CLK_PERIOD 10000 HCLK_PERIOD 10000 SCAN_BUDGET 2000}
  dict set values MODE_NOTE "Every scan flop takes its scan input, and the core reset is held inactive."
}
set clk_period [dict get $values CLK_PERIOD]
set hclk_period [dict get $values HCLK_PERIOD]
dict set values CLK_SETUP [format %g [expr {0.03 * $clk_period}]]
dict set values HCLK_SETUP [format %g [expr {0.03 * $hclk_period}]]
dict set values MODE $mode

# The copy that the timing models are written from (VIEW_NO_DRIVERS=1) has no driving
# cell at all, so that a data input's arc does not hold the delay of a BUFx4 that the
# chip times again as its own driver.
if {[info exists ::env(VIEW_NO_DRIVERS)] && $::env(VIEW_NO_DRIVERS) eq "1"} {
  dict set values DRIVERS "# This copy is for timing models and sets no driving cell."
} else {
  dict set values DRIVERS "set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y \[all_inputs -no_clocks\]"
}
dict set values NOTE $note
dict set values TABLE $table

set mapping {}
dict for {key value} $values {
  lappend mapping @$key@ $value
}

set channel [open $output w]
puts -nonewline $channel [string map $mapping $text]
close $channel
