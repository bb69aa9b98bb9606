2026-12-22-place-c: placement of the restructured RTL at 16 Chien positions
============================================================================

This run placed the RTL of commit 216b214, after the second pass on the control
paths and with ``CHIEN_POSITIONS`` at 16. The floorplan, pins, grid and scan are
those of place-b. It is the first placement that meets the placed-timing target
(worst slack no worse than -47 ps at the slow corner) before any repair.

.. image:: 2026-12-22-place-c_placement.png
   :width: 100%

Results
-------

Timing is at the slow corner with placement parasitics, 5% derates, the SRAMs'
10% and the 3% uncertainty, with ideal clocks.

===========================  ==============  ==============  ====================
figure                       place-b         place-c         place-c, repaired
===========================  ==============  ==============  ====================
worst setup slack            -53.4 ps        -9.7 ps         +2.7 ps
total negative slack         -1,258 ps       -278 ps         0
failing endpoints            74              47              0
placed cells, no taps        64,479          --              61,869
utilization (floorplan chk)  48.2%           46.8%           --
SLVT share                   10.7%           --              10.4%
===========================  ==============  ==============  ====================

The family report of 3_place (``make timing REPORT_STAGE=3_place``)::

    worst setup slack -9.7 ps, total -277.8 ps, worst hold slack -12.3 ps (ideal clocks)
    47 failing endpoints in 9 start and end families
     slack ps   ends levels  start family -> end family
         -9.7      1      6  scan_en -> tags.stage3_line_match
         -9.7     30      6  scan_en -> misses.entries[].target_way[]
         -7.2      3      6  scan_en -> misses.entries[].id[]

and the closest register-to-register families after ``make place-repair``
(``REPORT_SLACK=50``)::

          8.0      1     12  writer.low[] -> writer.check[]
         25.8      5     11  tags.tags[].macro.macro -> tags.stage2_syndrome[]
         34.3      8     14  returns.port_data[] -> returns.syndromes.zero_flag[].zero

Diagnosis
---------

Every failing path at placement starts at ``scan_en``. The flow leaves
``scan_en`` and ``test_mode`` free, so that shift paths get hold repair, and it
times ``scan_en`` at the functional period with the 375 ps budget that our own
configuration gives the scan ports in the functional mode. In sign-off's
functional mode ``scan_en`` is held at 0 by case analysis and these paths are
not timed, and in the shift mode the period is 10 ns. They are a property of
the flow's timing, not of the design. Every register-to-register path meets the
period at placement. The syndrome zero flag, which missed by 282 ps in place-a,
now has 34 ps after repair, and the tag macro to syndrome path 26 ps.

The floorplan check passed every item, with 16 chains of 624 or 625 flops on
``clk`` and 92 on ``hclk``.

Not checked
-----------

No clock tree, routing, hold at the fast corner, IR drop or DRC was run. The
placed cell count is 61,869 against the planned 48,000: ``CHIEN_POSITIONS`` is
at the bottom of its range and cannot close the gap, so the miss stands in the
pending list. The SRAM arcs rest on their typical-only view and are estimates.
