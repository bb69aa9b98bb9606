2026-12-25-signoff-k: make signoff of f8e1166, base and final revisions
=======================================================================

``make signoff NUM_CORES=8`` ran on a clean checkout of f8e1166 from 10:24 UTC, the
first whole run with the SRAM repeater chains, the ECO stage's hold swaps, the last
slew repair at global route (``flow/grt_repair.tcl``) and the detailed route and ECO
stage on 14 threads. The base gave **SIGNOFF OPEN**: every item passed, and only our
goal for the read-to-response bound is open, as its pending row says::

    SIGNOFF OPEN bauska-base (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, record

The final revision's global route in this run ended at -24.97 ps, where the same
placement gave +3.54 ps before (run final-sram-a). Its part of the run was stopped
while it waited for the route lock, the cause was fixed (commit bddcf2c), and the final
went on from the same placement and tree in a checkout of its own (see Final revision).
There it gave SIGNOFF OPEN on the same goal alone, with every item passing. The run's
summary fails the checks that need both revisions, since the final's part left it;
they were run in the final's checkout and passed.

Base revision
-------------

Flow
~~~~

Synthesis to global route took 44 minutes, beside the final's on 7 threads. The
global route ended at +0.04 ps of setup and +10.01 ps of hold with no overflow and 247
hold buffers, as in run sramclk-a on the same placement. Its last ``repair_design``
mended 3 nets with 5 buffers, none of them over a limit before (the case of run
slew-a). The detailed route on 14 threads took 99 minutes and 33.2 GB at its peak, in
9 passes::

    36752  8312  6612  399  71  18  8  8  0

against 139 minutes and 29.0 GB on 8 threads in run signoff-j. Its first pass took 21
minutes, beside the final's global route on 7 threads.

ECO stage
~~~~~~~~~

The routed database read -14.79 ps of setup, +0.33 ps of hold and 44 pins over a
limit. No hold miss came back at the SRAMs: the repeater chains held the macros ahead
of their registers in the routed tree (signoff-i had -20.4 ps at ``tags.tags[5]``,
signoff-j -2.60 ps). Two rounds of Vt swaps (214 cells) took setup to +6.39 ps, and 31
pins stayed over the slew limit::

    eco: setup 6.388778420733762 ps, hold 0.33092972938747345 ps, 31 electrical violations after the swaps, reroute 1
    [INFO RSZ-0034] Found 7 slew violations.
    [INFO RSZ-0038] Inserted 5 buffers in 5 nets.
    [INFO RSZ-0032] Inserted 4 hold buffers.
    eco: 11 new or resized cells

40 of the 44 pins before the swaps sit on one net, ``net14081``: a BUFx10 that repair at placement had
added as one of five branches of a buffer tree, driving 107 loads in a box of 14.7 x
9.4 um, at 337 to 340 ps routed. With the global route's estimate the stage had no pin
over 320 ps, and its repair's 20% margin had not reached the net either, so the
estimate of this dense net fell short of its routed slew by more than 20%. The other
four are the two hold buffers (HB4xp67) on ``ahb_hwdata[0]`` and ``ahb_hwdata[7]``
and the input buffers that they feed over 42 and 44 um.

The incremental route stopped in its first pass on a pin without an access point::

    [ERROR DRT-1231] Pin misses.entries\[0\].id\[5\]$_DFF_P_/D does not have access point
    eco: attempt 1 stopped on misses.entries\[0\].id\[5\]$_DFF_P_/D, so the wires on misses.entries\[0\].id\[5\]$_DFF_P_ are routed again

The second attempt ran in the same session. Its passes went 1854, 1490, 1482, 801 and
778, and the next 25 passes took no time and kept 778, the count at which the stopped
pass had ended. The stage passed all the same, since it read no count. Sign-off then
found no open, short or rule violation in the result, and the router's own count in
sign-off was 0, so the 778 were markers of the stopped pass and not of the route.
After the route, setup was +4.29 ps and hold +5.63 ps, 5 more swaps took setup to
+5.56 ps, and the stage took 69 minutes with the machine at 38.5 GB at its peak.

Commit 1d6d59d changes the retry: the stage now names the cell in a file and fails,
and ``make eco`` runs it again in a new session with that cell's wires routed again
(at most three attempts). It also fails the stage where the router's last count is
not 0, or where its output has no count. Neither path has run yet.

Sign-off
~~~~~~~~

=====================================  ============================  =============================
item                                   2026-12-25-signoff-j          2026-12-25-signoff-k
=====================================  ============================  =============================
database signed off                    7_eco (swaps, repair, route)  7_eco (swaps, repair, route)
verdict                                FAIL: routing, drc, lvs       OPEN: goals
                                       (stale pending rows only)
setup at SS                            +6.3 ps (pass)                +5.6 ps (pass)
hold at FF                             +4.1 ps (pass)                +5.6 ps (pass)
signal slew at SS                      305.2 ps (pass)               315.3 ps (pass)
clock pin slew at TT                   36.4 ps (pass)                34.7 ps (pass)
port register skew, SS TT FF           30.1, 32.3, 34.4 ps (pass)    30.5, 31.7, 32.9 ps (pass)
routing: opens, shorts, rules          0, 0, 0 (pass)                0, 0, 0 (pass)
DRC deck, 258 rules                    pass, 81 of 403 windows       pass, 81 of 403 windows
LVS (metal traced to pins)             0 missing, 0 opens (pass)     0 missing, 0 opens (pass)
static IR drop, VDD and VSS            1.51%, 1.11%                  1.51%, 1.11% (pass)
power on the workload                  60.4 mW                       60.7 mW
coverage, lines and branches           99.53%, 98.90%                99.53%, 98.90% (pass)
mutants, all and control               28 of 30, 17 of 20            28 of 30, 17 of 20 (pass)
read-to-response bound                 51 cycles (open)              51 cycles (open)
=====================================  ============================  =============================

The worst setup path runs from ``slots.rewrite_busy[3]`` to ``addr_in[6]`` of
``tags.tags[1]``; the worst hold path at FF from ``port.message_high[175]`` to
``writer.high[175]``; the worst signal slew is at ``input117/A``, 315.3 ps. The DRC
deck samples windows (81 of the die's 403, drawn by a seed); the windows that it did
not draw were not checked. 67,020 markers in 19 rules that the stock blocks break too
were not judged by sign-off, and were not read here.

Our checks
~~~~~~~~~~

All passed: the four-state reset on the RTL and on the final netlist, the scan shift
of every chain on the signed-off database, the floorplan and scan targets (48.6%
utilization), and the routed targets (69,815 placed cells, +0.0% from 69,800; SLVT
9.0%; mean ``clk`` arrival 371.7 ps against our 355 ps within 20 ps). The base's
hand-off views were built. Against the block's own timing they gained at most 32.2 ps
of setup and 35.0 ps of hold at the slow corner, 23.2 and 24.3 at typical and 22.9 and
19.3 at fast (``rst_n`` aside). The fast hold figure is over the 19 ps of the
integration notes, which now give 20 ps. Without a driving cell the block met hold at
the ring inputs at every corner (0.1 ps at slow, ``req_data[213]``).

Each bad-input case of the run failed its check.

Pictures
~~~~~~~~

The layout (``2026-12-25-signoff-k_layout.png``) and the density and routing maps
(``_density.png``, ``_routing.png``) are of the base's ECO database: mean density
43.1%, 8 bins over 80%, none over 100%; routing at most 62.1% of a bin's tracks, none
over 90%.

Final revision
--------------

The final's global route in the run (commit f8e1166) ended its own repair at +3.54 ps,
as in run final-sram-a. The last ``repair_design`` then found no pin over a limit and
still buffered 6 nets inside its 20% margin with 11 buffers. Two of them, BUFx16f wire
buffers, landed on the address net of ``tags.tags[1]`` and ``tags.tags[0]``, and the
worst path became::

    slots.slot_state[9] -> ... place11074 (BUFx3) -> wire19073 (BUFx16f) -> wire19072 (BUFx16f) -> tags.tags[1].macro.macro/addr_in[0]
    -25.0   slack (VIOLATED)

Commit bddcf2c runs the last repair only where a pin is over a limit. The final's part
of the run had not started its detailed route. It was stopped, and the final went on
in a checkout of bddcf2c with the run's synthesis, floorplan, placement and tree
(their stamps agree, since none of their inputs changed), on the same route lock as
the base. Its global route took 15 minutes on 7 threads and ended at +3.54 ps of
setup and +10.02 ps of hold, no pin over a limit and no last repair. The ECO stage ran
from commit 1d6d59d, which changes only that stage.

Its detailed route began at 14:28 UTC on 14 threads, once the base's sign-off run had
released the route lock, and took 93 minutes and 33.3 GB at its peak in 9 passes::

    38940  8342  7007  392  41  15  2  2  0

The routed database read -26.38 ps of setup, +2.53 ps of hold and no pin over a limit.
Two rounds of Vt swaps (386 cells) took setup to +7.44 ps, so the stage needed no
repair and no route, and took 12 minutes::

    eco: setup 7.443046209130457 ps, hold 2.5279778371727826 ps, 0 electrical violations after the swaps, reroute 0

On the detailed route the eleven SRAMs are 28 to 41 ps ahead of the register mean at
the fast corner (``walker.table_fifo.ram`` the most, ``tags.tags[4]`` the least) and 7
to 28 ps ahead at the slow corner.

The first sign-off run of the final (commit 1d6d59d) passed every item of the layout,
timing and electrical checks and failed two::

    fail pending/*: nothing fails under the pending row bauska:goals: remove the row
    error flipped_tag_macro: the command fails without the fault: FAIL input build/flow/results/asap7/bauska/base/3_place.odb does not exist

The first is a gap in the configuration: the final's goals file (the locked one) holds
the read-to-response bound only through the workload's figure, and the bound over every
run was a goal of the base's file alone, so the final's 51 cycles in the backpressure
run were not judged and the shared pending row had nothing under it. Commit 72a24b5
moves that goal into a file that both revisions include. The second comes from the
checkout of the final's part, which had no base results; the fault case reads the
base's placed database, as it does in ``make signoff``. The base's ``3_place.odb`` of
this run was copied there, and sign-off ran again on the same database from commit
72a24b5 (``--out build/signoff/full_final_b``)::

    SIGNOFF OPEN bauska-final (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, record

The final is open only on the read-to-response bound (51 cycles in the backpressure
run), under the same pending row as the base. runs/signoff.csv holds the base's
figures from the run and the final's from this second sign-off run, each written by
``--record``.

=====================================  =============================
item                                   final, 2026-12-25-signoff-k
=====================================  =============================
database signed off                    7_eco (swaps only)
setup at SS                            +7.4 ps (pass)
hold at FF                             +2.5 ps (pass)
signal slew at SS                      305.8 ps (pass)
clock pin slew at TT                   49.3 ps (pass)
port register skew, SS TT FF           27.0, 21.9, 22.8 ps (pass)
routing: opens, shorts, rules          0, 0, 0 (pass)
DRC deck, 258 rules                    pass, 81 of 403 windows
LVS (metal traced to pins)             0 missing, 0 opens (pass)
static IR drop, VDD and VSS            1.51%, 1.11% (pass)
power on the workload                  62.1 mW
coverage, lines and branches           99.56%, 99.01% (pass)
mutants, all and control               28 of 30, 18 of 20 (pass)
scrub demand delay                     0 cycles (pass)
read-to-response bound                 51 cycles (open)
=====================================  =============================

The worst setup path runs from ``tags.stage3_hit[3]`` to ``tags.update_data[82]``; the
worst hold path at FF from ``misses.entry_tail[0]`` to ``tags.miss_queue_link[0]``.
64,859 markers in the rules that the stock blocks break too were not judged by
sign-off, and were not read here.

Our checks on the final passed: the four-state reset on its netlist, the scan shift of
every chain (16 chains, 748 or 749 flops on ``clk`` and 92 on ``hclk``), the floorplan
and scan targets (54.7% utilization against 52% within 3 points), and the routed
targets (79,425 placed cells, -0.1% from 79,500; SLVT 9.3%; mean ``clk`` arrival 368.5
ps). Its views were built, and against the block's own timing they gained at most 32.7
ps of setup and 34.1 ps of hold at slow, 23.1 and 23.6 at typical and 18.4 and 17.8 at
fast, inside the integration notes' margins. In the final's checkout ``make identity``
compared the two signed-off databases (1,323 pins, 11 macros and 184,417 grid shapes
alike), and ``make views-pins`` the two revisions' LEF (1,323 pins and the size alike).
These are the checks that the run's own summary fails as not run, since the final's
part left its checkout.

The layout and maps of the final (``2026-12-25-signoff-k-final_layout.png``,
``_density.png``, ``_routing.png``) are of its ECO database: mean density 49.2%, 6
bins over 80%, none over 100%; routing at most 65.7% of a bin's tracks.

Not run: a second draw of DRC windows.
