2026-12-22-place-a: first placement of the full RTL
====================================================

This was the first run of the whole RTL through synthesis, floorplan and placement, with
the planned floorplan (tag pairs in a west and an east group, buffer and weak-line
table at the top of the middle region, 1,197 south pins in column order) and the
core of 288 x 115 um. Synthesis gave 62,172 cells and 8,346 um2. The floorplan check
passed every item, and the placed design came to about 69,000 cells at 49.7%
utilization, but setup missed by 464 ps.

.. image:: 2026-12-22-place-a_placement.png
   :width: 100%

Results
-------

Timing is at the slow corner with placement parasitics, derates and uncertainty, and
ideal clocks. The repair column is ``make place-repair`` (repair_timing on the placed
database, TNS_END_PERCENT=5), which is a preview only because the clock tree starts
from the unrepaired database.

===========================  ================  ====================
figure                       3_place           after place repair
===========================  ================  ====================
worst setup slack            -464.3 ps         -234.9 ps
total negative slack         -588.0 ns         -275.6 ns
failing endpoints            2,363             2,131
start and end families       87                102
worst hold slack (ideal)     -12.1 ps          -0.1 ps
placed cells (no taps)       69,515            67,761
cell area                    9,750 um2         9,662 um2
SLVT share                   9.3%              8.3%
===========================  ================  ====================

From the family report of 3_place (``make timing REPORT_STAGE=3_place``)::

    worst setup slack -464.3 ps, total -588043.7 ps, worst hold slack -12.1 ps (ideal clocks)
    2363 failing endpoints in 87 start and end families
     slack ps   ends levels  start family -> end family
       -464.3    264     31  responses.queue_head[] -> buffer.macro.macro
       -416.5    256     28  responses.queue_head[] -> responses.rsp_data[]
       -415.0    512     28  responses.queue_head[] -> responses.entry_data[]
       -374.9     32     29  responses.queue_head[] -> misses.entry_state[]
       -282.0      1     21  returns.port_data[] -> returns.syndromes.zero_flag[].zero
       -169.6         ...    tags.update_set[] (tags.s3_hit[])
       -168.9         ...    tags.s3_data[] (slots.slot_superseded[])

and after the repair::

       -234.9    264     26  responses.demand_head[] -> buffer.macro.macro
       -221.5    512     32  responses.demand_head[] -> responses.entry_data[]
       -147.1      1     23  tags.s3_double[] -> writer.inject
       -144.8      7     19  tags.compare_line[] -> tags.s3_hit[]
       -143.4         ...    slots.contents[].line[] (buffer.macro.macro)

Diagnosis
---------

The misses are logic depth in the RTL, not placement. The failing paths run through 19
to 32 levels, while a stage has about 860 ps after uncertainty and derate, of which
the flop takes about 80 ps. At 25 to 30 ps for an XOR2 and more for the loaded gates,
that leaves room for about 20 levels with their wires. Four families hold almost all
the failing endpoints:

- The response port picks the queue head (or the demand head) and decodes the buffer
  address, the response registers and the miss-queue state from it in the same
  cycle, through 26 to 32 levels and over 1,500 endpoints.
- Tag stage 3 takes the SEC-DED result and the way compare into ``s3_hit``, and the
  stage 3 registers into the slot and writer decisions, through 19 to 23 levels.
- The buffer slot contents select the macro address and write data, through 26 levels.
- The zero-syndrome flag is reduced from the registered read data in one cycle,
  through 21 levels.

Repair halved the worst slack by sizing and Vt swaps but cannot take out levels, and
the SLVT share stayed far below the 32% limit, so Vt is not what is short.

Fix
---

The paths are cut in the RTL, in the response port, tag stage 3, the buffer slots and
the zero flag. No change to the floorplan or the constraints followed from this run.
Run 2026-12-22-place-b placed the restructured RTL at -53.4 ps, and at +3.6 ps after
placement repair.

Not checked
-----------

The figures come from three placements of the same flow, because the RTL kept
changing through the day. The picture and the first counts (68,926 cells, 8,849 scan
flops, SLVT 8.5%) are from the first placement, the 3_place timing from a CI run of
the flow shortly after, and the repair preview from a placement of a later snapshot
(8,974 scan flops against 8,866). The families agree between them, the exact figures
do not. Neither the clock tree nor routing was built, so hold, routing overflow and DRC
were not measured. The SRAM timing is typical only, so the macro paths are estimates.
The ``signoff --early`` step of that CI run failed because the design description did
not exist yet, and the CI script itself stopped on a shell syntax error, which was
fixed before the flow was committed.
