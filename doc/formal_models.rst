Formal models of the gating engine
==================================

The gating engine decides when each replay record may leave. It keeps the
records of one flow in stream order on each port, holds a gated record until
its peer segment has come back through the DUT, learns the sequence offset of
each direction, and closes flows that stall. We checked these rules with two
small Murphi models before writing the engine RTL. The message model covers
the replay messages across both ports of a pair, the DUT and the engine, and
treats each engine operation as atomic. The loop model covers the engine's
six-stage loop cycle by cycle, with the flow table, the slot metadata and the
next pointers in EBR and every bypass between them. Both run with rumur under
``make -C formal model`` (``make model`` at the top), outside CI.

Both models are at the smallest size at which requests collide. Sequence
numbers, offsets and generations are narrowed to a few bits but keep their
modulo arithmetic and serial comparison (a is at or past b when (a - b) mod M
is below M/2). Every field that holds no value (a free slot, an empty stage,
an unlearned offset) is undefined in the state, so it does not multiply the
state count.

Message model
-------------

``formal/replay_messages.m`` holds one pair. Each port has a fixed recording
of records (its script) and a reader that takes a free slot for each record in
stream order and sends the record message to the engine. The engine keeps one
flow entry per index with the fields of the gating rules, parks records in
per-flow, per-port lists, and hands records over either to the port's stream
queue or to the timing wheel, from which they move into the release set. The
scheduler starts any release-set entry or the stream head, and its transmit
report goes back to the engine. The frame then enters the DUT, which adds a
per-direction offset to sequence numbers and takes it off acknowledgments on
the way back.

A receive event is checked against the stamp cursor of the receiving port,
which is the first parked record there that is gated and not yet stamped. The
event stamps it if it satisfies it and walks on, stepping over records that
are already stamped or parked only for order, until it reaches a record that
it does not satisfy. An acknowledgment-kind record names the acknowledgment
value and its ordinal, and the engine counts, per direction, the received
segments that repeat the acknowledgment progress. A record (A, n) is
satisfied by the event that brings ack A to count n, or, when it is read
late, by an acknowledgment progress of A with a count of at least n or by a
progress past A.

The offset of a direction is learned from its first received segment against
the sequence number of that end's flow-start record. The engine takes that
number from the record message, so a segment that arrives after the record is
read but before the end has sent anything is learned at once. A segment that
arrives before the record is read is kept raw (its sequence number in the
offset field, its end in the sequence progress) with a pending flag, and the
learning is finished when the flow-start record is read. Gates on that
direction are evaluated only afterwards. A no-SYN direction takes offset 0 at
its first transmit report.

A generation G+1 opens on its first record from either port as soon as G has
completed on both ends or is closed. The sweep may time out a flow whose timer
runs, and a G+1 flow start parked behind G supersedes G when G's timer
expires. Each port keeps its flows in the order their timers started, with at
most one entry per flow, and eviction takes the oldest flow whose timer still
runs, dropping entries of flows released or closed since.

Each scenario is run twice. With a lossless DUT every direction keeps its
order, no timer may expire, and every flow must complete with every record
sent. With a lossy DUT frames may be dropped and reordered, and the sweep may
time out, evict or supersede as above. Every flow must then either complete or
be closed with a report.

.. list-table:: Message model size
   :header-rows: 1

   * - Item
     - Size
   * - ports, flow indices
     - 2, 2
   * - records per port
     - up to 4
   * - pending slots per port
     - 2, or 3 on the odd port in scenario 4
   * - release set per port
     - 1 entry
   * - frames in the DUT per direction
     - 3
   * - sequence space, generations, acknowledgment count
     - 4 bits, 2 bits, saturating at 3

.. list-table:: Scenarios
   :header-rows: 1

   * - Scenario
     - Records
   * - 0
     - a handshake flow (SYN, SYN-ACK, data, acknowledgment) beside a no-SYN flow with one segment per end
   * - 1
     - a no-SYN flow whose even end sends two data segments before the odd end answers each one
   * - 2
     - index reuse, generation 1 of the index read behind generation 0 on both ports
   * - 3
     - a no-SYN flow with a sequence-kind head and an acknowledgment-kind record behind it that wait for one peer
   * - 4
     - a no-SYN flow whose even end sends two data segments with the same acknowledgment value, while the odd end has an ungated record, a record gated on the first segment and an acknowledgment-kind record (ordinal 2) gated on the second
   * - 5
     - a handshake through a DUT that answers the SYN itself for the odd end and absorbs the odd end's own SYN-ACK

.. list-table:: Message model checks
   :header-rows: 1

   * - Check
     - How it is checked
   * - ownership
     - every slot is in exactly one of free, reader, parking list, wheel, release set, stream queue or transmit report, and a flow has at most one handed-over unsent record per port
   * - data
     - a sent acknowledgment carries the recorded value plus the DUT offset of the opposite direction, or the recorded value alone for a no-SYN flow handed over before learning, and every learned offset equals the DUT offset
   * - order
     - records of one flow leave each port in stream order, and a gated record leaves only after its peer has come back through the DUT
   * - deadlock
     - every state has a successor until all readers are done, all slots are free, the DUT is empty and every flow generation has completed or been reported, and with a lossless DUT no flow may sit with a running timer once nothing else can move
   * - unexpected message
     - a receive event for a direction that has sent nothing (except through the answering DUT of scenario 5), and a discard under a lossless DUT, stop the run
   * - eviction order
     - every flow with a running timer is in its port's timer order

Seventeen cover points must each be hit, or the run fails. Among them are
eviction, timeout, superseding, a parked generation opening, a record read
after its peer returned, the cursor stamping behind a stamped head, an
acknowledgment repeat meeting its ordinal, a segment that arrives before its
end's flow start is read, and a full release set.

``make -C formal mutants`` also builds five variants of the message model,
and each must stop on its own error. Three put back a rule as it stood
before a fix (nosyn, cursor and ordinal). Two show a limit of the rules as
written (supersede, which closes G at once, and duplicate, in which the lossy
DUT may deliver a frame twice). They are described under the counterexamples
below.

The message model leaves out gaps, due times, the 2 us release budget and the
earliest-due order of the release set, because the scheduler may pick any
entry at any time. It also leaves out the read-ahead limit, the eviction
watermark (the model evicts only when a port has no free slot), header
extensions, raw frames, end-of-stream records and empty-end markers,
link-down discards, resets and the abort sweep, more than one pair, the
sweep's millisecond count and the closing hold. The hold keeps a closed
generation's own records out, which the generation check already does in the
model. The timer of an acknowledgment-kind head starts once the highest sent
acknowledgment reaches the awaited value, without counting repeats.

Loop model
----------

``formal/engine_loop.m`` models one engine loop cycle by cycle. Every
operation passes six stages:

.. list-table:: Loop stages
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - the flow index is on the flow-table read port
   * - 2
     - flow-table output register
   * - 3
     - entry bypass, then the slot address (the cursor for a receive event or walk step, the head for a transmit report) is on the metadata and next-pointer read ports
   * - 4
     - metadata and next-pointer output registers
   * - 5
     - compute, with the entry, metadata and next-pointer bypasses
   * - 6
     - write-back of the entry, one metadata word and one next pointer

All three tables are EBR in read-before-write mode, so a read and a write of
one address on the same edge return the old word. A stream decision writes
two slots, its own metadata word and the next pointer of the old tail, so the
next pointers must sit in their own block with their own write address.

An operation reads its entry at the end of stage 1 and its slot at the end of
stage 3, and a write lands at the end of stage 6. An entry can therefore miss
the writes of the five operations ahead of it, and a slot those of the three
ahead. We keep the write-back register and two history registers behind it,
and take the newest match:

.. list-table:: Bypasses
   :header-rows: 1

   * - Where
     - Table, key
     - Sources (distance)
   * - stage 3
     - entry, flow index
     - write-back (3), history 1 (4), history 2 (5)
   * - stage 5
     - entry, flow index
     - write-back (1), history 1 (2)
   * - stage 5
     - metadata and next pointer, {port, slot}
     - write-back (1), history 1 (2), history 2 (3)

Stage 3 carries its bypassed entry forward, so the stage-5 entry bypass needs
only the two operations that computed after it. History 2 holds the write that
landed on the same edge as the read, which a read-before-write EBR misses.

Stage 3 forms the slot address before the two operations ahead of it have
computed. If either of them moves the pointer, the address is stale and no
bypass can repair it, because the right slot was never read. The loop
therefore holds an operation at issue:

* A receive event of flow f is not issued while a stream decision, receive
  event or walk step of f is one or two cycles ahead. A transmit report may
  be, because it never moves the cursor while an event can be issued.
* A walk step or transmit report of f is not issued while any operation of f
  is one or two cycles ahead.
* A receive event of f is not issued while a receive event or walk step of f
  is in stages 1 to 5 or a walk step of f waits. The walk of one event then
  ends before the next event looks at the cursor.

Stream decisions are never held, because a decision reads no slot and writes
the tail's next pointer at an address taken from the stage-5 entry. Holding
any operation of f behind an operation of f in stages 2 and 3 is a simpler
rule that the model also covers, because it allows fewer schedules.

The cursor sits on a record parked only for order while the walk steps over
it. If a transmit report hands that record over in between, the report moves
the cursor on with the head. Without this the walk resumes from a slot that
has left the list (see the counterexamples).

Inputs arrive between clock edges at any time, so every spacing of same-flow
operations is reached. The arbiter may issue any input that is not held, or
idle. A satisfied head is handed over to the stream queue (an ungated record
decided with nothing ahead of it) or to the release set. The scheduler is
reduced to one handed-over record per flow, whose transmit report enters the
loop as an operation when the model chooses.

At every stage-5 compute the model applies the same operation to a sequential
reference of all three tables and stops if the entry, the slot writes, the
hand-over or the walk differ. It also stops if the slot that stage 3 read is
not the one the bypassed entry points at. Whenever the loop is empty the
tables must equal the reference. Records must leave in order, a gated record
only after its segment was taken, its stamp must name its peer segment (or the
read time), and the run must end with every record sent and reported.

.. list-table:: Loop model size
   :header-rows: 1

   * - Item
     - Size
   * - flows
     - 2
   * - segments (even end), flow 0 and flow 1
     - 2 and 1
   * - records (odd end), flow 0 and flow 1
     - 3 and 2 (gated on segment 0, ungated, gated on segment 1)
   * - slots
     - one per record, not reused
   * - sequence space
     - 3 bits, one flow's DUT offset wraps it

A draft of this model at full size, three records and two segments on both
flows, did not finish in 300 s (22.6 million states explored and 4.5 million
still queued), so flow 1 was cut. It still collides with flow 0 at every distance.

Six variants are built by ``make -C formal mutants``, and each must stop on
its own error:

.. list-table:: Loop variants
   :header-rows: 1

   * - Variant
     - Change
     - Expected error
   * - entry1
     - no entry bypass from write-back at stage 5
     - reference mismatch
   * - entry5
     - no entry bypass from history 2 at stage 3
     - reference mismatch
   * - meta3
     - no metadata bypass from history 2
     - reference mismatch
   * - link3
     - no next-pointer bypass from history 2
     - reference mismatch
   * - nohold
     - no issue hold on a moved pointer
     - metadata read from a stale address
   * - nopop
     - the report leaves the cursor in place
     - deadlock

With the holds in place, a slot is written only by operations of its own
flow, and those never reach stage 5 one or two cycles apart with a slot read
between them. The metadata and next-pointer bypasses from write-back and
history 1 never matched a slot read in the model (a scratch copy that asserts
so passed over the whole state space), while the ones from history 2 did. The
RTL may keep them, as slot reuse is outside the model.

The loop model leaves out the acknowledgment direction, acknowledgment-kind
records and ordinals, sweep steps and the discard walk of a closed flow,
generations and timers, learning before sending, both ports' lists (only the
odd port's records are parked, so the port bit of the slot key is never
exercised), slot reuse and the free list, and drops in the DUT. A walk step
carries its event's stamp and sequence progress.

Decisions the rules left open
-----------------------------

We had to settle the following points to write the models. The RTL should
follow them, and the specification should state them.

* A receive event reaches the engine after the transmit report of the same
  frame, except through a DUT that answers for the far end.
* ``sent_seq`` and ``sent_ack`` hold recorded values (before the added
  offset), so the timer compares them with awaited values directly.
* The first sequence number of an end is taken from its flow-start record
  message, not from its transmit report. A head that waits only for the
  opposite offset has a running timer once the opposite end has sent its
  first segment. A head that waits for its generation to open has no running
  timer.
* Closing a flow discards only parked records of the closed generation.
  Records of the next generation stay parked and open the index at once.
* The handed-over-unsent bit belongs to the index and port, not to the
  generation, so the next generation's first record on a port still waits for
  the older generation's unsent record there.
* A transmit report or receive event of a closed or older generation frees its
  slot but changes no entry.
* A gated record found satisfied when it is read is parked and handed over to
  the release set as soon as it is the head, with the read time as its stamp.
* A flow is marked no-SYN when a flow-start record without SYN of its current
  generation is decided.
* The walk ends at the tail, so a free slot's stale next pointer is never
  followed.
* A flow enters the timer order of a port when its timer starts and is not
  queued there already, and it leaves only when eviction reaches it. The
  order therefore needs one entry per flow (2,048 per port), not one per
  timer start.

Counterexamples
---------------

No-SYN offset learned from the wrong segment
  Under the rule as first written, a no-SYN direction learned its offset from
  the first segment to reach the engine. In scenario 1 the DUT dropped (or
  delayed) the first data segment and delivered the second. The engine
  learned an offset of 7 where the DUT used 5 and released the odd end's
  acknowledgment that waited for the lost segment. The fix is that a
  direction whose first sent segment has no SYN takes an offset of 0 and is
  learned when that segment is reported sent. A DUT that translates sequence
  numbers of such a flow makes it time out. Case
  ``tests/cases/formal_nosyn_offset``.

A reordered segment counts as a lost one
  Contiguous progress ignores a segment that arrives after a hole, so records
  gated on it are never satisfied and the flow times out. The result is a
  reported close and never an early release. The specification must state
  that a DUT which reorders segments within one direction of a flow makes that
  flow time out. Case ``tests/cases/formal_reorder_timeout``.

A stamped head hides the record behind it
  Without the stamp cursor, a receive event was checked against the parked
  head only. In scenario 4 with a lossless DUT, the odd end's ungated record
  was handed over and not yet sent, the record gated on the first segment was
  stamped as the head, and the second segment came back. The head was already
  stamped, so the acknowledgment-kind record behind it was never checked and
  the healthy flow would have timed out (``flow timed out with a lossless
  DUT`` after 68,226 states). Case ``tests/cases/formal_cursor_stamped_head``.

A repeated acknowledgment satisfies the wrong record
  Without the ordinal, the first segment of scenario 4 carried the awaited
  acknowledgment value 2 and satisfied the record that waited for the second
  segment, which also carries 2. The record left before its peer came back
  (33,393 states). Case ``tests/cases/formal_ack_ordinal``.

A duplicated segment counts as the next repeat
  The ordinal is exact only while the DUT sends each segment once. With a
  lossy DUT that may deliver a frame twice, a copy of the first segment of
  scenario 4 raised the count to 2 and released the record that waited for
  the second segment before it came back (148,664 states). The rules do not
  fix this. A duplicate of a data segment can be told apart, because it does
  not advance the sequence progress, so counting a repeat only when the
  segment is a pure acknowledgment or advances the progress removes the
  case shown here. A duplicated pure acknowledgment stays indistinguishable
  from a recorded one. Case ``tests/cases/formal_duplicate_ack``.

Superseding at once closes a healthy generation
  With a G+1 flow start superseding G at once while G's timer runs, scenario
  2 failed with a lossless DUT after 1,449 states. The odd port read
  generation 1's SYN-ACK ahead while generation 0's SYN-ACK waited for the SYN
  that was still in the DUT. A timer runs during every round trip, so the
  healthy generation 0 was closed and its SYN-ACK discarded. The model now
  lets G+1 wait until G completes or is closed, and supersedes G only when its
  timer expires with a G+1 flow start parked. Case
  ``tests/cases/formal_supersede_healthy``.

Lost update without an entry or slot bypass
  With any of the four bypasses in the loop variants removed, the model stops
  within 300,000 states on a reference mismatch. Without the stage-5 entry
  bypass from write-back, a receive event and a stream decision of flow 0 one
  cycle apart are enough: the decision reads the entry from before the event
  and parks the record that the event has already satisfied. Without history
  2 at stage 3, a decision five cycles behind the first receive event of its
  flow reads the entry unlearned. Case ``tests/cases/formal_loop_bypass``.

Metadata read from a stale address
  Without the issue hold, a stream decision that parks a gated record as the
  new cursor was followed one cycle later by a receive event of the same flow.
  The event formed its slot address at stage 3 from the old entry, which had
  no cursor, and at stage 5 the bypassed entry pointed at a slot it had not
  read (8,279 states). Case ``tests/cases/formal_loop_pointer_hold``.

The cursor left on a departed record
  A receive event stamped the head and moved the cursor onto the next record,
  which was parked only for order, and left a walk step to step over it.
  Before the walk step ran, the head's transmit report handed that record over
  and emptied the list, and the next stream decision parked a gated record as
  a new list. The walk then read the departed record's next pointer, found the
  list ended and left the cursor empty, so the new record was never stamped
  and the loop stopped with it parked. The fix moves the cursor with the head
  when the report hands over the record that the cursor points at. Case
  ``tests/cases/formal_loop_cursor_pop``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - replay_messages
     - 83,881
     - 252,101
     - 4 s
     - no error, 17 of 17 covers hit
   * - engine_loop
     - 6,414,903
     - 13,949,508
     - 86 s
     - no error, 5 of 5 covers hit
   * - engine_loop entry1
     - 2,795
     - 2,794
     - 0 s
     - reference mismatch (expected)
   * - engine_loop entry5
     - 136,507
     - 169,312
     - 2 s
     - reference mismatch (expected)
   * - engine_loop meta3
     - 282,174
     - 491,262
     - 5 s
     - reference mismatch (expected)
   * - engine_loop link3
     - 93,254
     - 120,388
     - 1 s
     - reference mismatch (expected)
   * - engine_loop nohold
     - 8,279
     - 8,278
     - 0 s
     - stale metadata address (expected)
   * - engine_loop nopop
     - 779,361 to 3,430,100
     - 1,468,820 to 6,923,089
     - 10 to 49 s
     - deadlock (expected)
   * - replay_messages nosyn
     - 2,153
     - 4,521
     - 1 s
     - wrong learned offset (expected)
   * - replay_messages cursor
     - 68,226
     - 205,134
     - 8 s
     - timeout with a lossless DUT (expected)
   * - replay_messages ordinal
     - 33,393
     - 94,893
     - 3 s
     - early release (expected)
   * - replay_messages supersede
     - 1,449
     - 2,912
     - 0 s
     - discard with a lossless DUT (expected)
   * - replay_messages duplicate
     - 148,664
     - 601,761
     - 21 s
     - early release (expected)

The models use two threads. The variants use one, so that their
counterexamples are the same on every run, except nopop, which is found deep
in the search and uses two, so its counts vary from run to run. The
loop model peaks at about 670 MB. A run fails if rumur is missing, if the
summary line is missing or unparsed, if any error, deadlock or unhit cover is
reported, or if it runs past 300 s. A variant fails if its edit changes
nothing, if it runs past 300 s, or if it stops on any error other than its
own.
