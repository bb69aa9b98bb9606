2026-12-27-core-a: the core rows extended to 1.08 um from the north and south edges
====================================================================================

``make grt`` of both revisions, the base on 7 threads and the final on 7 beside it, on
the RTL of c8194ae with one change to ``flow/config.mk``: ``CORE_AREA`` from
``2.160 2.160 298.026 120.420`` to ``2.160 1.080 298.026 121.500``. No detailed route
or sign-off check was run on it.

Cause
-----

In run 2026-12-27-final-grt-a the final revision reached 55.2% of the free core at
global route, over the floorplan check's limit of 55% (its target of 52% within 3
points), and the later repairs of the response port add to its logic. The die is
locked at 300.186 x 122.58 um, and the core had kept 2.16 um to every die edge. The
east and west margins stay, since the pins are spread between the core's east and
west edges and would move with them. Four rows are added at the north and at the
south, where the pins stand on the die edge, 639 um2 of rows in all.

Results
-------

The floorplan check on the global route of each revision (the base held to its
routed target of 48%)::

    base   PASS utilization            48.9% (cells 10962 um2, core 35628 um2, macros 13231 um2), target 48.0% within 3
    final  PASS utilization            54.2% (cells 12145 um2, core 35628 um2, macros 13231 um2), target 52.0% within 3

Every other item (keep-outs, pin sides, pin order, macros, chains, routing layers)
passed on both. The pins are where they were: 1,197 south pins in column order.

==========================================  ==============  ==============  ==============
global route                                final-grt-a     core-a base     core-a final
==========================================  ==============  ==============  ==============
commit                                      5fe878c, part   c8194ae         c8194ae
rows                                        438             446             446
flow synthesis, um2                         23,130.8        21,986.5        23,162.3
cells with taps, um2                        12,014          10,962          12,145
% of the free core                          55.2            48.9            54.2
setup after repair                          +5.65 ps        +0.09 ps        -9.86 ps
hold after repair                           +9.51 ps        +9.75 ps        +9.98 ps
hold buffers                                265             348             345
cells at global route                       85,170          73,129          81,116
==========================================  ==============  ==============  ==============

.. image:: 2026-12-27-core-a_density.png
   :width: 800
   :alt: cell density of the final revision at global route, run 2026-12-27-core-a

The four extra rows at the south edge take port registers and tree leaves (the
band along the bottom of the map is 60 to 80% dense), and no bin is over 100%.

Diagnosis
---------

The final's cells grew by 131 um2 against run final-grt-a, mostly in hold buffers
(345 against 265) and in the setup repair, so its utilization came down by only 1.0
point for the 2.9% more free core. It passes the floorplan check with 0.8 points,
about 180 um2, to spare. Its setup at global route is 15 ps worse than in run
final-grt-a. The worst path runs from the response queue's search counter
(``responses.reach[3]``) through the reload index and the 16-entry queue
multiplexer into the following registers (``responses.following[34]``, -9.86 ps,
TNS -25.88 ps). The ECO stage's SLVT swaps took the routed final of run
2026-12-27-signoff-o from -51.89 ps to +5.08 ps, so this is left to the next whole
run, which will show whether the paths hold after detailed route.
