# Scan flop swap

# The flow's scan_replace fails on ASAP7, so the swap is done in the database. SDFH
# has only QN, like the DFFHQN that it replaces, so the function is unchanged while
# scan_en is low. Kit flops that the RTL places by name carry no register suffix
# ($_DFF and the like); they are the synchronizer stages and stay out of the chains.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  if {[string first {$} $name] < 0} {
    lappend kept $name
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} [list D $data CLK $clock QN $output SE $scan_enable] {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  incr swapped
}

utl::info FLW 901 "Scan swap: $swapped flops replaced by SDFH, [llength $kept] synchronizer stages kept."
foreach name [lsort $kept] {
  utl::info FLW 902 "  synchronizer stage $name"
}
