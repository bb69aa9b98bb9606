# Same floorplan in both revisions, from the project root: BASE=a.odb FINAL=b.odb openroad -no_init -exit flow/check_identity.tcl

set results build/flow/results/asap7/bauska
set paths [dict create \
  base [expr {[info exists ::env(BASE)] ? $::env(BASE) : "$results/base/2_floorplan.odb"}] \
  final [expr {[info exists ::env(FINAL)] ? $::env(FINAL) : "$results/final/2_floorplan.odb"}]]
set failures 0

proc verdict {item ok detail} {
  global failures
  if {$ok} {
    puts [format "PASS %-8s %s" $item $detail]
  } else {
    puts [format "FAIL %-8s %s" $item $detail]
    incr failures
  }
}

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc rectangle {box} {
  return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

# Each revision is read into a database of its own, and its pins, macros and supply
# shapes are written out as sorted lines of text.
foreach revision {base final} {
  set path [dict get $paths $revision]
  if {![file exists $path]} {
    verdict input 0 "$path does not exist"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]

  # pins
  set pins {}
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend shapes "[[$box getTechLayer] getName] [rectangle $box]"
      }
    }
    lappend pins "[$bterm getName] [join [lsort $shapes] {, }]"
  }
  dict set found $revision pins [lsort $pins]

  # macros
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lassign [$inst getLocation] x y
      lappend macros "[$inst getName] [$master getName] [um $x] [um $y] [$inst getOrient]"
    }
  }
  dict set found $revision macros [lsort $macros]

  # power grid
  # A via is named by its definition and placed by its bounding box, a wire by its
  # layer and rectangle.
  set grid {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lappend grid "[$net getName] via [$via getName] [rectangle $box]"
        } else {
          lappend grid "[$net getName] [[$box getTechLayer] getName] [rectangle $box]"
        }
      }
    }
  }
  dict set found $revision grid [lsort $grid]

  odb::dbDatabase_destroy $db
}

# comparison
# Lines that only one revision has are counted and the first few of each are shown.
foreach {item unit} {pins pins macros macros grid shapes} {
  set base [dict get $found base $item]
  set final [dict get $found final $item]
  set counts [dict create]
  foreach line $base {
    dict incr counts $line 1
  }
  foreach line $final {
    dict incr counts $line -1
  }
  set only_base {}
  set only_final {}
  dict for {line count} $counts {
    if {$count > 0} {
      lappend only_base $line
    } elseif {$count < 0} {
      lappend only_final $line
    }
  }
  if {[llength $only_base] == 0 && [llength $only_final] == 0 && [llength $base] > 0} {
    verdict $item 1 "[llength $base] $unit alike"
  } else {
    verdict $item 0 "[llength $base] $unit in base, [llength $final] in final, [llength $only_base] and [llength $only_final] of them differ"
    foreach line [lrange $only_base 0 4] {
      puts "  base only:  $line"
    }
    foreach line [lrange $only_final 0 4] {
      puts "  final only: $line"
    }
  }
}

puts "base  [dict get $paths base]"
puts "final [dict get $paths final]"
if {$failures} {
  puts "IDENTITY CHECK FAIL ($failures items)"
  exit 1
}
puts "IDENTITY CHECK PASS"
exit 0
