Bauska-LLC design review
========================

Before design work started, the architecture was worked through with concrete cases to find faults that could be shown: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock tree and power grid, and the design's own hazards. Every fault below came with a failing case, and the fix is now part of Bauska-LLC specification or Bauska-LLC interface. Bench runs are named by their ``+test`` plusarg.

Base architecture
-----------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 38 10

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - DR-1
     - READs offered on every edge, with ``req_ready`` low only for reset, the init walk and a correction stall. The pipeline takes one message every two cycles, so a skid buffer of depth D loses READ 2D + 1, and the third READ of a burst already misses the request-to-command bound. A WRITE that evicts a dirty line needs two eDRAM slots and widens the gap.
     - high
     - ``req_ready`` comes from a flop computed a cycle ahead. It falls for the cycle after every last beat, while a replay, scrub request, queued command or rewrite waits for a slot, and when the response queue is full (DR-2). It never waits on a miss-queue entry or fill slot. The lookup slot after every WRITE is kept empty for its second eDRAM command, and ``req_ready`` is low while a complete WRITE waits in the port.
     - ``+test=fullrate``
   * - DR-2
     - ``rsp_ready`` held low. The read slots fill after eight READs, and the MISS and RETRY owed to later requests have nowhere to wait and are lost.
     - high
     - Every message reserves a place in the 16-entry response queue when it is admitted, and admission stops when no place is left, so ``req_ready`` falls as the port fills. The ring stop drains responses without waiting on requests.
     - ``+test=backpressure``
   * - DR-3
     - Core reset in mid-message. The registered ``req_ready`` stays high until the next edge and a beat is taken by logic in reset. A WRITE cut after beat 0 has its beat 1 taken after the init walk as a new message, and an RDATA cut after beat 0 is paired with the next response.
     - high
     - ``req_ready`` and ``rsp_valid`` drop before the logic resets (timing as amended by SR-4). Every beat carries its message's opcode and id and the last beat is marked. After a reset the slice drops a leading WRITE or FILL beat marked last, and the ring stop drops a response whose beats do not continue.
     - ``+test=resets``
   * - DR-4
     - Configuration crossed to the core by a toggle that ``hresetn`` cleared. A fabric reset alone after an odd number of writes sent reset values to the core, and after an even number did nothing. A core reset alone had the mirror fault.
     - high
     - All registers are in the core domain. Each AHB access crosses by a four-phase handshake with ``ahb_hreadyout`` low until it is done, and a one-sided reset returns the handshake to idle without a transfer.
     - ``+test=resets``
   * - DR-5
     - ``hresetn`` through a two-flop synchronizer. An AHB write in the first cycle after its release met fabric flops still in reset, completed OKAY and was lost.
     - medium
     - ``hresetn`` is a synchronous reset with no synchronizer, because AHB-Lite releases it synchronously to ``hclk``, and its release is timed as an ``hclk`` input. Its assertion may come at any time, so the transfer registers take the data phase at one edge with a clock enable from flops alone, and the request rises at the next edge only while ``hresetn`` is still high (specification, Clocks, resets and modes).
     - ``+test=resets``
   * - DR-6
     - The single-port 64x256 had two writers in one cycle (a victim landing and an earlier miss's FILL beats), and a READ miss with a dirty victim needed 8 port cycles in the 4 that it holds the pipeline.
     - high
     - The victim is chosen and read when the miss is found, in the miss's own eDRAM slot. A FILL is written to the eDRAM from the line register in its own command slot, and its RDATA is sent from the same register, so FILL data never enters the buffer. The buffer port priority is part of the specification.
     - ``+test=fullrate``, and the pipeline model (see Bauska-LLC specification, Protocol models)
   * - DR-7
     - Lines with errors arriving while both correction slots of the first architecture were busy (three lines in a row in the base, one demand line while scrub held slot 1 in the final revision). A 553-bit codeword did not fit a 512-bit buffer slot, so its check bits were dropped and it could not be corrected.
     - high
     - The first fix discarded such a line and read it again, which SR-1 showed to be wrong. The base revision has one corrector and a correction queue with one entry for each landing slot. A line with errors waits in its slot, the corrector patches the result into it, and nothing is discarded. SR-6 gives the final revision's rule.
     - ``+test=errors``
   * - DR-8
     - The band under the 84 um tag row is at most about 23 um tall, about 4,000 um2 across the row. The encoder and syndrome trees alone are about 21,800 XOR2, which with the port and beat registers gives 67 to 100% local density against 48%.
     - high
     - The tags stand in a west and an east group, which leaves a full-height middle region for the trees' roots, the corrector and the scheduler. The south pins are placed by bit and the band holds the port registers and the trees' leaves. The floorplan is redrawn from the first synthesis's areas.
     - placement runs 2026-12-22-place-a to 2026-12-22-place-c, and the density and routing maps of the routed base in 2026-12-22-route-a and 2026-12-23-signoff-b (under runs/). On the fixed outline the density averages 41.2% over the free core with no 5 um bin over 100%, the global route has no overflow, the routed wire takes at most 60.4% of the tracks in any bin, and the detailed route converged to zero violations. The floorplan check in CI and on the final database.
   * - DR-9
     - Each read holds its landing slot from issue until its beats leave, so 8 read slots cap the rate once the eDRAM latency L grows past what they cover (at L = 15, one line every 2.5 cycles).
     - medium
     - The latency range of 4 to 10 cycles is part of the interface. A clean read frees its slot one edge after its beat 0 reaches the last return stage, so a slot is held for L + 6 cycles and 8 read slots give the full rate up to L = 10.
     - ``+test=workload +lat=10``, which prints ``line_cycles`` 2.000 (goal ``bench_line_cycles`` 2.0 in the whole runs of 2026-12-22-route-a and 2026-12-23-signoff-b), also after lines have been held in all eight read slots. A clean line of its READ streams over the read-to-response bound fails the run. The run's ``rd_rsp_cycles`` (goal ``bench_rd_rsp_cycles`` 6) is 4 on commit e5f6d12 (``signoff run --only lock,design,bench``, both revisions); it was 17 before the fourth and fifth changes to the response port (specification, RTL freeze). The bound over every run is met on the base and stays open on the final revision (``bauska-final:goals`` in signoff/pending).
   * - DR-10
     - Clean lines behind a line being corrected were parked during the correction and left about 32 cycles after their first beat, against the read-to-response bound of 6.
     - medium
     - A correction stalls only admission to the request pipeline. The syndrome unit, the scheduler and the clean response path keep running, and a clean line of another address may overtake a corrected one.
     - Every bench run measures every clean line against the read-to-response bound outside the interface's exceptions and prints ``rd_rsp_cycles``, the worst line (goal ``bench_max_rd_rsp_cycles`` 6 over all runs). ``+test=errors`` fails on a clean line over the bound behind a corrected one, and ``+test=read_response`` on a clean line behind a READ miss with a dirty victim and a corrected line at every eDRAM latency from 4 to 10. Its cases (a) to (i) and their variants fail the run on a clean line over the bound behind a WB whose victim is corrected, behind two or three such responses or a miss of the victim's line, behind a replay's wait, behind the lines that landed while ``rsp_ready`` was low, behind the WACK and RDATAs of a line whose first READ is being corrected (also with a MISS, a WACK or a MISS with a WB between), behind repeated corrections of one line, and behind a second RDATA of a line set aside during a short stall of ``rsp_ready``. ``+test=backpressure`` cases ``stall_mix`` and ``stall_random`` fail the run on a clean line over the bound behind the WACKs, MISSes and WBs of messages taken while ``rsp_ready`` was low (up to 23 cycles on commit 045e77e). They stay within it with the holds on ``req_ready``, the search, swap and chain of the response queue, the passing of a held RDATA that waits at the head, the hold of reads behind landed lines and, after a stall, behind five or more beats ahead of the next read's RDATA, and the hold of replays (specification, RTL freeze). ``+test=backpressure`` cases ``stall_hold``, ``stall_overtake`` and ``stall_stream`` fail the run on a clean line over the bound after a stall of ``rsp_ready`` (8, 12 to 21 and 14 to 19 cycles on commit 71e57fe, where the hold counted the beats behind a held RDATA too) and stay within it. ``+test=errors`` also fails when ``req_ready`` rises while a corrected line waits behind clean lines that passed it. Every run of both revisions is within the bound, the worst line at 6 cycles. A line counts as clean by what the array holds when it samples the read command, which the bench checks against the returned beats.
   * - DR-11
     - The port budgets left out the 28 ps setup uncertainty and the 47 ps allowed skew of the port registers, overstating what a port path has.
     - low
     - The budgets are given after uncertainty and after skew (see Bauska-LLC specification, Timing budgets).
     - the routed port paths in the whole run 2026-12-25-signoff-k, timed from the registers' mean arrival with the 28 ps uncertainty after the ECO stage: no port path misses setup or hold at any corner, and the 1,608 port registers stand within 30.5, 31.7 and 32.9 ps of the mean at SS, TT and FF. In the first whole run with these budgets (2026-12-23-signoff-b) one ring input, ``req_data[182]``, missed hold at FF by 3.1 ps, and one of 1,509 port registers (``tags.stage2_tag_entry[115]``, 47.3 ps) lay 0.4 ps outside the 47 ps skew; both were mended in the clock hooks.

Second pass
-----------

A second pass over the architecture, made with the fixes above in place and the final revision in view, found six more faults.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 38 10

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - SR-1
     - A line with errors found both correction slots of the first architecture busy and was discarded. Before it was read again, a later WRITE to the line reached the eDRAM, so the earlier READ returned the later data. For a dirty victim, the only copy of the line was lost.
     - high
     - A line with errors is never discarded. Its raw data stays in the landing slot reserved for it, its syndrome waits in a correction queue with one entry for each landing slot, and the one corrector patches the result into the slot.
     - ``+test=errors``
   * - SR-2
     - A WRITE that was accepted had no response, so the requester could not tell success from a RETRY still to come.
     - high
     - A WACK response is added and ``rsp_opcode`` widened to 3 bits. The requester keeps the data and the id until WACK or RETRY.
     - ``+test=basic``, ``+test=retry``
   * - SR-3
     - A FILL for a MISS sent before a core reset arrives after it, and could be installed against a new miss with the same id.
     - high
     - A FILL whose id and line address match no pending miss is dropped. The requester keeps such ids reserved across the reset until their FILL has been sent.
     - ``+test=resets``
   * - SR-4
     - ``rst_n`` falling asynchronously changed ``req_ready`` and ``rsp_valid`` inside the ring stop's setup window.
     - medium
     - The assertion is synchronized as well as the release. The two outputs drop at a ``clk`` edge, and the logic resets one edge later.
     - ``+test=resets``
   * - SR-5
     - An uncorrectable tag error had no defined outcome. It could return stale data, or write a dirty line back to the wrong address.
     - high
     - The damaged way is made invalid, never written back, and counted in TAG_UNCORRECTABLE. A READ with no other hit gets RDATA with ``rsp_err`` set, and a WRITE goes on as a miss and gets WACK with ``rsp_err`` set.
     - ``+test=retry``
   * - SR-6
     - Final revision. Scrub took a correction slot from demand, so demand-correction latency still depended on scrub.
     - medium
     - The scrub engine gets a line buffer of its own, and the demand corrector and its correction queue stay with demand. The first form of this fix dropped a scrub line that found the buffer busy and read it again, which FR-5 replaced, and FR-1 to FR-4 complete it.
     - ``+test=scrub_latency``

Final revision
--------------

The plan of the final revision's scrub engine was worked through in the same way before its RTL was written, and five faults were found. The fixes are in Bauska-LLC specification, Final revision, and in the Scrub, Line code and Registers sections of Bauska-LLC interface.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 38 10

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - FR-1
     - The scrub rewrite had no defined data source. With the engine enabled, scrub reads line X with two errors. The raw line lands in its slot and the corrected one sits in the scrub buffer, and the rewrite loads the line register from the slot, so the encoder makes the raw data a valid codeword. X keeps two wrong bits for good, and a later READ X returns them with ``rsp_err`` 0 and no count. Copying the scrub buffer into the slot instead adds users of the buffer port, and a line register load (priority 6) beats a patch start (priority 7), so a scrub line with errors 2 cycles ahead of an errored demand line delays it by about 2 cycles.
     - high
     - An engine-path scrub line only reserves its slot and never writes the buffer macro. The line register gets the scrub buffer flops as a second load source, so the buffer port keeps its users. Line error injection still applies to the rewrite.
     - ``+test=scrub_engine +lat=10`` (rewritten line read back), ``+test=scrub_latency`` (scrub lines at every offset that can occur, Bauska-LLC specification, Final revision, Tests)
   * - FR-2
     - The acceptance figure failed a correct design and passed a faulty one. READs D1 and D2 back to back at L = 10, two errors each: with scrub stopped D2's latency is about 104 cycles, and under continuous scrub a waiting scrub request takes D2's slot, D2 arrives 2 cycles later on the same corrector schedule and measures about 102. Equality for every line therefore fails with no fault, while a real 2-cycle delay of D2 (FR-1) measures 104 in both runs and passes. With one scrub request in flight, scrub issues about every L + 10 cycles (L + 60 with errors), not in every other slot, so random traffic rarely reaches the windows where they meet.
     - high
     - Errored demand lines of the idle and scrub runs are paired by order with identical errors. Equality is required only of isolated lines (queue empty, corrector idle, no other demand read in flight from 150 cycles before), and queued lines are checked against the corrector's schedule. ``bench_scrub_demand_delay_cycles`` is the largest difference over the isolated pairs, and the set-up places a scrub line with errors at every offset that can occur (Bauska-LLC specification, Final revision, Tests).
     - ``+test=scrub_latency``
   * - FR-3
     - A scrub line held its read slot through the whole correction, since a scrub slot was freed only when the line was clean or its rewrite done. At L = 10 the full rate needs all 8 read slots, an errored scrub line holds one about 50 cycles longer, and 7 slots give one line every 2.29 cycles, so READs queue, ``req_ready`` falls and an errored demand READ reaches its corrector late. Freeing the slot at capture alone is worse: a WRITE X during the correction then marks nothing and the stale rewrite overwrites it.
     - medium
     - The slot is freed at the edge after beat 0 reaches the last return stage, as for a clean line that goes straight out, since beat 1 needs only the return stages. The scrub buffer keeps the line index and a superseded mark, and every write index is compared with them as with a slot, from the scrub read's issue on.
     - ``+test=scrub_engine +lat=10`` (rewrite dropped after a newer write, with WRITEs during the correction after the slot is free, and the workload with scrub errors at L = 10). No array cycle of the workload is idle away from a scrub read or a rewrite, so no read slot is held through a correction. An engine rewrite held admission for three lookup slots and now holds one, so no array cycle is idle after a rewrite. The lookup slot after each scrub admission now takes a READ as well, and the array takes one line every 2.000 cycles (Bauska-LLC specification, Testbench, Final revision runs).
   * - FR-4
     - Two correctors fed counters that take one event a cycle. Demand line D has three errors in one 16-position block (2 extra cycles) and scrub line S one error 2 cycles later, so both results land in one cycle: CORRECTED_LINES rose by 1 instead of 2 and CORRECTED_BITS by 3 or 1 instead of 4, and with two uncorrectable lines LAST_UNCORRECTABLE was undefined. A READ X in the 60 cycles after an errored scrub read of X was also counted, while the plan said each line is counted once.
     - medium
     - The scrub engine keeps its result for the cycle in which a demand result is taken. Demand results are at least 47 cycles apart, so the counters still take one event a cycle, every event is counted and saturation is unchanged. LAST_UNCORRECTABLE ends with the scrub line, which is counted second. Every read counts on its own. This is simpler than counting two lines and eight bits a cycle and leaves the register file as it is.
     - ``+test=scrub_engine +lat=10`` (demand and scrub results in one cycle: 60 cases with the counters read after each, 8 of them with both results in one cycle by the specification's schedule, and a READ soon after a scrub read, which counts on its own). The same run checks that every scrub line is counted once.
   * - FR-5
     - The "scrub buffer busy" path could not be reached by its test and was under-defined. The walker learns "patched" at the engine result r and admits S2 by r + 3, S2's beat 0 arrives at r + 12 at the earliest, and S1's rewrite with a free line register issues by about r + 8, so two scrub lines with errors in a row never find the buffer busy. It is busy only while the line register is held, for example by a FILL whose RDATA waits with ``rsp_ready`` low. It was then open what the walker is told about a dropped line (it clears its busy flag only on a result), that the walk index has already moved on, and that a dropped revisit has already left the head of the table.
     - medium
     - A scrub request stays in flight until the scrub buffer is free again, so the buffer is never busy when a scrub line arrives and the drop-and-retry rule is gone.
     - ``+test=scrub_engine +lat=10`` (scrub buffer busy)

Clock structure without a trunk
-------------------------------

The clock tree was changed after the first whole runs: the root buffer under the ``clk`` pin drives the tree net itself, without the trunk to the south band that the plan had (Bauska-LLC specification, Clock tree, power grid and scan). The changed plan was worked through in the same way, with the figures of run 2026-12-23-cts-e at the tree and at global route, and five faults were found.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 38 10

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - CR-1
     - The chip was told to balance its four copies to 400 ps, while ``make targets`` only held the mean at most 400 ps and the tree reads 379.0 ps at global route. With the chip's registers clocked at 400 ps, every ring input loses 21 ps of its 375 ps, and every output 21 ps of hold at the chip's receiving register. The block's own sign-off cannot see this, because its budgets start from its own mean.
     - high
     - The target is one value with a tolerance for both revisions, now 355 ps within 20 ps at the slow corner (380 ps while the root drove a trunk, see the specification, Clocking), checked on both sides by ``make targets``, and the chip balances to the routed figure that the integration notes give. The typical and fast figures come with the views of the release run.
     - ``make targets`` (insertion_clk_slow) on each routed revision
   * - CR-2
     - The clock figures of the integration notes (384.2 ps and the early and late table) come from the signoff-b database, which still had the trunk. The tree without it is about 47 ps earlier, so a chip balanced to the published table would be off by tens of picoseconds.
     - medium
     - The notes now give the mean arrivals of the routed tree without a trunk from the views of each routed revision, the base's and the final's of run 2026-12-25-signoff-k (before that, the base's of run 2026-12-24-signoff-h).
     - ``make views`` on both revisions of run 2026-12-25-signoff-k
   * - CR-3
     - The SRAM clocks are meant to land 40 ps ahead of the mean, but land 43 to 77 ps ahead at global route, because the SRAM step runs before the port register passes (which move the mean by 8.6 ps), and the taps that it may use are now 87 to 184 um away, where the wire estimate is poor. ``tags[3]`` is clocked 77.4 ps ahead, and its ``ce_in`` was the last endpoint of global route repair (+0.15 ps).
     - medium
     - The SRAM step runs after the port gate passes, against the final mean, and aims each macro by measured rounds into a window of 40 ps within 10 ps. No tag macro has a tap within 50 um, so a relay beside a tap up to 200 um away drives the clock on through BUFx12 repeaters at most 60 um apart. This was first tried in run 2026-12-24-cts-f and taken back for 1.0 ps of setup at global route (``tags.tags[0]``'s address). The routed base of run 2026-12-24-signoff-i then showed what the single feeds cost: ``tags.tags[5]``'s 156 um feed took 31 ps more routed than estimated, the macro was clocked level with the registers at the fast corner, and 56 of its inputs missed hold by up to 20.4 ps, which cost the ECO stage 83 hold buffers and a route. The chains are now in the flow. On the placement of cfb6a11 (run 2026-12-25-sramclk-a) all eleven SRAMs land 35 to 49 ps ahead at the tree and 37 to 46 ps ahead at the fast corner after global route, which ends at +0.04 ps of setup (-2.95 ps with the single feeds) and adds 247 hold buffers instead of 378. On the detailed route of the base in run 2026-12-25-signoff-k, with the router's SPEF, the eleven SRAMs are 28 to 46 ps ahead of the register mean at the fast corner (``tags.tags[2]`` the least, ``tags.tags[7]`` the most) and 5 to 36 ps ahead at the slow corner, the route left hold at +0.33 ps with no miss at an SRAM, and sign-off passed hold at +5.6 ps after the ECO stage.
     - routed base of run 2026-12-25-signoff-k (sign-off hold, and the SRAM arrivals on its detailed route)
   * - CR-4
     - The documents use several references for the mean (the port registers' mean for the budgets, the register nearest the mean of all ``clk`` registers in the constraints, the block's own registers in the integration notes), which differ by about 3 ps at global route, and give the count of port registers five ways (1,476 to 1,509).
     - low
     - The mean over every ``clk`` register, which the constraints reach through the register nearest to it, is now the one reference (specification, Timing budgets). ``make targets`` measures the insertion target over it and no longer counts port registers, and the specification gives the count of registers on port paths once, from the clock hook on commit e5f6d12 (1,608). Figures of earlier runs keep the reference and count that they were taken with, which the text names.
     - ``make targets`` (insertion_clk_slow) on the routed base of run 2026-12-24-signoff-h
   * - CR-5
     - A clock gate's CLK pin arrives about 183 ps before its registers, so the enables of the gates, among them the eight copies of the registered zero flag, have about 600 ps of logic rather than the 785 ps that Timing budgets gives every core stage. No failing path has been shown.
     - low
     - Timing budgets now gives the gate enables their own budget of about 600 ps. Sign-off times every gate enable at both corners, so a miss would show there. The zero flag copies now stand beside their compare in the south band, so their paths to the gates are longer, and at global route they kept 1.5 ps with the placement estimate (run 2026-12-25-flag-a). Open: a gate enable fed from a ring input has less, since the input's budget of 375 ps starts at the registers' mean and the gate's clock comes about 225 ps before it, which leaves about 260 ps. In the base of run 2026-12-31-signoff-s the enable of response entry 1's gate, from ``rsp_ready`` through seven cells, missed setup at SS by 33.3 ps at sign-off after the ECO stage's incremental route, and it is the only miss of that layout.
     - sign-off timing (gate enable endpoints); fails in run 2026-12-31-signoff-s
