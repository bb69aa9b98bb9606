The ordering and replay rules of the slice were model-checked in Murphi before the request pipeline's RTL was written. There are three models under ``model/murphi``. The first, ``messages.m``, treats the slice as one atomic step per message and checks the messages between the ring stop and the slice. The second, ``pipeline.m``, follows the tag pipeline one array cycle at a time, with the tables that it reads and later writes. The third, ``scrub.m``, follows the final revision's scrub engine path one core cycle at a time. Each is built by rumur into a C checker and run by ``make model``, outside CI. A model fails when an invariant, an assertion, a liveness property or a cover point fails, or when it runs past its time limit (300 s).

All three models use the same reference. A READ is given its expected data at the point where it takes its place in the order of its line, which is the lookup (or, in the message model, the moment the slice takes it). A WRITE updates the reference at the same point. The ring stop holds the memory, sends FILLs with the memory's current data, writes WB data into the memory, and checks every response against the state of the id that it answers. A response that the id's state does not expect is an error.

Message model
~~~~~~~~~~~~~

The slice holds one set of two ways with a one-bit PLRU, a miss queue of two entries and one writeback slot. The ring stop has two ids and three lines of that set, so a miss evicts once both ways are valid, and two requests can meet on a line, a way, a queue entry or the writeback slot. Data takes two values. The request channel holds two messages and the response channel four, and the slice takes a request only while two responses still fit. Scrub is a read of a valid way followed, some steps later, by its corrected rewrite, which is dropped when the way's eDRAM line was written in between.

A core reset of the slice alone is included. It is allowed once, and only in runs that start with it enabled, so that liveness is also checked in runs where it cannot help. The reset empties the tags, the miss queue, the writeback slot, the scrub register and the unsent responses, and the lines' newest data falls back to what the memory holds. A WRITE or FILL at the head of the request channel may be cut, and its tail beat is then dropped by the slice. The ring stop keeps running. It treats every request that the slice had taken and not answered as lost, except that an id whose MISS it had seen stays in use until it has sent the FILL. That FILL reaches a slice with no pending miss and is dropped.

.. list-table::
   :header-rows: 1

   * - check
     - kind
     - what it states
   * - one copy of a line
     - invariant
     - no line is in two ways
   * - newest data kept
     - invariant
     - a line's newest data is in its way if valid, else in the last WB in flight, else in memory (lines with a WRITE waiting in the miss queue excepted)
   * - clean copy matches memory
     - invariant
     - a clean way holds the memory's data
   * - writeback slots counted
     - invariant
     - the slot count equals the WBs not yet sent
   * - READ returned stale data
     - assertion
     - RDATA carries the reference data of its READ
   * - response overtook an earlier one of its line
     - assertion
     - RDATA and WACK of one line leave in the order in which the slice took the requests
   * - MISS overtook the WB of its line
     - assertion
     - no WB of the missed line is still queued when the ring stop fetches it
   * - unexpected RDATA, MISS, WB, RETRY, WACK
     - assertion
     - each response matches the state of its id and line
   * - FILL matches no pending miss
     - assertion
     - only a FILL made stale by a reset finds no pending miss, and a stale FILL never matches one
   * - every request answered
     - liveness
     - from every state, a state with every id idle can be reached
   * - no deadlock
     - rumur
     - every state has a successor other than itself

The model has 1,398,934 states and takes about 20 s on 4 threads.

It leaves out the pipeline (every message is one atomic step), the second beat of WRITE, FILL, RDATA and WB, tag errors, uncorrectable lines and the weak-line table, and the response room behind ``req_ready``.

Pipeline model
~~~~~~~~~~~~~~

One step of the model is one array cycle, two core cycles. A message enters stage A, which reads the tag word from the macro. In the same step the update register is written into the macro, after the read, so the word that stage A has read misses the update that stage B has just made. In the next step stage B takes the word, or the update register when the message ahead of it made an update, and does the way compare, the miss-queue compare, victim choice and the tag update, and issues its eDRAM commands. Stage A takes the message in the request port first, then a replay, then scrub. The step after every WRITE admits nothing, because the RTL keeps that lookup slot for the write behind a dirty victim's read. The ring stop cannot put a message into the port while a replay waits for its slot, which is how the model sees ``req_ready`` (see P8). A correction in progress stalls both stages and the scheduler.

The eDRAM holds each line's data and whether it has bit errors, returns reads in issue order after any delay, and cannot be held off. Every read has a landing slot, reserved when it is issued: a read slot for demand and scrub reads, a writeback slot for victims. A line with errors puts its entry in the correction queue, which has one entry for each landing slot, so no line is ever discarded. The pipeline and the scheduler stall while the queue holds a line. The corrector finishes the oldest line at any later time and returns its data as read, which is the corrected data, and its rewrite is then issued unless a write to the same eDRAM line was issued after the read. Bit errors appear in any valid line at any time and are removed by a write or a rewrite.

Responses follow the holding rule of Ordering and progress. A response made at the lookup (WACK, MISS, or the RDATA of a FILL) is held while a landing slot still owes an older response of its line. A clean line leaving the eDRAM is held while an older line of the same address waits in the correction queue. A victim's WB is queued together with the MISS or WACK of the request that evicted it, and the victim's slot owes responses of both lines.

.. list-table::
   :header-rows: 1

   * - table
     - size in the model
   * - lines of the set
     - 2
   * - ways
     - 1
   * - ids
     - 2
   * - miss-queue entries
     - 2
   * - read slots (demand and scrub reads)
     - 1
   * - writeback slots
     - 1
   * - correction queue entries
     - 2
   * - held responses
     - 3
   * - data values
     - 2

P8 needs three ids, because with two the id of the waiting READ and the id of the FILL are both busy whenever a replay is ready. We ran the model with three ids outside ``make model``. Without the hold it fails the bypass check in about 1 s. With the hold it first failed the order check (``response overtook an earlier one of its line``) after 4.5 million states. The fault was in the model, not in the ordering rules. When a line held behind a corrected one was released, a later held response of its line kept waiting on that slot, because the released entries were copies that the release did not update. A newer read that took the slot again was then sent ahead of that response. The reference also cleared every other id's ``behind`` flag on any answer, which is exact only with two ids, so it now records by name which ids are ahead of each request. With both fixed, the safety checks pass with three ids (12,933,143 states in 89 s with the liveness property taken out), and so does the whole model, liveness included, with one data value (1,149,598 states in 26 s). The liveness proof with three ids and two data values does not finish in 300 s, so it is not a result. The two-id models of ``make model`` reach the same states as before.

Two lines in two ways never evict, so the model uses two lines in one way, where a miss to one line evicts the other. One read slot and one writeback slot are the smallest buffer where a demand read, a victim and scrub compete for slots and where two lines wait for the corrector at once. With two read slots the model has 46 million states and needs 745 s, most of it for the liveness proof. Three lines in two ways had reached 37 million states, still exploring, when they were stopped at 300 s.

It checks the same responses, data and order as the message model (the order being that of the lookup), with these properties of its own:

.. list-table::
   :header-rows: 1

   * - check
     - kind
     - what it states
   * - cached data is newest
     - invariant
     - a valid way's eDRAM line holds the newest data of its line
   * - newest data has one owner
     - invariant
     - a line not dirty in the tags, not owed by a victim's slot and not in a queued WB has its newest data in memory
   * - lookup met a pending way, FILL without its pending way, queue overflow, read of a line never written
     - assertion
     - none of these happens
   * - replay passed over by new requests
     - assertion
     - a waiting replay is passed by at most one message from the port before it is admitted
   * - every request answered
     - liveness
     - as in the message model

Cover points show that the update bypass, replays, a replay passed by a port message, the kept slot after a WRITE, the stall with a lookup waiting, dropped rewrites, two lines in the correction queue, held responses and a clean line held behind a corrected one are all reached. The model has 2,018,432 states and takes about 35 s on 4 threads (it had 3,292,637 states with replays admitted first, because the kept slot and the port's priority cut the interleavings). Taking out the update bypass, the drop rule or either holding rule makes it fail.

The model has one set, so the bypass never has to compare set numbers, and one way, so the PLRU is not exercised (the message model covers victim choice). The input register and the command register are folded into stages A and B, and a WRITE miss with a dirty victim issues its victim read and its write in one step, in that order. The port holds one message, so the rule that ``req_ready`` stays low while a complete WRITE waits in the port has nothing to act on. It leaves out resets (the message model has them), the eDRAM phase, the second beat of each line, the line register and the two free read slots that a WRITE needs for admission, the hold of ``req_ready`` for scrub and rewrites, the response room, the buffer port schedule, tag errors, uncorrectable lines, the weak-line table and the final revision's scrub engine, which the scrub engine model covers.

Scrub engine model
~~~~~~~~~~~~~~~~~~

The third model adds the final revision's scrub engine to a pipeline that is stepped one core cycle at a time, with ``edram_cmd_phase`` as a state bit. A message is admitted in a phase-1 cycle, passes three stage registers and is decided in the phase-0 cycle three edges later, and the command register is loaded at the edge that starts the next phase-1 cycle. The scheduler issues the oldest queued command that can issue, then the decided command when nothing is queued, then a corrected rewrite that is loaded and encoded. Admission holds for the kept slot after a WRITE, a ready rewrite, a correction, a line with errors in the last return stage (unless it is on the engine path), the command queue and the response room, and a WRITE or FILL also waits for the line register and two free read slots. These are the holds of Admission and req_ready, and nothing else stalls.

Every scrub read takes the engine path (``CONTROL.scrub_engine_enable`` is held at 1). For a scrub line with errors, beat 0 enters the scrub buffer at the edge after it reaches the last return stage, beat 1 at the next edge, and the read slot is given up at the first of these edges. The engine then finishes at any later cycle. A corrected line asks for the line register, which a slot rewrite gets first, and is issued through the scheduler's rewrite path or dropped. Every write command loads a registered index at its issue edge, and the superseded marks of the busy slots and of the scrub buffer are set from it at the next edge. The scrub buffer's mark is cleared at the scrub read's issue, so a write that comes before the capture counts too. The next scrub request is admitted only when the walker has its result and the engine is idle again.

Demand reads and victims with errors go through one corrector in arrival order, finish at any later cycle, and are rewritten from their slot unless superseded. Responses leave in decision order, and the head waits for its data. The eDRAM returns reads in order at any later cycle, with at least one cycle between lines, which covers every latency from 4 to 10 cycles. Bit errors appear in any valid line at any time. A core reset alone may fall once while the engine holds a line of the first scrub request. It clears the slice as in the message model, and the eDRAM lines are forgotten, so an assertion fires if any line is read before it is written again.

.. list-table::
   :header-rows: 1

   * - table
     - size in the model
   * - sets, ways, lines
     - 1, 1, 2
   * - ids
     - 2
   * - miss-queue entries
     - 1
   * - read slots (demand and scrub reads)
     - 2
   * - writeback slots
     - 1
   * - scrub lines in flight
     - 1
   * - command queue, response queue
     - 3, 2
   * - data values
     - 2 (symmetric)

One way and two lines are the smallest size at which a scrub rewrite meets both a WRITE to its line and a FILL of another line into the same way, since a READ miss of the second line evicts the first. Two read slots are the fewest that admit a WRITE at all. The miss queue of one entry makes a request that meets the pending miss, or a READ that misses while the entry is taken, get RETRY, which is the rule for a full queue, so the model has no waiting requests or replays.

.. list-table::
   :header-rows: 1

   * - check
     - kind
     - what it states
   * - cached data is newest
     - invariant
     - a valid way's eDRAM line holds the newest data of its line once its write has issued
   * - newest data has one owner
     - invariant
     - a line not dirty in the tags and not owed by a victim's slot has its newest data in memory
   * - READ returned stale data
     - assertion
     - RDATA, from a slot or from a FILL, carries the reference data of its READ
   * - response overtook an earlier one of its line
     - assertion
     - RDATA and WACK of one line leave in the order of the lookup
   * - scrub rewrite over a newer write, rewrite over a newer write
     - assertion
     - a rewrite that issues has seen no write to its line index since its read
   * - scrub rewrite dropped with no newer write, rewrite dropped with no newer write
     - assertion
     - a rewrite is dropped only when such a write was issued
   * - scrub buffer busy when its line arrives
     - assertion
     - a scrub line with errors always finds the scrub buffer free
   * - read of a line never written, queue overflows, unexpected responses, FILL matches no pending miss
     - assertion
     - none of these happens
   * - every request answered
     - liveness
     - from every state, a state is reachable in which every id is idle and the scrub request has finished

Cover points show that the scrub rewrite issues, that the scrub line is superseded by a WRITE, by a FILL and by a slot rewrite, that a write comes before the capture and after the slot is given up, that a slot rewrite and the scrub rewrite wait together, that a FILL whose RDATA waits holds the line register while the scrub rewrite waits, that a demand read runs during a scrub correction, and that a FILL from before the reset is dropped. With the scrub slot given up at beat 0's edge, the model has 2,353,303 states and took 76 s on 3 threads (``make model MODEL_THREADS=3`` on commit e5f6d12, 2026-12-24; it had 2,380,417 states and took 101 s on 2 threads under the earlier rule, where the slot was given up with beat 1). In the same run the message model took 30 s and the pipeline model 44 s, with the state counts given above. ``make model-faults`` builds three faulty copies of this model and requires each to fail its named assertion. Taking out the scrub buffer's mark, or clearing it again at the capture, fails the rewrite check ("scrub rewrite over a newer write") within a second. Admitting the next scrub request before the scrub buffer is free fails the busy check ("scrub buffer busy when its line arrives"). On commit e5f6d12 all three were caught. In that run, a copy that relaxed only the admission's guard found no error. The rate timer's own guard (the scrub request rule) still waits for an idle engine, so the faulty copy now relaxes both. A copy that cleared the mark only at the capture, and not at the read's issue, stopped on a read of an undefined mark before it reached the rewrite check, so the copy clears it at both.

No check failed against the specification. The first runs failed on two faults of the model's reference, each fixed in the model: a request admitted but not yet decided was counted as ahead of one decided before it, and an id kept in use by a FILL from before the reset was counted as ahead of new requests. We had to decide the following:

* The engine's mark can only be set before the scrub rewrite takes the line register, because every write command (WRITE, FILL and rewrite) issues from the line register, which the rewrite then holds. The drop is therefore always made before the claim, and the check at the issue never acts on the engine path. The model keeps both, as the specification states them.
* A rewrite claims the line register in the cycle after the register is free, so the mark of the write that freed it is already set.
* A scrub request is raised by the rate timer only while it could be admitted, which leaves the slice's behaviour unchanged and cuts the states from 4.2 to 2.4 million.
* The reset may fall only in the first scrub request. Later states of runs with a reset are then the same as those of runs without one, so liveness is still checked where the reset cannot help.

The model leaves out the tag macros and the update register (a decision reads the newest tags, which the pipeline model shows the bypass gives), the PLRU, waiting requests and replays, the set-aside of a corrected RDATA, the second beat of every message and of writes, the skid register and the one-cycle lead of ``req_ready``, back-pressure on the response channel other than a waiting FILL RDATA, the buffer macro's port schedule (a rewrite's load takes one cycle), the four patch cycles of the scrub engine (folded into its duration), uncorrectable lines, the weak-line table, the counters, error injection, and scrub with the engine disabled or switched while a scrub read is out.

Rules found by the models
~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the following was a counterexample to the rules as first written, in which a line with errors that found the correction slots full was discarded and read again, and responses were queued as soon as they were made. The model now carries the rule in the third column, and each case is a directed bench run at full size. Cases P1, P4, P5 and P7 were first closed in the model by making requests wait in the miss queue, and later by the holding rule of Ordering and progress, which the model now checks. Case P6 cannot arise once no line is discarded.

.. list-table::
   :header-rows: 1

   * - case
     - counterexample
     - rule
     - bench run
   * - M1
     - READ A misses, WRITE A waits behind it, the FILL installs A, and a miss to another line of the set takes A's way before the WRITE is replayed. The replay then misses and can find no way or writeback slot, but the WRITE has already been counted as performed.
     - A way is not a victim while it is fill-pending or named by a miss-queue entry of its set. Every miss-queue entry records the way that it waits on, so the held ways are a mask built from the entries of the set. With P2 in place this rule is no longer needed for correctness, but it saves fetching a line that is about to be used.
     - READ A (miss), WRITE A, then the FILL of A followed at once by READ misses to eight other lines of the set. WACK for A comes, no WB of A comes before it, and a later READ A returns the written data.
   * - P1
     - READ A hits and its read is in the eDRAM. WRITE A hits in the next slot and its WACK leaves at once, ahead of the READ's RDATA. The data is right but the responses of A are out of order.
     - A response made at the lookup is held while a landing slot owes an older response of its line.
     - READ A and WRITE A in consecutive slots at eDRAM latency 10. RDATA with the old data comes before WACK.
   * - P2
     - READ A waits behind A's miss. After the FILL its replay finds every read slot taken (by scrub or other reads) and is answered with RETRY, after requests behind it have been ordered. The same happens when a replay misses and finds no way or writeback slot.
     - A replay that finds no read slot, way or writeback slot keeps its place in the miss queue and is replayed again. A replay is never answered with RETRY.
     - READ A (miss) and READ A, then with ``rsp_ready`` low eight READ hits to other lines, then the FILL of A, then ``rsp_ready`` high. Both READs of A get RDATA, in order, and no RETRY.
   * - P3
     - A corrected scrub line waits to issue its rewrite. A second line with errors enters the corrector and stalls the scheduler, and the corrector cannot take the second line while the rewrite register is full. Nothing moves.
     - During a correction stall the scheduler still issues the pending corrected rewrite.
     - Errors injected into two lines that are read back to back. Both are corrected, nothing hangs, and reading each line again counts no new correction.
   * - P4
     - WRITE X misses and evicts dirty V, so its WACK must follow the WB of V, which waits for V's victim read. WRITE X again hits the new X and its WACK overtakes the first.
     - A victim's slot owes responses of both its own line and the line that evicted it, and its WB is queued together with the held MISS or WACK.
     - A set full of dirty lines, then WRITE X (evicting V), WRITE X and READ V in consecutive slots. The responses are WB of V, WACK, WACK, then MISS of V, and the FILL of V returns V's data.
   * - P5
     - READ A hits and its read is in flight. A miss to another line evicts clean A, and a second READ A misses, so its MISS and FILL return A before the first READ's RDATA.
     - The MISS is held behind the first READ's slot (P1).
     - READ A at eDRAM latency 10, then misses that point the PLRU at A's way, then READ A. The first RDATA leaves before the MISS.
   * - P6
     - WRITE X misses and evicts dirty V, whose line has errors. The victim read finds the correction slots taken and is discarded, but X is already written to V's eDRAM line, so reading it again sends X's data as V's WB and V's data is lost.
     - No line is discarded. The correction queue has an entry for every landing slot.
     - Errors in three lines read back to back, the third being the dirty victim of a WRITE miss. The WB carries V's data, and READ V after it returns that data.
   * - P7
     - READ A has errors and waits for the corrector. A's corrected rewrite from an earlier scrub landed just before a second READ A, whose line is clean and leaves first. Both carry the same data, but the responses of A are out of order.
     - A clean line is held while an older line of its address waits in the correction queue, and leaves right after that line's RDATA.
     - Errors in A with scrub reading A, then READ A twice in consecutive slots as its rewrite is issued. The RDATAs leave in request order.
   * - P8
     - Found after the port was given priority over replays, with three ids. READ A misses and READ A from a second id waits behind it. The FILL's install makes the waiting READ ready, but READ A from a third id is already in the port and goes first, and joins the miss queue behind it. The first id, now answered, sends READ A again before the next slot and it goes first too. Once the miss queue is full every further READ A is answered with RETRY and sent again, and with two ids taking turns the port is never empty at a lookup slot, so the replay never runs and nothing on line A completes.
     - ``req_ready`` stays low while a replay waits for a lookup slot, so at most the message already taken goes ahead of it. The RTL already does this (``accept_enable`` includes the replay's valid), so it needs no change.
     - READ A (miss, id 1) and READ A (id 2), then the FILL of A, with READ A offered on every edge from ids 3 and 4 and every RETRY sent again at once. Id 2 gets RDATA, at most two READs taken after the FILL are admitted before its replay (the one in the port and one taken as ``req_ready`` falls), and every later READ A that is not retried gets RDATA after it.

Decisions
~~~~~~~~~

These choices were made while writing the models. Each is a rule of the slice unless noted.

* The order of a line is the order in which its requests pass the lookup, replays included.
* Admission takes the port's message, then a replay, then scrub. A replay keeps its progress only because ``req_ready`` stays low while it waits (P8). In the model that hold never binds with two ids and binds with three.
* A READ or WRITE waits in the miss queue whenever its line has any entry there, pending miss or waiting request, so that new requests queue behind replays that have not run yet.
* A WRITE miss does not take a miss-queue entry, so it is not refused when the queue is full.
* A WRITE may install a line whose older dirty copy still waits in a writeback slot. That WB leaves first, so the memory ends with the newer data. Two WBs of one line therefore leave in eviction order.
* The drop rule of a corrected rewrite compares eDRAM line indexes, not addresses, and every write command counts (WRITE, FILL and another rewrite).
* The MISS or WACK of a request with a dirty victim is held with the victim read and queued right after its WB.
* The ring stop learns of a core reset of the slice from the system, not from a port. It treats every request that the slice had taken and not answered as lost. Requests that the slice had not taken stay in the channel and are taken after the init walk.
* The interface rule that an id whose MISS was seen before a core reset stays in use until its FILL is sent was confirmed. With the id reused for a new READ of the same line before that FILL, the old FILL matched the new miss and installed data fetched before the reset. The bench run is READ A (MISS seen), a core reset, then after the walk the FILL (dropped) and READ A with the same id, which must get MISS and the new FILL's data.
* Model only: the response channel is sized so that it never fills, which an assertion checks. The response room behind ``req_ready`` is left to the bench.
