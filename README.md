Bauska-LLC
==========

Bauska-LLC is the controller of one 512 KB eDRAM slice of a 2 MB last-level cache, placed four times on the chip. It looks up whole-line requests from the ring stop in 8 ways of 1,024 sets, moves one 64-byte line to or from the eDRAM every two core cycles, and stores every line as a 553-bit BCH codeword that corrects four errors and detects five, so the eDRAM can refresh at long intervals. A scrub walker reads every line in the background and rewrites lines that needed correcting. The block is built flat in the ASAP7 PDK at 1.066 GHz with OpenROAD-flow-scripts and our own Tcl for the floorplan, pins, macros, power grid and scan.

![routed base revision, run 2026-12-23-signoff-b (M1 to M4 shown)](runs/2026-12-23-signoff-b_layout.png)

The design is **not signed off**. The last whole run, `make signoff` on commit 7fe4c3a (run record 2026-12-23-signoff-b), routed the frozen base to GDS with zero router violations, and DRC, LVS, routing, structure and crossings pass there. Its open items were setup (-59.3 ps), hold (-6.0 ps), a few clock and signal slews, one port register 0.4 ps outside its skew, the IR drop at the weak-line table and the placed size. The changes made against them since (a registered injection mask, scan chains ordered by leaf clock, a scan enable tree, a slew margin, a new grid around the small macros, an ECO stage, two response port fixes) have been judged at global route only (run 2026-12-23-grt-c: no overflow, setup +0.03 ps and hold +10.0 ps by the flow's estimate, 2,255 hold buffers where the whole run had 5,076, IR drop 1.51% by the flow's own estimate). No whole run has read them yet, so the table below still gives the figures of 2026-12-23-signoff-b. The testbench now judges the read-to-response bound on every clean line, and it is missed behind some backlogs (see Status).

Targets and results
-------------------

Each figure names the run that made it and the commit it ran on. Sign-off figures come from `signoff run` in the whole run 2026-12-23-signoff-b (commit 7fe4c3a); bench figures from the same run on the RTL.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS | 938 ps | WNS -59.3 ps, 103 of 20,533 endpoints (79 of them from the line error-injection registers into the eDRAM write data) | 2026-12-23-signoff-b, 7fe4c3a |
| hold at FF | 8 ps uncertainty | -6.0 ps, 8 endpoints (seven scan inputs and `req_data[182]`, -3.1 ps) | 2026-12-23-signoff-b, 7fe4c3a |
| fabric clock | 2.5 ns, asynchronous | met (no hclk path among the misses) | 2026-12-23-signoff-b, 7fe4c3a |
| port budgets | ring 375 ps, eDRAM 470 in and 420 out, AHB 1.1 ns | no port path misses setup; `req_data[182]` misses hold by 3.1 ps at FF | 2026-12-23-signoff-b, 7fe4c3a |
| port register skew | within 47 ps of the mean arrival | 1 of 1,509 over: 47.3 ps (`tags.stage2_tag_entry[115]`) | 2026-12-23-signoff-b, 7fe4c3a |
| clock pin slew | 60 ps (sign-off) | 82.9 ps, 14 of 9,521 pins over | 2026-12-23-signoff-b, 7fe4c3a |
| clock insertion at the clk port registers | at most 400 ps at SS (our own target) | 384.2 ps | `make targets`, 2026-12-23-signoff-b, 7fe4c3a |
| clean line rate | one line every 2 cycles | 2.000 cycles a line at eDRAM latency 10 | bench in the whole run, 7fe4c3a |
| request to eDRAM command | 6 cycles | 5 (workload) | bench in the whole run, 7fe4c3a |
| first read beat to first response beat | 6 cycles | 4 (workload) in the whole run; over every clean line of every run since, 17 in the workload run and 98 at worst (open) | bench in the whole run, 7fe4c3a; bench on the RTL of this commit |
| placed instances | about 48,000 | 68,604 (open) | 2026-12-23-signoff-b, 7fe4c3a |
| utilization | 48% (base) | 46.6%, 10,147 um2 of cells with taps | floorplan check, 2026-12-23-signoff-b, 7fe4c3a |
| outline | about 2.5:1, long side south | 2.45:1, die 300.186 x 122.580 um | `make targets`, 7fe4c3a |
| pins | south: ring and eDRAM in column order; north: AHB, clocks, reset, scan | 1,197 south pins in column order, 124 north | floorplan check, 7fe4c3a |
| scan | 16 chains, clock gating | 16 chains (15 of 628 or 629 flops on clk, 92 on hclk), shift simulation passes through all 9,513 scan flops of the final database | `make scan-sim`, 2026-12-23-signoff-b, 7fe4c3a |
| signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7; 0 router violations, 0 shorts, 0 opens | 2026-12-23-signoff-b, 7fe4c3a |
| DRC, LVS | clean | DRC 0 on 81 of 403 windows; LVS clean (no device extraction in the kit) | 2026-12-23-signoff-b, 7fe4c3a |
| antennas | clean | not judged: sign-off has no antenna rules for the kit | 2026-12-23-signoff-b, 7fe4c3a |
| SLVT share | at most 32% of cells | 10.7% | `make targets`, 7fe4c3a |
| static IR drop | 2.5% per rail | VDD 4.06%, VSS 3.03% at the weak-line table (estimate: SRAM power from the specification's figures) | 2026-12-23-signoff-b, 7fe4c3a |
| power | | 59.5 mW on the workload at 938 ps (estimate, typical-only SRAM views) | 2026-12-23-signoff-b, 7fe4c3a |
| equivalence, gate-level bench | pass | equiv, rtl and gatesim (20 of 20) pass | 2026-12-23-signoff-b, 7fe4c3a |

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
- runs/: the table of flow runs and a record of each run that decided something

Status
------

Closed: the port-level interface and the specification, the Murphi models of the messages and the pipeline (`make model`, with the three-id order failure explained as a fault of the model), the reference model, the whole RTL of the base revision at full size with `CHIEN_POSITIONS` at 16, RTL freeze (Bauska-LLC specification, RTL freeze) with the outline fixed from the routed area, the self-checking testbench (every run passes on the RTL; 99.11% of lines and 98.71% of branches covered; 28 of 30 mutants caught over all modules and 17 of 20 in control logic, in CI on the commit of this README, with the survivors' reasons in the specification), coverage and mutants in CI, the four-state reset simulation on the RTL and the final netlist, the scan shift simulation on the final database, the clock tree with our own trunk, gate balancing and SRAM clocks, global and detailed routing, DRC, LVS, structure and crossings, `make signoff`, and the whole sign-off run of the frozen base.

Also closed since the whole run: the final revision's plan was reviewed (FR-1 to FR-5 in doc/design_review.rst) and its RTL (second 16-position Chien engine, its own solver, a one-line scrub buffer, `CONTROL.scrub_engine_enable`) is written behind the `FINAL_REVISION` define, with the base netlist shown unchanged by an equivalence proof of the synthesized base with and without it. Its bench (design-final.json: the ten base runs and two with the engine enabled) passes, with a demand-correction delay under continuous scrub of 0 cycles against the idle figure, and catches 27 of 30 mutants over all modules and 18 of 20 in control logic.

Open, each with its figure in signoff/pending: setup and hold on the routed database, the clock pin and signal slews, one port register's skew, IR drop (the new grid is estimated at 1.51% but not yet signed off), the placed size against the planned 48,000, and the read-to-response bound: clean lines wait with the response channel idle behind three or more dirty-victim misses, behind the WB of a victim being corrected, behind a read that waits for its own line's corrected data, and behind the backlog that `rsp_ready` low leaves. The ECO stage (`make eco`) is written, but its detailed route needs the memory of a full route and has not finished a run. Not started: hand-off views, and the final revision's layout and sign-off.
