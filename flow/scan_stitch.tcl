# Scan stitching by placement

# zero flag copies first, so that the chains see where they stand
source [file join [file dirname [info script]] flag_place.tcl]

# Hooks are sourced inside a procedure, so the block is kept in the global namespace.
set ::block [ord::get_db_block]

# Clock port that reaches a pin, through clock gates and buffers.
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
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set source $input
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

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops of one leaf clock net in columns west to east, down one column and up the
# next. A column is about two flop pitches wide.
proc cluster_order {insts} {
  set points {}
  foreach inst $insts {
    lassign [centre $inst] x y
    lappend points [list $inst $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], 1)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], 1)}]
  set pitch [expr {sqrt(double($width) * $height / [llength $points])}]
  set column_width [expr {max(2.0 * $pitch, [$::block getDbUnitsPerMicron])}]
  set west [tcl::mathfunc::min {*}$xs]
  set columns [dict create]
  foreach point $points {
    dict lappend columns [expr {int(([lindex $point 1] - $west) / $column_width)}] $point
  }
  set order {}
  foreach column [lsort -integer [dict keys $columns]] {
    set direction [expr {$column % 2 ? "-increasing" : "-decreasing"}]
    foreach point [lsort -integer $direction -index 2 [dict get $columns $column]] {
      lappend order [lindex $point 0]
    }
  }
  return $order
}

# Flops by leaf clock net, the nets in the order of their mean x. Chain neighbours
# then share their clock except where one net ends and the next begins.
proc clock_order {insts} {
  set clusters [dict create]
  foreach inst $insts {
    dict lappend clusters [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set entries {}
  dict for {net members} $clusters {
    set sum 0
    foreach inst $members {
      incr sum [lindex [centre $inst] 0]
    }
    lappend entries [list $net [expr {$sum / [llength $members]}]]
  }
  set order {}
  foreach entry [lsort -integer -index 1 $entries] {
    lappend order {*}[cluster_order [dict get $clusters [lindex $entry 0]]]
  }
  utl::info FLW 905 "Scan order: [llength $insts] flops on [dict size $clusters] leaf clock nets."
  return $order
}

# The flow buffers its ports before the chains exist, so each scan input gets its
# own buffer at the pin here (run 2026-12-23-signoff-c had three scan inputs wired
# straight to a flop).
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  set stem [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "${stem}_buffer"]
  set chain_net [odb::dbNet_create $block "${stem}_chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $chain_net
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $chain_net
}

proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getId]"]
    $iterm connect $net
  }
  return $net
}

# The scan output ports come tied low from the RTL. The tie cell goes with its net.
proc drive_port {name net} {
  global block
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL"} {
    set loads 0
    set ties {}
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old
    }
  }

  # port buffer
  # The last flop's output may also feed its own logic, so the port gets a buffer of
  # its own at the pin, like every other signal port.
  set stem [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "${stem}_buffer"]
  set port_net [odb::dbNet_create $block "${stem}_port"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $bterm connect $port_net
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc stitch {chain insts} {
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $insts {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  drive_port "scan_out\[$chain\]" $previous
}

# flops by clock
set core_flops {}
set fabric_flops {}
foreach inst [$::block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port eq "clk"} {
    lappend core_flops $inst
  } elseif {$port eq "hclk"} {
    lappend fabric_flops $inst
  } else {
    utl::error FLW 903 "Scan flop [$inst getName] is clocked from '$port', neither clk nor hclk."
  }
}

# core chains
# Cuts of the gate-ordered list, so chain lengths differ by one at most.
set chains 15
set order [clock_order $core_flops]
set count [llength $order]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  stitch $chain [lrange $order $first $last]
  utl::info FLW 904 "Scan chain $chain: [expr {$last - $first + 1}] flops on clk."
}

# fabric chain
stitch 15 [clock_order $fabric_flops]
utl::info FLW 904 "Scan chain 15: [llength $fabric_flops] flops on hclk."

# scan enable tree
# The SE and TE pins hang on a tree of our own, built here from the placed sinks
# and kept from later repair. The fanouts are derived in the specification (scan).
set enable_fanout 32
set upper_fanout 4
set ::enable_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]

# Groups of at most fanout points by halving the longer side, each half taking its
# share of the groups.
proc enable_groups {points fanout} {
  set count [llength $points]
  set groups [expr {($count + $fanout - 1) / $fanout}]
  if {$groups <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set cut [expr {round(double($count) * ($groups / 2) / $groups)}]
  return [concat [enable_groups [lrange $sorted 0 [expr {$cut - 1}]] $fanout] \
                 [enable_groups [lrange $sorted $cut end] $fanout]]
}

# One buffer at the centre of its loads. Detailed placement legalizes it.
proc enable_buffer {level index loads} {
  set block $::block
  set enable_master $::enable_master
  set buffer [odb::dbInst_create $block $enable_master "scan_enable_buffer_${level}_$index"]
  set net [odb::dbNet_create $block "scan_enable_${level}_$index"]
  [$buffer findITerm Y] connect $net
  set x 0
  set y 0
  foreach load $loads {
    lassign $load iterm load_x load_y
    $iterm connect $net
    incr x $load_x
    incr y $load_y
  }
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]
  set core [$block getCoreArea]
  set left [expr {min(max($x - [$enable_master getWidth] / 2, [$core xMin]), [$core xMax] - [$enable_master getWidth])}]
  set bottom [expr {min(max($y - [$enable_master getHeight] / 2, [$core yMin]), [$core yMax] - [$enable_master getHeight])}]
  $buffer setLocation $left $bottom
  $buffer setPlacementStatus PLACED
  lappend ::enable_tree $buffer $net
  return [list [$buffer findITerm A] $x $y]
}

# The port buffer stays. What the earlier repair built below it goes.
set enable_net [[$::block findBTerm scan_en] getNet]
set port_loads [$enable_net getITerms]
if {[llength $port_loads] == 1 && [regexp {^BUF} [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  set enable_net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
}
set sinks {}
set old_buffers {}
set nets [list $enable_net]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend old_buffers $inst
      lappend nets [[$inst findITerm Y] getNet]
    } else {
      lassign [centre $inst] x y
      lappend sinks [list $iterm $x $y]
    }
  }
}
foreach sink $sinks {
  [lindex $sink 0] disconnect
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# leaves, then levels of four up to one buffer under the port
set ::enable_tree [list $enable_net]
set level 1
set nodes {}
foreach group [enable_groups $sinks $enable_fanout] {
  lappend nodes [enable_buffer $level [llength $nodes] $group]
}
set buffers [llength $nodes]
while {[llength $nodes] > 1} {
  incr level
  set loads $nodes
  set nodes {}
  foreach group [enable_groups $loads $upper_fanout] {
    lappend nodes [enable_buffer $level [llength $nodes] $group]
  }
  incr buffers [llength $nodes]
}
[lindex $nodes 0 0] connect $enable_net
utl::info FLW 906 "Scan enable tree: [llength $sinks] pins, $buffers buffers in $level levels, [llength $old_buffers] earlier buffers removed."

global_connect

# The tree is marked only now, because global_connect skips dont_touch instances.
foreach object $::enable_tree {
  $object setDoNotTouch 1
}
