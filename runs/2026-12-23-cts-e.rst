2026-12-23-cts-e: clock insertion delay at the clock tree
========================================================

The clock tree stage was run three times on the placed base of ``make signoff`` on
commit c30fce0 (its 3_place.odb, copied into a working folder), on 2 threads: once
with the clock hooks of that commit and once with each of the two changes below. The
last one was taken on through global route. No detailed route or sign-off run has
read it. The figures come from a measuring script that reads each database with the
kit's Liberty at one corner, the project's constraints in functional mode and
placement or global-route parasitics (M5 for clock wires, as the hooks estimate
them), and from the flow's own reports. The script is not kept in the repository.
The mean arrival at the port registers is also the ``insertion_clk_slow`` item of
``make targets`` with ``ESTIMATE=1``, which printed the same figures.

Cause
-----

The mean arrival at the ``clk`` port registers was 415.7 ps at the slow corner on
this placement (418.6 ps over all registers) against our own 400 ps. Taking each
register's path apart by the cells on it gave the mean over all registers:

=========================================  =========  ===========
stage (all 10,299 registers, SS)           cells      mean delay
=========================================  =========  ===========
``clk`` pin to the root, and root BUFx24   1          61.9 ps
trunk and band BUFx24                      1          36.3 ps
tree above the clock gates                 3.6        142.7 ps
delay buffers of the tree builder          1.2        40.8 ps
clock gate                                 0.9        34.0 ps
tree below the clock gates                 2.5        101.1 ps
leaf and port buffers of the hook          0.02       1.8 ps
=========================================  =========  ===========

The band buffer stood in the south band at y = 19.3 um, and the tree builder put its
first buffer at the centre of its sinks, 48 um north of it and 3 um under the root::

    clock_trunk: clk_root at 150.108 70.584 um, clk_band at 150.108 19.272 um, tree net clk_tree
    clk_band            BUFx24  in  68.6 ps  out  98.3 ps  at (150.9, 19.3)
    clkbuf_0_clk_tree   BUFx12  in 104.8 ps  out 136.9 ps  at (160.8, 67.9)

So the clock ran 51 um down to the band and the same way back up, and the band
buffer and its wire were spent for nothing. Built without the band buffer, the tree
builder's tree (before the hook) came out 47.3 ps earlier on average (417.5 to
370.2 ps), with the same shape.

The tree builder then pads every branch to its slowest one (``CTS-0036 inserted 70
delay buffers``). Before the hook, that padding was 62 ps of the mean, and the
slowest branch was ``corrections.head_gate`` (45 registers along 208 um of the south
band, 371 ps unpadded). The hook's gate balancing moves gates to earlier or later
taps from there. One part of it made things worse. It hung gates and SRAM buffers on
the branch nets of the ungated registers' own tree after that group had been
balanced::

    clock_repair: pass 1, clkbuf_regs_0_clk (1206 registers at 380.4 ps) to clknet_1_0__leaf_clk_tree
    clock_repair: pass 2, writer.flip_gate.gate (553 registers at 383.1 ps) to clk_tree_regs
    clock_repair: tags.tags\[0\].macro.macro/clk on clk_ram_2 from clknet_0_clk_tree_regs, 165.9 um away, ...

Ten gates and three SRAM buffers on those nets took all 1,206 ungated registers to
435 ps, 61 ps after the mean of 373.8 ps (38 ps after it with the old trunk).

Fix
---

1. ``flow/clock_trunk.tcl``: the root BUFx24 under the pin drives the tree net
   itself. There is no trunk or band buffer.
2. ``flow/clock_repair.tcl``: before gate balancing, every ungated clock net that
   drives tree buffers with only registers below them is marked as a branch of the
   register tree. Gate balancing, the SRAM buffers and the port gate pass take no such
   net as a tap. Single port registers may still move onto one through a buffer of
   their own. The log line is::

       clock_repair: 36 branch nets of the ungated register tree are no taps

The specification's clock section derives the remaining 365 ps by stage.

At the clock tree
-----------------

Placement parasitics. "Base" is the hooks of c30fce0 on this placement, so the
columns after it differ from it by the change alone. Run cts-d had another placement.
Skew is the worst port register's offset from the mean of all ``clk`` registers.
The hold buffers are the flow's own count (``RSZ-0032``) and, after the slash, the
``hold*`` cells in the database. The two differ in the base and trial 1, for a
reason not read.

=====================================  ===============  ===============  ===============  ===============
at the clock tree                      cts-d            base (c30fce0)   trial 1          trial 2
=====================================  ===============  ===============  ===============  ===============
commit                                 e516e00          c30fce0          ed1e2bc          b618fb8
mean at the port registers, SS         not recorded     415.7 ps         368.8 ps         365.1 ps
mean at all registers, SS / TT / FF    420.1 / 314.7 /  418.6 / 313.3 /  373.8 / 276.2 /  368.1 / 272.0 /
                                       254.9 ps         253.4 ps         221.0 ps         217.7 ps
clock pin slew, TT (SS / FF)           32.9 (39.8 /     32.4 (39.8 /     32.4 (39.9 /     32.4 (39.8 /
                                       30.5) ps         29.2) ps         29.2) ps         29.2) ps
port register skew, SS                 +33.3 ps         -28.8 ps         -32.6 ps         -25.9 ps
port register skew, TT / FF            +29.9 / +28.1    +22.2 / +24.1    -23.2 / -21.8    -20.8 / +22.7
setup WNS (flow)                       +0.9 ps          -0.01 ps         -1.05 ps         -0.41 ps
hold WNS at FF (flow)                  +7.7 ps          +8.89 ps         +9.95 ps         +9.01 ps
setup at SS / hold at FF (script)                       -0.0 / +8.0 ps   -1.0 / +9.6 ps   -0.4 / +9.1 ps
hold buffers                           2,270            945 / 1,694      992 / 2,037      1,915 / 1,915
clock buffers and gates                1,431            1,451 + 104      1,459 + 104      1,438 + 104
ungated registers' mean, SS            not recorded     457.2 ps         435.1 ps         359.6 ps
=====================================  ===============  ===============  ===============  ===============

Trial 1 alone met the target but left the worst port register at -32.6 ps, past the
hook's own aim of 30 ps, and the ungated group 61 ps after the mean. Trial 2 brought
both back and kept the clock pin slew. It has 221 more hold buffer cells than the base.
The scan inputs end about as many in both (450 and 431 buffers drive an SI pin), and
where the rest of the rise stands was not read.

At global route
---------------

Trial 2 went through ``make grt`` (trial 1 too, before trial 2 was made). Script
figures on global-route parasitics; the routed figures of run signoff-c (older
hook) are given for reference.

=====================================  ===============  ===============  ===============  ===============
at global route                        cts-d            trial 1          trial 2          signoff-c, routed
=====================================  ===============  ===============  ===============  ===============
mean at the port registers, SS         not recorded     382.3 ps         379.0 ps         408.6 ps
mean at all registers, SS              434.5 ps         386.9 ps         381.8 ps
clock pin slew, TT / SS                44.6 / 51.3 ps   42.1 / 45.9 ps   42.8 / 46.5 ps   133.4 ps (TT)
port register skew, TT / SS            +31.3 / +36.3    -29.2 / -33.5    +27.4 / -28.3    69.7 ps
port register skew, FF                                  -27.2 ps         +29.3 ps
overflow                               0                0                0                0
setup WNS / TNS after repair (flow)                     -0.72 / -0.72    -0.63 / -1.05    -44.4 / -695 ps
hold WNS at FF (flow)                                   +9.63 ps         +10.00 ps        -2.7 ps
hold at FF (script, functional mode)                    +5.5 ps          +9.0 ps
hold buffers added / in the database                    351 / 2,388      446 / 2,361
=====================================  ===============  ===============  ===============  ===============

The mean rose by 13.9 ps from the tree to global route, as in run cts-d (14.4 ps),
and stays 21 ps under the target.

Not checked
-----------

No detailed route, extraction or sign-off has read this tree, so the routed mean,
which ``make targets`` judges, is not known. Run signoff-c's routed figure (408.6 ps)
came from an older hook, and its relation to that tree's estimate was not recorded.
The tree is LVT; SLVT buffers (about 45 ps less, 2.2 points of SLVT share) were
judged not needed and were not tried. The clock gates' Vt and size, the balancing
target and the tree builder's levels were judged from the breakdown and not changed.
The flow's setup slack after the tree is -0.41 ps and after global-route repair
-0.63 ps on two endpoints, against about 0 for the base. The tree builder's 845 dummy
loads (364 of them SLVT inverters) were not examined. Sign-off's electrical check has
not been run on this tree.
