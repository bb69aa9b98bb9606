Bauska-LLC interface
====================

One Bauska-LLC slice controls a 512 KB eDRAM slice of the last-level cache: 8,192 lines of 64 bytes, in 8 ways of 1,024 sets. It serves whole-line requests from the ring stop, talks to the eDRAM array through a command port and a read port, and is configured over AHB-Lite. Every line is stored as one 553-bit BCH codeword that corrects four errors and detects five. This document gives what is seen at the ports and in the registers, fully enough to verify the block from. The internal design is in the specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - meaning
   * - ``clk``
     - core clock, 1.066 GHz (938 ps). Every port but the AHB ports and ``hresetn`` is sampled and driven on its rising edge.
   * - ``rst_n``
     - core reset, active low, asynchronous to ``clk``. It must stay low for at least 4 ``clk`` cycles.
   * - ``hclk``
     - fabric clock, 400 MHz, asynchronous to ``clk``. The AHB ports are sampled and driven on its rising edge.
   * - ``hresetn``
     - fabric reset, active low. It may be asserted at any time and is released synchronously to ``hclk``, as AHB-Lite allows.

``rst_n`` is synchronized to ``clk`` by two flip-flops on both edges, so the block sees its assertion 2 or 3 cycles late. At the first ``clk`` edge after the synchronized assertion, ``req_ready`` and ``rsp_valid`` are driven low, and one cycle later the core logic enters reset. These outputs therefore change only on a ``clk`` edge, never when ``rst_n`` falls. A beat transferred at that first edge is taken and then lost with the rest of the state.

A core reset alone does the following:

* Every request in flight and every response not yet transferred is dropped. The ring stop learns of the reset from the system, not from a port. It treats the requests that the slice had taken and not answered as lost, and drops a response message whose beats stop part way.
* The configuration registers and counters return to their reset values.
* After the synchronized release, the init walk invalidates every tag and clears the PLRU state and the weak-line table. It takes 320 cycles. ``req_ready`` stays low until it ends, and ``STATUS.init_done`` is then set.
* ``edram_cmd_valid`` is low and ``edram_cmd_phase`` is 0 while the core is in reset. Read beats that the eDRAM returns for commands issued before the reset are ignored.
* A leading WRITE or FILL beat with ``req_last`` set, the tail of a message that the reset cut, is taken and dropped.
* An AHB access that is waiting on the core, or that arrives before the init walk ends or within 3 ``hclk`` cycles after it, completes with an ERROR response.

A fabric reset alone abandons the AHB access in progress and never performs an earlier access again. A write whose request had already crossed into the core may still take effect, because the core completes a request that it has seen and the result is then thrown away. A read has no side effect. The configuration and counters keep their values, and an access in the first cycle after ``hresetn`` rises is taken (it waits in its data phase until the abandoned request has finished crossing). While ``hresetn`` is low, ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY.

Ports
-----

All ports are registered at the block boundary. Port delays are budgeted from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``req_valid``
     - 1
     - in
     - request beat valid
   * - ``req_opcode``
     - 2
     - in
     - READ (0), WRITE (1), FILL (2), reserved (3)
   * - ``req_id``
     - 8
     - in
     - requester's transaction id
   * - ``req_addr``
     - 40
     - in
     - line address. Bits 5:0 (byte offset) and 7:6 (slice) are ignored.
   * - ``req_data``
     - 256
     - in
     - one half of a line: line bits 255:0 in beat 0, 511:256 in beat 1
   * - ``req_last``
     - 1
     - in
     - last beat of the message
   * - ``req_ready``
     - 1
     - out
     - the slice takes the beat at this edge
   * - ``rsp_valid``
     - 1
     - out
     - response beat valid
   * - ``rsp_opcode``
     - 3
     - out
     - RDATA (0), MISS (1), WB (2), RETRY (3), WACK (4)
   * - ``rsp_id``
     - 8
     - out
     - id of the request answered
   * - ``rsp_addr``
     - 40
     - out
     - line address, with bits 7:0 zero
   * - ``rsp_data``
     - 256
     - out
     - one half of a line, as for ``req_data``. Zero in one-beat messages.
   * - ``rsp_err``
     - 1
     - out
     - the data could not be corrected, or a tag of the set was lost
   * - ``rsp_last``
     - 1
     - out
     - last beat of the message
   * - ``rsp_ready``
     - 1
     - in
     - the ring stop takes the beat at this edge
   * - ``edram_cmd_valid``
     - 1
     - out
     - command valid, only while ``edram_cmd_phase`` is 1
   * - ``edram_cmd_write``
     - 1
     - out
     - write (1) or read (0)
   * - ``edram_cmd_addr``
     - 13
     - out
     - line index ``{way, set}``
   * - ``edram_cmd_phase``
     - 1
     - out
     - array phase. It toggles every cycle out of reset, starting at 1.
   * - ``edram_wr_data``
     - 280
     - out
     - write beat 0 with the command, beat 1 in the next cycle
   * - ``edram_rd_valid``
     - 1
     - in
     - read beat valid
   * - ``edram_rd_data``
     - 280
     - in
     - read beat, beat 0 first
   * - ``ahb_hsel`` ``ahb_haddr[11:0]`` ``ahb_htrans[1:0]`` ``ahb_hwrite`` ``ahb_hsize[2:0]`` ``ahb_hwdata[31:0]`` ``ahb_hready``
     -
     - in
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]`` ``ahb_hreadyout`` ``ahb_hresp``
     -
     - out
     - AHB-Lite slave outputs
   * - ``scan_en`` ``test_mode`` ``scan_in[15:0]``
     -
     - in
     - scan shift enable, test mode, chain inputs. 0 in functional operation.
   * - ``scan_out[15:0]``
     -
     - out
     - chain outputs

Both handshakes are the usual valid and ready: a beat moves at a rising edge of ``clk`` where valid and ready are both 1. A driver holds a beat that has not moved, and never withdraws it. ``req_ready`` comes straight from a flip-flop and does not depend on ``req_valid`` in the same cycle.

Request messages
----------------

.. list-table::
   :header-rows: 1

   * - opcode
     - beats
     - meaning
   * - READ
     - 1
     - read the line
   * - WRITE
     - 2
     - write the whole line (every byte), dirty
   * - FILL
     - 2
     - the memory's copy of a line that the slice reported with MISS, carrying that MISS's id and address

Every beat of a message carries the message's opcode, id and address, and the last beat has ``req_last`` set (so a READ always has it set). The beats of a two-beat message may be separated by idle cycles, but no beat of another message comes between them. A reserved opcode is taken and dropped, one beat at a time.

The slice takes at most one message every two cycles. ``req_ready`` is low in the cycle after each one-beat message is taken, for the pipeline slots that replays, scrub or a second eDRAM command use, during a correction stall (base revision), during reset and the init walk, while the response room is down to what requests already taken may still need, while a line waits in the slice to be sent after others have passed it, and from the decision of a miss that evicts a dirty line until that line has been read back without errors or corrected. It never waits for a miss-queue entry or a buffer slot, because only a FILL can free those, and FILLs arrive on this channel.

The requester must follow these rules:

* An id is not reused until its request has had its final response: RDATA for a READ (after MISS and FILL if it missed), WACK for a WRITE, or RETRY for either. This holds across a core reset: an id whose MISS was seen before the reset stays in use until its FILL has been sent.
* A FILL is sent only after its MISS, once, with the MISS's id and address.
* The ring stop drains the response channel without waiting on the request channel.

Response messages
-----------------

.. list-table::
   :header-rows: 1

   * - opcode
     - beats
     - meaning
   * - RDATA
     - 2
     - line data for a READ. ``rsp_err`` is set on both beats if it could not be corrected.
   * - MISS
     - 1
     - the READ missed. The ring stop fetches the line and sends a FILL with this id and address.
   * - WB
     - 2
     - writeback of a dirty victim, with the victim's address and the id of the request that evicted it
   * - RETRY
     - 1
     - the READ or WRITE was not done and must be sent again
   * - WACK
     - 1
     - the WRITE is done

Every beat carries the message's opcode, id and address, and the last beat has ``rsp_last`` set. No beat of another message comes between the two beats of RDATA or WB.

Cache behaviour
---------------

The address of a request splits into tag (bits 39:18) and set (bits 17:8). Lines are identified by their line address, bits 39:8. Each set holds 8 ways, and every way is invalid, clean, dirty or fill-pending. A fill-pending way has been given to a READ miss whose FILL has not arrived yet.

Outcomes, for a request that finds no pending miss on its line:

.. list-table::
   :header-rows: 1

   * - request
     - lookup
     - responses
     - new state
   * - READ
     - hit
     - RDATA
     - unchanged
   * - READ
     - miss
     - WB of the victim if it was dirty, then MISS
     - victim way fill-pending for this line
   * - WRITE
     - hit
     - WACK
     - dirty, with the new data
   * - WRITE
     - miss
     - WB of the victim if it was dirty, then WACK
     - victim way dirty, with the new data
   * - FILL
     - matches a pending miss by id and line address
     - RDATA to that miss's READ, with the FILL's data
     - way clean, with the FILL's data
   * - FILL
     - matches no pending miss
     - none (dropped)
     - unchanged

A READ or WRITE whose line has any entry in the miss queue (a pending miss, or an earlier request still waiting) waits in the miss queue behind it, and is performed after the FILL, in order. The miss queue has 16 entries, which the pending misses and the waiting requests share. A pending miss's entry is free for later lookups once its FILL's RDATA has entered the output queue (the ``rsp_*`` register and its two-entry skid), and a waiting request's entry once its replay is decided. A WRITE miss takes no entry. A request that has entered the miss queue is never answered with RETRY: if its replay finds a resource busy, it keeps its place and is replayed again.

A READ or WRITE is answered with RETRY, and has no other effect, when it needs something that is not free:

* a READ miss or a request to a line with a pending miss, when the miss queue is full;
* a miss whose set has no way that is neither fill-pending nor held (a way is held while its line has requests waiting in the miss queue);
* a miss whose victim is dirty, when all 8 writeback slots are taken.

Victim choice. The victim is the lowest-numbered invalid way of the set. If there is none, it is the way that the set's tree PLRU points to, and if that way is fill-pending or held, the lowest-numbered way that is neither. The PLRU of a set is 7 bits, ``b[0]`` to ``b[6]``, all 0 after the init walk. The way that it points to is ``{w2, w1, w0}`` with ``w2 = b[0]``, ``w1 = b[1 + w2]`` and ``w0 = b[3 + 2*w2 + w1]``. A use of way ``{w2, w1, w0}`` sets ``b[0] = !w2``, ``b[1 + w2] = !w1`` and ``b[3 + 2*w2 + w1] = !w0``. A use is a READ or WRITE hit, a way given to a miss (READ or WRITE), and a FILL's install. Scrub does not change the PLRU.

Ordering
--------

* Requests to one line are performed in the order in which they were taken, and their responses to that line leave in that order. For example, READ A, WRITE A, READ A give RDATA with the old data, WACK, and RDATA with the new data. A RETRY may leave ahead of older responses to its line.
* A WB leaves before the MISS or WACK of the request that caused it, and before any later MISS for the victim's line.
* Responses to different lines may leave in any order. A clean line can overtake a line that is being corrected.
* Two requests to different lines of one set are independent, except that they compete for the set's ways.
* A FILL may arrive while later requests to its line wait. They are performed after the FILL's install, in order. Once the first of them has been performed, the others are all performed before any request that is taken from the ring after it, so no newer request of the set comes between them in the PLRU order or in the choice of a victim. A request taken before that may be performed before or after them.
* A WRITE may install a line whose older dirty copy still waits in the writeback buffer. That WB leaves first, and two WBs of one line leave in the order of their evictions.

Requests that arrive while a line of the set is in the writeback buffer see the cache as it is after the eviction: a READ of the victim's line misses, and its MISS leaves after the WB.

eDRAM port
----------

``edram_cmd_phase`` is 1 in the first cycle after the core reset ends and toggles every cycle. A command is valid only in a cycle where the phase is 1. The eDRAM samples ``edram_cmd_*`` at the rising edge that ends such a cycle. For a write, ``edram_wr_data`` holds beat 0 in the command's cycle and beat 1 in the next. For a read, the eDRAM returns beat 0 at the edge L cycles after the edge at which it sampled the command, and beat 1 at the next edge, each with ``edram_rd_valid`` set. L is a property of the array, fixed while the block runs, and anywhere from 4 to 10. The block works at every L in that range without being told it.

The line address of a command is ``{way, set}``: line index = way * 1024 + set.

Line code
---------

Every line is stored as a codeword of a binary BCH code over GF(2^10), shortened to 553 bits. The field is built on the primitive polynomial x^10 + x^3 + 1, with alpha a root. The generator is g(x) = (x + 1) m1(x) m3(x) m5(x) m7(x), where mi is the minimal polynomial of alpha^i, so g has degree 41. The minimum distance is 10: four errors are corrected and five detected.

The code is systematic. Data bit j of the line (j = 0 to 511, bit j of ``req_data`` in beat 0 for j < 256, bit j - 256 in beat 1 otherwise) is the coefficient of x^(41 + j), and check bit k (k = 0 to 40) the coefficient of x^k, in c(x) = x^41 d(x) + (x^41 d(x) mod g(x)). So codeword position p is check bit p for p < 41 and data bit p - 41 otherwise.

Column map. Each beat has 280 columns, which are the bits of ``edram_wr_data`` and ``edram_rd_data``. The columns of a beat form 8 groups of 35, and group g (0 to 7) holds data bits 32g to 32g + 31 of the beat and three other columns, which we call slots 3g, 3g + 1 and 3g + 2:

.. list-table::
   :header-rows: 1

   * - column in the group
     - holds
   * - 0 to 10
     - data bits 32g to 32g + 10 of the beat
   * - 11
     - slot 3g
   * - 12 to 22
     - data bits 32g + 11 to 32g + 21
   * - 23
     - slot 3g + 1
   * - 24 to 33
     - data bits 32g + 22 to 32g + 31
   * - 34
     - slot 3g + 2

Data bit i of a beat is line bit i in beat 0 and line bit 256 + i in beat 1. Slot s (0 to 23) holds check bit s in beat 0 when s < 21, and check bit 21 + s in beat 1 when s < 20. The other slots (21 to 23 in beat 0, 20 to 23 in beat 1) are spare columns. They are written as 0 and not decoded. For example, column 46 of beat 1 is group 1, column 11 of the group, so it holds slot 3, which is check bit 24.

The same map places the pins on the south edge: ``req_data[i]`` and ``rsp_data[i]`` stand next to the column that holds data bit i of a beat.

Outcomes of a read, by the number of wrong bits in the 553 coded columns:

.. list-table::
   :header-rows: 1

   * - wrong bits
     - response
     - counters
     - eDRAM
   * - 0
     - RDATA, ``rsp_err`` 0
     -
     -
   * - 1 to 4
     - RDATA with the corrected data, ``rsp_err`` 0
     - CORRECTED_LINES + 1, CORRECTED_BITS + the number of bits
     - the corrected codeword is written back, unless a write of that line was issued after the read
   * - 5
     - RDATA with the data as read, ``rsp_err`` 1
     - UNCORRECTABLE_LINES + 1, LAST_UNCORRECTABLE = the line index
     - not written
   * - 6 or more
     - not defined (may be miscorrected)
     -
     -

A dirty victim is decoded as a demand read is: with 1 to 4 wrong bits its WB carries the corrected data and it is counted, and with 5 its WB carries the data as read with ``rsp_err`` set. Errors in spare columns have no effect. A line whose codeword is corrected keeps its place in the order of its line: a later request to the line sees the corrected data. A line with wrong bits is never discarded.

A corrected line takes longer than a clean one, by about 10 + 553/P cycles, where P is the number of positions that the Chien search tests a cycle (16 in the base revision, so about 45 cycles). The request pipeline stalls while a line is corrected, with ``req_ready`` low, except for a scrub line that the final revision's scrub engine corrects (see Scrub).

Every read with wrong bits is counted, a scrub read and a demand read of the same line each on its own. In the final revision the demand corrector and the scrub engine can finish in one cycle. The counters then take the demand line first and the scrub line in the next cycle, so both are counted in full and LAST_UNCORRECTABLE ends with the scrub line's index.

Tags
----

Each way's tag entry is 31 bits: the 22-bit tag in bits 21:0, the 3-bit state in bits 24:22 (invalid 0, clean 1, dirty 3, fill-pending 4) and a 6-bit SEC-DED check in bits 30:25. A lookup corrects a single wrong bit in any entry of its set, counts it in TAG_CORRECTIONS, and writes the corrected entry back, so the error is counted once. A double error, or any pattern whose Hamming syndrome names no bit of the entry (syndrome 31), cannot be corrected: the entry's way is made invalid (its data is lost and never written back), and TAG_UNCORRECTABLE counts it. If the lookup then hits in another way, it goes on as a hit. Otherwise a READ is answered with RDATA of zero data and ``rsp_err`` set, with no MISS, and a WRITE goes on as a miss and is answered with WACK with ``rsp_err`` set. A replay that finds its own line's entry uncorrectable is answered by this rule, and later replays of the line miss as usual. A double error in a fill-pending entry leaves its pending miss in place. Its way stays kept for that miss, so no other miss is given it, and its FILL is installed there and answered with RDATA as usual.

Scrub
-----

With ``CONTROL.scrub_enable`` set and a nonzero ``SCRUB_RATE``, scrub puts one request into the pipeline every ``SCRUB_RATE`` cycles. It walks the line index from 0 to 8,191 and wraps. An invalid or fill-pending line is skipped without an eDRAM read. A valid line is read and decoded as a demand read is, with no response. A line with corrected bits is written back corrected, unless a write of that line was issued after its read, and counted as a demand line is. A line with two or more wrong bits (corrected or not) is entered into the weak-line table of 64 entries, and every 16th scrub slot revisits the oldest entry of the table instead of walking. Scrub slots are counted from 0 after each core reset, skipped lines included, so slots 15, 31, 47 and so on revisit. A revisit slot walks instead when the oldest entry was entered in one of the two slots before it. A revisit that finds fewer than two wrong bits removes the entry. When the table is full, a new weak line is not entered. Clearing ``CONTROL.scrub_enable`` keeps the walk index, so the walk resumes at the next line.

Scrub never changes the PLRU or the order of demand requests to a line.

In the final revision with ``CONTROL.scrub_engine_enable`` set, a scrub line with errors is corrected by the scrub engine and never stops the request pipeline, so ``req_ready`` does not fall for its correction. One scrub request is in flight at a time, and one whose line has errors stays in flight until its rewrite has been written or dropped. A rewrite is dropped if any write of that line was issued after the scrub read, including a write issued while the line was being corrected. A line read with the bit clear is corrected as in the base revision, so a change of the bit applies from the next scrub read.

Registers
---------

The AHB slave decodes ``ahb_haddr[11:0]``. Only 32-bit accesses (``ahb_hsize`` = 2) to word-aligned addresses are served. Any other access, and any access that a core reset answers with ERROR (see Clocks and resets), completes with the two-cycle ERROR response and has no effect. Unmapped addresses read as 0, and writes to them and to read-only registers are ignored. Every access waits (``ahb_hreadyout`` low) until the core has performed it, so a read shows the value that the core uses, and a write is in effect when it completes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x000000A0 (base), 0x000000B0 (final)
     - revision
   * - 0x004
     - CONTROL
     - RW
     - 0
     - bit 0 scrub_enable, bit 1 scrub_engine_enable (final revision only, reads 0 in the base). The engine bit is sampled as each scrub read is issued.
   * - 0x008
     - SCRUB_RATE
     - RW
     - 0
     - bits 15:0, cycles between scrub requests. 0 stops scrub, and 1 to 3 act as 4, so demand keeps at least half of the pipeline's slots.
   * - 0x00C
     - STATUS
     - RO
     - 0
     - bit 0 init_done
   * - 0x010
     - CORRECTED_LINES
     - RW
     - 0
     - bits 15:0, saturating. A write clears it.
   * - 0x014
     - CORRECTED_BITS
     - RW
     - 0
     - bits 15:0, saturating. A write clears it.
   * - 0x018
     - UNCORRECTABLE_LINES
     - RW
     - 0
     - bits 15:0, saturating. A write clears it.
   * - 0x01C
     - TAG_CORRECTIONS
     - RW
     - 0
     - bits 15:0, saturating. A write clears it.
   * - 0x020
     - TAG_UNCORRECTABLE
     - RW
     - 0
     - bits 15:0, saturating. A write clears it.
   * - 0x024
     - LAST_UNCORRECTABLE
     - RO
     - 0
     - bit 31 valid, bits 12:0 line index
   * - 0x028
     - INJECT
     - RW
     - 0
     - bit 0 line_armed, bit 1 tag_armed. Each clears when its injection is done.
   * - 0x02C
     - INJECT_TAG
     - RW
     - 0
     - bits 30:0, mask XORed into the next tag entry written
   * - 0x030 to 0x03C
     - INJECT_LINE0 to INJECT_LINE3
     - RW
     - 0
     - bit 15 enable, bits 9:0 codeword position to flip in the next line written

Error injection acts on the next write after it is armed. With ``INJECT.tag_armed`` set, the next tag entry written into a tag macro is XORed with ``INJECT_TAG`` and the bit clears. With ``INJECT.line_armed`` set, the next line written to the eDRAM (WRITE, FILL or corrected rewrite) has the codeword positions of the enabled ``INJECT_LINEn`` flipped, and the bit clears. A position above 552 flips nothing, and a position enabled in two ``INJECT_LINEn`` registers is flipped once. Like every register write, a write to ``INJECT_LINEn`` is in effect when it completes. A line whose write command is issued while that write still waits may be flipped at the old position or at the new one, so the positions are written before ``INJECT`` arms the injection.

Latency and throughput
----------------------

Cycles are counted between sampling edges.

.. list-table::
   :header-rows: 1

   * - figure
     - from
     - to
     - bound
   * - request to command
     - edge at which a READ is taken
     - edge at which the eDRAM samples its read command
     - 6 cycles, for a hit with no stall
   * - read to response
     - edge at which beat 0 of a clean line is sampled
     - edge at which the first beat of its RDATA is taken
     - 6 cycles, with ``rsp_ready`` high
   * - clean reads
     - READ hits offered on every edge, ``rsp_ready`` high
     - RDATA beats back to back
     - one line every 2 cycles
   * - demand correction under scrub (final revision)
     - edge at which beat 0 of a demand line with errors is sampled
     - edge at which the first beat of its RDATA is taken
     - equal under continuous scrub with the engine enabled and with scrub stopped, for a line that is isolated as Bauska-LLC specification, Final revision defines

The read-to-response bound holds whatever responses wait ahead of the line. A clean line behind a MISS, a WB or a line that is being corrected must also meet it. The one exception is a clean line whose window holds six beats of older responses, one taken at every edge from 1 to 6 after its beat 0 is sampled. Its RDATA then follows those beats, and the bound does not apply to it. Nor does it apply to a clean line that waits, by the order of requests to one line (see Ordering), for an older response to the same line. Three READ misses with dirty victims in one stream of reads without a pause can do this, because each owes three beats in two cycles.

A READ's command waits while two or more lines that have already been read wait in the slice to be sent (after ``rsp_ready`` has been low, for example), so that its line does not land behind them. Once ``rsp_ready`` has been low, a READ's command also waits while five or more beats stand ahead of its RDATA. They are counted as one for each MISS, RETRY and WACK ahead of it, two for each WB and each RDATA of a FILL or of zero data ahead of it, two for each line that has been read and not yet sent, other than a line being corrected, and two more for each such line that has returned and is still queued. Responses behind its RDATA are not counted, since they cannot leave first. The command may go earlier when the cycles with ``rsp_ready`` high, counted from the cycle in which the previous READ's command was issued to the second cycle before this one's, outnumber the beats of the responses queued between the two RDATAs. This does not apply while a response waits in the slice after later ones have passed it, or from the decision of a miss that evicts a dirty line until that line has been read back without errors or corrected (the times when ``req_ready`` is held for them, see Request messages), nor once ``rsp_ready`` has been low in seven cycles since the previous READ's command. The wait ends when fewer than five beats that need no further read, with two for each line that has returned and not been sent, remain and no READ's command waits. Such a READ is not a hit with no stall for the request-to-command bound.

Scan
----

In functional operation ``scan_en`` and ``test_mode`` are 0. In shift mode both are 1 and every clock runs at 100 MHz: the 16 chains shift one bit a cycle from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 14 hold the core's flip-flops and chain 15 the fabric's. The scan flip-flops invert, so a chain passes each bit through inverted or not, as the chain's length decides, and the two reset synchronizer stages are not in any chain.
