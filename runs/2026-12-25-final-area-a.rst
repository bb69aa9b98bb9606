2026-12-25-final-area-a: three trials to bring the final revision nearer 52%
============================================================================

The final revision ends at 54.7% utilization in the release run 2026-12-25-signoff-l,
against 52% in the requirements. Its cells cover 12.7% more area than the base's at
global route and 14.0% more at synthesis (1,197 um2), where the plan assumed 8%. These
trials looked for that area in the scrub engine and in its synthesis. Each was judged
at synthesis, placement and global route, which is where cell area is settled. None
was routed or signed off.

Where the area is
-----------------

A synthesis that keeps the hierarchy splits the scrub engine into its parts. It was
run with yosys (``read_slang --keep-hierarchy``, the final's defines, RVT cells of the
slow corner, yosys's default mapping script). Its totals are smaller than the flow's
flat synthesis, 1,030 um2 over the base against 1,197, so it is used here for shares
and not as a measure of the block.

==============================================  ========  ==================
scrub engine part                               um2       share of the base
==============================================  ========  ==================
key-equation solver                             317.7     3.8%
Chien search, 16 positions                      234.5     2.8%
result registers and verdict                    27.8      0.3%
scrub buffer, 512 flops with capture and flip   329.3     4.0%
sequence, rewrite multiplexer and marks         111.3     1.3%
scrub engine in all                             1,020.5   12.3%
==============================================  ========  ==================

The base's logic is 8,264 um2 in the same synthesis. The solver and the search come to
7.0% of it, near the plan's 8%, and the buffer and the rewrite path, which the plan did
not count, add 5.3 points. The solver is larger than the search. Its eight general
multipliers (21.8 um2 each) finish the locator in 8 cycles, although the search after
it takes 35.

Trials
------

Each trial ran ``make grt VARIANT=final NUM_CORES=3`` in a working copy of main at
ce1fc69 (the RTL and scripts of release commit f11ac9b) with the change below. A copy
without a change ran beside them on the same thread count as the reference and
reproduced the release run's final exactly at placement (24,456 um2, -42.11 ps), clock
tree (24,902 um2) and global route (25,133 um2, +3.54 ps). The RTL of trials 1 and 2
is kept as ``2026-12-25-final-area-a.patch`` beside this record. Neither is part of the
design.

1. Serial scrub solver. The scrub engine gets a solver with one multiplier that runs
   the same inversionless Berlekamp-Massey steps as ``bch_solver``: five cycles for a
   discrepancy and eight for an update, so the locator comes after 39 cycles instead of
   8. The demand corrector keeps its solver.
2. Stepped Chien evaluation. The scrub engine's search forms each locator term at
   offset q from the one at q - 1 by a multiply with alpha^(-k), which is k XORs,
   instead of one dense constant multiply per term and offset. The chains restart
   every 8 offsets to bound their depth.
3. ABC's area script. The flow's synthesis maps with ``ABC_AREA=1``, for the whole
   block, because the flow's mapping made the scrub engine 16% larger than the
   hierarchical synthesis did, against 3% for the rest of the block. It stopped after
   placement.

.. list-table::
   :header-rows: 1

   * - figure
     - reference
     - trial 1
     - trial 2
     - trial 3
   * - synthesized cell area over the base (um2)
     - 1,197.1
     - 995.6
     - 1,160.5
     - 1,573.1
   * - synthesized cells
     - 73,802
     - 72,103
     - 73,683
     - 77,858
   * - utilization at placement
     - 51.6%
     - 50.7%
     - 51.3%
     - 53.5%
   * - setup WNS / TNS at placement (ps)
     - -42.11 / -299.4
     - -7.89 / -7.9
     - -23.15 / -194.9
     - -24.09 / -565.5
   * - utilization at global route
     - 54.7%
     - 54.2%
     - 54.3%
     - not run
   * - setup WNS after the global route's repair (ps)
     - +3.54
     - +2.24
     - +5.12
     - not run
   * - cells at global route
     - 79,425
     - 78,550
     - 78,744
     - not run
   * - hold buffers at global route
     - 270
     - 293
     - 366
     - not run
   * - overflow, wire length (um)
     - 0, 1,008,817
     - 0, 1,014,098
     - 0, 995,919
     - not run

Utilization is standard-cell area over the core less the macros, (design area -
13,231) / 21,758 um2, as the floorplan check counts it. At global route 52% is a design
area of 24,545 um2, 588 um2 under the reference.

Trial 1 saved 201 um2 at synthesis and 195 um2 at placement, and kept 103 um2 of it at
global route, where its clock tree and repair added 92 um2 more than the reference's.
Its worst endpoints were away from the scrub engine (``writer.write_gate.gate/ENA``
at global route). The codec unit test (``tests/unit/codec_tb.sv`` with its corrector set to 16
positions and the serial solver, on the cases that the reference model writes) passed
all 8,543 checks, at 84 to 87 cycles a line against 45 to 48. The final's testbench on trial 1
passed 10 of its 12 runs. The two that failed check the scrub engine's 45-cycle
schedule, which the specification gives::

    fail run/test=scrub_engine,lat=10: BENCH FAIL register 0x024 (LAST_UNCORRECTABLE
         counters meet, case 42 (kind 2, delay 16)): expected 0x80000282, seen 0x8000007f
    fail run/test=scrub_latency: BENCH FAIL continuous scrub: no scrub line -4 cycles
         from an isolated line's beat 0 (1 errors)

Trial 2 saved 37 um2 at synthesis. The synthesis already shares most of the dense
constant multiplies, so the chains took only 11% off the search in a synthesis of the
search alone. Its 0.4 points
at global route are mostly the repair's own spread, since placement gave 0.3.

Trial 3 made the block 376 um2 larger at synthesis. The flow's area script maps once
and then buffers and upsizes, while its default script repeats restructuring and
mapping five times, which gives the smaller netlist here. The premise of the trial,
that a slower mapping would give back the scrub engine's extra 17%, does not hold for
the scripts that the flow has.

Decision
--------

None of the trials reaches 52%, and together they would not. Trials 1 and 2 add up to
238 um2 at synthesis, about 1.1 points, which leaves the final near 53.6%. Reaching
52% needs the final to add no more than about 610 um2 at synthesis. The scrub buffer,
the sequence with its rewrite multiplexer and the 16-position search alone come to
675 um2 in the smaller, hierarchical measure. The final's utilization therefore stays listed at 54.7% with this cause:
the revision's content (a solver and a 16-position search of its own and a one-line
buffer in flops) measures 12.3% of the base's logic, and the 8% of the plan counted the
solver and the search alone.

Trial 1 is the only change worth carrying. It is not in release 1.0, because it moves
the scrub engine's result from 45 to 84 cycles after the capture, which the
specification, two testbench runs and the final's closure all rest on. It is the first
change to make in the next drop of the final revision. Trial 2 saves too little to
reopen the final's closure.

Not run: the combination of trials 1 and 2, any trial's detailed route, ECO or
sign-off, the mutants and coverage of the final on trial 1, and trial 3 past
placement.

.. image:: 2026-12-25-final-area-a_layout.png
   :width: 100%

.. image:: 2026-12-25-final-area-a_density.png
   :width: 60%

The pictures are trial 1's layout and cell density at global route.
