# Deliberate test bugs for the targets check: GOOD=in.odb BAD=out.odb FAULT=name openroad -no_init -exit targets_bad.tcl

read_db $::env(GOOD)
set db [ord::get_db]
set block [ord::get_db_block]
set fault $::env(FAULT)

proc counted {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$inst isPlaced] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}
                && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
}

if {$fault eq "slvt"} {
  # 40% of the cells on their SLVT twin, which has the same footprint
  set cells {}
  foreach inst [$block getInsts] {
    if {[counted $inst]} {
      lappend cells $inst
    }
  }
  set wanted [expr {int(0.4 * [llength $cells])}]
  set slvt 0
  foreach inst $cells {
    if {[string match *_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  foreach inst $cells {
    if {$slvt >= $wanted} {
      break
    }
    # The scan enable tree is kept as built (dont_touch), and swapMaster refuses it.
    if {[$inst isDoNotTouch]} {
      continue
    }
    set name [[$inst getMaster] getName]
    if {![regsub {_(L|R)$} $name {_SL} twin]} {
      continue
    }
    set master [$db findMaster $twin]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
      incr slvt
    }
  }
  puts "targets_bad: $slvt of [llength $cells] cells on SLVT"

} elseif {$fault eq "outline"} {
  # The die half as tall as it is wide, 2:1
  set die [$block getDieArea]
  $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + [$die dx] / 2}]]
  puts "targets_bad: die [$die dx] x [expr {[$die dx] / 2}] dbu"

} elseif {$fault eq "insertion"} {
  # Every buffer of the clk tree swapped for a BUFx2 RVT
  set weak [$db findMaster BUFx2_ASAP7_75t_R]
  set swapped 0
  foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$output getNet] getName]
    if {($net in {clk_trunk clk_tree} || [string match clknet_* $net]) && ![string match *hclk* $net]} {
      $inst swapMaster $weak
      incr swapped
    }
  }
  puts "targets_bad: $swapped clock buffers swapped for BUFx2_ASAP7_75t_R"

} elseif {$fault eq "count"} {
  # One cell in ten repeated, unconnected, at the corner of the core
  set cells {}
  foreach inst [$block getInsts] {
    if {[counted $inst]} {
      lappend cells $inst
    }
  }
  set core [$block getCoreArea]
  set added 0
  for {set index 0} {$index < [llength $cells]} {incr index 10} {
    set copy [odb::dbInst_create $block [[lindex $cells $index] getMaster] "targets_bad_$index"]
    $copy setLocation [$core xMin] [$core yMin]
    $copy setPlacementStatus PLACED
    incr added
  }
  puts "targets_bad: $added cells added to [llength $cells]"

} else {
  error "targets_bad: unknown fault $fault"
}

write_db $::env(BAD)
