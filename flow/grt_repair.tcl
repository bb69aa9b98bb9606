# Electrical repair at the end of global route
# The flow's global route stage mends slew and capacitance first and timing after.
# The setup and hold repair and the incremental routes that follow bring some slews
# back: in run 2026-12-25-signoff-j its repair_design found and mended 35 slew
# violations, and the stage still ended with 20 pins over the limit (up to 351 ps,
# 27 loads of one BUFx3 over 144 um of wire). The detailed route kept them, so the
# ECO stage found 31 pins over the limit, 21 of them after its Vt swaps, and had to
# place and route again. Here the repair runs once more on the final global route,
# with the flow's slew margin, and the nets that it changes are routed again.
# It runs only where a pin is over a limit. repair_design buffers every net inside
# the margin without regard to timing: on the final revision's global route of run
# 2026-12-25-signoff-k, with no pin over a limit, it put two BUFx16f wire buffers
# on a tag macro's address net and took setup from +3.54 ps to -24.97 ps.
estimate_parasitics -global_routing
set before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$before > 0} {
  global_route -start_incremental
  repair_design -slew_margin $::env(SLEW_MARGIN)
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  set after [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts "grt_repair: $before pins over a slew or capacitance limit before the last repair, $after after"
} else {
  puts "grt_repair: no pin over a slew or capacitance limit, so no last repair"
}
report_worst_slack -max
report_worst_slack -min
