# Zero flag copies beside the compare

# Left to the placer, the eight copies sit beside the clock gates that they stall,
# about 40 um north of the compare's last gate, and the worst setup paths of run
# 2026-12-24-signoff-h ended at the copies. Each copy is moved
# onto the gate that drives its D pin, so the compare's result reaches it at once and
# the copy's own output gets the next cycle to reach the gates. A fence for the copies
# and the compare made the global placer diverge (GPL-0307), so the copies are moved
# after it (run 2026-12-25-flag-a).
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![string match {returns.syndromes.zero_flag*} [string map {\\ ""} [$inst getName]]]} {
    continue
  }
  set net [[$inst findITerm D] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "flag place: no driver on the D pin of [$inst getName]"
  }
  set box [$driver getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  incr moved
}
if {$moved != 8} {
  error "flag place: $moved zero flag copies moved, 8 expected"
}
utl::info FLW 912 "Zero flag: 8 copies moved onto the gates that drive them."
