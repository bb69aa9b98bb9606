Bauska-LLC
==========

Bauska-LLC is the controller of one 512 KB eDRAM slice of a 2 MB last-level cache, placed four times on the chip. It looks up whole-line requests from the ring stop in 8 ways of 1,024 sets, moves one 64-byte line to or from the eDRAM every two core cycles, and stores every line as a 553-bit BCH codeword that corrects four errors and detects five, so the eDRAM can refresh at long intervals. A scrub walker reads every line in the background and rewrites lines that needed correcting. The block is built flat in the ASAP7 PDK at 1.066 GHz with OpenROAD-flow-scripts and our own Tcl for the floorplan, pins, macros, power grid and scan.

<img src="runs/2026-12-27-signoff-n_layout.png" width="800" alt="routed base revision, run 2026-12-27-signoff-n">

The design is **not signed off**. The RTL at the head of this repository repairs five faults that release 1.0 (commit f11ac9b, tagged v1.0) had: a held way given to a new miss, a replayed WRITE that lost the line register to a corrected rewrite, a FILL installed into a way that a double tag error had freed, a replay that kept the port from the FILL it waited for, and a fabric reset whose assertion could make the core repeat an AHB write. It also holds `req_ready` while the response side is behind, so that every clean line of every bench run of both revisions now leaves within the read-to-response bound of 6 cycles (159 cycles at worst before).

The last whole run, `make signoff` on a clean checkout of commit 87b3753 (run record 2026-12-27-signoff-n), laid out the five repairs but not the holds on `req_ready`. Both revisions gave SIGNOFF OPEN on the read-to-response goal alone (159 cycles in that commit's bench), with every layout, timing and electrical item passing: setup +5.7 ps and hold +4.8 ps on the base, setup +6.4 ps and hold +0.2 ps on the final. The holds add five flops, +4.1 um2 to the base and +0.5 um2 to the final in a flat synthesis, and the next whole run lays them out. `signoff run --release` was not run, since items are open.

Targets and results
-------------------

The layout figures of both revisions come from run 2026-12-27-signoff-n (commit 87b3753, the five repairs), each from `signoff run` or the check named in the row. Bench, coverage and mutant figures come from the bench of commit c7862d9, the RTL at the head, on both revisions (`signoff run --only lock,design,bench,coverage,mutants` in a clean-clone CI run).

| target | specification | base revision (2026-12-27-signoff-n, 87b3753) | final revision (2026-12-27-signoff-n, 87b3753) | check |
|---|---|---|---|---|
| core clock, setup at SS | 938 ps | +5.7 ps (`returns.port_data[54]` into `returns.syndromes.zero_flag[4].zero`) | +6.4 ps (`slots.slot_superseded[7]` into `tags.tags[1].macro`) | sign-off |
| hold at FF | 8 ps uncertainty | +4.8 ps (`scan_in[14]` to `corrections.queue_slot[6][1]`) | +0.2 ps (`corrections.result_errors[1]` to `scrub_result_errors[1]`) | sign-off |
| fabric clock | 2.5 ns, asynchronous | met | met | sign-off |
| port budgets | ring 375 ps, eDRAM 470 in and 420 out, AHB 1.1 ns | met at SS, TT and FF | met at SS, TT and FF | sign-off |
| port register skew | within 46.9 ps of the mean arrival | 29.7 ps at SS, 30.5 at TT, 32.3 at FF (1,606 registers) | 31.6 ps at SS, 27.2 at TT, 24.3 at FF (1,608 registers) | sign-off |
| clock pin slew | 60 ps at TT (sign-off) | 46.0 ps | 44.4 ps | sign-off |
| signal slew | 320 ps at SS | 309.0 ps | 314.0 ps | sign-off |
| mean clock arrival over every clk register | 355 ps within 20 ps at SS (our own target) | 346.3 ps | 370.5 ps | `make targets` and sign-off |
| clean line rate | one line every 2 cycles | 2.000 cycles a line at eDRAM latency 10 | 2.000 (engine off). Under continuous scrub with errors (both `CONTROL` bits set, `SCRUB_RATE` 4, eDRAM latency 10) clean READ hits get their RDATA at one line every 2.10 cycles (2.102 to 2.105 measured), because scrub reads and rewrites take array cycles of their own. The array then samples one command every 2.000 cycles, scrub reads and rewrites counted | bench, c7862d9 |
| request to eDRAM command | 6 cycles | 5 | 5 | bench, c7862d9 |
| first read beat to first response beat | 6 cycles | 4 in the workload run; 6 at worst over all runs (159 in the bench of the laid-out commit 87b3753) | 4; 6 at worst over all runs | bench, c7862d9 |
| demand correction under continuous scrub | equal to the idle figure | | 0 cycles more (`bench_scrub_demand_delay_cycles`) | bench, c7862d9 |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.41% lines, 98.76% branches, 28 of 30 and 17 of 20 mutants (bench of c7862d9) | 99.45% lines, 98.88% branches, 28 of 30 and 18 of 20 mutants (bench of 87b3753 in the run) | sign-off |
| placed instances | about 48,000 (base), 52,000 (final), within 5% | 70,601 routed (open, see below) | 79,312 routed (open) | `make targets` |
| utilization | 48% (base), 52% (final) | 49.0% routed | 54.7% routed (open, see below) | floorplan check |
| outline | about 2.5:1, long side south | 2.45:1, die 300.186 x 122.580 um | the same outline, pins, macros and grid (`make identity`) | `make targets` |
| pins | south: ring and eDRAM in column order; north: AHB, clocks, reset, scan | 1,197 south pins in column order, 124 north | identical, and the same LEF pins (`make views-pins`) | floorplan check |
| scan | 16 chains, clock gating | 16 chains (15 of 685 or 686 flops on clk, 93 on hclk), shift simulation passes through every chain of the ECO database | 16 chains (15 of 749 or 750 flops on clk, 93 on hclk), shift simulation passes through every chain of the ECO database | `make scan-sim` |
| signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7; 0 opens, shorts and rule violations at sign-off | the same | sign-off |
| DRC, LVS | clean | DRC deck passes on the 81 of 403 windows that it drew; LVS (metal traced to the cells' pins, no device extraction in the kit) passes | the same | sign-off |
| antennas | clean | not judged: sign-off has no antenna rules for the kit | not judged | sign-off |
| SLVT share | at most 32% of cells | 9.9% | 9.5% | `make targets` |
| static IR drop | 2.5% per rail | VDD 1.51%, VSS 1.11% (estimate: SRAM power from the specification's figures) | VDD 1.51%, VSS 1.11% (estimate) | sign-off |
| power |  | 60.7 mW on the workload at 938 ps (estimate, typical-only SRAM views) | 62.1 mW on the workload (estimate) | sign-off |
| equivalence, gate-level bench | pass | equiv and rtl pass; gatesim passes every run at four initial contents | the same | sign-off |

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
- the repairs of the five faults named above. Victim choice and the RETRY test take the ways that the miss queue keeps for other lines, a replay that finds no way sits out until an install or a finished replay, a replayed WRITE keeps the line register in its admission cycle, and the request to the core is raised from flops alone with the transfer registers following the access until it rises. Each of the first four has a bench case that failed on the RTL before its repair (`+test=retry` cases `pending_tag`, `held_dirty`, `held_full` and `waiter_way`, `+test=errors` case `rewrite_race`, `+test=scrub` case `scrub_rewrite_race`). The fifth rests on the RTL and the crossing reason in the sign-off configuration, and has no bench case;
- the read-to-response bound in the RTL and its bench. `req_ready` is held while a line waits in the buffer for a read-out or a head waits, from the decision of a dirty eviction until its victim is back clean or patched, and for four cycles after each replay (specification, RTL freeze; pipeline description, Responses). The worst clean line over every run is 6 cycles in both revisions, where it was 159 in `+test=backpressure` and 57 in `+test=errors`, whose cases (c) and (b) of the bound failed before. The bench now takes a line as clean by what the array holds when it samples the read command, and checks that against the beats returned;
- the self-checking testbench of both revisions, with coverage and mutants in CI (99.41% of lines, 98.76% of branches, 28 of 30 and 17 of 20 mutants on commit c7862d9), the four-state reset simulation on the RTL and on each revision's routed netlist, and the gate-level bench at four initial contents;
- both revisions built by the same scripts into the same outline, pins, macros and power grid (`make identity`, which fails on a moved pin);
- the clock tree with our own root, leaf splitting, gate balancing, SRAM repeater chains and port register balancing, with the clock review CR-1 to CR-5 closed;
- `make signoff` of the five repairs for both revisions (run 2026-12-27-signoff-n, commit 87b3753): every sign-off item but the read-to-response goal passes on each routed revision (setup, hold, slew, the clock checks, routing, DRC on the deck's windows, LVS, static IR drop, equivalence, the gate-level bench, crossings, power and the floorplan fault case), and so do the four-state reset of the RTL and of each netlist, the scan shift and the floorplan check. The final's hold passes by 0.2 ps at FF, with nothing to spare. The identity of the two revisions' floorplans, pins, macros and grid, their LEF pins, the hand-off views of both and every bad-input case of our own checks pass as well;
- the integration notes (doc/integration.rst), with the hand-off views of both revisions rebuilt in run 2026-12-27-signoff-n, whose Liberty stays inside the notes' margins (at most 33.6 ps of setup and 36.5 ps of hold gained at the slow corner);
- CI: a clean-clone run of `.ci/run` on commit c7862d9, the RTL and bench at the head, passed 3 of 3 steps in 23 minutes on 4 threads, and only the run record, the README, the integration notes and signoff/pending changed after it.

Open (the first two have rows in signoff/pending under keys of our own):

- the final revision's utilization against 52%: 54.7% routed from the repaired RTL (run 2026-12-27-signoff-n), as in release 1.0, within the floorplan check's 3 points. Its cells cover about 12.7% more area than the base's, where the plan assumed 8%. The scrub engine's solver and search come to 7.0% of the base's logic, and its one-line buffer and rewrite path add 5.3 points that the plan did not count. Three trials (run 2026-12-25-final-area-a) took the final to 54.2% with a serial scrub solver, 54.3% with a stepped Chien evaluation, and made it larger with the flow's area mapping. The serial solver moves the scrub result from 45 to 84 cycles, which the specification and two bench runs rest on;
- the placed instance count, which `make targets` holds within 5% of the requirements' 48,000 (base) and 52,000 (final). The routed base has 70,601 (run 2026-12-27-signoff-n, 87b3753) and the final 79,312, 47.1% and 52.5% over. The control logic, about 10,400 flops of the scan design and the clock, hold, port and repair buffers were not in the estimate, and `CHIEN_POSITIONS` is already at its floor of 16. The design is neither padded nor cut to meet the figures;
- the holds on `req_ready` laid out and signed off in both revisions, and the hand-off views rebuilt from the RTL at the head;
- the scrub engine is not placed beside the corrector: each of four fences for the two correctors (run 2026-12-23-final-place-b) lost setup at placement against none (-3.8 to -45.6 ps against +30.1 ps), so the flow places them without a fence;
- `signoff run --release`, which waits for the items above.

Weaknesses known and not yet covered: the holds on `req_ready` cost the throughput of dirty evictions, each of which holds the ring for about L + 6 cycles, so `+test=fullrate` takes 8 us of simulated time against 6 us before; the pipeline description names three cases that the holds leave open and that no run reaches (a replayed READ behind a line or WB waiting in the buffer, a clean line of the victim's set whose low 8 tag bits equal the victim's, and the second message after a miss that waited in the port register when both messages ahead evict dirty lines with wrong bits). The mean clock arrival has moved between 346.1 ps (run signoff-h) and 373.7 ps (signoff-j) from build to build, inside our 355 ps within 20 ps but not under the clock step's control (346.3 ps for the base of run signoff-n). The base's ECO stage has had to repair slews and route again in every whole run, and its incremental route has stopped on a pin without an access point in each of the last two runs, so the stage took 110 minutes in run signoff-m and 69 in signoff-n. The DRC deck ran on 81 of the die's 403 windows, and the others have not been drawn. A whole run of both revisions takes almost six hours (5 hours 52 minutes in run signoff-n), because the two detailed routes, ECO stages and sign-off runs take turns for memory. The final's hold passed by 0.2 ps at FF in that run, so a rebuild can miss it, and the ECO stage repairs hold only where it finds a miss. Under continuous scrub with errors in every line, a replayed WRITE gave the line register to about 15 corrected rewrites in a row and waited about 1,000 cycles for its admission (seen in a bench variant, not in a listed run); the interface sets no bound on this wait. The fabric reset's assertion is covered by its written reason alone, and no bench case drives it inside a capture window.

The Liberty views are optimistic against the block's own timing by up to 33.6 ps of setup and 33.2 ps of hold at the slow corner (base views of run 2026-12-27-signoff-n), mostly because the timing model drops the 5% derate. doc/integration.rst gives the margins to add.
