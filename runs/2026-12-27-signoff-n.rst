2026-12-27-signoff-n: make signoff of the repaired RTL at 87b3753
==================================================================

``make signoff NUM_CORES=8`` ran on a clean checkout of 87b3753 from 23:05 UTC on
2026-12-26. The commit holds every repair of release 1.0's RTL that has been laid out
so far, including the two miss-queue commits that run signoff-m did not have (a waiting
request keeps the way of the entry ahead of it, and the compares written so that Icarus
compiles them). The base went through every stage, its sign-off and our checks. The
final revision went through every stage and its sign-off too, for the first time from
the repaired RTL.

Both revisions gave **SIGNOFF OPEN**, on the read-to-response goal alone, which the
pending row of that commit lists (the holds on ``req_ready`` that meet it came after
the run)::

    SIGNOFF OPEN bauska-base (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, record
    fail bench_max_rd_rsp_cycles: 159 (at most 6) [open: ...]

Base revision
-------------

Synthesis to global route took 39 minutes on 8 threads. Global route ended at +0.10 ps
of setup and +9.76 ps of hold with no overflow, after 283 hold buffers, at 49.0% of the
free core (46.1% at placement). The detailed route on 14 threads took 106 minutes to
GDS, in 9 passes::

    36429  8226  7143  500  44  8  6  6  0

The ECO stage swapped 99 cells to SLVT in two rounds, which left setup at +5.67 ps,
hold at -0.32 ps and 10 pins over a slew or capacitance limit. Its repair added or
resized 18 cells. The first incremental route stopped on a pin without an access point
(``writer.flip[59]``, scan enable), and the second, with that cell's wires routed again,
finished in 6 passes::

    934  698  676  28  4  0

The stage took 69 minutes, against 110 in run signoff-m, and ended at +5.67 ps of setup
and +5.73 ps of hold in its own timing.

=====================================  ============================  =============================
item                                   2026-12-26-signoff-m          2026-12-27-signoff-n
=====================================  ============================  =============================
commit                                 ffd04e0                       87b3753
verdict                                FAIL: faults; OPEN: goals     OPEN: goals
setup at SS                            +5.0 ps (pass)                +5.7 ps (pass)
hold at FF                             +4.8 ps (pass)                +4.8 ps (pass)
clock pin slew at TT                   40.3 ps (pass)                46.0 ps (pass)
port register skew                     37.1 ps (pass)                32.3 ps (pass)
signal slew at SS                      304.6 ps (pass)               309.0 ps (pass)
routing, DRC deck, LVS                 pass                          pass (0 markers in the rules judged)
static IR drop                         1.51% (pass)                  1.51% (pass)
power on the workload                  61.1 mW                       60.7 mW
placed cells                           71,135                        70,601
utilization, routed                    49.3%                         49.0%
mean clk arrival                       349.1 ps                      346.3 ps
read-to-response bound, bench          159 cycles (open)             159 cycles (open)
=====================================  ============================  =============================

The worst setup path at SS runs from ``returns.port_data[54]`` into
``returns.syndromes.zero_flag[4].zero``::

    0.0172    0.0010    1.2705 ^ returns.syndromes.zero_flag[4].zero$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
             -0.0281    1.2424   clock uncertainty
              0.0106    1.2530   clock reconvergence pessimism
             -0.0239    1.2291   library setup time
                       -1.2234   data arrival time
                        0.0057   slack (MET)

The worst hold path at FF runs from ``scan_in[14]`` into
``corrections.queue_slot[6][1]`` (+4.8 ps), and the next from ``port.message_low[40]``
to ``writer.low[40]`` (+5.7 ps). The worst signal slew is 309.0 ps at ``input118/A``
against 320 ps.

Our checks on the base: the four-state reset of the RTL and of the routed netlist, the
scan shift of every chain and the floorplan and scan targets passed. The routed targets
failed on the placed instance count alone (70,601 against the requirements' 48,000
within 5%, listed), with SLVT at 9.9%, the outline at 2.45:1 and the mean ``clk``
arrival at 346.3 ps.

The layout (``2026-12-27-signoff-n_layout.png``) and the density and routing maps
(``_density.png``, ``_routing.png``) are of the base's ECO database: mean density 43.5%,
2 bins over 80%, none over 100%; routing at most 63.6% of a bin's tracks, none over 90%.

Final revision
--------------

The final's synthesis to global route took 43 minutes on 7 threads. It filled 51.7%
of the free core at placement and 54.7% at global route, with +5.08 ps of setup, +9.81
ps of hold, no overflow and 251 hold buffers (54.9% and -0.06 ps in run signoff-m). Its
detailed route began at 03:07 UTC, when the base's sign-off released the route lock,
and took 72 minutes on 14 threads in 8 passes::

    40098  8503  7594  484  53  2  2  0

The routed database stood at -40.48 ps of setup and +0.24 ps of hold in the ECO's
timing. The ECO stage swapped 469 cells to SLVT in one round, which took setup to
+6.36 ps with no pin over a limit, so nothing was repaired or routed again, and the
stage took 8 minutes.

=====================================  ============================  =============================
item                                   2026-12-25-signoff-l          2026-12-27-signoff-n
=====================================  ============================  =============================
commit                                 f11ac9b                       87b3753
verdict                                OPEN: goals                   OPEN: goals
setup at SS                            +7.4 ps (pass)                +6.4 ps (pass)
hold at FF                             +2.5 ps (pass)                +0.2 ps (pass)
clock pin slew at TT                   49.3 ps (pass)                44.4 ps (pass)
port register skew                     27.0 ps (pass)                31.6 ps (pass)
signal slew at SS                      305.8 ps (pass)               314.0 ps (pass)
routing, DRC deck, LVS                 pass                          pass
static IR drop                         1.51% (pass)                  1.51% (pass)
power on the workload                  62.1 mW                       62.1 mW
placed cells                           79,425                        79,312
utilization, routed                    54.7%                         54.7%
mean clk arrival                       368.5 ps                      370.5 ps
=====================================  ============================  =============================

The worst setup path runs from ``slots.slot_superseded[7]`` into the tag macro
``tags.tags[1].macro`` (+6.4 ps). The worst hold path at FF runs from
``corrections.result_errors[1]`` to ``scrub_result_errors[1]`` at +0.2 ps, and the next
from ``ahb_hwrite`` to ``registers.fabric.access_write`` at +1.7 ps. Hold passes with
almost nothing to spare on the first: the flow's hold margin is taken at global route,
and the routed slack is that of the wire that the router gave the path. The worst signal
slew is 314.0 ps at ``_092659_/C`` against 320 ps. The density map of the final's ECO
database gives a mean of 49.3%, 4 bins over 80% and none over 100%, and routing at most
65.2% of a bin's tracks, none over 90% (the maps themselves are not kept).

Our checks on the final: the four-state reset of the routed netlist, the scan shift of
every chain (15 chains of 749 or 750 flops and one of 93) and the floorplan and scan
targets passed at 54.7% against 52% within 3 points. The routed targets failed on the
placed instance count alone (79,312 against 52,000 within 5%, listed), with SLVT at 9.5%
and the mean ``clk`` arrival at 370.5 ps.

Both revisions
--------------

The two revisions have the same floorplan, pins, macros and grid, in the floorplans and
in the databases that sign-off read, and the same LEF pins. The hand-off views of both
were written, and their Liberty gained at most 33.6 ps of setup and 36.5 ps of hold at
the slow corner against the block's own timing, inside the integration notes' margins.
Every bad-input case of our own checks failed as it must. The run ended at 04:57 UTC,
5 hours 52 minutes after it started.

Not run or not judged
---------------------

Antennas are not judged, since sign-off has no antenna rules for the kit, and the DRC
deck drew 81 of the die's 403 windows. The holds on ``req_ready`` that meet the
read-to-response bound (commits after 87b3753) were not in this run, so its bench gave
159 cycles in both revisions and the goal is open in its sign-off.
