2026-12-29-final-eco-q: the final revision of the head RTL, setup closed by register swaps
==========================================================================================

The final revision of the RTL of commit 0498725 (that of the head) was built with
``make final VARIANT=final NUM_CORES=7``, the thread counts of ``make signoff``, and its
ECO stage and sign-off were run from commits 0f971fe and f436062. ``make signoff`` of
0498725 had failed this revision's setup at SS by 15.1 ps (28 of 24,393 endpoints, TNS
-0.363 ns), from ``responses.skip[0]`` through the queue index, the 16-entry read of the
searched entry and the line compare into ``responses.stepped_line[24]``.

Cause and fix
-------------

Global route ended at -15.68 ps and +9.84 ps of hold, and the detailed route on 14
threads converged in 9 passes to 0 violations in 4.1 hours, beside a clean-clone CI run::

    42450  10098  8800  717  77  26  16  16  0

The routed database had -40.01 ps of setup (TNS -3,350.6 ps) and -2.10 ps of hold in
the ECO's timing. The paths that the swaps could not mend started at LVT registers,
with every gate behind them already SLVT, because the swaps left registers at their
Vt. The launch flop ``responses.skip[0]`` (an LVT SDFHx1) takes 73.7 ps from clock to
QN at SS, and its SLVT twin about 10 to 20 ps less. The hold miss ran from an LVT
register through two RVT gates::

    responses.entry_data[549]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   31.76  238.32
    _099833_/Y (NAND2x1_ASAP7_75t_R)                              6.40  244.89
    _099834_/Y (OA21x2_ASAP7_75t_R)                              10.86  255.79
    responses.entry_data[293]$_DFF_P_/D                                 -2.10 slack (fast)

The swaps now take a register to SLVT for setup where it has 8 ps of hold slack at its
outputs and its inputs (synchronizers keep their cell), and in the hold rounds a
register that launches a failing path may take its RVT twin, with 10 ps of hold and
25 ps of setup slack at its inputs and 25 ps of setup slack at its outputs.

Attempts
--------

- eco-final-q, first rule (registers with 15 ps of hold room): five rounds swapped 1,252
  cells and left -1.70 ps and -2.10 ps, so the stage repaired 101 cells (+5.37 ps and
  +5.13 ps) and routed them again. The kernel killed the incremental route at 43.2 GB
  in its second pass, beside a base run's clock tree and two bench compiles.
- eco-final-q2, the same rule with the route on 10 threads: the route peaked at 41.5 GB
  and stopped after its second pass (1,067 and 718 violations, 98 minutes) on two pins
  without an access point (``returns.syndromes.zero_flag[2].zero$_DFF_P_/D`` and
  ``registers.fabric.ahb_hrdata[30]$_DFF_P_/SE``). Its second attempt was stopped,
  since it would have repeated the swaps and the route.
- eco-final-q3, the rule above: six rounds swapped 1,329 cells to SLVT and two hold
  rounds 22 cells to RVT, with no repair and no route, in 21 minutes::

      eco: swap round 5, 6 cells to SLVT
      worst slack max 3.78
      eco: swap round 6, 2 cells to SLVT
      worst slack max 4.57
      eco: hold swap round 1, 21 cells to RVT, 0 taken back
      worst slack min -0.01
      eco: hold swap round 2, 1 cells to RVT, 0 taken back
      worst slack min 0.04
      eco: setup 4.568567764587615 ps, hold 0.043964831950831 ps, 0 electrical violations after the swaps, reroute 0

Results
-------

``signoff run --record`` of the ECO database (stage 7_eco) started at 21:36 UTC and had
passed lock, placement, size, structure, grid, design, crossings, equiv, electrical,
parasitics, slack (36 of 36 checks), corners, bench, macros, lvs, coverage, routing
and power when the machine was stopped at about 22:15 UTC, with gatesim, mutants and
drc still running. The run gave no verdict, and its rows in runs/signoff.csv are the
items that had finished. Sign-off read setup at SS +4.569 ps (``responses.skip[0]/QN``
into ``responses.stepped_line[28]``) and hold at FF +0.044 ps
(``responses.entry_data[578]`` into ``responses.entry_data[322]``). The whole layout was
built again by ``make signoff`` in run 2026-12-30-signoff-r, from the same inputs and
thread counts.

=========================================  ======================  ==========================
item                                       routed (6_final)        after the ECO (7_eco)
=========================================  ======================  ==========================
setup at SS, ECO's timing                  -40.01 ps               +4.57 ps
hold at FF, ECO's timing                   -2.10 ps                +0.04 ps
setup at SS, sign-off                                              +4.569 ps
hold at FF, sign-off                                               +0.044 ps
SLVT share (``make targets``)                                      8.9% (7,348 of 82,568)
mean clk arrival (``make targets``)                                359.4 ps at 11,351 registers
utilization (floorplan check)                                      54.1%, passes (target 52 within 3)
placed instances (``make targets``)                                82,568, fails (listed)
=========================================  ======================  ==========================

The density map gives a mean of 50.5% over the 5 um bins with free core, a maximum of
85.8% and 3 bins over 80%, and the routing map's highest ratio is 63.8%. The four-state
reset of the ECO netlist and the floorplan check pass. The scan shift simulation
passes through every chain of the ECO database, and ``make targets`` fails on the
placed instance count alone.

Not run: the base revision of this RTL (no layout of it exists, and the base's ECO
stage has not run with these swap rules), the hand-off views of this database, and
the identity check against a base of the same RTL.

.. image:: 2026-12-29-final-eco-q_layout.png
   :width: 800
   :alt: final revision after the ECO stage, run 2026-12-29-final-eco-q

.. image:: 2026-12-29-final-eco-q_density.png
   :width: 800
   :alt: cell density of the final revision after the ECO stage

.. image:: 2026-12-29-final-eco-q_routing.png
   :width: 800
   :alt: routing use of the final revision after the ECO stage
