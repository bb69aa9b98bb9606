Bauska-LLC specification
========================

Bauska-LLC controls one 512 KB eDRAM slice of a 2 MB last-level cache, and the chip places it four times. It looks up whole-line requests from the ring stop in 8 ways of 1,024 sets, moves one line to or from the eDRAM in every array cycle of two core cycles, and stores each line as a BCH codeword strong enough that the eDRAM can be refreshed at long intervals. A scrub walker reads every line in the background and rewrites the lines that needed correcting. The block is built flat, as one level named ``bauska``, in the ASAP7 PDK with OpenROAD-flow-scripts and our own Tcl for the floorplan, power grid, clock tree and repair.

Behaviour at the ports and in the registers is specified in Bauska-LLC interface and is not repeated here. This document explains how the block is built and derives its sizes and budgets.

Two revisions come from one source tree. The base revision (A0) ships first and is what most of this document describes. The final revision (B0) adds a second corrector for scrub (see Final revision). One Verilog define, set only by the final revision's design configuration, selects it. Both revisions are built by the same scripts into the same outline, pin placement, macro placement and power grid, because the four placements on the chip must not change.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - contents
   * - request port
     - port and skid registers, in which both beats of a WRITE or FILL wait for admission
   * - tag pipeline
     - eight tag macros, SEC-DED check and correct, way compare, PLRU, read-modify-write of tags and PLRU with bypass
   * - miss queue
     - 16 entries, line-address compare on every lookup, id compare for FILLs, replay of waiting requests after a fill
   * - fill and writeback buffer
     - one 64x256 macro of 32 line slots, slot allocator, line register
   * - eDRAM scheduler
     - command choice (replay, demand, fill write, victim read, corrected rewrite, scrub), four-entry command queue, array phase, write path with the BCH encoder
   * - syndrome unit
     - per-beat partial syndromes, zero detect, replicated stall flags
   * - corrector
     - correction queue of 16 entries, one key-equation solver (inversionless Berlekamp-Massey), Chien search of ``CHIEN_POSITIONS`` positions a cycle, correction patch into the landing slot
   * - scrub
     - line walker, rate timer, weak-line table
   * - response port
     - response queue of 16 entries in decision order, set-aside lines in their read slots, output queue of three beats (the ``rsp_*`` register and a two-entry skid)
   * - AHB slave and registers
     - AHB-Lite slave (fabric domain) and its handshake into the core, register file, counters and error injection (core domain)

Request pipeline
----------------

The pipeline takes at most one message every two cycles, in step with ``edram_cmd_phase``, which matches the eDRAM port's rate of one line per array cycle. A 64-byte line every two cycles of 938 ps is 34 GB/s. The other cycle is kept for the write half of the read-modify-write that every tag and PLRU update needs, since the macros are single-port and have no write mask. A lookup that follows an update of the same word before the write has reached the macro takes the word from the update register.

A READ hit is captured in the input register at the edge at which it is taken. Its address enters the tag macros at the next edge, the tag words are registered beside the macros at the second, and SEC-DED, way compare and miss-queue compare are registered at the third. The command register is loaded at the fourth edge, and the eDRAM samples it one edge later, or two when the phase forces a wait. The request-to-command bound is therefore met with no cycle to spare. On the way back, beat 0's partial syndrome is registered as beat 1 is sampled, the full syndrome and its zero flag one edge later, and beat 0 enters the response register at the third edge and is taken by the ring stop at the fourth. The read-to-response bound therefore has two cycles of margin. Both bounds are given in Bauska-LLC interface, Latency and throughput.

A line with errors stops admission and nothing else. Messages already admitted reach their decisions, the scheduler still issues what they decided, lines in flight keep returning and clean ones keep leaving, so a clean line of another address can overtake a line being corrected. The zero flag must hold the pipeline in the cycle after it is registered, which means several hundred enables. We register it in eight copies, and each copy drives the enables of a few clock gates rather than the flop enables. Every copy reads 1 after reset and in every cycle that brings no new syndrome, so the admission logic uses it without qualifying it by the syndrome's valid. Synthesis would merge the eight equal registers into one, so they carry a keep attribute. Every pipeline register bank sits behind a clock gate (``ICGx1`` in a wrapper), which also gives the block its clock gating.

The stage-by-stage design of the pipeline is kept in its own file and included here.

.. include:: pipeline.rst

Memories and buffers
--------------------

All eleven macros are the kit's single-port fakerams, with one read or one write a cycle and no write mask.

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - organization
   * - tags
     - ``fakeram_256x128``
     - bank = set bits 9:8, two macros a bank (ways 0 to 3 and ways 4 to 7), word = set bits 7:0, four 31-bit entries a word
   * - PLRU
     - ``fakeram7_256x32``
     - word = set bits 7:0, four 7-bit tree-PLRU fields a word, field = set bits 9:8
   * - weak-line table
     - ``fakeram7_64x28``
     - 64 entries of line index, error count and revisit state
   * - fill and writeback buffer
     - ``fakeram7_64x256``
     - 32 line slots of two words

The 32 buffer slots are divided by use. Slots 0 to 15 belong to the 16 miss-queue entries and hold the data of a WRITE that waits behind a pending miss. Slots 16 to 23 are writeback slots for dirty victims, and slots 24 to 31 are read slots for demand and scrub reads. A FILL's data is never copied into the buffer. It is written to the eDRAM from the line register, and its RDATA is sent from the same register, which holds it until then. The slot table in Buffer slots gives when each slot is taken and given up.

Every eDRAM read reserves a landing slot when its command is registered, because the eDRAM cannot be stalled and its beats need somewhere to go. A demand or scrub read lands in a read slot and a dirty victim in its writeback slot. A clean line whose response is due goes straight to the response register without writing its slot.

Read slot sizing
~~~~~~~~~~~~~~~~

Take a read command registered at edge t. The eDRAM samples it at t + 1 and beat 0 is sampled at t + L + 1. Beat 0 reaches the last return stage at t + L + 3, and a clean line that goes straight out gives its slot up at the next edge, t + L + 4. The free slot is registered before the scheduler sees it, so the slot can be taken again at t + L + 6. A read slot is therefore held for L + 6 cycles, and at the full rate of one read every two cycles, (L + 6)/2 slots are in use, rounded up.

.. list-table::
   :header-rows: 1

   * - eDRAM latency L
     - slot held (cycles)
     - read slots in use
   * - 4
     - 10
     - 5
   * - 10
     - 16
     - 8
   * - 11
     - 17
     - 9

Eight read slots keep the full rate for every L from 4 to 10, the array's range (see Bauska-LLC interface, eDRAM port), with no cycle of latency to spare. The workload bench run (``+test=workload``) measures the rate at L = 10. When ``rsp_ready`` is low, lines stay in their slots longer, the response queue fills and admission stops (see Ordering and progress).

Ordering and progress
---------------------

The ordering rules are those of Bauska-LLC interface, Cache behaviour and Ordering. The order of a line is the order in which its requests pass the lookup stage, replays included, and the rules below keep it. The cases named in parentheses are the counterexamples of Protocol models that led to them.

Requests to one line are performed in order through the miss queue. Every lookup compares its line address with all 16 entries, and a request that joins its line's entries is replayed after the FILL's install, in order. A FILL is matched by both its id and its line address, and one that matches no entry is dropped. The id check is what makes a FILL for a MISS sent before a core reset harmless, because the requester keeps such ids reserved until their FILL has been sent.

Responses to one line must also leave in order, which the miss queue alone does not give. A READ's RDATA leaves at least L + 9 cycles after the READ is taken, while the WACK of a WRITE to the same line taken two cycles later is ready within a few cycles. Every message therefore reserves a place in the response queue (16 entries) when it is admitted, and its decision fills that place, so responses are queued in decision order, which is the order of the lookup. The head is sent when its data is at hand (see Responses). For example, READ A, WRITE A and READ B in consecutive slots give RDATA A, WACK A and RDATA B in that order, even though the WACK is ready long before the first RDATA (P1, P5).

Only responses whose data is not at hand leave this order. When the head is a demand RDATA whose line is being corrected, whose clean line the returns keep from the buffer port, or which waits for a set-aside RDATA of its own line, it is set aside in its slot and the head moves on, so lines of other addresses overtake it. A later response to the same line address waits until the set-aside line has left (P7). An RDATA that was set aside while it waited leaves only after every set-aside line that held it, so the responses to one line still leave in order.

A WB is queued in the same entry as the MISS or WACK of the request that caused it and leaves just ahead of it (P4), which also keeps it ahead of any later MISS for the victim's line. A WB is never set aside. When its victim is being corrected, the head waits for the patch. The WB waits only on the line of the request that caused it, so it may pass an older RDATA of its own line that is being corrected. This is harmless because both carry data read from the eDRAM in request order, and neither requester can see the other's effect.

A head that is no demand RDATA and waits (a WB whose victim is being corrected or waits for a pause in the returns, or a response held by a set-aside line of its own address) lets the entries behind it pass, one by one, as long as each is no WB and shares a line with neither the head's request nor its victim. No order of Bauska-LLC interface, Ordering is then at stake. An entry of another set always qualifies. An entry of the head's own set qualifies when its tag differs from the head's tag and its low 8 tag bits differ from those of the victim, which the WB slot holds, so it is no later MISS for the victim's line and the WB still leaves first. The victim compare is kept to 8 bits for area, and an entry whose tag differs from the victim's only above them waits, as every entry of the head's set did before. The first entry that is a WB or shares a line with the head's request or victim waits for the head.

The pipeline model checks the rule that this queue replaced, in which each landing slot held back the later responses of its line. The queue keeps every order that rule kept, since it sends in decision order and a set-aside line holds back only its own line, except for the WB that passes a corrected RDATA of its line and the entries of other lines that pass a waiting head. Neither case is in the model.

A corrected rewrite, from a demand read, a victim or scrub, is dropped if any write to its eDRAM line index was issued after its read. Every write command (WRITE, FILL or another rewrite) compares its index with all busy slots and marks the matching ones superseded. The mark is made one cycle after the write issues, which is soon enough because commands issue at most every other cycle. The rewrite encodes the patched line from its slot and is dropped instead if the slot is superseded. A corrected victim is rewritten as well, unless superseded, because its eDRAM line still holds the errors.

``req_ready`` never waits on a miss-queue entry or a fill slot, because only a FILL can free those and FILLs arrive on the request channel. It can wait on the line register and on read slots, which a WRITE or FILL needs for admission, but these free themselves as reads return and responses leave. What holds ``req_ready`` low is listed in Admission and req_ready. When ``rsp_ready`` stays low, the output queue fills first, then the response queue, then admission stops and ``req_ready`` falls as the port and skid registers fill, so every message that is taken has a place for its response. A READ or WRITE that cannot get the miss-queue entry, way or writeback slot it needs is answered with RETRY. A replay that finds no way is not offered for admission again until a FILL's install or a replay's decision can have freed one, so ``req_ready`` never waits on it either. A replay is never answered with RETRY, because the requests behind it have already been ordered after it (P2), and a replayed READ that misses again becomes the new pending miss. We rely on the ring stop draining responses without waiting on requests.

A line with errors is never discarded, since a later write may reach the eDRAM before a second read. Its 512 data bits stay in the landing slot reserved for it, and its syndrome waits in the correction queue. The check bits are not kept, because their errors are found from the syndrome and the rewrite encodes the corrected data afresh. The queue has one entry for each slot that a read can land in (the 8 read slots and the 8 writeback slots), so it cannot be full when a line arrives (P6). The base revision has one corrector. It serves the queue in arrival order and patches each result into the line's landing slot, and the response and the rewrite both read the corrected data from there. Admission stays stopped from the cycle after a nonzero zero flag is registered until the queue is empty, the corrector is idle and the last result is patched. The scheduler is not stopped, so a pending corrected rewrite always issues, and the deadlock in which the corrector waited for a rewrite that a stalled scheduler would not issue cannot arise (P3).

These rules are checked in the Murphi models (see Protocol models).

Line code and corrector
-----------------------

The code is defined in Bauska-LLC interface, Line code. Its properties follow from the generator.

Each of m1, m3, m5 and m7 has degree 10. The minimal polynomial of alpha^i is shorter only when i is a multiple of 33 or 341 (an element of GF(2^5) or GF(2^2)), and 1, 3, 5 and 7 are not. The four sets of conjugates are also disjoint, so g has degree 4 x 10 + 1 = 41, which is the number of check bits. The even powers alpha^2 to alpha^8 are conjugates of the odd ones, so g has alpha^1 to alpha^8 as consecutive roots and the BCH bound gives a distance of at least 9. The factor x + 1 makes every codeword even in weight, which raises the distance to at least 10 = 2 x 4 + 2, and that is what lets the decoder correct four errors and detect five. The full-length code has 1,023 positions, and shortening it to 553 drops 470 data positions that are always zero. The two beats have 560 columns, so 7 columns are spare.

Encoder and syndrome
~~~~~~~~~~~~~~~~~~~~

The encoder works on the whole line in the line register, one XOR tree per check bit, in the cycle after the register is loaded, and its check bits are registered. The syndrome is 41 bits, namely S1, S3, S5 and S7 of 10 bits each and the overall parity. It is linear, so it is computed as a partial result from beat 0 that is XORed with beat 1's.

The two beats share one tree for their 256 data columns. The tree is built for beat 1's positions, and beat 0's data bits sit 256 positions lower, so beat 0's sum is multiplied by the constant alpha^(-256j) for S_j on its way to the partial register. Beat 1's sum, which feeds the zero flag, then goes through a plain tree with nothing after it. The check columns (21 in beat 0, 20 in beat 1) have a small tree of their own. Sharing roughly halves the syndrome logic. A syndrome bit of one beat is a tree of about 140 inputs, eight XOR levels or about 240 ps at the slow corner, which leaves room in its stage for the wire along the south edge and, in beat 0's path, for the constant multiplier.

Correction
~~~~~~~~~~

The base revision has one corrector, ``bch_corrector``. It takes one syndrome at a time from the head of the correction queue, while the line's data waits in its landing slot. The solver finds the error locator by inversionless Berlekamp-Massey. Only S1, S3, S5 and S7 are stored, because for a binary code S2 = S1^2, S4 = S1^4 and S6 = S3^2, and a locator of degree four never needs S8. The Chien search then tests ``CHIEN_POSITIONS`` (P) of the 553 positions a cycle. The result gives the number of wrong bits and up to four positions in ascending order, which are patched into the slot (see Read return and correction).

Counting the edge at which the corrector accepts a syndrome as edge 0, its result is valid at edge 10 + ceil(553/P). A block of P positions that holds more than one root costs one more cycle for each extra root, so a line can take at most 3 cycles longer. The corrector's ready is a registered "not busy", and it accepts the next syndrome in the cycle after its result is taken.

.. list-table::
   :header-rows: 1

   * - P
     - Chien cycles
     - result edge
   * - 16
     - 35
     - 45
   * - 32
     - 18
     - 28
   * - 64
     - 9
     - 19

Because every codeword has even weight, the overall parity tells whether the number of errors is odd or even. A line is uncorrectable when the number of roots found in positions 0 to 552 differs from the locator's degree, or when the parity of the degree differs from the overall parity bit. The search keeps at most four roots, so a degree above four always fails the first test and needs no test of its own. An uncorrectable result has a count of 0 and no valid position. A syndrome of all zeros gives a count of 0 and is correctable, although the queue never holds one. What the ports and counters show for each outcome is given in Bauska-LLC interface, Line code.

P is the sizing parameter, and the range 16 to 64 is accepted. Each position is four constant multipliers in GF(2^10), a five-term sum and a zero detect, and measures about 100 cells (see Codec size), so the range spans about 1,700 to 6,100 cells. Below 16, demand correction would be slower than the final revision's 16-position scrub engine. Above 64 the fixed 10 cycles dominate, so doubling P again saves at most 4 cycles, and at 64 each locator bit already fans out to about 300 multiplier inputs. The base sets ``CHIEN_POSITIONS`` to 16, the end of the range nearest 48,000 placed instances, so a corrected line takes 10 + ceil(553/16) = 45 cycles in the corrector (see Sizing record).

Codec size
~~~~~~~~~~

The codec modules were synthesized alone to generic cells. These counts are not placed instances, which the Sizing record gives for the whole block.

.. list-table::
   :header-rows: 1

   * - module
     - cells
   * - ``bch_encoder``
     - 5,889
   * - ``syndrome_unit``
     - 3,579
   * - ``gf_multiply``
     - 227
   * - ``bch_solver``
     - 2,444
   * - ``chien_search``, P = 16
     - 1,728
   * - ``chien_search``, P = 32
     - 3,317
   * - ``chien_search``, P = 64
     - 6,102

The syndrome unit holds 92 flops and the solver 213. The encoder and syndrome unit together come to about 9,500 cells and 1,540 um2 once mapped to ASAP7 cells. The first estimate, 41 x 256 + 41 x 276 two-input XORs, assumed no sharing at all.

Tags
----

Each tag entry holds 25 bits (tag and state) protected by 6 check bits. A Hamming code over 25 bits needs 5 check bits, since 2^5 is at least 25 + 5 + 1, and an overall parity bit adds double-error detection. The entry is laid out as follows, and the check matrix is the table in Tags and PLRU.

.. list-table::
   :header-rows: 1

   * - entry bits
     - contents
   * - 21:0
     - tag
   * - 24:22
     - state
   * - 29:25
     - Hamming check bits c0 to c4
   * - 30
     - overall parity of bits 29:0

Four entries use 124 of the 128 bits of a word, and bits 127:124 are written as 0. An invalid entry is all zeros, which is a codeword. A lookup reads one word from each of the bank's two macros, which gives the eight ways of the set.

SEC-DED and the way compare are registered in one stage. A single error is corrected in that stage and the entry is written back in the next free cycle. A double error, or a syndrome of 31 with odd parity, removes the way from the compare, and the same write-back makes it invalid, so its data is never written back to the wrong address. The outcome for the request is given in Bauska-LLC interface, Tags. Each wrong entry is counted once, and when one lookup finds several, the counter pulses are spread one a cycle.

Tag error injection applies to the entry that a decision writes: the way given to a READ or WRITE miss, the way installed by a FILL, or the way of a WRITE hit, which always writes its entry as dirty, even when it was dirty already. A READ hit writes no entry and leaves the injection armed.

After a core reset the init walk writes zero words into all eight tag macros and the PLRU macro in parallel, one word a cycle, in cycles 0 to 255 of the walk. Cycles 256 to 319 are idle, because the walk keeps the length of 320 cycles given in Bauska-LLC interface, Clocks and resets, and the weak-line table needs no cycles of its own. It empties itself on reset by clearing its pointers, which is enough because no entry is ever read before it has been written.

Scrub
-----

Scrub puts one request into the request pipeline every ``SCRUB_RATE`` cycles and takes a pipeline slot for it, so ``req_ready`` falls for that slot. The request goes through the tag pipeline to learn the way's state. An invalid or fill-pending line is skipped, and a valid line is read and checked as a demand read is, without a response. A line with errors goes through the correction queue and the corrector like a demand line and stops admission in the same way. Only one scrub request is in flight at a time, from its admission until the walker learns its outcome (skipped, clean or patched), so the results of two scrub requests never meet. Lines with two or more errors enter the weak-line table, whose entries take every 16th scrub slot. In the base revision the one corrector therefore serves demand and scrub in arrival order. The final revision separates them.

The rate timer is loaded with the interval each time the walker issues a request and counts down to zero, rather than comparing a free-running count with ``SCRUB_RATE``, to keep the compare out of its loop. A new rate therefore applies from the next request, and setting ``CONTROL.scrub_enable`` issues the first request at once. A request waits for its pipeline slot and is never withdrawn, even if scrub is disabled meanwhile.

Weak-line table
~~~~~~~~~~~~~~~

The weak-line table is a FIFO in the 64x28 macro. An entry holds the line index (13 bits), the error count of its last read (3 bits) and a revisit count (4 bits). The oldest entry is read ahead into a head register, from which the walker takes it for a revisit. A new entry is staged for a cycle and wins the macro's single port over the head read.

A revisit takes the oldest entry out. If the line still has two or more wrong bits, uncorrectable included, the entry goes back in at the tail with its revisit count raised by 1 (it stops at 15), so the table is visited in rotation. Otherwise the entry is removed, and so is the entry of a revisited line that turns out to be invalid or fill-pending. Only one revisit is out at a time. The 16th slot walks instead when a revisit is still out or the oldest entry is not yet in the head register, which is so only when that entry was entered in one of the two slots before.

An entry out on revisit keeps its place, so a new weak line is entered only when the table has room for it as well. Returning entries always find their place. New lines are not searched for in the table, so a line can be entered twice, for example when the walk reaches it again while its entry waits.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - domain
   * - core
     - ``clk``
     - everything except the AHB slave
   * - fabric
     - ``hclk``
     - AHB-Lite slave, asynchronous to ``clk``

The two modes are functional (``scan_en`` 0, ``test_mode`` 0) and shift (both 1). Setup is signed off at SS (0.63 V, 100 C), hold at SS and FF, and power and IR drop at TT. Uncertainty is 3% of each period for setup and 8 ps for hold. OCV is 5% on cells and nets and 10% on the SRAMs, whose Liberty is typical only, so every figure that rests on SRAM timing is an estimate.

The core reset goes through a two-flop synchronizer wrapper, outside the scan chains, for both its assertion and its release. The synchronizer's output clears the ``req_ready`` and ``rsp_valid`` output registers at the next edge, and a register after it drives the synchronous reset of the control flops one edge later. The outputs therefore drop at a clock edge and never inside the ring stop's setup window, and no beat is taken by logic in reset. The registered core reset is copied near each group of control flops to keep its fan-out within one stage. In ``test_mode`` the synchronizer's output is held inactive. We use synchronous resets because no ASAP7 scan flop has an asynchronous reset.

``hresetn`` is a synchronous reset of the fabric flops with no synchronizer, because AHB-Lite releases it synchronously to ``hclk``, and its release is timed as an ``hclk`` input. AHB-Lite lets it fall at any time, so its assertion is a crossing, and it reaches only the slave's phase and response flops, a flag that marks a captured access, and the request flop. The transfer registers follow the access while the handshake is idle, and the flag is set at the edge at which they take the data phase, but only with ``hresetn`` high there. The flag closes their clock gate, whose enable comes from flops alone, and the request rises at the next edge only if ``hresetn`` is still high. A request therefore never carries data that the bus drove while ``hresetn`` was low, and the request and its transfer registers cannot disagree, whichever way the flops resolve an assertion inside their capture window. This costs one ``hclk`` cycle in every access. The sign-off configuration gives this reason for the assertion.

All registers, configuration included, live in the core domain, and the AHB slave reaches them through a handshake (see AHB slave and registers). Every path between the two clocks ends at a synchronizer or carries a bus that is held stable while it crosses. Each is timed with a maximum delay of one ``clk`` period, without clock latency, which keeps the held data well ahead of its synchronized request, and has no hold check. No setup check between the clocks is removed.

The synchronizer stages are kit flops instantiated by name, ``sync_stage0`` and ``sync_stage1`` in ``sync_bit`` and ``reset_sync_stage0`` and ``reset_sync_stage1`` in ``reset_sync``. The scan script must leave these instances out of the chains.

AHB slave and registers
-----------------------

The AHB slave forwards every good access to the core register file by a four-phase handshake. The request and acknowledge levels cross by two-flop synchronizers. The address, write flag and write data are held in ``hclk`` flops while the request is up, and the read data and error flag in ``clk`` flops while the acknowledge is up. The core takes a copy of the access when the synchronized request rises, decodes it in the next cycle and performs it in the cycle after. An access takes about 9 ``hclk`` cycles.

Some accesses are answered by the fabric side alone, with the two-cycle ERROR and no crossing. These are a bad size or alignment, and any access while the synchronized ``core_ready`` is 0. ``core_ready`` is a core flop that is 0 from the first cycle of a core reset to the end of the init walk. If a core reset falls in mid-access, ``core_ready`` falls, and the fabric side drops its request and answers ERROR.

A fabric reset idles the AHB side at once. ``ahb_hreadyout`` is high and ``ahb_hresp`` OKAY from the first ``hclk`` edge that samples ``hresetn`` low, and ``ahb_hrdata`` has no reset. A request that is already up still finishes its handshake, and its result is thrown away. The next access waits in its data phase until the handshake is idle. Clearing the request at once would let a late acknowledge of the old access complete the next one with stale data.

The counters and the injection register follow these rules where events meet in one cycle.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - counted event in the cycle of a write that clears the counter
     - counted after the clear, so the counter holds that event alone
   * - uncorrectable line
     - CORRECTED_BITS unchanged, since it adds only with a corrected line
   * - write to INJECT in the cycle of an injection done
     - the write wins, because it arms the next line or tag written
   * - write to INJECT_LINEn just before a line is written
     - the write path's mask of codeword positions is loaded in the cycle after the register, or one cycle later if a write's beat 0 goes out in that cycle, so both beats of a line take one mask, old or new (the access completes several cycles later)
   * - LAST_UNCORRECTABLE
     - cleared only by a core reset

Floorplan
---------

Area
~~~~

We estimate the mean instance at 0.155 um2. It sits between the two-input XORs of the codec trees (XOR2x1 is 0.17 um2) and the small gates and inverters that make up most of the rest, with scan flops (``SDFHx1``, 0.36 um2) a minority. The first synthesis replaces it with a measured figure.

.. list-table::
   :header-rows: 1

   * - macro
     - outline (um)
     - count
     - area (um2)
   * - ``fakeram_256x128``
     - 16.72 x 84.00
     - 8
     - 11,235.8
   * - ``fakeram7_256x32``
     - 8.36 x 42.00
     - 1
     - 351.1
   * - ``fakeram7_64x28``
     - 14.63 x 6.00
     - 1
     - 87.8
   * - ``fakeram7_64x256``
     - 33.25 x 46.80
     - 1
     - 1,556.1
   * - total
     -
     - 11
     - 13,231

Utilization is standard-cell area, tap cells included and fill and decap excluded, divided by the core area less the macro outlines. The base's 48,000 instances come to about 7,440 um2, which we round to 7,500. At 48% this needs 15,600 um2 of cell rows, so the core is 13,231 + 15,600, about 28,900 um2. At 2.5:1 with the long side south, that is about 270 x 107 um. The final revision's 8% more logic (about 8,100 um2) in the same rows gives 52%. The outline is fixed from the measured base area at RTL freeze (see Sizing record). The routed base had 10,444 um2 of cells with taps, so at 48% the core less the macros is 21,758 um2 and the core 34,989 um2. At 2.5:1 that is 295.866 x 118.26 um (5,479 sites by 438 rows), and the die adds 2.16 um all round, 300.186 x 122.58 um. The final revision's 8% more logic then comes to about 52%. The final revision came out at 12.7% more cell area than the base, and at 55.2% of that core at global route it passed the floorplan check's limit of 55%. The rows now reach to 1.08 um from every edge of the same die, so the core is 298.026 x 120.42 um (5,519 sites by 446 rows, 35,888 um2, 22,657 um2 less the macros). The pins and the M9 straps keep their places, because they are spread over the first core's width, and the tag macros follow the core's edges 1.08 um further out.

The targets that sign-off does not measure are judged by our own checks. The floorplan check takes utilization within 3 points of 48% on the routed database (in ``make signoff``), and within 3 points of 45.3% on the placed database in CI, because the clock tree, hold repair and the later repairs grow the cell area by about 6% after placement (6.2% to global route in run 2026-12-23-grt-e, and 6.0% to the routed final of the release run, reproduced in run 2026-12-25-final-area-a), and ``make targets`` (on the routed database) takes the placed instance count within 5% of the requirements' 48,000 (52,000 for the final revision), at most 32% of the cells in SLVT, and an outline between 2.3:1 and 2.7:1 with the long side south, as well as the insertion delay of the clock tree (see Clock tree, power grid and scan). Both revisions miss the placed instance count (see Sizing record).

Macros
~~~~~~

The tag macros are 84 um tall, which leaves at most about 23 um below them. That band cannot also hold the codec trees, so the tags stand along the north edge in two groups, banks 0 and 1 at the west and banks 2 and 3 with the PLRU macro at the east. The fakerams have their pins on the west edge in R0. In each bank the ways 4 to 7 macro is placed to the west in MY and the ways 0 to 3 macro to the east in R0, so their pins face each other across one channel, which holds the bank's read registers and SEC-DED logic. The two groups take 142 um of macro width and about 40 um of pin channels, so the region between them is about 87 um wide.

That full-height middle region holds the roots of the codec trees, the corrector, the eDRAM scheduler and the miss queue. The 64x256 buffer and the weak-line table sit at its top corners, 48 um of its width, with the AHB slave between them under its north pins. The band under the tag macros holds the south port registers and the leaves of the trees. Only the narrow tag results (way, hit and state), the request address and the buffer's data cross the height of the block. The final revision's scrub engine was to go next to the corrector, in room kept from the first floorplan, but at the final's 54.5% that room is spread over the whole block and is not a place. Left to itself, the placer puts the scrub engine's solver and search in the south-west corner, the demand corrector beside it and up bank 0's pin channel, the correction queue in the south-east corner and the scrub buffer with the line data in the middle region (runs 2026-12-23-final-place-a and 2026-12-23-final-place-b). Both correctors meet the rest of the block through narrow buses, 41 syndrome bits in and about 45 result bits out, so a fence could hold them almost anywhere. The placer's fences are exclusive, though, and may not be filled beyond the placement density of 0.56, so the queue and both correctors need about 3,700 um2 that no other cell may use, and every such area in this floorplan holds something that needs its place. In the middle region a fence pushes out the line data, and in the south band it takes the rows of the syndrome trees' leaves and the buffers of the west columns' port data. At global route the best fence (the queue and both correctors without their result registers, in the south band from the west edge to x 137.6 um and above the 22 rows at the pins) missed setup by 48.4 ps with 389.5 ps in total and 2,564 more cells, against 52.5 ps and 161.0 ps without it. The final is therefore placed without a fence. The flow's corrector region script builds that fence only for ``make place VARIANT=final CORRECTOR_REGION=1``, and the base's placement does not change either way. At global route the final's setup repair aims 5 ps above zero, and the base's at zero. The hold repair, legalization and incremental route that follow it took back up to 1.7 ps and left the final just under zero without that margin, and with it the final ends at +3.9 ps (run 2026-12-24-final-grt-a). The flow's repair at global route mends slew first and timing after, and the setup and hold repair and the incremental routes that follow can bring slews back: run 2026-12-25-signoff-j ended its global route with 20 pins over the 320 ps limit (up to 351 ps, 27 loads of one BUFx3 over 144 um), which the detailed route kept and which made the ECO stage place and route again. A last ``repair_design`` with the same 20% slew margin therefore runs on the final global route where a pin is still over a limit, and the nets that it changes are routed again. It runs only then, since it buffers every net inside the margin without regard to timing: with no pin over a limit it mended 3 nets with 5 buffers on the base and left timing unchanged (run 2026-12-25-slew-a), but on the final revision it put two BUFx16f wire buffers on a tag macro's address net and took setup from +3.54 ps to -24.97 ps (run 2026-12-25-signoff-k).

Pins
~~~~

All south pins stand in the eDRAM's column order, and no pin is on the east or west edge. The count follows from the port list (see Bauska-LLC interface, Ports).

.. list-table::
   :header-rows: 1

   * - group
     - pins
   * - ``req_*``
     - 309
   * - ``rsp_*``
     - 311
   * - ``edram_*``
     - 577
   * - south edge
     - 1,197

Each of the 280 columns has its write and read pins side by side, and ``req_data[i]`` and ``rsp_data[i]`` stand beside the column of data bit i of a beat. That places 1,072 pins by bit, with column 0 at the west end. The other 125 pins (the opcodes, ids, addresses and handshakes of both ports) gather at the middle of the edge, between column groups 3 and 4.

The pins are on M5, whose track pitch is 48 nm. Spread evenly over the 295.9 um width of the core they stand 0.247 um apart on average, and each is moved to its nearest track, so neighbours are 5 or 6 tracks apart (0.240 or 0.288 um). A data column then takes four pins, about 0.96 um, and a check or spare column two, about 0.48 um. We let no two pins stand closer than four tracks, so the core must be at least 1,197 x 0.192 = 230 um wide, which the fixed outline is.

The north edge holds the clocks, resets, AHB and scan pins, 124 in all, with ``clk`` at the middle and the fabric's pins to its east. They are few, so their spacing sets no limit.

Clock tree, power grid and scan
-------------------------------

``clk`` enters at the middle of the north edge. A BUFx24 root buffer stands just under the pin, below the fill and writeback buffer macro, and drives the tree net itself. The tree is built with LVT BUFx12 only, on wire estimated as M5, which is the layer the tree is routed on (19 ohm/um against the platform's default of 51). The tree builder puts its first buffer at the centre of its sinks, about 10 um east of the root, wherever the driver of the net stands. Up to run 2026-12-23-cts-d the root drove a trunk straight down to a second BUFx24 in the middle of the south band, so the clock ran 51 um down and the same way back up, and the band buffer with that wire cost 47 ps at the slow corner. The port registers are the tree's skew-critical sinks and are held within the port register skew (see Timing budgets) of the mean arrival. Note that there are 1,479 of them and not 1,196, because the request data and address pins each feed two registers (the message and skid registers). ``hclk`` has its own small tree beside the AHB slave.

The tree builder clusters sinks by distance only on nets of several hundred sinks. On the smaller gates it divides the registers by count, up to 15 to a leaf, and places each leaf buffer at a branch point of its own topology, so a leaf can spread over 150 um or stand 45 um away from a tight group of flops. On the tree of run 2026-12-23-grt-c the worst register clock pin saw 101.7 ps at the typical corner with placement parasitics (``corrections.patch_slot``), against the 60 ps that sign-off allows. Before any balancing, every clock net with a register clock pin over 40 ps at the slow corner therefore has its registers cut in halves across the longer side until no part spans more than 30 um (half-perimeter), and each part gets a copy of the leaf buffer at its centre. Buffers and gates on the same net stay where they are, because the tree builder balanced the branch nets above the leaves. When those were cut as well, the registers under ``port.skid_clock`` spread over 81 ps instead of 18 ps.

Both settings come from the placement estimate against a routed tree. In run 2026-12-23-signoff-b the routed typical slew at a register clock pin was 0.68 to 1.22 times its estimate at the slow corner after the tree (415 pins over 30 ps), so 40 ps at the slow corner stays under 49 ps routed, 11 ps inside the limit. On the tree of run 2026-12-23-grt-c every BUFx12 leaf whose registers and driver span at most 30 um reached at most 27.5 ps at the slow corner, and leaves of 40 to 70 um reached 42 to 77 ps, so a part of 30 um stays well under the threshold.

The tree builder balances the clock gates against the ungated registers by its own estimate of each gate's subtree and misses by up to 110 ps. After it, each gate whose registers arrive more than 12 ps from the target (the mean of all ``clk`` registers less 10 ps) is moved to the ungated tree net, within 50 um, whose arrival brings it nearest to the target, and the ungated registers are moved as one group. Gates are never hung on a branch net of the ungated registers' own tree, that is, on a net that drives tree buffers with only registers below them. That tree is seven buffers deep. In the first trial of run 2026-12-23-cts-e ten gates and three SRAM buffers (one of them on 166 um of wire) were hung on its branches after the ungated group had been balanced, and their load took all 1,206 ungated registers from 380 ps to 435 ps, 61 ps after the mean. Synthesis maps every gate to ``ICGx1``, which is resized before the tree to ``ICGx5`` (12 sinks or more) or ``ICGx2``.

The SRAMs' clock pins are taken off the net before the tree, so that the tree builder does not give them a tree of their own, and each gets a BUFx12 beside its pin afterwards, which lands 40 ps within 10 ps ahead of the registers' mean arrival at the slow corner. The fakeram inputs need 50 ps of hold, while their read data is registered beside the macro with time to spare, so an early SRAM clock saves several hold buffers on each input. Hold repair may use the HB delay cells. No tag macro has an ungated tree buffer within 50 um of its clock pin, so the clock comes from a tap up to 200 um away through a relay beside the tap's driver (a BUFx12, or a BUFx4 for about 12 ps more) and BUFx12 repeaters at most 60 um apart, below the macro row and up the pin channel where a straight path would cross a macro. A chain's delay is mostly in its cells, which follow the corner as the register tree does. Up to run 2026-12-24-signoff-i each SRAM buffer hung on its tap through one wire of up to 185 um, whose delay is mostly RC and the same at every corner: routed, ``tags.tags[5]``'s 156 um feed took 31 ps more than its global route estimate, and the macro was clocked level with the registers at the fast corner, 56 of its inputs missing hold by up to 20.4 ps before the ECO stage. The step runs after the port gate passes and aims each macro by measured rounds (run 2026-12-25-sramclk-a: all eleven 35 to 49 ps ahead at the tree, and 37 to 46 ps ahead at the fast corner after global route).

The port registers are balanced last, on the final shape of the tree, because every step before moves them. Sign-off holds each register on a port path within 5% of the period (46.9 ps) of the mean arrival of all ``clk`` registers, at every corner, and it counts the first and last flop of each scan chain as well. The clock hook finds them from the timing paths of every port that is not a clock, 1,608 registers on commit e5f6d12. In run 2026-12-23-signoff-b a port register's offset from the mean moved by -14.5 to +11.6 ps (standard deviation 4.1 ps) from the estimate after the tree to the extracted routed database. The flow therefore aims to hold them within 30 ps at the slow corner, about 15 ps inside the limit. The gates whose registers are mostly port registers move first. Each is hung, straight or through a BUFx12 beside it, on the ungated tree net that brings the middle of its port registers' span nearest to the mean. A port register still more than 30 ps off then moves alone within its own gate's tree, to a leaf whose buffer is within 20 um, or to a BUFx12 of its own on a net whose driver is within 30 um. Leaves that the moved gates and SRAM buffers have slowed are cut once more before this step, so that it sees the final tree.

An input register whose clock arrives after the mean loses hold, because the minimum input delay is 0 and its path from the pin is short. For example, ``req_data[182]`` into ``port.message_high[182]`` missed hold by 3.1 ps at the fast corner in run 2026-12-23-signoff-b, and on the tree of run 2026-12-23-grt-c its bank (``port.message_high``) arrived 8 to 27 ps after the mean at the slow corner. Balanced, the bank arrives 6 to 25 ps before the mean, and the path keeps 35 ps of hold slack at the fast corner after the tree, against 19 ps before.

We hold the mean arrival over every ``clk`` register to 355 ps within 20 ps at the slow corner. The chip balances its four slices to the routed figure that doc/integration.rst gives, so the check is two-sided: a tree that comes out early costs the chip's inputs and outputs as much as one that comes out late. The 5% derate on a 400 ps clock path is 20 ps, which the chip's own skew budget can carry, and the tolerance is set to that. ``make targets`` measures it on the routed database with its extracted parasitics. On the routed base of run 2026-12-24-signoff-h it read 346.1 ps, which is also sign-off's own mean there.

The target was 380 ps while the root still drove a trunk. Without it the tree is about 47 ps earlier, and the routed extraction reads it faster than the global route estimate, so the first routed tree without the trunk came to 352.5 ps against 379.0 ps at global route (runs 2026-12-24-signoff-e and 2026-12-23-cts-e). Both of those figures were means over the port registers alone (1,574 in run signoff-e), which ``make targets`` measured until commit e5f6d12. The other figures here are over every ``clk`` register, and at the tree of run 2026-12-24-signoff-h the two means were 359.3 ps over the 1,582 port registers and 362.7 ps over all 10,265. After the tree both revisions now read the same figure, 364.0 ps for the final (run 2026-12-24-final-grt-b) against 366.7 ps for the base in run signoff-e, so one target serves both. We did not add delay to the tree to reach the old figure, because every picosecond of clock path also carries the 5% derate. The chip is given the new figure, and doc/integration.rst gives the routed arrivals it balances to.

A path from the pin to a port register passes 8 to 10 cells, and at the slow corner a BUFx12 with its wire costs about 38 ps (25 to 65 ps for nine in ten of them), so the depth of the tree sets the figure. The table gives the mean of each stage over the 1,476 port registers of run 2026-12-23-cts-e at the slow corner, with placement parasitics.

.. list-table::
   :header-rows: 1

   * - stage
     - cells on a path
     - mean delay
   * - ``clk`` pin to the root (BUFx4 driver, 50 um of wire over the buffer macro)
     -
     - 25.4 ps
   * - root buffer (BUFx24)
     - 1
     - 35.0 ps
   * - tree above the clock gates
     - 2.6
     - 92.1 ps
   * - delay buffers of the tree builder's balancing
     - 0.8
     - 29.8 ps
   * - clock gate (ICGx5 or ICGx2)
     - 1.0
     - 33.4 ps
   * - tree below the clock gates
     - 3.0
     - 133.4 ps
   * - port and leaf buffers of the clock hook, wire into the register
     - 0.4
     - 15.9 ps
   * - total
     - 8.8
     - 365.1 ps

The tree builder pads every branch to its slowest gated branch, here the 45 registers of ``corrections.head_gate``, which are spread over 208 um of the south band and arrive at 371 ps without padding. Its delay buffers add 62 ps to the mean of all registers before the clock hook moves any gate. From the tree to global route the mean rose by 14 ps in run 2026-12-23-cts-e, and by the same in run 2026-12-23-cts-d, so the tree is held about 20 ps under the target to leave room for that and for extraction.

The tree stays LVT. If more room is needed, SLVT buffers are the next step. The Liberty gives BUFx12 in SLVT 31.4 ps against 37.2 ps in LVT at the slow corner (20 ps input slew, 23 fF), 16% faster, or about 45 ps on a path. The 1,438 clock buffers and 104 gates would take the SLVT share from 8.6% to about 10.8% of the cells, well inside the 32% limit, at the cost of their higher leakage.

The figures of the tree after these steps are kept in runs/ (2026-12-23-cts-e). At placement parasitics the worst register clock pin sees 32.4 ps at the typical corner, the port registers stay within 25.9 ps of the mean at the slow corner, and their mean arrival is 365.1 ps there. At global route these are 42.8 ps, 28.3 ps and 379.0 ps. The routed figure of ``make targets`` decides the target. The hook of run cts-d, which still had the trunk, was routed in run 2026-12-23-signoff-d: sign-off found 41.0 ps of clock pin slew at the typical corner and 29.4 ps of port register skew at the slow corner (44.6 ps and 36.3 ps at global route), and ``make targets`` 403.3 ps of mean arrival.

Signals use M1 to M7. The grid is the cell rails on M1 and M2 and a mesh of M9 (vertical) and M8 (horizontal) straps, with no straps on M3 to M7 so that the routing layers stay whole. The M9 straps are 0.8 um wide with a VDD and a VSS strap in every 5.4 um, and they are the block's supply pins along their whole length. Via stacks join them to the rails and to the macros' M4 supply bars. The static IR drop is held to 2.5% of the supply on each rail (17.5 mV at 0.70 V). The block is flat, so the whole 2.5% belongs to its one level, from the M9 straps down to the rails. Sign-off adds 1.0 mW for each 256x128 macro and 0.5 mW for each other macro to the macro's own Liberty power at the workload, and in run 2026-12-23-signoff-b that came to 3.5 mW for each small macro and 4.0 mW for each tag macro (42.6 mW of the 59.5 mW in all).

A rail stack has two cuts a layer, because a stack as wide as the strap left 0.72 um landings on M3 to M7 at every rail. Those took about a quarter of the vertical tracks on M3, M5 and M7 and broke the 0.64 um width limit of M7 (4,239 markers in run 2026-12-22-route-a). A rail draws only microamperes, so two cuts add no drop worth counting. A macro stack has four cuts a layer on V4 and V6 to V8, which is as wide as the 0.48 um limit of M5 allows, and one cut on V5, because the kit's M5 to M6 rule gives a 0.096 um bar no more.

Every fakeram has its supply pins as horizontal M4 bars across the whole macro, 0.096 um wide and alternating VDD and VSS every 0.384 um. The solver feeds each bar at its middle, so the drop at a macro is the bar from its middle to the nearest M9 straps of its net, the stacks there, and the M9 straps. An M8 strap lies along the bars, and a stack cannot pass it, so a VDD and VSS pair of M8 straps takes the stacks of about 3.8 um of bars. The M8 straps therefore run over the tag macros only, at a 10.8 um pitch. A tag macro has 110 VDD bars under three VDD straps, and the M8 straps leave about two thirds of those 330 crossings with a stack. The 5.7 mA of a tag macro then spreads over about 210 stacks (27 uA each), and the drop stays near 1 mV. The small macros draw almost as much from far fewer bars, so they get no M8 and every bar keeps a stack under every M9 strap of its net.

The weak-line table (``fakeram7_64x28``, 14.63 x 6.0 um) is the worst case. Its eight VDD bars meet VDD straps 2.9 um and 2.5 um from their middle. With the old M8 pair over it, only three of the bars had stacks, and it dropped 28.4 mV (4.06%). The table below works the new grid through at 3.5 mW, which is 5.0 mA or 0.625 mA a bar.

.. list-table::
   :header-rows: 1

   * - term
     - resistance a bar
     - drop
   * - M4 bar, 2.9 um and 2.5 um at 5.07 ohm/um in parallel
     - 6.8 ohm
     - 4.3 mV
   * - two stacks, each 2.95 + 11.8 + 2.05 + 2.05 + 1.58 ohm (V4 to V8)
     - 10.2 ohm
     - 6.4 mV
   * - M9 straps, fed along their length
     - 0
     - 0
   * - total
     - 17.0 ohm
     - 10.7 mV (1.5%)

The same sum sets the largest M9 pitch that the table could take. With two straps of its net at p/2 on either side of the middle, the bar adds 5.07 p / 4 ohm to the 10.2 ohm of the stacks, and 17.5 mV at 0.625 mA allows 28 ohm, so p must stay under 14 um. The 5.4 um pitch is set by the short rows between macros, which must lie under both nets, and it leaves the table 6.8 mV of margin. At the average cell current a rail fed every 5.4 um and its stacks lose about 0.2 mV, and only the densest clusters of cells reach 2 mV.

The figures below come from the flow's own PSM solver on the placed database, with the kit's resistances and the instance powers of run 2026-12-23-signoff-b. On the old grid it gives exactly that run's 4.06% (VDD) and 3.03% (VSS), and on the new one 1.51% and 1.11%. At the PLRU macro's west edge a VDD strap only grazes the bars, and pdngen leaves out those 55 stacks (PDN-0195). The sign-off check needs a routed database, so the new grid has not yet been measured by it.

.. list-table::
   :header-rows: 1

   * - worst drop
     - old grid VDD
     - old grid VSS
     - new grid VDD
     - new grid VSS
   * - weak-line table (64x28)
     - 28.4 mV
     - 21.2 mV
     - 10.6 mV
     - 7.8 mV
   * - PLRU (256x32)
     - 2.3 mV
     - 3.3 mV
     - 2.4 mV
     - 2.1 mV
   * - buffer (64x256)
     - 1.5 mV
     - 1.8 mV
     - 0.9 mV
     - 1.1 mV
   * - tag macros
     - 1.2 mV
     - 1.4 mV
     - 1.1 mV
     - 1.4 mV
   * - cells
     - 2.1 mV
     - 1.5 mV
     - 1.6 mV
     - 1.4 mV

SLVT cells are at most 32% of all cells.

Scan has 16 chains stitched by placement. Chains 0 to 14 hold the core flops and chain 15 the fabric flops, so no chain mixes clocks. Our own odb script swaps each flop for its scan twin (``SDFHx1``, which inverts) and stitches the chains, since the flow's ``scan_replace`` fails on ASAP7. The clock gates' test enable is ``scan_en``.

The chains are ordered by leaf clock first and by placement second. A leaf cluster is the set of flops on one clock gate's output or on the ungated clock net (99 clusters on ``clk`` and 4 on ``hclk``). The clusters follow each other from west to east by their mean x, and inside a cluster the flops are taken in columns about two flop pitches wide, down one column and up the next. The 15 core chains are equal cuts of that list. Neighbours in one cluster share their clock, so a shift path has a whole clock-to-output delay against its hold check, and only the steps from one cluster to the next and the chain ends can need a hold buffer. When the chains were cut by placement alone, 3,824 of the 5,076 hold buffers of the routed base stood on scan inputs.

``scan_en`` drives 9,513 SE pins and 101 clock gate TE pins through a tree that the placement hook builds after global placement. The sinks are split by halving the longer side of their bounding box until a group has at most 32 of them, and an RVT BUFx6f is placed at the centre of each group. The Liberty of BUFx6f at SS gives an output slew of 116 ps at 46 fF and 227 ps at 92 fF, about 2.4 ps a femtofarad. An SE pin is 1.0 fF and the group's wire adds about 0.5 fF a sink (0.17 fF/um), so 32 sinks and about 10 fF of stem come to some 58 fF and 145 ps. That is under half of the 320 ps limit, which leaves room for the gap between the flow's estimate and extraction and for a slow input edge. Above the leaves each buffer drives four, because there the wire sets the slew. At 32 ohm/um and 0.17 fF/um a net of length L has about 2.8 L² fs of wire delay (L in um) (28 ps at 100 um, 250 ps at 300 um), and a fanout of four keeps each upper net within about 100 um. The tree has 301 leaves and 404 buffers in six levels under the port buffer. Its nets and buffers are marked dont_touch, so later repair leaves the tree as built.

ECO on the routed database
--------------------------

The last stage of the flow, ``make eco``, repairs what the routed database still misses (slew and capacitance, setup at the slow corner and hold at the fast corner) without placing or routing the block again. It starts from ``6_final.odb`` and times it with the SPEF that the finish stage extracted with OpenRCX and the platform's rules. The kit has one set of rules, so the one SPEF serves both corners, and it is the extraction that sign-off makes too: on the database of run 2026-12-23-signoff-b the two files differ only in their date line. The stage therefore needs no sign-off run before it, and it stays ahead of the one sign-off run of ``make signoff``.

The stage first swaps cells to SLVT, which needs no new placement or route, because every LVT and RVT cell of the kit has an SLVT twin of the same layout. Each round takes every cell on a path with less than 5 ps of setup slack and the driver of every pin over its slew limit, leaves out clock buffers and gates (a faster one would move every register below it), registers except slew drivers, and any cell whose outputs have less than 15 ps of hold slack, swaps the rest and reads the SPEF again. The SPEF is read again because ``replace_cell`` drops the parasitics of the nets on the cell, and the timing that follows reads setup up to a nanosecond wrong. Each round sees the worst path of each endpoint only, so a few more cells come up once the last round's swaps have sped that path up. Rounds stop when no cell is left to swap, after 30 at most. On the routed base of run 2026-12-24-signoff-h, 25 rounds (236 cells) took setup from -32.5 to +6.0 ps (run 2026-12-24-eco-a). Hold misses then get the same kind of swap the other way: each round gives every data cell on a path with negative hold slack at the fast corner (registers, clock cells and the cells just swapped to SLVT left out) its RVT twin where the setup slack through its outputs is 25 ps or more. An SLVT cell that a path needed can be twice as fast as its RVT twin, so a swap that leaves less than the 5 ps setup margin through the cell is taken back, and a round that adds a slew or capacitance miss is taken back whole. On the routed base of run 2026-12-24-signoff-i this took 18 cells to RVT and hold from -20.40 to -18.82 ps (59 to 53 endpoints) with setup unchanged at +5.87 ps (run 2026-12-25-holdswap-a); the rest of those misses sat on cells that were RVT already. If setup, hold and the electrical limits are then met, the route is kept as it is and the stage goes straight to its results.

Otherwise the stage removes the fill and decap cells and locks every placed cell. The resizer must time a net that it changes with some wire. The kit has no wire load model, so the stage sets the placement estimate first and reads the SPEF again over it. A changed net then gets its Steiner wire, and every other net keeps its extracted values. Without this, the repair of run 2026-12-24-signoff-h timed its new buffers with no wire, and their route gave back all 15 ps that it had gained and left six slews over the limit. With the incremental global router open it runs ``repair_design`` with a 5% slew margin (the nets that it leaves alone carry sign-off's own extracted slew), then ``repair_timing`` for setup and for hold, each with 5 ps to spare. Only the new and resized cells are legalized, and every net on them loses its wire. The detailed router reads the other nets as routed and routes only the nets without a wire. Fill is placed again, the new route is extracted, and the swap rounds run once more on it, since a routed net can still come out longer than its estimate and a swap needs no route. That extraction runs on a written copy of the database in a session of its own, and the stage's results are written before its last extraction, because ``extract_parasitics`` drops the router's patches from the database in memory. Run 2026-12-24-signoff-i wrote its results after an extraction and failed routing, DRC and LVS for it. The stage then writes ``7_eco.odb``, ``.def``, ``.v``, ``.sdc`` and a new ``.spef``, and merges ``7_eco.gds`` from the DEF as the finish stage does. Sign-off reads the database and the GDS of this stage. Its inputs, the routed database among them, are stamped like those of the other stages.

Note that the router's first three passes visit every tile of the die even when only a few hundred nets are open. Each such pass takes about 27 GB, as a pass of the full route does, so the stage needs the memory of a full detailed route. Without the route it needs about 23 GB, most of it for the two corners' parasitics (run 2026-12-24-eco-a).

Timing budgets
--------------

A core stage has 938 ps less 28 ps of setup uncertainty, 910 ps. The 5% derate takes about 43 ps of a full-length path, and a flop's clock-to-output and setup take about 80 ps, which leaves about 785 ps of logic, roughly 26 XOR2 levels at the slow corner. A stage that starts at a macro loses the SRAM's clock-to-output of 218 ps typical, 240 ps with the 10% derate, so the read registers stand in the pin channels and nothing else is placed in that stage.

A clock gate's enable is captured at the gate's own CLK pin, which the tree reaches about 183 ps before the registers behind the gate. An enable path therefore has about 600 ps of logic rather than 785 ps, and the paths from the eight copies of the zero flag are among them. A ring input that feeds a gate enable has less still: its 375 ps budget counts from the registers' mean, so about 260 ps remain, and ``rsp_ready`` reaches the clock gates of the response entries this way (it missed by 33.3 ps after the ECO stage of run 2026-12-31-signoff-s). Sign-off times every gate enable at both corners, so a miss shows there.

Port delays are measured from the mean clock arrival over every ``clk`` register, which the constraints reach at each corner through the register nearest to it. This mean is the one reference of the block's clock figures: the port budgets, the port register window, the insertion target and the integration notes all count from it. The port registers may arrive up to 47 ps (5% of the period) from the mean, and port paths must absorb that too.

.. list-table::
   :header-rows: 1

   * - path
     - external delay
     - after uncertainty
     - after skew
   * - ring stop to input register
     - 375 ps
     - 535 ps
     - 488 ps
   * - output register to ring stop
     - 375 ps
     - 535 ps
     - 488 ps
   * - eDRAM read data to input register
     - 470 ps
     - 440 ps
     - 393 ps
   * - output register to eDRAM command and write data
     - 420 ps
     - 490 ps
     - 443 ps
   * - AHB in and out (``hclk``, 75 ps uncertainty)
     - 1.1 ns
     - 1.325 ns
     -

The same skew matters for hold. With a minimum input delay of 0, a port register clocked 47 ps late needs at least 47 ps plus the 8 ps uncertainty and its hold time on the path from its pin. Hold repair will add one or two delay cells to most of the about 580 south inputs, up to 1,200 instances or 2.5% of the count, which the placed counts in Sizing record do not yet include.

Coding rules
------------

The RTL uses no variable part-select on the left of an assignment, that is, no select whose position depends on a signal. Yosys writes such a select as one with a negative base, which Verilator then simulates wrongly, so a simulation of the synthesized netlist would disagree with the RTL. Where a field at a variable place must be written, as the 7-bit PLRU field of a set in its 32-bit word, each field is written through its own constant slice, chosen by a compare of the field number. Selects indexed by a loop variable or a parameter are constant after elaboration and are allowed, as are variable selects on the right of an assignment.

Protocol models
---------------

The Murphi models of the protocol and the pipeline, with what they check and what they leave out, are kept in their own file and included here.

.. include:: models.rst

Sizing record
-------------

``CHIEN_POSITIONS`` is chosen by comparing the placed instance count of the base with the planned 48,000. The counts below are placed standard cells from the runs named (for the routed rows, sign-off's ``placed_cells``).

.. list-table::
   :header-rows: 1

   * - ``CHIEN_POSITIONS``
     - run and commit
     - placed instances
   * - 32
     - 2026-12-22-place-b, 421d344, at placement
     - 64,479
   * - 16
     - 2026-12-22-place-c, 216b214, after placement repair
     - 61,869
   * - 16
     - 2026-12-22-route-a, ee212f8, routed (clock tree and hold repair in)
     - 71,883
   * - 16
     - 2026-12-23-signoff-b, 7fe4c3a, routed on the fixed outline, frozen RTL
     - 68,604
   * - 16
     - 2026-12-23-signoff-c, 6f5bc0b, routed, with the registered injection mask and the scan chains ordered by clock
     - 69,697
   * - 16
     - 2026-12-23-signoff-d, c30fce0, routed, with the split clock leaves and the scan input buffers
     - 70,239
   * - 16
     - 2026-12-24-signoff-e, 13af177, routed, with the response port changes and the clock root without a trunk (the ECO stage adds no cell)
     - 69,805

The two rows differ in more than P, because the control logic changed between them. The Chien search alone costs about 100 cells a position (see Codec size), so halving P saves about 1,600 cells, and even P = 16, the smallest accepted, leaves the base far from 48,000. We therefore set P to 16, the nearest value, and record that the target cannot be reached through P. The base is about 29% over its planned size at placement (61,869 against 48,000). The routed base has 71,883 cells and 10,444 um2 of standard-cell area with taps, 52.5% of the core less the macros, because the clock tree added about 1,000 cells and hold repair about 5,000. The first whole pass ran on a die of 292.356 x 119.340 um. At the routed area a 48% base needs about 21,760 um2 of rows, a core of about 35,000 um2, and the outline is fixed from that at RTL freeze (see Area and RTL freeze).

The largest blocks are the control blocks rather than the codec. The counts below are generic cells from a synthesis with the hierarchy kept, rounded to the hundred, and do not include the submodules listed separately. The whole block came to about 57,500 generic cells in that synthesis.

.. list-table::
   :header-rows: 1

   * - block
     - generic cells
   * - ``response_port``
     - 10,200
   * - ``tag_pipeline``, with its SEC-DED encoders and syndrome trees
     - 8,600
   * - ``bch_encoder``
     - 5,800
   * - ``miss_queue``
     - 5,300
   * - ``line_buffer``
     - 4,000
   * - ``syndrome_unit``
     - 3,500
   * - ``return_slots``
     - 2,700
   * - ``write_path``, without the encoder and the injection mask
     - 2,600
   * - ``flip_mask`` (line error injection)
     - 2,500
   * - ``bch_solver``
     - 2,400
   * - ``correction_queue``
     - 2,400
   * - ``chien_search``, P = 16
     - 1,800

The core is therefore sized from the measured area rather than from the planned count (see Area).

The routed base of run 2026-12-24-signoff-e (commit 13af177, the ECO stage of commit c9fef83) is counted below by ``make size-table``, which sorts the routed DEF's instances by the names that each tool gives its cells and counts the units in a second synthesis of the same RTL that keeps the hierarchy. Fill and decap cells are left out. Of its 69,805 placed cells, 58,533 come from synthesis, and the rest are the clock tree, the hold, port and repair buffers and the scan enable tree.

.. list-table::
   :header-rows: 1

   * - origin
     - instances
   * - synthesized logic
     - 58,533
   * - tap and end cap cells
     - 4,901
   * - clock tree
     - 2,233
   * - scan enable tree and chain ends
     - 471
   * - hold buffers
     - 2,241
   * - port buffers
     - 1,223
   * - slew, capacitance and setup repair
     - 5,104
   * - macros
     - 11
   * - placed cells (sign-off's ``placed_cells``: no taps, end caps or macros)
     - 69,805

.. list-table::
   :header-rows: 1

   * - unit
     - synthesized cells
     - flops and clock gates
   * - ``responses``
     - 14,177
     - 2,251
   * - ``writer``
     - 12,778
     - 1,423
   * - ``corrections``
     - 9,434
     - 1,268
   * - ``tags``
     - 8,420
     - 1,154
   * - ``returns``
     - 5,601
     - 1,165
   * - ``misses``
     - 5,154
     - 959
   * - ``slots``
     - 3,033
     - 903
   * - ``scheduler``
     - 2,228
     - 304
   * - ``buffer``
     - 1,979
     - 45
   * - ``port``
     - 1,935
     - 603
   * - ``registers``
     - 1,302
     - 399
   * - top level, ``walker`` and ``core_reset``
     - 1,385
     - 160
   * - all units (the flat netlist has 64,070)
     - 67,426
     - 10,634

The targets are the requirements' 48,000 placed instances for the base and 52,000 for the final revision (see Area for the check), and the design misses both. In the release run 2026-12-25-signoff-l (commit f11ac9b) the routed base has 69,812 placed cells and the final 79,425, 45.4% and 52.7% over, because the control logic, about 10,400 flops of the scan design and the clock, hold, port and repair buffers were not in the estimate, and ``CHIEN_POSITIONS`` is already at its floor of 16. The design is neither padded nor cut to meet the figures.

The final revision's utilization was 54.7% routed in run 2026-12-27-signoff-n, against the 52% that the plan gets from 8% more logic. In a synthesis that keeps the hierarchy, the scrub engine's solver and search come to 7.0% of the base's logic, near that 8%, and the scrub buffer and the rewrite path add 5.3 points. A scrub solver with one multiplier would save about 200 um2 (0.5 to 0.9 points, run 2026-12-25-final-area-a), but it would move the scrub engine's result from 45 to 84 cycles after the capture (see Final revision, Scrub engine path), so it is not part of this revision. At 52% the final could add about 610 um2 at synthesis, and the scrub buffer, the rewrite path and the 16-position search alone take 675 um2 in the hierarchical synthesis, so this content cannot reach 52%. With the holds on ``req_ready`` (commit 714c1e8) the flow's synthesis of the final came out 94 um2 larger than for the commit before them, although a flat synthesis of that change alone gives +0.5 um2, and global route reached 55.1% of the free core (run 2026-12-27-signoff-o). With most of the response port changes after them it reached 55.2% (run 2026-12-27-final-grt-a), 0.2 points over the floorplan check's limit of 55%. The core therefore now reaches to 1.08 um from every edge of the same die, 899 um2 more (see Floorplan). With the rows extended at the north and south alone the final came to 54.2% at global route (run 2026-12-27-core-a), and to 54.9% with the response port repairs for cases (g) to (i) (run 2026-12-27-core-b), where the tree stage left twice the hold buffers. With the east and west edges as well it came to 54.2% and the base to 48.6% (run 2026-12-27-core-c).

RTL freeze
----------

The RTL is frozen at the commit that fixes the outline. The first whole pass (run 2026-12-22-route-a) called for two last changes, each to a path that its sign-off report showed:

* the tag pipeline registers each side's SEC-DED syndromes beside its trees and ORs them at stage 3, since the single stage-2 register in the east pulled the west trees across the block (setup -108.1 ps, and the worst slew of the block, 839.5 ps on that wire);
* the response port decodes the source of a new beat in eight groups of 32 bits, since one decode steered the 256-bit multiplexer along the whole south edge (setup -82.9 ps);
* the ``edram_cmd_phase`` port register drives only its pin, and a kept copy drives the block's logic, since the shared register was placed among its loads and clocked 82.7 ps after the mean of the port registers (the one port register over the skew limit).

All three keep every port's behaviour and latency. They add 48 syndrome flops, 8 select flops and one phase flop, about 20 um2, to the 10,444 um2 of cells with taps that the routed base of that run measured, and the outline is drawn for that area (see Area). After the freeze, an RTL change needs a reason from a report, the review or a failing test, and is recorded here with it. The routed base of the frozen RTL (run 2026-12-23-signoff-b) has 10,147 um2 of cells with taps, 46.6% of the core less the macros, so the final revision's 8% more logic is expected at about 50%.

The whole run of the frozen base (run 2026-12-23-signoff-b) missed setup at SS by 59.3 ps on 103 endpoints and called for two changes after the freeze:

* the write path keeps the line injection mask in a register of 553 bits, one for each codeword position, decoded from ``INJECT_LINE0`` to ``INJECT_LINE3`` only in the cycle after one of them is written, since the decode of the four positions ran in the write beat's own cycle and missed setup by 59.3 ps on 79 endpoints (``registers.registers.inject_lines`` to ``writer.edram_wr_data``). A position above 552 now flips nothing, as Bauska-LLC interface, Registers states, where the old decode wrapped it onto a data column;
* the write path selects the beat through eight kept copies of its beat register, one for each group of 35 columns, since synthesis had merged the register with the return slots' equal register of the write issue, so one flop steered all 280 columns through a buffer tree that ran up to 45 um north of the band (setup -11.5 ps, ``slots.issued_write`` to ``writer.edram_wr_data``).

Both keep every latency of the interface. The mask and the copies add 560 flops, and the decode of all 553 positions costs about 2,700 generic cells more than the old decode of one beat's 280 columns. The registered zero flag (setup -22.6 ps, ``returns.port_data`` to ``returns.syndromes.zero_flag``) keeps its cycle. Registering each side's partial syndrome first would delay the flag, and with it the landing decision and the release of a clean read slot, by one cycle, so a read slot would be held for L + 7 cycles, and eight slots no longer keep one line every two cycles at L = 10 (see Read slot sizing). That path, the tag write data (``tags.update_data``, -16.0 ps) and the corrector's input register (``corrections.head_syndrome``, -14.5 ps) are left to placement and repair. The placer had put seven of the eight copies about 40 um north of the compare's last gate, beside the clock gates that they stall. The placement hook therefore moves every copy onto that gate after global placement, so the compare's result reaches the copies at once and their outputs get the next cycle to reach the gates. At global route the paths into the copies went from -48.7 to -0.4 ps with the placement estimate, and the paths out of them kept 1.5 ps (run 2026-12-25-flag-a). A fence around the copies and the compare made the global placer diverge.

Thirteen changes to the response port followed the freeze. None changes a port's timing except to bring a response earlier, none changes a rule of Bauska-LLC interface, and none changes the outline.

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - The head's registered slot state, and that of the entry behind it, are taken with the current cycle's return applied.
     - A clean READ hit behind a READ miss with a dirty victim and a READ hit with wrong bits left its first beat 7 cycles after its beat 0, at every eDRAM latency from 4 to 10 with ``rsp_ready`` high. The errored line's state was registered as waiting for one cycle too long, so it was set aside a cycle late, and the clean line lost the late stage and waited for buffer read-out while the response channel was idle for four cycles. It now leaves after 5 cycles (see Responses in the pipeline description).
   * - The entry behind the head of the response queue is held in its own register, loaded on every pop and on a push to a queue of one.
     - Run 2026-12-23-signoff-b missed setup by 24.4 ps from ``responses.queue_head[1]`` to ``responses.following_valid``. The path went through the buffer tree of the read pointer (about 340 ps), the 16-way queue multiplexer, and the compare of the line address against the eight read slots. The compare now starts from flops. The register adds 52 flops.
   * - A second late stage in the response port keeps each beat of a clean line that landed for one more cycle, as a new registered source of the data multiplexer.
     - Two READ misses with dirty victims in one stream of reads leave the channel two beats behind the returns. The first clean READ after them had passed the late stage when its turn came and waited for a buffer read-out, which the landing beats of the lines behind it blocked, so it left after 9 or 10 cycles with 3 or 4 idle channel edges in its window, and each later line 2 cycles later (up to 25 cycles in our own stream runs). These lines now leave after 6 cycles at every eDRAM latency from 4 to 10. The stage adds 264 flops (yosys on the response port alone: 2,029 to 2,293).
   * - After a one-beat response, the next head is served at once also when that response was itself served from the registers of the entry behind, and the same holds after a line is set aside. Those registers take the demand read after the head's when the head is RDATA of a demand read.
     - The idle cycle after two MISS responses in a row, or after a line set aside, pushed a clean line past the second late stage behind two dirty-victim misses with a plain miss or an errored line among them (9 and 10 cycles).
   * - A clean or patched head RDATA that has passed both late stages is set aside in its slot while the returns or a patch hold the buffer port and the output queue could take it. Set-aside lines are sent when their slot holds a clean line as well as a patched one.
     - Three READ misses with dirty victims in one stream put the channel three beats behind the returns. The first clean line after them waited for a read-out that the landing beats of the lines behind it kept from the port, and the channel stayed idle while every later line waited behind it (14 to 16 cycles in ``+test=read_response`` at every eDRAM latency). The same wait followed a period of ``rsp_ready`` low, when the lines that had landed meanwhile held the head (16 and 17 cycles in ``+test=workload``). The later lines now leave from the late stages (6 and 4 cycles). No flop is added.
   * - An RDATA held by a set-aside RDATA of its own line address is set aside as well, one at a time, with a mask of the set-aside lines it waits for.
     - A READ of a line with wrong bits followed by more READs of the same line held the head until the correction was done, and a clean READ of another line among them left 61 cycles after its beat 0 in ``+test=errors`` (now 4). The held slot, its mask and two held flags add 14 flops.
   * - A head that is no demand RDATA and waits (a WB whose victim is being corrected or has passed the late stages while the returns hold the buffer port, or a response held by a set-aside line) lets the entries behind it pass while they are no WB and lie in another set. A skip count keeps the places of the entries that passed until the head leaves.
     - The head waited for the patch of a corrected victim, so clean lines behind it left up to 98 cycles after their beat 0 in ``+test=backpressure``, and 63 in the corrected-victim case that ``+test=read_response`` now holds (now 4). The passing flag and the skip count add 5 flops, and the beat header takes the kind, id and line of the passing entry through one more multiplexer.
   * - The second word of a read-out and a one-beat response may wait in the insert schedule while the output queue is full, and the buffer macro is not read meanwhile. A read-out then needs room for its first word only.
     - After ``rsp_ready`` had been low, the backlog in the buffer drained at five beats in seven cycles, because a read-out waited until the whole message before it had entered the queue, and a MISS or WACK waited for the second word of its WB. Clean lines that arrived behind the backlog found idle edges in their windows (35 and 36 cycles in ``+test=backpressure``). Read-outs now follow each other every two cycles, and the one-beat response follows its WB at once. No flop is added.
   * - The miss-queue entry of a FILL's RDATA is kept in one register instead of in every place of the response queue.
     - The line register holds one FILL until its RDATA has left, so only one such entry can wait. The change removes 68 flops, which pays for the changes above, since the placed base had no area left under its utilization target (see below).
   * - A demand RDATA of another set behind a MISS or WACK whose WB beats have just been scheduled passes in the idle cycle after them, and is set aside there if its line has landed or is being corrected. In the cycle after an entry passes, the head may act.
     - In ``+test=fullrate`` a line set aside just after a one-beat response took a cycle of its own with no beat, so the clean line behind it found an idle edge among the six after its beat 0 and lost the exception of six older beats (23 cycles, and 17 for a second line). Both now leave within the bound, and no line of the run is over it (see Responses in the pipeline description). No flop is added.
   * - A clean or patched head that waits for the buffer port is set aside when the output queue will have room for two beats once one more beat has left, and not only when it has that room at once. A head whose line can still leave from the second late stage keeps its place.
     - In ``+test=random +seed=1`` the backlog that ``rsp_ready`` low had left in the buffer kept the output queue short of room for two beats while the head waited for a pause in the returns, so the clean line behind it passed both late stages and left 9 cycles after its beat 0, with two idle edges in its window. It now leaves from the second late stage after 6 cycles. No flop is added.
   * - Each of the eight data groups of the output multiplexer decodes its source from its own kept copies of the passing flag and of the valid flag of ``beat_next``, as it already did for the flag that says whether the following response is served.
     - The two changes above load both flags with more of the choice of the cycle's action. Placed with two threads, the worst setup path of the base became ``responses.beat_next[49]`` (the valid flag) to ``responses.rsp_data`` at +1.9 ps, with 17 endpoints below +30 ps, where the RTL before them had +12.4 ps at ``corrections.head_syndrome`` and nothing of the output queue below +30 ps. With the copies the worst path is +31.9 ps. The copies add 16 flops, and synthesis merges the passing flag itself into one of its copies, so the port has 15 more.
   * - An entry of the waiting head's own set passes it as well when its line is neither the head's line nor the victim's line. The low 8 bits of its tag are compared with those of the WB slot's line, beside the full compare with the head's tag that was already there, and an entry that matches them waits.
     - A clean READ hit of another way of the same set as a READ miss whose dirty victim is being corrected waited for the patch. It left 60 cycles after its beat 0 in ``+test=read_response`` at every eDRAM latency from 4 to 10 (58 with a hit of another set between them), and the clean lines of other sets behind it waited with it. It now leaves after 4 cycles. No flop is added.

A third attempt at the read-to-response bound was built and is not in the design. It set aside a clean line held behind the buffer port, an RDATA waiting for its own line and the WB of a victim being corrected with the MISS or WACK that follows it, and gave the output queue a fourth entry. It brought the workload run's worst clean line from 17 to 4 cycles and the worst over all runs from 98 to 30, but it added 666 flops and about 6,600 placed cells, mostly compares of the head's and the following entry's lines with every slot. The base then filled 49.8% of the free core at placement against the floorplan target of 42.8% within 3 points, and 52.9% at global route, which leaves the final revision near 59% in the locked outline (run 2026-12-23-grt-e). The bound therefore stayed open at 17 and 98 cycles, and the five changes of the table from the set-aside of a clean or patched head to the register of the FILL's miss-queue entry are the smaller form that followed.

These five changes take the response port from 2,293 to 2,239 flops and from 10,759 to 10,820 generic cells (yosys on the response port alone), and add two gates to the buffer port. Their compares are the eight read-slot compares of the head and of the entry behind it, which were already there, and one set compare of those two entries. The placed base before them filled 9,955 um2 of cells with taps, 45.75% of the free core, against the floorplan check's limit of 45.78% (42.8% within 3 points), so it had about 6 um2 to spare. With the changes the placed base has 9,919 um2, 45.6% of the free core, and 65,109 placed instances against 65,411 before (both placed with three threads, and the floorplan check passes).

The worst clean line of each base run against the read-to-response bound, before and after these changes (``FIGURE rd_rsp_cycles``):

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - ``+test=basic``
     - 6
     - 6
   * - ``+test=workload +lat=10`` (``bench_rd_rsp_cycles``)
     - 17
     - 4
   * - ``+test=fullrate``
     - 19
     - 23
   * - ``+test=backpressure``
     - 98
     - 51
   * - ``+test=retry``
     - 4
     - 4
   * - ``+test=errors``
     - 61
     - 4
   * - ``+test=scrub``
     - 4
     - 4
   * - ``+test=resets``
     - 5
     - 5
   * - ``+test=read_response``
     - 16
     - 6
   * - ``+test=random +seed=1``
     - 5
     - 9

The next three changes, up to the data groups' own copies of the flags, take the response port alone from 2,239 to 2,254 flops and from 10,820 to 11,074 generic cells (yosys). The synthesized base has 64,427 cells and 21,771 um2 against 64,081 cells and 21,755 um2 before them. Placed with two threads, the base fills 9,942 um2 of cells with taps, 45.7% of the free core, with 70,313 placed instances, against 45.6% and 70,010 for the RTL before them placed the same way, so the floorplan check passes with about 20 um2 to spare. The worst clean line of each base run before and after them (``FIGURE rd_rsp_cycles``), with the number of lines over the bound:

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
     - lines over, before and after
   * - ``+test=basic``
     - 6
     - 6
     - 0, 0
   * - ``+test=workload +lat=10`` (``bench_rd_rsp_cycles``)
     - 4
     - 4
     - 0, 0
   * - ``+test=fullrate``
     - 23
     - 6
     - 2, 0
   * - ``+test=backpressure``
     - 51
     - 51
     - 4, 4
   * - ``+test=retry``
     - 4
     - 4
     - 0, 0
   * - ``+test=errors``
     - 4
     - 4
     - 0, 0
   * - ``+test=scrub``
     - 4
     - 4
     - 0, 0
   * - ``+test=resets``
     - 5
     - 5
     - 0, 0
   * - ``+test=read_response``
     - 6
     - 6
     - 0, 0
   * - ``+test=random +seed=1``
     - 9
     - 6
     - 1, 0

Two directed cases of ``+test=read_response``, which is built to meet the bound, failed it at every eDRAM latency from 4 to 10 and kept that run failing. Both now meet it, so every base run passes, and sign-off's coverage and mutant checks run again. The bench reaches 99.13% of lines (1,482 of 1,495) and 98.74% of branches (628 of 636), and it catches 28 of 30 mutants over all modules and 17 of 20 in control logic, with the five survivors of Surviving mutants.

* A clean READ hit of another way of the set whose dirty victim is being corrected. The hit shares a line with neither the WB nor its MISS, so the interface lets it pass them, but no entry of the head's set passed, and the hit waited for the patch. It left 60 cycles after its beat 0 when it followed the miss at once, and 58 when a hit of another set came between them, and the clean lines of other sets behind it waited with it. The last change of the table lets it pass, and it now leaves after 4 cycles.
* A FILL taken among the clean READs of a stream of three READ misses with dirty victims. After the fifth READ of the stream (the second clean one), the third clean line left 11 cycles after its beat 0, with 3 idle edges in its window, and after the sixth READ the fourth clean line took 7 cycles with one idle edge. Those figures were taken before the change that sets a clean or patched head aside once the output queue will have room after one more beat. With it the head no longer waits for the buffer port while the queue is one beat short of room, so every clean line of the case leaves within 6 cycles at every L, with the FILL after any of the six READs. The case needs no change of its own, and the RTL before that change still gives 11 and 7 cycles with the present bench.

The last change adds no flop. Its compare is an 8-way multiplexer of the low 8 tag bits of the writeback slots' lines and one 8-bit compare. A compare of all 22 tag bits was built first, and it took the synthesized base from 21,771 to 21,799 um2 and the placed base to 9,961 um2 of cells with taps, 45.8% of the free core, which fails the floorplan check's limit of 45.78%. With 8 bits the synthesized base has 21,788 um2, and placed with three threads it fills 9,939 um2, 45.7% of the free core, with 70,268 placed instances, against 9,942 um2 and 70,313 for the RTL before it placed the same way, so the floorplan check passes. The worst setup path after detailed placement moves out of the response port to ``tags.decision_kind`` into ``scheduler.return_tail`` at +5.8 ps, against +31.9 ps before, and no path of the response port has been looked at since. The worst clean line of each base run before and after it (``FIGURE rd_rsp_cycles``), with the number of lines over the bound:

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
     - lines over, before and after
   * - ``+test=basic``
     - 6
     - 6
     - 0, 0
   * - ``+test=workload +lat=10`` (``bench_rd_rsp_cycles``)
     - 4
     - 4
     - 0, 0
   * - ``+test=fullrate``
     - 6
     - 6
     - 0, 0
   * - ``+test=backpressure``
     - 51
     - 51
     - 4, 4
   * - ``+test=retry``
     - 4
     - 4
     - 0, 0
   * - ``+test=errors``
     - 4
     - 4
     - 0, 0
   * - ``+test=scrub``
     - 4
     - 4
     - 0, 0
   * - ``+test=resets``
     - 5
     - 5
     - 0, 0
   * - ``+test=read_response``
     - 60
     - 6
     - 35, 0
   * - ``+test=random +seed=1``
     - 6
     - 6
     - 0, 0

The final revision's runs give the same figures before and after the change, with ``+test=read_response`` at 60 and then 6, ``+test=scrub_engine +lat=10`` at 5 and ``+test=scrub_latency`` at 4. Its workload with scrub errors still fails on its line rate alone (see Final revision runs).

Three kinds of case stayed over the bound after those changes, each growing with the traffic that caused it. A clean line set aside while ``rsp_ready`` was low waited for a pause in a stream of clean READ hits at the full rate that went on after ``rsp_ready`` rose (159 cycles in ``+test=backpressure``), because a read-out of the single-port buffer needs two cycles free of returns. Clean lines behind two WBs whose victims were being corrected waited for the first patch (57 cycles in ``+test=errors`` and 51 in ``+test=backpressure``), because a second WB stops the entries that pass a waiting head. And a backlog of WBs and landed RDATA in rounds of three READ misses with dirty victims kept the lines behind it from the late stages (21 to 23 cycles at L = 9). Each of them needs the newer requests to stop for a while, and the interface lets the slice hold them, so ``req_ready`` is now held instead of adding storage:

* while a set-aside line waits for its read-out, or a head other than a demand RDATA waits (a registered flag of the response port);
* from stage 3 of a lookup that may evict a dirty line until its victim has come back clean or has been patched;
* for four cycles from the admission of each replay, until the next replay of its chain is offered.

A clean or patched head that has passed both late stages while the buffer port is busy is also set aside whatever the output queue holds, so the lines that land while ``rsp_ready`` is low leave the head as they reach it. The third hold follows from the first two. With them, ``+test=basic`` took a READ of another line of a set in the two edges between two replays of one chain, and the testbench, whose model performs every request of a chain when its FILL is taken, expected another victim than the one the slice chose by its PLRU. The interface now states that once the first request of a chain has been performed, the rest are performed before any request taken from the ring after it (Bauska-LLC interface, Ordering), and the hold keeps to that. Responses in the pipeline description gives the argument for the bound and the case that it leaves open.

The holds act on the ring and not on admission, so a READ that has been taken keeps its command bound, and the workload run keeps one line every 2.000 cycles with ``req_cmd_cycles`` at 5. The cost is the throughput of dirty evictions, each of which holds the ring for about L + 6 cycles after its decision. The runs with many of them take longer in simulated time: ``+test=fullrate`` 8 us against 6 us, ``+test=random +seed=1`` 9 us against 7 us and ``+test=backpressure`` 30 us against 26 us. The holds add five flops (the response port's flag and a shift of four replay admissions beside the request port) and a few gates. A flat synthesis of the whole block with the ASAP7 libraries, in which the SRAM models become flops so that only the difference counts, gives the base 166,451.3 um2 against 166,447.2 before (+4.1 um2) and the final revision 167,394.0 um2 against 167,393.5 (+0.5 um2). Both are well inside the 0.1 points, about 22 um2, that the final has left under its utilization limit at global route, and neither revision has been laid out with the change. A first form took the replay hold from the miss queue's own entry flags. It made the miss queue alone 25.8 um2 larger (665.6 against 639.8 um2), because the synthesis of its replay choice changed, and the whole final 26.8 um2 larger, more than the final could afford.

The worst clean line of each run before and after the change (``FIGURE rd_rsp_cycles``, base revision unless marked). The final revision gives the same figures as the base in the ten common runs, before and after. Before the change 73 lines of ``+test=backpressure`` and 40 of ``+test=errors`` were over the bound, and after it no line of the base is.

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - ``+test=basic``
     - 6
     - 5
   * - ``+test=workload +lat=10`` (``bench_rd_rsp_cycles``)
     - 4
     - 4
   * - ``+test=fullrate``
     - 6
     - 6
   * - ``+test=backpressure``
     - 159
     - 6
   * - ``+test=retry``
     - 5
     - 5
   * - ``+test=errors``
     - 57
     - 4
   * - ``+test=scrub``
     - 4
     - 4
   * - ``+test=resets``
     - 5
     - 4
   * - ``+test=read_response``
     - 6
     - 6
   * - ``+test=random +seed=1``
     - 6
     - 6
   * - ``+test=scrub_engine +lat=10`` (final revision)
     - 5
     - 5
   * - ``+test=scrub_latency`` (final revision)
     - 4
     - 4

In the final revision, ``+test=scrub_engine +lat=10`` first recorded one line at 90 cycles with the holds in place. The testbench had judged that line clean when its READ was taken, and injected three wrong bits into it in the same edge, six edges before the array sampled the read, so the slice corrected a line that the testbench measured as clean. The testbench now decides from what is stored when the array samples the read command, and checks that decision against the beats returned at the read port. The line then leaves the figure, and seven READs that the testbench's model had taken for lines with wrong bits, which the array returned as codewords, join it at 4 cycles, so the run's worst line is 5.

The holds left clean lines over the bound in the kinds of case that ``+test=read_response`` builds as its cases (a) to (f) at every L from 4 to 10: a hit of the victim's set whose low 8 tag bits equal the victim's behind a WB waiting for its patch (60 cycles), a hit behind two misses whose dirty victims need a patch (59), a hit behind such a miss and a miss of the first victim's own line (61), a replayed hit behind two such misses (59), a READ taken while ``rsp_ready`` was low whose line landed behind the lines that had waited for the channel (17 cycles at L = 4, 13 at L = 8), and a hit behind the WACK and the RDATAs of a line whose first READ was being corrected (56 cycles). Five changes bring every one of them within the bound in both revisions, at 4 to 6 cycles:

* an RDATA of a hit or of a FILL passes a waiting WB head without the compare with the victim's line, since its line can be the victim's only after an install that queued a response to that line between the two;
* when the head waits and the entry behind it cannot pass, a search finds the first demand RDATA of another line behind it, stepping over demand RDATAs of that entry's line and entries already sent, and the RDATA takes that entry's place in the following registers, may pass both, and leaves its queue entry marked as sent ahead, to be dropped without a beat;
* an RDATA that leaves from a swap is followed at once by the demand RDATA right behind it when that one may pass as well, because a second clean hit found only after the first had left and the swap was undone had passed its late stages (9 cycles at L = 7 and 10);
* the scheduler issues no read while two or more landed lines wait in their read slots to be sent;
* a replay is admitted only while the response port's ``behind`` flag is clear, because a replayed READ decided after three READ misses whose first victim needed a patch stood fourth in the response queue, behind three WBs, and waited for that patch (59 and 62 cycles).

They add 50 flops and about 880 cells to the response port, whose synthesis alone with the ASAP7 libraries grows from 1,519.5 to 1,602.9 um2. That synthesis moves by about 20 um2 between equal forms of the same logic, so the figure is only a guide. A read FIFO of 16 places, which would have kept the demand read of an entry sent ahead until the entry was dropped, cost 29 um2 more and was replaced by taking the read out of the FIFO at once. Three more kinds of case stayed over the bound with those changes, which ``+test=read_response`` builds as its cases (g) to (i): a clean hit behind the WACK and the RDATA of a line whose first READ was being corrected, with a MISS, a WACK of another line or a MISS with a WB between them (52 to 55 cycles), a clean hit behind three or four READs of one line with wrong bits (103 cycles), and a clean line after a stall of ``rsp_ready`` of a few cycles behind the second RDATA of a line whose first had been set aside (up to 21 cycles). Two changes bring them within the bound in both revisions, at 4 to 6 cycles:

* a demand RDATA held by a set-aside line of its own address, which waits at the head while the held register is taken, lets later entries pass as any waiting head does, and the held register takes the head only while no search or swap holds the following registers;
* the search also steps over MISS entries and over one other entry that cannot pass once its line is recorded, and it may swap in a WACK, a RETRY or an RDATA of a FILL or of zero data while neither the head, the entry that stays nor an entry stepped over has a WB part (see pipeline description, Responses).

In the flow's synthesis they add 37 um2 to the base and 67 um2 to the final revision (run 2026-12-27-core-b).

Two rules of Bauska-LLC interface, Ordering, and one more kind of case over the bound were then found at the ports, and ``+test=retry`` and ``+test=backpressure`` build them as the cases ``writeback_order``, ``retry_order``, ``stall_mix`` and ``stall_random``. The search swapped a WACK ahead of the entry that stayed when that entry's WB part was the WACK's own line, and ahead of a RETRY of its line that it had stepped over without recording it, since a WRITE miss right after a READ answered RETRY takes no miss-queue entry. After a stall of ``rsp_ready``, the WACKs, MISSes and WBs of the messages taken in the stall went out first while the reads of later READs went on, so a clean line that landed behind them missed its late stages and waited for a read-out (up to 21 cycles in ``stall_mix`` and 23 in ``stall_random`` on commit 045e77e). Two changes mend them:

* a WACK, RETRY, FILL or zero-data RDATA is a candidate only while the entry that stays has no WB part either, and the search records the line of a RETRY that it steps over;
* the response port counts the beats of queued responses that need no read, and once ``rsp_ready`` has been low the scheduler issues no read while they and the landed lines come to five beats or more (see pipeline description, Holding the reads).

That count still let clean lines over the bound after a stall, which ``+test=backpressure`` builds as the cases ``stall_hold`` and ``stall_overtake`` (8 cycles at L = 7, and 12 to 21 at L = 4 to 10, on commit 5501928). It took in the beats queued behind an RDATA whose read it was holding, and once it let the reads go, they issued two cycles apart whatever stood between their RDATAs. It is replaced by a count of the beats ahead of the next read's RDATA, kept with the beats between each pair of RDATAs whose reads wait, and a read may go earlier only once the cycles with ``rsp_ready`` high since the previous read outnumber the beats between the two RDATAs and the response port's ``behind`` flag does not hold the ring (see pipeline description, Holding the reads). The change adds 51 flops to the response port, whose generic synthesis alone grows from 12,744 to 13,193 cells. Its inputs are the port's own flops, the push of a decision and the issue of a demand read, and none of it is on the response queue's search.

Neither revision has been laid out with these changes or those above.

The final revision changed three times after the freeze, in code that only its define builds. An engine rewrite held admission from the cycle its check bits were registered until the cycle after it issued, so it kept three lookup slots for the one it needed, and the workload with scrub errors left two array cycles idle after every rewrite (one line every 2.152 cycles). It now holds one lookup slot (see Final revision, Scrub engine path), which adds two flops. A flat synthesis of the base with generic cells gives the same netlist before and after the change, with every cell and wire named alike. Later, the scrub corrector's busy flag and rewrite request became flops of their own, loaded from its next state. At placement the engine's state flops in bank 1's pin channel had driven them through about 200 um of wire to admission, and that family held 70 of the final's 76 failing endpoints (-39.1 ps, run 2026-12-24-final-grt-a). The module is proved equal to its old form, and the base's synthesized netlist does not change. Last, with the engine enabled, a scrub request stops holding ``req_ready`` in its admission cycle, and an engine-path line gives its slot up one edge after its beat 0 reaches the last stage instead of two. The workload with scrub errors went from one line every 2.048 cycles to 2.000 (see Testbench, Final revision runs). The two new signals and their connections are written under the define itself, because plain aliases of them in the base's branch reordered the base's synthesis and gave a netlist of 87 more cells. As written, the base's synthesized netlist is the same as before once the source paths and lines in its attributes are set aside.

One change after the freeze is for a tool and not for the function. Icarus, which runs the four-state reset simulation, does not elaborate an indexed part select of a slot's line with a struct member in the index, so the victim compare of the response port reads the WB slot's line through a named wire first. The four-state simulation of the RTL failed to compile in run 2026-12-24-signoff-h and passes with it, and the RTL bench passes. Yosys maps the new form with 194 fewer cells (64,399 against 64,593), so the base netlist is no longer that of run signoff-h, and the next whole run judges it.

Testbench
---------

The self-checking testbench drives the ring stop, the eDRAM array and an AHB-Lite master, and predicts every response, counter and array write from its own model of Bauska-LLC interface. Sign-off runs it ten times on the base revision.

.. list-table::
   :header-rows: 1

   * - run
     - eDRAM latency L
     - contents
   * - ``+test=basic``
     - 4
     - registers and ERROR responses, request sequences, reserved and stray messages, one line and one set under random traffic
   * - ``+test=workload +lat=10``
     - 10
     - sustained clean READ hits (``line_cycles``, ``req_cmd_cycles``), the same after lines have held all eight read slots, and the cases of Protocol models
   * - ``+test=fullrate``
     - 5
     - messages offered on every edge, with WRITEs and READ misses that evict dirty lines
   * - ``+test=backpressure``
     - 8, then 4 to 10
     - two WBs of one line waiting together, ``rsp_ready`` low for hundreds of cycles under mixed traffic, and every landing slot in use at once. Its last case records the read-to-response figure, without failing on it, for streams of 100 clean READ hits at the full rate with ``rsp_ready`` low for 10 to 60 cycles at L = 4, and at L = 9 rounds of three READ misses with dirty victims and a clean READ hit, with each FILL 1 to 5 cycles after its MISS. At L = 4, 7 and 10 case ``stall_stream`` comes first, with seeds 889, 24 and 824 of its own (``+stream_seed=N`` sets another), so it repeats whether it runs alone or not. It offers 120 random READs and WRITEs over six sets of twelve lines, eight of them resident, so the stream holds hits, misses and dirty victims, and three resident lines with one to four wrong bits each get a READ among the first 60. ``rsp_ready`` is low for random spans of 1 to 399 edges, at least one of them 100 or more. The case fails on any clean line over the bound, and also when it measured no clean line, read no line with wrong bits or evicted no dirty line. On the RTL of commit 71e57fe, before the change to the hold of reads, one clean line at each L took 19, 14 and 18 cycles in both revisions, and on the RTL of the head the worst clean line takes 6, 5 and 5. Then, at every L from 4 to 10, case ``stall_mix`` (a fixed mix of READs, WRITEs, misses with dirty victims and READs of a line just written, with ``rsp_ready`` low for 94 edges), case ``stall_random`` (READ D, WRITE D, a WRITE of another line and a clean READ among READ misses, with ``rsp_ready`` low at random and then high) and case ``stall_overtake``, and at L = 7 case ``stall_hold``, each of which fails the run on a clean line over the bound. The last two start with two clean READ hits and six WRITE hits taken while ``rsp_ready`` is low, whose queued beats hold the reads of the READs behind them. In ``stall_hold`` READ A, three WRITE hits, READ B and a WRITE hit follow, and ``rsp_ready`` is high from 159 edges after A is taken, except at 171 and 172. On the RTL of commit 91d8ceb B's line landed behind A's line and three WACKs. In ``stall_overtake`` READ P, four WRITE hits, READ Q and two READs of line X follow in a stall of 150 edges, and a WRITE hit, two clean READ hits and three WRITE hits are offered as it ends. On the RTL of commit 91d8ceb Q and X landed while P and the WACKs were still owed, responses to the messages taken after the stall left before X, and B took 8 cycles, Q 12 and X 16 to 21. On the RTL of the head every clean line of both cases leaves 4 cycles after its beat 0
   * - ``+test=retry``
     - 6
     - RETRY for a full miss queue, a set with no free way and full writeback slots, then tag errors through ``INJECT_TAG``, a double tag error in a fill-pending entry (a READ miss of the set before the FILL must take another way, and the FILL installs into the kept way), the same error with a READ of the line waiting behind its miss (a later READ miss of the set must still evict the way that the PLRU points to), and a READ miss taken 3 to 7 edges after a FILL whose line has a WRITE waiting for its replay, in a set of dirty lines (the held way must not be its victim) and in a set whose other ways are all fill-pending (RETRY, then every request answered once the FILLs come). At every L from 4 to 10, case ``writeback_order`` takes a READ X of a corrected line, WRITE X, a READ or WRITE miss M whose dirty victim is V and WRITE V, and fails if the WACK of V leaves before the WB of V, and case ``retry_order`` takes READ X of a corrected line, WRITE X, READ X, a READ R answered RETRY for a full miss queue and the WRITE miss R, and fails if the RETRY of R leaves after the WACK of R
   * - ``+test=errors``
     - 10, then 4
     - every error pattern of the reference model alone (1 to 5 wrong bits, flips in spare columns, and four wrong bits whose syndromes have S3 = S1^3, the only case in which the solver's last update scales locator term 4 by gamma), clean lines behind corrected ones, a clean READ among READs that wait for their line's corrected RDATA, corrected dirty victims, rewrites that meet WRITEs, injection timing, and a READ miss and a WRITE miss whose victims have 1 to 5 wrong bits with four clean READ hits behind (recorded only). After a core reset to L = 4, a READ of a line with two wrong bits is taken from 80 cycles before to 40 cycles after the FILL of a line whose WRITE waits behind its miss, with and without a WRITE of another line behind, and the waiting WRITE's data must be read back
   * - ``+test=scrub``
     - 9
     - weak lines and revisits, a rewrite dropped after a WRITE, a whole walk, scrub corrections under READ traffic, and FILLs sent 0 to 90 cycles after scrub reads of lines with 1 to 4 wrong bits, while a WRITE and a READ of each filled line wait behind its miss (with the scrub engine enabled in the final revision)
   * - ``+test=resets``
     - 4
     - each reset alone in mid-traffic and mid-message, and an access in the first cycle after each reset ends
   * - ``+test=read_response``
     - 4 to 10
     - a clean READ behind a READ miss with a dirty victim and a corrected line, streams of two or three such misses with their FILLs held until the stream has left, clean READs and a READ miss of other sets behind a READ miss whose dirty victim is corrected, the same with a clean READ hit of another way of the victim's set, and a FILL taken after each of the first six READs of a stream of three such misses and four clean READs, at every L. Then the directed cases (a) to (i) of clean READ hits behind responses that wait, each of which fails the run with a line of its own when one of its clean lines is over the bound. In case (g) READ X of a line with three wrong bits, WRITE X and READ X are followed by a MISS, a WACK of a WRITE hit or miss, or a WB and MISS of another line, and then by two clean READ hits, at 3, 6, 8, 10 and 12 edges after READ X and with each message moved by -1 to 3 edges. In case (h) two to four READs of a line with one or four wrong bits, all read before its rewrite, are followed by a clean READ hit. In case (i) clean READ hits are offered on every edge, some of them reading a group of one to five lines in turn, so that each finds the previous READ of its line still open, and the others lines of their own, with ``rsp_ready`` low for 1 to 30 edges at six places, for 27 edges soon after the stream starts and in random stalls of 1 to 6 edges. Case (i) judges every line of its own with ``rsp_ready`` high from its beat 0 to 6 edges after it. On the RTL of commit c8194ae cases (g), (h) and (i) miss the bound (worst 55, 103 and 21 cycles), so the run fails
   * - ``+test=random +seed=1``
     - from the seed
     - random traffic with ``rsp_ready`` stalls

The directed cases at the end of a run can also be run alone with ``+case=NAME``, which leaves out the run's other scenarios: ``pending_tag``, ``waiter_way``, ``held_dirty``, ``held_full``, ``writeback_order`` and ``retry_order`` in ``+test=retry``, ``victim_pairs`` and ``rewrite_race`` in ``+test=errors``, ``scrub_rewrite_race`` in ``+test=scrub``, ``read_response_figures``, ``stall_stream``, ``stall_mix``, ``stall_random``, ``stall_hold`` and ``stall_overtake`` in ``+test=backpressure``, and ``bound_a`` to ``bound_i`` (one case each, with the variants of (g) to (i)) and ``bound_variants`` (the variants of (a) to (f)) in ``+test=read_response``.

Every run measures every clean line that it reads against the read-to-response bound and prints ``FIGURE rd_rsp_cycles``, its worst line. Sign-off takes ``bench_rd_rsp_cycles`` from the workload run and ``bench_max_rd_rsp_cycles`` over all runs, and both are held to the bound of 6 as goals. A line is left out only for the exceptions of Bauska-LLC interface, Latency and throughput: ``rsp_ready`` low at any edge from its beat 0 to its first RDATA beat, beats of older responses taken at every edge from 1 to 6 after its beat 0, or an older response to its own line whose last beat is taken 6 or more edges after its beat 0. A response is older than the line when the request or FILL whose take decided it was taken before the line's READ. A request replayed after a FILL counts from that FILL, and a RETRY or a request whose outcome the bench decides only at its first response counts from its own take. One beat of a later response among those six edges keeps the line in the check, because the line could have left ahead of it. Lines whose own read the bench cannot identify (a request whose outcome it can only decide at its first response) and lines cut by a core reset are counted and printed as well. A line is clean when the codeword stored at its index has no wrong bit at the edge at which the array samples its read command, so wrong bits injected between the take and that edge count. Each such decision is checked against the two beats that the read port returns, and a disagreement fails the run.

The ports do not tell a scrub read from a demand read of the same line. When both fall in a clean line's window, the bench measures from the later read unless the line left less than 4 edges after it, which no clean line can do. Such a line is checked, but it may be measured short by the distance between the two reads.

Every line over the bound is printed with its address, line index, id, cycles, L and what the response channel did in its window. It fails the run only in the scenarios built to meet the bound: the READ streams of ``+test=workload``, the errored line followed by clean lines and the clean READ among READs of a corrected line in ``+test=errors``, the cases of ``+test=read_response``, and ``stall_stream``, ``stall_mix``, ``stall_random``, ``stall_hold`` and ``stall_overtake`` in ``+test=backpressure``. Elsewhere it is left to the figure, because sign-off's mutant and gate-level checks need every run to pass on the design as it stands. The directed cases of ``+test=read_response`` and ``+test=errors``, and ``stall_stream``, ``stall_hold`` and ``stall_overtake``, each also fail when their clean lines are not measured at all.

In ``+test=scrub`` every scrub read of a line with errors must find ``req_ready`` low at every edge from 4 to 49 edges after its beat 0, which runs from the first ready computed after the line's zero flag to the corrector's earliest result (the line taken at beat 0 + 4, its result 45 cycles later), and the run's last case offers READ hits on every edge while the walk reads four lines with one wrong bit each. The ready at beat 0 + 3 was computed before the flag and the patch after the result has no fixed length, so neither is checked.

Every run checks that the responses to one line leave in the order of their decisions, so an RDATA held by a set-aside RDATA of its line must leave after it. Every run also checks the passing of a waiting head. Only a demand RDATA is set aside, so a response that leaves while any other response of an earlier decision is still owed has passed a waiting head. A WB may pass any head but a WB of its own line, because WBs of one line leave in eviction order. Any other response may pass any head but one of its own line, and a WB head stands for the line of the request that caused it, whose MISS or WACK it precedes. Heads of other lines may be passed, because responses to different lines may leave in any order (Bauska-LLC interface, Ordering). A WB against the MISS or WACK of its own request and against a later MISS of its victim's line is checked when those leave. MISS, WACK and WB responses, and the RDATA of a FILL or of a READ whose tag could not be corrected, count as heads. A replayed request, or one taken while earlier requests to its line are still being replayed, is not taken as a head, and a request whose outcome the bench decides only at its first response is taken as neither, because the bench does not know when the slice decided them. Each run prints how many responses passed a waiting head. Two more checks hold in every run: a WACK fails when a WB of its own line, decided for an earlier request, has not yet left, and a RETRY fails when it leaves after a response to its line whose request was taken after its own.

Final revision runs
~~~~~~~~~~~~~~~~~~~

On the final revision, ``+test=scrub_engine +lat=10`` goes on after the cases of Final revision, Tests with three more. The first two start with a core reset, so the walk starts at line index 0, and all run at L = 10 with ``SCRUB_RATE`` at 4. In the last two the line counters are cleared before each case, so every case is judged on its own counts.

.. list-table::
   :header-rows: 1

   * - case
     - set-up
     - check
   * - workload with scrub errors
     - 120 lines in way 0 of sets 0 to 119 with one wrong bit each, both ``CONTROL`` bits set, and the 1,536 clean READ hits of the workload offered on every edge over 64 lines that the walk does not reach
     - from the stream's first read command to its last, the array samples one command every two cycles, scrub reads and rewrites counted as lines (``FIGURE line_cycles``). Every array cycle without a command must follow a scrub read or a rewrite by at most two array cycles.
   * - demand and scrub results in one cycle
     - Each case scrubs a clean walk line and then the scrub line S, and a READ of the demand line D is sent a delay after the clean line's read. The delay starts at 4 cycles and grows by one a case until S's beat 0 is 4 or more edges before D's, so S's beat 0 moves from 10 edges after D's to 4 edges before it. Each kind stops there or after 24 cases (15 in the present design). D has three wrong bits in one block of 16 and S one (the review's case) or two in one block, or both are uncorrectable, with no extra root or one in D's locator.
     - after every case CORRECTED_LINES has risen by 2 and CORRECTED_BITS by 4 or 5, or UNCORRECTABLE_LINES by 2 with LAST_UNCORRECTABLE holding the line whose result comes later, and the scrub line when both come in one cycle. S's beat 0 reaches every even offset from -4 to +8 edges of D's except -2 and 0. An offset of -2 needs a demand read 2 edges after a scrub read, which the interface neither promises nor rules out, so it is checked when it occurs but not required.
   * - READ soon after a scrub read
     - a walk line with two wrong bits, and a READ of it sent 0, 10, 20, 30 and 40 cycles after its scrub read, before the scrub rewrite
     - both reads find the wrong bits in the array, and CORRECTED_LINES rises by 2 and CORRECTED_BITS by 4

The bench takes the result edges from the schedule in Final revision and Correction. The demand corrector accepts an isolated line 4 edges after its beat 0, the engine captures its line 3 edges after beat 0, and each result comes 45 cycles later plus its extra-root cycles. Both results therefore land in one cycle when S's beat 0 is 2 edges after D's and D's locator has one extra root more than S's. That happens with two wrong bits of S in one block, and in the uncorrectable kind whose demand locator has two roots in one block. The review's own case (three wrong bits against one, 2 edges apart) puts the scrub result one cycle ahead of the demand result. The positions come from the reference model's decoder, and each gives the same extra roots whether the blocks are counted from position 0 or from 552.

Scrub reads and rewrites take array cycles that demand reads would otherwise use, so the workload with scrub errors is judged on the commands of the array, not on the RDATA of the stream. A read slot held through a correction (FR-3 in Bauska-LLC design review) leaves array cycles idle between demand reads, which the check on idle cycles catches.

The run keeps every array cycle busy (1,536 demand reads, 39 scrub reads and 39 rewrites in 3,228 cycles, one line every 2.000 cycles). While a scrub request held ``req_ready`` low until ``scrub_busy`` was registered, the lookup slot after each scrub admission had no READ, and the run took 3,306 cycles (one line every 2.048). A demand read can now follow a scrub read by 2 edges, so the counters case reaches the offset of -2 and takes two more delays to reach -4 (delays 4 to 18, 15 cases a kind).

Surviving mutants
-----------------

Sign-off's mutant run on the RTL at the head catches 28 of 30 mutants over all modules and 18 of 20 in control logic (CI run on a clean clone, RTL and bench of commit 6538110). Three survivors of the first run were caught by new bench runs (read slots given back after backpressure, corrected dirty victims in every writeback slot, and a WACK behind a line set aside for correction). The corrected line in a stream of ``+test=errors`` catches the one that drops the waiting lines from the response port's ``behind`` flag. The four wrong bits with S3 = S1^3 in ``+test=errors`` (codeword positions 7, 30, 207 and 486) catch a mutant that leaves the update operand of locator term 4 at zero in the solver (``operand <= {4{gamma}}``). Such a line reaches degree 4 at step 2, so the mutant ends with a cubic locator of degree 4 and marks the line uncorrectable, which the run sees as ``rsp_err`` on a line with four wrong bits. Random four-bit patterns have this property about once in 1,024, and none of the earlier patterns had it. The four that survive change no port behaviour that the interface bounds, for the reasons below.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no bench run can see it
   * - weak-line table entry bit 18 inverted
     - bits 19:16 of an entry (the revisit count) feed only the next entry's count, and only bits 12:0 are used
   * - ``push_first`` stuck at 1 in the command queue count
     - it differs only with three queued commands, and admission keeps the queue at two or fewer
   * - ``!release_line`` stuck at 1 in the buffer load request
     - the extra buffer read happens only while a replayed WRITE loads in the cycle after a patch ends, when no patch can wait, so the word read is never captured
   * - ``parked[1]`` stuck at 1 in the write path
     - a WRITE's copy into its fill slot takes longer, so the next WRITE or FILL is admitted later, which ``req_ready`` may do

The final revision's mutant run (``signoff run signoff/bauska.toml -D variant=final -D design=design-final.json --only mutants`` on commit e5f6d12) caught 27 of 30 mutants over all modules and 18 of 20 in control logic. Three of its five survivors are in the table above (weak-line table bit 18, ``push_first`` and ``parked[1]``). The fourth, ``early_slot == following_slot`` stuck at 0 in the response port, lets the entry behind the head leave by the late stage, 5 cycles after its beat 0 instead of 4, within the read-to-response bound, and the base's mutant run at the head does not draw it. The fifth was ``engine_read`` stuck at 1 in the scrub corrector, which sends every scrub line with errors to the scrub engine even while the engine is disabled. Data, counters and order then stay as the interface gives them, so no base run saw it, but the disabled final no longer behaves as the base: a scrub correction stops no admission, and a demand correction no longer waits behind one. The case of scrub lines with the engine disabled (see Final revision, Tests) was added for it, and on that mutant ``+test=scrub_latency`` now fails with

.. code-block:: text

   ERROR [edge 87200]: engine disabled, scrub line 0 with a demand READ with errors 0 edges after its read: its RDATA left at edge 86898, 59 cycles after its beat 0, but behind the scrub line in the correction queue it leaves at edge 86939 (scrub beat 0 at 86833, demand beat 0 at 86839)

Later in the same case the clean READ is taken 8 edges after its scrub line's beat 0, where the design takes it after 57. With the case in, the final's run on commit e9e04a5 (``--only lock,design,bench,mutants``) catches 28 of 30 and 18 of 20, and the four survivors above remain. The base's ten runs pass unchanged on the same commit (``--only lock,design,bench``).

Final revision
--------------

The final revision (B0) adds a scrub corrector: a key-equation solver and a Chien search of 16 positions of its own, and a scrub buffer that holds the data bits of one line in flops (the revision adds no macro). Scrub lines with errors are corrected there, outside the request pipeline, so a demand correction never waits behind scrub. The scrub engine is enabled by ``CONTROL.scrub_engine_enable``, which resets to disabled. With it disabled the block behaves as the base revision, and the base testbench passes unchanged. The testbench takes the expected ID and the CONTROL bits that read back from the same revision define as the design.

Scrub engine path
~~~~~~~~~~~~~~~~~

The enable is sampled when a scrub read is issued, and the line finishes on the path it started on. An engine-path scrub read reserves a read slot like every read, because the eDRAM cannot wait, but its line never writes the buffer macro. A clean line is dropped and reported to the walker, as in the base. For a line with errors, in the cycle in which beat 0 reaches the last return stage:

* beat 0 is captured in the scrub buffer, and beat 1 at the next edge;
* the syndrome starts the scrub engine and is not pushed into the correction queue;
* the slot is marked clean and given up at the next edge, as a clean line that goes straight out gives up its own, because beat 1 needs only the return stages;
* neither beat counts as a landing or as a beat in the last stage for the buffer port, so it delays no patch, copy or read-out;
* the line stops no admission, because eight registered copies of its engine-path flag mask the eight zero flag copies, one each.

The scrub buffer keeps the line index of its read and a superseded mark. Every write command (WRITE, FILL or rewrite) issued after the scrub read is compared with that index one cycle after it issues, as for a slot, and sets the mark on a match. The compare starts at the scrub read's issue, so a write before the capture counts as well, and it goes on after the slot has been given up.

The scrub engine's result is valid 45 cycles after the capture (10 + ceil(553/16) plus the extra-root cycles, see Correction). Its positions are then flipped in the buffer over four cycles, one a cycle through one decoder. A line with corrected bits that is not superseded then asks for the line register, which has the scrub buffer as a second load source. That load takes no cycle of the buffer macro, so the buffer port table keeps its users. A rewrite from a slot goes first when both wait. The line is encoded and issued through the scheduler's rewrite path like any corrected rewrite, and it is dropped if the mark is set by the time it would issue. Once it is encoded, it holds admission and ``req_ready`` for one lookup cycle only. That lookup slot reaches the scheduler without a decided command, so the rewrite issues in it, and the lookup slot between them is used as usual. If a queued command takes the empty slot instead, the next lookup slot is held again. A rewrite from a slot still holds admission until it has issued, as in the base. Line error injection applies to it as to any line written. An uncorrectable or superseded scrub line frees the buffer without a rewrite. Every write command is issued from the line register, which the scrub rewrite holds from its load until it issues, so the mark is always set before the rewrite takes the line register. The check at the issue therefore never drops an engine-path rewrite in the present design and only guards against a change to that rule. The scrub engine model (see Protocol models) checks this path with a WRITE, a FILL and a slot rewrite to the same line.

Only one scrub request is in flight at a time, and on the engine path it stays in flight until the scrub buffer is free. The walker learns the outcome when the engine result is taken, and the weak-line table is updated then, but the next scrub request is admitted only after the rewrite has issued or been dropped. The scrub buffer is therefore never busy when a scrub line arrives, and no scrub line is dropped or read again. A scrub request waiting for the buffer is not eligible for admission, so it does not hold ``req_ready`` low. The walk index, the slot count and the revisit of the weak-line table behave as in the base.

With the engine enabled, a scrub request stops holding ``req_ready`` in the cycle of its admission (see Admission and req_ready), so the lookup slot after it takes a READ as usual. At L = 10 the full rate needs all eight read slots, and that READ finds one only because the engine-path slot is given up at the edge after its beat 0 reaches the last stage. Given up one edge later, the slot left the workload with scrub errors at one line every 2.050 cycles.

Counters
~~~~~~~~

The demand corrector and the scrub engine can both have a result due in one cycle, while the counters take one line event a cycle (see AHB slave and registers). The scrub engine then keeps its result for one more cycle. Demand results are at least 47 cycles apart, so a scrub result waits at most one cycle, and the counters see every event in order and saturate as before. When both lines are uncorrectable, LAST_UNCORRECTABLE ends with the index of the scrub line, which was counted second. Every read is counted on its own. For example, a READ of a line whose scrub rewrite has not reached the eDRAM yet sees the same errors and counts them again.

Demand-correction latency
~~~~~~~~~~~~~~~~~~~~~~~~~

The demand-correction latency of a line is counted from the edge at which beat 0 of a demand line with errors is sampled to the edge at which the first beat of its RDATA is taken, with ``rsp_ready`` high. It is compared between two runs of the same demand sequence, the idle run with scrub stopped and the scrub run under continuous scrub with the engine enabled. The errored demand lines of the two runs are paired by their order, and both lines of a pair carry the same error positions.

Equality is required only for isolated lines. A line is isolated when the correction queue is empty and the corrector idle as its beat 0 arrives, and no other demand read is in flight from 150 cycles before that edge until its RDATA has left. A line queued behind another errored line is not, because scrub slots move its admission and its beat 0 while the corrector still takes it when the line ahead is done. Take READs D1 and D2 back to back at L = 10, each with two errors. With scrub stopped, D2's latency is about 104 cycles. Under scrub, a waiting scrub request takes D2's slot, D2 arrives 2 cycles later and is corrected on the same schedule, so its latency is about 102 with no fault. A queued line is therefore checked against the corrector's schedule instead. The corrector accepts an isolated line's syndrome 4 cycles after its beat 0, and a line that waits in the queue is accepted at edge a = max(b + 4, a' + C' + 2). Here b is the line's beat-0 edge, a' the accept edge of the errored line ahead and C' that line's corrector cycles (45 plus its extra-root cycles). The first RDATA beat of a queued line must be taken at a - 4 plus the isolated latency of its error pattern.

``bench_scrub_demand_delay_cycles`` is the largest difference, in either direction, between the scrub-run and idle-run latencies of an isolated pair, over all pairs. The final revision's goal holds it at 0.

Continuous scrub means ``CONTROL`` with both bits set, ``SCRUB_RATE`` at 4 and errors in every scrubbed line. Because one scrub request is in flight at a time, that gives a scrub read about every L + 10 cycles for a clean line and about every L + 60 for a line with errors, not one in every other pipeline slot. A scrub line and an isolated demand line meet only in narrow windows, so the scrub run places a scrubbed line with errors at every offset from each isolated demand line's beat 0 that can occur (see Tests).

Size
~~~~

A flattened synthesis without ABC (generic cells, the same script for both) gives 67,098 cells for the final revision against 60,046 for the base, 7,052 or 11.7% more. The scrub engine (solver, 16-position search and result registers) is about 4,300 of them. The scrub buffer's 512 flops with their capture multiplexers and flip logic come to about 1,900, the line register's second source to 512 multiplexers, and the control, index compare and flag copies to about 200. With the define absent, the base netlist is unchanged.

Tests
~~~~~

The testbench has twelve runs: the ten of the base and two for the scrub engine. The base runs are also run on the final revision with the engine disabled, except for the last case of ``+test=scrub``, which enables it. The scrub engine runs restart the core between cases, so that the walk starts at line index 0 and the lines under test are the first valid ones it reads.

.. list-table::
   :header-rows: 1

   * - case
     - run
     - set-up
     - check
   * - base behaviour
     - the ten base runs
     - final revision, engine disabled except in the last case of ``+test=scrub``
     - every run passes unchanged, ID reads 0xB0 and ``CONTROL`` bit 1 reads back
   * - rewritten line read back
     - ``+test=scrub_engine +lat=10``
     - WRITE X with two ``INJECT_LINE`` positions, scrub with the engine until X is rewritten, scrub stopped, then READ X
     - RDATA with the written data and ``rsp_err`` 0, CORRECTED_LINES + 1 and CORRECTED_BITS + 2 from the scrub read alone, none from the READ
   * - rewrite dropped after a newer write
     - ``+test=scrub_engine +lat=10``
     - 24 lines with one error, each given a WRITE 0 to 69 cycles (in steps of 3) after its scrub read issues, which covers the WRITE before beat 0, during the correction and while the rewrite waits. Then a READ miss whose dirty victim scrub is correcting, so that its FILL writes the victim's way
     - the array holds the WRITE's or the FILL's data, READ returns it, and every scrub read is counted once
   * - scrub buffer busy
     - ``+test=scrub_engine +lat=10``
     - six lines with one error at indices 0 to 5. A FILL is released, with ``rsp_ready`` low behind three RDATA, after the scrub read of line 0, so that it holds the line register while line 0's rewrite waits. ``rsp_ready`` rises 300 cycles later
     - no scrub read issues before line 0's rewrite, scrub reads lines 0 to 5 in order, each once, and all six are counted
   * - engine switched in mid-traffic
     - ``+test=scrub_engine +lat=10``
     - random demand traffic over lines with one to three errors, continuous scrub, ``CONTROL.scrub_engine_enable`` written six times
     - every response as the model gives it, and every line either corrected or as written with its errors
   * - core reset during a scrub correction
     - ``+test=scrub_engine +lat=10``
     - ``rst_n`` low alone while the engine corrects a line, with demand traffic, a READ offered through the reset and an AHB write as it ends
     - no write of that line after the reset, the write during the init walk gets ERROR, the READ is taken at the edge where the walk ends, and every register is at its reset value
   * - fabric reset during a scrub correction
     - ``+test=scrub_engine +lat=10``
     - ``hresetn`` low alone while the engine corrects a line, then a read of ``CONTROL`` in the first ``hclk`` cycle after ``hresetn`` rises
     - the read is taken and shows both bits, and the correction, its count and its rewrite complete
   * - demand corrections, idle
     - ``+test=scrub_latency``
     - engine enabled, scrub stopped, isolated demand READs with 1 to 4 errors (three patterns with extra roots) and four back-to-back pairs with two errors each, at L = 4 and, after a core reset, at L = 10
     - each line's latency recorded, and queued lines on the corrector's schedule
   * - demand corrections under continuous scrub
     - ``+test=scrub_latency``
     - the same demand sequence under continuous scrub, one error in every scrubbed line, each isolated READ offered 0 to 89 cycles after a scrub read
     - every isolated pair equal, queued lines on the corrector's schedule, a scrub line at every even offset from -60 to -4 cycles of an isolated line's beat 0, and ``FIGURE scrub_demand_delay_cycles`` printed
   * - scrub lines with the engine disabled
     - ``+test=scrub_latency``
     - after a core reset at L = 10, ``CONTROL.scrub_enable`` set alone and three walk lines with one error each. A READ of a line with two errors is sent as the array samples the first scrub read and 2 cycles after the second, and a clean READ is offered 8 cycles after the third scrub line's beat 0
     - each demand line leaves on the corrector's schedule with the scrub line ahead of it in the queue (the scrub line accepted at its beat 0 + 4), and the clean READ is taken only after the scrub line's result, 49 cycles after its beat 0

Two beat 0 edges are always an even number of edges apart, because reads issue only while ``edram_cmd_phase`` is 1. A scrub line also cannot follow a demand line with errors by more than about L + 4 cycles, because the demand line's correction stops admission and the scrub request waits behind it. The offsets that the scrub run reaches are therefore the even ones from -60 to about +16 (L = 10), without 0. The counters meeting in one cycle and the workload with scrub errors are phases of ``+test=scrub_engine +lat=10`` (see Testbench, Final revision runs).
