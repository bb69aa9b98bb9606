Bauska-LLC
==========

Bauska-LLC is the controller of one 512 KB eDRAM slice of a 2 MB last-level cache, placed four times on the chip. It looks up whole-line requests from the ring stop in 8 ways of 1,024 sets, moves one 64-byte line to or from the eDRAM every two core cycles, and stores every line as a 553-bit BCH codeword that corrects four errors and detects five, so the eDRAM can refresh at long intervals. A scrub walker reads every line in the background and rewrites lines that needed correcting. The block is built flat in the ASAP7 PDK at 1.066 GHz with OpenROAD-flow-scripts and our own Tcl for the floorplan, pins, macros, power grid and scan.

<img src="runs/2026-12-26-signoff-m_layout.png" width="800" alt="routed base revision, run 2026-12-26-signoff-m">

The design is **not signed off**. The RTL at the head of this repository repairs five faults that release 1.0 (commit f11ac9b, tagged v1.0) had: a held way given to a new miss, a replayed WRITE that lost the line register to a corrected rewrite, a FILL installed into a way that a double tag error had freed, a replay that kept the port from the FILL it waited for, and a fabric reset whose assertion could make the core repeat an AHB write. `make signoff` on a clean checkout of commit ffd04e0 (run record 2026-12-26-signoff-m) started both revisions from the repaired RTL. The base went through its detailed route, ECO stage and sign-off, which gave SIGNOFF FAIL on one item, the floorplan fault case, whose clean placed base (46.4%) failed the check's placed target of that commit. Every layout, timing and electrical item passed (setup +5.0 ps, hold +4.8 ps), and the read-to-response goal is open as listed. Commit 9992f37 corrects the placed target from the growth of the later runs, and the fault case then passes on the same database. The run was stopped early in the final revision's detailed route, so the repaired final has reached global route only (setup -0.06 ps, no overflow, 54.9% utilization), and the final's routed figures below are still those of release run 2026-12-25-signoff-l of f11ac9b, from the RTL before the repairs. Two RTL commits came after ffd04e0 and have not been laid out: a request that waits behind a line keeps the way of the entry ahead of it, not the way that the tags show (commit 876882a, three flops and an AND-OR of three bits in the miss queue), and the miss queue's compares are written so that Icarus compiles them, with the same logic (commit fba7d09). `signoff run --release` was not run, since items are open.

Targets and results
-------------------

The base revision's figures come from run 2026-12-26-signoff-m (commit ffd04e0, the repaired RTL) and the final revision's from release run 2026-12-25-signoff-l (commit f11ac9b, before the repairs), each from `signoff run` or the check named in the row. Bench figures come from the bench of commit 4027b9b on both revisions (`signoff run --only lock,design,bench,coverage,mutants`).

| target | specification | base revision (2026-12-26-signoff-m, ffd04e0) | final revision (2026-12-25-signoff-l, f11ac9b) | check |
|---|---|---|---|---|
| core clock, setup at SS | 938 ps | +5.0 ps (`tags.update_inject_syndrome[3]` into `tags.tags[0]`) | +7.4 ps (`tags.stage3_hit[3]` to `tags.update_data[82]`) | sign-off |
| hold at FF | 8 ps uncertainty | +4.8 ps (`port.message_high[29]` to `writer.high[29]`) | +2.5 ps (`misses.entry_tail[0]` to `tags.miss_queue_link[0]`) | sign-off |
| fabric clock | 2.5 ns, asynchronous | met | met | sign-off |
| port budgets | ring 375 ps, eDRAM 470 in and 420 out, AHB 1.1 ns | met at SS, TT and FF | met at SS, TT and FF | sign-off |
| port register skew | within 46.9 ps of the mean arrival | 37.1 ps at SS, 31.6 at TT, 30.4 at FF (1,608 registers) | 27.0 ps at SS, 21.9 at TT, 22.8 at FF (1,608 registers) | sign-off |
| clock pin slew | 60 ps at TT (sign-off) | 40.3 ps | 49.3 ps | sign-off |
| signal slew | 320 ps at SS | 304.6 ps | 305.8 ps | sign-off |
| mean clock arrival over every clk register | 355 ps within 20 ps at SS (our own target) | 349.1 ps | 368.5 ps | `make targets` and sign-off |
| clean line rate | one line every 2 cycles | 2.000 cycles a line at eDRAM latency 10 | 2.000 (engine off). Under continuous scrub with errors (both `CONTROL` bits set, `SCRUB_RATE` 4, eDRAM latency 10) clean READ hits get their RDATA at one line every 2.10 cycles (2.102 to 2.105 measured), because scrub reads and rewrites take array cycles of their own. The array then samples one command every 2.000 cycles, scrub reads and rewrites counted | bench, 4027b9b |
| request to eDRAM command | 6 cycles | 5 | 5 | bench, 4027b9b |
| first read beat to first response beat | 6 cycles | 4 in the workload run; 159 at worst over all runs, in the backpressure run (open, see below) | 4; 159 at worst (open) | bench, 4027b9b |
| demand correction under continuous scrub | equal to the idle figure | | 0 cycles more (`bench_scrub_demand_delay_cycles`) | bench, 4027b9b |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.41% lines, 98.76% branches, 28 of 30 and 17 of 20 mutants (bench of 4027b9b) | 99.56% lines, 99.01% branches, 28 of 30 and 18 of 20 mutants (release bench) | sign-off |
| placed instances | about 48,000 (base), 52,000 (final), within 5% | 71,135 routed (open, see below) | 79,425 routed (open) | `make targets` |
| utilization | 48% (base), 52% (final) | 49.3% routed | 54.7% routed (open, see below) | floorplan check |
| outline | about 2.5:1, long side south | 2.45:1, die 300.186 x 122.580 um | the same outline, pins, macros and grid (`make identity`) | `make targets` |
| pins | south: ring and eDRAM in column order; north: AHB, clocks, reset, scan | 1,197 south pins in column order, 124 north | identical, and the same LEF pins (`make views-pins`) | floorplan check |
| scan | 16 chains, clock gating | 16 chains (15 of 685 or 686 flops on clk, 93 on hclk), shift simulation passes through every chain of the ECO database | 16 chains (15 of 748 or 749 flops on clk, 92 on hclk), shift simulation passes through every chain of the ECO database | `make scan-sim` |
| signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7; 0 opens, shorts and rule violations at sign-off | the same | sign-off |
| DRC, LVS | clean | DRC deck passes on the 81 of 403 windows that it drew; LVS (metal traced to the cells' pins, no device extraction in the kit) passes | the same | sign-off |
| antennas | clean | not judged: sign-off has no antenna rules for the kit | not judged | sign-off |
| SLVT share | at most 32% of cells | 8.9% | 9.3% | `make targets` |
| static IR drop | 2.5% per rail | VDD 1.51%, VSS 1.11% (estimate: SRAM power from the specification's figures) | VDD 1.51%, VSS 1.11% (estimate) | sign-off |
| power |  | 61.1 mW on the workload at 938 ps (estimate, typical-only SRAM views) | 62.1 mW on the workload (estimate) | sign-off |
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
- the repairs of the five faults named above. Victim choice and the RETRY test take the ways that the miss queue keeps for other lines, a replay that finds no way sits out until an install or a finished replay, a replayed WRITE keeps the line register in its admission cycle, and the request to the core is raised from flops alone with the transfer registers following the access until it rises. Each of the first four has a bench case that failed on the RTL before its repair (`+test=retry` cases `pending_tag`, `held_dirty`, `held_full` and `waiter_way`, `+test=errors` case `rewrite_race`, `+test=scrub` case `scrub_rewrite_race`, and the read-to-response cases of `+test=backpressure` and `+test=errors`, which record their figure only). The fifth rests on the RTL and the crossing reason in the sign-off configuration, and has no bench case;
- the self-checking testbench of both revisions, with coverage and mutants in CI (99.41% of lines, 98.76% of branches, 28 of 30 and 17 of 20 mutants on commit 4027b9b), the four-state reset simulation on the RTL and on each revision's routed netlist, and the gate-level bench at four initial contents;
- both revisions built by the same scripts into the same outline, pins, macros and power grid (`make identity`, which fails on a moved pin);
- the clock tree with our own root, leaf splitting, gate balancing, SRAM repeater chains and port register balancing, with the clock review CR-1 to CR-5 closed;
- `make signoff` of the repaired RTL for the base (run 2026-12-26-signoff-m, commit ffd04e0): setup, hold, slew, the clock checks, routing, DRC on the deck's windows, LVS, static IR drop, equivalence, the gate-level bench, crossings and power pass on the routed base, and so do the four-state reset of its netlist, the scan shift and the floorplan check. The floorplan fault case passes with the corrected placed target, and the four-state reset of the RTL, which failed to compile in the run, passes from commit fba7d09;
- the hand-off views and the integration notes (doc/integration.rst), which agree with release run 2026-12-25-signoff-l and have not been rebuilt from the repaired RTL;
- CI: a clean-clone run of `.ci/run` on commit c7cdc11 passed 3 of 3 steps in 23 minutes on 12 threads (placed base 46.1% against 45.3% within 3 points), and only the README changed after it.

Open (the first three have rows in signoff/pending, the second and third under keys of our own):

- the read-to-response bound. The workload, basic, fullrate, random and read_response runs are within 6 cycles, the workload at 4, and three kinds of case are over it (specification, RTL freeze). A clean line set aside in the buffer while `rsp_ready` was low waits 159 cycles in a stream of 100 clean READ hits at the full rate after it rises (`+test=backpressure`), because landing beats own the buffer's single port and a read-out starts only in a pause of the returns while newer lines go straight out past it. Clean lines behind WBs whose victims are being corrected wait 57 cycles (`+test=errors`) and 51 (`+test=backpressure`), because a second waiting WB stops the entries that pass the first. A backlog of WBs and landed RDATA gives 21 to 23 cycles. These figures grow with the traffic, 287 cycles in a longer stream at L = 6 outside the bench's list, so the design has no known worst case;
- the final revision's utilization against 52%: 54.9% at global route from the repaired RTL (run 2026-12-26-signoff-m) and 54.7% routed in release 1.0, within the floorplan check's 3 points. Its cells cover about 12.7% more area than the base's, where the plan assumed 8%. The scrub engine's solver and search come to 7.0% of the base's logic, and its one-line buffer and rewrite path add 5.3 points that the plan did not count. Three trials (run 2026-12-25-final-area-a) took the final to 54.2% with a serial scrub solver, 54.3% with a stepped Chien evaluation, and made it larger with the flow's area mapping. The serial solver moves the scrub result from 45 to 84 cycles, which the specification and two bench runs rest on;
- the placed instance count, which `make targets` holds within 5% of the requirements' 48,000 (base) and 52,000 (final). The routed base has 71,135 (run 2026-12-26-signoff-m, ffd04e0) and the final 79,425 (release run 2026-12-25-signoff-l, f11ac9b), 48.2% and 52.7% over. The control logic, about 10,400 flops of the scan design and the clock, hold, port and repair buffers were not in the estimate, and `CHIEN_POSITIONS` is already at its floor of 16. The design is neither padded nor cut to meet the figures;
- the final revision laid out and signed off from the repaired RTL, both revisions laid out from the RTL at the head (commits 876882a and fba7d09 came after the run), and the hand-off views from the repaired RTL;
- the scrub engine is not placed beside the corrector: each of four fences for the two correctors (run 2026-12-23-final-place-b) lost setup at placement against none (-3.8 to -45.6 ps against +30.1 ps), so the flow places them without a fence;
- `signoff run --release`, which waits for the items above.

Weaknesses known and not yet covered: the mean clock arrival has moved between 346.1 ps (run signoff-h) and 373.7 ps (signoff-j) from build to build, inside our 355 ps within 20 ps but not under the clock step's control (349.1 ps for the base of run signoff-m); the base's ECO stage has had to repair slews and route again in every whole run, and in run signoff-m its incremental route stopped twice on a pin without an access point and passed at the third attempt, which took the stage to 110 minutes; the DRC deck ran on 81 of the die's 403 windows, and the others have not been drawn; a whole run of both revisions takes more than 5 hours (5 hours 15 minutes in run signoff-l), most of a working session. Under continuous scrub with errors in every line, a replayed WRITE gave the line register to about 15 corrected rewrites in a row and waited about 1,000 cycles for its admission (seen in a bench variant, not in a listed run); the interface sets no bound on this wait. The fabric reset's assertion is covered by its written reason alone, and no bench case drives it inside a capture window.

The Liberty views are optimistic against the block's own timing by up to 32.0 ps of setup and 35.1 ps of hold at the slow corner (base views of run 2026-12-25-signoff-l), mostly because the timing model drops the 5% derate. doc/integration.rst gives the margins to add.
