# Targets of the routed design that sign-off does not measure, from the project root: openroad -no_init -exit flow/check_targets.tcl

set project [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set results $project/build/flow/results/asap7/bauska/base
set routed [setting ROUTED $results/6_final.odb]
set estimate [expr {[setting ESTIMATE 0] eq "1"}]
set items {placed_instances slvt_share outline insertion_clk_slow}
set failed {}

set_thread_count 4

proc verdict {item ok detail} {
  global failed
  if {$ok} {
    puts [format "PASS %-20s %s" $item $detail]
  } else {
    puts [format "FAIL %-20s %s" $item $detail]
    lappend failed $item
  }
}

proc finish {} {
  global failed estimate
  set note [expr {$estimate ? " with placement parasitics (ESTIMATE=1)" : ""}]
  if {[llength $failed]} {
    puts "TARGETS CHECK FAIL ([join $failed {, }])$note"
    exit 1
  }
  puts "TARGETS CHECK PASS$note"
  exit 0
}

# libraries
# The RAMs have a typical view only, which stands in at the slow corner.
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set channel [open $project/flow/config.mk]
set config [read $channel]
close $channel
regexp {FAKERAMS\s*=\s*([^\n]*)} $config -> rams
regexp {ASAP7_USE_VT\s*\??=\s*([^\n]*)} $config -> flavours

source $platform/liberty_suppressions.tcl
define_corners slow
foreach flavour $flavours {
  foreach file [list AO_${flavour}_SS_nldm_211120.lib.gz INVBUF_${flavour}_SS_nldm_220122.lib.gz \
                     OA_${flavour}_SS_nldm_211120.lib.gz SEQ_${flavour}_SS_nldm_220123.lib \
                     SIMPLE_${flavour}_SS_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
  }
}
foreach ram $rams {
  read_liberty $platform/lib/NLDM/$ram.lib
}

# design
set unread ""
if {![file exists $routed]} {
  set unread "$routed does not exist"
} elseif {[catch {read_db $routed} message]} {
  set unread "$routed was not read ($message)"
}
if {$unread ne ""} {
  foreach item $items {
    verdict $item 0 "not measured: $unread"
  }
  finish
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Standard cells are counted as sign-off counts placed_cells, without fill, decap and taps.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

# placed instances
# The requirements give 48,000 for the base and 52,000 for the final revision, which
# make signoff passes as PLACED_TARGET.
set placed_target [setting PLACED_TARGET 48000]
set placed_margin 5.0
set placed_off [expr {100.0 * ($cells - $placed_target) / $placed_target}]
verdict placed_instances [expr {abs($placed_off) <= $placed_margin}] \
  [format "%d placed cells, %+.1f%% from the target of %d, within %.0f%%" $cells $placed_off $placed_target $placed_margin]

# SLVT share
set slvt_limit 32.0
set slvt_share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
verdict slvt_share [expr {$cells > 0 && $slvt_share <= $slvt_limit}] \
  [format "%.1f%% (%d of %d cells end in _SL), at most %.0f%%" $slvt_share $slvt $cells $slvt_limit]

# outline
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set ratio [expr {$width / $height}]
verdict outline [expr {$ratio >= 2.3 && $ratio <= 2.7}] \
  [format "%.2f:1 (%.3f x %.3f um), 2.3 to 2.7 with the long side south" $ratio $width $height]

# constraints and parasitics
# Port-register skew is judged by sign-off's clocks check.
set spef [setting SPEF $results/6_final.spef]
set sdc [setting SDC $results/6_final.sdc]
set missing {}
if {![file exists $sdc]} {
  lappend missing "SDC $sdc"
}
if {!$estimate && ![file exists $spef]} {
  lappend missing "SPEF $spef"
}
if {[llength $missing]} {
  verdict insertion_clk_slow 0 "not measured: [join $missing {, }] missing"
  finish
}

# A failure from here on is reported as the item's and not as a crash of the script.
set broken [catch {
  # functional mode, where the SDC reads it
  set ::SIGNOFF_MODE func
  read_sdc $sdc

  # The flow's written SDC does not source the sign-off helpers that the mean arrival comes from.
  if {[info commands ::clock_arrival::measure] eq ""} {
    source /opt/signoff/sdc.tcl
  }

  if {$estimate} {
    puts "ESTIMATE=1: parasitics estimated from placement, not read from $spef"
    source $platform/setRC.tcl
    # As in the clock hooks of the flow, M5 stands for the tree's layers, since the
    # platform's clock wire is several times as resistive.
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  } else {
    read_spef $spef
  }

  # clock arrivals
  # Each register's arrival is midway between early and late, as the helpers measure
  # it, without clock gates and macros. The helpers propagate the clocks only with
  # clock_tree_built set.
  set ::clock_tree_built 1
  lassign [::clock_arrival::measure clk] name pins means
  set arrival {}
  dict for {pin corners} $pins {
    dict set arrival [[sta::sta_to_db_inst [$pin instance]] getName] [sta::time_sta_ui [dict get $corners slow]]
  }
} message]
if {$broken} {
  verdict insertion_clk_slow 0 "not measured: $message"
  finish
}

# insertion delay
# The chip balances its four copies to the mean arrival over every clk register, the
# reference that sign-off and the port budgets count from, so it is held on both
# sides: 355 ps within 20 ps at the slow corner.
set insertion_target 355.0
set insertion_tolerance 20.0
if {[dict size $arrival]} {
  set insertion [sta::time_sta_ui [dict get $means slow]]
  verdict insertion_clk_slow [expr {abs($insertion - $insertion_target) <= $insertion_tolerance}] \
    [format "%.1f ps mean arrival at %d clk registers, %.0f ps within %.0f ps" \
      $insertion [dict size $arrival] $insertion_target $insertion_tolerance]
} else {
  verdict insertion_clk_slow 0 "not measured: no clk register with a propagated arrival"
}

finish
