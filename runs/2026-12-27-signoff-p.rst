2026-12-27-signoff-p: make signoff of the ordered search at 79efae9, final revision first
=========================================================================================

``ROUTE_FIRST=final make signoff NUM_CORES=8`` ran on a clean checkout of 79efae9 from
23:05 UTC on 2026-12-27. The commit holds every repair after run signoff-o (the fabric
reset's data, the injection mask, the response queue's search, holds and passing of a
held RDATA, and the search that admits a WACK, RETRY, FILL or zero-data RDATA only
while the entry that stays has no WB part and records the line of a RETRY that it steps
over) and the wider core rows. It does not hold the hold of reads after a stall of
``rsp_ready`` (commit 6538110), which came while the run was going. The final revision
took the detailed route first, since its route in the wider core had not been seen to
converge (run 2026-12-27-core-c was stopped in pass 2).

The final revision gave **SIGNOFF FAIL** on one item, the gate-level bench::

    SIGNOFF FAIL bauska-final (not signed off): 27 passed; failed: gatesim; not applicable: lock, frozen, antenna, rebuilt, levels, record
    fail final/test=read_response: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes

Every other item passed, the timing at +6.3 ps of setup and +0.45 ps of hold among
them. ``+test=read_response`` simulates about 1 ms since its cases (g) to (i) were
added (commit 9ab4721), about ten times any other run. The routed netlist simulates at
about 0.9 us a second, and the four runs of that plusarg had reached about edge
1,010,000 of about 1,070,000 when the command's limit of 20 minutes ended them. The
same plusarg passed on the synthesized netlist, and on the RTL. No run before this one
had judged the bench of 9ab4721 at gate level (see Next). The base revision's detailed route was still in its first passes when
the run was stopped for landing, so the base has no routed result in this run.

Final revision
--------------

Synthesis to global route took 54 minutes on 7 threads, beside the base on 8. Global
route ended at -2.97 ps of setup (TNS -4.45 ps) and +9.27 ps of hold with no overflow,
after 1,245 hold buffers at the tree and 547 at global route. The detailed route took
114 minutes on 14 threads (peak 34.8 GB) and converged in 8 passes::

    42370  9181  8049  502  30  7  7  0

The routed database had -45.21 ps of setup (TNS -990 ps), worst from
``responses.following[47]`` into ``responses.entry_data[309]``, and one pin over an
electrical limit. The ECO stage swapped 536 cells to SLVT in two rounds, which left
setup at +6.25 ps and hold at +0.45 ps in its own timing with no pin over a limit, so it
needed no route and took 13 minutes.

The floorplan check passes on the routed database at 53.9% (cells 12,217 um2, core
35,888 um2), against 55.1% in run signoff-o in the narrower core. The density map gives
a mean of 50.5% over the 5 um bins with free core, a maximum of 93.6% and 6 bins over
80%; the routing map's highest ratio is 66.5%.

==========================================  =====================================
item                                        final revision, 2026-12-27-signoff-p
==========================================  =====================================
commit                                      79efae9
verdict                                     FAIL: gatesim (time-out of one plusarg)
setup at SS                                 +6.3 ps (``responses.head[31]`` into ``responses.following_gate``'s enable)
hold at FF                                  +0.45 ps (``returns.line_data[96]`` into ``scrub_engine.corrector.line.high[96]``)
clock pin slew at TT                        47.1 ps
port register skew at SS, TT, FF            37.6, 35.3, 37.3 ps (1,608 registers, limit 46.9)
signal slew at SS                           318 ps (limit 320)
static IR drop, VDD and VSS                 1.51%, 1.11%
power on the workload                       62.4 mW (estimate)
coverage and mutants                        99.47% lines, 98.94% branches; 28 of 30 and 19 of 20
DRC deck, LVS, routing                      pass (81 of 403 windows; 66,058 markers in 19 rules that stock blocks break too, not judged)
placed instances                            82,216 (``make targets`` fails, listed)
mean clock arrival over the clk registers   352.7 ps (target 355 ps within 20, passes)
utilization, routed                         53.9% (floorplan check passes)
==========================================  =====================================

Our own checks on the final: the four-state reset of its netlist, the scan shift through
every chain and the floorplan check pass. ``make targets`` fails only on the placed
instance count, which signoff/pending lists.

.. image:: 2026-12-27-signoff-p_layout.png
   :width: 800
   :alt: routed final revision, run 2026-12-27-signoff-p

.. image:: 2026-12-27-signoff-p_density.png
   :width: 800
   :alt: cell density of the routed final revision

.. image:: 2026-12-27-signoff-p_routing.png
   :width: 800
   :alt: routing use of the routed final revision

Base revision
-------------

Synthesis to global route took 44 minutes on 8 threads. Global route ended at
-12.05 ps of setup (TNS -91.8 ps) and +10.01 ps of hold with no overflow, after 1,862
hold buffers at the tree and 248 at global route, at 48.4% of the free core. The worst
path runs from ``responses.queue_head[0]`` through the search's reload index and line
compares into ``responses.record_step``. Its detailed route started at 02:58 UTC, when the final's sign-off released the route
lock, had 37,609 violations after pass 0 and 9,204 after pass 1, and was stopped with the
run for landing in pass 2, so the base's ECO stage, sign-off, own
checks and views, and the identity, LEF pin and bad-input checks that follow both
revisions, were not reached.

Next
----

``+test=read_response`` has to fit the gate-level limit of 20 minutes with nothing taken
out. A split into four runs selected by a plusarg (the scenarios and cases (a) to (f),
cases (g) and (h), and case (i) at L = 4 to 7 and at 8 to 10) was tried on the bench of
6538110 after this run. Every part passed on both revisions, but the design check then
failed, since sign-off allows at most 12 bench runs and the split gives the base 13 and
the final 15 (the final already has 12). The split was not committed. The run's own
simulated time has to come down instead, or short runs have to share a process.

A whole run of the RTL at the head, which adds the hold of reads after a stall, then has
to start at the beginning of a session, since this one took almost four hours to reach
the final's sign-off with the final routed first.
