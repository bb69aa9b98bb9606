2026-12-30-signoff-r: make signoff of f436062, final revision first
====================================================================

``ROUTE_FIRST=final make signoff`` ran on a clean checkout of f436062 from 01:01 UTC on
2026-12-30, on a new machine with an empty build folder. The commit holds the RTL of
0498725 (every repair up to the hold of reads after a stall that counts every queued
beat), the ECO stage's register swaps of commits 0f971fe and f436062, and sign-off's
patience of 2 for the gate-level bench. It builds again the layout of run
2026-12-29-final-eco-q, whose sign-off the machine's stop had cut off before a verdict.

The final revision has **no sign-off verdict** from this run. Its detailed route took
four hours, and its sign-off had only started when the run had to be stopped for
landing, 6 hours after it began. Every stage up to the ECO stage gave exactly the
figures of run final-eco-q, whose sign-off passed every item that finished.

Final revision
--------------

Synthesis to global route took 84 minutes on 7 threads, beside the base on 8. Global
route ended at -15.68 ps of setup (TNS -372.3 ps) and +9.84 ps of hold with no overflow,
after 495 hold and 307 setup buffers at global route, the same figures as in run
final-eco-q, so the flow repeated itself at these thread counts. The
detailed route on 14 threads took 4.0 hours (peak 35.3 GB), beside bench, mutant and
clean-clone CI runs at the lowest priority, and converged in the same 9 passes::

    42450  10098  8800  717  77  26  16  16  0

The ECO stage swapped the same 1,329 cells to SLVT and 22 to RVT with no reroute::

    eco: setup 4.568567764587615 ps, hold 0.043964831950831 ps, 0 electrical violations after the swaps, reroute 0

The own checks of the ECO database (four-state reset of the netlist, scan shift,
floorplan check and ``make targets``) were started beside the sign-off and had not
finished either. Run final-eco-q gives their results on the same database.

Base revision
-------------

The base's synthesis to global route took 68 minutes on 8 threads. Global route ended
at -2.16 ps of setup (TNS -8.14 ps) and +10.03 ps of hold with no overflow, after 311
hold and 99 setup buffers at global route, at 67.4% of the core with the macros counted
(78,264 instances with taps, 10,964 um2 of cells). The base then waited for the route
lock, which the final held through its detailed route, ECO stage and sign-off, and was
stopped at 03:20 UTC: its detailed route, about two and a half hours, could not have
finished before this record was written. So the base of this RTL has no routed result,
and the checks that need both revisions (identity of the signed-off databases, LEF
pins, and the bad-input cases that read the routed base) were not run.

Not run
-------

The sign-off verdict of the final, the own checks and hand-off views of its ECO
database, the base's detailed route, ECO stage and sign-off, the identity checks and the
bad-input cases. The RTL at the head adds the hold of reads that counts only the beats
ahead of the next read's RDATA (commits 0c11cd7 and 36653e5), which this run does not
hold.

The layout pictures of this database are those of run 2026-12-29-final-eco-q.
