2026-12-23-final-place-a: the final revision placed and globally routed in the base's floorplan
===============================================================================================

This run took the final revision (design-final.json, ``FINAL_REVISION`` defined) through
synthesis, placement, the clock tree and global routing with ``make grt VARIANT=final``
(commit 3f8ab9f), on 3 threads in a working folder. The same commit's base was
synthesized, floorplanned and placed beside it for comparison. It was made to see
whether the final fits the locked outline and where the scrub engine lands. No
detailed route, extraction or sign-off check was run.

Build and floorplan
-------------------

The final revision is a flow variant of its own (results under
``results/asap7/bauska/final``) with the base's config.mk, pins, macro, tap cell and
grid scripts, so only the source list and the define differ. With the change the base
netlist is the same as before it, apart from the source paths in its attributes.

The identity check (``make identity``) found the final's floorplan equal to the
base's, and so was the final's global-route database::

    PASS pins     1323 pins alike
    PASS macros   11 macros alike
    PASS grid     184417 shapes alike
    IDENTITY CHECK PASS

``make identity-fault`` moves ``edram_wr_data[0]`` to the east edge in a copy of the
final floorplan, and the check fails on that pin alone::

    FAIL pins     1323 pins in base, 1323 in final, 1 and 1 of them differ
      base only:  edram_wr_data[0] M5 2.496 0.000 2.520 0.192
      final only: edram_wr_data[0] M4 299.994 61.296 300.186 61.320
    FAULT CAUGHT: moved pin (pins)

Size and timing
---------------

The final is 14% larger than the base in cells and 13% in area. The outline was
drawn for 8% more logic, although the specification's Size section already counted
11.7% more cells in a generic synthesis. At global route it fills 54.6% of the free
core, against the 52% that the outline was drawn for. That is still within the
floorplan check's 3 points, and global routing left no overflow (35.4% of the
resources used, M2 the fullest at 52.1%).

=====================================  ===================  ===================
                                       base, 3_place        final
=====================================  ===================  ===================
synthesized cells                      64,012               73,373
placed cells (3_place)                 65,084               74,337
cell area with taps (3_place)          9,909 um2, 45.5%     11,180 um2, 51.4%
setup (3_place, ideal clocks)          +7.9 ps, TNS 0       -39.2 ps, TNS -3,904 ps
placed cells (5_1_grt)                 69,748 (grt-c)       79,372
cell area with taps (5_1_grt)          10,574 um2, 48.6%    11,879 um2, 54.6%
setup, hold (5_1_grt, flow estimate)   +0.03, +10.0 ps      +0.08, +9.8 ps
GRT overflow                           0                    0
SLVT share (5_1_grt)                   7.7%                 9.4%
=====================================  ===================  ===================

Utilization is as the specification's Area section defines it (cells and taps over
the core less the macros, 21,758 um2). The base's global-route column is run
2026-12-23-grt-c, on an earlier commit.

Every setup miss after placement is on one path, the scrub engine's correction
step into the scrub buffer's flip logic::

    worst setup slack -39.2 ps, total -3904.2 ps, worst hold slack -11.2 ps (ideal clocks)
     slack ps   ends levels  start family -> end family
        -39.2    163     19  scrub_engine.corrector.step[] -> scrub_engine.corrector.line.high[]
        -38.5    165     19  scrub_engine.corrector.step[] -> scrub_engine.corrector.line.low[]
         -7.6      1     18  corrections.patch_request -> registers.registers.counters[].value[]

The repair at global route closed it (+0.08 ps). It left 23 slew misses, up to
336.9 ps against 320 ps, all on one net: 85 OR3 inputs over 46 x 38 um in the middle
region, behind two buffers from ``returns.line_valid``. The base had no slew miss at
global route (run 2026-12-23-grt-c), and this net was not read further.

Where the scrub engine landed
-----------------------------

.. image:: 2026-12-23-final-place-a_placement.png
   :width: 100%

Each cell was given to a group by its flops: a flop by its name, and a gate when
all the flops that it reaches belong to one group. This was done with a short
script outside the repository. The table gives the groups' cells and the middle 80%
of their positions.

==========================  ======  ========  ==============  ==============
group                       cells   area um2  x (um)          y (um)
==========================  ======  ========  ==============  ==============
scrub engine search         4,964   692       9 to 55         5 to 22
scrub buffer                2,670   424       90 to 156       40 to 104
demand corrector, final     4,995   695       10 to 65        25 to 111
demand corrector, base      4,955   692       8 to 38         12 to 60
correction queue, final     4,142   619       252 to 294      6 to 31
==========================  ======  ========  ==============  ==============

The engine did not use the room kept for it in the middle region. In the base the
placer had already put the demand corrector in the south-west corner, under the
west tag group, and its syndrome queue in the south-east corner, so the corrector
never stood in the middle region that the specification gives it. In the final the
engine's search takes that south-west corner. The demand corrector is pushed north
into bank 0's pin channel (x 18.9 to 28.0 um) up to the north edge, and that channel
is meant for the bank's read registers. The scrub buffer stays with the line data in
the middle region. The worst path after placement starts at the step register
(x 128, y 30), goes west to the result multiplexers beside the engine (x 51 to 58),
back to the middle (x 100, y 80), west again and north to a flip flop of the scrub
buffer in bank 1's pin channel (x 65, y 102), about 350 um in all. Both correctors
are large clusters with few outside connections, and the placer spreads them where
the south band has room.
The density map shows no empty middle region. The middle is filled at 50 to 60%
like the rest of the core, so the kept room is spread over the whole block and is
not a place.

.. image:: 2026-12-23-final-place-a_density.png
   :width: 100%

We propose a region for the engine's solver and search
(``scrub_engine.corrector.engine``) at the west end of the middle region, x 88 to
128 um and y 36 to 73 um. That is east of the west tag group and beside the buffer
macro, with the scrub buffer's cells and the step register on its east side and the
syndrome source (``returns.syndromes``, x 167 to 183, y 5 to 15) to the south-east.
The engine's 692 um2 would fill its 1,480 um2 to 47%. We expected the demand
corrector to go back to its corner as in the base and leave bank 0's channel.

One trial of this was placed outside the flow, from the same 3_2_place_iop.odb, with
an inclusive region of x 88 to 128 um and y 20 to 73 um (taller than proposed, 2,120
um2) holding the 5,204 cells of the solver and search. The engine stayed in it
(x 92 to 118, y 27 to 66), and its path into the scrub buffer no longer failed. The
rest of the placement moved, though. The demand corrector went to the south band at
x 183 to 222 and the correction queue to the west corner, and setup after resizing
got worse::

    worst setup slack -66.3 ps, total -2153.9 ps, worst hold slack -11.4 ps (ideal clocks)
     slack ps   ends levels  start family -> end family
        -66.3     63     17  responses.head[] -> responses.rsp_data[]
        -65.3     49     17  responses.head[] -> responses.entry_data[]
        -19.1      8     17  returns.port_data[] -> returns.syndromes.zero_flag[].zero

Detailed placement then failed its region check on 2 cells (DPL-0033). So a region
for the engine alone is not the fix. The placer decides where both correctors go from
the whole netlist, and the next trial should fence the demand corrector and the scrub
engine together. That region must be drawn with the response port's paths in view,
since they moved first.

Not run
-------

Detailed routing, extraction, the ECO and every sign-off check on the final, and the
region trial beyond detailed placement. The routed utilization and size are
therefore estimates from global route. The placed-instance count is far above the
planned 52,000, as the base's is above 48,000. The four-state reset check on the
final's RTL was not run, because its script reads design.json only.
