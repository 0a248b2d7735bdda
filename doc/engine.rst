Gating engine
=============

Each port pair has one gating engine (``rtl/engine/tgen_gate_engine.sv``) in
clk_gate at 90 MHz. It decides, for every record that the two replay readers
bring in, whether the record goes to its port's stream queue at once, waits
in its pending-queue slot until its peer segment has come back through the
DUT, or is discarded. It learns each direction's sequence offset from the
receive events, hands satisfied records to the release set with a due time,
frees slots when the schedulers report them sent, and closes flows that stall.
This page walks through how it does that, for someone who has to change it.

Everything the engine does happens as one *operation* through a seven-stage
loop, one operation per cycle. An operation reads one flow entry and the
metadata of one slot, computes, and writes both back. Receive events, record
decisions and transmit reports come from outside. Walk steps and head steps
are queued by the loop itself when an operation needs a second slot's
metadata. Sweep, eviction, clear and peek steps come from local sequencers.
Two operations of one flow are at least four cycles apart. When the later
one reads its entry or slot metadata before the earlier one's write has
landed, the written word is forwarded to it from the output register or a
copy of it.

Ports
-----

Index 0 of a two-wide port is the pair's even port and index 1 the odd port.
All handshakes are valid/ready. The crossings into other domains sit in the
top level.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Type
     - Function
   * - clk, rst
     - in
     - 1 each
     - clk_gate and its synchronous reset
   * - abort
     - in
     - 1
     - session abort level
   * - ts
     - in
     - 48
     - timestamp in clk_gate, 8 ns ticks (the engine uses bits 31:0)
   * - replay
     - in
     - 1
     - the transmit side's run level, synchronized into clk_gate; sweep
       passes count from its rise
   * - event_valid, event_ready, rx_event
     - in, out, in
     - 2, 2, rx_event_t x 2
     - receive events of segments that arrived at each port
   * - rec_valid, rec_ready, rec_msg
     - in, out, in
     - 2, 2, rec_msg_t x 2
     - record messages from each port's replay reader
   * - txr_valid, txr_ready, tx_report
     - in, out, in
     - 2, 2, tx_report_t x 2
     - transmit reports from each port's scheduler
   * - stream_full
     - in
     - 2
     - 16 or more records wait behind the stream head of each port,
       synchronized into clk_gate; no slot is granted to that port's reader
       while it is high
   * - slot_valid, slot_ready, slot
     - out, in, out
     - 2, 2, 8 x 2
     - free slots granted to each reader
   * - handover_valid, handover_ready, handover
     - out, in, out
     - 2, 2, handover_t x 2
     - records handed to each port's scheduler
   * - report_valid, report_ready, report
     - out, in, out
     - 1, 1, report_t
     - flow and discard reports toward the capture rings
   * - reg_req_*, reg_rsp_*
     - 
     - 
     - register unit, see the gating engine registers

The parameters are ``PAIR`` (0 or 1, the high bit of the report's port) and
``MS_TICKS`` (timestamp ticks per sweep pass, 125,000 for 1 ms).

Tables
------

Flow entry
~~~~~~~~~~

The flow table holds 2,048 entries of 430 bits in EBR, read and written once
per operation. A direction is named after the end that sends it, so direction
d belongs to port d and its segments arrive at port d ^ 1.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - generation, state
     - 4, 2
     - current generation, and free, open or closing hold
   * - nosyn
     - 1
     - a flow-start record without SYN was decided, so acknowledgments may
       leave before the opposite offset is learned
   * - successor
     - 1
     - a flow-start record of the next generation is parked
   * - timer
     - 12
     - ms the flow has waited without a hand-over, or the closing hold
   * - per port: parked, head, tail
     - 17
     - the flow's parking list on that port
   * - per port: cursor_valid, cursor, cursor_ahead
     - 10
     - stamp cursor, the first gated record of the list not yet stamped, and
       whether that record may still count as read-ahead
   * - per port: unsent, running, queued
     - 3
     - a record of the flow is handed over and not yet reported, the parked
       head waited for a peer that had left the other port at the last sweep
       step (the bit that the timer counts), and the flow has an entry in the
       port's eviction list
   * - per direction: first_sent, based, learned, pending, done
     - 5
     - a transmit report was seen, the offset holds the recorded first
       sequence number, the offset is learned, a segment arrived before the
       flow-start record was read, the end is done
   * - per direction: offset
     - 32
     - learned offset, or until then the recorded first sequence number (or
       the received one while pending)
   * - per direction: seq_progress, ack_progress, ack_count
     - 32, 32, 4
     - contiguous sequence progress in recorded space, highest received
       acknowledgment, and how often it has been received (saturates at 15).
       A repeat is counted only for a pure ACK (sequence end equal to
       sequence number) or a segment that moves or learns the sequence
       progress, so a data segment that the DUT delivers twice counts once.
   * - per direction: sent_seq, sent_ack and their valid bits
     - 32, 32, 2
     - highest recorded sequence end and acknowledgment sent
   * - per direction: sent_ack_count
     - 4
     - how many sent segments with ACK set carried ``sent_ack`` (restarts
       at 1 when it moves, saturates at 15). As on the receive side, a
       repeat is counted only for a pure ACK or a segment whose recorded
       sequence end is beyond ``sent_seq``, so a recorded retransmission
       counts as often as the host's ordinal counts it, which is not at all.

Slot tables
~~~~~~~~~~~

Slots are addressed as {port, slot}, 512 per engine. The static part of a
record is written when its decision enters the loop and is never written
again while the slot is in use, so it needs no forward. The stamp and the next
pointer change while the record is parked, and they sit in their own RAMs
because a decision writes its own stamp and the tail's next pointer in the
same cycle.

.. list-table::
   :header-rows: 1

   * - Table
     - Width
     - Contents
     - Written by
   * - slot info
     - 184
     - type, last, generation, flow start, gated, awaited kind, ACK and SYN
       flags, ordinal (saturated to 4 bits), awaited value, gap, extension
       slot, recorded sequence, sequence end and acknowledgment
     - decision, at stage 1
   * - slot stamp
     - 34
     - stamped flag, read-ahead flag and stamp time. Until a gated record is
       stamped, the time is when it was found waiting for a sent peer
     - decision, walk, head, check and sweep steps
   * - slot next
     - 8
     - next record in the parking list
     - decision, on the old tail
   * - slot flow
     - 11
     - flow index, read by a transmit report before it enters the loop
     - decision, at stage 1

The loop
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Name
     - Work
   * - 0
     - arbitration
     - each source waits in a candidate register that holds its finished
       operation, and one candidate is granted into a one-hot register
   * - 1
     - entry read
     - the granted candidate's operation; flow-table address; a decision
       writes its slot info and slot flow
   * - 2
     - entry register
     - flow-table data out, or the entry forwarded for d = 5 or 6
   * - 3
     - metadata read
     - take the entry forwarded for d = 4; pick the cursor, head or own slot
       and address the slot tables; order the entry's port and direction
       halves by the operation's port; sum the sender's progress and offset
   * - 4
     - metadata register
     - slot tables out, or the stamp and next pointer forwarded for d = 4;
       all arithmetic on the entry alone (learning,
       progress, acknowledgment count, read-late compares, the whole stream
       decision, timer increment, pointer compares)
   * - 5
     - compute
     - the compares against the metadata and every choice that follows
       from them (stamp, skip, hand over, class of the head, timer runs)
   * - 6
     - write-back
     - one block per kind of operation assembles the entry, stamp, next
       pointer and outputs from those choices into the output register
   * - 7
     - output
     - the tables are written from the output register, and the hand-over,
       follow-up, report, free-slot and counter pushes leave from it

An operation reads its entry at the end of stage 1 and its slot metadata at
the end of stage 3, and writes both at the end of stage 7. The writes leave
from a register because the flow table's 48 EBRs are spread over the device,
and the route to them took a third of the cycle.

Holds
~~~~~

The arbiter never issues an operation while an operation of the same flow is
in stages 1 to 3, so two operations of one flow enter the loop at least four
cycles apart. We call the number of cycles between their issues the
*distance* d. A same-flow operation waits at most three cycles, and the
arbiter issues other flows' work meanwhile.

Whether a candidate's flow sits in stage 2 or 3 in the next cycle is
registered a cycle ahead (``candidate_near`` for stage 2, ``candidate_far``
for stage 3). Stage 1 holds the candidate granted in the cycle before, so the
check against it uses a registered table of which candidates share a flow
(``same_flow``), and the grant needs no flow compare at all.

A receive event also waits while a receive event, walk step or decision of
its flow is in stages 1 to 6, while the output register holds an operation
of its flow that queues a walk step, or while a walk step of its flow waits
in the follow-up queue (whose flows are kept beside it). One event's stamping
walk therefore ends before the next event of the flow looks at the cursor. A
decision counts in every stage because the late walk of a decision that
finishes learning is queued only from the output register, and the hold no
longer covers stages 4 to 6. This check compares the event's flow with 24
others, so it is made from the candidate register, and an event always
spends one cycle in its candidate before it can be issued. Finally, a
receive event does not pass a decision or a transmit report of its flow that
was already waiting when the event arrived. Both wait out the same hold, and
without this rule the event's priority (or the report's flow lookup, which
takes two cycles) would turn their order round.

Forwarding
~~~~~~~~~~

An operation B reads its entry at the end of stage 1 and an older operation
A of its flow writes at the end of its stage 7, so for d = 4 to 6 the read
misses the write. Where A is when B needs the word decides the source:

.. list-table::
   :header-rows: 1

   * - d
     - A's write lands
     - B takes the entry
     - Match registered
   * - 4
     - at the end of B's stage 3
     - in stage 3, from the output register
     - in stage 2 (B against stage 6)
   * - 5
     - at the end of B's stage 2, one edge after B's read
     - into the entry register, from the output register
     - in stage 1 (candidate against stage 5)
   * - 6
     - on the edge of B's read
     - in stage 3, from a copy of the output register's word, with the
       entry register cleared
     - in stage 1 (candidate against stage 6)
   * - 7 or more
     - before B's read
     - from the flow table
     - 

For example, a transmit report of flow 5 issued in cycle 100 writes its
entry at the end of cycle 106. A receive event of flow 5 issued in cycle 102
(d = 2) would break the hold, so it waits. Issued in cycle 104 (d = 4), it is
in stage 3 in cycle 106 and takes the report's entry from the output
register. Issued in cycle 105, it reads the stale word at the end of its
stage 1, and its entry register takes the report's entry from the output
register at the end of cycle 106. Issued in cycle 106, its read meets the
write on one edge, and in cycle 108 (its stage 3) it takes the report's
entry from the copy loaded at the end of cycle 107. Issued in cycle 107, it
reads the table.

A match counts only if A writes its entry (``entry_write``), because an
operation that leaves the entry alone (a receive event of another
generation, for one) puts an unrelated word in the output register. Two
operations of one flow are at least four cycles apart, so at most one of the
three sources matches at a time. The matches for d = 5 and d = 6
(``forward_write_back``, ``forward_output``) are registered in stage 1 from
flags that compare each candidate's flow with stages 5 and 6 a cycle
earlier, and the one for d = 4 (``forward_near``) in stage 2. For d = 5 the
entry register loads the output register's word instead of the EBR's. For
d = 6 the entry register is cleared, a copy of the output register's word
from one cycle earlier is loaded into ``late_output_entry``, which is
cleared otherwise, and stage 3 ORs the two. Both clears are the
flip-flops' synchronous reset, so the three sources cost two LUTs a bit (the
d = 5 choice, and one stage 3 LUT for the d = 4 choice and the OR), and
every wide select and clear comes straight from a flip-flop. Stage
3 puts the d = 4 choice in front of the pointer choice that addresses the
slot tables, so those pointers are the forwarded ones too.

The slot stamp and next pointer are read at the end of stage 3 and written at
the end of stage 7, so only d = 4 meets them, on the same edge. The output
register's stamp and next writes (enable, address and word) are kept one
more cycle, the metadata address is registered, and stage 4 takes the kept
word when the two addresses match. At d = 5 or more the write has landed
before the read. Writes from other flows never touch a slot, because a slot
belongs to one flow's list at a time, and the static slot info is written at
stage 1 of the decision, long before any pointer names the slot. No table is
read on the edge that writes the same address for a value that is used, so
the RAMs are built without Yosys's read-during-write logic (``no_rw_check``).

Every other value that one operation writes and a later one of its flow
reads lives in the entry or the stamp word (``cursor_ahead``, the queued
bits, the read-ahead flag) and is forwarded with it. The follow-up queue's
flow list and the eviction lists are written from the output register and
read by the arbiter, whose checks above already count the output register.

The loop model of the formal models document follows this structure: seven
stages, writes from the output register, the hold of stages 1 to 3, the
three entry forwards and the stamp and next forward, and the walk check. It
leaves out the read-ahead count, the check step and the sweep's eviction of
stalled flows. The check step is one more follow-up under the same hold, and
its writes (the stamp word and ``cursor_ahead``) are forwarded like any
other. The unit testbench shows each forward to be needed. Built without one
of them, or with a hold of stages 1 and 2 only, the engine fails the tests
listed under Verification, and built without the decision term of the walk
check (``make mutant-late-walk``) it fails the late walk test, where a
receive event stamps a record ahead of the walk that the learning decision
queues.

Operations
----------

.. list-table::
   :header-rows: 1

   * - Operation
     - From
     - Slot read
     - Does
     - May queue
   * - receive event
     - event input, port q
     - cursor of port q
     - updates the sender direction (learning, progress, acknowledgment
       count), then checks the cursor record
     - walk step, or head step of q after learning
   * - walk step
     - follow-up queue
     - cursor of its port
     - checks the next cursor record against the same event
     - walk step, head step
   * - decision
     - record input, port q
     - tail of port q
     - classifies the record against the entry, opens a generation, parks
       it, hands it over or discards it, or supersedes the open generation
     - head step (both ports) after an opening or a close, walk step after
       late learning
   * - transmit report
     - report input, port q
     - the reported slot
     - frees the slot, clears unsent, advances sent values, learns a no-SYN
       direction, marks the end done
     - head step of q (both ports when learning or completing), then a check
       step on the other port
   * - head step
     - follow-up queue
     - head of its port
     - discards a dead head, opens the next generation, hands a ready head
       over
     - head step of the same or the other port, or the check step that the
       chain carries
   * - check step
     - follow-up queue
     - cursor of its port
     - settles the cursor record's read-ahead if its peer has been sent
     - none
   * - sweep step
     - sweep sequencer
     - head of its port
     - decides whether the head's timer runs, counts the timer, times out,
       settles a waiting head's read-ahead, evicts a stalled flow
     - head step (both ports) after a close
   * - eviction step
     - eviction list
     - head of its port
     - closes the flow if its head still waits for a sent peer, or lists it
       again if an older generation's entry was taken while the current head
       waits
     - head step (both ports)
   * - clear step
     - after reset or abort
     - none
     - reports an open flow and writes a free entry
     - none
   * - peek
     - register write
     - none
     - captures the entry for the registers
     - none

Every operation queues at most one follow-up. When two are needed, the
first carries a flag that queues the second when it ends, so a head step of
one port with ``both`` set steps the other port after it, and a head step with
``then_check`` set queues a check step on ``head_port`` when its chain ends.

Records and their lists
-----------------------

A decision classifies the record against the entry. A record of the entry's
generation in an open flow is current. One of a newer generation (one to
seven ahead) is newer, and so is the first record of any generation when the
entry is free, or any record that finds a parked record on its port then.
Anything else is dead. A newer flow start opens the generation
at once if its own port's list is empty and the entry is free, in its closing
hold, or has both ends done. Otherwise it parks, and the head step opens the
generation when it becomes the head and the old one has finished or closed.

A decision reads the slot metadata at its port's tail, because a current
record must not park behind a record of a newer generation. That record
waits for the current generation to finish, which it could not do with its
own record behind it. So when the tail belongs to a newer generation (and
the current one has not finished both ends), the decision closes the
current generation as at a timeout, reports it superseded on its own port
and discards the record. The head step chain that follows discards the
closed generation's heads and opens the newer one. The decision's own
awaited value, which stage 5 compares for the read-ahead, is taken from the
operation into the metadata register in place of the tail's. A parked
record is classified again when it becomes the head, so a record parked
while the entry was free is dead then if its generation has not opened.

A current record is parked if its port's list is not empty or the flow has
an unsent record on that port (order), if it is gated and its peer has not
been seen, or if it has ACK set while the opposite offset is unknown in a
flow that is not no-SYN. A gated record whose peer has already come back is
stamped with the decision time. A record that need not park is handed over
at once, to the stream queue if ungated and to the release set with a due
time of decision time plus gap if gated and read late.

The stamp cursor runs ahead of the head. For example, a server's records on
port 1 are D5 (awaiting the client's ACK A2), D6 (ungated) and D7 (awaiting
A4). When A2 arrives, the receive event stamps D5, hands it over because it is
the head, and queues a walk step. The walk step finds D6 ungated and moves
the cursor on, and the next one finds D7 unsatisfied and stops. When A4
arrives while D5 is still unsent, it stamps D7 directly. The walk also steps
over a record of an older generation, which the head step will discard, and
stops at one of a newer generation, where the cursor waits for that
generation to open. D6 is handed over
when D5's transmit report arrives, with the end of D5's frame as its time base
(the report's time plus ``TX_PIN_DELAY`` + 1, because the report carries the
built frame's last byte as the MAC's start counts it), and D7 when D6's report
arrives, with its own stamp.

The head step is the only place a parked record leaves its list, apart from
the walk handing over a head that it has just stamped. It frees dead heads
(their slots go straight back to the free list because they were never
handed over), opens a newer generation whose flow start is at the head, takes
an end-of-stream marker of the current generation as the end's done flag, and
hands over a head that is stamped (or ungated) and needs no learning, as long
as the flow has nothing unsent on that port.

An ungated head that was parked for order takes its time base from the head
step, which is the end of the previous frame only when the step was queued by
that frame's transmit report. A head step queued by anything else (the walk
of a learning event, an opening, a close) carries another time, and it can
reach the loop after the report has cleared ``unsent``. Each head step
therefore records in ``unsent_seen`` whether its port had a record unsent
when it was queued, and such a step neither stamps nor hands over an ungated
head. The report's own step is queued behind it and does both. For example,
in the window_update case the event that learned direction 0 handed the head
over, walked on to the ungated request behind it and queued a head step with
the event time. The head's report came in between, and the request left
104 ns after the head's frame where its gap needed 328 ns.

Timers and closes
-----------------

The sweep visits every entry once per pass, first for the even port and then
for the odd port, in cycles that the loop has no other work for, and a pass
starts every ``MS_TICKS`` timestamp ticks while ``replay`` is high, the first
one ``MS_TICKS`` after it rises. While it is low the count stays at zero, so
the passes keep the phase that the specification and the reference model
give them rather than one set by the last clear. A pass takes at least 8,192
cycles (91 us), because each sweep candidate refills a cycle after it is
taken. A port's step marks the head as waiting when it
is a current gated record not yet stamped whose peer the opposite
direction has already sent, or a record that
waits only for the opposite offset after the opposite direction sent its
first segment. Either kind also waits once the opposite direction is done,
because nothing more of it will be sent. A sequence-kind peer has been sent
when ``sent_seq`` is at or past the awaited value. An acknowledgment-kind
peer with ordinal n has been sent when ``sent_ack`` equals the awaited value
and ``sent_ack_count`` is at least n, or when ``sent_ack`` is beyond it, the
same shape as the read-late compare on ``ack_progress`` and ``ack_count``.
Stage 5 makes this compare (``peer_sent``) for the decision, the walk and
check steps and the sweep step alike. For a decision it takes the awaited
value, kind and ordinal from the operation, because the metadata read is that
of the port's tail. The odd step then counts the flow's timer if either port
waits, and clears it otherwise. Any hand-over also clears the timer. When the
timer reaches the timeout register the flow is closed and reported timed out,
or superseded if a flow start of the next generation is parked. A decision
can also supersede the open generation, as described under Records and their
lists.

A close puts the entry into its closing hold with the same generation, and a
head step chain discards the closed generation's parked records on both
ports. Records of the next generation stay parked and open the index at once.
After the timeout the hold ends and the entry is free, so the first record of
any generation may open it again.

Each port has an eviction list of 2,048 entries (flow index and generation,
two EBR), kept in the order in which flows joined it. Every operation that
finds the port's parked head waiting for a sent peer, with nothing of the
flow unsent on the port, appends the flow unless the flow's queued bit for
that port is set, and sets the bit, so a flow has at most one entry per port
and the list never overflows. These are the decision that parks the head
(gated and its peer sent, or waiting only for the opposite offset after the
opposite end has sent, or either with the opposite end done), a head step that leaves a waiting head in place
(typically the one that follows the previous record's transmit report), a
receive event or walk step that stops at the head, a check step whose cursor
record is the head, and the sweep step. The push leaves from the output
register like every other write, and an operation pushes only onto its own
port's list, so at most one push reaches the lists in a cycle. While the
port's free list holds fewer than 16 slots and the reader may still take
slots (its read-ahead is below the limit), the engine takes the head of the
list every 16 cycles. The eviction step reads the port's parked head like a
sweep step, clears the queued bit and closes the flow as evicted if it is open
in the listed generation and the head still waits for a sent peer. Otherwise
the entry was stale (the flow was released or closed since) and is simply
dropped. If the entry was of an older generation and the current one's head
waits, the step appends the flow again, because its timer has started and
nothing else would list it before the next sweep step. A flow whose head does
not wait is never evicted, so when the list holds no live flow the reader
simply waits. The queued bits survive a close and an opening, because the
list entry does, and only a clear resets them together with the lists.

The local candidate holds an eviction step only while eviction is wanted. If
the free list refills before the step is issued, the step leaves the
candidate and its entry stays at the head of the list.

A flow that stalls behind a lost segment holds the reader through the records
that still count as read-ahead, while the slots may stay plentiful. The sweep
step therefore also evicts a flow whose head is gated, waits for a sent peer
and has waited longer than ``STALL_TICKS`` (the parking limit, 17/25 of a
pass, 85,000 ticks or 0.68 ms) since the engine found it waiting, provided
that the pass began with the read-ahead of either port at its limit
(``ahead_full``, taken before each pass and carried in the sweep step's
``late`` field). The step closes the flow as evicted and reports it on its own
port. The time comes from the head's stamp word, which the operation that
settles the record's read-ahead writes (next section), and a head that the
sweep step itself settles starts waiting then, so it cannot be evicted in the
same pass.

Learning
--------

A direction learns its offset from its first received SYN against the recorded
first sequence number of its end. The receive operation carries the event's
SYN flag for this. A segment without SYN that comes back first is a segment
after a hole, so it moves only the acknowledgment fields. Learning from it
would take a wrong offset whenever the DUT drops the SYN and forwards a later
segment of the same end, and the records that await the lost SYN would then be
released. The recorded number comes from the end's flow-start record when it
is decided (``based`` set, the number in ``offset``), so a SYN that arrives
before the end has sent anything is learned at once. A SYN proxy does exactly
that: it answers the client's SYN with its own SYN-ACK before the server's
SYN-ACK has left port 1. If the SYN arrives before the flow-start record has
been read, its sequence number and end are kept with ``pending`` set, and the
decision of the flow-start record finishes the learning (offset = received
sequence number minus recorded one, progress moved back by the offset). It
then queues a late walk on the other port, so the records that await the
direction are checked only now. Later segments that arrive while learning is
pending move only the acknowledgment fields. A direction whose first record
has no SYN is learned with offset 0 at its first transmit report, as before.

Free slots, read-ahead and queues
---------------------------------

Each port's free list is a 256-entry FIFO in two distributed-RAM banks, so a
record and its header extension can return in the same cycle. A slot is
granted to the reader only while the port's read-ahead count is below the
limit register, and the slot register holds one granted slot ahead of the
reader, which counts too.

The count rises with every grant and falls when the output register
*settles* a record, by one slot or by two with a header extension
(``settled``, ``settled_port``). Which records count is the specification's
read-ahead rule. A decision settles its record at once unless it parks it as
read-ahead, and then sets the read-ahead flag in the record's stamp word. From
there the flag is cleared, and the count lowered, by the first of these:

* a receive event or walk step that stamps the record, or that stops at it
  because its peer has been sent but not yet come back,
* a head step that hands the record over or frees it,
* a check step, which a transmit report queues for the stamp cursor of the
  other port when the report moved the sent values or counted a repeat of
  ``sent_ack`` (``report_ack_repeat``), and the entry's ``cursor_ahead`` bit
  says that the cursor record may still count,
* a sweep step that finds the record at the head waiting for a sent peer.

Each of these reads the stamp word in stage 3, and the hold with the stamp
forward makes the clear and the decrement happen once. ``cursor_ahead`` is refreshed by every
operation that reads the cursor record. A walk that moves the cursor on
clears it, because the walk step that follows reads the new cursor record and
settles it if its peer has left, and a head step that moves the cursor with
the head sets it, because no operation has read that record yet. The bit can
therefore only ask for a check step that finds nothing to do, never miss one.
A check step is one more operation of the flow under the hold. In the case
``burst_one_flow`` 16 of the burst flow's 134 transmit reports queued
one. A version that set the bit when a walk moved the cursor queued 50 for
the same 134 reports.

Hand-overs, follow-ups and reports leave the loop through queues that never
refuse a push, so the loop never stalls. Every queue passes each entry
through its distributed RAM, so a push into an empty queue reaches its head
two cycles later. The arbiter issues an operation only
when each queue it may push has room for every operation already in the loop.
Follow-up steps themselves are always allowed, because each one takes an
entry from the follow-up queue before it can add one.

After a reset, and after a session abort ends, the engine clears its flow
table with 2,048 clear steps (reporting every flow that was open and not done
as timed out) and refills both free lists, and only then grants slots. While
the abort is asserted, and during the clear, arriving events, messages and
reports are taken and dropped. The report queue keeps its contents through an
abort.

Release latency
---------------

A receive event that releases the head of its flow leaves the engine as a
hand-over eleven clk_gate cycles after it appears at the head of its
receive-event FIFO: one cycle into its candidate register, one while its walk
check is registered, one into stage 1, five more through write-back, one in
the output register and two through the hand-over queue. That is 122 ns at
90 MHz. The hold can add up to three
cycles when another operation of the same flow is just ahead, and an event
that meets the other port's event in the same cycle waits two more. A record
stamped by a walk step rather than by the event itself waits about ten more
cycles per step. The path stays well inside 2 us.

Transmit round trip
-------------------

When one flow sends a burst of 64-byte segments, each parked record can start
only after the transmit report of the one before it has gone through the
engine and its head step has handed the next one over. The whole round trip
must fit in one frame time (84 bytes, 672 ns) for the burst to stay back to
back. In such a burst the flow has eight operations per frame time (a
receive event, a walk step, a report and a head step for each port). At four
cycles each they take 32 of the 60 clk_gate cycles of a frame time, where
the hold of six cycles that the engine had before forwarding made it 56, so
that the report and the head step usually found another operation of the
flow just ahead of them.

We first traced the trip in ``burst_one_flow`` with that hold, with a scratch
copy of the testbench that prints each step of the burst flow on pair A
(seed 1, working tree of the read-ahead change, run before and after the
scheduler's direct insertion). The table gives the median over the 64
hand-overs of each port in the run after it. Outside the two insertion rows,
the run before was within 11 ns of these figures. A hand-over whose due time
already lies before the wheel's current bucket goes into the release set in
the cycle in which the scheduler takes it, while its slot rows are written
behind it, instead of four cycles later after the classify step.

.. list-table::
   :header-rows: 1

   * - Step
     - Median (port 0 / port 1)
     - Least
   * - commit to the MAC start pulse
     - 88 / 88 ns
     - 11 clk_tx
   * - MAC start to the transmit report, once the builder has read the slot
     - 88 / 88 ns
     - 11 clk_tx
   * - report crossing into clk_gate
     - 70 / 69 ns
     - 64 ns
   * - report taken from the crossing to stage 1
     - 56 / 78 ns
     - 4 clk_gate
   * - report in stage 1 to its head step leaving the follow-up queue
     - 89 / 89 ns
     - 8 clk_gate
   * - head step in its candidate to stage 1
     - 67 / 67 ns
     - 2 clk_gate
   * - head step in stage 1 to the hand-over push
     - 67 / 67 ns
     - 6 clk_gate
   * - hand-over crossing into clk_tx
     - 66 / 67 ns
     - 62 ns
   * - hand-over taken to the release-set insertion (before)
     - 40 / 40 ns
     - 5 clk_tx
   * - hand-over taken to the release-set insertion (after)
     - 8 / 8 ns
     - 1 clk_tx
   * - release-set insertion to the commit
     - 64 / 56 ns
     - 7 clk_tx

Counted from a commit to the point at which the next record of the flow
could be committed, the trip took a median of 688 ns on both ports before
the direct insertion and 664 and 680 ns after, and 27 of port 0's 64 and 33
of port 1's 63 trips took longer than 672 ns. Of the trip, 176 ns is fixed
in the transmit port and about 135 ns is spent in the two crossings. The
engine's share was at least 20 clk_gate cycles (222 ns), with a median of
about 25 and slow trips of 33 to 35, and the extra cycles were same-flow
holds.

With forwarding we measured the engine's share again, with a probe bound
into both engines of the top-level testbench that prints every transmit
report taken, every operation entering stage 1 and every hand-over push.
The runs are ``burst_one_flow`` at seed 1 on commit 4ab4b57 and on commit
d7d3c93, both with the hold (the second adds the register unit's request
register and registered run strobes, which start the replay a few cycles
later), and on the working tree of the forwarding change on top of d7d3c93,
which also holds other units' changes in progress.
The transmit port's rows above were not measured again. The table gives
medians in clk_gate cycles for the burst flow's trips on pair A, port 0 /
port 1.

.. list-table::
   :header-rows: 1

   * - Step
     - Hold, 4ab4b57
     - Hold, d7d3c93
     - Forwarding
   * - report taken to stage 1
     - 5.0 / 7.0
     - 13.0 / 4.0
     - 4.0 / 6.9
   * - report in stage 1 to its head step in stage 1
     - 14.0 / 14.0
     - 14.0 / 14.0
     - 10.0 / 10.0
   * - head step in stage 1 to the hand-over push
     - 6 / 6
     - 6 / 20.1
     - 6 / 6
   * - report taken to the hand-over push
     - 25.5 / 27.0
     - 33.5 / 42.5
     - 20.0 / 22.9

With forwarding, port 0's trips took 20 to 24 cycles and port 1's 20 to 42.
On port 0 nearly every trip takes the 20-cycle floor: the report's lookup
and staging, its pass through the loop and the follow-up queue, and the head
step's pass. Port 1's report waits up to four cycles more between the
crossing and stage 1, in its candidate, which we did not trace further.
Port 1's slowest trips are head steps that found their record not yet
stamped, because its peer from port 0 had not come back through the DUT, so
a later operation handed it over. At d7d3c93 that happened on most of port
1's trips. Of the burst flow's operations that entered stage 1 less than
ten cycles after the one before, 185 did so 4 cycles after it, 27 after 5,
96 after 6, 34 after 7 and 2 after 8. At d7d3c93, 411 did so after 7, 9
after 8 and 8 after 9.

With forwarding both ports send 40 frames in the case's 26.9 us window
(1,488,095 a second), which is back to back. With the hold they sent 39
(1,450,893 a second) at commit 4ab4b57 and 35 (1,302,083 a second, below the
case's claim of 1,450,000) at d7d3c93. Counted at the pins over every frame
shorter than 100 bytes on pair A, 12 of port 0's 65 start-to-start
intervals and 6 of port 1's 64 were longer than 672 ns, against 29 and 28 at
4ab4b57 and 60 and 50 at d7d3c93. Those counts include the gaps at the
burst's start and end and around the handshake.

Resources and timing
--------------------

One engine synthesizes to 8,643 LUT-equivalents (LUT4 plus two per carry
cell and four per distributed-RAM cell), 7,936 flip-flops and 61 EBR, in a
flat ``synth_ecp5 -nowidelut`` run (run 27 of the engine's out-of-context
run record, commit 186b09b). Forwarding costs about 730 LUT-equivalents
(run 22h), most of it one LUT a bit of the 430-bit entry for each of the two
places where a forward enters (the entry register's input and stage 3), and
the flip-flops it adds are mostly the output register's copy and the d = 6
copy. The EBR are the flow table (48, 430 bits at 2,048 x 9), the slot info
(6, 195 bits at 512 x 36), one each for the slot stamp, next pointer and
slot flow, and two for each port's eviction list. The free lists and output
queues are in distributed RAM.

Placed and routed alone at a 120 MHz target, the netlist of run 27 reaches
119.9, 133.4, 122.3 and 123.7 MHz on placement seeds 1 to 4, so seed 1
misses by 0.01 ns. Its worst paths are the write-back's entry assembly into
the output register (seed 1) and the register unit's response data select
(seeds 2 to 4), with routing at about three quarters of each. Two earlier
changes keep the loop near its target. The slot info address takes its own
copy of the d = 4 select, because the wide one drives every bit of the entry
and its route to the pointer choice set one seed at 108.5 MHz. The register
unit's counters read in one cycle and add and write back in the next,
because the adder between the counter RAM's read and its write data set two
seeds near 118 MHz. The earlier runs and what each change did are in the
engine's out-of-context run record.

Verification
------------

The unit testbench in ``tb/unit/engine`` plays both readers, both schedulers
and a DUT, and checks every hand-over (never twice, never before its peer,
in flow order per port), every report and the free lists after each test.
``make -C tb/unit/engine test`` runs it. ``make -C tb/unit/engine mutants``
builds the engine once for each mutant below and passes only if the
testbench fails each build at the named test (``make mutant`` is the first
row alone, ``make mutant-<name>`` any one row).

.. list-table::
   :header-rows: 1

   * - Mutant (define)
     - Change
     - First failure
   * - hold-short (``TGEN_MUTANT_NO_BYPASS2``)
     - hold of stages 1 and 2 only
     - loop cursor pop, and loop distance variant 1 at k = 1 (issued 3
       cycles apart, record not handed over)
   * - drop-bypass-d4 (``ENGINE_DROP_BYPASS_D4``)
     - no forward at distance 4
     - loop cursor pop, and loop distance variant 1 at k = 1 to 5
   * - drop-bypass-d5 (``ENGINE_DROP_BYPASS_D5``)
     - no forward at distance 5
     - loop distance variant 1 at k = 6, variant 2 at k = 6, flows F and G
   * - drop-bypass-d6 (``ENGINE_DROP_BYPASS_D6``)
     - no forward at distance 6
     - loop cursor pop, loop distance variant 1 at k = 7 and variant 2 at
       k = 1 to 5
   * - drop-slot-bypass (``ENGINE_DROP_SLOT_BYPASS``)
     - no stamp and next forward
     - flows F and G (a hand-over of a free slot, ten records never leave)
   * - late-walk (``TGEN_MUTANT_LATE_WALK``)
     - decisions left out of the walk check
     - late walk, every offset
   * - stream-full-ignored (edited copy)
     - a port's full stream queue does not stop its grants
     - stream queue full
   * - stream-full-crossed (edited copy)
     - the other port's stream queue stops the grants
     - stream queue full
   * - syn-ignored (edited copy)
     - every receive event taken as a SYN
     - SYN learning, SYN-ACK lost (direction 1 learned from the FIN)
   * - decide-ordinal-tail (edited copy)
     - a decision compares the ordinal of its port's tail, not its own
     - ordinal, stream decision
   * - repeat-no-check (edited copy of the write-back)
     - a report that counts a repeat of ``sent_ack`` queues no check step
     - ordinal, stream decision and ordinal, check step (S not settled
       after W's report)
   * - sent-repeat-any (edited copy)
     - a report counts every repeat of ``sent_ack``, a recorded
       retransmission included
     - ordinal, retransmission, sweep, timeout

.. list-table::
   :header-rows: 1

   * - Test
     - What it shows
   * - loop distance
     - a decision and its peer, a peer and a late decision, and a transmit
       report and the first receive event, offered one to eight cycles apart,
       give the same offset, progress and hand-over at every distance. The
       second and third enter the loop 4 to 7 cycles apart, the first 8
       apart because of the walk check
   * - loop pointer hold, loop cursor pop
     - the loop model's counterexamples for the issue hold and for the
       cursor that moves with the head
   * - flows F and G
     - G's record on the same port is released within 30 cycles of its peer
       with the right due time while ten records of F go one by one
   * - dropped peer
     - the record whose peer the DUT drops never leaves, and the flow is
       reported timed out once on the waiting port
   * - acknowledgment jump
     - an acknowledgment beyond the awaited one does not release the record,
       and the flow times out
   * - no-SYN flow
     - with a delayed acknowledgment, every record leaves with 0 added
   * - parked stamps
     - two records stamped behind an unsent head keep their own stamps (due
       at 4,500 and 5,400 ticks)
   * - order base
     - a record parked for order behind a head that a learning event hands
       over is due at the end of the head's frame plus its gap, with the
       head's transmit report offered 0 to 24 cycles after the hand-over
   * - index reuse
     - an end marker and the last flag finish generation 0, and generation 1
       opens only then
   * - abort
     - every open flow is reported and both free lists are whole afterwards
   * - eviction
     - nothing is evicted while no timer runs, and afterwards only flows
       whose peers left are evicted. The replies hold the read-ahead at 96
       here, so the sweep's stall eviction takes them. The eviction-list
       tests raise the limit to 256, so that their fillers take slots instead
   * - supersede
     - a stalled generation with the next flow start parked is reported
       superseded at its timeout, and the next generation completes
   * - registers
     - defaults, the read-ahead clamp, a counter write, and error responses
   * - no-SYN offset, reordered segments
     - the counterexamples of the formal models (lost, held and translated
       first segment, and a reordered pair) end in one timeout report and
       release nothing early
   * - read-ahead, peer sent
     - with a limit of 8, replies gated on SYNs that have not left hold the
       reader at 8, and once the SYNs have left (and stay in the DUT) every
       reply stops counting, through its decision, the report's check step or
       the walk that stops at it, so the count falls back to the granted slot
   * - eviction, read-ahead full
     - flows stalled behind a dropped SYN fill a read-ahead of 16 while slots
       stay plentiful, and each is evicted once by a pass after its head has
       waited 3,400 ticks, while flows that wait 3,000 ticks are not
   * - SYN learning, SYN-ACK lost
     - with the SYN-ACK dropped and the server's ungated FIN back first, the
       direction stays unlearned with its recorded SYN as offset, the
       client's records gated on the SYN-ACK never leave, and the flow is
       reported timed out once
   * - SYN learning, SYN-ACK after the FIN
     - the FIN teaches nothing, the late SYN-ACK teaches the DUT's shift, and
       both client records leave with that shift added
   * - SYN learning, pending
     - a proxy's segment without SYN ahead of the server's flow-start record
       is neither kept nor learned, and a SYN-ACK before or after the record
       teaches the proxy's offset
   * - ordinal, sweep, timeout and ordinal, sweep, read-ahead full
     - a parked head S that awaits the second segment with acknowledgment A
       (ordinal 2) does not age, and is not evicted by passes that begin with
       the read-ahead full, while only the first one (Z) has been sent. Once
       the second (W) is reported sent and never comes back, the flow is
       timed out at the second sweep step, or evicted within two
   * - ordinal, stream decision, ordinal, check step and ordinal, walk stop
     - S still counts as read-ahead after Z's report at each of its compare
       sites (its decision, the check step that Z's report queues, and the
       walk that stops at it), settles on W's report without a sweep step in
       between, and is released when W comes back
   * - ordinal 15
     - a record with ordinal 15 settles at the 15th sent occurrence of its
       value, and one decided after the 21st settles at its decision, so the
       count stops at 15
   * - ordinal, acknowledgment moved past and ordinal, other end done
     - a sent acknowledgment beyond A, or the other end done, makes S's peer
       sent, and the flow times out
   * - ordinal, retransmission (sweep, timeout; sweep, read-ahead full;
       stream decision; check step; walk stop)
     - a retransmission D' of Z, sent and come back before the pure ACK W,
       is no occurrence. S, which awaits W with ordinal 2, keeps counting at
       each compare site and is not stamped by D', and it settles, ages or is
       evicted only after W's report
   * - ordinal, new sequence space and ordinal, repeated pure ACK
     - a data segment with new sequence space and the same acknowledgment,
       and an exact copy of a pure ACK in the recording, each count as the
       next occurrence

The testbench does not model the receive and transmit units' own timing, the
crossings, link loss or header-extension slots, so those are left to the
top-level testbench.

Choices
-------

A record that the engine discards at its decision, or when its flow closes,
was never handed over, so its slot goes straight back to the free list
instead of through a discard hand-over and a transmit report. The
``discard`` flag of the hand-over is therefore never set.

An eviction step is taken only while the port has fewer than 16 free slots
and its read-ahead is below the limit, which is how the engine tells that the
reader would take a slot if it had one. At most one step per port runs every
16 cycles, so slots freed by one eviction return before the next is judged.

The timer is per flow. A hand-over on either port clears it, so a port that
stalls while the other still moves is timed out only once the other port
stops too.

Receive events and decisions of both ports share one candidate each, taken
in turn. The candidates' flow compares are most of the arbiter, and one
candidate per kind halves them, while the loop takes one operation a cycle
against a few million events and decisions a second.

The counters of the register unit share one adder, which visits each counter
every seven cycles and adds what arrived since its last visit. A counter
access waits for its turn.
