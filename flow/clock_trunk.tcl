# Clock root, clock gate sizes and SRAM clock pins, before the tree is built

# Hooks are sourced inside a procedure, so shared state lives in the global namespace.
set ::block [ord::get_db_block]
set units [$::block getDbUnitsPerMicron]

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 to M7, at
# 12 to 20 ohm/um, so M5 stands for them.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder would hang the SRAMs on a tree of their own. Their clock pins leave
# the clock net here and join the built tree at the level of the clock gates
# (clock_repair.tcl).
set ::ram_clock_pins {}
foreach inst [$::block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::ram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "clock_trunk: [llength $::ram_clock_pins] SRAM clock pins taken off the clock net"

# clock gates
# Synthesis maps every gate to ICGx1. A gate is often the root of a subtree of several
# hundred flops, and at x1 the slew at its leaf buffers reached 420 ps. Gates with 12
# sinks or more become ICGx5 and the rest ICGx2, both LVT like the tree.
set strong [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set weak [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
set upsized 0
foreach inst [$::block getInsts] {
  if {![string match "ICG*" [[$inst getMaster] getName]]} {
    continue
  }
  set sinks [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
  $inst swapMaster [expr {$sinks >= 12 ? $strong : $weak}]
  incr upsized
}
puts "clock_trunk: $upsized clock gates resized"

# root
# The root buffer stands under the clk pin in the middle of the north edge, below the
# buffer macro that lies there, so the port's wire crosses the macro on M5. It drives
# the tree net itself. The tree builder puts its first buffer at the centre of its
# sinks (about 10 um east of the root) wherever the driver stands, so a trunk down to a
# second BUFx24 in the south band only sent the clock 51 um down and back up, which
# cost 47 ps at the slow corner.
set core [$::block getCoreArea]
set clock_port [$::block findBTerm clk]
set clock_box [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set root_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]

set root_y [expr {[$core yMax] - 2 * $units}]
foreach inst [$::block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] <= $root_x && $root_x <= [$box xMax]} {
    set root_y [expr {min($root_y, [$box yMin] - 3 * $units)}]
  }
}

proc only_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getInst]
    }
  }
  error "clock_trunk: [$net getName] drives no cell"
}

# insert_buffer appends a number to the names that it is given, and it may leave the
# loads on either net, so the new buffer is found again as the only load of the port's net.
set root_location [list [expr {$root_x / double($units)}] [expr {$root_y / double($units)}]]
insert_buffer -net [[$clock_port getNet] getName] -buffer_cell BUFx24_ASAP7_75t_L \
  -location $root_location -buffer_name clk_root -net_name clk_tree
set root [only_load [$clock_port getNet]]
set tree_net [[$root findITerm Y] getNet]
$root rename clk_root
$tree_net rename clk_tree
set ::clock_tree_net clk_tree
puts "clock_trunk: [$root getName] at $root_location um, tree net $::clock_tree_net"
