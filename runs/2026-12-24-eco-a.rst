2026-12-24-eco-a: the ECO stage's repair and swaps on the routed base of signoff-h
==================================================================================

Run signoff-h lost its setup and slew in the ECO stage: its repair met both, and the
incremental route of the repaired cells gave back 15 ps and left six slews over the
limit. This run read the stage's log for the cause and tried the changed stage up to
the point where it would route, on the routed database of signoff-h (e5f6d12,
6_final.odb with its own SPEF). It ran twice, on 8 threads with at most 12 swap
rounds and on 4 threads with at most 30, and the first 12 rounds gave the same
figures in both. It wrote no database.

Cause
-----

The repair in signoff-h ran with no parasitics estimate set::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.
       0* |  ... |   -9.489 | ... | returns.syndromes.zero_flag\[6\].zero$_DFF_P_/D
      34* |  ... |    5.511 | ... | returns.syndromes.zero_flag\[6\].zero$_DFF_P_/D

Nets that keep their wire keep the extracted values read from the SPEF, but every net
that the repair touches loses them, and the kit has no wire load model, so the
resizer timed each of those nets with no wire at all. Two of the slews over the
limit after the route are the outputs of two buffers that its repair_design added
(``wire17174`` and ``wire17175``, each an ``HB1xp67`` at x = 147 um), and two more
are their loads (``_080425_`` and ``_080447_``, at x = 233 and 234 um), 87 um away.
The 15 ps that the repair gained on the zero flag paths were never there. The after-route figures (-9.45 ps, TNS -64.7)
equal those before the repair (-9.49 ps, TNS -64.9) within 0.3 ps.

The swaps themselves were not the limit. Each round sees the worst path of each
endpoint, and in signoff-h the sixth and last round still gained 2.1 ps.

Fix
---

* The Vt swaps go on until no cell is left to swap, at most 30 rounds.
* Before its repair the stage sets the placement estimate and reads the SPEF again
  over it, so a changed net is timed with its Steiner wire and the others keep
  their extracted values. The slew margin on the repair is 5%, since the nets that
  it leaves alone carry sign-off's own extracted slew. At the flow's 20% it buffered
  50 nets that pass.
* After an incremental route the stage extracts the new route and runs the swaps
  again, which need no route.

Result
------

On the routed database of signoff-h, the swaps alone met setup, so the changed stage
does not reach the repair or the route::

    eco before: worst slack max -32.52, min 4.11, tns max -517.14, 0 pins over a limit
    eco: swap round 12, 4 cells to SLVT      worst slack max -2.27
    eco: swap round 15, 5 cells to SLVT      worst slack max 0.71
    eco: swap round 25, 5 cells to SLVT      worst slack max 6.00
    eco: 236 cells swapped to SLVT
    eco: setup 5.997313780686716 ps, hold 4.11309876691518 ps, 0 electrical violations after the swaps, reroute 0

==================================  ======================  ======================
ECO stage on signoff-h's route      signoff-h (6 rounds)    this run (25 rounds)
==================================  ======================  ======================
setup after the swaps               -9.49 ps                +6.00 ps
cells swapped to SLVT               167                     236
hold after the swaps                +4.11 ps                +4.11 ps
pins over a limit after the swaps   0                       0
repair and incremental route        39 cells, 88 minutes    not needed
setup and slews at the end          -9.45 ps, 6 pins        +6.00 ps, 0 pins
==================================  ======================  ======================

With the placement estimate set, a trial of the repair on the same database after 12
rounds (-2.27 ps) found 7 setup endpoints and buffered 50 nets for slew at 20%,
and ended at +5.87 ps of setup and +5.26 ps of hold with 93 new or resized cells.
Its route was not run.

Not run: sign-off on the swapped database (the stage wrote none), and the repair's
route with the placement estimate. The whole run of the next commit (signoff-i)
runs the changed stage on its own route.
