2026-12-22-place-b: placement of the restructured RTL
======================================================

This run placed the RTL of commit 421d344, in which the response port, tag stage 3,
the buffer slots and the zero-syndrome flag were cut into shorter stages after
2026-12-22-place-a. Floorplan, constraints and flow settings were those of that run.
It was started by ``bash flow/ci_place.sh`` from an empty work folder, so the CI flow
step was exercised at the same time (14 min 11 s wall time at NUM_CORES=8, CI FLOW
PASS), and ``make place-repair`` followed.

Synthesis gave 62,922 cells and 8,221 um2. Placement came to 64,479 cells at 48.2%
utilization, and every floorplan and scan item passed.

.. image:: 2026-12-22-place-b_placement.png
   :width: 100%

Results
-------

Timing is at the slow corner with placement parasitics, derates and uncertainty, and
ideal clocks.

===========================  ==============  ==============  ====================
figure                       place-a         place-b         place-b repaired
===========================  ==============  ==============  ====================
worst setup slack            -464.3 ps       -53.4 ps        +3.6 ps
total negative slack         -588.0 ns       -1.3 ns         0
failing endpoints            2,363           74              0
worst hold slack (ideal)     -12.1 ps        -11.7 ps        -0.1 ps
synthesized cells            62,172          62,922
placed cells (no taps)       69,515          64,479          64,525
cell area                    9,750 um2       9,451 um2       9,455 um2
utilization                  49.7%           48.2%           48.2%
scan flops                   8,866           9,404           9,404
SLVT share                   9.3%            10.7%           10.8%
===========================  ==============  ==============  ====================

The placed slack misses the -47 ps that the port registers' skew may take from a
stage by 6.4 ps. Placement repair resized 72 cells and then met timing with 3.6 ps to
spare. From ``make timing REPORT_STAGE=3_place``::

    worst setup slack -53.4 ps, total -1257.9 ps, worst hold slack -11.7 ps (ideal clocks)
    74 failing endpoints in 13 start and end families
     slack ps   ends levels  start family -> end family
        -53.4     16     18  tags.stage1_line[] -> tags.stage2_syndrome[]
        -49.0      7     20  buffer.patch_step[] -> buffer.macro.macro
        -30.5     13      6  scan_en -> misses.entries[].line[]
        -29.4      3      6  scan_en -> misses.entries[].entry_gate.gate
    ...
        -37.2  corrections.patch_position[] (buffer.macro.macro)

After repair, with ``REPORT_SLACK=50``, 1,467 endpoints pass by less than 50 ps::

     slack ps   ends levels  start family -> end family
          3.6      9     13  tags.update_data[] -> tags.tags[].macro.macro
          5.4      5     13  tags.tags[].macro.macro -> tags.stage2_syndrome[]
          6.7     65      6  scan_en -> port.message_high[]
         10.9      6     14  tags.update_inject[] -> tags.tags[].macro.macro
         12.9     11     17  corrections.patch_position[] -> buffer.macro.macro
         24.2     12     16  tags.stage1_line[] -> tags.stage2_syndrome[]
         43.3            ..  returns.port_data[] (returns.syndromes.zero_flag[].zero)
         47.2            ..  responses.head[] (responses.rsp_data[])

Diagnosis
---------

The long paths of place-a are gone. The response port, which held over 1,500 failing
endpoints, now passes by 44 ps or more, and the zero flag by 43 ps. What is left falls in
two groups.

The tag macros bind both ways. The write data (``tags.update_data``, 13 levels) and
the read word into the stage 2 syndrome (13 levels) each carry an SRAM timing arc
from the typical-only Liberty with its 10% derate, so these slacks are estimates.
The stage 1 line to the stage 2 syndrome (16 to 18 levels) and the correction patch
into the buffer macro (17 to 20 levels) are the deepest logic left.

The scan enable takes most of the near-critical endpoints. The flow times it at the
functional period with the ring's 375 ps input delay, because the constraints leave
``scan_en`` free outside the sign-off modes so that shift paths get hold repair. Its
buffer tree to about 9,500 SE pins is 5 or 6 levels. At sign-off these paths do not
exist in ``func`` (``scan_en`` is held at 0) and have 10 ns in ``shift``, so they
cost repair effort and no real slack.

Fix
---

None is needed to place. The 3.6 ps after repair leaves no margin for the clock tree,
so the tag write and read paths and the stage 2 syndrome are the first to watch at
``4_cts``. If the scan enable binds after the tree, the flow can time it with the
shift clock's input delay. That is a change to the constraints, not to the RTL.

Not checked
-----------

The design description at commit 421d344 does not list ``rtl/secded_syndrome.sv``,
which the tag pipeline instantiates, so synthesis from the committed file list stops
in elaboration. This run passed the list with that file added (``VERILOG_FILES``), on
an unchanged copy of the committed RTL. The clock tree and routing were not built, so
hold, routing overflow and DRC were not measured, and the hold figures above have
ideal clocks. Only the slow corner was reported. ``signoff --early`` in the CI step
passed its five checks (lock, placement, constrained, exceptions, sdc).
