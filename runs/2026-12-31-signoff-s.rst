2026-12-31-signoff-s: make signoff of the base of 55ea845
==========================================================

``REVISIONS=base make signoff`` ran on a clean checkout of 55ea845 from 02:26 UTC on
2026-12-31, on a new machine with an empty build folder. The commit holds the RTL with
every repair up to the hold of reads after a stall that counts only the beats ahead of
the next read's RDATA (commits 0c11cd7 and 36653e5), and the ECO stage's register swaps.
It is the first layout of that RTL. The final revision was left out, since a whole run
of both revisions takes about nine hours; its last finished layout is of f436062 (run
2026-12-30-signoff-r), without that hold of reads and without a sign-off verdict.

The base gave **SIGNOFF FAIL**, on setup at SS alone::

    SIGNOFF FAIL bauska-base (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, record

    fail setup/func/SS: -0.033321 ns (at least 0), rsp_ready to responses.entries[1].entry_gate.gate/ENA; 1 of 22565 endpoints miss, by 0.03332 ns in all

Every other item passed, in 32 minutes: hold +5.09 ps at FF (``responses.entry_data[427]``
into the scan input of ``responses.entry_opcode[3]``), the port budgets but the path
above, port register skew of 35.0, 35.4 and 35.8 ps at SS, TT and FF (1,616 registers,
limit 46.9), clock pin slew 46.0 ps at TT, signal slew 299.1 ps at SS, static IR drop
1.51% (VDD) and 1.11% (VSS), 61.5 mW on the workload (estimate), routing, DRC on the
deck's 81 windows, LVS, equivalence, crossings, coverage (99.45% of lines, 98.87% of
branches), mutants (28 of 30 and 18 of 20, the same four survivors as before) and the
gate-level bench at four initial contents on the synthesized and the routed netlist,
where ``+test=read_response`` finished within the doubled time-out.

Flow
----

Synthesis to global route took 36 minutes on 8 threads, with the machine to itself.
Global route ended at +0.02 ps of setup (TNS 0) and +9.87 ps of hold with no overflow,
after 352 hold and 46 setup buffers at global route, with 78,511 instances (taps
counted), 11,019.8 um2 of cells and 48.6% of the free core. The detailed route on 14
threads took 103 minutes (peak 33.3 GB) and converged in 10 passes::

    39348  10232  8425  736  115  38  5  4  4  0

The routed database had -40.32 ps of setup (report of the finish stage).

ECO stage
---------

The stage took 112 minutes. It swapped 942 cells to SLVT in two rounds (914 and 28) and
none to RVT, which left -15.06 ps of setup, +1.99 ps of hold and 4 pins over a slew
limit, so it repaired and routed again. The repair resized or added 14 cells, with
+5.50 ps of setup and +5.08 ps of hold in its own timing, where the nets of the changed
cells carry the placement's Steiner estimate. The incremental route stopped twice on a
scan enable pin without an access point (``slots.contents[13].line[12]`` and
``returns.line_data[113]``), each in a new session of the stage, and the third attempt,
with both cells' wires routed again, ended clean in 6 passes::

    936  667  657  33  1  0

With the extracted parasitics of the new route, setup was **-33.37 ps** at one endpoint
and hold +5.09 ps. The swaps after the route found no cell to take to SLVT, and the
stage ended there: it does not repair after its route, and it does not fail on a
negative slack, so sign-off read this database.

The failing path runs from the ring input ``rsp_ready`` (375 ps budget after the mean
clock arrival of 385 ps) through the input buffer, a placement buffer, an inverter and
three gates of the response queue into the enable of the clock gate of entry 1::

    rsp_ready (in)                     0.7653
    input702/Y     BUFx3   SL          0.7903
    place16807/Y   BUFx6f  SL          0.8128
    _096578_/Y     INVx11  SL          0.8741   33.8 fF, fanout 3
    _109662_/Y     OA211x2 SL          0.9796
    _109663_/Y     AO221x1 SL          1.0082
    _109664_/Y     OA211x2 SL          1.0435
    _109665_/Y     INVx1   SL          1.0531
    responses.entries[1].entry_gate.gate/ENA (ICGx5, LVT): required 1.0198, slack -0.0333

The clock gate takes its clock at 160 ps, about 225 ps before the registers' mean, so
the path has some 260 ps after the port's budget. The repair resized ``input702`` from
BUFx2 and ``_096578_`` from INVx5, and both nets were routed again: the path's slack
in the repair's estimate was at least +5.50 ps, so the route cost it at least 38 ps. Every data cell on the path was
already SLVT.

Own checks
----------

The run's own checks of the ECO database pass but one: the four-state reset of the RTL
and of the routed netlist, the scan shift through all 16 chains (15 of 695 or 696
flops on clk, 93 on hclk) and the floorplan check (48.6%, cells 11,022 um2). ``make
targets``::

    FAIL placed_instances     73481 placed cells, +53.1% from the target of 48000, within 5%
    PASS slvt_share           10.3% (7554 of 73481 cells end in _SL), at most 32%
    PASS outline              2.45:1 (300.186 x 122.580 um), 2.3 to 2.7 with the long side south
    PASS insertion_clk_slow   359.4 ps mean arrival at 10437 clk registers, 355 ps within 20 ps

The first is listed in signoff/pending. The mean arrival, 401.9 ps in run signoff-o, is
within its target again.

The base's hand-off views were built (7 minutes). Against the routed block their
Liberty gains at most 35.3 ps of setup and 31.3 ps of hold at the slow corner, 25.1
and 23.4 ps at typical and 19.3 and 18.8 ps at fast, within the integration notes'
margins of 41, 31 and 25 ps of setup. They are not handed off, since the layout failed
sign-off.

.. image:: 2026-12-31-signoff-s_layout.png
   :width: 800
   :alt: routed base revision after the ECO stage, run 2026-12-31-signoff-s

.. image:: 2026-12-31-signoff-s_density.png
   :width: 800
   :alt: cell density of the routed base revision

.. image:: 2026-12-31-signoff-s_routing.png
   :width: 800
   :alt: routing use of the routed base revision

Not run
-------

The final revision beyond its floorplan, and so the identity check of the two routed
databases, the final's views and the LEF pin comparison. ``signoff run --release``.

The run did build the final's floorplan, and the two revisions' floorplans have the same
pins, macros and grid. Each bad-input case passed: the four-state reset on a bad RTL,
the scan shift on a cut chain, the routed targets, the floorplan check, and the identity
and LEF pin checks on a moved pin. The run ended at 07:44 UTC, 5 hours 18 minutes after
its start.

Probe after the run
-------------------

A standalone copy of the ECO stage's new second round (repair_timing on this routed
database with its extracted parasitics, then an incremental route of the cells that it
changed) swapped two inputs of ``_109662_`` (+5.67 ps in the repair's own timing) and
routed clean in 7 passes (459 409 409 6 1 1 0) in 62 minutes, but setup after the
extraction of that route was -44.89 ps and hold +5.08 ps. So the second round, as
written in flow/eco.tcl, does not mend this path.
