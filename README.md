Bauska-LLC
==========

Bauska-LLC is the controller of one 512 KB eDRAM slice of a 2 MB last-level cache, placed four times on the chip. It looks up whole-line requests from the ring stop in 8 ways of 1,024 sets, moves one 64-byte line to or from the eDRAM every two core cycles, and stores every line as a 553-bit BCH codeword that corrects four errors and detects five, so the eDRAM can refresh at long intervals. A scrub walker reads every line in the background and rewrites lines that needed correcting. The block is built flat in the ASAP7 PDK at 1.066 GHz with OpenROAD-flow-scripts and our own Tcl for the floorplan, pins, macros, power grid and scan.

![routed base revision, run 2026-12-25-signoff-k](runs/2026-12-25-signoff-k_layout.png)

The design is **not signed off**. The last whole run, `make signoff` on a clean checkout of commit f8e1166 (run record 2026-12-25-signoff-k), routed the base to GDS and gave SIGNOFF OPEN: every item passed at sign-off, among them setup (+5.6 ps), hold (+5.6 ps), signal slew, every clock check, routing, DRC (on the deck's sampled windows), LVS, static IR drop, equivalence, the RTL and gate-level benches, coverage and mutants, and the base is open only on the read-to-response bound (51 cycles in the backpressure run), which its pending row lists. Our own checks passed on it as well. The final revision's part of that run was stopped at global route, where a last slew repair had cost it 28 ps of setup (-24.97 ps). With that repair limited to pins over a limit (commit bddcf2c) the final went on from the same placement and tree in a checkout of its own, and after a configuration fix (commit 72a24b5, both revisions held to the read bound over every run) its sign-off gave SIGNOFF OPEN on the same read bound alone, with setup +7.4 ps, hold +2.5 ps and every layout, timing and electrical item passing, the same pins, macros and grid as the base, and the same LEF pins. It is not a clean `make signoff` of one commit for both revisions, which release 1.0 still needs. Figures in this README come from commit f8e1166 unless a row says otherwise.

Targets and results
-------------------

Sign-off figures of the base come from `signoff run` in the whole run 2026-12-25-signoff-k on commit f8e1166, and those of the final from the same run's final revision, which went on from the run's placement at commit bddcf2c and was signed off from commit 72a24b5 (see the run record). Bench figures marked "this commit" come from `signoff run --only lock,design,bench` on the RTL of the commit that carries this README, and coverage and mutants from the same run's sign-off.

| target | specification | base revision | run, commit | final revision |
|---|---|---|---|---|
| core clock, setup at SS | 938 ps | +5.6 ps (`slots.rewrite_busy[3]` to `addr_in[6]` of `tags.tags[1]`) | 2026-12-25-signoff-k, f8e1166 | +7.4 ps (`tags.stage3_hit[3]` to `tags.update_data[82]`), 2026-12-25-signoff-k |
| hold at FF | 8 ps uncertainty | +5.6 ps (`port.message_high[175]` to `writer.high[175]`) | 2026-12-25-signoff-k, f8e1166 | +2.5 ps (`misses.entry_tail[0]` to `tags.miss_queue_link[0]`) |
| fabric clock | 2.5 ns, asynchronous | met | 2026-12-25-signoff-k, f8e1166 | met |
| port budgets | ring 375 ps, eDRAM 470 in and 420 out, AHB 1.1 ns | met at SS, TT and FF | 2026-12-25-signoff-k, f8e1166 | met at SS, TT and FF |
| port register skew | within 46.9 ps of the mean arrival | 30.5 ps at SS, 31.7 at TT, 32.9 at FF (1,608 registers) | 2026-12-25-signoff-k, f8e1166 | 27.0 ps at SS, 21.9 at TT, 22.8 at FF (1,608 registers) |
| clock pin slew | 60 ps at TT (sign-off) | 34.7 ps | 2026-12-25-signoff-k, f8e1166 | 49.3 ps |
| signal slew | 320 ps at SS | 315.3 ps | 2026-12-25-signoff-k, f8e1166 | 305.8 ps |
| mean clock arrival over every clk register | 355 ps within 20 ps at SS (our own target) | 371.7 ps | `make targets` and sign-off, 2026-12-25-signoff-k, f8e1166 | 368.5 ps |
| clean line rate | one line every 2 cycles | 2.000 cycles a line at eDRAM latency 10 | bench, this commit | 2.000 (engine off), and 2.000 with scrub errors under continuous scrub (final's RTL bench, this commit) |
| request to eDRAM command | 6 cycles | 5 | bench, this commit | 5 |
| first read beat to first response beat | 6 cycles | 4 in the workload run; 51 at worst over all runs, in the backpressure run (open) | bench, this commit | 4; 51 at worst |
| demand correction under continuous scrub | equal to the idle figure | | | 0 cycles more (`bench_scrub_demand_delay_cycles`) |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.53% lines, 98.90% branches, 28 of 30 and 17 of 20 mutants | 2026-12-25-signoff-k, f8e1166 | 99.56%, 99.01%, 28 of 30 and 18 of 20 (2026-12-25-signoff-k) |
| placed instances | about 48,000 (base), 52,000 (final); planned 69,800 and 79,500 (see below) | 69,815 routed | 2026-12-25-signoff-k, f8e1166 | 79,425 routed (2026-12-25-signoff-k) |
| utilization | 48% (base), 52% (final) | 48.6% routed | floorplan check, 2026-12-25-signoff-k, f8e1166 | 54.7% routed (2026-12-25-signoff-k) |
| outline | about 2.5:1, long side south | 2.45:1, die 300.186 x 122.580 um | `make targets`, 2026-12-25-signoff-k, f8e1166 | same outline, pins, macros and grid in both signed-off databases (`make identity`, 2026-12-25-signoff-k) |
| pins | south: ring and eDRAM in column order; north: AHB, clocks, reset, scan | 1,197 south pins in column order, 124 north | floorplan check, 2026-12-25-signoff-k, f8e1166 | identical |
| scan | 16 chains, clock gating | 16 chains (15 of 684 or 685 flops on clk, 92 on hclk), shift simulation passes through every chain of the ECO database | `make scan-sim`, 2026-12-25-signoff-k, f8e1166 | 16 chains (15 of 748 or 749 flops on clk, 92 on hclk), shift simulation passes through every chain of the ECO database |
| signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7; 0 opens, shorts and rule violations at sign-off | 2026-12-25-signoff-k, f8e1166 | signals on M2 to M7; 0 opens, shorts and rule violations at sign-off |
| DRC, LVS | clean | DRC deck passes on the 81 of 403 windows that it drew; LVS (metal traced to the cells' pins, no device extraction in the kit) passes | 2026-12-25-signoff-k, f8e1166 | DRC deck passes on the 81 of 403 windows that it drew; LVS passes |
| antennas | clean | not judged: sign-off has no antenna rules for the kit | 2026-12-25-signoff-k, f8e1166 | not judged |
| SLVT share | at most 32% of cells | 9.0% | `make targets`, 2026-12-25-signoff-k, f8e1166 | 9.3% |
| static IR drop | 2.5% per rail | VDD 1.51%, VSS 1.11% at the weak-line table (estimate: SRAM power from the specification's figures) | 2026-12-25-signoff-k, f8e1166 | VDD 1.51%, VSS 1.11% (estimate) |
| power |  | 60.7 mW on the workload at 938 ps (estimate, typical-only SRAM views) | 2026-12-25-signoff-k, f8e1166 | 62.1 mW on the workload (estimate) |
| equivalence, gate-level bench | pass | equiv and rtl pass; gatesim passes every run at four initial contents | 2026-12-25-signoff-k, f8e1166 | base netlist unchanged by the final's define |

The requirements estimate 48,000 placed instances for the base and 52,000 for the final. The routed base had 69,805 in run 2026-12-24-signoff-e (70,027 in signoff-h, 69,966 in signoff-i, 69,943 in signoff-j and 69,815 in 2026-12-25-signoff-k) with `CHIEN_POSITIONS` at its floor of 16, because the control logic, the 10,634 flops of the scan design and the clock, hold, port and repair buffers were not in that estimate. The planned size is therefore corrected to the measured base, 69,800, and the final's to that figure plus its scrub engine, 79,500 (the specification's Sizing record). The design is neither padded nor cut to meet the estimate.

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

Closed: the port-level interface and the specification, the Murphi models (`make model`: messages, pipeline, and the final revision's scrub engine path, run on e5f6d12, with three faulty copies of the scrub model that `make model-faults` requires to fail), the reference model, the whole RTL of both revisions at full size with `CHIEN_POSITIONS` at 16, RTL freeze with the outline fixed from the routed area, the self-checking testbench with coverage and mutants in CI, the four-state reset simulation on the final netlist (and on the RTL of this commit), the scan shift simulation on the final database, the clock tree with our own root, leaf splitting, gate balancing, SRAM clocks and port register balancing, setup, hold, slew, the clock checks and our insertion target on the routed base after the ECO stage, global and detailed routing, crossings, the power grid and static IR drop, the gate-level bench at four initial contents, the planned size corrected to the routed base, `make signoff` from a clean checkout (runs 2026-12-25-signoff-j and signoff-k; the base of signoff-k gave SIGNOFF OPEN on the listed goal alone), routing, DRC and LVS of the ECO stage's results (runs signoff-j and signoff-k, after the extraction fix), the SRAM clock offsets on the routed base (CR-3: 28 to 46 ps ahead of the register mean at the fast corner and no hold miss at an SRAM, run signoff-k), and a bench check that a base scrub correction holds `req_ready` low. A clean-clone run of `.ci/run` on commit d0a124a passed 3 of 3 steps in 21 minutes on 12 threads. Only this README changed after it.

Also closed: the final revision's plan was reviewed (FR-1 to FR-5 in doc/design_review.rst), and its RTL sits behind the `FINAL_REVISION` define. Both revisions are built by the same scripts (`make final VARIANT=final`), and `make identity` shows the final's pins, macros and grid equal to the base's, and fails on a moved pin. The final was routed to GDS and through its ECO stage in run 2026-12-25-signoff-k, where it passed every layout, timing and electrical item of sign-off and every own check, and the two signed-off databases have the same pins, macros and grid. `make views` writes the hand-off views (GDS, LEF, Liberty at three corners each from a session of its own, netlist, SPEF, SDC by mode), and `make views-pins` compares the two revisions' LEF pins. doc/integration.rst gives the integration notes. The clock root without a trunk was reviewed as well (CR-1 to CR-5: CR-1, CR-4 and CR-5 are fixed, CR-2 by the views of both revisions and CR-3 by both revisions' detailed routes in run signoff-k).

Open (the first with its row in signoff/pending, the rest our own):

- the read-to-response bound over every run: the workload run is at 4 cycles, and every run but backpressure is within 6. In the backpressure run a clean line behind two WBs whose victims are both being corrected waits 51 cycles, and a backlog that `rsp_ready` low leaves in the buffer while new lines keep landing gives 23. Passing a waiting head is not in the pipeline model;
- the final revision: its routed utilization (54.7% in run 2026-12-25-signoff-k, within the floorplan check's 3 points) against 52%, the scrub engine not placed beside the corrector (no fenced placement did better than none, run final-place-b), and a sign-off of both revisions from one clean `make signoff`: in run signoff-k the final's part ran from commit bddcf2c on the run's placement and was signed off from commit 72a24b5;
- the length of a whole run: the detailed route and the ECO stage now run on 14 threads. In run 2026-12-25-signoff-k the base's detailed route took 99 minutes and 33.2 GB (139 minutes on 8 threads in signoff-j) and its ECO stage, which had to route again, 69 minutes; the final's detailed route 93 minutes and its ECO stage, without a route, 12 minutes. With the revisions' routes, ECO stages and sign-off runs taking turns, `make signoff` of both revisions needs about 6.5 hours, which leaves little of a working session;
- release 1.0.

Weaknesses known and not yet covered: the routed insertion has moved from 346.1 ps (e5f6d12) to 368.5 ps (a56d0fe), 373.7 ps (cfb6a11) and 371.7 ps (f8e1166), inside our 355 ps within 20 ps but not under the clock hook's control; in run signoff-k the detailed route left 44 pins over the slew limit, 40 of them on one BUFx10 branch of a repair buffer tree with 107 loads in 15 x 9 um, which the global route's estimate had kept under the repair's 20% margin, so the ECO stage placed and routed again (in signoff-j a BUFx3 net with 27 loads did the same); the ECO stage's retry of a route stopped on a pin without an access point now runs in a new session and the stage fails on any violation that the router counts (commit 1d6d59d), which no run of the base has used yet; the DRC deck ran on 81 of the die's 403 windows, and the others have not been drawn.

The Liberty views are optimistic against the block's own timing by up to 32.2 ps of setup and 35.0 ps of hold at the slow corner (base views of run 2026-12-25-signoff-k), mostly because the timing model drops the 5% derate. doc/integration.rst gives the margins to add.
