2026-12-23-final-place-b: a fence for the final revision's correctors
=====================================================================

These runs tried to hold the final revision's two correctors together in a placement
region of their own, built by flow/corrector_region.tcl before global placement. The
script finds the registers by name, adds every gate whose loads are all members, and
sizes one box from the members' cell area. Four fences were placed on main at c30fce0
with the script in the working tree (``make place VARIANT=final``, 3 threads, one
working folder), and the last of them and the unfenced placement were taken through
the clock tree and global route. The script as committed (f69d148) builds the last
fence. No detailed route or sign-off check was run.

Where the placer puts the correctors
------------------------------------

Without a fence the placer does what run 2026-12-23-final-place-a found. The scrub
engine's solver and search fill the south-west corner down to the pins, the demand
corrector runs up bank 0's pin channel to the north edge, the correction queue sits
in the south-east corner and the scrub buffer stays with the line data in the middle
region. Cells were given to a unit by their registers, and a gate to the unit of all
the registers that it reaches.

====================  =====  ========  ===========  ==========
unit                  cells  area um2  x (um)       y (um)
====================  =====  ========  ===========  ==========
scrub engine          4,937  692       6 to 49      5 to 44
demand corrector      4,974  690       21 to 65     21 to 111
correction queue      4,044  606       271 to 294   6 to 61
scrub buffer          2,546  405       92 to 149    46 to 99
syndrome unit         3,135  507       144 to 189   5 to 19
====================  =====  ========  ===========  ==========

Both correctors meet the block through narrow buses. The syndrome (41 bits) comes
from the syndrome unit, straight to the scrub engine and through the queue to the
demand corrector, and about 45 result bits go to the fill buffer's patch port, the
scrub buffer and the counters near the buffer macro's west face. The scrub buffer is
different. It takes 256 bits from the last return stage and gives 256 to the line
register.

Trials
------

Each trial changed one thing that the previous one showed.

b1
  Both solvers and searches and the scrub buffer in two boxes in the middle region's
  west half, from the west tag group to the buffer macro (x 88.3 to 162.5 um,
  y 36.7 to 72.4 um, and up to y 99.4 um beside the buffer), at 51.9%. The fence
  pushed the line data out of the middle. The return stages and the line register
  spread over the whole south band, the response heads moved east, and the select
  nets of the response data grew (``responses.beat_next`` to ``responses.rsp_data``,
  -17.6 ps).
b2
  Both solvers and searches alone in the south band under the west tag group
  (x 2.2 to 100.8 um, y 8.1 to 35.1 um), leaving the 22 rows at the pins to the port
  registers, at 53.0%. The queue, left outside, wrapped round the fence into bank 0's
  channel and the port rows, where it pushed the west columns' read port registers
  away from their pins.
b3
  The queue added to the fence (x 2.2 to 143.6 um). The queue now stood between the
  syndrome unit and the demand corrector. The scrub engine's result registers sat
  inside the fence, so the flip decoder of the scrub buffer started 100 um from the
  buffer (``scrub_engine.corrector.step`` to ``scrub_engine.corrector.line.high``,
  -45.6 ps on 500 endpoints).
b4
  The result registers of both correctors and the queue's patch registers left
  outside the fence, beside the logic that reads them (x 2.2 to 137.6 um). The step
  path passed (+25.7 ps). The response data paths of the west columns now failed,
  because their buffers could not be placed inside the fence and went round it
  through bank 0's channel::

      responses.head[51]   (180, 20)  ->  ... (119, 107) ... (113, 97)
      place11344           (26, 96)   bank 0's channel
      responses.entry_data[357]/D (41, 6)               slack -43.7 ps

.. image:: 2026-12-23-final-place-b_placement.png
   :width: 100%

The picture is trial b4 after placement, with the fence at the south-west.

.. list-table::
   :header-rows: 1

   * - figure
     - no fence (a0)
     - b1
     - b2
     - b3
     - b4
   * - fence members, cells
     - none
     - 12,988
     - 10,352
     - 14,590
     - 14,085
   * - member area / fence area (um2)
     - none
     - 1,818 / 3,506
     - 1,410 / 2,662
     - 2,024 / 3,819
     - 1,938 / 3,657
   * - setup WNS / TNS, 3_place (ps)
     - +30.1 / 0
     - -17.6 / -280.2
     - -3.8 / -12.9
     - -45.6 / -2,407.9
     - -43.7 / -454.2
   * - hold WNS, 3_place (ps)
     - -11.2
     - -12.2
     - -11.3
     - -11.2
     - -10.8
   * - placed cells, 3_place
     - 73,933
     - 74,904
     - 73,811
     - 74,066
     - 74,133
   * - utilization, 3_place
     - 51.2%
     - 51.7%
     - 51.1%
     - 51.3%
     - 51.3%
   * - setup WNS / TNS, 5_1_grt (ps)
     - -52.5 / -161.0
     -
     -
     -
     - -48.4 / -389.5
   * - setup violations, 5_1_grt
     - 14
     -
     -
     -
     - 15
   * - hold WNS, 5_1_grt (ps)
     - +7.8
     -
     -
     -
     - +5.1
   * - overflow and resources used, 5_1_grt
     - 0, 35.2%
     -
     -
     -
     - 0, 38.3%
   * - placed cells, 5_1_grt
     - 79,079
     -
     -
     -
     - 81,643
   * - utilization, 5_1_grt
     - 54.5%
     -
     -
     -
     - 55.7%

Placement figures come from ``make timing`` (placement parasitics, ideal clocks).
Global-route figures are the flow's after its repair, and hold is read with
global-route parasitics at the same corner. Utilization is cells and taps over the
core less the macros (21,758 um2). The unfenced run was taken from its own
``3_place.odb`` through the clock tree and global route in a second working folder
with the same scripts.

At global route neither placement meets setup on this commit. Without a fence the
worst paths run from ``slots.slot_busy`` to the address of the tag macros (-52.5 ps,
32 endpoints within 20 ps). With fence b4 the worst run from the west columns' read
port registers to the registered zero flags::

    -48.4  returns.port_data[16]$_DFF_P_/QN -> returns.syndromes.zero_flag[6].zero$_DFF_P_/D

The fence took the rows where the syndrome tree's leaves for the west columns stand,
so those leaves went into the 22 rows at the pins. The fence also cost 2,564 more
repair cells, 1.2 points of utilization, more than twice the total negative slack,
and three times the setup repair time (1,211 s against 396 s).

Cause and decision
------------------

The placer's regions are hard fences. Global placement blocks a region for every
other cell, and detailed placement puts no other cell on a region's sites, whatever
the region's type. The fence must also stay at or below the placement density of
0.56, or global placement stops (GPL-0302). The queue and both correctors therefore
need about 3,700 um2 of the core, and at the final's 54.5% every such area in this
floorplan holds something that needs its place: the line data in the middle region,
the port registers, tree leaves and the west columns' data path in the south band,
the bank read registers in the pin channels, and the tag pipeline and response queue
between the buffer macro and the east tag group. The room kept for the scrub engine
is spread over the block and is not a place.

The final is therefore placed without a fence. The script stays in the flow behind
``make place VARIANT=final CORRECTOR_REGION=1`` and builds fence b4. Without that
setting the flow's commands for both revisions are the same as before, so their stage
hashes are unchanged. The base built here has the same stage hashes and a
``3_place.odb`` identical to that of the whole run on main at the same commit. The
identity check passed on the final's floorplan::

    PASS pins     1323 pins alike
    PASS macros   11 macros alike
    PASS grid     184417 shapes alike
    IDENTITY CHECK PASS

Size
----

The requirements give about 8% more logic for the final. The units were counted in a
synthesis that keeps the hierarchy (``make size-table``'s settings, run for both
revisions into one working folder) and in the placed databases (``flow/size_table.py``
on the base's ``3_place`` and the unfenced final's). Units that do not change are
left out.

.. list-table::
   :header-rows: 1

   * - count
     - base
     - final
     - change
   * - scrub engine: solver, search and result registers
     -
     - 5,584
     - +5,584
   * - scrub engine: scrub buffer (514 registers)
     -
     - 3,948
     - +3,948
   * - scrub engine: control and the line register's second source
     -
     - 1,745
     - +1,745
   * - demand corrector (solver, search and result registers)
     - 5,571
     - 5,584
     - +13
   * - miss queue
     - 5,154
     - 4,836
     - -318
   * - write path
     - 12,844
     - 12,934
     - +90
   * - register file
     - 1,302
     - 1,371
     - +69
   * - synthesized cells, all units (hierarchy kept)
     - 67,753
     - 78,943
     - +11,190 (+16.5%)
   * - synthesized cells, the flow's flat netlist
     - 64,120
     - 73,208
     - +9,088 (+14.2%)
   * - placed cells, 3_place
     - 65,400
     - 73,933
     - +8,533 (+13.0%)
   * - of them synthesized logic
     - 58,555
     - 66,820
     - +8,265
   * - of them repair and port buffers
     - 6,373
     - 6,601
     - +228
   * - cell area with taps, 3_place (um2)
     - 9,955
     - 11,144
     - +1,189 (+11.9%)

The scrub engine's corrector is the same module as the demand corrector and has the
same size. It alone is 8.2% of the base, which is the requirements' figure. The other
half of the addition is the scrub buffer and the line register's second source, and
that part holds storage and a patch path that the base already has. An engine-path
scrub read reserves a landing slot in the 64x256 buffer macro like every read, but
its line is kept in 512 flops instead, flipped there by a decoder of its own, and
loaded into the line register through a 256-bit multiplexer, which takes about 1,400
of the control's 1,745 cells (five gates a bit). Landing the line in its reserved slot
and patching and rewriting it through the existing patch and slot rewrite paths, all
under the final's define, would leave the base netlist as it is and save about 5,300
of the 11,190 cells, bringing the addition to about 9%. The cost is buffer port cycles for each scrub line with errors (two
landing writes, up to four patches and two read-outs), which must give way to demand
traffic so that the demand-correction latency under scrub stays equal to the idle
figure. The RTL was not changed here. The miss queue's 318 fewer cells come from the
synthesis alone, since its source does not change with the define.

Not run
-------

Detailed routing, extraction, the ECO and every sign-off check on the final. Fences b1
to b3 were not taken past placement. No fence that leaves the south band and the
middle region alone was tried, because this floorplan has no such room of 3,700 um2.
The final's setup miss at global route without a fence (-52.5 ps, with 14 endpoints)
is new against run 2026-12-23-final-place-a (+0.08 ps on 3f8ab9f) and was not read
further.
