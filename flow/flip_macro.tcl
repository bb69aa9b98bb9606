# Deliberate test bug for the floorplan check: one tag macro mirrored in the placed database

# The path is relative, so that a fault run edits the database of its own copy of the project.
set placed [expr {[info exists ::env(PLACED)] ? $::env(PLACED) : "build/flow/results/asap7/bauska/base/3_place.odb"}]
read_db $placed

set tags {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend tags [list [$inst getName] $inst]
  }
}
set victim [lindex [lsort -dictionary -index 0 $tags] 0 1]
set before [[$victim getBBox] xMin]
$victim setPlacementStatus PLACED
$victim setOrient MY
lassign [$victim getLocation] x y
$victim setLocation [expr {$x + $before - [[$victim getBBox] xMin]}] $y
$victim setPlacementStatus FIRM
puts "turned [$victim getName] to MY"

if {[file extension $placed] eq ".def"} {
  write_def $placed
} else {
  write_db $placed
}
