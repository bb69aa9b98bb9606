# Floorplan and scan targets, from the project root: PLACED=placed.odb|def openroad -no_init -exit flow/check_floorplan.tcl

set project [file normalize [file join [file dirname [info script]] ..]]
set placed [expr {[info exists ::env(PLACED)] ? $::env(PLACED) : "build/flow/results/asap7/bauska/base/3_place.odb"}]
set utilization_margin 3.0
set halo 1.08
set failures 0

proc verdict {item ok detail} {
  global failures
  if {$ok} {
    puts [format "PASS %-22s %s" $item $detail]
  } else {
    puts [format "FAIL %-22s %s" $item $detail]
    incr failures
  }
}

# design
if {![file exists $placed]} {
  verdict input 0 "$placed does not exist"
  exit 1
}
if {[file extension $placed] eq ".def"} {
  set platform /opt/orfs/flow/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach ram {fakeram_256x128 fakeram7_256x32 fakeram7_64x28 fakeram7_64x256} {
    read_lef $platform/lef/$ram.lef
  }
  read_def $placed
} else {
  read_db $placed
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# utilization
# Standard cells and taps over the core less the macro footprints. Fill and decap
# are left out.
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

# The target is 48% on the routed base. The clock tree, hold repair and the later
# repairs grow the cell area from placement by about 6%: 6.2% to global route in run
# 2026-12-23-grt-e (49.8% to 52.9%) and 6.0% to the routed final of the release run,
# reproduced in run 2026-12-25-final-area-a (11,225 to 11,902 um2 above the macros).
# A placed database is therefore held to 48 / 1.06, or 45.3%.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(UTILIZATION_TARGET)]} {
  set utilization_target $::env(UTILIZATION_TARGET)
} elseif {$routed} {
  set utilization_target 48.0
} else {
  set utilization_target [expr {48.0 / 1.06}]
}
verdict utilization [expr {abs($utilization - $utilization_target) <= $utilization_margin}] \
  [format "%.1f%% (cells %.0f um2, core %.0f um2, macros %.0f um2), target %.1f%% within %.0f" \
    $utilization $cell_area $core_area $macro_area $utilization_target $utilization_margin]

# keep-outs
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set margin [expr {round($halo * $dbu) - 1}]
  set left [expr {[$box xMin] - $margin}]
  set bottom [expr {[$box yMin] - $margin}]
  set right [expr {[$box xMax] + $margin}]
  set top [expr {[$box yMax] + $margin}]
  foreach inst $cells {
    if {![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > $left && [$cell xMin] < $right && [$cell yMax] > $bottom && [$cell yMin] < $top} {
      lappend intruders "[$inst getName] at [$macro getName]"
    }
  }
}
verdict keep-outs [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells within $halo um of a macro [lrange $intruders 0 2]"

# pin sides
set south_pattern {^(req_|rsp_|edram_)}
set north_pattern {^(clk|rst_n|hclk|hresetn|ahb_|scan_|test_mode)}
set wrong {}
set south {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } else {
    set side other
  }
  if {[regexp $south_pattern $name]} {
    set expected south
  } elseif {[regexp $north_pattern $name]} {
    set expected north
  } else {
    set expected unknown
  }
  if {$side ne $expected} {
    lappend wrong "$name ($side)"
  }
  if {$side eq "south"} {
    lappend south [list $name [$box xMin]]
  }
}
verdict pin-sides [expr {[llength $wrong] == 0}] \
  "[llength $wrong] pins off their edge [lrange $wrong 0 4]"

# pin order
# Column c of the eDRAM holds its read and write pins side by side, and where it holds
# data bit i of a beat, req_data[i] and rsp_data[i] beside them. The control pins stand
# between columns 139 and 140.
proc data_column {i} {
  set group [expr {$i / 32}]
  set offset [expr {$i % 32}]
  if {$offset < 11} {
    return [expr {35 * $group + $offset}]
  } elseif {$offset < 22} {
    return [expr {35 * $group + $offset + 1}]
  }
  return [expr {35 * $group + $offset + 2}]
}
set bit_of_column [dict create]
for {set i 0} {$i < 256} {incr i} {
  dict set bit_of_column [data_column $i] $i
}
set order {}
foreach entry [lsort -integer -index 1 $south] {
  set name [lindex $entry 0]
  if {[regexp {^(edram_rd_data|edram_wr_data)\[([0-9]+)\]$} $name -> bus column]} {
    lappend order "column $column"
  } elseif {[regexp {^(req_data|rsp_data)\[([0-9]+)\]$} $name -> bus bit]} {
    lappend order "column [data_column $bit]"
  } else {
    lappend order control
  }
}
set expected {}
for {set column 0} {$column < 280} {incr column} {
  if {$column == 140} {
    lappend expected {*}[lrepeat 125 control]
  }
  set width [expr {[dict exists $bit_of_column $column] ? 4 : 2}]
  lappend expected {*}[lrepeat $width "column $column"]
}
set first_difference -1
for {set index 0} {$index < [llength $expected]} {incr index} {
  if {[lindex $order $index] ne [lindex $expected $index]} {
    set first_difference $index
    break
  }
}
if {[llength $order] != [llength $expected] && $first_difference < 0} {
  set first_difference [llength $expected]
}
if {$first_difference < 0} {
  verdict pin-order 1 "[llength $order] south pins in column order"
} else {
  verdict pin-order 0 "south pin [expr {$first_difference + 1}] of [llength $order] is [lindex $order $first_difference], [lindex $expected $first_difference] expected"
}

# macros
# Tag macros in R0 (ways 0 to 3) and MY (ways 4 to 7), each pair with its pin edges
# facing one channel, all along the north edge. Banks 0 and 1 lie west of the buffer,
# banks 2 and 3 and the PLRU macro east of it, and the buffer and the weak-line table
# stand at the top of the middle region.
proc of_master {name} {
  global macros
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}
set tags [of_master fakeram_256x128]
set plru [lindex [of_master fakeram7_256x32] 0]
set buffer [lindex [of_master fakeram7_64x256] 0]
set weak [lindex [of_master fakeram7_64x28] 0]
set problems {}
if {[llength $tags] != 8 || $plru eq "" || $buffer eq "" || $weak eq ""} {
  lappend problems "expected 8 tag macros, a PLRU, a buffer and a weak-line table"
} else {
  set north_gap [expr {round(1.0 * $dbu)}]
  set buffer_box [$buffer getBBox]
  for {set bank 0} {$bank < 4} {incr bank} {
    set low [lindex $tags [expr {2 * $bank}]]
    set high [lindex $tags [expr {2 * $bank + 1}]]
    if {[$low getOrient] ne "R0" || [$high getOrient] ne "MY"} {
      lappend problems "bank $bank is [$low getOrient]/[$high getOrient], R0/MY expected"
    }
    if {[[$high getBBox] xMax] >= [[$low getBBox] xMin]} {
      lappend problems "bank $bank: the pin edges do not face one channel"
    }
    foreach inst [list $low $high] {
      if {[$core yMax] - [[$inst getBBox] yMax] > $north_gap} {
        lappend problems "[$inst getName] is not on the north edge"
      }
      set west [expr {[[$inst getBBox] xMax] <= [$buffer_box xMin]}]
      set east [expr {[[$inst getBBox] xMin] >= [$buffer_box xMax]}]
      if {($bank < 2 && !$west) || ($bank >= 2 && !$east)} {
        lappend problems "[$inst getName] is outside its group"
      }
    }
  }
  if {[[$plru getBBox] xMin] < [$buffer_box xMax] || [$core yMax] - [[$plru getBBox] yMax] > $north_gap} {
    lappend problems "the PLRU macro is not at the north of the east group"
  }
  foreach inst [list $buffer $weak] {
    if {[$core yMax] - [[$inst getBBox] yMax] > $north_gap} {
      lappend problems "[$inst getName] is not at the top of the middle region"
    }
  }
  set west_end [[lindex $tags 3] getBBox]
  set east_start [$plru getBBox]
  if {[[$weak getBBox] xMin] < [$west_end xMax] || [[$weak getBBox] xMax] > [$east_start xMin]} {
    lappend problems "the weak-line table is outside the middle region"
  }
}
verdict macros [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join $problems "; "] : "8 tag macros in pairs, PLRU, buffer and weak-line table in place"}]

# chains
# Each chain is traced from scan_in[n] through the SI pins, over any buffers that
# repair put in, to scan_out[n].
proc driven_pins {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set source ""
    foreach pin {CLK A} {
      if {[$inst findITerm $pin] ne "NULL"} {
        set source [$inst findITerm $pin]
        break
      }
    }
    if {$source eq ""} {
      return ""
    }
    set net [$source getNet]
  }
  return ""
}

set chain_problems {}
set lengths {}
set in_chain 0
for {set chain 0} {$chain < 16} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    lappend chain_problems "no port scan_in\[$chain\]"
    continue
  }
  set expected_clock [expr {$chain < 15 ? "clk" : "hclk"}]
  set net [$bterm getNet]
  set length 0
  set end ""
  while {1} {
    set next [driven_pins $net]
    set flops {}
    set ports {}
    foreach entry $next {
      if {[lindex $entry 0] eq "flop"} {
        lappend flops [lindex $entry 1]
      } else {
        lappend ports [lindex $entry 1]
      }
    }
    if {[llength $flops] == 1 && [llength $ports] == 0} {
      set flop [lindex $flops 0]
      incr length
      set clock [clock_port [[$flop findITerm CLK] getNet]]
      if {$clock ne $expected_clock} {
        lappend chain_problems "chain $chain holds [$flop getName] on '$clock'"
      }
      set net [[$flop findITerm QN] getNet]
      if {$length > 100000} {
        break
      }
      continue
    }
    set end "[llength $flops] scan inputs and ports [join $ports ,]"
    if {[llength $flops] == 0 && [llength $ports] == 1 && [lindex $ports 0] eq "scan_out\[$chain\]"} {
      set end ok
    }
    break
  }
  if {$end ne "ok"} {
    lappend chain_problems "chain $chain stops after $length flops at $end"
  }
  lappend lengths $length
  incr in_chain $length
}
set scan_flops 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$in_chain != $scan_flops} {
  lappend chain_problems "$in_chain flops in chains, $scan_flops scan flops placed"
}
set core_lengths [lrange $lengths 0 14]
if {[llength $core_lengths] == 15 && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  lappend chain_problems "core chains are not balanced"
}
verdict chains [expr {[llength $chain_problems] == 0}] \
  [expr {[llength $chain_problems] ? [join [lrange $chain_problems 0 4] "; "] : "16 chains of $lengths flops, clocks not mixed"}]

# routing layers
# Signals stay on M7 and below, and only M1, M2, M8 and M9 carry supply straps. A
# supply shape on M3 to M7 longer than 2 um would be a strap, not part of a via stack.
set limits [read [open $project/signoff/bauska.limits.toml]]
regexp {top_layer\s*=\s*"(M[0-9])"} $limits -> top_layer
set config [read [open $project/flow/config.mk]]
set flow_layer ""
regexp {MAX_ROUTING_LAYER\s*\??=\s*(M[0-9])} $config -> flow_layer
set top_level [[[$block getTech] findLayer $top_layer] getRoutingLevel]
set layer_problems {}
if {$flow_layer ne $top_layer} {
  lappend layer_problems "MAX_ROUTING_LAYER is '$flow_layer', $top_layer expected"
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level && [$bterm getSigType] ni {POWER GROUND}} {
        lappend layer_problems "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set level [[$box getTechLayer] getRoutingLevel]
        set length [um [expr {max([$box getDX], [$box getDY])}]]
        if {$level >= 3 && $level <= 7 && $length > 2.0} {
          lappend layer_problems "[$net getName] strap on [[$box getTechLayer] getName]"
          break
        }
      }
    }
  } elseif {[$net getWire] ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend layer_problems "[$net getName] routed on [$layer getName]"
        break
      }
    }
  }
}
verdict routing-layers [expr {[llength $layer_problems] == 0}] \
  [expr {[llength $layer_problems] ? [join [lrange $layer_problems 0 4] "; "] : "signals up to $top_layer, supply straps on M1, M2, M8 and M9"}]

if {$failures} {
  puts "FLOORPLAN CHECK FAIL ($failures items)"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
exit 0
