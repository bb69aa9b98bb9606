2026-12-27-core-c: the core rows at 1.08 um from every die edge, with the RTL at the head
=========================================================================================

``make grt`` of both revisions, the final on 6 threads and the base on 5 beside it,
on the RTL and floorplan of commit 2df399c: the response port repairs for
read-to-response cases (g) to (i), ``CORE_AREA = 1.080 1.080 299.106 121.500``,
the pins spread over the first core's width and the M9 straps started 2.08 um into
the core. A detailed route of the final was started from this global route on 10
threads (see below). No sign-off check was run.

Cause
-----

With the rows extended at the north and south alone, the final revision came to
54.9% at global route in run 2026-12-27-core-b, 0.1 points under the floorplan
check's limit, while the tree stage's hold buffers had doubled against run
2026-12-27-core-a. The east and west edges had kept 2.16 um of die outside the
core. The pins were placed from the core's east and west edges, so pins.tcl now
places them over that same span from the die's edges, and the M9 straps' offset
grows by the same 1.08 um.

Results
-------

The floorplan check on each global route::

    base   PASS utilization            48.6% (cells 11017 um2, core 35888 um2, macros 13231 um2), target 48.0% within 3
    final  PASS utilization            54.2% (cells 12290 um2, core 35888 um2, macros 13231 um2), target 52.0% within 3

Every other item passed on both. The signal pins and the M9 straps of the
floorplan are the same boxes as in run core-a, whose pins are those of the runs
before it: 1,321 signal pin boxes and 110 supply strap boxes compared, none
differing.

==========================================  ==============  ==============  ==============  ==============
global route                                core-b base     core-c base     core-b final    core-c final
==========================================  ==============  ==============  ==============  ==============
core, um2                                   35,628          35,888          35,628          35,888
flow synthesis, um2                         22,059.9        22,059.9        23,265.7        23,265.7
cells with taps, um2                        10,989          11,017          12,300          12,290
% of the free core                          49.1            48.6            54.9            54.2
setup after repair                          -19.43 ps       -7.79 ps        +2.05 ps        +2.57 ps
TNS after repair                            -67.75 ps       -8.00 ps        0               0
hold after repair                           +9.86 ps        +8.20 ps        +9.90 ps        +9.10 ps
hold buffers at the tree / global route     1,001 / 227     1,516 / 416     1,519 / 1,092   1,134 / 890
cells at global route                       73,163          73,548          82,830          82,656
==========================================  ==============  ==============  ==============  ==============

.. image:: 2026-12-27-core-c_density.png
   :width: 800
   :alt: cell density of the final revision at global route, run 2026-12-27-core-c

The worst path of both revisions runs into a tag macro: from ``slots.slot_busy[2]``
into tag macro 1 on the base (-7.79 ps) and from ``tags.update_data[197]`` into the
same macro on the final (+2.57 ps).

Diagnosis
---------

The final passes the floorplan check with 0.8 points to spare, about 180 um2 of
cells, which covers the 155 um2 by which its hold buffers moved between runs core-a
and core-b. The hold buffer counts still move by several hundred from build to
build (the base's went from 1,228 to 1,932 between runs core-b and core-c with the
same RTL and 260 um2 more rows), and their cause has not been traced. The base's setup is left to the
ECO stage, which took the routed final of run 2026-12-27-signoff-o from -51.89 ps
to +5.08 ps. Whether the final routes in the wider core is what the detailed route
below was started for.

Detailed route of the final
---------------------------

``make route VARIANT=final route_threads=10`` went on from this global route at
17:50, beside the clean-clone CI run on 4 threads. Pass 0 took 27 minutes at 27.6 GB
and pass 1 35 minutes at 29.5 GB::

    pass 0   Number of violations = 42141
    pass 1   Number of violations = 9837

    after pass 1        M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Metal Spacing       37    183      0   1190      0    113      0     41      0    234      0     12
    Short                0    483     14   1875      2     99      1     10      0     13      0      6
    eolKeepOut           0   2682      0    525      0    553      0     82      0     18      0      0

Pass 2 stood at 8,709 violations at 60% when the run was stopped for landing, so
the route had not converged or failed. M3 holds most of the shorts and spacing
violations, as in the base's first passes of run 2026-12-23-route-b. No routed
timing, fill, extraction or sign-off check was run on it, and the whole run of the
head is still to come.
