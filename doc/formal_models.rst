Formal models of the gating engine
==================================

The gating engine decides when each replay record may leave. It keeps the
records of one flow in stream order on each port, holds a gated record until
its peer segment has come back through the DUT, learns the sequence offset of
each direction, and closes flows that stall. We checked these rules with two
small Murphi models before writing the engine RTL, and the loop model again
each time the loop changed: when it was rebuilt without bypasses, and now
ahead of the forwarded loop. The message model covers the replay messages
across both ports of a pair, the DUT and the engine, and treats each engine
operation as atomic. The loop model covers the engine's seven-stage loop
cycle by cycle, with its candidate registers, the flow table, the slot
stamps and next pointers, the same-flow hold of stages 1 to 3 and the
bypasses that cover the distances it allows. Both run with rumur under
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
occurrences of the acknowledgment progress. A received segment that repeats
the progress is an occurrence only if it is a pure ACK or has just moved
sequence progress or taught the offset, so a recorded retransmission of a
data segment does not count, nor does a copy of one from the DUT. A record
(A, n) is satisfied by the event that brings ack A to count n, or, when it
is read late, by an acknowledgment progress of A with a count of at least n
or by a progress past A.

Frames carry the SYN flag. A direction whose flow-start record has SYN learns
its offset from its received SYN against the sequence number of that record.
The engine takes that number from the record message, so a SYN that arrives
after the record is read but before the end has sent anything is learned at
once. A SYN that arrives before the record is read is kept raw (its sequence
number in the offset field, its end in the sequence progress) with a pending
flag, and the learning is finished when the flow-start record is read. Gates
on that direction are evaluated only afterwards. Any other segment of the
direction that arrives before its SYN came after a hole, so it moves neither
the offset nor the sequence progress and is not kept as pending. It still
moves the acknowledgment progress. As in the engine, later segments of a
pending direction move no sequence progress, and only a flow-start record
with SYN stores its number. A no-SYN direction takes offset 0 at its first
transmit report, which also drops a pending segment.

For example, in scenario 9 the lossy DUT may drop or hold back the SYN-ACK
and deliver the odd end's FIN (recorded sequence 5, received 0) first. The
FIN is ignored, the even end's ACK keeps waiting for the SYN-ACK, and the
flow times out. Learning from the FIN would give offset 12 where the DUT
uses 11, and would release the ACK although its peer was lost.

A generation G+1 opens on its first record from either port as soon as G has
completed on both ends or is closed. A flow's timer runs while a parked head
waits for something that has left the other port (its peer segment, or the
opposite direction's first segment for a head that waits only for the
opposite offset), and also while the other end is done. For the peer of an
acknowledgment-kind record (A, n) the engine counts, per direction, the sent
occurrences of the sent acknowledgment. A sent segment that repeats it is an
occurrence only if it is a pure ACK or its recorded sequence end is beyond
the sent sequence end. The count restarts at 1 when the sent acknowledgment
moves and saturates as the received count does. The peer has left once the
sent acknowledgment is A with a count of at least n, or is past A. In
scenario 4 the odd end's record that waits for the second even-end segment
with acknowledgment 2 therefore does not age while only the first one has
been sent. In scenario 10 the even end sends data D with acknowledgment 2,
its retransmission D' (same sequence number and acknowledgment) and a pure
ACK W with acknowledgment 2, and the odd end's record waits for W with
ordinal 2. D' moves neither the sent sequence end nor, when it comes back,
the sequence progress, so both counts reach 2 only at W. An end is done once
its last record has been reported sent or its empty-end marker has been
taken, and nothing more of the generation leaves there. The sweep may time
out a flow whose timer runs, and a G+1 flow start parked behind G supersedes
G when G's timer expires. A record of G whose port's parking list ends in a G+1 record
supersedes G at its decision and is discarded, and G's parked records are
discarded as each reaches the head. A parked record of an older or closed
generation is discarded when it becomes the head, and the stamping walk
steps over it but stops at a record of a newer generation. Each port keeps its flows in the order their timers started, with at
most one entry per flow, and eviction takes the oldest flow whose timer still
runs, dropping entries of flows released or closed since.

Each scenario is run twice. With a lossless DUT every direction keeps its
order, no timer may expire, and every flow must complete with every record
sent, apart from generation 0 of scenario 6, which must be superseded, and
the flows of scenarios 7 and 8, which must time out because their even end
waits for something that the odd end never sends. The sweep may still time
out a flow whose head waits for a segment that has not left the other port,
because the recorded gap ahead of that segment can be longer than the
timeout, and such a timeout stops a lossless run. With a lossy DUT frames may be dropped and reordered, and the sweep may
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
   * - sequence space, generations, received and sent acknowledgment counts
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
   * - 6
     - index reuse as in scenario 2, but the even port reads generation 1's SYN between generation 0's SYN and its last record
   * - 7
     - a flow recorded on the even end only (SYN and an ACK segment), with the empty-end marker on the odd port
   * - 8
     - a handshake whose SYN-ACK is the odd end's last record, and an even-end data segment gated on sequence progress beyond it
   * - 9
     - a handshake (SYN, SYN-ACK, ACK gated on the SYN-ACK) with the odd end's FIN ungated behind its SYN-ACK
   * - 10
     - a no-SYN flow whose even end sends a data segment, its retransmission and a pure ACK, all with acknowledgment 2, while the odd end's only record waits for the pure ACK (ordinal 2)
   * - 11
     - a no-SYN flow whose even end sends two pure ACKs with acknowledgment 2, while the odd end's only record waits for the second (ordinal 2)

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
     - every state has a successor until all readers are done, all slots are free, the DUT is empty and every flow generation has completed or been reported (superseded for generation 0 of scenario 6, timed out in scenarios 7 and 8), and with a lossless DUT no other flow may sit with a running timer once nothing else can move
   * - unexpected message
     - a receive event for a direction that has sent nothing (except through the answering DUT of scenario 5), and a discard under a lossless DUT of a record of any generation but scenario 6's generation 0 and the flows of scenarios 7 and 8, stop the run
   * - eviction order
     - every flow with a running timer is in its port's timer order
   * - timer start
     - with a lossless DUT the sweep may time out a flow whose head waits for a segment that has not left the other port (neither it nor a later record of its flow has been sent there), and that timeout stops the run

Twenty-four cover points must each be hit, or the run fails. Among them are
eviction, timeout, a timeout through a lossless DUT, superseding at a
timeout and at a decision, a parked generation opening, an empty-end marker
taken, a record read
after its peer returned, the cursor stamping behind a stamped head, an
acknowledgment repeat meeting its ordinal, a transmit report that repeats
the sent acknowledgment and starts a timer, a sent and a received repeat
that is no occurrence, a segment that arrives before its
end's flow start is read, a segment ignored ahead of its direction's SYN,
and a full release set.

``make -C formal mutants`` also builds eleven variants of the message model,
and each must stop on its own error. Nine put back a rule as it stood
before a fix, and two (supersede and duplicate) show a limit of the rules
as written. They are described under the counterexamples below.

.. list-table:: Message variants
   :header-rows: 1

   * - Variant
     - Change
     - Expected error
   * - nosyn
     - a no-SYN direction learns its offset from its first received segment
     - offset learned from a segment other than the first
   * - cursor
     - a receive event is checked against the parked head only
     - flow timed out with a lossless DUT
   * - ordinal
     - any acknowledgment of the awaited value satisfies an acknowledgment-kind record
     - gated record left before its peer came back
   * - supersede
     - a G+1 flow start closes G at once while G's timer runs
     - record discarded with a lossless DUT
   * - duplicate
     - the lossy DUT may deliver a frame twice
     - gated record left before its peer came back
   * - generation
     - a record of the open generation parks behind a newer generation's record, and the walk stops at any other generation
     - deadlock
   * - done
     - a head waits only for what has left the other port, never for an other end that is done
     - deadlock
   * - synloss
     - a SYN direction learns from its first received segment, whatever it carries
     - offset learned from a segment other than the first
   * - sentordinal
     - an acknowledgment-kind peer has left once the sent acknowledgment reaches the awaited value, whatever the ordinal
     - lossless flow timed out before its peer was sent
   * - retransmit
     - every sent segment that repeats the sent acknowledgment counts, a recorded retransmission included
     - lossless flow timed out before its peer was sent
   * - received
     - every received segment that repeats the acknowledgment progress counts, one that moves no sequence progress included
     - gated record left before its peer came back

The message model leaves out gaps, due times, the 2 us release budget and the
earliest-due order of the release set, because the scheduler may pick any
entry at any time. It also leaves out the read-ahead limit, the eviction
watermark (the model evicts only when a port has no free slot), header
extensions, raw frames, end-of-stream records, empty-end markers read
behind a parked record or before their generation can open (the model takes
every marker at once), link-down discards, resets and the abort sweep, more than one pair, the
sweep's millisecond count and the closing hold. The hold keeps a closed
generation's own records out, which the generation check already does in the
model. The entry of each index starts closed in the generation before the
first one, never free, so the rule that a free entry parks a record behind
its port's parked records is not modelled. The model has no check step and
no stamp time for a waiting record. It takes every flow's timer afresh after
each operation, so a transmit report that only repeats the sent
acknowledgment starts a timer without a step of its own, and a report that
fails to queue the check step is not caught here. Only the
answering DUT of scenario 5 delivers a segment before its end's flow-start
record is read, and that segment is a SYN-ACK, so the rule that keeps only a
SYN as pending is not exercised here. The loop model exercises it. The
ordinals of the scenarios are written by hand, so the host's count of
occurrences is not modelled. No scenario has a retransmission that carries
part of its sequence space beyond the sent sequence end, a repeated
acknowledgment on the segment that teaches the offset, or a count that
saturates.

Loop model
----------

``formal/engine_loop.m`` models one engine loop cycle by cycle as the
forwarded loop is planned. Every operation passes seven stages and writes
nothing until the last:

.. list-table:: Loop stages
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - the flow index is on the flow-table read port, and a decision writes its slot info
   * - 2
     - flow-table output
   * - 3
     - the entry bypass picks the newest in-flight write of the flow, and the slot address (the cursor for a receive event or walk step, the head for a head step) formed from that entry is on the stamp and next-pointer read ports
   * - 4 to 6
     - the work of the engine's stages 4 to 6 on the entry and the slot read, carried as its result
   * - 7
     - output register, from which the entry, one stamp and one next pointer are written and the hand-over and follow-up leave

An operation is not issued while another operation of its flow is in stages
1 to 3, so two operations of a flow enter the loop at least four cycles
apart. The later one, B, reads the entry at the end of its stage 1, while an
earlier one, A, may still be on its way to the table. At stage 3, B takes
A's entry from one of three registers, newest first:

.. list-table:: Entry and slot bypasses
   :header-rows: 1

   * - Distance (cycles between issues)
     - Where A is when B is in stage 3
     - B takes
   * - 4
     - output register, writing on this edge
     - the entry from the output register, and the stamp or next pointer that it writes when the address equals B's slot address
   * - 5
     - written on the edge after B's entry read
     - the entry from history 1 (the output register delayed one cycle)
   * - 6
     - written on the edge of B's entry read
     - the entry from history 2 (history 1 delayed one cycle)
   * - 7 or more
     - written before B's read
     - the table

For example, a decision of flow 0 issued in cycle 100 is in its output
register in cycle 106. A second decision of flow 0 issued in cycle 104
reaches stage 3 in cycle 106 and takes the entry from the output register.
Issued in cycle 106 instead, it reads the table on the edge that writes it,
and takes history 2 in cycle 108.

A flow-table read on the edge that writes the same entry gives an undefined
word in the model, although the engine's RAM returns the old one, so the run
stops if that word reaches stage 3 without a bypass. A slot read on the edge
that writes the same slot stops the run unless the slot bypass supplies the
value. The model compares flows at stage 3, where the engine registers the
selects a cycle ahead from stage 2, which gives the same answer.

Ahead of stage 1 the model has the engine's candidate registers: one for
receive events, one for stream decisions (the odd port's records and the even
end's flow-start record, taken in turn when both wait), one for follow-ups,
fed by the follow-up queue with its head register, and a transmit report that
passes the two-cycle flow lookup before it becomes a candidate. The grant is
the engine's fixed order (receive event, follow-up, transmit report,
decision), and each candidate refills a cycle after it is taken. The model
holds a candidate under these rules:

* any candidate while an operation of its flow is in stages 1 to 3,
* a receive event in the cycle after it loads, and while the walk check
  registered in the cycle before found a receive event or walk step of its
  flow in stages 1 to 6, a decision of its flow in stages 1 to 6, a
  follow-up with a walk in stage 7, the follow-up candidate or the follow-up
  queue,
* a receive event behind a decision of its flow that was in its candidate
  when the event loaded, and behind a transmit report that was being staged
  then, until that report's flow is known.

The decision term of the walk check covers stages 1 to 6 because the hold no
longer keeps a receive event out while a decision of its flow is in stages 4
to 6 (see the counterexamples).

Inputs arrive at any cycle. In each cycle a segment, a record of the odd
port, the even end's flow-start record and a transmit report may each arrive,
in any combination, and wait at their inputs until their candidate is free.
The scheduler keeps at most one handed-over record per flow and may report it
at any time after it has left stage 7.

A receive event updates the even direction. Segment 0 is the SYN, and no
other segment learns the offset or is kept as pending. While the direction
has no recorded first sequence number, the SYN is kept with the pending
flag. The even end's flow-start record (SYN, recorded sequence 0) either
stores the number (``based``) or, when a segment is pending, finishes the
learning and queues a late walk on the odd port that checks the cursor
against the progress in the entry. A head step follows every transmit
report and hands over a stamped or ungated head, moving the cursor with it
when the cursor was on that record.

The model has two start states, and in the second the DUT drops flow 0's
SYN. Segment 1 may then arrive at any time, before or after the flow-start
record is decided, and must move nothing.

The model stops on the following errors. At stage 3 the entry after the
bypass must equal a sequential reference that applies every operation in
issue order, and so must the stamp and next pointer read there. The message
names where the newest write of the flow was (output register, history 1,
stages 4 to 6). A learned offset must equal the DUT's offset of its flow. A
slot read through a pointer must have had its info written. A hand-over must
be the flow's next record while nothing of the flow is unsent, and a gated
record must carry the time of its own peer segment, of its decision, or of
the learning decision when its peer had arrived before it (a lost SYN never
arrives). The run must end with every record handed over and reported, or
with none of flow 0's records handed over after a lost SYN (a state whose
only successor is itself is a deadlock), and whenever the loop is empty the
tables must equal the reference.

.. list-table:: Loop model size
   :header-rows: 1

   * - Item
     - Size
   * - flows
     - 2
   * - segments (even end), flow 0 and flow 1
     - 2 and 1
   * - records (odd end), flow 0 and flow 1
     - 3 (gated on segment 0, ungated, gated on segment 1) and 1 (gated on segment 0)
   * - even end's flow-start record
     - flow 0 only, flow 1 starts with its number stored
   * - start states
     - 2, the second with flow 0's SYN (segment 0) lost in the DUT
   * - slots
     - one per record, not reused
   * - follow-up queue
     - 3 entries behind its head register
   * - history registers
     - 2, undefined unless an operation of their flow will select them (in stage 2 or 3 for history 1, in stage 3 for history 2)
   * - sequence space
     - 3 bits, one flow's DUT offset wraps it

The forwarded loop explores 7,007,499 states, and ran in 72 s to 84 s on
four threads. The run with the lost SYN adds 248,359 of them. Without it the
model explored 6,759,140 states, against 4,379,787 with the hold of six
stages. An earlier
draft with flow 1 at two records and with its transmit report explored
7,266,274 states in 276 s with the hold of six stages, so flow 1 stays cut to
one record that is never reported. Flow 1 still meets flow 0 in every
candidate, in the follow-up queue, in every stage and in the history
registers.

Nine variants are built by ``make -C formal mutants``, and each must stop
on its own error:

.. list-table:: Loop variants
   :header-rows: 1

   * - Variant
     - Change
     - Expected error
   * - short
     - the hold covers stages 1 and 2 only
     - stale entry with its flow in stages 4 to 6
   * - gap2
     - the hold leaves out stage 2
     - stale entry with its flow in stages 4 to 6
   * - d4
     - no entry bypass from the output register
     - stale entry with its flow in the output register
   * - d5
     - no entry bypass from history 1
     - stale entry with its flow in history 1
   * - d6
     - no entry bypass from history 2
     - flow entry read on the edge that writes it
   * - slot
     - no stamp or next-pointer bypass
     - slot metadata read on the edge that writes it
   * - nowalk
     - no walk check on receive events
     - record stamped by a segment other than its peer
   * - latewalk
     - the walk check counts a decision only in stage 6, as the engine RTL did with the hold of six stages
     - record stamped by a segment other than its peer
   * - synloss
     - the even direction learns from, or keeps as pending, its first segment whatever it carries
     - offset learned from a segment other than the SYN

A variant that leaves the cursor on a record that the head step hands over
(the cursor-pop rule) explores the same 7,007,499 states as the model and
finds no error, as it did with the hold of six stages, so it is not kept.
The walk step that would step over that record is queued from stage 7 of the
event and reaches its candidate two cycles later, while the record's
transmit report can arrive only after the hand-over has left stage 7 and then
spends three cycles in staging, and follow-ups are granted before reports.
The rule stays in the engine, because the model's scheduler reports at once
and a slower report is further behind.

We had to decide the following to write the model.

* The work of stages 4 to 6 is done in one step at the end of stage 3 and
  carried to stage 7 as a result. Every bypass delivers at stage 3 and
  nothing is read after it, so the only timing that matters is the read at
  stages 1 and 3, the bypass at stage 3 and the write at stage 7.
* The walk check, the arrival order and the candidates' refills are modelled
  with the engine's own one-cycle registers, because the counterexamples lie
  in exactly that cycle. The flow compares that the engine registers a cycle
  ahead (the hold, ``same_flow`` and the bypass selects) are modelled as
  compares in the cycle of use, which give the same answer because the flows
  involved are known a cycle earlier.
* The decision term of the walk check counts every decision of the flow, as
  the engine's term in stage 6 does, not only one whose result queues a
  late walk, which stages 1 to 3 do not know yet.
* The second segment of flow 0 arrives only after the even end's flow-start
  record has reached its candidate, unless the SYN was lost. A segment that
  arrives while learning is pending moves no progress (the rule), so the
  records gated on it would wait for the timeout, which is outside this
  model.
* Stamps are labels (a segment, the decision, the learning decision, the
  report base), not times. A record stamped at the learning decision is
  correct only if its peer had arrived before that decision.

The loop model leaves out the acknowledgment direction, acknowledgment-kind
records and ordinals, the odd direction's learning and the no-SYN fallback
at the first transmit report, the even port's parking list (the even end's
flow-start record is decided but its hand-over is not followed), the
decision's read of its port's tail (whose generation the model has no use
for, the tail pointer taking the same forwards as the head), sweep,
eviction, clear, peek and check steps and the local candidate, generations,
timers and closes, the read-ahead flag and count, ``cursor_ahead``, the
eviction lists and their ``queued`` bits, slot reuse and the free lists, the
room checks of the output queues (the model's queues never fill), the
receive events of the even port (so the event candidate's turn between ports
is not exercised), the two-cycle hand-over queue, and drops in the DUT other
than flow 0's SYN. After a lost SYN the model only checks that flow 0
learns nothing and hands over nothing, because its timeout is outside the
model. The state that it leaves out and that an operation of the same flow reads back
(the stamp word's read-ahead flag, ``cursor_ahead``, ``queued``) travels in
the same entry and stamp words that the model bypasses, so it is left to the
engine's unit testbench.

Decisions the rules left open
-----------------------------

We had to settle the following points to write the models. The RTL should
follow them, and the specification should state them.

* A receive event reaches the engine after the transmit report of the same
  frame, except through a DUT that answers for the far end.
* ``sent_seq`` and ``sent_ack`` hold recorded values (before the added
  offset), so the timer compares them with awaited values directly.
* The sent acknowledgment count takes a repeat of the sent acknowledgment
  only if it is a pure ACK or its recorded sequence end is beyond the sent
  sequence end, and the received count takes a repeat of the acknowledgment
  progress only if it is a pure ACK or moves sequence progress or teaches the
  offset. Both then count what the host's ordinal counts, and a recorded
  retransmission of a data segment counts in neither. A transmit report that
  only repeats the sent acknowledgment moves no sent value but can make a
  peer sent, so it needs the same check as a report that moves one.
* The first sequence number of an end is taken from its flow-start record
  message, not from its transmit report. A head that waits only for the
  opposite offset has a running timer once the opposite end has sent its
  first segment or is done. A head that waits for its generation to open
  has no running timer.
* A gated head whose peer has not left the other port also has a running
  timer once the other end is done, because that end sends nothing more in
  the generation.
* Closing a flow discards only parked records of the closed generation.
  Records of the next generation stay parked and open the index at once.
* A record of the open generation is never parked behind a record of a
  newer generation. Its decision supersedes the open generation instead and
  discards the record, because the newer record waits for the open
  generation to finish.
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
  DUT`` after 78,350 states). Case ``tests/cases/formal_cursor_stamped_head``.

A repeated acknowledgment satisfies the wrong record
  Without the ordinal, the model stops first in scenario 10 with a lossless
  DUT (4,238 states). D came back with acknowledgment 2 and released the
  odd end's record, which waits for W. With scenarios 10 and 11 left out,
  the first segment of scenario 4 carried the awaited acknowledgment value 2
  and satisfied the record that waited for the second segment, which also
  carries 2. The record left before its peer came back (40,856 states).
  Case ``tests/cases/formal_ack_ordinal``.

A duplicated pure ACK counts as the next occurrence
  The ordinal is exact only while the DUT sends each segment once. A copy of
  a data segment does not count, because it moves no sequence progress, but
  a copy of a pure ACK cannot be told from a recorded repeat. With a lossy
  DUT that may deliver a frame twice (variant duplicate), scenario 11 stops
  after 7,509 states. The DUT delivered a copy of the first pure ACK and then
  the ACK itself, which brought the count to 2 and released the odd end's
  record before the second pure ACK had come back. The rules do not fix this
  (see the specification, section Limits). With scenario 11 left out, the
  variant explored 550,101 states in 107 s with no error, because in the
  other scenarios every repeat ahead of an awaited one is a data segment.
  The case ``tests/cases/formal_duplicate_ack`` covers the copy of a data
  segment.

Superseding at once closes a healthy generation
  With a G+1 flow start superseding G at once while G's timer runs, scenario
  2 failed with a lossless DUT after 2,279 states. The odd port read
  generation 1's SYN-ACK ahead while generation 0's SYN-ACK waited for the SYN
  that was still in the DUT. A timer runs during every round trip, so the
  healthy generation 0 was closed and its SYN-ACK discarded. The model now
  lets G+1 wait until G completes or is closed, and supersedes G only when its
  timer expires with a G+1 flow start parked. Case
  ``tests/cases/formal_supersede_healthy``.

A generation waits behind its successor
  With a record of the open generation parked behind a newer generation's
  record on its port (variant generation, which puts back rule 2 alone and
  the walk that stops at any other generation), scenario 6 stops in a
  deadlock with a lossless DUT. The even port read generation 1's SYN while
  generation 0's last record was still unread, and parked that record behind
  the SYN. The SYN waited for generation 0 to finish, generation 0 waited for
  its last record, and no timer ran, because the sweep runs one only for a
  head of the current generation. The decision now supersedes generation 0
  and discards the record.

A flow recorded from one end never times out
  With a head counted as waiting only once what it waits for has left the
  other port (variant done), scenario 7 stops in a deadlock with a lossless
  DUT after 5,815 states. The odd end has nothing but its empty-end marker,
  so the even end's ACK segment waits for an offset that is never learned,
  the odd end never sends, and no timer runs. In one run with scenario 7
  taken out, scenario 8 deadlocked in the same way (17,792 states), because
  its gated data segment waits for progress beyond the odd end's last
  segment. A head now also
  waits once the other end is done. Top-level case ``one_sided_flow`` and
  the engine unit tests ``one-sided flow``.

A segment after a lost SYN teaches the offset
  With a direction learned from its first received segment, whatever it
  carries (variant synloss), the message model stops in scenario 9 with a
  lossy DUT after 25,281 states. The SYN came back and the SYN-ACK and then
  the odd end's FIN, handed over behind it, were sent. The DUT held the
  SYN-ACK back and delivered the FIN first, which taught offset 12 where the
  DUT used 11. Its sequence progress of 5 would have satisfied the even
  end's ACK that waits for the SYN-ACK, so the ACK would have left with a
  wrong acknowledgment although its peer was lost. The loop model's variant
  synloss stops after 11 cycles (65,231 states) in the run with flow 0's SYN
  lost. Segment 1 arrived ahead of the flow-start decision and was kept as
  pending, and the decision finished the learning with offset 0 where the
  DUT used 6. With the old rule in the learning branch alone, segment 1
  arrived after the decision and taught offset 0 (14 cycles, 168,037
  states). A direction whose flow-start record has SYN now learns only from
  a received SYN, and only a SYN is kept as pending. Top-level case
  ``lost_syn_ack`` and the engine unit tests "SYN learning" (the lost
  SYN-ACK, the SYN-ACK after the FIN, and both pending orders) are the
  tests.

An acknowledgment-kind head ages on the first occurrence
  With the peer of an acknowledgment-kind record taken as sent once the sent
  acknowledgment reaches the awaited value, whatever the ordinal (variant
  sentordinal), the model stops first in scenario 10 with a lossless DUT
  after 2,001 states. D was reported sent, the odd end's record that waits
  for W aged at once, and the sweep timed out the flow (7 rules after the
  start state). With scenarios 10 and 11 left out, scenario 4
  stops after 34,111 states, with a trace of 17 rules after the start
  state. The even end's first segment (acknowledgment 2)
  left and came back, and the odd end's record gated on it left. Its
  transmit report made the record that waits for the second segment with
  acknowledgment 2 (ordinal 2) the parked head before the even port had read
  that segment. The sent acknowledgment was already 2, so the flow's timer
  ran and the sweep timed out a healthy flow. The peer counts as left only
  with a sent acknowledgment count of at least the ordinal, or a sent
  acknowledgment past the awaited value.
  The top-level cases ``ack_ordinal_timer`` and ``ack_ordinal_eviction``
  and the engine unit tests of ordinals are the tests.

A recorded retransmission counts as a sent occurrence
  With every sent repeat of the sent acknowledgment counted (variant
  retransmit), scenario 10 stops with a lossless DUT after 8,291 states,
  with a trace of 11 rules after the start state. D and then D' were handed
  over, sent and reported, which brought the sent count to 2 while W was
  still unread. The odd end's record, which waits for W with ordinal 2, took
  its peer as sent, and the sweep timed out the healthy flow. A recording
  whose ordinal counted D' as well (ordinal 3) can never be satisfied,
  because the receive side does not count D'. In two hand runs with ordinal 3,
  the fixed model and the variant both stopped on "flow timed out with a
  lossless DUT" (44,024 states each). Top-level case
  ``ack_ordinal_retransmit``.

A returned retransmission counts as a received occurrence
  With every received repeat of the acknowledgment progress counted
  (variant received), scenario 10 stops with a lossless DUT after 19,910
  states. D and D' came back, D' raised the count to 2 and stamped the odd
  end's record, and the record left before W had been read. The engine
  counts a received repeat only as a pure ACK or when it moves sequence
  progress or teaches the offset.

A receive event passes the late walk of the learning decision
  The loop model of the rebuilt engine found this case in the walk check as
  the RTL had it (variant latewalk, 269,521 states). A segment S0 of the even
  direction arrived before the even end's flow-start record was read and was
  kept pending, with the odd end's record R0 (gated on S0) parked as the
  cursor. The flow-start decision finished learning and queued a late walk
  from its output register. The second segment S1 had loaded into the event
  candidate while the decision was in the loop, and its walk check was
  registered while the decision was in stage 6, where the check counts only
  receive events and walk steps. S1 was therefore issued in the cycle in
  which the decision was in stage 7, seven cycles after it. S1 read the
  learned entry, found R0 under the cursor with progress 4 and stamped it
  with its own time, ahead of the late walk. R0 is then due later than the
  rule gives, never earlier, and leaves after its peer. The engine RTL then
  added every decision of the flow in stage 6 to the walk check. Case
  ``tests/cases/formal_late_walk``.

A receive event passes the late walk again with the shorter hold
  The first run of the forwarded loop model stopped on the same error, with
  the walk check as the engine RTL has it (decisions in stage 6 only, variant
  latewalk, 18 cycles, 459,373 states). The setup is as above. With the hold
  of stages 1 to 3, S1 was issued four cycles after the flow-start decision,
  while the decision was in stage 5, and its walk check had been registered
  while the decision was in stage 4. At stage 3 S1 took the learned entry from
  the decision's output register through the bypass, found R0 under the
  cursor and stamped it with its own time. The bypass was right, but the walk
  check missed the decision. It must count a decision of the flow in stages
  1 to 6 (in stages 1 and 2 this changes nothing, because the hold covers
  them), and the committed model and the forwarded RTL do. Unit test
  ``forward late walk``, variant 0.

The next three cases were found by the six-stage loop model, whose loop had
bypasses of another layout, from write-back into stage 5 and from two
history registers. The cases that follow them are those of the forwarded
loop's bypass variants.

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

Stale entry at distance 3 to 6
  Every variant without one of the entry bypasses, or with a hold of stages
  1 and 2, stops on the same pair of operations. Flow 0's records R0 (gated
  on segment 0) and R1 (ungated) are decided one after the other. R0 parks
  as the head and the cursor. R1 is issued d cycles later and reads the
  entry before R0's write has landed (or, at d = 6, on the edge that writes
  it), finds the list empty and would hand R1 over ahead of R0. The traces
  are 9 cycles long at d = 3 (variant short), 8 at d = 2 (gap2), 10 at d = 4,
  11 at d = 5 and 12 at d = 6. Unit test ``forward decisions``.

Next pointer read on the edge that writes it
  Without the slot bypass the model stops after 24 cycles (697,000 states).
  Segment 0 arrived before the even end's flow-start record and was kept
  pending, and R0 (gated on it) was parked. The flow-start decision finished
  learning and queued a late walk. The decision of R1, which parks behind R0
  and so writes R0's next pointer, was issued four cycles before the walk,
  and the walk read R0's stamp word and next pointer on the edge that wrote
  the pointer. With an old pointer the walk hands R0 over and moves the head
  and cursor to the wrong slot. A receive event cannot take the walk's place
  here, because the walk check holds it while a decision of its flow is in
  stages 1 to 6. Unit test ``forward late walk``, variant 1.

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
     - 94,047
     - 279,101
     - 4 s
     - no error, 24 of 24 covers hit
   * - engine_loop
     - 7,007,499
     - 13,586,046
     - 93 s
     - no error, 12 of 12 covers hit
   * - engine_loop short
     - 20,410
     - 36,431
     - 0 s
     - stale entry, flow in stages 4 to 6, after 9 cycles (expected)
   * - engine_loop gap2
     - 12,523
     - 21,872
     - 0 s
     - stale entry, flow in stages 4 to 6, after 8 cycles (expected)
   * - engine_loop d4
     - 29,659
     - 56,095
     - 1 s
     - stale entry, flow in the output register, after 10 cycles (expected)
   * - engine_loop d5
     - 51,129
     - 95,617
     - 1 s
     - stale entry, flow in history 1, after 11 cycles (expected)
   * - engine_loop d6
     - 76,617
     - 160,211
     - 3 s
     - entry read on the edge of its write, after 12 cycles (expected)
   * - engine_loop slot
     - 697,000
     - 1,514,270
     - 27 s
     - slot metadata read on the edge of its write, after 24 cycles (expected)
   * - engine_loop nowalk
     - 465,829
     - 1,000,663
     - 16 s
     - record stamped by another segment, after 18 cycles (expected)
   * - engine_loop latewalk
     - 459,373
     - 986,501
     - 17 s
     - record stamped by another segment, after 18 cycles (expected)
   * - engine_loop synloss
     - 65,231
     - 131,999
     - 2 s
     - offset learned from another segment, lost SYN, after 11 cycles (expected)
   * - replay_messages nosyn
     - 3,303
     - 6,777
     - 0 s
     - wrong learned offset in scenario 1 with a lossy DUT (expected)
   * - replay_messages cursor
     - 78,350
     - 232,238
     - 7 s
     - timeout with a lossless DUT in scenario 4 (expected)
   * - replay_messages ordinal
     - 4,238
     - 9,066
     - 0 s
     - early release in scenario 10 with a lossless DUT (expected)
   * - replay_messages supersede
     - 2,279
     - 4,474
     - 1 s
     - discard with a lossless DUT in scenario 2 (expected)
   * - replay_messages duplicate
     - 7,509
     - 18,738
     - 1 s
     - early release in scenario 11 with a lossy DUT (expected)
   * - replay_messages generation
     - 42,271
     - 118,815
     - 3 s
     - deadlock in scenario 6 with a lossless DUT (expected)
   * - replay_messages done
     - 5,815
     - 13,039
     - 0 s
     - deadlock in scenario 7 with a lossless DUT (expected)
   * - replay_messages synloss
     - 25,281
     - 66,675
     - 2 s
     - wrong learned offset in scenario 9 with a lossy DUT (expected)
   * - replay_messages sentordinal
     - 2,001
     - 3,879
     - 0 s
     - timeout before the peer was sent in scenario 10 with a lossless DUT (expected)
   * - replay_messages retransmit
     - 8,291
     - 19,343
     - 1 s
     - timeout before the peer was sent in scenario 10 with a lossless DUT (expected)
   * - replay_messages received
     - 19,910
     - 50,885
     - 1 s
     - early release in scenario 10 with a lossless DUT (expected)

The loop model runs on four threads unless ``LOOP_THREADS`` says otherwise,
and the message model on two. The variants run on one thread, so that their
counterexamples are the same on every run. The figures are from one run of
``make -C formal model LOOP_THREADS=3`` and one of ``make -C formal
mutants`` on the tree of commit 0dbb893 with the occurrence rule added to the
message model. The loop variants count more states than the trace lengths
suggest because the search explores the run with the lost SYN beside the
normal one, and the message variants because the search explores every
scenario's start states in step until one of them fails. A run fails if rumur is missing, if the summary line is
missing or unparsed, if any error, deadlock or unhit cover is reported, or if
it runs past 300 s. A variant fails if its edit changes nothing, if it runs
past 300 s, or if it stops on any error other than its own.
