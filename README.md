Bauska-LLC
==========

Bauska-LLC is the controller of one 512 KB eDRAM slice of a 2 MB last-level cache, placed four times on the chip. It looks up whole-line requests from the ring stop in 8 ways of 1,024 sets, moves one 64-byte line to or from the eDRAM every two core cycles, and stores every line as a 553-bit BCH codeword that corrects four errors and detects five, so the eDRAM can refresh at long intervals. A scrub walker reads every line in the background and rewrites lines that needed correcting. The block is built flat in the ASAP7 PDK at 1.066 GHz with OpenROAD-flow-scripts and our own Tcl for the floorplan, pins, macros, power grid and scan.

![placement of the base revision, run 2026-12-22-place-c](runs/2026-12-22-place-c_placement.png)

The design is **not signed off**. The RTL at full size with all eleven macros, the testbench, the constraints and the flow through placement are in place, and the placed base meets the period at the slow corner. The clock tree, routing, GDS and the whole sign-off run have not been made yet.

Targets and results
-------------------

Each figure names the run that made it and the commit it ran on. Bench figures come from `signoff run --only bench` on the RTL.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS | 938 ps | WNS -9.7 ps at placement (scan_en paths only, which sign-off holds at 0 in the functional mode), +2.7 ps after placement repair; ideal clocks | 2026-12-22-place-c, 216b214 |
| fabric clock | 2.5 ns, asynchronous | met at placement | 2026-12-22-place-c, 216b214 |
| hold (8 ps), clock tree, routed timing | met at SS and FF | not run yet | |
| clean line rate | one line every 2 cycles | 2.000 cycles a line at eDRAM latency 10 | bench +test=workload, 216b214 |
| request to eDRAM command | 6 cycles | 5 (workload), at most 6 under +test=fullrate | bench, 216b214 |
| first read beat to first response beat | 6 cycles | 4 | bench +test=workload, 216b214 |
| placed instances | about 48,000 | 61,869 (open) | 2026-12-22-place-c, 216b214 |
| utilization | 48% (base) | 46.8% | 2026-12-22-place-c, 216b214 |
| outline | about 2.5:1, long side south | core 288.036 x 115.02 um | 2026-12-22-place-c, 216b214 |
| pins | south: ring and eDRAM in column order; north: AHB, clocks, reset, scan | 1,197 south pins in column order, 124 north | floorplan check, 2026-12-22-place-c |
| scan | 16 chains, clock gating | 16 chains (15 of 624 or 625 flops on clk, 92 on hclk), shift simulation passes through all 9,457 scan flops | make scan-sim on 2026-12-22-place-c, 216b214 |
| signal layers | M1 to M7, M8 and M9 for power | signals up to M7, straps on M1, M2, M8, M9 | floorplan check, 2026-12-22-place-c |
| SLVT share | at most 32% of cells | 10.4% | 2026-12-22-place-c, 216b214 |
| static IR drop | 2.5% per rail | not judged by sign-off yet | |
| DRC, LVS, antennas, power | clean | not run yet | |

Using the repository
--------------------

The tools come with the machine image: the `signoff` command (the project's sign-off, which the project needs and does not contain), Verilator, Icarus Verilog, Yosys, OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, and rumur for the protocol models.

| command | what it does |
|---|---|
| `make ci` | the test command: signoff lock, design, bench, coverage and mutants on the RTL, then the flow through placement with its checks, `signoff run --early` and the floorplan check |
| `make bench` | the testbench on the RTL through `signoff run --only lock,design,bench` |
| `make model` | the Murphi models of the messages and the pipeline (outside CI) |
| `make synth`, `floorplan`, `place` | flow stages into build/flow |

Documents
---------

- doc/interface.rst: ports, messages, cache rules, line code, registers, latency (the port-level specification)
- doc/spec.rst: the specification of the internals, floorplan and clocking, with doc/pipeline.rst and doc/models.rst
- doc/design_review.rst: the review findings and what covers each
- runs/: the table of flow runs and a record of each run that decided something

Status
------

Closed: the port-level interface and the specification, the Murphi models of the messages and the pipeline (`make model`), the reference model, the whole RTL of the base revision at full size with `CHIEN_POSITIONS` at 16, the self-checking testbench (every run passes on the RTL; 99.08% of lines and 98.64% of branches covered; 26 of 30 mutants caught over all modules and 16 of 20 in control logic, at commit 4b758e4), the four-state reset simulation, the scan shift simulation, and the flow through placement with its floorplan check.

Open, each with its figure in signoff/pending: the mutant score, the placed size against the planned 48,000, and an unexplained ordering failure of the pipeline model with three requester ids. Not started: clock tree, routing, GDS, the whole sign-off run with its gate-level simulation, and the final revision's second Chien engine.
