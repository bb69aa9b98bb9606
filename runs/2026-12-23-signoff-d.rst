2026-12-23-signoff-d: whole run of the base after the clock and scan fixes
==========================================================================

``make signoff REVISIONS=base`` ran on a clean checkout of commit c30fce0 on 8 threads,
from 20:26 UTC. It rebuilt the base to GDS, ran the ECO stage, sign-off and our own
checks. The final revision was left out, because one revision takes about five hours
here, so the summary lists the checks that need both as not run. This commit has the
clock hook of run 2026-12-23-cts-d (split leaves, port registers balanced last) with
the trunk to the south band, the scan input buffers and the ECO retry. The response
port changes and the clock root without a trunk came after it.

Verdict::

    SIGNOFF FAIL bauska-base (not signed off): 24 passed; failed: clocks, record;
    open: slack, electrical, goals; not applicable: lock, frozen, antenna, rebuilt, levels

``clocks`` and ``record`` failed only on their pending rows, under which nothing
failed any more. Both rows are removed. ``record`` wrote the run's figures to
runs/signoff.csv. So the base is held back by setup, three signal slews and the
read-to-response bound.

.. image:: 2026-12-23-signoff-d_layout.png
   :width: 100%

Flow
----

The flow reached GDS in 198 minutes. Global route had no overflow and -0.21 ps after
its repair (70,239 cells). The detailed route took 148 minutes and 29.0 GB at its
peak, and converged in 9 passes::

    37090  8686  7204  449  44  28  23  23  0

Results against signoff-c
-------------------------

=====================================  ==========================  ==========================
item                                   2026-12-23-signoff-c        2026-12-23-signoff-d
=====================================  ==========================  ==========================
setup at SS                            -44.4 ps, 68 endpoints      -48.1 ps, 116 endpoints
hold at FF                             -2.7 ps, 3 endpoints        +4.0 ps (pass)
clock pin slew at TT                   133.4 ps, 44 pins           41.0 ps (pass)
port register skew at SS               69.7 ps                     29.4 ps (pass; 30.6 TT, 32.2 FF)
signal slew at SS                      351.4 ps, 2 pins            343.7 ps, 3 pins
ports without a buffer                 3 (scan inputs)             none
static IR drop, VDD / VSS              1.51% / 1.11%               1.51% / 1.11%
placed cells (sign-off)                69,697                      70,239
cell area                              10,399 um2                  10,474 um2
utilization (floorplan check)          48.4%                       48.8%
router violations, DRC, LVS            0, 0, clean                 0, 0, clean
power on the workload                  60.3 mW                     60.7 mW (estimate)
mean clk arrival, port registers, SS   408.6 ps                    403.3 ps (``make targets``)
=====================================  ==========================  ==========================

The clock hook of run cts-d holds up once routed. Its estimate at global route was
44.6 ps of clock pin slew and +36.3 ps of port skew, and the extracted tree gives 41.0
ps and 29.4 ps. Hold now passes at the fast corner with 4.0 ps to spare.

Worst setup paths at SS::

    responses.head[50]$_DFF_P_ -> responses.entry_data[510]$_DFF_P_/D   -48.1 ps
    responses.head[50]$_DFF_P_ -> responses.rsp_data[246]$_DFF_P_/D     -45.2 ps
    responses.head[50]$_DFF_P_ -> responses.rsp_data[254]$_DFF_P_/D     -44.9 ps

All 116 failing endpoints start at ``responses.head[50]``, which selects the source of
the output queue's 256 data bits, and end in the queue's data registers (TNS -1,717
ps). Slew over 320 ps at SS::

    registers.registers.tag_inject_mask[12]$_SDFF_PP0_/SI   343.7 ps
    _076439_/A1                                             336.6 ps
    misses.entries[4].target_way[1]$_DFF_P_/QN              336.6 ps

ECO stage
---------

The ECO read the run's SPEF and repaired the database in its own timing::

    eco before:   worst slack max -48.08, min 4.01, 3 pins over a slew limit
    eco repaired: worst slack max 5.47, min 5.98, 0 pins over a slew limit
    eco: 106 new or resized cells

New and resized cells were legalized with one site of padding each side. The
detailed route then ran pass 0 (3,540 violations) and pass 1 (909), and stopped in
pass 2, about 45 minutes in, on a kept cell's pin::

    [ERROR DRT-1231] Pin registers.registers.scrub_rate\[14\]$_SDFF_PP0_/SI does not have access point
    eco: attempt 1 stopped on registers.registers.scrub_rate\[14\]$_SDFF_PP0_/SI, so the wires on
         registers.registers.scrub_rate\[14\]$_SDFF_PP0_ are routed again

So the padding did not keep pin access, and the failing pin is a different one from
run signoff-c's, on a scan input. The retry found the cell and started the second
attempt as intended. Seven minutes into its pass 0, at 30.8 GB, the kernel killed it
for lack of memory (``Out of memory: Killed process ... (openroad.bin)``), because a
second sign-off run had been started by hand on the finished route beside it. The
stage therefore failed after 75 minutes, and sign-off and our checks read
``6_final``. Whether the retry converges is still not known. Nothing else may run
beside the ECO's route, which needs about 33 GB of the 47.

Own checks
----------

=====================================================  ============
check                                                  result
=====================================================  ============
four-state reset, RTL and final netlist                pass
scan shift through every chain of the final database   pass
floorplan and scan targets                             pass (48.8%)
routed targets                                         fail
same floorplan in both revisions (``make identity``)   pass
hand-off views of the base                             built
each own check on its bad input                        pass, except targets-fault
=====================================================  ============

``placed_instances`` fails with 70,239 cells against the planned 48,000. The planned
size is corrected only after a whole run of the present RTL passes the ECO stage.
``insertion_clk_slow`` measured 403.3 ps at the 1,476 port registers against the
target of this commit (at most 400 ps). The target is now 380 ps within 20 ps (design
review CR-1), and the clock root now drives the tree without the trunk, which reads
379.0 ps at global route (run 2026-12-23-cts-e). The identity check compared the final's floorplan, built for
it, with the base's.

``targets-fault`` missed two of its four cases. The SLVT case could not build its bad
database, because ``swapMaster`` refuses the scan enable buffers, which the flow marks
dont_touch::

    [ERROR ODB-0368] Attempt to change master of dont_touch instance scan_enable_buffer_1_295

The fault script now leaves dont_touch cells alone. Run again on this run's database
after the run, the bad copy has 40.0% of its cells on SLVT and the check fails it.
The insertion case counts as missed because ``insertion_clk_slow`` fails on the good
database too (the bad copy reads 794.3 ps). The outline and count cases were caught.

Changes judged after this run
-----------------------------

The response port changes (specification, RTL freeze) replace the path that fails
here. The changed RTL, placed and globally routed on 4 threads with the clock hook of
this run, gives +0.44 ps setup, 0 overflow and 69,692 cells at global route, against
-0.21 ps and 70,239 cells for this run's RTL. It is not routed.

Not run
-------

The final revision, the identity of the two signed-off databases, the final's views
and the LEF pin check were not run (``REVISIONS=base``). The ECO's repaired database
has no route and no sign-off. ``make size-table`` was not run on this database.
