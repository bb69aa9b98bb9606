# One step of make views on the routed block, one corner a session: openroad -no_init -exit flow/views_timing.tcl

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "views_timing.tcl: $name is not set"
    exit 2
  }
  return $::env($name)
}

set step [setting VIEW_STEP]
set output [setting VIEW_OUT]
set_thread_count [setting VIEW_THREADS]

# abstract
if {$step eq "lef"} {
  read_db [setting VIEW_ODB]
  write_abstract_lef -bloat_occupied_layers $output
  exit 0
}

# libraries of this corner alone
# A second corner in the session would give every view the slow clock-to-output.
set corner [setting VIEW_CORNER]
source [setting FLOW_HOME]/platforms/asap7/liberty_suppressions.tcl
foreach library [setting VIEW_LIBS] {
  read_liberty $library
}

read_db [setting VIEW_ODB]
read_spef [setting VIEW_SPEF]

set ::VIEW_CORNER $corner
read_sdc [setting VIEW_SDC]

# mean clock arrivals
# The register set is the one that sign-off's own helper averages over, and its mean
# of the early and late arrival is printed beside ours as a check.
if {$step eq "arrival"} {
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  set found {}
  foreach clock {clk hclk} {
    lassign [::clock_arrival::measure $clock] name pins means
    set early 0.0
    set late 0.0
    dict for {pin corners} $pins {
      set early [expr {$early + [get_property $pin arrival_min_rise]}]
      set late [expr {$late + [get_property $pin arrival_max_rise]}]
    }
    set count [dict size $pins]
    set early [expr {$early / $count}]
    set late [expr {$late / $count}]
    lappend found $clock [list [format %.3f $early] [format %.3f $late]]
    puts [format "arrival %-5s %-4s %5d registers: early %.1f ps, late %.1f ps, midpoint %.1f ps (sign-off helper %.1f ps)" \
      $corner $clock $count $early $late [expr {($early + $late) / 2}] [mean_clock_arrival $clock]]
  }
  set channel [open $output w]
  puts $channel [list $corner $found]
  close $channel
  exit 0
}

if {$step ne "liberty"} {
  puts stderr "views_timing.tcl: unknown step $step"
  exit 2
}

# timing model
write_timing_model -library_name bauska_$corner -cell_name bauska $output

# ports by interface
proc interface {name direction} {
  switch -regexp -- $name {
    {^(req|rsp)_} { set group ring }
    {^edram_} { set group edram }
    {^(ahb_|hresetn)} { set group ahb }
    {^(scan_|test_mode)} { set group test }
    {^rst_n$} { set group reset }
    default { return clock }
  }
  return ${group}_[expr {$direction eq "input" ? "in" : "out"}]
}

# block figures
# The slack of a port is that of the worst path through it, so it is the first line
# of report_checks from or to the port.
set block [ord::get_db_block]
set figures [open [setting VIEW_BLOCK] w]
puts $figures "port\tinterface\tsetup_slack\thold_slack"
set names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {SIGNAL CLOCK}} {
    lappend names [$bterm getName]
  }
}
set ports {}
foreach name [lsort -dictionary $names] {
  set port [get_ports $name]
  set direction [get_property $port direction]
  set group [interface $name $direction]
  if {$group eq "clock"} {
    continue
  }
  set setup [get_property $port slack_max]
  set hold [get_property $port slack_min]

  # An input that the netlist leaves unread, or that the mode holds constant, has no
  # path, and its slack means nothing.
  set net [[$block findBTerm $name] getNet]
  if {$direction eq "input" && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
    set setup unread
    set hold unread
  } elseif {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
    set setup constant
    set hold constant
  }
  puts $figures [join [list $name $group $setup $hold] \t]
  dict lappend ports $group [list $name $setup $hold]
}
close $figures

# report_checks of a sample
# Each interface gives its first port by name and its worst setup and hold ports.
set report [open [setting VIEW_REPORT] w]
dict for {group entries} $ports {
  set sample [list [lindex $entries 0 0]]
  foreach index {1 2} {
    set timed [lmap entry $entries {
      set slack [lindex $entry $index]
      expr {[string is double -strict $slack] && abs($slack) < 1e20 ? $entry : [continue]}
    }]
    set worst [lindex [lsort -real -index $index $timed] 0]
    if {[llength $worst] && [lindex $worst 0] ni $sample} {
      lappend sample [lindex $worst 0]
    }
  }
  foreach name $sample {
    set port [get_ports $name]
    set direction [expr {[string match *_in $group] ? "-from" : "-to"}]
    foreach delay {max min} {
      puts $report "== $group $name $delay"
      sta::redirect_string_begin
      report_checks $direction $port -path_delay $delay -fields {capacitance slew} -digits 1
      puts $report [sta::redirect_string_end]
    }
  }
}
close $report

# wrapper around the model
# A netlist of one instance of the model, with the block's own ports, lets sta time
# the Liberty with these constraints as a chip would.
set buses {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$bterm getName]
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "input" : "output"}]
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    set high [expr {[dict exists $buses $base] ? max($bit, [lindex [dict get $buses $base] 1]) : $bit}]
    dict set buses $base [list $direction $high]
  } else {
    dict set buses $name [list $direction ""]
  }
}
set names [lsort -dictionary [dict keys $buses]]
set wrapper [open [setting VIEW_WRAPPER] w]
puts $wrapper "module bauska_top ([join $names {, }]);"
foreach name $names {
  lassign [dict get $buses $name] direction high
  puts $wrapper "  $direction [expr {$high eq "" ? "" : "\[$high:0\] "}]$name;"
}
puts $wrapper "  bauska block ([join [lmap name $names {string cat ".$name" "($name)"}] {, }]);"
puts $wrapper "endmodule"
close $wrapper
