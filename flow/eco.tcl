# ECO on the routed database: slew, setup and hold repair, then an incremental reroute
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

proc report_state {stage} {
  puts "eco $stage: [clock format [clock seconds] -format %T]"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  set report $::env(REPORTS_DIR)/7_eco_$stage.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  set file [open $report]
  puts "eco $stage: [regexp -all {VIOLATED} [read $file]] pins over a slew, capacitance or fanout limit"
  close $file
}

# parasitics of the finished route
# The kit has one set of extraction rules, so the one SPEF serves both corners.
set_propagated_clock [all_clocks]
set spef $results/6_final.spef
read_spef -corner slow $spef
read_spef -corner fast $spef

# The constraints are sourced again so that the port budgets start from the mean
# clock arrival of this layout. The load that they set is timed only after the SPEF
# is read once more.
set ::clock_tree_built 1
source $::env(BAUSKA_SDC)
read_spef -corner slow $spef
read_spef -corner fast $spef
report_state before

# Vt swaps first
# They need no new placement or route. Only what they leave goes to the repair and
# the incremental route below.
source [file join [file dirname [info script]] eco_swap.tcl]
report_state swapped
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
set reroute [expr {$setup < 0 || $hold < 0 || $electrical > 0}]
puts "eco: setup $setup ps, hold $hold ps, $electrical electrical violations after the swaps, reroute $reroute"

# A cell's master and the net on each of its pins. A repair can resize a cell, add one,
# or swap two inputs of a gate, and each of those needs the cell's nets routed again.
proc cell_state {inst} {
  set state [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend state [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $state
}

# repair and route, at most twice
# The first round repairs with the placement's estimate on the nets that it changes.
# Where their route gives that back, a second round repairs again on the routed wires
# and routes the cells that it changes. In the base of run 2026-12-31-signoff-s the
# route of two resized cells' nets left -33.37 ps on the enable of a clock gate fed
# from rsp_ready after the first round had estimated at least +5.50 ps, and the swaps
# that follow the route found no cell to speed up. On that routed database with its
# extracted parasitics, repair_timing mended the path in its own timing by swapping two
# inputs of one gate.
set round 0
while {$reroute} {
  incr round
  set suffix [expr {$round == 1 ? "" : $round}]
  # fill out
  # Fill and decap cells were placed together under the FILLER_ prefix, and
  # remove_fillers takes only the fill, so the decaps would block detailed placement.
  foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }

  # routed cells stay where they are
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [cell_state $inst]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }

  # parasitics of the nets that the repair changes
  # Without an estimate the resizer times each net that it changes with no wire at
  # all. In run 2026-12-24-signoff-h it repaired setup to +5.5 ps that way, and the
  # route of those nets gave all of it back and left six slews over the limit. The
  # placement estimate gives every changed net its Steiner wire, and the extracted
  # parasitics are read again over it for the nets that stay as they are.
  estimate_parasitics -placement
  read_parasitics $spef

  # repair
  # Nets that the repair leaves alone keep their extracted slew, which is sign-off's,
  # so the slew margin is small. With the flow's 20% it buffered 50 nets that pass.
  global_route -start_incremental
  repair_design -slew_margin 5
  repair_timing -setup -setup_margin 5 -repair_tns 100
  repair_timing -hold -hold_margin 5
  report_state repaired$suffix

  # legalize new and resized cells
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $states $name] || [dict get $states $name] ne [cell_state $inst]} {
      lappend changed $inst
      $inst setPlacementStatus PLACED
    }
  }
  puts "eco: round $round, [llength $changed] new, resized or reconnected cells"

  # A new cell that abuts a kept one can leave the kept cell's pin without an access
  # point, which the router only finds when it rips up that pin's net (DRT-1231). One
  # site of padding beside each new or resized cell keeps the old cells' pin access.
  foreach inst $changed {
    dpl::set_padding_inst $inst 1 1
  }
  detailed_placement
  foreach inst $changed {
    dpl::set_padding_inst $inst 0 0
  }

  # nets to reroute
  # A resized or moved cell leaves the old wire ending beside its pins, so every net
  # on a changed cell loses its wire and is routed again.
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }

  # cells named by an earlier attempt of this stage
  # The router can stop with DRT-1231 on a pin that a kept wire leaves without an
  # access point (scheduler.return_head[0] SE in run 2026-12-23-signoff-c,
  # misses.entries[0].id[5] D in run 2026-12-25-signoff-k). The stage then ends, and
  # eco.mk runs it again in a new session with the wires of that pin's cell routed
  # again as well. A second route in the same session is not a retry: in signoff-k its
  # count stayed at the 778 markers that the stopped pass had left, its later passes
  # never reached them, and sign-off found none of them in the result, so the count no
  # longer said anything about the route.
  set retry_file $results/7_eco_reroute_cells.txt
  if {[file exists $retry_file]} {
    set file [open $retry_file]
    set names [split [string trim [read $file]] \n]
    close $file
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: no cell $name to route again"
      }
      puts "eco: the wires on $name are routed again, since an earlier attempt stopped on its pin"
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  global_route -end_incremental -allow_congestion

  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # A second round whose repair changed no cell has nothing to route.
  if {$round > 1 && ![llength $changed]} {
    puts "eco: round $round changed no cell, so nothing is routed again"
    filler_placement $::env(FILL_CELLS)
    global_connect
    break
  }

  # incremental detailed route
  # Nets that kept their wire are read as routed, so the first three passes route only
  # the others. Those passes still visit every tile of the die, and each costs about
  # as much memory as a pass of the full route.
  # On 14 threads the route's workers came on top of the timing of both corners and
  # passed 43 GB in the final's first pass (run 2026-12-29-final-eco-q), so the route
  # takes 10.
  set_thread_count 10
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $reports/7_eco_drc.rpt \
      -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  } message]
  set output [utl::teeStringEnd]
  if {$failed} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {![llength $pins]} {
      error "eco: detailed route failed: $message"
    }
    set file [open $retry_file a]
    foreach {line pin} $pins {
      # The message quotes the name as the database keeps it, with its brackets escaped.
      set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
      }
      if {$inst eq "NULL"} {
        error "eco: no cell $name for pin $pin"
      }
      puts "eco: the route stopped on $pin, so a new attempt routes the wires on [$inst getName] again"
      puts $file [$inst getName]
    }
    close $file
    error "eco: detailed route stopped on a pin without an access point"
  }

  # The route must end clean. The router's last count is read from its own output,
  # and a route without one fails like a route with violations left.
  set counts [regexp -all -inline {Number of violations = (\d+)} $output]
  if {![llength $counts]} {
    error "eco: no violation count in the detailed route's output"
  }
  set left [lindex $counts end]
  puts "eco: the incremental route ended with $left violations"
  if {$left != 0} {
    error "eco: the incremental route ended with $left violations, see 7_eco_drc.rpt"
  }

  # fill in
  filler_placement $::env(FILL_CELLS)
  global_connect

  # parasitics of the new route
  # extract_parasitics drops the router's patches from the database in memory. In run
  # 2026-12-24-signoff-i that left the written results without them and failed
  # sign-off's routing, DRC and LVS. The rerouted database is therefore extracted in a
  # session of its own, and this one keeps its patches for the swaps and the results.
  set rerouted $results/7_eco_rerouted.odb
  set spef $results/7_eco_rerouted.spef
  write_db $rerouted
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  set ::env(ECO_DB) $rerouted
  set ::env(ECO_SPEF) $spef
  exec $openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit \
    [file join [file dirname [info script]] eco_extract.tcl] >@ stdout 2>@ stderr
  read_parasitics $spef
  report_state rerouted$suffix

  # Vt swaps on the rerouted database
  # The route of the repaired nets can still come out longer than their estimate.
  # Swaps keep every wire, so what they mend needs no second route.
  source [file join [file dirname [info script]] eco_swap.tcl]
  report_state reswapped$suffix

  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  set unmet [expr {$setup < 0 || $hold < 0 || $electrical > 0}]
  puts "eco: round $round ended at setup $setup ps, hold $hold ps, $electrical electrical violations"
  set reroute [expr {$unmet && $round < 2}]
}

# results
write_db $results/7_eco.odb
write_sdc -no_timestamp $results/7_eco.sdc
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results/7_eco.def
write_verilog $results/7_eco.v -remove_cells [find_physical_only_masters]

# parasitics of the result
# Written after the results, since the extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/7_eco.spef
read_parasitics $results/7_eco.spef
report_state after
