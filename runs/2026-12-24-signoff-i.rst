2026-12-24-signoff-i: make signoff of a56d0fe, base revision
============================================================

``make signoff REVISIONS=base NUM_CORES=8`` ran on a clean checkout of a56d0fe from
21:46 to 03:35 UTC, with the ECO stage of run eco-a. Sign-off gave SIGNOFF FAIL on routing,
DRC and LVS, all three from one fault of the ECO stage, which dropped the router's
patches before it wrote its results. Setup, hold, slew and every clock check pass,
so the slack and electrical items failed only on their stale pending rows. Our goal
for the read-to-response bound stays open as listed.

Flow
----

Synthesis to global route took 39 minutes. The tree came out about 20 ps later than
in signoff-h (see run final-grt-d)::

    clock_repair: 1608 port registers, mean 382.7 ps, worst 34.6 ps from it, 34 port buffers

Global route had no overflow, -1.17 ps of setup (``returns.late_first`` to
``responses.following[29]``) and +10.0 ps of hold after its repair. The detailed
route took 153 minutes and 29.8 GB at its peak, and converged in 8 passes::

    36088  8113  7173  479  49  17  17  0

ECO stage
---------

The routed database read -20.1 ps of setup, -20.4 ps of hold (85 endpoints, the worst
at the address of ``tags.tags[5]``) and 3 pins over a limit. Eleven swap rounds
(149 cells) met setup, and the hold repair needed 83 buffers, so the stage routed
again::

    eco: setup 5.8721916453114975 ps, hold -20.40154164875926 ps, 0 electrical violations after the swaps, reroute 1
    eco repaired:   worst slack max 5.87, min 3.96, 0 pins over a limit
    eco: 90 new or resized cells
    eco rerouted:   worst slack max 4.81, min 3.96, 0 pins over a limit
    eco: swap round 1, 9 cells to SLVT
    eco after:      worst slack max 5.72, min 3.96, 0 pins over a limit

With the placement estimate under the changed nets, the route gave back 1.1 ps of
setup where signoff-h lost 15 ps, and one round of swaps on the new route took it
back. The incremental route converged in 8 passes (1290 717 709 12 5 4 4 0). The
stage took 103 minutes and 41.7 GB at its peak.

The fault
---------

Sign-off's routing check found tens of thousands of markers, and its note named
the cause::

    FAIL  routing      5 of 21 items passed
        fail rules/Min_Area/M2: 18853 in build/signoff/full/routing/violations.txt ...
        note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    FAIL  drc          2 of 9 items passed
        fail rule/V1.M2.EN.2 fail 19357 of 'enclosure of V1 by M2 on one side : 5nm' ...
    FAIL  lvs          6 of 7 items passed
        fail gds/wires: 9 wires, vias or pins of the database are missing from the GDS: on M2 at 224.574 2.817 um ...

The stage extracted the new route, for its last round of swaps, before it wrote its
results. A trial on the finished route of this run confirms it: its DEF has 143,499
patches before ``extract_parasitics`` and 1,327 after. The nine wires that LVS finds
missing from the GDS are M2 stubs of 3 nm at the ends of rerouted nets (for example
``( 224580 * ) ( 224577 * 0 )`` on the SI net of ``returns.port_data[235]``), which
the route before its extraction is not known to contain, since its database was not
written.
The stage now writes the rerouted database and extracts it in a session of its own,
so the session that swaps and writes the results keeps every patch (commit 1b4e811).
A trial of that order on the same route kept all 143,499 patches.

Sign-off
--------

=====================================  ============================  =============================
item                                   2026-12-24-signoff-h          2026-12-24-signoff-i
=====================================  ============================  =============================
database signed off                    7_eco (swaps, repair, route)  7_eco (swaps, repair, route)
setup at SS                            -9.5 ps, 7 endpoints (fail)   +5.7 ps (pass)
hold at FF                             +5.6 ps                       +3.4 ps (pass)
signal slew at SS                      407.4 ps, 6 pins (fail)       305.6 ps (pass)
clock pin slew at TT                   37.0 ps                       37.4 ps (pass)
port register skew, SS / TT / FF       33.4 / 25.5 / 24.1 ps         38.5 / 32.8 / 29.7 ps (pass)
mean clk arrival, every register, SS   346.1 ps                      368.5 ps
routing, DRC, LVS                      0, 0, clean                   patches dropped (fail)
static IR drop, VDD / VSS              1.51% / 1.11%                 1.51% / 1.11%
placed cells                           70,027                        69,966
cell area                              10,446 um2                    10,442 um2
utilization (floorplan check)          48.7%                         48.6%
power on the workload (estimate)       60.7 mW                       60.6 mW
gate-level bench                       20 of 20                      20 of 20
coverage, mutants                      99.53% / 98.90%, 28 and 17    99.53% / 98.90%, 28 and 17
=====================================  ============================  =============================

Worst paths at sign-off::

    setup SS  tags.update_inject[2] -> tags.stage3_hit[2]/D               +5.72 ps
    hold FF   edram_rd_data[275] -> returns.port_data[275]/D              +3.41 ps
    slew SS   input116/A 305.6 ps                                         (limit 320 ps)

``--record`` wrote this run's figures to runs/signoff.csv.

.. image:: 2026-12-24-signoff-i_density.png
   :width: 100%

Cell density after the ECO stage: mean 43.1%, highest bin 98.2%, seven bins over
80%, none over 100%. The routed wire takes at most 62.6% of the tracks in any bin,
and no bin is over 90% (2026-12-24-signoff-i_routing.png). The layout picture is
2026-12-24-signoff-i_layout.png. Both come from the ECO's DEF, which lacks the patches.

Own checks
----------

Passed: the four-state reset on the RTL and on the final netlist, the scan shift
through every chain of the ECO database, the floorplan and scan targets (48.6%), the
routed targets (69,966 cells against 69,800, SLVT 9.0%, outline 2.45:1, 368.5 ps over
every ``clk`` register against 355 ps within 20 ps), the final's floorplan and the
identity check, the hand-off views of the base, and the bad-input cases of the
four-state reset, the scan shift, the routed targets, the floorplan check, the
identity check and the LEF pin check. The run finished at 03:35 UTC.

The Liberty views of the base, against the routed block's own timing, are optimistic
by up to 30.6 ps of setup and 35.9 ps of hold at the slow corner (``rst_n`` aside),
which the margins of the integration notes cover. They come from the ECO database,
which lacks the router's patches.

Not run: the final revision (``REVISIONS=base``), its views and the LEF pin check.
The summary lists these three as FAIL, as a run without the final must.
