2026-12-27-core-b: the response port repairs at global route, in the core of run core-a
=======================================================================================

``make grt`` of both revisions on the rows of run 2026-12-27-core-a (1.08 um from
the north and south die edges), twice: first with the first form of the response
port repairs for read-to-response cases (g) to (i), then with the form that was
committed. The base ran on 6 and then 4 threads, the final on 7 and then 6, beside
the bench work. No detailed route or sign-off check was run on either.

First form
----------

The search's step decided in the cycle in which the queue entry was read, from
the entry's compares with the line that stays, the head's line, the recorded line
and the eight set-aside lines. That put a 16-entry multiplexer, those compares and
the step counters in one cycle. After the clock tree, before repair::

    final  -279.489 ps  872 endpoints  responses.reach_reads[2]$_SDFFE_PP0P_/D

Global route repair ended at -17.76 ps on the base (``responses.queue_head[1]`` to
``responses.reach_reads[2]``, TNS -306.60 ps) and at -39.48 ps on the final
(``responses.skip[0]`` to ``responses.reach[0]``, TNS -413.95 ps), where it
spent 17 minutes, added 1,118 hold buffers and left the final at 55.2%, which fails
the floorplan check.

Fix
---

An entry that is stepped over only because its line is recorded now steps a cycle
later, on a registered verdict, so the step itself sees only the compare with the
line that stays and the kind decode, as before these repairs. Such an entry costs
the search one more cycle. All bench runs of both revisions pass with it, and the
read-to-response cases (g) to (i) give 4 to 6 cycles.

==========================================  ==============  ==============  ==============  ==============
global route                                core-a base     core-b base     core-a final    core-b final
==========================================  ==============  ==============  ==============  ==============
RTL                                         c8194ae         committed       c8194ae         committed
flow synthesis, um2                         21,986.5        22,059.9        23,162.3        23,265.7
cells with taps, um2                        10,962          10,989          12,145          12,300
% of the free core                          48.9            49.1            54.2            54.9
setup after repair                          +0.09 ps        -19.43 ps       -9.86 ps        +2.05 ps
TNS after repair                            0               -67.75 ps       -25.88 ps       0
hold after repair                           +9.75 ps        +9.86 ps        +9.98 ps        +9.90 ps
hold buffers at the tree / global route     391 / 348       1,001 / 227     937 / 345       1,519 / 1,092
==========================================  ==============  ==============  ==============  ==============

.. image:: 2026-12-27-core-b_density.png
   :width: 800
   :alt: cell density of the final revision at global route, run 2026-12-27-core-b

Diagnosis
---------

The base's worst path at global route is ``slots.slot_busy[12]`` into the address of
tag macro 6, outside the response port, and the final meets setup. The final passes
the floorplan check at 54.9%, with 0.1 points to spare. Its logic grew by 103 um2 at
synthesis, but most of the 155 um2 of placed growth is hold buffers: the tree stage
left 824 endpoints with hold misses for global route against 329 in run core-a
(``misses.replay_line`` and ``tags.update_data``, -19.7 ps), and the two stages
inserted 2,611 hold buffers against 1,282. The base shows the same at the tree (1,001
against 391). The tree's arrivals differ from build to
build, which the routed runs also show in the mean clock arrival (see signoff/pending),
and the cause has not been traced. 0.1 points is less than that spread, so the rows
are extended at the east and west edges as well (run 2026-12-27-core-c).
