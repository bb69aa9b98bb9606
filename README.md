Bauska-LLC
==========

Bauska-LLC is the controller of one 512 KB eDRAM slice of a 2 MB last-level cache, placed four times on the chip. It looks up whole-line requests from the ring stop in 8 ways of 1,024 sets, moves one 64-byte line to or from the eDRAM every two core cycles, and stores every line as a 553-bit BCH codeword that corrects four errors and detects five, so the eDRAM can refresh at long intervals. A scrub walker reads every line in the background and rewrites lines that needed correcting. The block is built flat in the ASAP7 PDK at 1.066 GHz with OpenROAD-flow-scripts and our own Tcl for the floorplan, pins, macros, power grid and scan.

![routed base revision, run 2026-12-23-signoff-c](runs/2026-12-23-signoff-c_layout.png)

The design is **not signed off**. The last whole run, `make signoff` on commit 6f5bc0b (run record 2026-12-23-signoff-c), routed the base to GDS with zero router violations. DRC, LVS, routing, the power grid and static IR drop (1.51% and 1.11%), equivalence, crossings, the bench, coverage, mutants and the gate-level bench pass there. Setup (-44.4 ps, 68 endpoints), hold (-2.7 ps, 3 endpoints), the clock pin slew, the port register skew, two signal slews and three unbuffered scan inputs are open, and the ECO stage stopped in its detailed route. The clock hook, the scan input buffers and the ECO retry came after that run. The clock hook is judged at the clock tree and at global route only (run 2026-12-23-cts-d). The final revision is built by the same scripts into the same floorplan and has reached global route (run 2026-12-23-final-place-a), but it has not been routed or signed off.

Targets and results
-------------------

Sign-off figures come from `signoff run` in the whole run 2026-12-23-signoff-c (commit 6f5bc0b). Bench figures marked "this commit" come from `signoff run --only lock,design,bench` on the RTL of the commit that carries this README.

| target | specification | base revision | run, commit | final revision |
|---|---|---|---|---|
| core clock, setup at SS | 938 ps | WNS -44.4 ps, 68 of 22,287 endpoints (landing write into the buffer macro, tag update into a far tag macro) | 2026-12-23-signoff-c, 6f5bc0b | +0.08 ps at global route (2026-12-23-final-place-a), not routed |
| hold at FF | 8 ps uncertainty | -2.7 ps, 3 endpoints (worst from `scan_in[2]`, two inside the tag pipeline) | 2026-12-23-signoff-c, 6f5bc0b | not routed |
| fabric clock | 2.5 ns, asynchronous | met | 2026-12-23-signoff-c, 6f5bc0b | not routed |
| port budgets | ring 375 ps, eDRAM 470 in and 420 out, AHB 1.1 ns | no port path misses setup; `scan_in[2]` misses hold by 2.7 ps at FF | 2026-12-23-signoff-c, 6f5bc0b | not routed |
| port register skew | within 46.9 ps of the mean arrival | 69.7 ps (`writer.high[91]`, 2 of 1,502 over); +33.3 ps at the tree with the new clock hook (2026-12-23-cts-d) | 2026-12-23-signoff-c, 6f5bc0b | not routed |
| clock pin slew | 60 ps at TT (sign-off) | 133.4 ps, 44 pins over; 32.9 ps at the tree with the new clock hook (2026-12-23-cts-d) | 2026-12-23-signoff-c, 6f5bc0b | not routed |
| signal slew | 320 ps at SS | 351.4 ps on 2 pins | 2026-12-23-signoff-c, 6f5bc0b | not routed |
| clock insertion at the clk port registers | at most 400 ps at SS (our own target) | 408.6 ps | `make targets`, 2026-12-23-signoff-c, 6f5bc0b | not routed |
| clean line rate | one line every 2 cycles | 2.000 cycles a line at eDRAM latency 10 | bench, this commit | 2.000 (engine off); 2.048 with scrub errors under continuous scrub (open) |
| request to eDRAM command | 6 cycles | 5 | bench, this commit | 5 |
| first read beat to first response beat | 6 cycles | 17 in the workload run; 98 at worst over all runs (open) | bench, this commit | 17; 194 at worst |
| demand correction under continuous scrub | equal to the idle figure | | | 0 cycles more (`bench_scrub_demand_delay_cycles`) |
| placed instances | about 48,000 (base), 52,000 (final) | 69,697 routed (open) | 2026-12-23-signoff-c, 6f5bc0b | 79,372 at global route |
| utilization | 48% (base), 52% (final) | 48.4% routed | floorplan check, 2026-12-23-signoff-c, 6f5bc0b | 54.6% at global route |
| outline | about 2.5:1, long side south | 2.45:1, die 300.186 x 122.580 um | `make targets`, 6f5bc0b | same outline, pins, macros and grid (`make identity`) |
| pins | south: ring and eDRAM in column order; north: AHB, clocks, reset, scan | 1,197 south pins in column order, 124 north | floorplan check, 6f5bc0b | identical |
| scan | 16 chains, clock gating | 16 chains (15 of 686 or 687 flops on clk, 92 on hclk), shift simulation passes through every chain of the final database | `make scan-sim`, 2026-12-23-signoff-c, 6f5bc0b | not routed |
| signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7; 0 router violations | 2026-12-23-signoff-c, 6f5bc0b | not routed |
| DRC, LVS | clean | DRC 0, LVS clean | 2026-12-23-signoff-c, 6f5bc0b | not routed |
| antennas | clean | not judged: sign-off has no antenna rules for the kit | 2026-12-23-signoff-c, 6f5bc0b | not routed |
| SLVT share | at most 32% of cells | 8.9% | `make targets`, 6f5bc0b | not routed |
| static IR drop | 2.5% per rail | VDD 1.51%, VSS 1.11% at the weak-line table (estimate: SRAM power from the specification's figures) | 2026-12-23-signoff-c, 6f5bc0b | not routed |
| power | | 60.3 mW on the workload at 938 ps (estimate, typical-only SRAM views) | 2026-12-23-signoff-c, 6f5bc0b | not routed |
| equivalence, gate-level bench | pass | equiv, rtl and gatesim (20 of 20) pass | 2026-12-23-signoff-c, 6f5bc0b | base netlist unchanged by the final's define (identical netlists) |

The requirements estimate 48,000 placed instances for the base. The routed base has 69,697 with `CHIEN_POSITIONS` at its floor of 16, because the control logic, 9,513 scan flops and the repair, clock and hold buffers were not in that estimate (see the specification's Sizing record). The planned size has not yet been corrected to the measured base.

Using the repository
--------------------

The tools come with the machine image: the `signoff` command (the project's sign-off, which the project needs and does not contain), Verilator, Icarus Verilog, Yosys, OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs rumur (the Debian package `rumur`), which the image does not always have, and says so when it is missing.

| command | what it does |
|---|---|
| `make ci` | the test command: signoff lock, design, bench, coverage and mutants on the RTL, lock, design and bench of the final revision, then the flow through placement with its checks, `signoff run --early` and the floorplan check |
| `make bench` | the testbench on the RTL through `signoff run --only lock,design,bench` |
| `make model` | the Murphi models of the messages, the pipeline and the final revision's scrub engine path (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | flow stages of the base revision into build/flow/results/asap7/bauska/base; a stage is redone when the content of its inputs changes |
| `make final VARIANT=final` (or any stage) | the same stages for the final revision, from design-final.json and its defines, into build/flow/results/asap7/bauska/final |
| `make identity` | the final revision's floorplan against the base's: pins, macros and the power grid must be the same |
| `make signoff` | a clean checkout of HEAD with both revisions rebuilt to GDS in build/release, one after the other, then `signoff run` and our own checks on each, the identity check, and the bad-input cases (hours, outside CI) |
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

Closed: the port-level interface and the specification, the Murphi models (`make model`: messages, pipeline, and the final revision's scrub engine path), the reference model, the whole RTL of both revisions at full size with `CHIEN_POSITIONS` at 16, RTL freeze with the outline fixed from the routed area, the self-checking testbench with coverage and mutants in CI (a clean-clone CI run of commit 016c6c4, whose code this README's commit shares: 99.11% of lines, 98.71% of branches, 28 of 30 mutants over all modules and 17 of 20 in control logic), the four-state reset simulation on the RTL and the final netlist, the scan shift simulation on the final database, the clock tree with our own trunk, gate balancing and SRAM clocks, global and detailed routing, DRC, LVS, crossings, the power grid and static IR drop (1.51% and 1.11% at sign-off, run 2026-12-23-signoff-c), and `make signoff` from a clean checkout.

Also closed: the final revision's plan was reviewed (FR-1 to FR-5 in doc/design_review.rst), and its RTL sits behind the `FINAL_REVISION` define with the base netlist unchanged. Both revisions are built by the same scripts (`make final VARIANT=final`), and `make identity` shows the final's pins, macros and grid equal to the base's, and fails on a moved pin. `make views` writes the hand-off views (GDS, LEF, Liberty at three corners each from a session of its own, netlist, SPEF, SDC by mode), and `make views-pins` compares the two revisions' LEF pins. doc/integration.rst gives the integration notes.

Open, each with its figure and cause in signoff/pending:

- setup (-44.4 ps) and hold (-2.7 ps) on the routed base, which the ECO stage repaired in its own timing but could not reroute (DRT-1231; the stage now retries on the failing cell);
- the clock pin slew and port register skew of run signoff-c, which the new clock hook brings within limits at the tree and at global route, not yet routed;
- two signal slews, and three scan inputs without a buffer (the stitch now adds one);
- our own clock insertion target (408.6 ps against 400 ps) and the placed size (69,697 routed against the planned 48,000, not yet corrected);
- the read-to-response bound (17 cycles in the workload run, 98 at worst): clean lines wait with the channel idle behind three or more dirty-victim misses, behind the WB of a victim being corrected, behind a read waiting for its own line's corrected data, and behind the backlog that `rsp_ready` low leaves. A third fix met it (4 and 30) but cost about 6,600 cells and broke the base's placed utilization target, so it is not in the design;
- the final revision: one idle array cycle after each scrub read, so the workload with scrub errors runs at 2.048 cycles a line against 2, its utilization at global route (54.6%) against 52%, the scrub engine not placed beside the corrector, and its routing, sign-off and views;
- the sign-off record (runs/signoff.csv still holds run signoff-b), and release 1.0.

The Liberty views are optimistic against the block's own timing by up to 34 ps of setup and 37 ps of hold at the slow corner, mostly because the timing model drops the 5% derate. doc/integration.rst gives the margins to add (views of run 2026-12-23-signoff-c).
