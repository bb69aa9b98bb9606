2026-12-24-signoff-h: make signoff of e5f6d12, base revision
============================================================

``make signoff REVISIONS=base NUM_CORES=8`` ran on a clean checkout of e5f6d12 from
15:11 to 20:36 UTC, and the checkout was not moved. The base RTL is that of
run signoff-g, with the present response port, bench and clock hook. Sign-off gave
SIGNOFF FAIL: setup at SS by 9.5 ps, six signal slews at SS, and the gate-level
bench only because its pending row was left after it had started to pass. Our goal
for the read-to-response bound stays open as listed.

Flow
----

Synthesis to the tree took 32 minutes. The clock hook's summary was the same as in
runs signoff-f and signoff-g::

    clock_repair: 1608 port registers, mean 362.7 ps, worst 33.6 ps from it, 41 port buffers

Global route had no overflow, +0.05 ps of setup and +9.1 ps of hold after its
repair. The detailed route took 148 minutes and 29.6 GB at its peak, and converged
in 14 passes::

    36263  8011  6616  459  58  25  20  15  9  9  8  8  10  0

The flow reached GDS in 189 minutes.

ECO stage
---------

The routed database, timed with its own SPEF, read -32.5 ps of setup and +4.1 ps of
hold. Six rounds of SLVT swaps (167 cells) left -9.5 ps, so the stage went on to
repair (39 new or resized cells) and an incremental detailed route::

    eco: 167 cells swapped to SLVT
    eco: setup -9.488521117873159 ps, hold 4.11309876691518 ps, 0 electrical violations after the swaps, reroute 1
    eco repaired:  worst slack max 5.51, min 5.40, 0 pins over a limit
    eco after:     worst slack max -9.45, min 5.20, 6 pins over a limit

The incremental route needed no retry. Its first pass still visited every tile
(1,676 violations, 36 GB), and it converged to 0 violations after 88 minutes in all.
It gave back 15 ps of setup and left six slews over the limit, so the repair made
before it did not survive the route. The stage needs a second round of swaps and sizing on the rerouted
database with its new SPEF, with no further route, which it does not have yet.

Sign-off
--------

=====================================  ============================  =============================
item                                   2026-12-24-signoff-e          2026-12-24-signoff-h
=====================================  ============================  =============================
database signed off                    7_eco (Vt swaps, no route)    7_eco (swaps, repair, route)
setup at SS                            +3.1 ps                       -9.5 ps, 7 endpoints (fail)
hold at FF                             +0.8 ps                       +5.6 ps (pass)
signal slew at SS                      313.5 ps                      407.4 ps, 6 pins (fail)
clock pin slew at TT                   43.5 ps                       37.0 ps (pass)
port register skew, SS / TT / FF       31.3 / 23.8 / 26.1 ps         33.4 / 25.5 / 24.1 ps (pass)
mean clk arrival, every register, SS   not measured                  346.1 ps
static IR drop, VDD / VSS              1.51% / 1.11%                 1.51% / 1.11%
placed cells                           69,805                        70,027
cell area                              10,426 um2                    10,446 um2
utilization (floorplan check)          48.6%                         48.7%
router violations, DRC, LVS            0, 0, clean                   0, 0, clean
power on the workload (estimate)       60.4 mW                       60.7 mW
gate-level bench                       basic and backpressure fail   20 of 20 at four contents
=====================================  ============================  =============================

Worst paths at sign-off::

    setup SS  returns.port_data[223] -> returns.syndromes.zero_flag[6].zero/D   -9.45 ps (7 endpoints, TNS -64.7 ps)
    hold FF   edram_rd_data[57] -> returns.port_data[57]/D                      +5.56 ps
    slew SS   _080447_/C 407.4 ps, wire17175/Y 399.7 ps                         (limit 320 ps)

The gate-level bench passed every run from seeds 1 to 3 and all ones on the
synthesized netlist of both revisions, so the order checks of the bench by line
settle the two failures of run signoff-e. Sign-off failed the item only because
signoff/pending still listed it, and the row is removed. The mean clock arrival is
now measured over every ``clk`` register by both sign-off and ``make targets``
(346.1 ps), inside our 355 ps within 20 ps, so its pending row is removed as well.
``--record`` wrote no row, because sign-off did not pass.

.. image:: 2026-12-24-signoff-h_density.png
   :width: 100%

Cell density after the ECO stage: mean 43.1%, highest bin 98.6%, four bins over
80%, none over 100%. The routed wire takes at most 63.7% of the tracks in any bin,
and no bin is over 90% (2026-12-24-signoff-h_routing.png). The layout picture is
2026-12-24-signoff-h_layout.png.

Own checks
----------

Passed: the four-state reset on the final netlist, the scan shift through every
chain of the ECO database, the floorplan and scan targets (48.7%), the routed
targets (70,027 cells against 69,800, SLVT 11.3%, outline 2.45:1, 344.8 ps over the
1,582 port registers with this commit's check and 346.1 ps over every register with
the present one), the final's floorplan and the identity check, the hand-off views
of the base, and the bad-input cases of the scan shift, the routed targets, the
floorplan check, the identity check and the LEF pin check.

Failed: the four-state reset on the RTL, and so its bad-input case. Icarus stopped
on the response port's victim compare (``slot_line[{1'b0, head.wb_slot}][17:10]``,
"A hierarchical reference is not allowed in a constant expression"). The compare now
reads the WB slot's line through a named wire. On the main checkout the four-state
reset passes and its bad-input case is caught, and the RTL bench passes. The base
synthesis then has 194 fewer cells (64,399 against 64,593), so the netlist of this
run is not that of the present RTL, and the next whole run judges it.

The Liberty views of the base, against the routed block's own timing, are
optimistic by up to 32.1 ps of setup and 32.4 ps of hold at the slow corner
(``rst_n`` aside), which the margins of the integration notes cover.

Not run: the final revision (``REVISIONS=base``), its views and the LEF pin check.
