# Macro placement

# Hooks are sourced inside a procedure, so the block is kept in the global namespace.
set ::block [ord::get_db_block]
lassign [ord::get_core_area] core_left core_bottom core_right core_top

proc macros_of {master_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

# The macros' M4 pins sit on the M4 track pitch (0.048 um from the die origin) when the
# lower edge does, so y is rounded down to it. x keeps the 1 nm grid, so that macros abut.
proc place {inst x y orientation} {
  set x [expr {round($x * 1000) / 1000.0}]
  set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

set tags [macros_of fakeram_256x128]
set plru [macros_of fakeram7_256x32]
set buffer [macros_of fakeram7_64x256]
set weak [macros_of fakeram7_64x28]
if {[llength $tags] != 8 || [llength $plru] != 1 || [llength $buffer] != 1 || [llength $weak] != 1} {
  error "expected 8 tag, 1 PLRU, 1 buffer and 1 weak-line macro, found [llength $tags], [llength $plru], [llength $buffer], [llength $weak]"
}

# tag pairs
# The tag instances sort by bank and then by half, so macro 2b holds ways 0 to 3 of
# bank b and 2b + 1 ways 4 to 7. The fakeram pins are on the left edge, so the ways 4
# to 7 macro is mirrored (MY) and stands west of its partner, with the pair's pin
# channel between them for the read registers and the SEC-DED logic. Neighbouring
# pairs abut at their backs. The PLRU macro leads the east group, its pins facing the
# middle region.
set tag_width 16.72
set tag_height 84.0
set channel 9.072
set pair_width [expr {2 * $tag_width + $channel}]
set plru_width 8.36
set tag_y [expr {$core_top - $tag_height}]
set east_left [expr {$core_right - 2 * $pair_width - $plru_width}]

set pair_left [list $core_left [expr {$core_left + $pair_width}] \
  [expr {$east_left + $plru_width}] [expr {$east_left + $plru_width + $pair_width}]]
for {set bank 0} {$bank < 4} {incr bank} {
  set x [lindex $pair_left $bank]
  place [lindex $tags [expr {2 * $bank + 1}]] $x $tag_y MY
  place [lindex $tags [expr {2 * $bank}]] [expr {$x + $tag_width + $channel}] $tag_y R0
}
place [lindex $plru 0] $east_left [expr {$core_top - 42.0}] R0

# middle region
# The buffer stands at the top centre with its pins to the west. The weak-line table
# is mirrored against its back, so that its own pins face east.
set west_right [expr {$core_left + 2 * $pair_width}]
set middle [expr {($west_right + $east_left) / 2}]
set buffer_width 33.25
set buffer_inst [lindex $buffer 0]
place $buffer_inst [expr {$middle - $buffer_width / 2}] [expr {$core_top - 46.8}] R0
place [lindex $weak 0] [expr {double([[$buffer_inst getBBox] xMax]) / [$::block getDbUnitsPerMicron]}] [expr {$core_top - 6.0}] MY
