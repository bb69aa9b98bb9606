Bauska-LLC
==========

Bauska-LLC is the controller of one 512 KB eDRAM slice of a 2 MB last-level cache, placed four times on the chip. It looks up whole-line requests from the ring stop in 8 ways of 1,024 sets, moves one 64-byte line to or from the eDRAM every two core cycles, and stores every line as a 553-bit BCH codeword that corrects four errors and detects five, so the eDRAM can refresh at long intervals. A scrub walker reads every line in the background and rewrites lines that needed correcting. The block is built flat in the ASAP7 PDK at 1.066 GHz with OpenROAD-flow-scripts and our own Tcl for the floorplan, pins, macros, power grid and scan.

<img src="runs/2026-12-31-signoff-s_layout.png" width="800" alt="base revision of commit 55ea845 after the ECO stage, run 2026-12-31-signoff-s">

The design is **not signed off**. The RTL at the head of this repository repairs the faults that release 1.0 (commit f11ac9b, tagged v1.0) had: a held way given to a new miss, a replayed WRITE that lost the line register to a corrected rewrite, a FILL installed into a way that a double tag error had freed, a replay that kept the port from the FILL it waited for, a fabric reset whose assertion could make the core repeat an AHB write or perform one with data that the bus drove during the reset, a line injection that a move of `INJECT_LINEn` split across the two beats of a write, clean lines over the read-to-response bound of 6 cycles behind responses that wait, also after a stall of `rsp_ready`, and a response queue search that let a WACK leave ahead of an older WB or RETRY of its own line. Every clean line of every bench run of both revisions leaves within the bound, the bench's cases (a) to (i), `stall_mix`, `stall_random`, `stall_hold`, `stall_overtake` and `stall_stream` included, and every response leaves in the order that the interface gives. The last repair, a hold of reads after a stall of `rsp_ready` that counts only the beats ahead of the next read's RDATA (commits 0c11cd7 and 36653e5), is laid out only in the base revision of commit 55ea845, and the others after commit 714c1e8 (the fabric reset's data, the injection mask, and the response queue's search, swap, holds and passing of an RDATA that waits at the head for a line of its own address) in that base and in the final revision of commit f436062. Sign-off failed the first and has given the second no verdict, so no signed-off layout of either revision holds them.

The latest run, `REVISIONS=base make signoff` of commit 55ea845 (run record 2026-12-31-signoff-s), is the first layout of the RTL at the head. Its base gave **SIGNOFF FAIL** on setup at SS alone: -33.3 ps on one endpoint of 22,565, from the ring input `rsp_ready` into the enable of the clock gate of response entry 1. The ECO stage's repair had estimated that path at +5.5 ps or better, and the route of the nets of the two cells that it resized gave at least 38 ps of it back; at that commit the stage only swapped Vt after its route, and every data cell on the path was already SLVT. Hold was +5.09 ps at FF, and every other sign-off item passed, the gate-level bench on the routed netlist with `+test=read_response` among them. The final revision was left out of the run, since a whole run of both revisions takes about nine hours.

For each revision, the last finished layout: the base's is that of run 2026-12-31-signoff-s above (55ea845, every repair, SIGNOFF FAIL on setup), and its last signed-off layout is of commit 714c1e8 (run 2026-12-27-signoff-o, SIGNOFF PASS), which holds none of the repairs after that commit. The final's is of commit f436062 (runs 2026-12-29-final-eco-q and 2026-12-30-signoff-r), with the wider core rows and without the last hold of reads: setup +4.57 ps at SS and hold +0.04 ps at FF after the ECO stage's 1,329 SLVT and 22 RVT swaps, and no sign-off verdict, since run final-eco-q's sign-off was cut off by a machine stop after every item that had finished passed (slack 36 of 36 among them), and run signoff-r's had only started when it was stopped. `signoff run --release` was not run, since items are open.

Targets and results
-------------------

The base's layout figures come from run 2026-12-31-signoff-s (commit 55ea845, the RTL at the head, SIGNOFF FAIL on setup) and the final's from run 2026-12-30-signoff-r (commit f436062, without the last hold of reads, no verdict: sign-off was still running), each from `signoff run` or the check named in the row. Bench figures come from the RTL and bench of commit 405f242, which are those at the head, on both revisions (`signoff run --only lock,design,bench`, and the bench's own runs of every plusarg for the worst line), and the base's coverage and mutant figures from the sign-off of run signoff-s, which match a clean-clone CI run of commit bbd7cfe.

| target | specification | base revision (2026-12-31-signoff-s, 55ea845) | final revision (2026-12-30-signoff-r, f436062) | check |
|---|---|---|---|---|
| core clock, setup at SS | 938 ps | **-33.3 ps** (`rsp_ready` into the enable of `responses.entries[1].entry_gate`), 1 of 22,565 endpoints: sign-off fails (open) | +4.57 ps in the ECO stage's timing; sign-off read +4.569 ps (`responses.skip[0]` into `responses.stepped_line[28]`) on the same database in run final-eco-q | sign-off |
| hold at FF | 8 ps uncertainty | +5.09 ps (`responses.entry_data[427]` to the scan input of `responses.entry_opcode[3]`) | +0.04 ps in the ECO stage's timing; sign-off read +0.044 ps (`responses.entry_data[578]` to `responses.entry_data[322]`) in run final-eco-q | sign-off |
| fabric clock | 2.5 ns, asynchronous | met | met | sign-off |
| port budgets | ring 375 ps, eDRAM 470 in and 420 out, AHB 1.1 ns | met at SS, TT and FF but for `rsp_ready` into the clock gate above | met at SS, TT and FF | sign-off |
| port register skew | within 46.9 ps of the mean arrival | 35.0 ps at SS, 35.4 at TT, 35.8 at FF (1,616 registers) | not read (no verdict) | sign-off |
| clock pin slew | 60 ps at TT (sign-off) | 46.0 ps | not read (no verdict) | sign-off |
| signal slew | 320 ps at SS | 299.1 ps | within the limit (sign-off's electrical item passed in run final-eco-q) | sign-off |
| mean clock arrival over every clk register | 355 ps within 20 ps at SS (our own target) | 359.4 ps at 10,437 registers | 359.4 ps (run final-eco-q) | `make targets` and sign-off |
| clean line rate | one line every 2 cycles | 2.000 cycles a line at eDRAM latency 10 | 2.000 (engine off). Under continuous scrub with errors (both `CONTROL` bits set, `SCRUB_RATE` 4, eDRAM latency 10) clean READ hits get their RDATA at one line every 2.10 cycles (2.102 to 2.105 measured in an earlier bench), because scrub reads and rewrites take array cycles of their own. The array then samples one command every 2.000 cycles, scrub reads and rewrites counted | bench, 405f242 |
| request to eDRAM command | 6 cycles | 5 | 5 | bench, 405f242 |
| first read beat to first response beat | 6 cycles | 4 in the workload run; 6 at worst over all runs, with the read-to-response cases (a) to (i) and their variants at 4 to 6, `stall_mix` and `stall_random` at 4 or 5, `stall_hold` and `stall_overtake` at 4 and `stall_stream` at 5 or 6 | 4; 6 at worst over all runs | bench, 405f242 |
| demand correction under continuous scrub | equal to the idle figure | | 0 cycles more (`bench_scrub_demand_delay_cycles`) | bench, 405f242 |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.45% lines, 98.87% branches, 28 of 30 and 18 of 20 mutants | passed in run final-eco-q on the bench of 0498725; figures not kept | sign-off |
| placed instances | about 48,000 (base), 52,000 (final), within 5% | 73,481 routed (open, see below) | 82,568 routed (open) | `make targets` |
| utilization | 48% (base), 52% (final) | 48.6% routed | 54.1% routed in the wider core, within the floorplan check's 3 points; the 52% target is open (see below) | floorplan check |
| outline | about 2.5:1, long side south | 2.45:1, die 300.186 x 122.580 um | the same outline, pins, macros and grid (`make identity` of the floorplans, run 2026-12-27-signoff-n; not run on this layout) | `make targets` |
| pins | south: ring and eDRAM in column order; north: AHB, clocks, reset, scan | 1,197 south pins in column order, 124 north | identical (run signoff-n); not checked on this layout | floorplan check |
| scan | 16 chains, clock gating | 16 chains (15 of 695 or 696 flops on clk, 93 on hclk), shift simulation passes through every chain of the ECO database | 16 chains (15 of 755 or 756 flops on clk, 93 on hclk), shift simulation passes through every chain of the ECO database (run final-eco-q) | `make scan-sim` |
| signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7; 0 opens, shorts and rule violations at sign-off | the same | sign-off |
| DRC, LVS | clean | DRC deck passes on the 81 of 403 windows that it drew; LVS (metal traced to the cells' pins, no device extraction in the kit) passes | the same | sign-off |
| antennas | clean | not judged: sign-off has no antenna rules for the kit | not judged | sign-off |
| SLVT share | at most 32% of cells | 10.3% | 8.9% | `make targets` |
| static IR drop | 2.5% per rail | VDD 1.51%, VSS 1.11% (estimate: SRAM power from the specification's figures) | not read (no verdict) | sign-off |
| power |  | 61.5 mW on the workload at 938 ps (estimate, typical-only SRAM views) | 62.7 mW on the workload (estimate, run final-eco-q) | sign-off |
| equivalence, gate-level bench | pass | equiv and rtl pass; gatesim passes every run at four initial contents, `+test=read_response` included | equiv passed in run final-eco-q; the gate-level bench had not finished in either run | sign-off |

Using the repository
--------------------

The tools come with the machine image: the `signoff` command (the project's sign-off, which the project needs and does not contain), Verilator, Icarus Verilog, Yosys, OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs rumur (the Debian package `rumur`), which the image does not always have, and says so when it is missing.

| command | what it does |
|---|---|
| `make ci` | the test command: signoff lock, design, bench, coverage and mutants on the RTL, lock, design and bench of the final revision, then the flow through placement with its checks, `signoff run --early` and the floorplan check |
| `make bench` | the testbench on the RTL through `signoff run --only lock,design,bench` |
| `make model` | the Murphi models of the messages, the pipeline and the final revision's scrub engine path (outside CI) |
| `make model-faults` | three faulty copies of the scrub engine model, each of which must fail its named assertion (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | flow stages of the base revision into build/flow/results/asap7/bauska/base; a stage is redone when the content of its inputs changes |
| `make final VARIANT=final` (or any stage) | the same stages for the final revision, from design-final.json and its defines, into build/flow/results/asap7/bauska/final |
| `make identity` | the final revision's floorplan against the base's: pins, macros and the power grid must be the same |
| `make signoff` | a clean checkout of HEAD with both revisions rebuilt to GDS in build/release, side by side on 8 and 7 threads with their detailed routes, ECO stages and sign-off runs taking turns (the detailed route and the ECO stage on 14 threads), then `signoff run --record` and our own checks on each, the identity check, the views and the bad-input cases (hours, outside CI); `REVISIONS=base` leaves the final out and marks the checks that need it as not run |
| `make targets` | the routed targets that sign-off does not measure: placed instances, SLVT share, outline, clock insertion |
| `make xprop`, `make scan-sim` | four-state reset simulation, scan shift through every chain |
| `make xprop-fault`, `scan-sim-fault`, `targets-fault`, `floorplan-fault`, `identity-fault` | each own check run on a bad input, which it must fail |
| `make views`, `views-pins` | hand-off views of a routed revision in build/views/VARIANT (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC by mode), and the two revisions' LEF pins compared |

Documents
---------

- doc/interface.rst: ports, messages, cache rules, line code, registers, latency (the port-level specification)
- doc/spec.rst: the specification of the internals, floorplan and clocking, with doc/pipeline.rst and doc/models.rst
- doc/design_review.rst: the review findings and what covers each
- doc/integration.rst: integration notes for the chip (placements, clocks and resets, budgets, power, test, views)
- runs/: the table of flow runs and a record of each run that decided something

Status
------

Closed:

- the port-level interface and the specification, the Murphi models (`make model`: messages, pipeline and the final revision's scrub engine path, with three faulty copies of the scrub model that `make model-faults` requires to fail), and the reference model;
- the RTL of both revisions at full size with `CHIEN_POSITIONS` at 16, RTL freeze with the outline fixed from the routed area, and the final revision's plan reviewed (FR-1 to FR-5 in doc/design_review.rst) with its logic behind the `FINAL_REVISION` define;
- the repairs of the faults named above, each with a bench case that failed on the RTL before it: victim choice and the RETRY test take the ways that the miss queue keeps for other lines, and a replay that finds no way sits out until an install or a finished replay (`+test=retry` cases `pending_tag`, `held_dirty`, `held_full` and `waiter_way`); a replayed WRITE keeps the line register in its admission cycle (`+test=errors` case `rewrite_race`, `+test=scrub` case `scrub_rewrite_race`); the fabric side takes the data phase at one edge behind a gate enabled from flops alone and raises the request one edge later only with `hresetn` still high (`+test=resets`, a sweep of synchronous and asynchronous assertions over the data phase, which failed on 714c1e8 with the HWDATA of the reset cycle in INJECT_TAG); a new injection mask waits for the edge after a write's beat 0 (`+test=errors`, a move of INJECT_LINE3 across the two beats, which failed with both or neither position flipped);
- the read-to-response bound in the RTL and its bench. `req_ready` is held while a line waits in the buffer for a read-out or a head waits, from the decision of a dirty eviction until its victim is back clean or patched, and for four cycles after each replay. A search of the response queue lets an entry, and the one right behind it, pass a waiting head and an entry that may not pass it, stepping over MISS entries and one entry of a recorded line, and it takes a WACK, RETRY, FILL or zero-data RDATA only while no WB part is at the head, in the entry that stays or among the entries stepped over. An RDATA that waits at the head for a set-aside line of its own address lets later entries pass. Reads wait while two or more landed lines wait to be sent, and after a stall of `rsp_ready` while five or more beats stand ahead of the next read's RDATA, unless the cycles with `rsp_ready` high since the previous read outnumber the beats between the two RDATAs, and replays wait while the response side is behind (specification, RTL freeze; pipeline description, Responses). `+test=read_response` cases (a) to (i) and their variants, which gave up to 103 cycles on the RTL before these changes, `+test=backpressure` cases `stall_mix` and `stall_random` (up to 23 cycles on commit 045e77e), `stall_hold` and `stall_overtake` (8 and 12 to 21 cycles on commit 5501928) and `stall_stream` (random traffic under random stalls, 14 to 19 cycles on commit 71e57fe) fail the run over 6 cycles and stay within it, and the worst clean line over every bench run is 6 cycles in both revisions. `+test=retry` cases `writeback_order` and `retry_order` fail when a WACK leaves ahead of the WB of its line's older dirty copy or of a RETRY of its line, as both did on commit 045e77e, and pass. `+test=errors` also fails when `req_ready` rises while a corrected line waits behind clean lines that passed it;
- the self-checking testbench of both revisions, with coverage and mutants in CI (99.45% lines, 98.87% branches, 28 of 30 and 18 of 20 mutants on the RTL and bench of commit 405f242), the four-state reset simulation on the RTL and on each revision's routed netlist, and the gate-level bench at four initial contents;
- both revisions built by the same scripts into the same outline, pins, macros and power grid (`make identity`, which fails on a moved pin);
- the clock tree with our own root, leaf splitting, gate balancing, SRAM repeater chains and port register balancing, with the clock review CR-1 to CR-4 closed (CR-5, the enables of the clock gates, is open: see setup below);
- `make signoff` of the holds on `req_ready` (run 2026-12-27-signoff-o, commit 714c1e8): SIGNOFF PASS on the base, with every sign-off item passing (setup, hold, slew, the clock checks, routing, DRC on the deck's windows, LVS, static IR drop, equivalence, the gate-level bench, crossings, power, the goals and the floorplan fault case), and the four-state reset of the RTL and of its netlist, the scan shift and the floorplan check passing too.
- the final revision's setup at SS in the flow: the ECO stage takes registers to SLVT where their inputs and outputs have 8 ps of hold room and a launch register to RVT for hold, which gave +4.57 ps and +0.04 ps on the routed final of the RTL of 0498725 in runs 2026-12-29-final-eco-q and 2026-12-30-signoff-r alike (sign-off's slack item passed at +4.569 ps in the first). The sign-off verdict of that layout is still open, below;
- the integration notes (doc/integration.rst), with the hand-off views of the base rebuilt in run 2026-12-27-signoff-o and those of the final in run 2026-12-27-signoff-n;
- CI: a clean-clone run of `.ci/run` on commit bbd7cfe passed 3 of 3 steps in 26 minutes on 4 threads at the lowest priority beside the placement of run 2026-12-31-signoff-s, and after it only the README, the design review, the ECO stage's script (which CI does not run), signoff/pending and the run records changed.

Open (the first two have rows in signoff/pending under keys of our own):

- the final revision's utilization against 52%: 54.1% routed in the wider core (run 2026-12-30-signoff-r, commit f436062), within the floorplan check's 3 points, after 55.1% routed in the narrower core of run 2026-12-27-signoff-o. Its hold buffers move by several hundred from one build to the next (run 2026-12-27-core-b), which the floorplan check's margin has to absorb. The flow's synthesis of the final came out 94 um2 larger with the holds on `req_ready`, which a flat synthesis puts at +0.5 um2, and the later repairs add about 80 um2 at synthesis. Its cells cover about 12.7% more area than the base's, where the plan assumed 8%: the scrub engine's solver and search come to 7.0% of the base's logic, and its one-line buffer and rewrite path add 5.3 points. The one reduction found, a serial scrub solver (54.2% at global route in run 2026-12-25-final-area-a), moves the scrub result from 45 to 84 cycles, which the specification and two bench runs rest on, and has not been applied;
- the placed instance count, which `make targets` holds within 5% of the requirements' 48,000 (base) and 52,000 (final). The routed base has 73,481 (run 2026-12-31-signoff-s) and the final 82,568 (run 2026-12-30-signoff-r), 53.1% and 58.8% over. The control logic, about 10,400 flops of the scan design and the clock, hold, port and repair buffers were not in the estimate, and `CHIEN_POSITIONS` is already at its floor of 16. The design is neither padded nor cut to meet the figures;
- setup at SS on the base of the RTL at the head: -33.3 ps at sign-off in run 2026-12-31-signoff-s (commit 55ea845), on one endpoint, the enable of response entry 1's clock gate from the ring input `rsp_ready` (review finding CR-5). At that commit the ECO stage repaired with the placement's estimate on the nets that it changed and, after routing them, only swapped Vt, so what the route gave back stayed. The stage still ends without failing on a negative slack, which sign-off then reports, since a failed stage would leave sign-off the routed database without any ECO. `repair_timing` on that routed database with its extracted parasitics mends the path by swapping two inputs of one gate (+5.67 ps in its own timing, a probe outside the flow). The ECO stage now repairs a second time on the routed wires and routes the cells that it changes, swapped inputs included, when the first round leaves a miss (flow/eco.tcl). That stage has not run yet, and it is not a mend: a standalone copy of its second round on run signoff-s's database routed clean, but setup came out at **-44.89 ps** after the new route (hold +5.08 ps), worse than before it, so the route of the swapped gate's nets again gave back more than the repair's estimate. The path from `rsp_ready` to the response entries' clock gates needs a cause found and mended, in the flow or in the design;
- the final revision of the RTL at the head, which has no layout. Its last finished layout is of commit f436062 (runs 2026-12-29-final-eco-q and 2026-12-30-signoff-r), without the last hold of reads, with setup +4.57 ps and hold +0.04 ps after the ECO stage and no sign-off verdict. No hand-off views come from the RTL at the head: the base's views of run signoff-s were built from a layout that failed sign-off (they gain at most 35.3 ps of setup and 31.3 ps of hold at the slow corner against the block, within the integration notes' margins), so the integration notes keep those of runs signoff-o and signoff-n. A whole run of both revisions takes about nine hours, because the two detailed routes (1.7 hours for the base in run signoff-s, four for the final in run signoff-r), the ECO stages and the sign-off runs take turns for memory;
- the gate-level bench of `+test=read_response` on the final revision's routed netlist, which simulates about 1 ms and ran out of the sign-off command's 20 minutes near its end in run 2026-12-27-signoff-p. Sign-off now gives each bench run twice that time (patience 2 in signoff/bauska.toml); on the routed base of run 2026-12-31-signoff-s every gate-level run passed with it, `+test=read_response` included, but no routed final has run it since;
- the scrub engine is not placed beside the corrector: each of four fences for the two correctors (run 2026-12-23-final-place-b) lost setup at placement against none (-3.8 to -45.6 ps against +30.1 ps), so the flow places them without a fence;
- `signoff run --release`, which waits for the items above.

Weaknesses known and not yet covered: the holds on `req_ready` cost the throughput of dirty evictions, each of which holds the ring for about L + 6 cycles, so `+test=fullrate` takes 8 us of simulated time against 6 us without them. The pipeline description names the cases that the response queue's search leaves open (a clean line behind a waiting head and, between them, two entries of two other lines that cannot pass, such as two WACKs with WBs, or more than 15 places), which no run reaches. The hold of reads after a stall of `rsp_ready` waits for fewer than five beats ahead of the next read's RDATA, a figure taken from the argument that a read lands at least four cycles after its issue, and lets a read go earlier by a spacing rule. The cases `stall_hold`, `stall_overtake`, `stall_stream`, `stall_mix` and `stall_random` and the random runs stay within the bound with it, but no proof covers every mix of responses ahead of a line. `stall_stream` found the old fault in about 1.6% of the random draws tried (42 of 2,692 on the base), so it is a regression case over three draws and not a search. Four hand-made mutants of the new hold survive `+test=backpressure`, each with the worst clean line at 6 cycles: the spacing rule never applied, the spacing rule's limit of seven cycles of `rsp_ready` low removed, its comparison made inclusive, and the hold not kept while reads wait (a stress bench outside the repository showed 8 cycles for the last). They have no killing test yet. At `CHIEN_POSITIONS` 64, `+test=scrub` fails on the head and on the RTL before the change alike, because the bench expects the 45-cycle correction of 16 positions. The bench's runs take 67 s of simulation in all on the base (clean-clone CI run of 405f242) and about 106 s on the final (a loaded machine), over the 40 s that sign-off expects, so its gate-level bench and mutant runs are slower; `+test=read_response` alone takes about 28 s since cases (g) to (i). The base's ECO stage has had to repair and route again in every whole run, and its incremental route has stopped on a pin without an access point in each of the last four that routed the base, twice in run signoff-s, where the stage took 112 minutes with its third attempt the last that it allows. The DRC deck ran on 81 of the die's 403 windows, and the others have not been drawn. A whole run of both revisions takes about nine hours, because the two detailed routes, ECO stages and sign-off runs take turns for memory, so it does not fit one working stretch of this machine. Under continuous scrub with errors in every line, a replayed WRITE gave the line register to about 15 corrected rewrites in a row and waited about 1,000 cycles for its admission (seen in a bench variant, not in a listed run); the interface sets no bound on this wait. The bench drives `hresetn` low at five points inside an `hclk` cycle, but an RTL simulation cannot show what a flop does inside its capture window, so that part rests on the design and the written reason of the crossing.

The Liberty views are optimistic against the block's own timing by up to 40.6 ps of setup and 34.1 ps of hold at the slow corner (base views of run 2026-12-27-signoff-o), mostly because the timing model drops the 5% derate. doc/integration.rst gives the margins to add.
