# Corrector region of the final revision

# Hooks are sourced inside a procedure, so the block is kept in the global namespace.
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]

# flops of the correction queue and both correctors
# The result registers stay outside, beside the logic that reads them: the scrub
# buffer's flip decoder, the fill buffer's patch port and the counters. Each is
# loaded once a line, so the bus from the searches has a whole cycle.
set patterns {
  corrections.*
  scrub_engine.corrector.engine.*
}
set results {
  *.result_*
  corrections.patch_*
}
proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set ::member [dict create]
set work {}
foreach inst [$::block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[matches $name $patterns] && ![matches $name $results]} {
    dict set ::member [$inst getName] 1
    lappend work $inst
  }
}
if {![llength $work]} {
  error "corrector region: no instance matches $patterns"
}
set registers [llength $work]

# Logic whose every load is a member is a member too, so the cones of the solvers and
# searches follow their flops. Clock and scan pins are not followed.
proc member_loads {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return 0
    }
    foreach load [$net getITerms] {
      if {![$load isOutputSignal] && ![dict exists $::member [[$load getInst] getName]]} {
        return 0
      }
    }
  }
  return 1
}

while {[llength $work]} {
  set next {}
  foreach inst $work {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach driver [$net getITerms] {
        set gate [$driver getInst]
        if {![$driver isOutputSignal] || [dict exists $::member [$gate getName]]} {
          continue
        }
        if {[[$gate getMaster] isSequential] || [$gate isFixed] || ![member_loads $gate]} {
          continue
        }
        dict set ::member [$gate getName] 1
        lappend next $gate
      }
    }
  }
  set work $next
}

set area 0.0
foreach name [dict keys $::member] {
  set master [[$::block findInst $name] getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# Outline
# The queue and both correctors take the south band under the west tag group, from
# the core's west edge eastwards. Their syndromes come from the syndrome unit and
# their results go to the buffer's patch port and the counters, each a bus of about
# 40 bits, while the middle region carries the 256-bit line data between the south
# edge and the buffer macro's west face and must keep its room. The rows next to the
# south pins stay free for the port registers, and the tag group's pin channels for
# its read registers. Global and detailed placement both keep every other cell out of
# a region, whatever its type, so the band's own syndrome tree leaves and repair
# buffers are pushed into those rows.
set tag_bottom [expr {2**31}]
foreach inst [$::block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set tag_bottom [expr {min($tag_bottom, [[$inst getBBox] yMin])}]
  }
}

# Rows stop 1.08 um from each macro (MACRO_ROWS_HALO_X, which the placement stage does
# not see).
set halo [expr {round(1.08 * $::dbu)}]

# Edges stand on the site and row grid, so every member cell fits whole.
set core [$::block getCoreArea]
set row [lindex [$::block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
proc snap {value origin pitch direction} {
  set steps [expr {double($value - $origin) / $pitch}]
  set steps [expr {$direction eq "up" ? int(ceil($steps)) : int(floor($steps))}]
  return [expr {$origin + $steps * $pitch}]
}

# Members fill the region to 53%, under the placement density of 0.56, which the
# group's own placement must not exceed inside its fence.
set density 0.53
set port_rows 22
set left [$core xMin]
set bottom [expr {[$core yMin] + $port_rows * $row_height}]
set top [snap [expr {$tag_bottom - $halo}] [$core yMin] $row_height down]
set width [expr {$area / $density / (double($top - $bottom) / $::dbu)}]
set right [snap [expr {$left + round($width * $::dbu)}] [$core xMin] $site_width up]

set region [odb::dbRegion_create $::block correctors]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $left $bottom $right $top
set group [odb::dbGroup_create $region correctors]
foreach name [dict keys $::member] {
  $group addInst [$::block findInst $name]
}

set region_area [expr {double($right - $left) * ($top - $bottom) / $::dbu / $::dbu}]
utl::info FLW 910 [format "Corrector region: %d registers and %d cells, %.0f um2, in %.0f um2 (%.1f%%)." \
  $registers [dict size $::member] $area $region_area [expr {100.0 * $area / $region_area}]]
utl::info FLW 911 [format "Corrector region: x %.3f to %.3f um, y %.3f to %.3f um." \
  [expr {double($left) / $::dbu}] [expr {double($right) / $::dbu}] [expr {double($bottom) / $::dbu}] [expr {double($top) / $::dbu}]]
