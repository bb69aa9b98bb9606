2026-12-24-cts-f: SRAM clocks aimed after the port passes (CR-3), taken back
============================================================================

The clock tree stage was run on copies of the placed base of run signoff-g (``make
signoff`` of e5f6d12, its ``3_place.odb`` and stamps) on 4 threads, with two versions
of a new SRAM step in the clock hook, and each was taken on through global route. The
stamps kept synthesis, floorplan and placement (``Nothing to be done for 'place'``).
The unchanged hook is run signoff-g's own clock tree and global route on the same
placement. Both versions land every SRAM clock in its window at the tree and take the
tree's own repair from -27.61 ps to about +0.2 ps. The second also holds the SRAM
clocks within 5 ps of the window at global route, but there setup ends about 1 ps
worse than with the unchanged hook, so the hook goes back to e5f6d12. The two
versions are kept as commits fbe48e5 and 3109d13. CR-3 stays open.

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

The window follows from hold at the macro inputs (50 ps). At FF the tree is about
0.59 of its SS arrival, so 40 ps ahead at SS is about 24 ps at FF, and an input path
then needs 50 + 8 - 24 = 34 ps, about an SDFHx1's own clock-to-output at FF.

Single relays (fbe48e5)
-----------------------

The SRAM step moved after the port gate passes and before single port registers
move. A tap within 50 um could drive the SRAM buffer beside the pin. Any other
ungated tree net within 200 um (never a branch of the register tree) drove a relay
beside its own driver, and the relay drove the long wire to the SRAM buffer, so a tap
carried a short stub. Tap arrivals lie about 25 ps apart, so the relay was a BUFx12
or a BUFx4 (10 to 25 ps later on such a wire). Each round built all eleven, measured
them with sign-off's helper and aimed those outside the window again, counting a built
source with its measured offset. SRAM clock nets were also taken out of the taps for
port registers. A first try with BUFx12 relays only stopped with two macros 1.2 and
1.4 ps outside, because no tap lay between. With the BUFx4 as well, every macro
landed inside after two rounds::

    clock_repair: tags.tags\[7\].macro.macro clock 321.9 ps, -31.4 ps from the mean of 353.3 ps, inside -50.0 to -30.0 ps
    clock_repair: 0 of 11 SRAM clocks outside -50.0 to -30.0 ps from the mean
    clock_repair: 1608 port registers, mean 353.3 ps, worst 29.6 ps from it, 23 port buffers

From the tree to global route the mean rose 13.1 ps, and eight SRAMs moved 3 to 10 ps
further ahead of it. Three on long relay wires did not follow. ``tags.tags[0]`` (BUFx4,
198 um) and ``tags.tags[1]`` (BUFx12, 193 um) moved 23 and 27 ps further ahead, and
``tags.tags[7]`` (BUFx12, 178 um) 35 ps the other way, to +3.8 ps. The SRAM buffers at
the end of those wires saw input slews of 201, 126 and 255 ps at global route, and
placement parasitics gave 47 ps of wire on the 178 um net and 64 ps on the 198 um
one. The wire estimate is as poor on a relay's own net as on a tap's branch.

Repeated relays (3109d13)
-------------------------

The second version keeps the step and the relay, and carries the clock on from the
relay through BUFx12 repeaters at most 60 um apart. Where a path straight across and
up would cross a macro, the repeaters go below the macro row, across and up the
channel beside the pin. A chain may take one repeater more than its length needs,
which with the two relay cells gives four arrivals for each tap. The chains reached
up to the root net for the far tag macros (``tags.tags[0]`` from ``clk_tree``
through 7 buffers) and took 53 buffers for the eleven SRAMs. Four rounds put all
eleven inside, 32.8 to 49.1 ps ahead. The model was still poor on long chains (the
first aim of ``tags.tags[0]`` landed at +21.3 ps against -35.2 ps expected), which
the measured rounds absorbed::

    clock_repair: SRAM round 4, tags.tags\[0\].macro.macro from clk_tree (slow_relay_more, 172.3 um, 7 buffers) at 309.6 ps, -46.1 ps from the mean, -29.2 ps expected
    clock_repair: 0 of 11 SRAM clocks outside -50.0 to -30.0 ps from the mean
    clock_repair: 1608 port registers, mean 355.9 ps, worst 30.0 ps from it, 23 port buffers

At global route the mean rose 15.8 ps and every SRAM fell 0 to 13 ps further ahead,
so five ended up to 4.9 ps outside the window, but no chain moved against the others
as the single relays did, and no chain input saw more than 52.7 ps of slew. The
worst path ends at ``tags.tags[0]``, 53.2 ps ahead::

    tags.tags[0].macro.macro/addr_in[5] (fakeram_256x128) 1167.49 1168.40   -0.91 (VIOLATED)

The setup repair of global route ended at +0.13 ps, and the hold repair and
incremental route after it took 1.0 ps back. A third run that aimed every macro
within 5 ps of 40 ps at the tree ended with ``tags.tags[0]`` at -45.9 ps all the
same, because no source lands it nearer, and was not taken to global route.

Results
-------

The SRAM offsets are each clock pin against the mean of the ``clk`` registers at SS.
The unchanged hook's global-route offsets and port registers were not measured,
because only its logs were read.

=========================================  ===================  ===================  ===================
                                           unchanged            single relays        repeated relays
                                           (signoff-g)          (fbe48e5)            (3109d13)
=========================================  ===================  ===================  ===================
SRAM clocks from the mean, tree            -70.5 to -34.5 ps    -44.3 to -31.4 ps    -49.1 to -32.8 ps
SRAMs outside the window, tree             9 of 11              0 of 11              0 of 11
SRAM clocks from the mean, global route    not measured         -62.1 to +3.8 ps     -54.9 to -36.1 ps
SRAMs outside the window, global route     not measured         4 of 11              5 of 11
worst SRAM chain input slew, global route  not measured         254.8 ps             52.7 ps
mean of the ``clk`` registers, tree        362.7 ps             353.3 ps             355.9 ps
worst port register, tree (1,608)          33.6 ps              29.6 ps              30.0 ps
worst port register, global route          not measured         35.2 ps              37.1 ps
port buffers                               41                   23                   23
worst register clock pin slew, tree (SS)   38.6 ps              38.6 ps              38.6 ps
setup before the tree's repair             -137.2 ps, 124 ends  -139.8 ps, 90 ends   -142.1 ps, 103 ends
setup after the tree's repair              -27.61 ps            +0.19 ps             +0.21 ps
hold after the tree's repair               +9.20 ps             +9.97 ps             +9.97 ps
hold buffers at the tree                   2,034                1,826                1,810
setup at global route before repair        -66.0 ps, 65 ends    -59.5 ps, 50 ends    -56.1 ps, 53 ends
setup at global route (flow)               +0.05 ps, TNS 0      -0.65 ps, TNS -0.65  -0.91 ps, TNS -0.91
hold at global route (flow)                +9.11 ps             +9.08 ps             +10.01 ps
hold buffers added at global route         218                  233                  211
setup buffers added at global route        78                   87                   76
instances, overflow                        74,925, 0            74,732, 0            74,715, 0
=========================================  ===================  ===================  ===================

The unchanged tree's repair stopped at ``writer.write_gate.gate/ENA``, and why it did
was not read.

Decision
--------

Either version helps the tree and its repair, and the repeated relays hold the SRAM
clocks near their window through global route. Both still end global route with a
failing setup endpoint at a tag macro's address input, 0.7 and 1.0 ps worse than the
unchanged hook, so neither is kept. At global route the address path to
``tags.tags[0]`` has no room for the 46 to 53 ps lead that it got. The next step is to aim the tag macros
nearer 35 ps ahead, still inside the window, or to give that address path its own
repair, and to take the repeated relays through a detailed route.

Not checked
-----------

No detailed route, extraction or sign-off read any of these trees. Why
``tags.tags[7]`` came out late with a single relay was not found: its global-route
guides run on M1 to M5, and a global-route estimate made in a session of its own from
the saved guides read no wire at all, so it was not used. A first global route of the
BUFx12-only relays stopped after its repair (setup +0.11 ps, 197 hold buffers) when
a measuring script crashed its OpenROAD process, so it has no final figures. The repeated
relays tap the root net and the first tree levels, so the SRAM clock paths share less
of the tree with the registers that feed them and get less pessimism removed by
common path, which was not measured. The comments of fbe48e5 differ from the run's
copy, and nothing else.
