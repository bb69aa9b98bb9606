2026-12-26-signoff-m: make signoff of the repaired RTL, base revision to sign-off
=================================================================================

``make signoff NUM_CORES=8`` ran on a clean checkout of ffd04e0 from 17:40 UTC. The
commit carries the repairs of five faults of release 1.0's RTL: kept and held ways
taken into victim choice and the RETRY test, the sit-out of a replay that finds no way,
the line register kept by a replayed WRITE in its admission cycle, and the fabric reset
kept out of the request to the core. The base went through every stage and its
sign-off. The run was stopped at about 22:30 UTC, early in the final revision's detailed
route, so the final has reached global route only.

The base gave **SIGNOFF FAIL**, on the floorplan fault case alone, with the goals row
open as listed::

    SIGNOFF FAIL bauska-base (not signed off): 26 passed; failed: faults; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, record
    error flipped_tag_macro: the command fails without the fault: FLOORPLAN CHECK FAIL (1 items)

The fault case first runs the floorplan check on the clean placed base, which filled
46.4% of the free core against the check's placed target of 42.8% within 3 points.
That target came from the 12.2% growth after placement of run 2026-12-22-route-a.
Commit 9992f37 holds the placed base to 45.3% (48 / 1.06) from the growth of the later
runs, and with it the fault case passes on this run's placed base (``signoff run --only
faults`` from a checkout of 4027b9b on this run's results)::

    PASS  faults       1 of 1 items passed, 18 s

An earlier start of the same run on f2a4473 was stopped after global route. Its miss
queue cost about 107 um2 in a synthesis of the module alone, and ffd04e0 shares the
set compare with the line compare. In the flow the two gave 21,861 and 21,868 um2 at
synthesis and 46.2% and 46.4% at placement, so the change saved nothing there.

Base revision
-------------

Synthesis to global route took 36 minutes on 8 threads. Global route ended at -3.03 ps
of setup and +9.73 ps of hold with no overflow, after 249 hold buffers. The detailed
route on 14 threads took 100 minutes to GDS, in 9 passes::

    37078  8398  7626  540  53  21  6  6  0

The ECO stage swapped 440 cells to SLVT in seven rounds, which took setup to +5.65 ps
with 5 pins over a limit, repaired them (54 new or resized cells) and routed again. The
incremental route stopped on a pin without an access point in the first attempt
(``registers.registers.tag_inject_armed``) and in the second
(``registers.registers.command_address[2]``), and the third attempt, with the wires of
both cells routed again, finished in 7 passes::

    1107  678  667  8  1  1  0

The stage took 110 minutes, against 59 in run signoff-l.

=====================================  ============================  =============================
item                                   2026-12-25-signoff-l          2026-12-26-signoff-m
=====================================  ============================  =============================
commit                                 f11ac9b                       ffd04e0
verdict                                OPEN: goals                   FAIL: faults; OPEN: goals
setup at SS                            +5.8 ps (pass)                +5.0 ps (pass)
hold at FF                             +5.0 ps (pass)                +4.8 ps (pass)
clock pin slew at TT                   35.2 ps (pass)                40.3 ps (pass)
port register skew                     33.2 ps (pass)                37.1 ps (pass)
routing, DRC deck, LVS                 pass                          pass (0 markers in the rules judged)
static IR drop                         1.51% (pass)                  1.51% (pass)
power on the workload                  60.7 mW                       61.1 mW
placed cells                           69,812                        71,135
utilization, routed                    48.6%                         49.3%
mean clk arrival                       372.4 ps                      349.1 ps
read-to-response bound, bench          51 cycles (open)              51 cycles (open)
=====================================  ============================  =============================

The worst setup path runs from ``tags.update_inject_syndrome[3]`` into ``tags.tags[0]``,
and the worst hold path at FF from ``port.message_high[29]`` to ``writer.high[29]``.
The bench, coverage and mutant figures of this sign-off are those of ffd04e0's bench,
which did not yet have the cases of the repairs. The bench of commit 4027b9b has them,
and its worst read-to-response figure is 159 cycles.

Our checks on the base: the four-state reset of the routed netlist, the scan shift of
every chain and the floorplan and scan targets passed. The routed targets failed on the
placed instance count alone (71,135 against the requirements' 48,000 within 5%, listed),
with SLVT at 8.9%, the outline at 2.45:1 and the mean ``clk`` arrival at 349.1 ps. The
four-state reset of the RTL failed to compile::

    rtl/miss_queue.sv:88: error: A reference to a net or variable (`e') is not allowed in a constant expression.
    XPROP FAIL (compile)

Icarus rejects a part-select of a packed entry chosen by a loop index. Commit fba7d09
makes each entry's set and tag compares beside its line register, with the same logic,
and ``make xprop`` then passes.

The layout (``2026-12-26-signoff-m_layout.png``) and the density and routing maps
(``_density.png``, ``_routing.png``) are of the base's ECO database: mean density 43.7%,
2 bins over 80%, none over 100%; routing at most 65.3% of a bin's tracks, none over 90%.

Final revision
--------------

The final's synthesis to global route took 43 minutes on 7 threads. It reached 51.8%
utilization at placement and 54.9% at global route, with -0.06 ps of setup, +9.72 ps
of hold, no overflow and 418 hold buffers, against 54.7% and +3.54 ps for release 1.0's
RTL. Its detailed route began at 22:12 UTC, once the base's sign-off had released the
route lock, and was stopped with the run, so nothing of it was signed off.

Not run or not judged
---------------------

The final's detailed route, ECO stage, sign-off and checks, the identity and LEF pin
checks of the two revisions, the hand-off views and the bad-input cases of our own
checks. The base's sign-off is of ffd04e0. The later RTL commits 876882a (a waiting
request keeps the way of the entry ahead of it) and fba7d09 (the compares moved for
Icarus) have passed the bench, coverage and mutants, and have not been laid out.
