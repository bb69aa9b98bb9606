# Constraint, placement and supply checks on the placed database, for flow/ci_place.sh

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

puts "== check_setup"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks

puts "== check_placement"
check_placement -verbose

puts "== check_power_grid"
foreach net {VDD VSS} {
  check_power_grid -net $net
}
