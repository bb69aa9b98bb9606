2026-12-23-views-a: hand-off views of the routed base
=====================================================

``make views`` wrote the hand-off views of the base revision from the routed
database of run 2026-12-23-signoff-b (commit 7fe4c3a, stage ``6_final``, since that
run had no ECO stage), read from its release folder with ``VIEWS_FROM``, on 2
threads. A clean build of the whole target took 4.5 minutes, one openroad session of about 35 s
and 1.6 GB for each corner and step. The views are in build/views/base and are not
committed.

Mean clock arrivals
-------------------

The hand-off SDC gives the budgets from the mean clock arrival as numbers. Each
corner's arrivals were measured in a session of their own, with the SDC's clocks,
drivers (none on ``clk`` and ``hclk``) and derates. The midpoint of the early and
late means equals the figure of sign-off's own helper at every corner::

    arrival slow  clk   9425 registers: early 337.3 ps, late 387.7 ps, midpoint 362.5 ps (sign-off helper 362.5 ps)
    arrival slow  hclk    96 registers: early 137.4 ps, late 157.4 ps, midpoint 147.4 ps (sign-off helper 147.4 ps)
    arrival typical clk   9425 registers: early 257.0 ps, late 295.4 ps, midpoint 276.2 ps (sign-off helper 276.2 ps)
    arrival fast  clk   9425 registers: early 211.7 ps, late 243.1 ps, midpoint 227.4 ps (sign-off helper 227.4 ps)

The first SDC counted output delays from the wrong side of the spread. It took the
early mean for a setup check at an output and the late one for a hold check, as if
the chip's register were clocked apart from ours. OpenSTA times a delay that refers
to a register's clock pin, which is how sign-off reads the budgets, with that
register's late arrival in a setup check and its early arrival in a hold check, for
outputs as for inputs. Every maximum delay now counts from the late mean and every
minimum delay from the early one. Compared port by port with sign-off's slacks of
run 2026-12-23-signoff-b (a one-off script over its timing facts, not kept), the
block timed with the hand-off SDC then agreed within 14 ps at every corner for each
port whose worst path sign-off lists, and exactly on the two hold misses at FF.
``rst_n`` differed by 27 ps at SS, about the delay of the BUFx4 that sign-off puts
on ``clk``, which moves the register that its start refers to.

===========================================  ===========  ===========  ========
worst port slack at the fast corner (ps)     first SDC    hand-off     sign-off
===========================================  ===========  ===========  ========
``rsp_data[130]`` hold                       -13.4        18.0         20.4
``req_data[182]`` hold                       -3.1         -3.1         -3.1
``scan_in[14]`` hold                         -6.0         -6.0         -6.0
ring outputs, setup                          381.4        412.8        411.1
===========================================  ===========  ===========  ========

The remaining spread comes from the mean standing in for sign-off's reference
register, which is the one nearest the mean, and from sign-off's BUFx4 on the clock
ports.

Liberty against the block
-------------------------

Each corner's Liberty was written by ``write_timing_model`` in a session with only
that corner's libraries. A second session (``sta``) then read the Liberty as one
instance in a wrapper with the block's ports, under the same SDC, as the chip would
time it. The table gives, for each interface, the worst port slack of the block
itself (``report_checks`` on the routed block with its SPEF) and the range of the
difference between the slack through the Liberty and the block's own, port by port.
A positive difference means the Liberty shows more slack than the block has.

==============  =====  =================  =================  =================
interface       check  slow               typical            fast
==============  =====  =================  =================  =================
ring inputs     setup  -27.6 to +28.4     -11.2 to +21.1     -5.6 to +17.3
ring inputs     hold   +25.1 to +63.3     +18.6 to +44.3     +15.3 to +33.6
ring outputs    setup  -12.7 to -0.5      -8.8 to -0.4       -6.2 to -0.3
ring outputs    hold   +17.9 to +35.0     +13.0 to +25.3     +9.8 to +19.3
eDRAM read      setup  -0.4 to +31.4      +2.5 to +22.4      +4.5 to +17.4
eDRAM read      hold   +24.7 to +48.1     +18.6 to +33.9     +15.2 to +25.8
eDRAM command   setup  -11.0 to -0.6      -7.6 to -0.3       -5.5 to -0.3
eDRAM command   hold   +17.3 to +30.7     +12.6 to +22.8     +9.6 to +18.3
AHB inputs      setup  -5.4 to +16.5      -2.3 to +11.9      -0.9 to +9.2
AHB inputs      hold   +11.7 to +31.8     +8.7 to +21.1      +7.0 to +15.6
AHB outputs     setup  -11.4 to -3.4      -7.5 to -2.3       -5.2 to -1.6
AHB outputs     hold   +11.9 to +19.4     +8.4 to +13.4      +6.3 to +10.3
scan inputs     setup  +4.8 to +31.4      +4.4 to +22.9      +3.9 to +18.1
scan inputs     hold   +26.7 to +39.3     +19.6 to +27.5     +14.8 to +20.8
scan outputs    setup  -14.3 to -0.7      -9.3 to -0.5       -6.5 to -0.3
scan outputs    hold   +9.4 to +25.8      +6.4 to +18.8      +4.9 to +14.3
==============  =====  =================  =================  =================

Some ports of the fast corner's sample, with the Liberty's own arc (setup or hold
for an input, clock to output at 4 fF for an output)::

    port                   check   model arc  block slack  model slack   difference
    req_data[182]          hold        192.5         -3.1         22.2         25.3
    rsp_data[130]          hold        261.9         18.0         31.1         13.2
    edram_rd_data[263]     hold        180.6          8.6         23.8         15.2
    edram_wr_data[22]      setup       328.8        388.5        382.9         -5.5
    scan_in[14]            hold        196.4         -6.0         11.4         17.5
    rst_n                  setup      -193.6        667.3        882.4        215.1

The Liberty is optimistic for hold on every port, and the two hold misses of the
block at FF pass through it. Three causes account for the differences.

* ``write_timing_model`` sets the derates aside while it writes, so no arc carries
  the block's 5% OCV. The chip's own derate scales clock to output, which is a delay
  arc, but not setup and hold, which are checks, so the 5% on the block's internal
  clock (about 18 ps of its 362 ps at SS) is lost there.
* Every input arc already contains the delay of the SDC's BUFx4 into the port's
  net, which is 1 to 38 ps at SS (``req_data[182]``, 15.1 fF, 37.8 ps). A chip that
  times its own driver into the pin counts that delay twice, which is pessimistic
  for setup and optimistic for hold.
* Clock to output has one value, the latest path, which the chip also uses for hold
  at its receivers.

``rst_n`` has a plain setup arc in the Liberty, while the block bounds it by one core
period without clock latency, so its 215 to 338 ps are not a fault of the model.
Bauska-LLC integration notes, Timing views, give the margins that the chip adds for
them.

Pins
----

``make views-pins`` compared the base LEF with itself (``VIEWS_OTHER_LEF``), since
the final revision is not routed, and passed. ``make views-pins-fault`` moved
``req_data[100]`` by one M5 track in a copy and the check failed on it::

    PINS MATCH: 1323 pins and the size 300.186 122.58 in build/views/base/bauska.lef and build/views/base/bauska.lef
    req_data[100]: 1 shapes against 1, first difference {M5 106.080 0.000 106.104 0.192} against {M5 106.128 0.000 106.152 0.192}
    PINS DIFFER: 1 differences between build/views/base/bauska.lef and build/views/fault/moved_pin.lef

The fault's first version moved nothing, because its pattern also matched the word
``DIRECTION``. It now matches the ``RECT`` keyword alone.

Not run
-------

The final revision's views and the pin check between the two revisions wait for the
final layout. No ``7_eco`` database exists yet. The Liberty is written for the
functional mode only. The SPEF is the stage's own extraction, which the ECO stage's
description in the specification shows to equal sign-off's, and it was not extracted
again. The GDS and the abstract were not compared with each other beyond the pin
check.

Views of run 2026-12-23-signoff-c without driving cells
--------------------------------------------------------

The timing models are now written from a copy of the functional constraints without
any driving cell, and the comparison times both the block and the model with that
copy. ``make views`` on the routed database of run 2026-12-23-signoff-c
(``6_final``, since its ECO stage failed) gave these largest differences, model less
block, ``rst_n`` aside:

=========  =============  =============
corner     setup          hold
=========  =============  =============
slow       34.2 ps        36.8 ps
typical    24.8 ps        25.4 ps
fast       19.4 ps        19.0 ps
=========  =============  =============

Hold improved from 63 ps to 37 ps at the slow corner. Setup stayed about the same,
so the derate is the main cause there. Without a driving cell the block misses hold
at ``req_data[193]`` by 15.1 ps at the slow corner, which the BUFx4 of sign-off's
constraints covers.
