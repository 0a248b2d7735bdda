Formal models of the gating engine
==================================

The gating engine decides when each replay record may leave. It keeps records
of one flow in stream order on each port, holds a gated record until its peer
segment has come back through the DUT, learns the sequence offset of each
direction, and closes flows that stall. We checked these rules with two small
Murphi models before writing the engine RTL. The message model covers the
replay messages across both ports of a pair, the DUT and the engine, and
treats each engine operation as atomic. The loop model covers the engine's
four-stage loop cycle by cycle, with its flow table in EBR and its bypasses.
Both run with rumur under ``make -C formal model`` (``make model`` at the top),
outside CI.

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

Each scenario is run twice. With a lossless DUT every direction keeps its
order, no timer may expire, and every flow must complete with every record
sent. With a lossy DUT frames may be dropped and reordered, and the sweep may
time out any flow whose timer runs, end a closing-hold, evict a flow with a
running timer when a reader waits for a slot, or supersede a generation whose
successor is waiting. Every flow must then either complete or be closed with a
report.

.. list-table:: Message model size
   :header-rows: 1

   * - Item
     - Size
   * - ports, flow indices
     - 2, 2
   * - records per port
     - up to 4
   * - pending slots per port
     - 2
   * - release set per port
     - 1 entry
   * - frames in the DUT per direction
     - 3
   * - sequence space, generations
     - 4 bits, 2 bits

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
     - every state has a successor until all readers are done, all slots are free, the DUT is empty and every flow generation has completed or been reported
   * - unexpected message
     - a receive event for a direction whose first segment was never reported sent, and a discard under a lossless DUT, stop the run

Eleven cover points (eviction, timeout, superseding, a parked generation
opening, a record read after its peer returned, a walk that stamps behind the
head, a full release set and others) must each be hit, or the run fails.

The message model leaves out gaps, due times, the 2 us release budget and the
earliest-due order of the release set, because the scheduler may pick any
entry at any time. It also leaves out the read-ahead limit (two slots never
reach it), header-extension slots, raw frames, end-of-stream records and
empty-end markers, link-down discards, resets, more than one pair and the
sweep's millisecond count.

Loop model
----------

``formal/engine_loop.m`` models one engine loop cycle by cycle. Stage 1 puts
the flow index on the EBR read port, stage 2 is the EBR output register,
stage 3 computes with the offset add and serial compares, and stage 4 writes
the entry back. The flow table is an array written at stage 4 and read at
stage 1. The EBR runs in normal mode, so a read and a write of one address on
one clock edge return the old word.

An operation in stage 3 read its entry two edges earlier, so three writes can
be in flight that it has not seen: the one in stage 4 (distance 1), the one
written on the previous edge (distance 2), and the one written on the same
edge as its own read (distance 3). Stage 3 compares its flow index with all
three and takes the newest match. Note that the writes at distances 2 and 3
have left stage 4, so the RTL must keep them in two history registers after
the write-back.

The loop takes receive events of the even end's segments, stream decisions of
the odd end's records and transmit-start reports. Receive events go first, and
reports and decisions are taken in any order. An idle cycle occurs only when
no input waits. Inputs arrive between clock edges at any time, so every
spacing of same-flow operations is reached. A satisfied head is handed over to
the stream queue (an ungated record decided with nothing ahead of it) or to
the release set, which holds one entry per flow. The scheduler starts any of
them, and its report comes back as a loop operation.

At every stage-3 compute the model applies the same operation to a sequential
reference table and stops if the entry or the hand-over differs. Whenever the
loop is empty the flow table must equal the reference. Records must leave in
order, a gated record only after its segment was taken, and the run must end
with every record sent and reported.

.. list-table:: Loop model size
   :header-rows: 1

   * - Item
     - Size
   * - flows
     - 2
   * - segments per flow (even end)
     - 2
   * - records per flow (odd end)
     - 3 (one ungated, two gated on each segment)
   * - sequence space
     - 3 bits, one flow's DUT offset wraps it

The constant ``MUTANT`` removes the distance-2 or distance-3 bypass.
``make -C formal mutants`` builds both mutants and passes only if each run
stops with the reference mismatch. It also builds the message model with the
no-SYN fix below switched off and passes only if that run stops on the wrong
offset.

The loop model leaves out the acknowledgment direction and acknowledgment-kind
records, parking-list walk steps and sweep steps as loop operations,
generations and timers, and drops in the DUT. The parking list is reduced to
counters in the entry. These are table read-modify-writes like the ones
modelled and go through the same bypass.

Decisions the rules left open
-----------------------------

We had to settle the following points to write the models. The RTL should
follow them, and the specification should state them.

* A receive event always reaches the engine after the transmit report of the
  same frame, because a frame lasts longer than the report crossing. The
  models put a frame into the DUT only once its report is taken.
* ``sent_seq`` and ``sent_ack`` hold recorded values (before the added
  offset), so the timer compares them with awaited values directly.
* A head that waits only for the opposite offset (ACK set, offset not
  learned) has a running timer once the opposite direction has sent its first
  segment. A head that waits for its generation to open has no running timer.
* Closing a flow discards only parked records of the closed generation.
  Records of the next generation stay parked and open the index when the hold
  ends.
* The handed-over-unsent bit belongs to the index and port, not to the
  generation, so the next generation's first record on a port still waits for
  the older generation's unsent record there.
* A transmit report or receive event of a closed or older generation frees its
  slot but changes no entry.
* Superseding closes the older generation with a "superseded" report and opens
  the newer one at once, without a closing-hold.
* A gated record found satisfied when it is read is parked as the head and
  handed over to the release set at once, with the read time as its stamp.
* The head step runs after every engine event of the flow that can change the
  head: a stream decision, a receive event, a transmit report or an opening.
* A flow is marked no-SYN when a flow-start record without SYN of its current
  generation is decided.
* The loop needs no stall. One operation enters per cycle, and the three
  bypasses are enough.

Counterexamples
---------------

No-SYN offset learned from the wrong segment
  Under the rule as first written, a no-SYN direction learned its offset from
  the first segment to reach the engine. A no-SYN direction is never held for
  learning, so it can have several segments in the DUT at once. In scenario 1
  the DUT dropped (or delayed) the first data segment (recorded sequence 8 to
  10) and delivered the second (10 to 12). The engine learned an offset of 7
  where the DUT used 5, took the progress as 10, and released the odd end's
  acknowledgment that waited for the lost segment. Every later acknowledgment
  of the flow would also have been off by the lost segment's length. SYN flows
  are not affected, because every segment after a SYN waits for the handshake.
  The fix is that a direction whose first sent segment has no SYN takes an
  offset of 0 and is learned when that segment is reported sent, with its
  sequence progress starting at that segment's sequence number. A lost first
  segment then leaves a hole, and the flow times out and is reported. The
  fixed rule assumes that the DUT does not translate sequence numbers of a
  connection whose handshake it never saw. Such a flow makes no progress and
  times out. Case ``tests/cases/formal_nosyn_offset``.

A reordered segment counts as a lost one
  Contiguous progress ignores a segment that arrives after a hole. When the DUT
  reorders two segments of one direction, the later one is ignored and the
  earlier one fills only its own range, so records gated on the later segment
  are never satisfied and the flow times out. Our first DUT model reordered in
  lossless runs too, and the model found this as a deadlock in scenario 1
  (before timers were allowed to run). A variant of scenario 3, with the
  acknowledgment-kind record waiting for the second of two odd-end segments
  and only the odd direction reordered, found a related case. The second
  segment (a pure acknowledgment, so progress does not need it) overtook the
  first. The walk stopped at the unsatisfied sequence-kind head, the exact
  acknowledgment match behind it was missed, and that record was never
  satisfied. The rules stand, because the result
  is a reported close and never an early release, but the specification must
  state that a DUT which reorders segments within one direction of a flow makes
  that flow time out. Case ``tests/cases/formal_reorder_timeout``.

Lost update without the distance-2 or distance-3 bypass
  With either bypass removed, the model stops within a few thousand states.
  Two receive events of one flow, its first and second segments, enter the
  loop one idle cycle apart (distance 2) or two idle cycles apart (distance 3).
  The second reads the entry from before the first's write, finds the offset
  unlearned, learns it again from the second segment (0 instead of 6) and
  writes back progress 2 instead of 4. The record gated on the second segment
  is never released and the flow times out. With all three bypasses the model
  passes. Case ``tests/cases/formal_loop_bypass``.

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
     - 65,896
     - 247,317
     - 2 s
     - no error, every cover hit
   * - engine_loop
     - 21,467,761
     - 63,871,761
     - 129 s
     - no error, every cover hit
   * - engine_loop, distance-2 bypass removed
     - 2,105
     - 3,261
     - 0 s
     - reference mismatch (expected)
   * - engine_loop, distance-3 bypass removed
     - 5,730
     - 8,834
     - 0 s
     - reference mismatch (expected)
   * - replay_messages, no-SYN fix off
     - 1,331
     - 2,869
     - 0 s
     - wrong learned offset (expected)

The models use two threads, except the mutants, which use one so that their
counterexamples are the same on every run. The loop model peaks at about
1.1 GB of memory and took between 129 s and 142 s in our runs. If it ever
reaches the limit, it can be cut to two records per flow (3.0 million states,
17 s), which drops the record gated on the first segment. A run fails if rumur is missing, if the summary line is
missing or unparsed, if any error, deadlock or unhit cover is reported, or if
it runs past 300 s.
