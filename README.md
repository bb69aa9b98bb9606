Bauska-LLC
==========

Bauska-LLC is the controller of one 512 KB eDRAM slice of a 2 MB last-level cache, placed four times on the chip. It looks up whole-line requests from the ring stop in 8 ways of 1,024 sets, moves one 64-byte line to or from the eDRAM every two core cycles, and stores every line as a 553-bit BCH codeword that corrects four errors and detects five, so the eDRAM can refresh at long intervals. A scrub walker reads every line in the background and rewrites lines that needed correcting. The block is built flat in the ASAP7 PDK at 1.066 GHz with OpenROAD-flow-scripts and our own Tcl for the floorplan, pins, macros, power grid and scan.

<img src="runs/2026-12-25-signoff-l_layout.png" width="800" alt="routed base revision, run 2026-12-25-signoff-l">

Release 1.0 is commit f11ac9b, tagged v1.0. The design is **not signed off**. `make signoff` on a clean checkout of f11ac9b (run record 2026-12-25-signoff-l) rebuilt both revisions from the RTL to GDS, ECO stages included, and each gave SIGNOFF OPEN: every layout, timing and electrical item passed at sign-off, and each revision is open only on the read-to-response bound (51 cycles in the backpressure run against 6), which its pending row lists with the five attempts made at it. In the same run our own checks passed on both revisions, except that the placed instance count of `make targets` now holds the requirements' figures and fails as listed under Open. The final's pins, macros and power grid matched the base's, the two LEFs had the same pins, the hand-off views of both were built and every bad-input case failed its check. `signoff run --release` was not run, since an item is open. Every figure in this README comes from that run of f11ac9b unless its row says otherwise.

Targets and results
-------------------

Sign-off figures come from `signoff run` in run 2026-12-25-signoff-l, and the other figures from the check named in the row in the same run. Bench figures come from the bench runs of the same sign-off.

| target | specification | base revision | final revision | run, commit |
|---|---|---|---|---|
| core clock, setup at SS | 938 ps | +5.8 ps (`tags.update_data[89]` to `wd_in[123]` of `tags.tags[0]`) | +7.4 ps (`tags.stage3_hit[3]` to `tags.update_data[82]`) | 2026-12-25-signoff-l, f11ac9b |
| hold at FF | 8 ps uncertainty | +5.0 ps (`walker.table_fifo.tail_pointer[0]` to `addr_in[0]` of `walker.table_fifo.ram`, estimate: typical-only SRAM view) | +2.5 ps (`misses.entry_tail[0]` to `tags.miss_queue_link[0]`) | 2026-12-25-signoff-l, f11ac9b |
| fabric clock | 2.5 ns, asynchronous | met | met | 2026-12-25-signoff-l, f11ac9b |
| port budgets | ring 375 ps, eDRAM 470 in and 420 out, AHB 1.1 ns | met at SS, TT and FF | met at SS, TT and FF | 2026-12-25-signoff-l, f11ac9b |
| port register skew | within 46.9 ps of the mean arrival | 30.3 ps at SS, 31.8 at TT, 33.2 at FF (1,608 registers) | 27.0 ps at SS, 21.9 at TT, 22.8 at FF (1,608 registers) | 2026-12-25-signoff-l, f11ac9b |
| clock pin slew | 60 ps at TT (sign-off) | 35.2 ps | 49.3 ps | 2026-12-25-signoff-l, f11ac9b |
| signal slew | 320 ps at SS | 315.4 ps | 305.8 ps | 2026-12-25-signoff-l, f11ac9b |
| mean clock arrival over every clk register | 355 ps within 20 ps at SS (our own target) | 372.4 ps | 368.5 ps | `make targets` and sign-off, 2026-12-25-signoff-l, f11ac9b |
| clean line rate | one line every 2 cycles | 2.000 cycles a line at eDRAM latency 10 | 2.000 (engine off). Under continuous scrub with errors (both `CONTROL` bits set, `SCRUB_RATE` 4, eDRAM latency 10) clean READ hits get their RDATA at one line every 2.10 cycles (2.102 to 2.105 measured), because scrub reads and rewrites take array cycles of their own. The array then samples one command every 2.000 cycles, scrub reads and rewrites counted | bench, 2026-12-25-signoff-l, f11ac9b |
| request to eDRAM command | 6 cycles | 5 | 5 | bench, 2026-12-25-signoff-l, f11ac9b |
| first read beat to first response beat | 6 cycles | 4 in the workload run; 51 at worst over all runs, in the backpressure run (open) | 4; 51 at worst (open) | bench, 2026-12-25-signoff-l, f11ac9b |
| demand correction under continuous scrub | equal to the idle figure | | 0 cycles more (`bench_scrub_demand_delay_cycles`) | bench, 2026-12-25-signoff-l, f11ac9b |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.53% lines, 98.90% branches, 28 of 30 and 17 of 20 mutants | 99.56% lines, 99.01% branches, 28 of 30 and 18 of 20 mutants | 2026-12-25-signoff-l, f11ac9b |
| placed instances | about 48,000 (base), 52,000 (final), within 5% | 69,812 routed (open, see below) | 79,425 routed (open) | `make targets`, 2026-12-25-signoff-l, f11ac9b |
| utilization | 48% (base), 52% (final) | 48.6% routed | 54.7% routed (open, see below) | floorplan check, 2026-12-25-signoff-l, f11ac9b |
| outline | about 2.5:1, long side south | 2.45:1, die 300.186 x 122.580 um | the same outline, pins, macros and grid (`make identity`) | `make targets`, 2026-12-25-signoff-l, f11ac9b |
| pins | south: ring and eDRAM in column order; north: AHB, clocks, reset, scan | 1,197 south pins in column order, 124 north | identical, and the same LEF pins (`make views-pins`) | floorplan check, 2026-12-25-signoff-l, f11ac9b |
| scan | 16 chains, clock gating | 16 chains (15 of 684 or 685 flops on clk, 92 on hclk), shift simulation passes through every chain of the ECO database | 16 chains (15 of 748 or 749 flops on clk, 92 on hclk), shift simulation passes through every chain of the ECO database | `make scan-sim`, 2026-12-25-signoff-l, f11ac9b |
| signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7; 0 opens, shorts and rule violations at sign-off | the same | 2026-12-25-signoff-l, f11ac9b |
| DRC, LVS | clean | DRC deck passes on the 81 of 403 windows that it drew; LVS (metal traced to the cells' pins, no device extraction in the kit) passes | the same | 2026-12-25-signoff-l, f11ac9b |
| antennas | clean | not judged: sign-off has no antenna rules for the kit | not judged | 2026-12-25-signoff-l, f11ac9b |
| SLVT share | at most 32% of cells | 9.0% | 9.3% | `make targets`, 2026-12-25-signoff-l, f11ac9b |
| static IR drop | 2.5% per rail | VDD 1.51%, VSS 1.11% at the weak-line table (estimate: SRAM power from the specification's figures) | VDD 1.51%, VSS 1.11% (estimate) | 2026-12-25-signoff-l, f11ac9b |
| power |  | 60.7 mW on the workload at 938 ps (estimate, typical-only SRAM views) | 62.1 mW on the workload (estimate) | 2026-12-25-signoff-l, f11ac9b |
| equivalence, gate-level bench | pass | equiv and rtl pass; gatesim passes every run at four initial contents | the same | 2026-12-25-signoff-l, f11ac9b |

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
- the self-checking testbench of both revisions, with coverage and mutants in CI, the four-state reset simulation on the RTL and on each revision's routed netlist, and the gate-level bench at four initial contents;
- both revisions built by the same scripts into the same outline, pins, macros and power grid (`make identity`, which fails on a moved pin);
- the clock tree with our own root, leaf splitting, gate balancing, SRAM repeater chains and port register balancing, with the clock review CR-1 to CR-5 closed;
- `make signoff` from a clean checkout of one commit for both revisions (release run 2026-12-25-signoff-l): setup, hold, slew, the clock checks, routing, DRC on the deck's windows, LVS, static IR drop, equivalence and our own checks but the placed instance count pass on both routed revisions, and the ECO stage's retry of a stopped route in a new session ran and routed clean;
- the hand-off views of both revisions (`make views`, each Liberty corner written in a session of its own), the LEF pin check (`make views-pins`) and the integration notes (doc/integration.rst), which agree with the release run;
- CI: a clean-clone run of `.ci/run` on commit f96a2a8 passed 3 of 3 steps in 22 minutes on 12 threads, and no flow or test file changed after it.

Open (the first three have rows in signoff/pending, the second and third under keys of our own):

- the read-to-response bound over every run: the workload run is at 4 cycles, and every run but backpressure is within 6. In the backpressure run a clean line behind two WBs whose victims are both being corrected waits 51 cycles, and a backlog that `rsp_ready` low leaves in the buffer while new lines keep landing gives 23. The fifth change to the response port is the last that fitted the base's placed area, and passing a waiting head is not in the pipeline model;
- the final revision's utilization, 54.7% routed against 52%, within the floorplan check's 3 points: its cells cover 12.7% more area than the base's, where the plan assumed 8%. The scrub engine's solver and search come to 7.0% of the base's logic, and its one-line buffer and rewrite path add 5.3 points that the plan did not count. Three trials (run 2026-12-25-final-area-a) took the final to 54.2% with a serial scrub solver, 54.3% with a stepped Chien evaluation, and made it larger with the flow's area mapping. Together the first two would leave it near 53.6%. The serial solver moves the scrub result from 45 to 84 cycles, which the specification and two bench runs rest on, so it is left for the next drop of the final and is not in release 1.0;
- the placed instance count, which `make targets` holds within 5% of the requirements' 48,000 (base) and 52,000 (final). The routed base has 69,812 and the final 79,425 (release run 2026-12-25-signoff-l, commit f11ac9b), 45.4% and 52.7% over, because the control logic, about 10,400 flops of the scan design and the clock, hold, port and repair buffers were not in the estimate, and `CHIEN_POSITIONS` is already at its floor of 16. The design is neither padded nor cut to meet the figures;
- the scrub engine is not placed beside the corrector: each of four fences for the two correctors (run 2026-12-23-final-place-b) lost setup at placement against none (-3.8 to -45.6 ps against +30.1 ps), so the flow places them without a fence;
- `signoff run --release`, which waits for the read bound.

Weaknesses known and not yet covered: the mean clock arrival has moved between 346.1 ps (run signoff-h) and 373.7 ps (signoff-j) from build to build, inside our 355 ps within 20 ps but not under the clock step's control (372.4 ps for the base of the release run); the base's ECO stage has had to repair slews that the global route's estimate kept under the repair's 20% margin and route again in every whole run, which costs about 45 minutes; the DRC deck ran on 81 of the die's 403 windows, and the others have not been drawn; a whole run of both revisions takes about 5 hours 15 minutes (run signoff-l), most of a working session.

The Liberty views are optimistic against the block's own timing by up to 32.0 ps of setup and 35.1 ps of hold at the slow corner (base views of run 2026-12-25-signoff-l), mostly because the timing model drops the 5% derate. doc/integration.rst gives the margins to add.
