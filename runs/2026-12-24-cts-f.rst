2026-12-24-cts-f: SRAM clocks aimed after the port passes (CR-3), taken back
============================================================================

The clock tree stage was run on a copy of the placed base of run signoff-g (``make
signoff`` of e5f6d12, its ``3_place.odb`` and stamps) on 4 threads, with a changed SRAM
step in the clock hook, and taken on through global route. The stamps kept synthesis,
floorplan and placement (``Nothing to be done for 'place'``). The unchanged hook is
run signoff-g's own clock tree and global route on the same placement. The change
lands every SRAM clock in its window at the tree and improves the tree's own repair,
but at global route four macros fall outside again and setup ends 0.7 ps worse, so
the hook change (fbe48e5) is taken back in the commit that adds this record. CR-3
stays open.

Cause
-----

On signoff-g's tree (``4_1_cts_tree.odb``, placement parasitics, SS, each macro's clock
pin against the mean of all ``clk`` registers, both as sign-off's helper measures
them) nine of the eleven SRAM clocks lay outside 30 to 50 ps ahead of the mean, from
-70.5 ps (``tags.tags[2]``) to -34.5 ps. Their buffers hung straight on taps 61 to
195 um away::

    clock_repair: tags.tags\[0\].macro.macro/clk on clk_ram_2 from clknet_leaf_24_clk_tree, 194.0 um away, 311.1 ps expected against 312.4
    clock_repair: tags.tags\[7\].macro.macro/clk on clk_ram_9 from clknet_leaf_20_clk_tree, 186.0 um away, 312.1 ps expected against 312.4

That wire loaded the tap nets and every register below them. With the eleven SRAM
buffers taken off that tree, the mean of the ``clk`` registers fell from 362.7 ps
to 352.6 ps, and the worst port register from 33.6 ps to 28.4 ps off the mean. The
aim was taken against a mean that the SRAMs themselves and the port gate passes then
moved.

Change tried
------------

The SRAM step moved after the port gate passes and before single port registers
move. A tap within 50 um could drive the SRAM buffer beside the pin. Any other
ungated tree net within 200 um (never a branch of the register tree) drove a relay
beside its own driver, and the relay drove the long wire to the SRAM buffer, so a tap
carried a short stub. Tap arrivals lie about 25 ps apart, so the relay was a BUFx12
or a BUFx4 (10 to 25 ps later on such a wire). Each round built all eleven, measured
them with sign-off's helper and aimed those outside the window again, counting a built
source with its measured offset. A first version with BUFx12 relays only stopped with
two macros 1.2 and 1.4 ps outside, because no tap lay between. SRAM clock nets were
also taken out of the taps for port registers. The window follows from hold at the
macro inputs (50 ps): at FF the tree is about 0.59 of its SS arrival, so 40 ps ahead
at SS is about 24 ps at FF, and an input path then needs 50 + 8 - 24 = 34 ps, about
an SDFHx1's own clock-to-output at FF.

At the tree every macro landed inside after two rounds::

    clock_repair: SRAM round 1, buffer.macro.macro from delaynet_10_clk (direct, 29.1 um) at 325.0 ps, -28.2 ps from the mean, -39.4 ps expected
    clock_repair: tags.tags\[7\].macro.macro clock 321.9 ps, -31.4 ps from the mean of 353.3 ps, inside -50.0 to -30.0 ps
    clock_repair: 0 of 11 SRAM clocks outside -50.0 to -30.0 ps from the mean
    clock_repair: 1608 port registers, mean 353.3 ps, worst 29.6 ps from it, 23 port buffers

Results
-------

The SRAM offsets are each clock pin against the mean of the ``clk`` registers at SS.
The base column's global-route offsets were not measured, because only its logs were
read.

==============================================  ======================  ====================
                                                unchanged (signoff-g)   changed (cts-f)
==============================================  ======================  ====================
SRAM clocks from the mean, tree                 -70.5 to -34.5 ps       -44.3 to -31.4 ps
SRAMs outside the window, tree                  9 of 11                 0 of 11
SRAM clocks from the mean, global route         not measured            -62.1 to +3.8 ps
SRAMs outside the window, global route          not measured            4 of 11
mean of the ``clk`` registers, tree             362.7 ps                353.3 ps
worst port register, tree (1,608)               33.6 ps                 29.6 ps
port buffers                                    41                      23
worst register clock pin slew, tree (SS)        38.6 ps                 38.6 ps
setup before the tree's repair                  -137.2 ps, 124 ends     -139.8 ps, 90 ends
setup after the tree's repair                   -27.61 ps               +0.19 ps
hold after the tree's repair                    +9.20 ps                +9.97 ps
hold buffers at the tree                        2,034                   1,826
setup at global route before repair             -66.0 ps, 65 ends       -59.5 ps, 50 ends
setup at global route (flow)                    +0.05 ps, TNS 0         -0.65 ps, TNS -0.65
hold at global route (flow)                     +9.11 ps                +9.08 ps
hold buffers added at global route              218                     233
setup buffers added at global route             78                      87
instances, overflow                             74,925, 0               74,732, 0
==============================================  ======================  ====================

The unchanged tree's repair stopped at ``writer.write_gate.gate/ENA``, and why it did
was not read. Before the global-route repair the worst path of both ended at
``tags.tags[0]``'s address input, and here it still does after it, with that macro
clocked 62.1 ps ahead::

    tags.tags[0].macro.macro/addr_in[0] (fakeram_256x128) 1158.11 1158.76   -0.65 (VIOLATED)

From the tree to global route the mean rose 13.1 ps, and eight SRAMs moved 3 to 10 ps
further ahead of it. Three on long relay wires did not follow. ``tags.tags[0]`` (BUFx4,
198 um) and ``tags.tags[1]`` (BUFx12, 193 um) moved 23 and 27 ps further ahead, and
``tags.tags[7]`` (BUFx12, 178 um) 35 ps the other way, to +3.8 ps. At global route
the SRAM buffers at the end of those wires saw input slews of 201, 126 and 255 ps.
Placement parasitics give 47 ps of wire on the 178 um net and 64 ps on the 198 um
one. The wire estimate is as poor on a relay's own net as on a tap's branch, so a
relay alone does not fix CR-3.

Not checked
-----------

No detailed route, extraction or sign-off read this tree. The global-route figures of
the unchanged hook are the flow's own, and its SRAM offsets and port register window
at global route were not measured. Why ``tags.tags[7]`` came out late was not found: its
global-route guides run on M1 to M5, and a global-route estimate made in a session of
its own from the saved guides read no wire at all, so it was not used. A first global
route of the BUFx12-only version stopped after its repair (setup +0.11 ps, 197 hold
buffers) when a measuring script crashed the session, so it has no final figures.
The comments of the committed hook differ from the run's copy, and nothing else.
The next step is to cut each SRAM clock wire into pieces of about 60 um with BUFx12
repeaters, so that no net carries much wire delay to misjudge.
