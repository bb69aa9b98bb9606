Bauska-LLC
==========

Bauska-LLC is the controller of one 512 KB eDRAM slice of a 2 MB last-level cache, placed four times on the chip. It looks up whole-line requests from the ring stop in 8 ways of 1,024 sets, moves one 64-byte line to or from the eDRAM every two core cycles, and stores every line as a 553-bit BCH codeword that corrects four errors and detects five, so the eDRAM can refresh at long intervals. A scrub walker reads every line in the background and rewrites lines that needed correcting. The block is built flat in the ASAP7 PDK at 1.066 GHz with OpenROAD-flow-scripts and our own Tcl for the floorplan, pins, macros, power grid and scan.

![routed base revision, run 2026-12-24-signoff-e](runs/2026-12-24-signoff-e_layout.png)

The design is **not signed off**. The last whole run, `make signoff REVISIONS=base` on a clean checkout of commit 13af177 whose ECO stage and later steps ran at commit c9fef83 (run record 2026-12-24-signoff-e), routed the base to GDS with zero router violations, and the ECO stage met setup by swapping 579 cells to SLVT without a new route. Setup (+3.1 ps), hold (+0.8 ps), every electrical limit, the clocks, DRC, LVS, routing, the power grid, static IR drop, equivalence, crossings, the RTL bench, coverage and mutants pass there. Sign-off still fails on the gate-level bench, which with random initial contents trips the bench's own order checks in two runs, and on our goal for the read-to-response bound over every run (51 cycles in the backpressure run). The response port's later changes and the bench's order check by line came after that run and are judged on the bench and at placement only. The final revision is built by the same scripts into the same floorplan and meets setup at global route (run 2026-12-24-final-grt-b), but it has not been routed or signed off. A whole run of commit b85ac1b (2026-12-24-signoff-g), with the present response port, bench and clock hook, had reached the detailed route when this README was written, with +0.05 ps of setup, +9.1 ps of hold and 0 overflow at global route. Its sign-off is not in these figures. The run before it (2026-12-24-signoff-f) hung in the clock hook, which is fixed.

Targets and results
-------------------

Sign-off figures come from `signoff run` in the whole run 2026-12-24-signoff-e. Bench figures marked "this commit" come from `signoff run --only lock,design,bench,coverage,mutants` on the RTL of the commit that carries this README.

| target | specification | base revision | run, commit | final revision |
|---|---|---|---|---|
| core clock, setup at SS | 938 ps | +3.1 ps (`returns.port_data` to a zero flag copy) | 2026-12-24-signoff-e, 13af177 (ECO c9fef83) | +4.18 ps at global route (2026-12-24-final-grt-b, a8b732f), not routed |
| hold at FF | 8 ps uncertainty | +0.8 ps | 2026-12-24-signoff-e, 13af177 (ECO c9fef83) | +9.8 ps at global route, not routed |
| fabric clock | 2.5 ns, asynchronous | met | 2026-12-24-signoff-e, 13af177 (ECO c9fef83) | not routed |
| port budgets | ring 375 ps, eDRAM 470 in and 420 out, AHB 1.1 ns | met at SS and FF | 2026-12-24-signoff-e, 13af177 (ECO c9fef83) | not routed |
| port register skew | within 46.9 ps of the mean arrival | 31.3 ps at SS, 23.8 at TT, 26.1 at FF | 2026-12-24-signoff-e, 13af177 (ECO c9fef83) | not routed |
| clock pin slew | 60 ps at TT (sign-off) | 43.5 ps | 2026-12-24-signoff-e, 13af177 (ECO c9fef83) | not routed |
| signal slew | 320 ps at SS | 313.5 ps | 2026-12-24-signoff-e, 13af177 (ECO c9fef83) | not routed |
| clock insertion at the clk port registers | 355 ps within 20 ps at SS (our own target; 380 ps while the root drove a trunk) | 352.5 ps | `make targets`, 2026-12-24-signoff-e, 13af177 (ECO c9fef83) | 357.4 ps at global route with placement parasitics (2026-12-24-final-grt-b), not routed |
| clean line rate | one line every 2 cycles | 2.000 cycles a line at eDRAM latency 10 | bench, this commit | 2.000 (engine off), and 2.000 with scrub errors under continuous scrub (final's RTL bench, this commit) |
| request to eDRAM command | 6 cycles | 5 | bench, this commit | 5 |
| first read beat to first response beat | 6 cycles | 4 in the workload run; 51 at worst over all runs, in the backpressure run (open) | bench, this commit | 4; 51 at worst |
| demand correction under continuous scrub | equal to the idle figure | | | 0 cycles more (`bench_scrub_demand_delay_cycles`) |
| placed instances | about 48,000 (base), 52,000 (final); planned 69,800 and 79,500 (see below) | 69,805 routed | 2026-12-24-signoff-e, 13af177 (ECO c9fef83) | 78,749 at global route (2026-12-24-final-grt-b) |
| utilization | 48% (base), 52% (final) | 48.6% routed | floorplan check, 2026-12-24-signoff-e, 13af177 (ECO c9fef83) | 54.3% at global route (2026-12-24-final-grt-b) |
| outline | about 2.5:1, long side south | 2.45:1, die 300.186 x 122.580 um | `make targets`, 2026-12-24-signoff-e, 13af177 (ECO c9fef83) | same outline, pins, macros and grid (`make identity`) |
| pins | south: ring and eDRAM in column order; north: AHB, clocks, reset, scan | 1,197 south pins in column order, 124 north | floorplan check, 2026-12-24-signoff-e, 13af177 (ECO c9fef83) | identical |
| scan | 16 chains, clock gating | 16 chains (15 of 683 or 684 flops on clk, 92 on hclk), shift simulation passes through every chain of the ECO database | `make scan-sim`, 2026-12-24-signoff-e, 13af177 (ECO c9fef83) | not routed |
| signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7; 0 router violations | 2026-12-24-signoff-e, 13af177 (ECO c9fef83) | not routed |
| DRC, LVS | clean | DRC 0, LVS clean | 2026-12-24-signoff-e, 13af177 (ECO c9fef83) | not routed |
| antennas | clean | not judged: sign-off has no antenna rules for the kit | 2026-12-24-signoff-e, 13af177 (ECO c9fef83) | not routed |
| SLVT share | at most 32% of cells | 10.9% | `make targets`, 2026-12-24-signoff-e, 13af177 (ECO c9fef83) | not routed |
| static IR drop | 2.5% per rail | VDD 1.51%, VSS 1.11% at the weak-line table (estimate: SRAM power from the specification's figures) | 2026-12-24-signoff-e, 13af177 (ECO c9fef83) | not routed |
| power | | 60.4 mW on the workload at 938 ps (estimate, typical-only SRAM views) | 2026-12-24-signoff-e, 13af177 (ECO c9fef83) | not routed |
| equivalence, gate-level bench | pass | equiv and rtl pass; gatesim fails basic and backpressure at two of four initial contents (open) | 2026-12-24-signoff-e, 13af177 (ECO c9fef83) | base netlist unchanged by the final's define (identical netlists) |

The requirements estimate 48,000 placed instances for the base and 52,000 for the final. The routed base has 69,805 with `CHIEN_POSITIONS` at its floor of 16, because the control logic, the 10,634 flops of the scan design and the clock, hold, port and repair buffers were not in that estimate. The planned size is therefore corrected to the measured base, 69,800, and the final's to that figure plus its scrub engine, 79,500 (the specification's Sizing record). The design is neither padded nor cut to meet the estimate.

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
| `make signoff` | a clean checkout of HEAD with both revisions rebuilt to GDS in build/release, side by side on 8 and 7 threads with their detailed routes taking turns, then `signoff run --record` and our own checks on each, the identity check, the views and the bad-input cases (hours, outside CI); `REVISIONS=base` leaves the final out and marks the checks that need it as not run |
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

Closed: the port-level interface and the specification, the Murphi models (`make model`: messages, pipeline, and the final revision's scrub engine path), the reference model, the whole RTL of both revisions at full size with `CHIEN_POSITIONS` at 16, RTL freeze with the outline fixed from the routed area, the self-checking testbench with coverage and mutants in CI (a clean-clone CI run of commit faa3f0a, whose RTL this README's commit shares, passed with 99.53% of lines, 98.90% of branches, 28 of 30 mutants over all modules and 17 of 20 in control logic, and placed utilization 45.7%; the final revision's counters case and the clock hook changed since), the four-state reset simulation on the RTL and the final netlist, the scan shift simulation on the final database, the clock tree with our own root, leaf splitting, gate balancing, SRAM clocks and port register balancing, setup and hold at both corners on the routed base after the ECO stage, the signal slews, global and detailed routing, DRC, LVS, crossings, the power grid and static IR drop, the planned size corrected to the routed base, and `make signoff` from a clean checkout with `--record` (runs/signoff.csv holds run 2026-12-24-signoff-e).

Also closed: the final revision's plan was reviewed (FR-1 to FR-5 in doc/design_review.rst), and its RTL sits behind the `FINAL_REVISION` define with the base netlist unchanged. Both revisions are built by the same scripts (`make final VARIANT=final`), and `make identity` shows the final's pins, macros and grid equal to the base's, and fails on a moved pin. The final meets setup at global route. `make views` writes the hand-off views (GDS, LEF, Liberty at three corners each from a session of its own, netlist, SPEF, SDC by mode), and `make views-pins` compares the two revisions' LEF pins. doc/integration.rst gives the integration notes. The clock root without a trunk was reviewed as well (CR-1 to CR-5, of which CR-1 and CR-5 are fixed).

Open, each with its figure and cause in signoff/pending:

- the gate-level bench: in run 2026-12-24-signoff-e, with random initial contents, two runs tripped the bench's order checks on messages to two different lines (seed 1 and all ones; the RTL bench did the same, so the netlist agreed with the RTL). Those checks were stricter than the interface. The bench of this commit checks the interface's ordering rules, and its runs pass on this commit's RTL with random contents in RTL simulation; the gate-level run waits for the next whole run;
- the read-to-response bound over every run: the workload run is at 4 cycles, and every run but backpressure is within 6. In the backpressure run a clean line behind two WBs whose victims are both being corrected waits 51 cycles, and a backlog that `rsp_ready` low leaves in the buffer while new lines keep landing gives 23. Passing a waiting head is not in the pipeline model;
- our own clock insertion target was moved to 355 ps within 20 ps, the figure of the tree without the trunk (specification, Clocking). After the tree both revisions' port registers now read within 3 ps of each other (364.0 ps final, 362.7 ps base of run signoff-g), and the routed figures of the present tree are not measured yet;
- design review of the clock change: SRAM clock offsets (CR-3; the worst routed path before the ECO ended at the buffer macro, clocked 61 ps ahead of the mean, and repeated relays on the long SRAM clock wires held the window at the tree and near it at global route but left setup 1.0 ps worse there, run 2026-12-24-cts-f), one reference for the mean arrival (CR-4), and the final revision's clock table in the integration notes, which waits for its routed tree (CR-2; the base's table now comes from the views of run 2026-12-24-signoff-e);
- the final revision: its utilization at global route (54.3%) against 52%, the scrub engine not placed beside the corrector (no fenced placement did better than none, run final-place-b), and its routing, sign-off and views;
- release 1.0.

The Liberty views are optimistic against the block's own timing by up to 22.4 ps of setup and 17.8 ps of hold at the slow corner (views of run 2026-12-24-signoff-e), mostly because the timing model drops the 5% derate. doc/integration.rst gives the margins to add.
