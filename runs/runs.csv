run,date,commit,stage reached,WNS ps,TNS ps,worst hold ps,overflow,DRC count,cell area um2,placed instances,utilization %,note
2026-12-22-place-a,2026-12-22,64cbebc,3_place,-464.3,-588044,-12.1,,,9750,69515,49.7,RTL from the working tree before its commit; ideal clocks; not routed; place repair preview -234.9 ps and -275569 ps on a later snapshot
2026-12-22-place-b,2026-12-22,421d344,3_place,-53.4,-1258,-11.7,,,9451,64479,48.2,restructured RTL with rtl/secded_syndrome.sv added to the file list; ideal clocks; not routed; place repair +3.6 ps and 0 ps TNS
2026-12-22-place-c,2026-12-22,216b214,3_6_place_repair_timing,2.7,0,-0.0,,,9306,61869,46.8,at 3_place WNS -9.7 ps and TNS -278 ps from scan_en only; CHIEN_POSITIONS 16; ideal clocks; not routed
