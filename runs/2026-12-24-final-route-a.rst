2026-12-24-final-route-a: the final revision's detailed route beside the base's
===============================================================================

The final revision's global route database of run 2026-12-24-final-grt-c (e5f6d12)
was taken on to the detailed route with ``make final VARIANT=final NUM_CORES=6``,
beside the base's whole run (2026-12-24-signoff-h), which was then in its own
detailed route on 8 threads. The aim was a routed final beside the base's run, and to
see whether the router's memory falls when glibc keeps fewer heaps
(``MALLOC_ARENA_MAX=2``). If it fell by half, both revisions' routes could run side
by side in one ``make signoff``.

``make grt`` left no stamp at the time, so ``make final`` did the global route again
on 6 threads. It gave the same result as on 4 threads (+4.69 ps setup, +9.92 ps
hold, 83,950 cells), which shows that the stage repeats across thread counts here.
``make grt`` now writes the route stage's stamp (commit 151775d).

Memory
------

Resident size of the router, sampled each minute from the start of its pin access:

.. list-table::
   :header-rows: 1

   * - minutes into the route
     - base, 8 threads, default heaps
     - final, 6 threads, two heaps
   * - pin access done
     - 1.6 GB (5 minutes)
     - 1.6 GB (20 minutes, the cores being shared)
   * - 10 minutes into the first pass
     - 20.0 GB
     - 20.4 GB
   * - 25 minutes into the first pass
     - 26.0 GB
     - 22.3 GB
   * - peak of the whole route
     - 29.6 GB (148 minutes, 14 passes)
     - 22.9 GB when stopped

Fewer heaps and fewer threads together saved about 15% at the same point of the
first pass, not the half that two routes side by side would need on 48 GB. Most of
the router's memory is the design itself and the shapes and markers of the pass,
not the allocator's slack.

The run was stopped after 52 minutes, still in the first pass, by a watchdog that
ended it when less than 4 GB stayed free: the base's ECO stage had begun its
incremental detailed route (27 GB). The base run was not touched. There is no
routed final from this run.

What follows
------------

``make signoff`` now runs the two revisions side by side with their detailed
routes taking turns under a lock (commit 261dff5), with the final's stages before
routing overlapping the base's route. At the present route time of about 150
minutes a revision, a run of both takes about 7 hours. Shortening the detailed
route itself (fewer violations after the first pass, 36,263 on the base here) is
the next step for a release run.
