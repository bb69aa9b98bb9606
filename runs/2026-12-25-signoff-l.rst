2026-12-25-signoff-l: make signoff of f11ac9b, both revisions
==============================================================

``make signoff NUM_CORES=8`` ran on a clean checkout of f11ac9b from 17:57 UTC and
rebuilt both revisions from the RTL to GDS, ECO stages included, in one run. It is the
first whole run in which both revisions went through every stage from the same commit,
and the first in which the ECO stage's retry of a route in a new session was used.
Both revisions gave **SIGNOFF OPEN**, open only on our goal for the read-to-response
bound (51 cycles in the backpressure run), which the pending row lists::

    SIGNOFF OPEN bauska-base (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, record
    SIGNOFF OPEN bauska-final (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, record

Every item of the layout, timing and electrical checks passed on both, and so did
every one of our own checks and every bad-input case. The design is not signed off.

Base revision
-------------

Flow
~~~~

Synthesis to global route took 33 minutes on 8 threads, beside the final's on 7. The
global route ended at +0.04 ps of setup and +10.01 ps of hold with no overflow and 247
hold buffers, the same figures as run signoff-k. Its last ``repair_design`` found no
pin over a limit and, since commit bddcf2c, did not run, where in run signoff-k it had
added 5 buffers inside its margin. The detailed route on 14 threads took 70 minutes and
32.2 GB at its peak, in 8 passes::

    29472  7705  6243  434  35  9  9  0

against 99 minutes and 36,752 violations after the first pass in run signoff-k, whose
first pass ran beside the final's global route.

ECO stage
~~~~~~~~~

The routed database read -18.05 ps of setup, -0.12 ps of hold and 32 pins over the
slew limit, by at most 9.9 ps. They sit on about twenty nets (``input90/A`` the worst,
two hold buffers and a group of ten C pins among them), and no net held most of them
as ``net14081`` did in run signoff-k. Two rounds of Vt swaps (220 cells to SLVT) took
setup to +8.65 ps, and 10 pins stayed over the limit, so the stage repaired and routed
again::

    eco: setup 8.651523976263778 ps, hold -0.11954326465418504 ps, 10 electrical violations after the swaps, reroute 1
    [INFO RSZ-0034] Found 10 slew violations.
    [INFO RSZ-0039] Resized 2 instances.
    [INFO RSZ-0038] Inserted 8 buffers in 8 nets.
    [INFO RSZ-0032] Inserted 3 hold buffers.

The incremental route stopped in its first pass on a pin without an access point, as
in run signoff-k, and this time the stage failed and ``make eco`` started a second
attempt in a new session (commit 1d6d59d)::

    [ERROR DRT-1231] Pin tags.update_data\[156\]$_DFF_P_/SE does not have access point
    eco: the route stopped on tags.update_data\[156\]$_DFF_P_/SE, so a new attempt routes the wires on tags.update_data\[156\]$_DFF_P_ again
    Error: eco.tcl, 226 eco: detailed route stopped on a pin without an access point

The second attempt repeated the swaps and the repair with the same result, removed the
wires of that cell and routed in 7 passes::

    1136  715  707  5  1  1  0

After the route setup was +5.75 ps and hold +4.98 ps with no pin over a limit, and no
further swap was needed. The two attempts took 59 minutes together, at 37.7 GB at the
machine's peak.

Sign-off
~~~~~~~~

=====================================  ============================  =============================
item                                   2026-12-25-signoff-k          2026-12-25-signoff-l
=====================================  ============================  =============================
commit                                 f8e1166                       f11ac9b
database signed off                    7_eco (swaps, repair, route)  7_eco (swaps, repair, route)
verdict                                OPEN: goals                   OPEN: goals
setup at SS                            +5.6 ps (pass)                +5.8 ps (pass)
hold at FF                             +5.6 ps (pass)                +5.0 ps (pass)
signal slew at SS                      315.3 ps (pass)               315.4 ps (pass)
clock pin slew at TT                   34.7 ps (pass)                35.2 ps (pass)
port register skew, SS TT FF           30.5, 31.7, 32.9 ps (pass)    30.3, 31.8, 33.2 ps (pass)
routing: opens, shorts, rules          0, 0, 0 (pass)                0, 0, 0 (pass)
DRC deck, 258 rules                    pass, 81 of 403 windows       pass, 81 of 403 windows
LVS (metal traced to pins)             0 missing, 0 opens (pass)     0 missing, 0 opens (pass)
static IR drop, VDD and VSS            1.51%, 1.11% (pass)           1.51%, 1.11% (pass)
power on the workload                  60.7 mW                       60.7 mW
coverage, lines and branches           99.53%, 98.90% (pass)         99.53%, 98.90% (pass)
mutants, all and control               28 of 30, 17 of 20 (pass)     28 of 30, 17 of 20 (pass)
read-to-response bound                 51 cycles (open)              51 cycles (open)
=====================================  ============================  =============================

The worst setup path runs from ``tags.update_data[89]`` to ``wd_in[123]`` of
``tags.tags[0]``. The worst hold path at FF is at an SRAM, from
``walker.table_fifo.tail_pointer[0]`` to ``addr_in[0]`` of ``walker.table_fifo.ram``
(+5.0 ps), and its timing view is typical only, so the figure is an estimate. The worst
signal slew is at ``input117/A``, 315.4 ps. The DRC deck samples windows (81 of the
die's 403, drawn by a seed), and the windows that it did not draw were not checked.
66,782 markers in 19 rules that the stock blocks break too were not judged by sign-off,
and were not read here.

Our checks
~~~~~~~~~~

All passed: the four-state reset on the RTL and on the final netlist, the scan shift
of every chain on the signed-off database (16 chains, 684 or 685 flops on ``clk`` and
92 on ``hclk``), the floorplan and scan targets (48.6% utilization), and the routed
targets (69,812 placed cells, +0.0% from 69,800; SLVT 9.0%; mean ``clk`` arrival 372.4
ps against our 355 ps within 20 ps). At the clock tree stage, with the placement
estimate, the eleven SRAMs were 35.5 to 49.2 ps ahead of the port registers' mean,
inside the clock step's 30 to 50 ps.

The base's hand-off views were built. Against the block's own timing the Liberty
gained at most 32.0 ps of setup and 35.1 ps of hold at the slow corner, 23.0 and 24.6
at typical and 22.4 and 19.5 at fast (``rst_n`` aside), inside the margins of the
integration notes. Without a driving cell the block missed hold at ``req_data[213]``
by 2.0 ps at the slow corner and passed by 4.9 ps at typical and 4.6 ps at fast
(``req_data[215]``), which the integration notes already ask the chip to check.

Pictures
~~~~~~~~

The layout (``2026-12-25-signoff-l_layout.png``) and the density and routing maps
(``_density.png``, ``_routing.png``) are of the base's ECO database: mean density
43.1%, 8 bins over 80%, none over 100%; routing at most 63.0% of a bin's tracks, none
over 90%.

Final revision
--------------

The final's synthesis to global route took 36 minutes on 7 threads. Its global route
ended at +3.54 ps of setup and +10.02 ps of hold with no overflow, and its last repair
did not run, since no pin was over a limit. Its detailed route began at 21:02 UTC, once
the base's sign-off run had released the route lock, and took 79 minutes and 33.8 GB
on 14 threads, in 9 passes::

    30928  7848  6683  385  40  15  2  2  0

The routed database read -26.38 ps of setup, +2.53 ps of hold and no pin over a limit,
and two rounds of Vt swaps (386 cells) took setup to +7.44 ps, so the stage needed no
repair and no route and took 11 minutes::

    eco: setup 7.443046209130457 ps, hold 2.5279778371727826 ps, 0 electrical violations after the swaps, reroute 0

The final's ECO database is the one that run signoff-k reached from commit bddcf2c on
that run's placement: its DEF and netlist are the same byte for byte, though the
detailed route counted other violations in its first passes (38,940 then). Its
layout and maps are therefore those of run signoff-k (``2026-12-25-signoff-k-final_layout.png``,
``_density.png``, ``_routing.png``: mean density 49.2%, 6 bins over 80%, none over
100%, routing at most 65.7% of a bin's tracks), and its sign-off figures are those of
that run's second sign-off.

=====================================  =============================
item                                   final, 2026-12-25-signoff-l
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

The worst setup path runs from ``tags.stage3_hit[3]`` to ``tags.update_data[82]``, and
the worst hold path at FF from ``misses.entry_tail[0]`` to ``tags.miss_queue_link[0]``.
64,859 markers in the rules that the stock blocks break too were not judged by
sign-off, and were not read here.

Our checks on the final passed: the four-state reset on its netlist, the scan shift of
every chain (16 chains, 748 or 749 flops on ``clk`` and 92 on ``hclk``), the floorplan
and scan targets (54.7% utilization against 52% within 3 points), and the routed
targets (79,425 placed cells, -0.1% from 79,500; SLVT 9.3%; mean ``clk`` arrival 368.5
ps). Its views gained at most 32.7 ps of setup and 34.1 ps of hold at slow, 23.1 and
23.6 at typical and 18.4 and 17.8 at fast, and without a driving cell the block passed
hold at the ring inputs by 6.0, 4.7 and 1.7 ps (``req_data[161]``).

Both revisions
--------------

The checks of the two revisions together passed: the same floorplan, the same pins,
macros and grid in the two signed-off databases (``make identity``), and the same LEF
pins (``make views-pins``). Each bad-input case failed its check, as it must: the
four-state reset on a bad RTL, the scan shift on a cut chain, the routed targets, the
floorplan check, the identity check and the LEF pin check on a moved pin.

The run ended at 23:12 UTC, 5 hours 15 minutes after it began, against about 6.5 hours
for run signoff-k. The machine's memory peaked at 38.4 GB, in the base's ECO stage.

=====================================  ===========  ===========
stage                                  base         final
=====================================  ===========  ===========
synthesis to global route              33 min       36 min
detailed route, 14 threads             70 min       79 min
ECO stage                              59 min       11 min
sign-off run                           16 min       16 min
our checks and views                   6 min        8 min
=====================================  ===========  ===========

The final's detailed route waited from 18:33 to 21:02 UTC for the base's route, ECO
stage and sign-off run, which hold the route lock in turn because each needs up to 38
GB.

Not run: ``signoff run --release``, since the read bound is open; a second draw of DRC
windows.
