Stages
~~~~~~

Every message goes through the same four stages, whether it comes from the request port, from the miss queue as a replay, or from the scrub walker. A message is admitted only in a cycle where ``edram_cmd_phase`` is 1, which we call a lookup cycle. The cycle after it, with the phase at 0, belongs to the write half of the tag and PLRU read-modify-write. Counting the edge at which a READ is taken as edge 0, a hit in a lookup cycle runs as follows.

.. list-table::
   :header-rows: 1

   * - edge
     - register loaded
     - work in the cycle before it
   * - 0
     - port register (``request_port``)
     - ring stop drives the beat
   * - 1
     - stage 1, and the set inside the two tag macros of the bank and the PLRU macro
     - admission, macro address multiplexer
   * - 2
     - stage 2: the eight 31-bit entries, their SEC-DED syndromes and the PLRU word
     - macro read (240 ps), bank select, syndrome trees, bypass from the update register
   * - 3
     - stage 3: corrected entries, error flags, hit vector, victim, miss-queue match
     - bypass from the update register, correction from the syndromes, tag compare, victim choice, miss-queue compare
   * - 4
     - ``edram_cmd_*``, update register, miss queue, response queue
     - decision: outcome, RETRY checks, new entries and their check bits, command choice
   * - 5
     - (the eDRAM samples the command)
     -

A READ taken at an edge that starts a phase-0 cycle waits one cycle in the port register, so the eDRAM samples its command at edge 6. Stages 1 to 3 never stall. A message that is admitted always reaches its decision three edges later, which is what lets the decision use the miss queue and slot state without checking for races.

The read return has its own short pipeline. Counting the edge at which beat 0 is sampled as edge 0, beat 0 is in the read port register until edge 1, in the delay register until edge 2, and in the last stage together with the registered syndrome from edge 2. The response register takes it at edge 3 and the ring stop at edge 4. Beat 1 follows one edge behind. Two late stages after the last one keep each beat of a clean line that landed for two more cycles, the second of them in the response port beside the ``rsp_data`` registers. The delay, last and late registers carry only the 256 data bits of each beat.

Admission and req_ready
~~~~~~~~~~~~~~~~~~~~~~~

In each lookup cycle one message is admitted, chosen in this order: the message at the head of the request port, a replay from the miss queue, then a scrub request. A message that has been taken from the ring therefore never waits behind a replay or scrub request that turned up after it. The scrub walker learns of its admission one cycle later, which keeps the weak-line table out of the admission logic, and a scrub flag set at the admission keeps the same request from being admitted twice. Nothing is admitted while any of these holds:

* the core is in reset or in its init walk;
* a correction is in progress, or a line with a nonzero syndrome reaches the last return stage in this cycle;
* the lookup slot before this one admitted a WRITE;
* the command queue holds two commands, or one command while the lookup slot before this one was used;
* a corrected rewrite is ready to issue (its slot must stay free);
* the response queue has no free place left for the message (scrub needs none).

A replay is also not admitted while the response port's ``behind`` flag is set (see Responses), so that a replayed READ is decided only after the responses that wait ahead of it can leave.

A WRITE miss with a dirty victim needs two eDRAM commands: the victim read in its own slot and then its write. The decision only learns this at stage 3, when the next message has already been admitted, so the lookup slot after every WRITE is kept empty and the queued write goes out in that slot's command cycle. The READs behind the WRITE keep their own command slots. A WRITE hit leaves the kept slot unused, which costs a stream of WRITEs nothing, because the next WRITE waits for the line register until the previous write has issued anyway. For example, with a WRITE admitted at edge 1, the slot at edge 3 is kept, the victim read is loaded into the command register at edge 4 and the write at edge 6, and a READ taken at edge 3 or 4 is admitted at edge 5 and has its command loaded at edge 8.

A WRITE or FILL is also held until the line register is free and at least two read slots are free. Its beat 0 stays in the port register and its beat 1 in the skid register behind it, and both move into the line register at admission. The line register is therefore never held by a message from the port that has not been admitted. The read slots rule means that the one read that can be ahead of the write in the pipeline always gets its slot, so the write never waits behind it while holding the line register. Both rules keep the line register free for corrected rewrites, which may be what the waiting reads need. A replayed WRITE is loaded into the line register before its admission, so it gives the register up to a rewrite if one is waiting, and loads again later.

``req_ready`` is a flop. Its next value is computed from the occupancy of the port and skid registers after the coming edge, and it is 1 only when the skid register will be empty. It also falls for one cycle after any beat with ``req_last``, so a READ is never caught in the skid register by the next READ. With READs offered on every edge this gives ready on every other edge and one READ every two cycles. It stays low while a complete WRITE waits in the port and skid registers, which covers the cycle after the WRITE's admission, so no READ is taken for the kept slot. ``req_ready`` is also held low while the core is in reset or in its init walk, during a correction stall, while a replay, a scrub request or a corrected rewrite waits for a lookup slot, while the command queue holds admission, while the response port is behind (see Responses), and from stage 3 of a lookup that may evict a dirty line. A replay also holds it for four cycles from its admission, which reach the cycle in which the next replay of its chain is offered. Without that, a READ of another line could be taken in the two edges between a replay's decision and that offer and be decided between the two replays, so the requests that joined a chain after its FILL are now all performed before any newer request. These holds keep a request on the ring and never in the port register, so a READ that has been taken keeps its command bound. A scrub request holds it until ``scrub_busy`` is registered, one cycle after its admission, so in the base revision the lookup slot after a scrub admission carries no READ. With ``CONTROL.scrub_engine_enable`` set, the final revision ends the hold in the admission cycle itself, so a READ can take that slot and its command follows the scrub read by 2 edges. A READ taken from the ring with none of these pending is then admitted in the first lookup cycle after it, and its command is loaded three edges later, so the eDRAM samples it 5 or 6 cycles after the READ was taken.

The zero flag of the syndrome comes in eight registered copies. Each copy blocks admission for one group of enables: the tag macro enables and stage 1 gate, the port register, the line register, the miss queue, the scrub walker, the response queue reservation, the scrub flag with the slot flags, and ``req_ready``.

Tags and PLRU
~~~~~~~~~~~~~

Set bits 9 to 8 select the bank b, whose macros 2b and 2b + 1 hold ways 0 to 3 and 4 to 7. Set bits 7 to 0 address the word, which holds way 4h + k of macro 2b + h in bits 31k + 30 to 31k. Bits 127 to 124 are written as 0. The PLRU macro word holds the four 7-bit fields of sets s, s + 256, s + 512 and s + 768, field f in bits 7f + 6 to 7f.

Every decision that changes a tag entry or a PLRU field loads the update register with the whole set and the whole PLRU word. The update register keeps the 25 data bits of each entry, as a lookup would see them before correction, and marks the entry that carries an injected error. The check bits and the injected error are added on the way to the macros, so the decision cycle has no encoders in it. The code is linear and the stored data bits already carry the injected flips, so the injected entry is the encoding of its stored data bits with a fixed pattern XORed into the check bits: the mask's syndrome in bits 29 to 25 and the parity of all six syndrome bits in bit 30. That pattern comes from a register, so the mask never passes through an encoder on its way to the macros. The update register is written to the two macros of the bank and to the PLRU macro in the next phase-0 cycle. Because decisions come at least two cycles apart, that write always lands before the register is loaded again, so the update register always holds the newest copy of the set and word that it names. A lookup takes the set from it whenever the set matches (the PLRU word when bits 7 to 0 match), at two points:

* at edge 2, in place of the macro output, for an update made two messages ahead, which the macro read missed;
* at edge 3, in place of the stage 2 words, for the update of the message just ahead, which was loaded at the same edge as those words.

The syndrome of every entry read from a macro is computed before stage 2. The bank's two macros are picked from the eight by a one-hot bank select that stage 1 registers in one copy for each way, so that each select flop drives the 31 bits of one entry. The west banks (0 and 1) and the east banks (2 and 3) stand at opposite ends of the block, so each side picks its own entry and has its own syndrome trees next to its macros. The side that is not selected reads as zero, whose syndrome is zero. Each side registers its own syndromes at stage 2, beside its trees, and the two registered sides are ORed at stage 3. In run 2026-12-22-route-a the syndromes were ORed before a single stage-2 register, which was placed in the east group, so the west trees' last levels followed it across the block and missed setup by 108 ps over a 205 um wire. Only the entries and the registered syndromes now cross the block, and not the inputs or the inner levels of the trees. The choice of the update register at stages 2 and 3 is made the same way, with a copy of its selects for each way. All these copies are marked keep, because synthesis would otherwise merge them into one. An entry taken from the update register needs no tree, because the syndrome of a codeword with an error pattern added is the syndrome of the pattern: it is zero for every entry but the injected one, whose syndrome is that of the injection mask. Whether a lookup takes the update register is decided from set compares made a cycle early, so the choice is a flop at both points. An entry with an injected error is therefore seen in the same way whether it comes from the macro or from the update register.

A tag entry is bits 24 to 0 of data (tag in 21 to 0, state in 24 to 22), five Hamming check bits in 29 to 25 and an overall parity bit in 30. Data bit j sits at Hamming position 3, 5, 6, 7, 9, 10, ... (the numbers from 3 to 30 that are not powers of two, in order), and check bit i is the XOR of the data bits whose position has bit i set:

.. list-table::
   :header-rows: 1

   * - check bit (entry bit)
     - data bits
   * - 0 (25)
     - 0, 1, 3, 4, 6, 8, 10, 11, 13, 15, 17, 19, 21, 23
   * - 1 (26)
     - 0, 2, 3, 5, 6, 9, 10, 12, 13, 16, 17, 20, 21, 24
   * - 2 (27)
     - 1, 2, 3, 7, 8, 9, 10, 14, 15, 16, 17, 22, 23, 24
   * - 3 (28)
     - 4, 5, 6, 7, 8, 9, 10, 18, 19, 20, 21, 22, 23, 24
   * - 4 (29)
     - 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23, 24
   * - parity (30)
     - all of bits 29 to 0

An invalid entry with tag 0 is all zeros, so the init walk writes zero words. A syndrome of 31 with odd parity points at no bit and is taken as uncorrectable. Corrected entries are written back through the update register, and since the next lookup of the set reads them from there, each error is counted once. When one lookup finds several wrong entries, the counter pulses are given out one a cycle.

Miss queue and replay
~~~~~~~~~~~~~~~~~~~~~

An entry is free, pending (a READ miss waiting for its FILL), waiting (a READ or WRITE behind a pending miss on its line) or filled (installed, its RDATA not yet sent). The entries of one line form a chain in arrival order. The pending miss heads it, each entry points to the next, and the last one carries a tail flag. A lookup compares its line with every pending or waiting entry at stage 3, and a READ or WRITE that matches is linked behind the tail. A WRITE that waits copies its data into its entry's fill slot before the line register is given back.

The FILL's install marks the head filled and makes the next entry ready. A ready entry is replayed through the pipeline like a new request but skips the miss-queue check. A replayed WRITE is first loaded from its fill slot into the line register. The replay's decision frees the entry and makes the next one ready. A replayed READ that misses again (its line was evicted in between) becomes the new pending miss and keeps its chain. A filled entry is freed when its RDATA enters the output queue.

A replay is never answered with RETRY, because the requests behind it are already ordered after it. A replay whose dirty victim finds no writeback slot stays in its entry with nothing sent and is replayed again later. A replay that misses when its set has no way that is neither fill-pending nor held also stays in its entry, but it is not offered for admission again until a FILL's install or a replay's decision has changed the miss queue, since only these free a way. Until then it neither holds ``req_ready`` low nor claims the line register, so the FILL that frees the way can be taken. The miss queue, not the tag entry, says which ways are fill-pending or held: each entry keeps its way (a waiting request the way of the entry ahead of it), and every lookup marks the ways of its set that entries of other lines keep.

Victim choice and the PLRU update are those of Bauska-LLC interface, Cache behaviour. A READ miss with a dirty victim reads the victim in its own command slot. A WRITE miss with a dirty victim reads the victim in its slot and queues its own write behind it.

Buffer slots
~~~~~~~~~~~~

The 32 slots of the 64x256 macro are used as follows. Slot s occupies words 2s (line bits 255 to 0) and 2s + 1 (line bits 511 to 256).

.. list-table::
   :header-rows: 1

   * - slots
     - use
     - taken
     - given up
   * - 0 to 15
     - data of a WRITE waiting in miss-queue entry s
     - when the WRITE is linked behind a pending miss
     - when its replay is decided
   * - 16 to 23
     - writeback slots 0 to 7, dirty victims
     - at the decision of the miss
     - when the WB has left and any rewrite is issued or dropped
   * - 24 to 31
     - read slots 0 to 7, demand and scrub reads
     - when the read command is registered
     - when the response has left (scrub: when the line is clean or its rewrite is done, and on the final revision's engine path when both beats are in the scrub buffer)

A clean demand line that goes straight to the response register never writes its slot. A FILL's data is not copied into the buffer. Its RDATA is sent from the line register, which holds it until then. A read slot is taken at the edge that registers its command (edge t). A clean line that goes straight out gives it up at edge t + L + 4, one edge after its beat 0 reaches the last return stage, and the free slot is registered before the scheduler sees it, so the slot can be taken again at edge t + L + 6. At one read every two cycles that is (L + 6)/2 slots, so the eight read slots keep the full rate up to L = 10, the longest latency of the array.

The macro has one port. Its users are served in this order of priority:

.. list-table::
   :header-rows: 1

   * - priority
     - user
     - access
   * - 1
     - landing beat from the last return stage
     - write, beat 0 and beat 1 in consecutive cycles
   * - 2
     - second word of a response read-out
     - read
   * - 3
     - correction patch in progress (word 0 written, word 1 read and written)
     - read or write
   * - 4
     - first word of a response read-out
     - read
   * - 5
     - WRITE data into its fill slot
     - write
   * - 6
     - line register load (replay or rewrite)
     - read
   * - 7
     - correction patch start (word 0 read)
     - read

A landing beat is never refused, because the eDRAM cannot wait. The other users are arranged so that a landing never breaks their sequences. A response read-out starts only when the last return stage holds no beat and the delay stage holds no beat 0, so its two reads never meet a landing. A patch, once started, lets only landings in between the read and the write of a word, and a write leaves the macro output unchanged. The remaining users move one word at a time and simply wait for a free cycle. While the second word of a response read-out waits for room in the output queue (see Responses), no user reads the macro, because its output still holds that word.

Command scheduling
~~~~~~~~~~~~~~~~~~

The command register is loaded at every edge that starts a phase-1 cycle. The candidates, in order:

#. the oldest queued command that can issue and has no older queued command to the same line;
#. the decided command, when nothing is queued and it can issue;
#. a corrected rewrite whose line register is loaded and encoded.

A read can issue only when a read slot is free and fewer than two landed lines wait in their read slots to be sent (see Responses), and a victim read, which already holds its writeback slot, at any time. A write can issue only when the line register holds its encoded line. A decided command that cannot issue, and the write of a WRITE miss with a dirty victim, go into the command queue of four entries. The write behind a victim read goes out at the next command edge, in the slot kept empty after its WRITE. Admission stops while the queue holds two commands, or one command while the previous lookup slot was used, because a queued command goes first and would push the decided command of every later slot back by one. After that check only the two messages in stages 1 to 3 can add to the queue, at most two commands each, so four entries are enough. A queued command may pass an older one that waits, but never one to the same line index, so a write is not held up by a read to another line that waits for a slot.

A write's beat 0 is registered with the command and beat 1 at the next edge. The encoder runs on the line register in the cycle after it is loaded, and the check bits are registered, so a WRITE admitted at edge 0 has its check bits at edge 2, two edges before its command. Line error injection flips the beats from a register of 553 bits, one for each codeword position, which is decoded from ``INJECT_LINE0`` to ``INJECT_LINE3`` in the cycle after one of them is written. The column of each beat is then a multiplexer and an XOR after flops. The beat is selected by eight kept copies of the beat register, one for each group of 35 columns, because synthesis would merge a single one with the return slots' equal register of the write issue, which stands away from the write data register.

Read return and correction
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each read command pushes its slot into a FIFO of reads in flight, and beat 0 of each returning line pops it, since the eDRAM returns lines in command order. At edge 2 of the return the last stage holds beat 0 with its syndrome. In that cycle:

* a clean demand line or victim whose response is at the head of the response queue, with room for both beats in the output queue, goes straight to the response register and frees its slot;
* a clean scrub line is dropped and reported to the walker;
* in the final revision, a scrub line with errors whose read was issued with the scrub engine enabled goes to the scrub buffer and gives its slot up (see Final revision);
* any other line lands in its slot, beat 0 in this cycle and beat 1 in the next, and a clean demand line or victim that landed can still go out from the first late stage in the next cycle or from the second in the cycle after (one or two cycles later than straight out, still within the read-to-response bound) if its response has reached the head by then;
* a nonzero syndrome of a line that lands is pushed with the slot number into the correction queue.

The zero flag is the one result that beat 1's syndrome tree must deliver in the cycle after beat 1 is sampled. Beat 0's partial syndrome and beat 1's check columns are ready early, so their XOR is formed first and compared with beat 1's data sum, bit by bit. Only one XNOR and a 41-input AND tree then follow the data tree.

The correction queue has 16 entries, one for each slot a read can land in, and is served in order by ``bch_corrector``. A result is patched into the slot: each word is read, the data positions (position p is line bit p - 41) are flipped, and the word is written back. The positions that fall in a word are decoded into registers in the cycle before its write, which works on the same word, so the write data is the macro output XORed with a mask that comes from flops. The slot then holds the corrected data, and both the response and the rewrite read it from there. An uncorrectable line is left as read and marked for ``rsp_err``. The counters are pulsed when the result is taken.

A corrected line is rewritten unless a write to its line index has been issued since its read. Every write command compares its index with all busy slots and marks the matching ones superseded. The rewrite loads the line register from the slot, encodes it, and issues in a slot that no request uses. If the line was superseded meanwhile, it is dropped instead.

The base revision holds admission from the cycle after a nonzero zero flag is registered until the queue is empty, the corrector is idle and the last result is patched. Lines already in flight keep returning, and clean ones keep leaving.

Responses
~~~~~~~~~

Decisions push their responses into a response queue of 16 entries, in decision order. An entry is RDATA of a demand read, RDATA of a FILL, RDATA of zero data (tag lost), MISS, RETRY or WACK, and may carry a WB before it. The head is served when its data is at hand:

.. list-table::
   :header-rows: 1

   * - head
     - source
     - beats enter the output queue
   * - MISS, RETRY, WACK
     - the entry
     - at the next edge
   * - RDATA of zero data
     - the entry
     - at the next two edges
   * - RDATA of a FILL
     - the line register
     - at the next two edges
   * - RDATA or WB, clean line at edge 2 of its return
     - the last return stage
     - at the next two edges
   * - RDATA or WB, clean line at edge 3 of its return
     - the first late stage
     - at the next two edges
   * - RDATA or WB, clean line at edge 4 of its return
     - the second late stage
     - at the next two edges
   * - RDATA or WB, line in its slot
     - buffer read-out
     - two and three edges later

Demand reads are issued in decision order, so their lines return in the order of their RDATA entries, and a small FIFO of their read slots tells the head which slot is its own. What the head waits on (its slot, the slot's state, whether its line arrives next and whether it must wait for an older response) is registered a cycle ahead, so the choice in each cycle starts from flops. The slot's state is registered with the return of the current cycle already applied, so a line whose beat 0 is in the last stage counts as clean or being corrected in the next cycle, not two cycles later. The entry behind the head is held in a register of its own, and the same registers are kept for it, taken with the demand read after the head's when the head is RDATA of a demand read. After a one-beat or zero-data response, the RDATA of a FILL, or a line set aside, the next head is served at once from them, so a run of MISS responses costs one cycle each. The exception is an entry to the line just set aside, which waits a cycle for the flag that holds it. After any other action of the head the port stays idle for one cycle while the registers catch up, which a two-beat message needs anyway.

A READ miss with a dirty victim owes three beats (WB and MISS) in a lookup slot of two cycles, so it leaves the response channel one beat further behind the returns. Later clean lines land and wait in the late stages, and the second late stage covers two such beats. For example, take two READ misses with dirty victims and then two clean READ hits at eDRAM latency 4, with beat 0 of the first clean line sampled at edge 0. The WB and MISS of the first miss are taken at edges 0 to 2 and those of the second at edges 3 to 5. The first clean line lands, is taken from the second late stage in the cycle before edge 5 and has its first beat taken at edge 6. The second clean line follows at edges 8 and 9, also 6 cycles after its beat 0.

A third such miss would put the channel three beats behind, and the lines after it would pass both late stages and wait for read-outs that the landing beats of the lines behind them keep from the buffer port. The ring is therefore held from stage 3 of every lookup that may evict a dirty line until the victim has come back clean or has been patched (see Holding the ring below). The hold starts at the edge after that stage, so only the messages that the ring handed over before it can follow such a miss: one, or two when the miss itself waited a cycle in the port register. A clean line from the ring therefore follows at most two dirty misses without a pause, and it is never more than two beats behind the returns.

A head RDATA is set aside in its slot, and the head moves on, in three cases:

* its line is being corrected, or arrives with errors;
* its clean or patched line has passed both late stages while the returns or a patch hold the buffer port;
* it waits for a set-aside RDATA of its own line address.

In the second case the output queue need not have room. While ``rsp_ready`` is low, each line that lands is set aside as it reaches the head, one a cycle, so the head keeps up with the returns. When ``rsp_ready`` rises the head is the oldest response whose line is still to come, and that line goes straight out or from a late stage once the three beats of the output queue have left. For example, take a stream of clean READ hits at the full rate at L = 4 with ``rsp_ready`` low for 10 cycles. When the head waited for room before a line was set aside, the lines that had landed stayed at the head after ``rsp_ready`` rose, the lines still in flight passed their late stages behind them, and one of them then waited in the buffer while the stream went on and left 159 cycles after its beat 0. Every line of the stream now leaves within 6 cycles of its beat 0 or has ``rsp_ready`` low in its window.

A set-aside line is sent ahead of the head as soon as its slot holds a clean or patched line and a read-out can start. The head waits while a set-aside line with the head's line address has not left, so responses to one line keep their order, and a line of another address overtakes it. An RDATA of the third case keeps a mask of the set-aside lines that held it, and it is sent only after all of them have left. One such RDATA is set aside at a time, and a second one waits at the head, where it lets later entries pass as any waiting head does (see below). For example, take READ A with two wrong bits, READ A again, a clean READ B and READ A once more. The first RDATA of A is set aside when its line arrives, the second is set aside with the first one's slot in its mask, RDATA B leaves 4 cycles after its beat 0, and the last RDATA of A waits at the head until both have left. Before the RDATA of the third case was set aside, RDATA B waited for the correction and left 61 cycles after its beat 0. With three READs of A with one wrong bit and then a clean READ C (case (h)), the third RDATA of A waits at the head while the second is held, and RDATA C passes it and leaves 4 cycles after its beat 0. While the third RDATA of A could not be passed, RDATA C waited for both corrections and left 103 cycles after its beat 0.

A WB is never set aside. A head whose WB line is being corrected waits for it, which keeps the WB ahead of the MISS or WACK of its request and of any later MISS for its line. A WB is held only by the line of the request that caused it, so it may pass an older RDATA of its own line that is being corrected. Both carry data read from the eDRAM in request order, so neither requester sees the other's effect.

A head that waits lets the entries behind it pass. It waits when it is a WB whose victim is being corrected, a WB whose victim has passed the late stages while the returns hold the buffer port, a response other than a demand RDATA held by a set-aside line, or a demand RDATA held by a set-aside line while the held register is taken. The decision is registered. An entry passes only when it is no WB and its line is not that of the head's request. A MISS, WACK, RETRY or RDATA of zero data must not be of the victim's line either. For an entry of the head's set its low 8 tag bits are compared with those of the WB slot's line, which is the victim's, since a full compare with the victim's tag did not fit under the placed utilization limit, so an entry whose tag differs from the victim's only in its upper 14 bits merely waits for the head. An RDATA of a hit or of a FILL skips that compare, because its line can be the victim's only after an install, which queues a response to that line between the two entries. The entry behind the head is served from its own registers, with the head left in place. In the cycle after an entry passes only the head can act, whose own registers are still valid, while the next entry is loaded into those registers. The places of the entries that passed stay counted until the head leaves, when they are freed together with it. A passing entry's demand read is taken out of the read FIFO behind that of a head which is a demand RDATA, and the head's read moves up by one place, so the FIFO keeps its order. For example, a READ miss whose dirty victim has four wrong bits, followed by a clean READ hit of another way of the victim's set whose low 8 tag bits equal the victim's, gives the hit's RDATA 4 cycles after its beat 0 while the WB waits for its patch (case (a) of ``+test=read_response``).

An entry behind a waiting head that cannot pass (a WB, or a response of the head's line or of the victim's line, or one held by a set-aside line) would keep every later entry waiting as well. A search therefore looks behind it, one entry a cycle, for an entry that may pass both. A candidate has no WB part, its line differs from the head's, from that of the entry that cannot pass and from the recorded line (below), and no set-aside line holds it. A demand RDATA can always be one, since its line can never be that of a victim whose WB still waits. A WACK, a RETRY, or an RDATA of a FILL or of zero data, can be one only while neither the head, the entry that cannot pass nor any entry stepped over has a WB part, since a WRITE may install the line of a WB that still waits and its WACK must follow that WB. The search steps over entries of the line of the entry that cannot pass, over MISS entries, since a later request to their line waits for the FILL and the FILL's RDATA stands between, and over entries already sent ahead. Any other entry that is no candidate, such as a WACK with a WB, a RETRY while a WB waits, or an RDATA held by a set-aside line of its own address, is stepped over once its line is recorded in a register, and the search stops at a second such line. A RETRY's line is recorded because a WRITE miss right after it takes no miss-queue entry, so its WACK can stand behind the RETRY. The entries are read at the queue index that reloads the following registers, which the search moves back, and the compares are registered a cycle before the swap. When a candidate is found, the two swap places: the following registers are loaded with it, and it may pass both the head and the entry that cannot pass, while the entries between keep their places. When it leaves, its queue entry is marked as sent ahead, the registers take the entry behind the head back, and the search goes on behind the marked place. The line of the entry that cannot pass is kept in a register of its own, and the cycle after each swap checks the entry right behind the swapped one in the same way. When that entry is a candidate as well, the following registers take it as the swapped one leaves, without going back to the entry stepped over, so a second clean line that lands two cycles behind the first still finds the late stages (a variant of case (f) with two clean hits, 4 cycles). A swap is undone only while no such follower is lined up, because the reload index points at the follower then. A marked entry is dropped without a beat when it reaches the head or the place behind a waiting head. The RDATA's demand read leaves the read FIFO with it, and the reads of the demand RDATAs stepped over move up by one place. While a search or a swap holds the following registers, the head does not act, nor is it set aside as a held RDATA, and both are undone in the cycle after the head stops waiting. For example, take two READ misses whose dirty victims have 4 and 1 wrong bits and then a clean READ hit of a third set, all taken before the ring hold begins. The hit is third, behind two WBs that wait for their patches, and its RDATA is taken 4 cycles after its beat 0 (case (b)). The same holds for a clean hit behind a miss for the first victim's own line (case (c)). Or take READ X with 4 wrong bits, WRITE X, two more READs of X and a clean READ hit Y: the WACK of X waits for the set-aside RDATA of X, the two RDATAs of X behind it may not pass it, and Y is found behind them and leaves 4 cycles after its beat 0 (case (f)). With a MISS of an empty set, the WACK of a WRITE of another line, or a MISS with a WB between the RDATAs of X and the clean hit, the search steps over the MISS and the WB, or swaps the WACK in first, and the hit leaves 4 or 5 cycles after its beat 0 (case (g) and its variants, 52 to 55 cycles when the search stopped at any entry but an RDATA of X). A replayed READ is held back while such responses wait (see Admission and req_ready), so it is decided only once they can leave, and its RDATA is taken 4 cycles after its beat 0 behind two or three such misses (case (d) and its variants).

The cycle after the WB beats of a MISS or WACK carries no new beat, since the second beat is still to enter the output queue. A demand RDATA of another line behind such a head passes in that cycle, and is set aside there if its line has landed or is being corrected, because it would have passed both late stages by the time the one-beat response is out of its way. Set aside after the one-beat response instead, it took a cycle of its own with no beat, and the channel lost an edge. For example, in a stream of READ misses with dirty victims at the full rate, a clean line set aside just after a MISS left one edge without a beat, so the next clean line lost the exception of six older beats and left 23 cycles after its beat 0. It now leaves within 6 cycles.

Holding the ring. The response port keeps a registered flag (``behind``) that holds ``req_ready`` low. It is set while a set-aside line waits for its read-out, while a head waits (a WB for its patch or for the buffer port, or a response held by a set-aside line), and from the decision of a dirty eviction until its victim has come back clean or has been patched. The tag pipeline's flag of a lookup at stage 3 that may evict a dirty line covers the decision cycle itself. With the ring held, the returns stop about L + 8 cycles after the last read was admitted, so the read-outs find the buffer port free and the waiting lines leave at one every two cycles. A dirty eviction holds the ring until its victim returns, about L + 6 cycles after its decision, so READ misses with dirty victims no longer follow each other at the full rate, while clean hits and clean misses are not held. In ``+test=fullrate`` the 900 messages take 8 us against 6 us without the hold.

Holding the reads. Lines that land while ``rsp_ready`` is low wait in their read slots, and those whose responses stand behind a MISS or WACK that waits for the channel are not set aside, since they have not reached the head. A READ whose command is issued after ``rsp_ready`` rises would land behind them, and their read-outs, which need two cycles free of returns, leave the channel idle while its own beats land. The response port therefore keeps a registered flag that is set while two or more read slots hold a landed clean or patched line whose response has not been sent, and the scheduler issues no read while it is set. For example, with mixed READs and WRITEs and ``rsp_ready`` low for 150 cycles, a READ taken during the stall has its line land once the lines ahead of it have nearly drained, and its RDATA is taken 5 cycles after its beat 0 at every L from 4 to 10 (case (e)). A single waiting line does not set the flag, because a line that leaves from a late stage waits in its slot for a cycle or two in ordinary streams. Responses that need no read can also stand ahead of a line still to land: the WACKs, MISSes and WBs of messages taken while ``rsp_ready`` was low. From the first cycle with ``rsp_ready`` low, the port therefore holds the reads until the line of the next demand read can leave as it lands. Demand reads issue in the order of their RDATAs, so the next read belongs to the oldest RDATA whose read has not issued. The port keeps those RDATAs in a FIFO of four places (the command queue holds no more), each with the beats pushed between the RDATA before it and itself: one for each MISS, RETRY and WACK, and two for each WB and each FILL or zero-data RDATA. A register (``ahead_read``) counts the beats that need no read ahead of the next read's RDATA. It falls as beats leave, and when a read issues, the beats between its RDATA and the next one join it. The read waits while that count, with two for each demand line read and not sent and two for each landed line, comes to five or more. A landed line that is still queued is counted twice, which only holds a read a little longer. Beats behind the RDATA are not counted, because nothing passes an RDATA whose read has not issued, so they cannot leave first. A read issued with fewer than five beats ahead lands at least five cycles later, by which time they have left.

The count alone would hold a read whenever three lines are owed, which stops clean hits at the full rate. A read may therefore also go when the cycles with ``rsp_ready`` high since the previous demand read outnumber the beats queued between the two RDATAs, counted up to the cycle before the flag is registered. The previous line and the beats between then fill the channel until the new line lands, so a line that leaves within the bound is followed by one that does as well, and clean hits still issue every two cycles. This rule does not apply while the port's ``behind`` flag holds the ring (a set-aside line, a waiting head or an open dirty victim), because a response that the previous RDATA passed, or a WB still waiting for its victim, stays ahead of the new line without being among the beats between the two RDATAs, and a set-aside line needs the returns to pause for its read-out. Nor does it apply after seven cycles of ``rsp_ready`` low since the previous read, because the lines that land in a stall lose their late stages. The hold ends once the beats that need no read, with two for each landed line, fall below five and no RDATA waits for its read. With ``rsp_ready`` high throughout it never applies, so the request-to-command bound is untouched in streams without a stall.

For example, in case ``stall_hold`` of ``+test=backpressure`` at L = 7, READ A, three WRITE hits, READ B and a WRITE hit are taken behind the messages of a stall, and ``rsp_ready`` rises 159 cycles after A is taken. A's read issues once fewer than five beats stand ahead of its RDATA. B's read waits until the cycles with ``rsp_ready`` high since then outnumber the three WACKs between the two RDATAs, so the WACKs have left when B's line lands, and B's RDATA is taken 4 cycles after its beat 0. Lines that land while older beats are still owed would pass their late stages and wait for a read-out, which needs a pause in the returns. The hold keeps them from landing there, so in ``stall_overtake``, where two more READs of one line and READs taken as the stall ends follow, every clean line leaves 4 cycles after its beat 0 at every L from 4 to 10, and the clean lines of ``stall_mix`` and ``stall_random`` within 6.

This is what bounds the read-to-response figure. A clean line meets the bound when it is served by its second late stage with room in the output queue. Only an older response whose data is not at hand can keep it from the head: a line in flight, which returns ahead of it, a line being corrected, which is set aside at once, a WB waiting for its patch, which the line passes, or a line that waits in the buffer for a read-out. A request from the ring is taken only when no set-aside line waits, no head waits and every dirty victim is back clean or patched, so of the responses that could keep it waiting only those of the one or two messages handed over before a hold began can be ahead of it. Apart from those two messages, the responses ahead need at most two beats for each lookup slot, so the channel is at most two beats behind the returns, which the second late stage covers. Lines that landed while ``rsp_ready`` was low are set aside as they reach the head, and an RDATA among them that waits for a set-aside line of its own address lets the later entries pass, so a line that returns after ``rsp_ready`` rises is not kept behind them, and the output queue drains its three beats in three cycles. For example, after READs that go round a group of two to five lines, a stall of 7 cycles left a second RDATA of a group line at the head behind its set-aside first one, and a later clean line waited for the read-outs and left up to 21 cycles after its beat 0. It now leaves within 6 (case (i)). The search passes an entry that cannot pass a waiting head, the entries of that entry's line, MISS entries and one entry of another line behind it. A clean line still waits for the head when two entries of two other lines that are no candidates stand between it and the head, such as two WACKs with WBs, or when the search has stepped over 15 places. With the ring and the replays held, only the one or two messages handed over before a hold began, and the messages taken before a corrected line lands, can stand there, and no run of the testbench reaches it.

The output queue has three entries, the first of which is the ``rsp_*`` register. ``rsp_ready`` only moves the entries and keeps a waiting beat in the insert schedule (see below). An entry that loads takes the beat behind it when that beat is there and the new beat otherwise, which the occupancy alone decides, so ``rsp_ready`` reaches the clock gates of the entries and the header flops of the insert schedule, and not the 256-bit multiplexers. The source of a new beat (return path, buffer, line register, late stage or zero) is decoded in eight groups of 32 bits, each from its own kept copies of the flops that say whether the following response is served, whether an entry passes, and whether a beat waits in the insert schedule. In run 2026-12-22-route-a a single decode steered all 256 bits along the south edge, where the data pins stand beside their columns, and its buffer tree and wire cost 83 ps of setup. The opcode, error and last flags of the entries are reset, as is the write flag of the command register, so that every control port is known from reset on, while the data fields are not. A message from the return path, the late stages, the line register or zero data starts only when the queue, counting the beats already scheduled, has room for both its beats without any leaving, because those sources do not hold their data. A read-out needs room only for its first word. Its second word may wait in the insert schedule while the queue is full, since the macro is not read again until it has entered, and so may a one-beat response. A read-out can therefore start while the second beat of the message before it is still to enter, so read-outs follow each other every two cycles, and a MISS or WACK follows the second word of its WB read-out without a gap. No beat of another message comes between the two beats of RDATA or WB. When ``rsp_ready`` stays low, the output queue fills first, then the response queue, and then admission stops and ``req_ready`` falls as the port and skid registers fill. Every message that is taken therefore has a place for its response.
