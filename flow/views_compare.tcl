# The Liberty of one corner timed as a chip would time it, against the block's own port timing: sta -no_init -exit flow/views_compare.tcl

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "views_compare.tcl: $name is not set"
    exit 2
  }
  return $::env($name)
}

set corner [setting VIEW_CORNER]
set model [setting VIEW_MODEL]

# the model in a wrapper
suppress_msg 1212
foreach library [setting VIEW_LIBS] {
  read_liberty $library
}
read_liberty $model
read_verilog [setting VIEW_WRAPPER]
link_design bauska_top

set ::VIEW_CORNER $corner
read_sdc [setting VIEW_SDC]

# arcs of the model
# Setup and hold are the larger of the rise and fall constraints, and clock to output
# the larger of rise and fall at the 4 fF load of the constraints.
proc interpolate {axis values load} {
  set index 0
  while {$index < [llength $axis] - 2 && [lindex $axis [expr {$index + 1}]] < $load} {
    incr index
  }
  lassign [lrange $axis $index [expr {$index + 1}]] x0 x1
  lassign [lrange $values $index [expr {$index + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

set arcs {}
set channel [open $model]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set axis {}
  } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(\w+)\((scalar|template_\d+)\)} $line -> table]} {
  } elseif {[regexp {index_1\("([^"]+)"\)} $line -> numbers]} {
    set axis [split [string map {" " ""} $numbers] ,]
  } elseif {[regexp {values\("([^"]+)"\)} $line -> numbers]} {
    set numbers [split [string map {" " ""} $numbers] ,]
    switch -glob -- $type,$table {
      setup_*,*_constraint { set check setup; set value [lindex $numbers 0] }
      hold_*,*_constraint { set check hold; set value [lindex $numbers 0] }
      rising_edge,cell_* { set check output; set value [interpolate $axis $numbers 4.0] }
      default { continue }
    }
    if {![dict exists $arcs $pin $check] || $value > [dict get $arcs $pin $check]} {
      dict set arcs $pin $check $value
    }
  }
}
close $channel

# block and model slacks
set channel [open [setting VIEW_BLOCK]]
gets $channel
set rows {}
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name group setup hold
  set port [get_ports $name]
  lappend rows [list $name $group setup $setup [get_property $port slack_max]]
  lappend rows [list $name $group hold $hold [get_property $port slack_min]]
}
close $channel

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

proc number {value} {
  expr {[finite $value] ? [format %.1f $value] : "-"}
}

set report [open [setting VIEW_OUT] w]
proc say {text} {
  global report
  puts $report $text
  puts $text
}

say "[file rootname [file tail $model]] against the routed block, $corner corner, functional mode (ps)"
say "A positive difference means the chip, timing the Liberty, sees more slack than the block has.\n"

# by interface
say [format "%-10s %-6s %6s %12s %12s %24s" interface check ports "block worst" "model worst" "model - block"]
set sample {}
set largest {setup -Inf hold -Inf}
foreach group {ring_in ring_out edram_in edram_out ahb_in ahb_out test_in test_out reset_in} {
  foreach check {setup hold} {
    set entries [lsearch -all -inline -index 1 [lsearch -all -inline -index 2 $rows $check] $group]
    set timed {}
    foreach entry $entries {
      lassign $entry name - - block modelled
      if {[finite $block] && [finite $modelled]} {
        lappend timed [list $name $block $modelled [expr {$modelled - $block}]]
      }
    }
    if {![llength $timed]} {
      say [format "%-10s %-6s %6d %12s" $group $check [llength $entries] "not timed"]
      continue
    }
    set by_block [lsort -real -index 1 $timed]
    set by_model [lsort -real -index 2 $timed]
    set by_difference [lsort -real -index 3 $timed]
    say [format "%-10s %-6s %6d %12s %12s %11s .. %9s" $group $check [llength $entries] \
      [number [lindex $by_block 0 1]] [number [lindex $by_model 0 2]] \
      [number [lindex $by_difference 0 3]] [number [lindex $by_difference end 3]]]
    # rst_n has a maximum delay without clock latency in the block, which a model arc
    # cannot carry, so it is left out of the margins.
    if {$group ne "reset_in"} {
      dict set largest $check [expr {max([dict get $largest $check], [lindex $by_difference end 3])}]
    }
    foreach entry [list [lindex $timed 0] [lindex $by_block 0] [lindex $by_difference 0] [lindex $by_difference end]] {
      if {[list [lindex $entry 0] $check] ni [lmap row $sample {lrange $row 0 1}]} {
        lappend sample [list [lindex $entry 0] $check {*}[lrange $entry 1 end]]
      }
    }
  }
}

say "\nmost slack gained through the model, rst_n aside: setup [number [dict get $largest setup]] ps, hold [number [dict get $largest hold]] ps"

# sample
# Each interface gives its first port, its worst port in the block and the ports with
# the least and the most difference.
say "\n[format "%-22s %-6s %10s %12s %12s %12s" port check "model arc" "block slack" "model slack" "difference"]"
foreach entry $sample {
  lassign $entry name check block modelled difference
  set arc [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
  set key [expr {[dict exists $arc $check] ? $check : "output"}]
  set value [expr {[dict exists $arc $key] ? [dict get $arc $key] : ""}]
  say [format "%-22s %-6s %10s %12s %12s %12s" $name $check [number $value] [number $block] [number $modelled] [number $difference]]
}
close $report
