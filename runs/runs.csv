run,date,commit,stage reached,WNS ps,TNS ps,worst hold ps,overflow,DRC count,cell area um2,placed instances,utilization %,note
2026-12-22-place-a,2026-12-22,64cbebc,3_place,-464.3,-588044,-12.1,,,9750,69515,49.7,RTL from the working tree before its commit; ideal clocks; not routed; place repair preview -234.9 ps and -275569 ps on a later snapshot
2026-12-22-place-b,2026-12-22,421d344,3_place,-53.4,-1258,-11.7,,,9451,64479,48.2,restructured RTL with rtl/secded_syndrome.sv added to the file list; ideal clocks; not routed; place repair +3.6 ps and 0 ps TNS
2026-12-22-place-c,2026-12-22,216b214,3_6_place_repair_timing,2.7,0,-0.0,,,9306,61869,46.8,at 3_place WNS -9.7 ps and TNS -278 ps from scan_en only; CHIEN_POSITIONS 16; ideal clocks; not routed
2026-12-22-cts-a,2026-12-22,99fb468,4_cts,-1.7,,5.3,,,,68767,51.1,clock tree with gate balancing and SRAM clocks; flow-mode timing with placement parasitics after the hook's repair; first tree: WNS +0.4 ps and 72987 cells with 9157 hold buffers; instances without taps from make targets; utilization from the floorplan check
2026-12-22-route-a,2026-12-22,ee212f8,5_1_grt,-39.4,-480,-51.7,74,,10444,,52.5,global route of make signoff; worst setup path from scan_en into the fabric domain (flow mode only); first detailed-route pass 61466 violations; working-folder copy of the detailed route stopped by the kernel at 27 GB
2026-12-22-route-a-final,2026-12-23,ee212f8,6_final,-108.1,-10300,-35.8,74,18117,10304,71883,52.5,make signoff checkout with detailed route limited to two passes by hand; figures from signoff run (setup SS func; TNS as sum of misses; hold FF); drc 4532 in 72 of 360 windows; SIGNOFF FAIL
2026-12-23-route-b,2026-12-23,78b35bc,5_2_route,-0.02,-0.02,3.1,0,30248,10139,73444,46.6,frozen RTL on the fixed outline in the working folder; WNS TNS hold from the flow after global-route repair (flow mode); DRC count is the router's after pass 0; stopped in pass 1 at 23691 when the whole run reached detailed routing; SRAM taps held to 100 um clocked three tag macros 70 to 125 ps late
2026-12-23-signoff-b,2026-12-23,7fe4c3a,6_final,-59.3,-2023,-6.0,0,0,10004,68604,46.6,make signoff from a clean checkout; detailed route converged to 0 violations in 9 passes (105 min); figures from signoff run (setup SS func; TNS as sum of misses; hold FF); drc 0 in 81 of 403 windows; LVS clean; SIGNOFF FAIL only on stale pending rows and the record; open: slack clocks electrical ir
2026-12-23-grt-c,2026-12-23,01c7a9f,5_1_grt,0.03,0,10.0,0,,10574,69748,48.6,closure changes in the working folder on 8 threads; WNS TNS hold from the flow after global-route repair (flow mode); 2255 hold buffers against 5076 in signoff-b; not routed or signed off
2026-12-23-final-place-a,2026-12-23,3f8ab9f,5_1_grt,0.08,0,9.8,0,,11879,79372,54.6,final revision (VARIANT=final) in the working folder on 3 threads; WNS TNS hold from the flow after global-route repair (flow mode); at 3_place -39.2 ps and -3904 ps (scrub engine step to scrub buffer) with 74337 cells and 51.4%; 23 slew misses to 336.9 ps on one net; floorplan identical to the base; not routed or signed off
2026-12-23-cts-d,2026-12-23,e516e00,5_1_grt,,,7.7,0,,,,,clock hook: leaf split by distance then port register balancing last; placement of grt-c; clock pin slew 32.9 ps at TT and port skew +33.3 ps at SS at the tree (44.6 ps and +36.3 ps at global route); hold WNS from the tree stage; not detail-routed
2026-12-23-signoff-c,2026-12-23,6f5bc0b,6_final,-44.4,-695,-2.7,0,0,10399,69697,48.4,"make signoff from a clean checkout on 8 threads; detailed route 8 passes (134 min, 29.4 GB) to 0 violations; ECO stage stopped on DRT-1231 so sign-off read 6_final; IR 1.51%/1.11% pass; clock pin slew 133.4 ps and port skew 69.7 ps; SIGNOFF FAIL (structure, ir pending row, record)"
2026-12-23-grt-e,2026-12-23,0d1fddb,5_1_grt,-3.5,-17.4,8.0,0,,11517,76380,52.9,response queue set-aside RTL and clock hook of cts-d in the working folder on 4 threads; WNS TNS hold from the flow after global-route repair; clock pin slew 56.6 ps TT and port skew -58.1 ps SS (responses.waits) by script on global-route parasitics; not detail-routed
2026-12-23-cts-e,2026-12-23,b618fb8,5_1_grt,-0.63,-1.05,10.0,0,,10619,70206,,clock root drives the tree without the trunk to a band buffer and gates take no branch of the ungated register tree; placement of make signoff on c30fce0 on 2 threads; mean clk port register arrival at SS 415.7 to 365.1 ps at the tree and 379.0 ps at global route by script; clock pin slew 32.4 ps TT and port skew -25.9 ps SS at the tree (42.8 ps and -28.3 ps at global route); WNS TNS hold from the flow after global-route repair; not detail-routed
2026-12-23-final-place-b,2026-12-23,f69d148,5_1_grt,-48.4,-389.5,5.1,0,,12120,81643,55.7,final revision with the corrector fence (queue and both correctors in the south band under the west tag group) on 3 threads; WNS TNS from the flow after global-route repair and hold with global-route parasitics; at 3_place -43.7 ps and -454.2 ps; same commit without the fence at global route -52.5 ps and -161.0 ps with 79079 cells and 54.5%; fence kept out of the default flow (CORRECTOR_REGION=1); not routed or signed off
2026-12-23-signoff-d,2026-12-23,c30fce0,6_final,-48.1,-1717,4.0,0,0,10474,70239,48.8,"make signoff REVISIONS=base from a clean checkout on 8 threads; detailed route 9 passes (148 min, 29.0 GB) to 0 violations; clock pin slew 41.0 ps TT and port skew 29.4 ps SS pass; ECO repair +5.5/+6.0 ps with 106 cells but its route stopped on DRT-1231 in pass 2 and the retry was killed for lack of memory, so sign-off read 6_final; SIGNOFF FAIL (clocks and record on stale pending rows; open slack, electrical, goals)"
2026-12-24-final-grt-a,2026-12-24,13af177,5_1_grt,3.87,0,10.0,0,,11911,79551,54.7,"final revision on 3 threads with the scrub corrector's busy flag and rewrite request registered and a 5 ps setup margin at global route (both later committed); WNS TNS hold from the flow after global-route repair; on 13af177 unchanged -1.59 ps and -2.16 ps at global route with 78894 cells and 54.4%, and -39.1 ps at 3_place (engine state through admission to the tag macros); with the RTL change alone -0.52 ps at global route and -64.2 ps at 3_place (engine flip decoder, repaired after the tree); base of the same commit +0.45 ps; floorplan identical to the base; not routed or signed off"
2026-12-24-signoff-e,2026-12-24,13af177,7_eco,3.1,0,0.8,0,0,10426,69805,48.6,"make signoff REVISIONS=base from a clean checkout of 13af177 on 8 threads, moved to c9fef83 (ECO stage only) before its ECO step; detailed route 14 passes (157 min, 29.7 GB) to 0 violations; routed -33.0 ps, hold +0.8, 11 slews; ECO 579 Vt swaps to SLVT, no reroute, +3.1 ps; setup, hold, slew, clocks, DRC, LVS, IR pass; SIGNOFF FAIL (gatesim at random initial contents, slack and electrical on stale pending rows; open goals)"
2026-12-24-final-grt-b,2026-12-24,a8b732f,5_1_grt,4.18,0,9.8,0,,11816,78749,54.3,"final revision on 4 threads beside the base's whole run; WNS TNS hold from the flow after global-route repair; port registers' mean clock arrival 364.0 ps after the tree (409.7 ps in final-grt-a) and 357.4 ps at global route with placement parasitics; floorplan as the base's; not routed or signed off"
2026-12-24-signoff-f,2026-12-24,a8b732f,4_1_cts,,,,,,,,,"make signoff REVISIONS=base stopped after 55 min in the clock hook, which had hung the root buffer on its own output net in the second gate pass and then walked that loop; fixed in the next commit"
2026-12-24-signoff-g,2026-12-24,b85ac1b,5_1_grt,0.05,0,9.1,0,,,74914,48.7,"make signoff REVISIONS=base; global route clean (setup +0.05 ps, hold +9.1 ps, no overflow); stopped during the detailed route (37 GB), so no routed figure"
2026-12-24-final-grt-c,2026-12-24,e5f6d12,5_1_grt,4.69,0,9.9,0,,11842,79049,54.4,"final revision with the FR-3 change on 4 threads beside the base whole run; WNS TNS hold from the flow after global-route repair; worst path into the write path clock gate enable; mean clock arrival 363.9 ps over every clk register with placement parasitics; not routed or signed off"
2026-12-24-cts-f,2026-12-24,3109d13,5_1_grt,-0.91,-0.91,10.0,0,,10570,74715,48.6,"base on 4 threads from the placed base of run signoff-g (e5f6d12), clock hook of 3109d13: SRAM clocks aimed after the port gate passes through a relay beside a tap and BUFx12 repeaters at most 60 um apart; all 11 SRAMs 32.8 to 49.1 ps ahead of the mean at the tree (9 of 11 outside 30 to 50 ps unchanged) and 36.1 to 54.9 ps at global route; setup +0.21 ps after the tree's repair (-27.61 unchanged), 1,810 hold buffers (2,034); setup -0.91 ps at global route against +0.05 unchanged, at tags[0]'s address input; single relays of fbe48e5 -0.65 ps with 4 SRAMs at -62.1 to +3.8 ps; both taken back; not routed or signed off"
2026-12-24-final-route-a,2026-12-24,e5f6d12,5_2_route,,,,0,,,83950,,"final revision detailed route on 6 threads with MALLOC_ARENA_MAX=2 beside the base route; 22.9 GB after 52 min (base 26 GB at the same point), stopped in the first pass when the base ECO reroute needed the memory; no routed result"
2026-12-24-signoff-h,2026-12-24,e5f6d12,7_eco,-9.45,-64.7,5.56,0,0,10446,70027,48.7,"make signoff REVISIONS=base on a clean checkout; SIGNOFF FAIL on setup (zero flag, 7 endpoints) and 6 signal slews after the ECO stage incremental route, gatesim only on its stale pending row; detailed route 148 min 29.6 GB, ECO 88 min; mean clk arrival 346.1 ps"
2026-12-24-eco-a,2026-12-24,a56d0fe,7_eco,6.00,0,4.11,,,,,,"the ECO stage of a56d0fe up to its route, on the routed base of signoff-h (e5f6d12) with its SPEF: 25 rounds of Vt swaps (236 cells) took setup from -32.52 to +6.00 ps with 0 pins over a limit, so no repair or route was needed; the repair with the placement estimate, tried after 12 rounds, was not routed; no database written, not signed off"
2026-12-24-final-grt-d,2026-12-24,a56d0fe,5_1_grt,1.66,0,9.98,0,,11928,79778,54.8,"final revision on 4 threads beside the base whole run signoff-i; WNS from the flow after global-route repair (tags.update_inject_syndrome to tags.stage3_victim_dirty); mean clock arrival 387.1 ps over every clk register with placement parasitics, over our target, as the base tree of the same commit came out about 22 ps later than at e5f6d12; not routed or signed off"
2026-12-25-flag-a,2026-12-25,53910ea,5_1_grt,-2.95,-10.36,9.38,0,,,74839,,"base from the floorplan of signoff-i on 5 threads with the zero flag copies moved onto their compare after global placement (fences of 9 and 29 um2 made the global placer diverge, GPL-0307); paths into the copies -48.7 to -0.4 ps with the placement estimate; worst after the flow repair at tags.tags[3] address (CR-3); not routed"
2026-12-24-signoff-i,2026-12-24,a56d0fe,7_eco,5.72,0,3.41,0,,10442,69966,48.6,"make signoff REVISIONS=base on a clean checkout; SIGNOFF FAIL on routing, DRC and LVS because the ECO stage extracted its rerouted database before writing it and so dropped the router patches (18,853 Min_Area markers on M2, 9 M2 stubs missing from the GDS); setup, hold, slew and clocks pass (slack and electrical failed only on stale pending rows); detailed route 153 min 29.8 GB in 8 passes; ECO 103 min 41.7 GB with 149 swaps, 83 hold buffers and an incremental route; mean clk arrival 368.5 ps; DRC count not taken for the dropped patches"
2026-12-25-sramclk-a,2026-12-25,cfb6a11,5_1_grt,0.04,0,10.01,0,,,74713,,"cfb6a11 with the SRAM clock step of 3109d13 (relay and BUFx12 repeaters at most 60 um apart, aimed by measured rounds), from the placement of the whole run of cfb6a11 on 4 threads; all eleven SRAMs 37 to 46 ps ahead of the mean at the fast corner with the global-route estimate; 247 hold buffers at global route against 378; not routed"
2026-12-25-holdswap-a,2026-12-25,cfb6a11,6_final,5.87,0,-18.82,,,,,,"the ECO stage's swap script with hold rounds to RVT on the routed base of signoff-i (a56d0fe) and its SPEF, 3 threads; 18 cells kept, hold -20.40 to -18.82 ps and 59 to 53 endpoints, setup unchanged; the misses behind tags.tags[5]'s late clock sit on RVT cells; no database written"
2026-12-25-final-sram-a,2026-12-25,670612d,5_1_grt,3.54,0,10.02,0,,11902,84337,54.7,"final revision from synthesis on 4 threads with the SRAM repeater chains; 10 of 11 SRAMs inside 30 to 50 ps ahead of the mean at the tree (walker.table_fifo.ram at 29.6 ps); against final-grt-d (a56d0fe, single feeds): setup +3.54 ps against +1.66, hold buffers 1,719 at the tree and 270 at global route against 2,056 and 298, 84,337 instances against 84,690; utilization from the floorplan check; not routed"
2026-12-25-layers-a,2026-12-25,670612d,5_1_grt,1.11,0,9.44,0,,,75066,,"base as sramclk-a with global-route adjustments M2 0.50, M3 0.40, M4 0.30, M5 0.15, M6 0.10, M7 0.15 (0.25 elsewhere): M2 demand -24%, M3 -13%, M5 +45%, M7 +46%, wire 935,700 um against 913,150 (+2.5%), 552 hold buffers at global route against 247; kept out of the flow until a detailed route shows its effect on routing time; not routed"
2026-12-25-signoff-j,2026-12-25,cfb6a11,7_eco,6.34,0,4.10,0,0,10446,69943,48.6,"make signoff REVISIONS=base on a clean checkout, 04:16 to 09:10 UTC; SIGNOFF FAIL only because the pending rows for routing, DRC and LVS had nothing left under them (every item passed; DRC on 81 of 403 sampled windows), open on the read-to-response bound; detailed route 139 min 29.0 GB in 9 passes; ECO 68 min: 198 swaps, 10 slew buffers (21 pins on one BUFx3 net left over by global route) and 6 hold buffers, incremental route in 5 passes; mean clk arrival 373.7 ps"
2026-12-25-slew-a,2026-12-25,670612d,5_1_grt,0.04,0,10.01,0,,,74718,,"sramclk-a's placement and tree with a last repair_design (20% slew margin) after the flow's repair at global route, 4 threads: 0 pins over 320 ps before it, 3 nets over the margin mended with 5 buffers, setup and hold unchanged; the case of signoff-j (20 pins over at the end of global route) not rerun; not routed"
2026-12-25-drt14-a,2026-12-25,670612d,5_2_route,,,,,,,,,"detailed route of layers-a's global route on 14 threads beside the sign-off of signoff-j, stopped after two passes: pass 1 30,208 violations in 16.2 min (CPU 3.48 h, 24.7 GB, peak 27.9), pass 2 4,877 in 25.2 min (CPU 5.05 h, peak 31.5 GB), against 36,082 in 27.3 min and 8,057 in 38.5 min on 8 threads in signoff-j; M2 shorts 3,137 to 1,574; not finished"
2026-12-25-signoff-k,2026-12-25,f8e1166,7_eco,5.56,0,5.63,0,0,10435,69815,48.6,"make signoff on a clean checkout, base: SIGNOFF OPEN on the read-to-response goal alone, every item passed (DRC on 81 of 403 sampled windows); first whole run with the SRAM repeater chains, the ECO hold swaps and the last slew repair at global route; detailed route on 14 threads 99 min 33.2 GB in 9 passes; ECO 69 min: routed -14.79 ps setup, +0.33 ps hold (no SRAM hold miss), 44 pins over a limit (40 on one 107-load BUFx10 net); 219 swaps, 5 slew buffers, 4 hold buffers, incremental route stopped once on DRT-1231 and retried in the same session with 778 stale markers that sign-off did not find; mean clk arrival 371.7 ps; the final revision's part was stopped at global route (-24.97 ps from the last slew repair) and went on from bddcf2c"
2026-12-25-signoff-k-final,2026-12-25,bddcf2c,7_eco,7.44,0,2.53,0,0,11759,79425,54.7,"final revision of run signoff-k, from the run's placement and tree at bddcf2c (the run's own final global route, at f8e1166, ended at -24.97 ps after the last slew repair buffered a tag address net; stopped); global route 15 min on 7 threads, +3.54 ps; detailed route on 14 threads 93 min 33.3 GB in 9 passes; ECO (1d6d59d) 12 min: routed -26.38 ps setup, +2.53 ps hold, 0 pins over a limit, 386 swaps, no route; sign-off from 72a24b5: SIGNOFF OPEN on the read-to-response goal alone (a first sign-off from 1d6d59d failed on the final's goals file and on the fault case's missing base database); identity and LEF pins alike with the base's; mean clk arrival 368.5 ps"
2026-12-25-signoff-l,2026-12-25,f11ac9b,7_eco,5.75,0,4.98,0,0,10434,69812,48.6,"release run: make signoff on a clean checkout of both revisions, 17:57 to 23:12 UTC; base SIGNOFF OPEN on the read-to-response goal alone, every item passed (DRC on 81 of 403 sampled windows); global route +0.04 ps with no last repair; detailed route on 14 threads 70 min 32.2 GB in 8 passes; ECO 59 min: routed -18.05 ps setup, -0.12 ps hold, 32 pins over the slew limit on about twenty nets; 220 swaps, 8 slew buffers, 3 hold buffers; the incremental route stopped on DRT-1231 and the second attempt in a new session routed to 0 in 7 passes; mean clk arrival 372.4 ps"
2026-12-25-signoff-l-final,2026-12-25,f11ac9b,7_eco,7.44,0,2.53,0,0,11759,79425,54.7,"final revision of the release run signoff-l: SIGNOFF OPEN on the read-to-response goal alone; global route +3.54 ps; detailed route on 14 threads 79 min 33.8 GB in 9 passes after waiting for the base's route lock; ECO 11 min: routed -26.38 ps, 386 swaps, no route; ECO DEF and netlist the same byte for byte as signoff-k-final's; identity, LEF pins and every bad-input case pass; mean clk arrival 368.5 ps"
2026-12-25-final-area-a1,2026-12-25,ce1fc69,5_1_grt,2.24,0,10.02,0,,11799,78550,54.2,"final revision with a serial scrub solver (one multiplier, locator in 39 cycles) from the working copy, on 3 threads; 995.6 um2 over the base at synthesis against 1,197.1 and 50.7% at placement against 51.6% for the same commit unchanged; WNS from the flow after global-route repair; codec unit test passes, final bench 10 of 12 runs (two check the 45-cycle engine schedule); not adopted; not routed or signed off"
2026-12-25-final-area-a2,2026-12-25,ce1fc69,5_1_grt,5.12,0,10.02,0,,11810,78744,54.3,"final revision with the scrub engine's Chien search evaluated by alpha^(-k) steps in chains of 8 offsets, from the working copy, on 3 threads; 1,160.5 um2 over the base at synthesis and 51.3% at placement; WNS from the flow after global-route repair; not adopted; not routed or signed off"
2026-12-25-final-area-a3,2026-12-25,ce1fc69,3_place,-24.09,-565.5,-10.67,,,11643,79200,53.5,"final revision synthesized with ABC_AREA=1 for the whole block, on 3 threads; 1,573.1 um2 over the base at synthesis against 1,197.1, so larger; stopped after placement"
2026-12-26-signoff-m0,2026-12-26,f2a4473,5_1_grt,-1.61,,9.45,0,,10046,71070,46.2,"make signoff of the first form of the RTL repairs; cell area and utilization at placement; stopped after the base's global route to take the shared set compare (ffd04e0), which gave no saving in the flow"
2026-12-26-signoff-m,2026-12-26,ffd04e0,7_eco,5.0,0,4.8,0,0,10590,71135,49.3,"make signoff of the repaired RTL, base revision; sign-off figures at SS and FF from signoff run; SIGNOFF FAIL on the floorplan fault case (placed target of the time) and open on the goals row; ECO route passed at its third attempt; placed 46.4%"
2026-12-26-signoff-m-final,2026-12-26,ffd04e0,5_1_grt,-0.06,,9.72,0,,11937,84786,54.9,"final revision of the same run on 7 threads; figures from the flow after global-route repair, cells and area above counted with taps and without fill; the run was stopped before its detailed route"
2026-12-27-signoff-n,2026-12-27,87b3753,7_eco,5.7,0,4.8,0,0,10520,70601,49.0,"make signoff of the five repairs with the two later miss-queue commits, base revision; sign-off figures at SS and FF from signoff run; SIGNOFF OPEN on the read-to-response goal alone (159 cycles in that commit's bench); global route +0.10 ps with 283 hold buffers; detailed route on 14 threads 106 min in 9 passes; ECO 69 min: 99 SLVT swaps, 18 repaired cells, incremental route passed at the second attempt after a pin without an access point; mean clk arrival 346.3 ps"
2026-12-27-signoff-n-final,2026-12-27,87b3753,7_eco,6.4,0,0.2,0,0,11764,79312,54.7,"final revision of the same run on 7 threads; sign-off figures at SS and FF from signoff run; SIGNOFF OPEN on the read-to-response goal alone; 51.7% at placement, global route +5.08 ps with 251 hold buffers; detailed route on 14 threads 72 min in 8 passes after waiting for the base's route lock; routed -40.48 ps in the ECO's timing, 469 SLVT swaps to +6.36 ps, no repair and no route, 8 min; hold +0.2 ps at FF; mean clk arrival 370.5 ps"
2026-12-27-signoff-o,2026-12-27,714c1e8,7_eco,5.3,0,4.3,0,0,10694,70749,49.1,"make signoff of the holds on req_ready, base revision; sign-off figures at SS and FF from signoff run; SIGNOFF PASS on the bench of that commit; global route -0.42 ps with 368 hold buffers; detailed route on 14 threads 77 min in 9 passes; ECO 89 min: 387 SLVT swaps, 35 repaired cells, incremental route passed at the second attempt after a pin without an access point; routed targets fail on placed instances and on the mean clk arrival at 401.9 ps"
2026-12-27-final-grt-a,2026-12-27,5fe878c,5_1_grt,5.65,,9.51,0,,12014,85170,55.2,"final revision on 3 threads beside run signoff-o, RTL of 5fe878c without the replay hold and the search of the response queue; global route repair +5.65 ps with 48 buffers and 265 hold buffers; fails the floorplan check's utilization at 55.2%; the same stage with SETUP_SLACK_MARGIN=0 gave 55.2% and -15.80 ps"
2026-12-27-signoff-o-final,2026-12-27,714c1e8,6_final,-51.89,,4.54,0,,11983,,55.1,"final revision of the same run on 7 threads; global route +4.06 ps with 318 hold buffers at 55.1%; detailed route on 14 threads 78 min in 12 passes after waiting for the base's route lock; routed -51.89 ps in the ECO's timing, 368 SLVT swaps to +5.08 ps, 7 repaired cells, incremental route stopped on a pin without an access point and its second attempt was still running when the run was stopped; no sign-off; fails the floorplan check's utilization at 55.1%"
2026-12-27-core-a,2026-12-27,c8194ae,5_1_grt,0.09,0,9.75,0,,10962,73129,48.9,"base on 7 threads, RTL of c8194ae with the core rows extended to 1.08 um from the north and south die edges (CORE_AREA 2.160 1.080 298.026 121.500); 348 hold buffers at global route; floorplan check passes; not routed"
2026-12-27-core-a-final,2026-12-27,c8194ae,5_1_grt,-9.86,-25.88,9.98,0,,12145,81116,54.2,"final revision of the same trial on 7 threads; worst path responses.reach[3] to responses.following[34]; 937 hold buffers at the tree and 345 at global route; floorplan check passes at 54.2% against 55.2% in run final-grt-a; not routed"
2026-12-27-core-b,2026-12-27,2b90bc3,5_1_grt,-19.43,-67.75,9.86,0,,10989,73163,49.1,"base on 4 threads, RTL of the committed response port repairs for cases (g) to (i), core of run core-a; worst path slots.slot_busy[12] into tag macro 6; 1001 hold buffers at the tree and 227 at global route; the first form of the repairs (search step decided in the entry's own cycle) gave -17.76 ps and TNS -306.60 ps into responses.reach_reads with 49.1% and 73679 cells; not routed"
2026-12-27-core-b-final,2026-12-27,2b90bc3,5_1_grt,2.05,0,9.90,0,,12300,82830,54.9,"final revision of the same trial on 6 threads; 1519 hold buffers at the tree and 1092 at global route, twice run core-a's; floorplan check passes at 54.9%; the first form of the repairs gave -39.48 ps and TNS -413.95 ps (responses.skip to responses.reach) with 1118 hold buffers, 55.2% and 83632 cells; not routed"
2026-12-27-core-c,2026-12-27,2df399c,5_1_grt,-7.79,-8.00,8.20,0,,11017,73548,48.6,"base on 5 threads, RTL at the head with the core rows at 1.08 um from every die edge; worst path slots.slot_busy[2] into tag macro 1; 1516 hold buffers at the tree and 416 at global route; pins and M9 straps the same boxes as before; floorplan check passes; not routed"
2026-12-27-core-c-final,2026-12-27,2df399c,5_2_route,2.57,0,9.10,0,8709,12290,82656,54.2,"final revision of the same trial on 6 threads; worst path tags.update_data[197] into tag macro 1; 890 hold buffers at the tree and 1134 at global route; floorplan check passes at 54.2%; WNS TNS hold from global route; detailed route on 10 threads: 42141 violations after pass 0 and 9837 after pass 1, stopped in pass 2 at 8709 for landing; no sign-off"
2026-12-27-signoff-p,2026-12-27,79efae9,5_2_route,-12.05,-91.81,10.01,0,,10972,77736,48.4,"make signoff with the final routed first; base on 8 threads; worst path responses.queue_head[0] through the search's line compares into responses.record_step; 1862 hold buffers at the tree and 248 at global route; WNS TNS hold from global route and instances the flow's count with taps; detailed route 37609 violations after pass 0 and 9204 after pass 1, stopped in pass 2 for landing; no sign-off"
2026-12-27-signoff-p-final,2026-12-27,79efae9,7_eco,6.25,0,0.45,0,0,12071,82216,53.9,"final revision routed first on 14 threads in 8 passes (42370 9181 8049 502 30 7 7 0); -45.21 ps routed, 536 SLVT swaps in the ECO stage and no reroute; SIGNOFF FAIL on gatesim alone (+test=read_response out of time at gate level); floorplan check passes; make targets fails on placed instances only"
2026-12-29-final-eco-q,2026-12-29,f436062,7_eco,4.57,0,0.04,0,0,12265,82568,54.1,"final revision of the RTL of 0498725 on 7 threads; global route -15.68 ps; detailed route on 14 threads in 9 passes (42450 10098 8800 717 77 26 16 16 0); -40.01 ps and -2.10 ps hold routed; ECO q3: 1329 SLVT and 22 RVT swaps with registers included, no reroute; sign-off passed every item that finished (slack 36 of 36) and gave no verdict, since the machine stopped with gatesim, mutants and drc running; floorplan check passes; make targets fails on placed instances only"
2026-12-30-signoff-r,2026-12-30,f436062,7_eco,4.57,0,0.04,0,0,12265,82568,54.1,"make signoff with the final routed first on a new machine; global route -15.68 ps, detailed route 4.0 h on 14 threads in the same 9 passes as final-eco-q, ECO 1329 SLVT and 22 RVT swaps with no reroute; cell area, instances and utilization from run final-eco-q, whose database this run repeated; sign-off started and stopped for landing, no verdict"
2026-12-30-signoff-r-base,2026-12-30,f436062,5_1_grt,-2.16,-8.14,10.03,0,,10964,78264,,"base of the same run on 8 threads; 311 hold and 99 setup buffers at global route; instances the flow's count with taps; stopped waiting for the route lock, not routed"
2026-12-31-signoff-s,2026-12-31,55ea845,7_eco,-33.32,-33.32,5.09,0,0,11022,73481,48.6,"REVISIONS=base make signoff on 8 threads, the first layout of the RTL with the last hold of reads; global route +0.02 ps and +9.87 ps hold, no overflow, 78511 instances with taps; detailed route 103 min on 14 threads in 10 passes (39348 10232 8425 736 115 38 5 4 4 0); -40.32 ps routed; ECO 942 SLVT swaps to -15.06 ps, repair of 14 cells estimated at +5.50 ps, incremental route clean in its third attempt (936 667 657 33 1 0) and -33.37 ps after it; SIGNOFF FAIL on setup at SS alone (rsp_ready into responses.entries[1].entry_gate); instances from make targets"
