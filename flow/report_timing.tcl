# Worst paths of a stage for the RTL owners: make -f flow/flow.mk timing REPORT_STAGE=3_place

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
set constraints [expr {[file exists $::env(RESULTS_DIR)/$stage.sdc] ? "$stage.sdc" : "3_place.sdc"}]
load_design $stage.odb $constraints
estimate_parasitics -placement

# A register family is its name without bit indices and the synthesis suffix.
proc family {pin} {
  set name [get_full_name $pin]
  regsub {/[A-Za-z_]+(\[[0-9]+\])?$} $name {} name
  regsub {\$_.*$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[]} name
  regsub {^(_[0-9]+_|place[0-9]+|rebuffer[0-9]+|split[0-9]+)$} $name {(cell)} name
  return $name
}

set report $::env(WORK_HOME)/${stage}_timing.rpt
set channel [open $report w]
puts $channel "Timing after $stage at the slow corner with placement parasitics, derates and uncertainty\n"
puts $channel [format "worst setup slack %.1f ps, total %.1f ps, worst hold slack %.1f ps (ideal clocks)\n" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# path families, worst first
# REPORT_SLACK (ps) widens the report to endpoints that pass by less, once none fail.
set limit [expr {[info exists ::env(REPORT_SLACK)] ? $::env(REPORT_SLACK) : 0}]
set ends [find_timing_paths -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 -slack_max $limit]
set families {}
foreach end $ends {
  set start [get_property $end startpoint]
  set key "[family $start] -> [family [get_property $end endpoint]]"
  set depth [expr {[llength [get_property $end points]] / 2}]
  if {![dict exists $families $key]} {
    dict set families $key [list [$end slack] 0 $depth]
  }
  set entry [dict get $families $key]
  dict set families $key [lreplace $entry 1 1 [expr {[lindex $entry 1] + 1}]]
}
set counted [expr {$limit == 0 ? "failing endpoints" : "endpoints below $limit ps"}]
puts $channel "[llength $ends] $counted in [dict size $families] start and end families\n"
puts $channel [format "%9s %6s %6s  %s" "slack ps" ends levels "start family -> end family"]
set rows {}
dict for {key entry} $families {
  lappend rows [list [lindex $entry 0] [lindex $entry 1] [lindex $entry 2] $key]
}
foreach row [lrange [lsort -real -index 0 $rows] 0 39] {
  lassign $row slack count depth key
  puts $channel [format "%9.1f %6d %6d  %s" [sta::time_sta_ui $slack] $count $depth $key]
}
puts $channel ""

# The worst path of an endpoint hides other starts, so the worst start family is taken
# out and the search repeated.
set allowed {}
foreach pin [all_registers -clock_pins] {
  lappend allowed $pin
}
puts $channel [format "%9s  %s" "slack ps" "start family (its worst end family), each without the ones above"]
for {set round 0} {$round < 12} {incr round} {
  set worst [find_timing_paths -path_delay max -corner slow -from $allowed -group_path_count 1 -slack_max $limit]
  if {![llength $worst]} {
    break
  }
  set worst [lindex [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $worst] 0]
  set start [family [get_property $worst startpoint]]
  puts $channel [format "%9.1f  %s (%s)" [sta::time_sta_ui [$worst slack]] $start [family [get_property $worst endpoint]]]
  set remaining {}
  foreach pin $allowed {
    if {[family $pin] ne $start} {
      lappend remaining $pin
    }
  }
  set allowed $remaining
}
puts $channel ""
close $channel

report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
puts "Timing report: $report"
