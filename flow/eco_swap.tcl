# Vt swaps on the routed database
# Every LVT and RVT cell has an SLVT twin of the same layout, so a swap keeps the
# placement and every wire. Clock buffers and gates keep their Vt, since a faster one
# would move every register below it. A cell is swapped only while the hold slack
# through its outputs is 15 ps or more, because the swap shortens the hold paths
# through it as well.
# replace_cell drops the parasitics of the nets on the cell, and the timing that
# follows reads setup up to a nanosecond wrong, so each round reads the SPEF again
# before it looks at the paths.

# The twin of a cell in another Vt (to), if the cell is in one of the Vts of from.
proc vt_twin {master from to} {
  if {![regexp "^(.*_ASAP7_75t)_($from)\$" $master all base]} {
    return ""
  }
  if {[regexp {^(ICG|DHL|DLL)} $master]} {
    return ""
  }
  set cells [get_lib_cells -quiet */${base}_$to]
  if {![llength $cells]} {
    return ""
  }
  return [lindex $cells 0]
}

proc faster_variant {master} {
  return [vt_twin $master {R|L} SL]
}

proc drives_clock {cell} {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    if {[llength [get_property $pin clocks]]} {
      return 1
    }
  }
  return 0
}

# the worst slack through a cell's outputs, of hold (slack_min) or setup (slack_max)
proc output_slack {cell property} {
  set room 1e9
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin $property]
    if {[string is double -strict $slack] && $slack < $room} {
      set room $slack
    }
  }
  return $room
}

proc hold_room {cell} {
  return [output_slack $cell slack_min]
}

# the worst slack at a register's data and scan inputs, of hold or setup
proc input_slack {cell property} {
  set room 1e9
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    if {[llength [get_property $pin clocks]]} {
      continue
    }
    set slack [get_property $pin $property]
    if {[string is double -strict $slack] && $slack < $room} {
      set room $slack
    }
  }
  return $room
}

# A faster register shortens the hold paths that it launches by a few ps at FF (SDFHx1
# from LVT to SLVT), and its own hold time grows by up to 4 ps at the scan input, so a
# register swapped for setup needs 8 ps of hold slack at its outputs and at its inputs.
# Other cells need 15 ps at their outputs. Synchronizers keep their cell. A register
# that drives a pin over its slew limit is swapped on the hold room of its outputs.
proc swap_candidate {cell {for_slew 0}} {
  global swapped slowed
  if {[dict exists $swapped [get_full_name $cell]] || [dict exists $slowed [get_full_name $cell]]} {
    return ""
  }
  set master [get_property $cell ref_name]
  set room 15
  if {!$for_slew && [regexp {^(SDF|DFF)} $master]} {
    if {[regexp {^DFFASR} $master] || [input_slack $cell slack_min] < 8} {
      return ""
    }
    set room 8
  }
  set faster [faster_variant $master]
  if {$faster eq "" || [drives_clock $cell] || [hold_room $cell] < $room} {
    return ""
  }
  return $faster
}

proc read_parasitics {spef} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

set swapped {}
# Cells slowed for hold keep their Vt, also when the swaps run again after a route.
if {![info exists slowed]} {
  set slowed {}
  set tried {}
}
set margin 5

# Each round sees only the worst path of each endpoint, so a few more cells come up
# once the last round's swaps have sped up that path. On the routed database of run
# 2026-12-24-signoff-h twelve rounds took setup from -32.5 to -2.3 ps and the twelfth
# still gained 1.4 ps, so the rounds go on until no cell is left to swap, at most 30.
for {set round 1} {$round <= 30} {incr round} {
  set swaps {}

  # setup: every cell on a path under the margin
  # The cells are named before any is judged, because the hold query retimes the
  # design and frees the path objects.
  set names {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 5000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set cell [get_cells -quiet -of_objects $pin]
      if {[llength $cell]} {
        dict set names [get_full_name $cell] 1
      }
    }
  }
  foreach name [dict keys $names] {
    set faster [swap_candidate [get_cells $name]]
    if {$faster ne ""} {
      dict set swaps $name $faster
    }
  }

  # slew: the driver of each pin over its limit
  set report $::env(REPORTS_DIR)/7_eco_slew.rpt
  report_check_types -max_slew -violators > $report
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line all name]} {
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        continue
      }
      set net [get_nets -of_objects $pin]
      foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        set faster [swap_candidate $cell 1]
        if {$faster ne ""} {
          dict set swaps [get_full_name $cell] $faster
        }
      }
    }
  }
  close $file

  if {![dict size $swaps]} {
    break
  }
  dict for {name faster} $swaps {
    set cell [get_cells $name]
    dict set swapped $name [get_property $cell ref_name]
    replace_cell $cell $faster
  }
  read_parasitics $spef
  puts "eco: swap round $round, [dict size $swaps] cells to SLVT"
  report_worst_slack -max
  report_worst_slack -min
}
puts "eco: [dict size $swapped] cells swapped to SLVT"

# Vt swaps for hold
# A hold miss that a slower twin of a cell on its path can mend needs no buffer, and
# so no placement and no route. Each round takes the data cells of every path under
# 0 ps of hold slack at the fast corner, and gives each the RVT twin where the setup
# slack through its outputs is 25 ps or more, since RVT slows a cell by a few ps
# (registers, clock cells and the cells just swapped for setup are left alone).
# Only what these rounds leave goes to hold buffers and the incremental route.
proc slower_variant {master} {
  return [vt_twin $master {SL|L} R]
}

proc setup_room {cell} {
  return [output_slack $cell slack_max]
}

for {set round 1} {$round <= 10} {incr round} {
  set names {}
  set captures {}
  foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 5000 -endpoint_path_count 1] {
    set pins [[$path_end path] pins]
    foreach pin $pins {
      set cell [get_cells -quiet -of_objects $pin]
      if {[llength $cell]} {
        dict set names [get_full_name $cell] 1
      }
    }
    set capture [get_cells -quiet -of_objects [lindex $pins end]]
    if {[llength $capture]} {
      dict set captures [get_full_name $capture] 1
    }
  }
  set swaps {}
  foreach name [dict keys $names] {
    if {[dict exists $swapped $name] || [dict exists $slowed $name] || [dict exists $tried $name]} {
      continue
    }
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    # An RVT register's own hold and setup times are longer, so a register is slowed
    # only where it launches the path, with 10 ps of hold and 25 ps of setup slack at
    # its inputs. The miss of the routed final of run 2026-12-29-final-eco-q ran from
    # an LVT register through two RVT gates.
    if {[regexp {^(SDF|DFF)} $master]} {
      if {[regexp {^DFFASR} $master] || [dict exists $captures $name]
          || [input_slack $cell slack_min] < 10 || [input_slack $cell slack_max] < 25} {
        continue
      }
    }
    set slower [slower_variant $master]
    if {$slower eq "" || [drives_clock $cell] || [setup_room $cell] < 25} {
      continue
    }
    dict set swaps $name $slower
  }
  if {![dict size $swaps]} {
    break
  }
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set before {}
  dict for {name slower} $swaps {
    set cell [get_cells $name]
    dict set before $name [get_property $cell ref_name]
    dict set slowed $name [get_property $cell ref_name]
    replace_cell $cell $slower
  }
  read_parasitics $spef

  # An SLVT cell on a path that needed it can be twice as fast as its RVT twin, so a
  # swap that leaves less than the setup margin through the cell is taken back. On
  # the routed database of run 2026-12-24-signoff-i, 19 swaps without this step took
  # setup from +5.9 to -13.2 ps.
  # An RVT driver is weaker too, so a round that adds a slew or capacitance miss is
  # taken back whole.
  set worse [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > $electrical}]
  set back 0
  dict for {name master} $before {
    if {$worse || [setup_room [get_cells $name]] < $margin} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
      dict unset slowed $name
      dict set tried $name 1
      incr back
    }
  }
  if {$back} {
    read_parasitics $spef
  }
  puts "eco: hold swap round $round, [dict size $swaps] cells to RVT, $back taken back"
  report_worst_slack -max
  report_worst_slack -min
}
puts "eco: [dict size $slowed] cells swapped to RVT for hold"
