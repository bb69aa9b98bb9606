Bauska-LLC integration notes
============================

Bauska-LLC is handed to the chip as a hard block named ``bauska``, 300.186 x 122.58 um, with its GDS, an abstract LEF, Liberty at three corners, the routed netlist, its parasitics and its constraints by mode. The chip places four copies, one for each 512 KB eDRAM slice of the last-level cache. Both revisions (A0 and B0) are built into the same outline, pins, macro placement and power grid, so the chip floorplan does not change between them. The block is not signed off yet. The figures below name the run that gave them, and the open items are listed at the end.

Placement and pins
------------------

Every copy uses the same GDS and abstract. The pins stand on the north and south edges only, on M5, each on its own track at the die edge.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - contents
   * - south
     - 1,197
     - ring stop request and response, eDRAM command, write and read data
   * - north
     - 124
     - ``clk`` at the middle, ``rst_n``, ``scan_en`` and ``test_mode`` to its west, ``hclk``, ``hresetn`` and the AHB pins to its east, and the 16 scan chain ends
   * - east, west
     - 0
     -

The south pins follow the eDRAM's column order, with column 0 at the west end. Each of the 280 columns has its write and read pins side by side, and ``req_data[i]`` and ``rsp_data[i]`` stand beside the column that holds data bit i of a beat (see Bauska-LLC interface, Line code). The control pins of the ring and the eDRAM stand in the middle of the edge. Each copy must therefore face its south edge to its own eDRAM array, with the array's column 0 at the block's west end. R0 serves an array below the block, and MX an array above it. MY and R180 reverse the column order and cannot be used.

The block routes signals on M2 to M7 and its power grid on M8 and M9, and the abstract obstructs M1 to M9 over the full height and the core's width, which leaves only 1.08 um at the east and west edges, so no chip wire crosses the block. The supply pins are the M9 straps, 0.8 um wide and running the height of the core, with one VDD and one VSS strap in every 5.4 um. The chip joins them to its own grid (see Power).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - function
     - requirement
   * - ``clk``
     - core clock, 938 ps (1.066 GHz)
     - arrives at the block's registers as given under Port timing
   * - ``hclk``
     - fabric clock, 2.5 ns (400 MHz), asynchronous to ``clk``
     - AHB pins are sampled and driven on its rising edge
   * - ``rst_n``
     - core reset, active low, asynchronous to ``clk``
     - low for at least 4 ``clk`` cycles
   * - ``hresetn``
     - fabric reset, active low
     - asserted at any time, released synchronously to ``hclk``, as AHB-Lite allows

Each reset can be asserted alone, and the other domain keeps running.

A core reset alone is seen 2 or 3 ``clk`` cycles after ``rst_n`` falls. At the next ``clk`` edge ``req_ready`` and ``rsp_valid`` go low, and a cycle later the core logic is in reset. Every request in flight and every response not yet sent is dropped, and the ring stop learns of this from the system and not from a pin. The configuration and counters return to their reset values. After the release the block invalidates every tag in a 320-cycle init walk, with ``req_ready`` low, and then sets ``STATUS.init_done``. ``edram_cmd_valid`` stays low and ``edram_cmd_phase`` 0 while the core is in reset, and read beats of commands issued before the reset are ignored. AHB accesses complete with ERROR until the walk ends.

A fabric reset alone abandons the AHB access in progress. ``ahb_hreadyout`` is high and ``ahb_hresp`` OKAY while ``hresetn`` is low. The configuration and counters keep their values, a write that had already reached the core may still take effect, and an access in the first ``hclk`` cycle after the release is taken.

In functional operation ``scan_en`` and ``test_mode`` must be held at 0.

Port timing
-----------

Every signal pin is registered inside the block. The port budgets are external delays counted from the mean clock arrival at the block's own registers. The chip must meet the other side of each budget with its own registers clocked at that same mean arrival.

.. list-table::
   :header-rows: 1

   * - pins
     - clock
     - input delay, max and min
     - output delay, max and min
   * - ring stop (``req_*``, ``rsp_*``)
     - ``clk``
     - 375 ps, 0
     - 375 ps, 0
   * - eDRAM read (``edram_rd_*``)
     - ``clk``
     - 470 ps, 0
     -
   * - eDRAM command and write data (``edram_cmd_*``, ``edram_wr_data``)
     - ``clk``
     -
     - 420 ps, 0
   * - AHB and ``hresetn``
     - ``hclk``
     - 1.1 ns, 0
     - 1.1 ns, 0
   * - scan chains 0 to 14, functional and shift
     - ``clk``
     - 375 ps and 2 ns, 0
     - 375 ps and 2 ns, 0
   * - scan chain 15, functional and shift
     - ``hclk``
     - 375 ps and 2 ns, 0
     - 375 ps and 2 ns, 0

Every data input is modelled as driven by a BUFx4 and every output as loaded with 4 fF. Sign-off puts a BUFx4 on the clock pins as well, and the hand-off SDC does not, since the Liberty would count its delay into every arc. The setup uncertainty is 3% of the period and the hold uncertainty 8 ps, and the block's port registers stand within 47 ps (5% of the period) of the mean arrival. Run 2026-12-23-signoff-b found one of 1,509 at 47.3 ps.

The budgets therefore rest on the mean arrival inside the block, which the chip must know at each corner. The mean is taken over every ``clk`` register, which is the reference of the block's constraints and sign-off. The block's own target for it is 355 ps within 20 ps at the slow corner, for both revisions, and the chip balances its four copies to the routed figure of the release run, not to the ends of that range. In the release run 2026-12-25-signoff-l (commit f11ac9b, after the ECO stage) ``make targets`` measured 372.4 ps for the base with a BUFx4 on the ``clk`` pin, which is also sign-off's own mean there, and its 1,608 port registers stood within 33.2 ps of it. The final revision of the same run measured 368.5 ps, with its port registers within 27.0 ps. Runs 2026-12-24-signoff-h (commit e5f6d12), signoff-i (a56d0fe), 2026-12-25-signoff-j (cfb6a11) and signoff-k (f8e1166) had 346.1 ps, 368.5 ps, 373.7 ps and 371.7 ps for the base, so the tree moves by up to 28 ps from one build to the next, and the chip must take the figure of the release run. Run 2026-12-27-signoff-o (commit 714c1e8) had 401.9 ps for the base, outside the block's own target, and that shift is open and not yet traced. The tables give the mean arrival over every register with an ideal edge at the pin, as the hand-off views see it, at the derated early and late ends, from each revision's views of run signoff-l. A chip that takes the final takes the second table.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` mean arrival, early and late (10,265 registers)
     - ``hclk`` mean arrival, early and late (96 registers)
   * - slow (SS)
     - 324.8 ps, 373.6 ps
     - 136.2 ps, 156.0 ps
   * - typical (TT)
     - 245.8 ps, 282.4 ps
     - 103.4 ps, 118.3 ps
   * - fast (FF)
     - 201.2 ps, 230.8 ps
     - 84.9 ps, 97.1 ps

.. list-table::
   :header-rows: 1

   * - corner, final revision
     - ``clk`` mean arrival, early and late (11,230 registers)
     - ``hclk`` mean arrival, early and late (96 registers)
   * - slow (SS)
     - 322.0 ps, 369.9 ps
     - 133.2 ps, 152.5 ps
   * - typical (TT)
     - 243.4 ps, 279.4 ps
     - 101.3 ps, 115.8 ps
   * - fast (FF)
     - 198.9 ps, 228.1 ps
     - 83.1 ps, 94.9 ps

The mean arrivals include the block's 5% derate, early and late. The base's midpoints for ``clk`` are 349.2 ps, 264.1 ps and 216.0 ps, and in run signoff-l they equalled the figures of sign-off's own helper on the same database with an ideal edge at the pin, at every corner and for both revisions. The insertion is the rising edge without derate, as the Liberty gives it on its clock pins, over every sink of the tree, clock gates and SRAM clock pins included.

``rst_n`` needs no timing at the chip beyond its pulse width, since it meets only the reset synchronizer. Inside the block its path is bounded by one core period. The paths between ``clk`` and ``hclk`` are all inside the block and are bounded there in the same way.

Power
-----

The static IR drop limit is 2.5% of the supply on each rail, and the whole of it belongs to the block, from its M9 straps down to the cell rails. The chip's own drop to the straps comes on top, and no run here gives the chip's share. The block's figures take every strap as held at the supply along its whole length.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - static IR drop, VDD and VSS
     - 4.06% and 3.03%, at the weak-line table, over the limit (estimate)
     - 2026-12-23-signoff-b, sign-off's check
   * - the same on the grid that followed
     - 1.51% and 1.11% (estimate, the flow's own analysis, not sign-off's)
     - 2026-12-23-grt-c
   * - the same at sign-off, both revisions
     - 1.51% and 1.11%, at the weak-line table (estimate)
     - 2026-12-25-signoff-l, sign-off's check
   * - power on the workload at 938 ps, TT
     - base 60.7 mW for one copy, 42.6 mW of it in the eleven SRAMs; final 62.1 mW (estimate)
     - 2026-12-25-signoff-l

The SRAMs' share rests on the kit's typical Liberty with 1.0 mW added for each tag macro and 0.5 mW for each other macro, as the specification assumes, so the power and both drops are estimates.

Test
----

The block has 16 scan chains. In shift mode ``scan_en`` and ``test_mode`` are both 1 and both clocks run at 100 MHz. ``test_mode`` holds the core reset synchronizer's output inactive, and ``scan_en`` also drives the test enable of every clock gate, so all registers shift.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops in each
   * - 0 to 14
     - ``clk``
     - 684 or 685 (base), 748 or 749 (final)
   * - 15
     - ``hclk``
     - 92

The scan flops (``SDFHx1``) invert, so each chain passes a bit inverted or not according to its length. The two reset synchronizer stages are in no chain. The tester has 2 ns of the 10 ns shift period on each side. In run 2026-12-25-signoff-l ``make scan-sim`` shifted through every chain of each revision's database after its ECO stage. No test patterns are delivered.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - item
     - base (A0)
     - final (B0)
   * - Verilog define
     - none
     - ``FINAL_REVISION``, set by the final design description (design-final.json)
   * - ``ID`` (0x000)
     - 0x000000A0
     - 0x000000B0
   * - ``CONTROL.scrub_engine_enable`` (bit 1 of 0x004)
     - reads 0
     - resets to 0, and 1 sends scrub lines with errors to the second engine
   * - layout
     - routed, SIGNOFF OPEN on the read bound alone (run 2026-12-25-signoff-l)
     - routed in the same outline, SIGNOFF OPEN on the read bound alone (run 2026-12-25-signoff-l)

With ``CONTROL.scrub_engine_enable`` at 0 the final revision behaves as the base, so chip software that never sets it sees no difference. The bit is sampled as each scrub read is issued, so it can be changed at any time. ``make views-pins`` compares the two revisions' LEF pins by name, layer and shape, and fails on any difference.

Views
-----

``make views`` writes the views of one revision into build/views/VARIANT. ``VARIANT`` is base or final, and ``STAGE`` is ``7_eco``, or ``6_final`` where no ECO has run (the default follows what exists). ``VIEWS_FROM`` can name another results folder.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``bauska.gds``
     - the stage's GDS, cells merged
   * - ``bauska.lef``
     - abstract from ``write_abstract_lef``, pins and obstructions
   * - ``bauska.v``
     - the routed netlist
   * - ``bauska.spef``, ``bauska_slow.spef``, ``bauska_typical.spef``, ``bauska_fast.spef``
     - the stage's extraction. The kit has one set of extraction rules, so the three corner names are links to one file.
   * - ``bauska_func.sdc``, ``bauska_shift.sdc``
     - the constraints of each mode, standing alone. Each holds the mean arrivals of all three corners as numbers and needs ``VIEW_CORNER`` (slow, typical or fast) set before it is read.
   * - ``bauska_slow.lib``, ``bauska_typical.lib``, ``bauska_fast.lib``
     - timing model of the functional mode at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), each written in a session with only that corner's libraries and with no driving cell on the clock pins

Timing views
~~~~~~~~~~~~

On the ports that sign-off reports, ``rst_n`` aside, the SDCs reproduce sign-off's port timing of the block within 14 ps, and exactly on its worst hold ports. The Liberty does not match the block as closely. Timed as the chip would time it, it shows more slack than the block has. The timing models are written from a copy of the functional constraints without driving cells, so the input arcs no longer hold a BUFx4 that the chip times again, and the comparison uses that copy for both sides. The differences that remain come from the model's lack of an OCV derate and from its clock to output, which is the latest path and which the chip also uses for hold. Until the views are improved, the chip must add these margins on every path that starts or ends at a block pin. They are the largest differences of the views of runs 2026-12-23-signoff-c and 2026-12-24-signoff-h, ``rst_n`` aside, rounded up, and cover those of runs 2026-12-24-signoff-i (30.6 ps of setup and 35.9 ps of hold at slow, 26.3 and 24.6 at typical, 21.6 and 18.4 at fast) and 2026-12-25-signoff-j (32.5 and 35.2 at slow, 23.4 and 24.5 at typical, 22.3 and 18.8 at fast). The fast corner's hold margin was raised from 19 to 20 ps for run 2026-12-25-signoff-k, whose base views gained 32.2 and 35.0 ps at slow, 23.2 and 24.3 at typical and 22.9 and 19.3 at fast. In the release run 2026-12-25-signoff-l the base views gained 32.0 and 35.1 ps at slow, 23.0 and 24.6 at typical and 22.4 and 19.5 at fast, and the final views 32.7 and 34.1, 23.1 and 23.6, and 18.4 and 17.8, all inside the table. In run 2026-12-27-signoff-n (commit 87b3753) the base views gained 33.6 and 33.2 ps at slow, 24.0 and 23.1 at typical and 18.6 and 17.4 at fast, and the final views 31.6 and 36.5, 22.6 and 25.9, and 17.6 and 18.7, also inside it (the first views, of run signoff-b and with driving cells, needed up to 64 ps of hold margin, see run 2026-12-23-views-a). In run 2026-12-27-signoff-o (commit 714c1e8) the base views gained 40.6 and 34.1 ps at slow, 30.2 and 24.7 at typical and 24.6 and 19.0 at fast, so the setup margins were raised to cover them, the largest at the ring inputs. In run 2026-12-31-signoff-s (commit 55ea845) the base views gained 35.3 and 31.3 ps at slow, 25.1 and 23.4 at typical and 19.3 and 18.8 at fast, inside the table.

.. list-table::
   :header-rows: 1

   * - corner
     - setup margin
     - hold margin
   * - slow
     - 41 ps
     - 37 ps
   * - typical
     - 31 ps
     - 26 ps
   * - fast
     - 25 ps
     - 20 ps

Timed without a driving cell, the base of the release run 2026-12-25-signoff-l missed hold at the ring input ``req_data[213]`` by 2.0 ps at the slow corner and passed by 4.9 ps at typical and 4.6 ps at fast, and its final passed by 6.0, 4.7 and 1.7 ps (``req_data[161]``). Earlier runs ranged from a miss of 15.1 ps at slow (run signoff-c) to a pass of 7.5 ps at fast (signoff-k), so the figure moves with each build. It passes with the BUFx4 that sign-off's constraints assume. A chip that drives the ring inputs with less delay than a BUFx4 must check those hold paths.

Estimates and open items
------------------------

The SRAMs have a typical Liberty only, which stands in at every corner with a 10% derate inside the block. Every figure that rests on it is an estimate, namely the block's internal setup and hold at SS and FF on paths through the macros, the power, and both IR drops. No port path passes through a macro, so the port budgets and the Liberty arcs do not rest on it.

The block is not signed off. The base revision of the RTL at the head (run 2026-12-31-signoff-s, commit 55ea845) failed sign-off on one setup path at SS, 33.3 ps short from the ring input ``rsp_ready`` into the enable of a response entry's clock gate, with every other item passing, IR drop and the gate-level bench among them. The final revision of that RTL has not been laid out. The last signed-off layout is the base of commit 714c1e8 (run 2026-12-27-signoff-o, SIGNOFF PASS), which holds none of the later RTL repairs. The views handed off are the base's of run signoff-o and the final's of run 2026-12-27-signoff-n, each from its database after the ECO stage, and the two revisions' LEF pins are alike (``make views-pins``). Antennas are not judged, since sign-off has no antenna rules for the kit.
