2026-12-23-grt-c: closure changes of the base, judged at global route
======================================================================

This run took the base with the changes that followed run 2026-12-23-signoff-b
(commit 01c7a9f) from synthesis through global routing in the working folder, on 8
threads. It was made to judge those changes before the next whole run. It has no
extracted parasitics and no sign-off figure. A detailed route of the same database
was started afterwards and is not part of this record.

What changed since 2026-12-23-signoff-b
----------------------------------------

================================================  ==============================================
miss in 2026-12-23-signoff-b                      change
================================================  ==============================================
setup -59.3 ps, injection positions decoded in    553-bit injection mask in a register, loaded
the encoder's last cycle (79 endpoints)           in the cycle after an ``INJECT_LINE`` write
setup -11.5 ps, one beat-select flop steering     eight kept copies of the beat select, one for
all 280 write columns                             each group of 35 columns
setup -24.4 ps, response queue pointer into the   the entry behind the head has its own register
line compare of ``following_valid``
clean READ behind a dirty-victim miss and a       the head's slot state sees the current return;
corrected line, 7 cycles to its first beat        a second late stage for lines that missed it
about 5,000 hold buffers, most on SI pins         chains ordered by leaf clock net, then by
between neighbours on different clock gates       placement
signal slew 368.5 ps (111 pins), 373.3 ps on      scan_en built as a buffer tree of 404 BUFx6f
scan enable pins                                  (32 sinks a leaf), SLEW_MARGIN 20
IR drop 4.06% at the weak-line table              no M8 over the small macros, so every supply
                                                  bar gets a stack under each M9 strap
flow timed scan_en paths at the functional        paths from scan_en and test_mode untimed in
period (-75.2 ps at 3_place, all on SE pins)      the flow; sign-off holds both by case analysis
================================================  ==============================================

The zero-flag path (-22.6 ps) keeps its cycle. Registering each side's partial
syndrome first would hold a read slot for L + 7 cycles, and eight slots then no
longer carry one line every two cycles at L = 10. The tag update data (-16.0 ps) and
the corrector's input register (-14.5 ps) are left to placement and repair, and
the specification's RTL freeze section gives the reasons.

Placement and global route
--------------------------

Setup after placement was -28.8 ps (TNS -45.3 ps) with ideal clocks, once the
scan_en paths were no longer timed. Before that change the same placement read
-75.2 ps, every failing family starting at ``scan_en``::

    worst setup slack -75.2 ps, total -30462.3 ps, worst hold slack -11.2 ps (ideal clocks)
     slack ps   ends levels  start family -> end family
        -75.2      1      8  scan_en -> returns.late_gate.gate
        -73.7     37      8  scan_en -> writer.low[]
     slack ps  start family (its worst end family), each without the ones above
         -2.3  slots.slot_state[] (tags.tags[].macro.macro)

.. image:: 2026-12-23-grt-c_placement.png
   :width: 100%

Placement density of the global-route database (``flow/maps.py``, 5 um bins): 43.1% on
average over the free core, 81.3% at most, one bin over 80% and none over 100%. There
are no routed wires yet, so there is no routing map.

.. image:: 2026-12-23-grt-c_density.png
   :width: 100%

This run left the scan_en and test_mode paths untimed in the flow by a false path.
CI's constraint check then counted 10,491 unconstrained endpoints (the SE pins), so
the flow's constraints now give those paths the 8 ns that shift leaves after the
tester's 2 ns instead. Neither form lets them near the repair's critical paths.

Global routing left no overflow (32.4% of the resources used, M2 the fullest at
48.4%). The flow's own report after its repair at global route::

    worst slack max 0.03
    tns max 0.00
    clk period_min = 937.97 fmax = 1066.13
    max_slew_check_slack 65.24 (limit 320.0)
    max slew violation count 0
    max cap violation count 0
    worst hold path (fast corner): edram_rd_data[52] -> returns.port_data[52]   10.00 slack (MET)

=========================  =====================  =====================
                           signoff-b, 6_final     grt-c, 5_1_grt
=========================  =====================  =====================
setup (flow estimate)      -0.69 ps at GRT        +0.03 ps
hold (flow estimate)       one miss at GRT        +10.0 ps
GRT overflow               0                      0
standard cells             68,604                 69,748
hold buffers               5,076                  2,255
on SI pins                 3,824                  583
on D pins                  826                    718
on other pins              426                    954
cells with taps            10,147 um2             10,574 um2 (48.6%)
wire (global route)        724,239 um (routed)    923,607 um
=========================  =====================  =====================

The hold buffers are counted by the first pin that each one reaches through
buffers, with a short script outside the repository. The cell count rose although
the hold buffers fell by 2,821: the injection mask and its decode, the second late
stage and the response port's new register came to about 5,000 cells. Chain 2
still takes 378 hold buffers on D pins and chain 6 takes 286, and 468 more sit on
inverter inputs. Those were not read further.

Power grid
----------

Sign-off's IR check needs extracted parasitics, so it could not read a placed
database ("extraction found no routed net"). The grid was judged with the flow's
own power analysis on the placed database of this grid, with the instance powers of
run 2026-12-23-signoff-b and sign-off's macro powers added to each macro's own. On
the old grid the same script gave the whole run's 28.4 mV and 21.2 mV exactly::

    worst drop          old VDD   old VSS   new VDD   new VSS
    weak-line table     28.4 mV   21.2 mV   10.6 mV    7.8 mV
    PLRU                 2.3       3.3       2.4       2.1
    buffer               1.5       1.8       0.9       1.1
    whole block          4.06%     3.03%     1.51%     1.11%

The specification's power grid section derives the 10.7 mV (bar, stacks and mesh)
that the estimate found as 10.6 mV. The small macros' stacks are the same cut size
as before, so no new DRC class is expected, but no detailed route has checked them.

Clock tree: an attempt that is not in the flow
----------------------------------------------

The clock pin slew of signoff-b (82.9 ps at TT) came from leaves of small gated nets,
which the tree builder splits by count (15 a leaf) however far apart the flops lie:
7 to 14 pins over 50 to 90 um. A hook that halves every buffered clock net whose
slowest load exceeds 40 ps at SS, with a re-hang of late port registers, was run on
the placement of signoff-b in a separate folder. Its estimates:

==================================  ===================  ===================
                                    signoff-b, CTS       with the split, CTS
==================================  ===================  ===================
worst clock pin slew at TT          87.2 ps              45.7 ps
worst port register skew at SS      +49.0 ps             +56.3 ps (137 over 40)
mean clk register arrival at SS     400.9 ps             386.2 ps
==================================  ===================  ===================

The split reshapes the trees under the gates after the port registers were
balanced, so the skew got worse, and the hook is not used. The run above uses the
clock hooks of signoff-b.

Not run
-------

Detailed routing, extraction, the ECO stage and every sign-off check on this
database. The ECO stage (``make eco``) was run on a copy of the signoff-b database:
its repair reached +5.2 ps setup and +5.1 ps hold by the tool's estimate, and its
detailed route was stopped in the first pass at 28.5 GB, because the router's first
passes visit every tile of the die however few nets are open.
