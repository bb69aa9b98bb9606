2026-12-23-signoff-c: whole run of make signoff after the closure changes
==========================================================================

``make signoff`` ran on a clean checkout of commit 6f5bc0b on 8 threads, from
13:54 to 18:17 UTC. The flow reached GDS in 166 minutes. The ECO stage failed in its
detailed route, so sign-off and our checks read the finished route (``6_final``), as
``signoff/full_run.sh`` does in that case. The RTL of this commit still has the
response queue of run 2026-12-23-grt-c. The set-aside changes made later are not in
it.

Verdict::

    SIGNOFF FAIL bauska-base (not signed off): 22 passed; failed: structure, ir, record;
    open: slack, clocks, electrical, goals; not applicable: lock, frozen, antenna, rebuilt, levels

``ir`` failed only because its pending row had nothing left to cover. Both rails now
meet the limit, so the row is removed. ``structure`` and ``record`` are new failures,
described below.

.. image:: 2026-12-23-signoff-c_layout.png
   :width: 100%

Detailed route
--------------

The route converged in 8 passes, using 134 minutes and 29.4 GB at its peak.
Violations after each pass::

    34539  7910  6577  491  53  9  9  0

The other steps each took under 10 minutes and 3.2 GB.

Results against signoff-b
-------------------------

=====================================  ==========================  ==========================
item                                   2026-12-23-signoff-b        2026-12-23-signoff-c
=====================================  ==========================  ==========================
setup at SS                            -59.3 ps, 103 endpoints     -44.4 ps, 68 endpoints
hold at FF                             -6.0 ps, 8 endpoints        -2.7 ps, 3 endpoints
clock pin slew at TT                   82.9 ps, 14 pins            133.4 ps, 44 pins
port register skew at SS               47.3 ps                     69.7 ps (2 of 1,502 over)
signal slew at SS                      368.5 ps, 111 pins          351.4 ps, 2 pins
ports without a buffer                 none                        3 (scan inputs)
static IR drop, VDD / VSS              4.06% / 3.03%               1.51% / 1.11% (pass)
hold buffers                           5,076                       2,155
placed cells (sign-off)                68,604                      69,697
cell area                              10,004 um2                  10,399 um2
router violations, DRC, LVS            0, 0, clean                 0, 0, clean
power on the workload                  59.5 mW                     60.3 mW (estimate)
=====================================  ==========================  ==========================

The IR drop matches the specification's derivation. Sign-off finds 10.6 mV (VDD) at
the weak-line table, against 10.7 mV from the hand calculation and 1.51% from the
flow's own solver.

Worst setup paths at SS::

    returns.line_valid$_SDFF_PP0_        -> buffer.macro.macro (wd_in[191])   -44.4 ps
    tags.stage2_set_new[1]$_DFF_P_       -> tags.stage3_hit[1]$_DFF_P_        -35.5 ps
    tags.update_data[45]$_DFF_P_         -> tags.tags[2].macro.macro          -33.2 ps

The first path is the landing write into the buffer macro. The third is the tag
update into a far macro, which the issue's list gives at -16.0 ps. The ECO stage's
repair, timed on this run's SPEF, brought setup from -44.4 ps (TNS -695 ps) to
+5.0 ps and hold from -3.3 ps to +5.1 ps, with 127 new or resized cells. That
repair is lost with the failed route.

Causes and fixes
----------------

Clock pin slew and port skew got worse. On this tree the slow leaves are gated nets
split by count. The worst clock pin is ``responses.entry_data[283]`` at 133.4 ps
(TT), and the worst port register is ``writer.high[91]``, 70 ps ahead of the mean.
The fix in the clock hook (split by distance first, port registers balanced last,
run 2026-12-23-cts-d) came after this commit. At its tree it gives 32.9 ps of clock
pin slew and +33.3 ps of port skew.

The ECO's detailed route stopped in its third pass::

    [ERROR DRT-1231] Pin scheduler.return_head\[0\]$_SDFF_PP0_/SE does not have access point
    Error: eco.tcl, 99 DRT-1231

That took 58 minutes and 32.1 GB. The ECO stage now catches DRT-1231, routes the
wires on that pin's cell again, and reruns the route, at most three attempts. A
second ECO run on this database, with that change and the same 8 threads, stopped on
the same pin at the same point of pass 2, so the failure repeats exactly. Its catch
worked, but it looked the cell up without the escapes that the database keeps in its
name, found none and stopped::

    Error: eco.tcl, 137 eco: no cell scheduler.return_head[0]$_SDFF_PP0_ for pin scheduler.return_head\[0\]$_SDFF_PP0_/SE

The lookup now tries the name as quoted first, which finds the cell in this run's
database (checked in an openroad session). The retry itself has not run yet.

``structure`` failed on three constant outputs, ``edram_wr_data[256]``, ``[268]`` and
``[279]``. These are the spare columns of both beats. Since the injection mask was
registered they are driven as zero only, as the interface says. They are now listed
under ``[[allow]]``, beside the matching unread inputs.

``electrical`` found ``scan_in[1]``, ``[14]`` and ``[15]`` wired straight to a flop.
The flow buffers its ports before the chains are stitched, and only the scan inputs
that later got a hold buffer had a cell in between. The stitch now puts a buffer at
each scan input pin. The two slew pins (``input117/A`` at 351.4 ps, ``hold16033/Y``)
are left to the ECO repair, which cleared them in its timing view.

``record`` compares the figures with runs/signoff.csv, which still holds run
signoff-b. The new RTL and flow moved five of them by more than their tolerance:
synthesized cells 60,758 to 64,001, cell area, timed endpoints, wire length, and
``bench_rd_rsp_cycles`` (recorded as 4 from the older bench, now 17). The record is to
be written by ``--record`` from the next whole run of the present commit.

Own checks
----------

====================================================  ==========================
check                                                 result
====================================================  ==========================
four-state reset, RTL and final netlist               pass
scan shift through every chain of the final database  pass
floorplan and scan targets                            pass
routed targets                                        fail
each own check on its bad input                       pass, except targets-fault
====================================================  ==========================

The routed targets failed on two of their items. ``placed_instances`` has 69,697
cells against 48,000 within 5%, since the planned size has not been corrected yet.
``insertion_clk_slow`` has a mean arrival of 408.6 ps at 1,476 port registers,
against our own 400 ps. ``targets-fault`` reported the insertion fault as missed, because
``insertion_clk_slow`` fails on the good database too. Its other fault cases (outline,
placed instances) failed as they must.

Instances by origin
-------------------

``make size-table`` on this run counts these routed instances. Fill and decap cells
are left out.

===================================  =========
origin                               instances
===================================  =========
synthesized logic                    58,372
tap and end cap cells                4,901
clock tree                           2,246
scan enable tree and chain ends      456
hold buffers                         2,155
port buffers                         1,205
slew, capacitance and setup repair   5,263
macros                               11
placed cells (sign-off's count)      69,697
===================================  =========

Not run
-------

The ECO stage's repaired database was not routed, so it has no sign-off. The
hand-off views were not built from this run.
