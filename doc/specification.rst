Specification
=============

The appliance replays recorded TCP flows through a device under test (DUT) and
captures what the DUT sends back. Ports 0 and 1 form pair A and ports 2 and 3
form pair B. Every flow has one end on each port of its pair, and the DUT sits
between the two ports. The host loads a recording of 64-byte records per port
into SDRAM, the appliance sends both ends of every flow at the recorded gaps,
and a segment that depended on its peer in the original capture waits until
that peer has come back through the DUT. Every frame that arrives at a port
is returned to the host as a timestamped 64-byte capture record.

This page states the formats, the replay rules and the budgets that
verification checks against. Pins are in the pin and bank plan, clocks,
crossings and resets in the clock and reset plan, and ports and registers in
the interface document. The Murphi models and what they found are described
in the formal models document.

Terms
-----

An *end* of a flow is the half of it that one port sends. On port p the end
is e = p & 1, and the opposite port is p ^ 1. A *direction* d is named after
the end that sends it, so direction 0 is sent by the even port and received at
the odd one. A *byte time* is 8 ns, one clk_tx cycle and one tick of the 48-bit
timestamp. Sequence numbers, acknowledgments and time values inside the
engine and scheduler are compared modulo 2^32 by serial arithmetic (a >= b
when (a - b) mod 2^32 < 2^31).

Formats
-------

Every format is a sequence of little-endian 32-bit words, and word i holds
bytes 4i to 4i+3 with byte 4i in bits [7:0]. Header bytes are in wire order.

Replay record
~~~~~~~~~~~~~

A replay record is 16 words. Words 0 to 2 are the descriptor and words 3 to
15 hold 52 header bytes.

.. list-table:: Replay record, word 0
   :header-rows: 1

   * - Bits
     - Field
   * - [1:0]
     - type: 0 TCP segment, 1 header extension, 2 raw frame, 3 end of stream
   * - [2]
     - last: the last record of this end of the flow (TCP and raw). On an end
       of stream record, 1 marks an empty-end marker and 0 the end of the
       port's stream
   * - [13:3]
     - frame length in bytes with FCS, 64 to 1518, or to 1522 when the port
       inserts a VLAN tag
   * - [24:14]
     - flow index, 0 to 2047
   * - [28:25]
     - generation, 0 to 15
   * - [29]
     - flow start: the first record of this end in this generation
   * - [30]
     - gated
   * - [31]
     - awaited kind: 0 sequence, 1 acknowledgment

Word 1 is the gap in byte times and word 2 the awaited value, both unsigned.
The gap is at most 2^31 - 1 byte times (17.18 s), because the engine and the
scheduler compare times modulo 2^32 and would take a longer gap for one that
has already run out. The host splits a longer idle, and the fill engine treats
a record with a larger gap as a block error.

A TCP record carries a 20-byte IPv4 header (IHL 5) in bytes 12 to 31 and the
first 32 bytes of the TCP header in bytes 32 to 63. That is enough for a data
segment with the timestamp option. The MAC header is not stored, because it
comes from the port's registers. The builder fills the frame with zero bytes
up to the recorded length and sends the IPv4 header as recorded, apart from
the rewriting rules below.

The builder always sends a fresh IPv4 header checksum, so the recorded one in
bytes 22 and 23 is free. In a gated record of the acknowledgment kind these
two bytes hold the *ordinal* of the awaited acknowledgment, 1 to 15, most
significant byte first. The ordinal is explained with the awaited kinds
below. In every other record the field is ignored.

A SYN whose TCP header is longer than 32 bytes is followed by one *header
extension* record. Its bytes 12 to 63 continue the TCP header from TCP byte
32, of which only data offset x 4 - 32 bytes are used. Its descriptor repeats
the SYN's length, flow and generation and has every other field 0. The builder
sends the two as one frame.

A *raw* record carries the first 52 bytes of the frame from the destination
MAC. It is sent ungated and unchanged, except for filler and FCS.

An *end of stream* record with last = 0 ends the port's stream. With last = 1
it is the *empty-end marker* of the named flow and generation, which tells the
engine that this end has no record at all in that generation, so the end
counts as done.

Block
~~~~~

Records travel in blocks in both directions, the way the capture card in
*10-Gbps IP network measurement system using hardware assistance* (section
V.A) packs headers into one large DMA block. A block is a 16-word header followed by up
to 1,023 records.

.. list-table:: Block header
   :header-rows: 1

   * - Word
     - Field
   * - 0
     - magic 0x4B424754 (bytes "TGBK")
   * - 1
     - [7:0] version 1, [9:8] port, [10] kind (0 replay, 1 capture), [25:16]
       record count, other bits 0
   * - 2
     - block sequence number, per port, starting at 0 after arm and counting
       up by one per block
   * - 3
     - CRC-32 over the record bytes in order, the Ethernet FCS polynomial
       (reflected, initial value and final XOR 0xFFFFFFFF)
   * - 4 to 15
     - 0

A fill block with a wrong magic, version, port for its channel, sequence
number or CRC, or with a record whose gap is above 2^31 - 1, is dropped whole, the fill error counter counts it, and the
sticky fill error bit of the channel is set. No record of a block reaches the
replay ring before its CRC has been checked. The fill engine writes the
records beyond the ring's committed write pointer and commits them when the
block ends. The drain engine sends a partly filled capture block once its
oldest record is 1 ms old.

Capture record
~~~~~~~~~~~~~~

.. list-table:: Capture record
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - [31:0]
     - timestamp [31:0] of the first preamble byte at the RX pins
   * - 1
     - [15:0]
     - timestamp [47:32]
   * - 1
     - [26:16]
     - frame length with FCS, saturating at 2047. 0 marks a report record
   * - 1
     - [28:27]
     - port
   * - 1
     - [29]
     - FCS error
   * - 1
     - [30]
     - VLAN tag present
   * - 1
     - [31]
     - IPv4: the captured bytes start at the IPv4 header
   * - 2
     - [15:0]
     - VLAN TCI, 0 without a tag
   * - 2
     - [26:16]
     - flow index
   * - 2
     - [30:27]
     - generation
   * - 2
     - [31]
     - classified: a TCP segment of the current generation of a flow
   * - 3 to 15
     -
     - 52 captured bytes, from the IPv4 header for IPv4 frames and from the
       destination MAC otherwise, zero-padded

The timestamp is correct to one tick (8 ns) after the receive path's fixed
delay has been subtracted. It covers 26 days before it wraps. A runt (below
64 bytes) and an oversize frame (above 1518, or 1522 tagged) are recognized
from the length field. Starting the capture at the IPv4 header keeps a TCP
header with the timestamp option whole, also behind a VLAN tag.

When the 64-record capture FIFO of a port is full, the arriving frame is
dropped and counted. The next record written to that port's ring is then
preceded by a capture overflow report with the number of frames dropped.

Report records
~~~~~~~~~~~~~~

A report record has length 0 in word 1. Words 0 and 1 hold the timestamp and
port as above, word 2 holds the flow and generation with bit 31 set, word 3
holds the kind in [7:0] and a count in [31:16], and words 4 to 15 are 0.

.. list-table:: Report kinds
   :header-rows: 1

   * - Kind
     - Meaning
     - Count
   * - 1
     - timed out: the flow's parked head waited past the timeout, or the
       flow was open when the replay session was aborted
     - 0
   * - 2
     - evicted: closed early to free a slot
     - 0
   * - 3
     - superseded: a flow-start record of the next generation arrived
       while this one had a running timer
     - 0
   * - 4
     - capture overflow
     - frames dropped
   * - 5
     - discarded records
     - records discarded
   * - 6
     - link down
     - 0
   * - 7
     - link up
     - 0

A flow report (kinds 1 to 3) goes into the capture ring of the port whose
parked head waited, or of the pair's even port when the flow had no parked
record. The report's timestamp is taken when the memory side writes it.

Bridge packets
~~~~~~~~~~~~~~

The bridge carries packets of 32-bit words in both directions. The header
word holds the type in [31:28], the channel (pair 0 or 1) in [27:26] and the
payload length in words in [15:0]. Bits [25:16] are 0.

.. list-table:: Bridge packets
   :header-rows: 1

   * - Direction
     - Type
     - Payload
   * - host to device
     - 1 register write
     - address, data
   * - host to device
     - 2 register read
     - address
   * - host to device
     - 3 fill data
     - block words, at most 4,096 per packet. A block may span packets
   * - device to host
     - 1 read response
     - address, data, status ([1:0]: 0 ok, 1 unit in reset or clock stopped,
       2 no such unit, 3 time-out)
   * - device to host
     - 2 drain data
     - capture block words, at most 256 per packet. A block may span packets
   * - device to host
     - 3 status
     - word 0: cumulative fill credits granted, channel 1 in [31:16] and
       channel 0 in [15:0], each modulo 2^16. Word 1: [0] fill error
       channel 0, [1] fill error channel 1, [5:2] rx link up per port, [9:6]
       domain in reset (tx, mem, gate, reserved)

A register write gets no response. Every register read gets exactly one
response, in order. A status packet is sent whenever a credit count changes,
at most once per microsecond, and at least once every 100 us. Because a
packet in progress is never cut, drain data is sent in packets of at most 256
words, and status packets go between them. A status packet then waits at most
2.6 us behind a drain packet, where a whole block of 16,384 words would hold
the bus for 164 us.

Credits
~~~~~~~

Each fill channel has an 8 KB on-chip buffer, 32 credits of 256 bytes. The
host may send fill data only within the credits granted, that is, the bytes
sent on a channel never exceed 256 times the channel's cumulative count. A
credit is granted again, and the count advances, when its 256 bytes leave the
on-chip buffer, whatever the reason. Block header bytes leave when the header
has been checked, record bytes when they have been written to the ring, and
the bytes of a dropped block when it is dropped. Every byte of a block
therefore returns its credit. A full block, 1,023 records and its 64-byte
header, is 65,536 bytes and returns exactly 256 credits.

Ring room is a separate gate. The fill engine moves records out of the buffer
only while the target ring has room for them, so a full ring holds the
channel's credits until the replay reader frees space. The device always
reads the bridge, so a full ring or a burst of fill on one pair can never
stall the other pair or the register bus.

Replay
------

Normal operation
~~~~~~~~~~~~~~~~

The host programs the rings and the port registers, fills the replay rings and
arms the replay. Each port's replay reader reads records ahead of their send
time, takes a free slot of the port's pending queue for each record (two for a
SYN with an extension), writes the record into the pending store, and passes
a record message to the pair's gating engine. The engine grants a slot only
from its free list and only while the port's read-ahead count, the records
read but not yet handed to the scheduler or parked, is below the read-ahead
limit register (default 96).

For every record message the engine makes one *stream decision*. The record
is handed to the port's stream queue, parked in its slot on the flow's
parking list for that port, or discarded. On receive, the parser and
classifier turn every TCP segment of the pair's client-port range into a
*receive event*, and the engine updates the flow's offsets and progress and
releases parked records whose peers have arrived. The scheduler starts each
frame when its time has come, the builder rebuilds it from the slot, and the
scheduler sends a *transmit report* for the slot once the builder has read it.
The report frees the slot and lets the flow's next parked record move up.

Gaps
~~~~

An ungated record's gap counts the idle byte times between the last FCS byte
of the previous frame on its port and its own first preamble byte at the
pins. It is held to within one byte time whenever the record has been read
ahead in time. A gated record's gap counts from the last FCS byte of its peer
segment at the RX pins to its own first preamble byte at the TX pins, so it
is the response time of the original capture. No frame starts less than 12
byte times after the end of the previous frame on its port, whatever its gap.

A record parked only to keep its flow's order (ungated, waiting behind an
earlier record of its flow) is due, once it becomes the head, at its own gap
after the end of the flow's previous frame on that port.

Offsets and progress
~~~~~~~~~~~~~~~~~~~~

The DUT may shift sequence numbers, so each direction learns an *offset*. The
builder sends the recorded sequence number and sets the acknowledgment to the
recorded value plus the offset of the opposite direction, modulo 2^32, with
fresh IPv4 and TCP checksums.

How a direction learns depends on its first sent segment, which is the
flow-start record of that end.

* If that segment carries SYN, the offset field of the direction holds its
  sequence number, taken from the direction's first transmit report, until
  the offset is learned. The first receive event of the direction then sets
  the offset to the received sequence number minus that number, and sequence
  progress to the first sent sequence number plus the segment's length in
  sequence space (sequence end minus sequence, where SYN and FIN count one
  each).
* If it has no SYN, the direction takes an offset of 0 and is learned when
  that segment is reported sent. Its sequence progress starts at that
  segment's sequence number, so the segment itself must come back to move it.

A direction without SYN is never held for learning, so several of its
segments can be in the DUT at once. Learning from the first one to arrive
would take a wrong offset whenever the DUT drops or delays that one, which is
why such a direction is learned when it sends. The formal models document
gives the case.

A DUT that answers for the far end, such as a firewall SYN proxy, can send
the first segment of a direction before the appliance has sent anything that
way. The engine then keeps the received sequence number and sequence end with
a pending flag, and finishes learning once the flow-start record of that end
has been read, because the record message carries its recorded sequence
number. The offset becomes the received sequence number minus the recorded
one, and sequence progress is moved back by the offset. Records that await
the direction are checked only after that. For example, a SYN proxy answers
the client's SYN (ISN c0) on port 0 with its own SYN-ACK (ISN p0) before the
server's SYN-ACK record (ISN s0) has left port 1. Once that record has been
read, the offset of direction 1 is p0 - s0 and its progress is s0 + 1. The
client's ACK, which awaits s0 + 1, is then satisfied and leaves acknowledging
p0 + 1, which is what the proxy expects.

A receive event of direction d is then processed as follows.

* A generation other than the entry's is dropped and counted.
* If direction d is learned, the segment's recorded start and end are its
  received values minus the offset. Sequence progress moves to the recorded
  end only when the recorded start is at or before the current progress and
  the end is beyond it. A segment after a hole does not move progress, so a
  segment lost in the DUT leaves the flow waiting until it times out.
* With ACK set, acknowledgment progress becomes the serial maximum of itself
  and the received acknowledgment. The engine also keeps an *acknowledgment
  count* per direction, the number of received segments with ACK set whose
  acknowledgment equals the current acknowledgment progress. The count
  restarts at 1 when progress moves and saturates at 15.

Awaited kinds
~~~~~~~~~~~~~

A gated record names the kind of progress that it waits for and the awaited
value. A record of kind *sequence* waits until the sequence progress of the
opposite direction reaches its awaited value. A record of kind
*acknowledgment* waits for one particular segment of the opposite direction,
the n-th segment with ACK set whose acknowledgment equals the awaited value
A, where n is the record's ordinal. It is satisfied by the receive event with
acknowledgment A that makes the acknowledgment count equal n. The value alone
would not do, because acknowledgments repeat in ordinary traffic (window
updates, duplicate ACKs, keep-alive replies). For example, a client sends a
zero-window ACK Z and, 200 ms later, a window update W with the same
acknowledgment A, and the server's next data segment S follows W by 30 us.
S is recorded with awaited value A and ordinal 2, so it leaves 30 us after W
has come back through the DUT, and not 200 ms early on Z. The host writes 15
for any later occurrence, so a record with ordinal 15 is satisfied by the
15th segment with that value or any later one.

An acknowledgment that jumps past A before the n-th occurrence has arrived
does not satisfy the record, because the segment it stood for was lost. The
flow then times out and is reported.

Stamp cursor
~~~~~~~~~~~~

A flow keeps a *stamp cursor* for each port. It points to the first gated
record in the flow's parking list on that port that has not been stamped yet.
Records parked only to keep the flow's order are skipped. Every receive event
of direction d is checked against the cursor record on the port where it
arrives, which is the port that sends the records awaiting direction d. If
the event satisfies that record, the record is *stamped* with the event's
time of the last FCS byte at the RX pins. The cursor then moves on and stamps
every further record that the same event satisfies, and it stops at the first
one that the event does not satisfy. A stamped record is handed to the
release path when it becomes the head, with a due time of stamp plus gap.

The cursor runs ahead of the head because a flow's peers often come back
while an earlier record of the flow is still waiting out its gap. Take a bulk
transfer captured near the client, with the server 5 ms away and the client
acknowledging every second segment. The server's records are D5 (awaiting the
client's ACK A2, gap 5 ms), D6 (ungated), D7 (awaiting A4, gap 5 ms) and so
on, and A2 and A4 leave the client port 24.6 us apart. A2 stamps D5 and the
cursor moves past D6 to D7. A4 arrives while D5 is still waiting and stamps
D7, which then leaves 5 ms after A4 came back. One event can also stamp
several records. If two back-to-back client segments were both answered by
one server ACK in the capture, that ACK stamps both parked client records, and
each keeps its own gap from it.

The cursor looks at one record at a time, so a peer that arrives while the
cursor waits on an earlier record is not kept. The host must therefore give
the gated records of one flow and port their peers in the order in which the
opposite end sent them. Taking as each record's peer the last segment of the
opposite direction before it in the capture keeps that order.

A record that reaches the engine after its peer has already returned is
satisfied when it is read, with the time it was read as its stamp. For the
sequence kind this is the case when sequence progress is at or beyond the
awaited value. For the acknowledgment kind it is the case when
acknowledgment progress equals A with a count of at least n, or when
acknowledgment progress is already beyond A. The gap of such a record is
longer than recorded, never shorter. The last case is the read-late limit
listed below.

Stream decisions
~~~~~~~~~~~~~~~~

A record message for flow f on port q is decided in this order.

#. A record of an older generation than the entry's, or of a generation that
   has been closed, is discarded and counted. A record of a newer generation
   opens it under the generation rules below, or else is parked on its own
   port, gated on the opening.
#. If the flow has a parked record on q, or a record handed over but not yet
   reported, the record is parked behind it, whatever its own gate.
#. A gated record is parked. So is a TCP record with ACK set while the
   opposite offset is unknown, unless the flow is a no-SYN flow.
#. Otherwise the record goes to the stream queue, with the opposite offset
   added to its acknowledgment, or 0 when the offset is unknown in a no-SYN
   flow.

The engine learns which records are still unsent only from transmit reports,
and it never has more than one record of a flow handed to the release path of
a port.

Flow start and no-SYN flows
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first record of each end of a flow in a generation carries the flow-start
flag. A flow whose first record on either end is a flow-start record without
SYN is a *no-SYN flow*, a connection that was already open when the capture
began. Every record of a no-SYN flow is sent with 0 added to its
acknowledgment until the opposite offset is learned, and each record keeps its
own peer gate. Without this rule both ends of such a flow would wait for the
other's offset until the timeout, and a delayed ACK in the capture would make
the deadlock certain.

Generations and client ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The host assigns each flow's client port as

  client port = per-pair base + generation x 2048 + flow index

so the classifier reads both the flow index and the generation from every
received segment. The per-pair base is a 16-bit register that both ports of
the pair hold. A segment whose generation is not the flow entry's current one
is dropped and counted by the engine.

A generation G + 1 of index f opens on its first record from either port, as
soon as both ends of G are done or G is closed. An end is *done* when its
record with the last flag has been sent or its empty-end marker has been read.
Until then a G + 1 record is parked on its own port, gated on the opening. A
flow-start record of G + 1 that arrives while G has a running timer
supersedes G at once. G is then closed and reported superseded, and G + 1
opens.

When G is closed, by timeout, eviction or superseding, its parked records are
discarded, and parked records of G + 1 stay parked and open the index. The
closed generation keeps a *closing hold* for at least the timeout, in which
its own late records are discarded. Its late segments are dropped by the
generation check anyway. The hold applies to no other generation, so it never
delays G + 1. Once the hold has run out, a flow-start record of any generation
opens the index, which is how a generation number comes round again after 16
generations. A record that is not a flow start never opens an index.

Release path
~~~~~~~~~~~~

Each port's scheduler has a stream queue, a timing wheel and a release set.
The stream queue is a short FIFO of ungated records in stream order. The
timing wheel holds every satisfied record handed over for release, keyed by
its due time, and can hold all 256 slots of the port. A record moves from the
wheel into the 16-entry release set once it is due within the next 2 us.
When the wire is free, the scheduler starts the due entry of the release set
with the earliest due time, and otherwise the stream head once its gap has
run. The 12-byte minimum always applies. Releases that fall due together
leave in due-time order, and a later one counts the earlier ones as frames
already leaving the port.

Because the wheel covers every slot, slow responses cannot fill the release
set. Sixteen flows whose records fall due late sit in the wheel, and any other
flow's record that falls due earlier reaches the release set first.

Transmit reports
~~~~~~~~~~~~~~~~

The scheduler sends one transmit report per slot, with the time of the first
preamble byte at the pins (or, for a discarded frame, its send time). On a
report of record R of flow f on port q, the engine advances the sent
sequence end and sent acknowledgment of that direction (serial maximum). If R
was the direction's first sent segment, the engine keeps its sequence number
as the offset placeholder when R carries SYN, and learns the direction with
an offset of 0 when it does not. It marks the end done if R carried the last
flag, and makes the next parked record of the flow on q the head. A stamped
head, or one parked only for order, is handed over at once. A flow's next
parked record therefore follows only when the previous one has been reported,
which leaves the whole of that frame's time for the round trip.

Engine loop
~~~~~~~~~~~

The engine runs one operation per clk_gate cycle through a loop of six
stages: flow entry read, entry register, slot metadata read, metadata
register, compute, and write-back of both the entry and the metadata. The
flow entry is addressed by flow index. The slot metadata is one table per
engine of 512 entries, addressed by {port, slot}, and an operation reads it
at the slot that its entry names (the head or the cursor record). Checking a
receive event, handing over a head and deciding whether a timer runs all need
the record's kind and awaited value, which only the metadata holds.

The compute stage has not seen the writes of the operations ahead of it that
have not yet landed in the tables. These are up to five operations for the
entry and up to three for the metadata. Each table therefore has a
bypass keyed by its address (flow index for the entry, {port, slot} for the
metadata) that covers every stage between its read and the cycle in which
its write lands, and the newest match wins. Operations are receive events,
stream decisions for both ports, transmit reports, cursor and parking-list
steps, eviction steps and sweep steps, with receive events first.

Timeout and eviction
~~~~~~~~~~~~~~~~~~~~

The timer of a flow runs only while its parked head's awaited peer has left
the other port, that is, while the sent sequence end or sent acknowledgment of
the opposite direction has reached the awaited value. A head waiting on a
record that has not been sent yet, for example one that the reader has not
reached, does not age. The sweep visits every flow once per millisecond and
counts its timer. A flow whose timer reaches the pair's timeout register (in
ms, 12 bits) is closed, its parked records are discarded, and a timed-out
report is written.

Each port keeps a FIFO of flow indices (256 entries of 12 bits, in
distributed RAM) in the order in which their timers started on that port.
Eviction starts when a port is down to 16 free slots and its reader is
waiting. The engine then evicts the flow at the head of the FIFO in
one operation, skipping entries whose flow has been released or closed since
its timer started. The evicted flow is closed, reported evicted, and its
parked records are discarded, which frees their slots. If the FIFO holds no
live flow, nothing is evicted and the reader waits until a slot is freed.

Eviction costs one operation to close the flow, one for each stale FIFO entry
skipped (at most 256), and two for each slot it frees (the discard hand-over
and its transmit report). A pair can therefore free slots by eviction at up
to half the loop's spare rate of at least 76 million operations a second (see
the engine budget), more than 80 times the 469,924 records a second that its
two readers take at the 512-byte average. For example, short flows of 5
records per end start at 47 per millisecond on a pair. If the DUT drops the
SYN of 10 % of them, 4.7 blocked flows a millisecond each park about 4.5
records per port, and evicting them takes about 4.7 x (1 + 2 x 9) = 89
operations a millisecond. Blocked flows are then evicted as fast as they
appear once the watermark is reached, and the healthy flows keep their rate.

Link loss
~~~~~~~~~

A port whose link is down (link_up low from the RGMII in-band status, or its
receive clock lost) keeps its schedule and discards each frame at its send
time. A discarded frame is reported like a sent one, so the engine's progress
moves on. The flows that waited on that port time out and are reported, the
other pair is untouched, and replay of new flows resumes when the link
returns, because the next generation of a closed index opens at once. Link
down and link up are reported with kinds 6 and 7.

Resets
~~~~~~

A reset of one domain alone has the effects listed in the clock and reset
plan. A receive clock that stops acts as a reset of its port's receive path
and as a link down of the port, and a bridge clock that stops acts as a
clk_host reset. Seen from the host, a reset of rx_clk[p] loses port p's
frames while it lasts and nothing else, a reset of clk_host loses the
bridge's state while the replay keeps running and the capture rings keep
filling, and a reset of clk_tx, clk_mem or clk_gate ends the replay session
of both pairs. The host then reprograms what the reset domain lost and arms
again. A domain's registers return to their reset values with it.

After a session abort every flow that was open is reported as timed out. The
engine finds them by sweeping its flow table once the abort ends, because the
EBR content survives a logic reset. The sweep leaves every entry free, with
no closing hold and no generation, so the first record of any generation in
the next session opens its index. An update in flight at the reset edge can
be lost, so a flow is reported as it stood after its last completed
operation. The reports wait in the report FIFO until the memory side accepts
them, which after a clk_mem reset is once the host has programmed the capture
rings again. A clk_mem reset loses the SDRAM content, because refresh stops
while the controller is in reset.

Limits
~~~~~~

The rules leave the following limits. All but the third end in a reported
close or a longer gap. Under the third a record can leave although its own
peer was lost, but never before a later segment of the opposite direction has
come back.

* A DUT that reorders segments within one direction of a flow makes that
  flow time out, and the flow is reported like one with a lost segment.
  Contiguous progress ignores a segment that arrives after a hole, and an
  acknowledgment that arrives before an earlier one finds the cursor on the
  earlier record and is not kept. Load balancers and multi-queue firewalls
  can reorder in this way. Remembering out-of-order ranges would remove the
  limit, and this design does not do it.
* A DUT that translates the sequence numbers of a connection whose handshake
  it never saw makes that no-SYN flow time out, because a direction without
  SYN is learned with an offset of 0.
* An acknowledgment-kind record read after its peer has returned is
  satisfied by progress, not by its exact segment. If acknowledgment
  progress is already beyond A when the record is read, it leaves even if
  its own peer was lost in the DUT.
* The acknowledgment count saturates at 15, so a record that awaits the 15th
  or a later segment with one value is satisfied by the 15th.
* Gated records park for at most 0.68 ms of DUT latency beyond the
  recording's own at full rate (see the parking limit), and flows beyond it
  are evicted.

Budgets
-------

Rates
~~~~~

At the 512-byte average a frame takes 512 + 20 = 532 byte times on the wire,
4.256 us, so each port carries 234,962 frames a second and each direction of
the appliance 939,848 records. Each record is 64 bytes, so each of replay
reads, capture writes, fill and drain moves 4 x 234,962 x 64 B = 60.2 MB/s,
and the SDRAM carries 240.6 MB/s.

SDRAM
~~~~~

The memory is two x16 512-Mbit SDR parts side by side on a 32-bit bus at
133.33 MHz with CAS latency 3. Each part has 4 banks of 8,192 rows of 1,024
columns, so the pair holds 128 MB and a row spans 4 KB. The controller moves
256-byte lines of 64 words as eight bursts of eight with auto precharge on
the last, and consecutive lines rotate over the four banks, so the next
line's ACTIVE goes out during the current line's bursts. The timing figures
are assumed from a common part of this size and grade and must be checked
against the board's part.

.. list-table:: SDRAM timing (assumed)
   :header-rows: 1

   * - Parameter
     - Value
     - Cycles at 7.5 ns
   * - tRCD, tRP
     - 15 ns each
     - 2 each
   * - tRC
     - 60 ns
     - 8
   * - tRFC
     - 66 ns
     - 9
   * - tWR
     - 2 clocks
     - 2
   * - refresh
     - 8,192 rows per 64 ms, 7.81 us
     - 1,041

The peak is 4 B x 133.33 MHz = 533.3 MB/s. A line occupies the data bus for
64 cycles. A line in another bank in the same direction follows with no gap.
The worst case per line is a change of direction into the same bank, which
costs the controller's read-to-write turnaround (13 cycles) or a write
recovery, precharge and activate (2 + 2 + 2 cycles), and we take 16 cycles
for every line. A line then takes 80 cycles (600 ns), which gives 426.7 MB/s.
Refresh takes 12 cycles in every 1,000 (the controller refreshes every 7.5
us), 1.2 %, so the worst case is 421.6 MB/s, or 79 % of the peak. The
requirement plans with 70 %, 373 MB/s, and we keep that figure. Against the
240.6 MB/s load it leaves 132.4 MB/s spare, a factor of 1.55, and the
timing-based worst case leaves 181 MB/s.

Bursts
~~~~~~

A 64-byte segment takes 84 byte times, so a port can receive 1,488,095 a
second. A burst of 64 back-to-back segments lasts 43.0 us, and capturing it
on all four ports would need 4 x 1,488,095 x 64 B = 381 MB/s, more than the
SDRAM's planning figure, so a sustained burst would outrun the memory. The
64-record capture FIFO of each port holds a whole burst even if the SDRAM
writes no capture record at all while it lasts. The backlog is then 4 x 4 KB
= 16 KB, which the spare 132.4 MB/s drains in 124 us. A second burst on the
same ports within those 124 us can overflow a FIFO, which is reported.

On transmit, a burst of 64 segments per port leaves from records already in
the pending queue, so at least 64 of each port's 256 slots must hold
read-ahead. Refilling them is another 16 KB, so a burst in both directions on
all four ports recovers in 248 us at the planning figure.

Bridge
~~~~~~

The bridge peaks at 4 B x 100 MHz = 400 MB/s. Fill and drain need 120.4 MB/s,
and status packets add at most 12 MB/s (three words per microsecond), so the
bridge runs below 34 % of its peak.

Each pair's fill needs 2 x 15.04 = 30.1 MB/s at the 512-byte average, and the
host can have at most 8 KB of a channel in flight. The host's turnaround,
from the status packet that grants a credit to the fill data that uses it,
must therefore stay below 8,192 B / 30.1 MB/s = 272 us to sustain the rate.
The device's own part of that loop is small.

.. list-table:: Credit loop per pair
   :header-rows: 1

   * - Step
     - Time
   * - 256 bytes leave the fill buffer (the SDRAM line write behind at most
       four lines of higher-priority clients, estimate)
     - 3.0 us
   * - the next status packet falls due (spacing)
     - 1.0 us
   * - a drain packet of 256 words and its header already on the bus
     - 2.6 us
   * - host turnaround, status packet to the fill data that uses the credit
       (assumed)
     - 265 us
   * - Total
     - 271.6 us

The host figure is an assumption about the host's software and USB stack,
and a host that turns a credit round more slowly gets a lower fill rate.

Engine operations
~~~~~~~~~~~~~~~~~

The loop runs one operation per clk_gate cycle, 90 million a second. During
bursts on both ports of a pair the engine sees at most 2 x 1.49 million
receive events, the same number of stream decisions and the same number of
transmit reports, 8.9 million operations a second. The sweep adds 2,048 steps
per millisecond (2.05 million a second), and cursor and parking-list steps
add at most one step per stamped or released record, so the busiest engine
stays below 14 million operations a second, 16 % of its cycles. That leaves
at least 76 million operations a second for eviction, which runs only while
a port is short of slots.

Parking limit
~~~~~~~~~~~~~

Each port has 256 slots. With the default read-ahead limit of 96, at least
160 slots are left for parked records. With every record gated at the full
512-byte rate, records park for the DUT's extra latency at 234,962 a second,
so 160 slots cover 160 / 234,962 = 0.68 ms of DUT latency beyond the
recording's own. A read-ahead limit of 64 raises this to 0.82 ms. Beyond the
limit the free slots fall below the watermark and the engine evicts flows in
the order in which their timers started, so the appliance keeps running and
reports evictions instead of stalling.

Release latency
~~~~~~~~~~~~~~~

A released segment's first preamble byte must leave within 2 us of the
gating segment's last FCS byte at the RX pins, beyond its recorded gap and
any frame already leaving the port. The stage counts below are estimates,
which the RTL of each unit confirms.

.. list-table:: Release path (estimate)
   :header-rows: 1

   * - Step
     - Cycles
     - Time
   * - RGMII input cells and byte assembly (rx_clk)
     - 3
     - 24 ns
   * - FCS check and end of segment (rx_clk)
     - 2
     - 16 ns
   * - parse, classify, build the receive event (rx_clk)
     - 4
     - 32 ns
   * - receive-event FIFO (1 rx_clk write, 3 clk_gate)
     - 4
     - 41 ns
   * - engine: arbitration, six loop stages, hand-over write (clk_gate)
     - 8
     - 89 ns
   * - hand-over FIFO (1 clk_gate write, 3 clk_tx)
     - 4
     - 35 ns
   * - wheel or release set, due compare, start (clk_tx)
     - 4
     - 32 ns
   * - MAC start to the first preamble byte at the pins (clk_tx)
     - 2
     - 16 ns
   * - Total
     -
     - 285 ns

The builder reads the slot and computes the checksum during the 8 preamble
bytes, so it adds nothing. The path leaves 1.7 us of the budget unused. A
gated record whose gap is longer than the path leaves at exactly its gap.

Resources
---------

The requirement estimates 48,800 LUTs (58 % of 83,640) and 124 EBR for the
shipping image. The LUT figures are the requirement's and are replaced by
synthesis results as units land. The EBR figures below are the design's.

.. list-table:: EBR per unit
   :header-rows: 1

   * - Unit
     - Count
     - LUTs (estimate)
     - EBR (requirement)
     - EBR (design)
     - Basis
   * - RGMII MAC, FIFOs, counters
     - 4
     - 8,000
     - 16
     - 4
     - statistics counters in one EBR per port
   * - receive parser and classifier
     - 4
     - 6,000
     - 4
     - 4
     - tuple check table
   * - gating engine with flow table
     - 2
     - 10,000
     - 40
     - 88
     - flow entry of about 396 bits, 44 EBR per engine
   * - engine slot metadata
     - 2
     - in the engine
     - none
     - 10
     - 512 slots of about 155 bits, 5 EBR per engine in 512 x 36 mode
   * - pending-segment queue
     - 4
     - 4,000
     - 32
     - 36
     - 256 x 16 words in 8 EBR, next pointers and free list in 1
   * - frame builder and scheduler
     - 4
     - 8,800
     - 8
     - 8
     - due times of the wheel and the builder's header buffer
   * - capture record writer
     - 4
     - 3,200
     - 8
     - 8
     - 64-record capture FIFO, 4 KB in 2 EBR
   * - SDRAM controller and arbiter
     - 1
     - 2,500
     - 8
     - 8
     - client line buffers
   * - host bridge, register bus, DMA
     - 1
     - 6,300
     - 8
     - 10
     - two 8 KB fill buffers (4 EBR each) and two drain buffers
   * - Total
     -
     - 48,800
     - 124
     - 176 (85 %)
     -

The flow entry sets the engine's RAM. Per direction it holds learned (1),
offset (32), sequence progress (32), acknowledgment progress (32), sent
sequence end (32), sent acknowledgment (32) and done (1), 162 bits. Per flow
it holds generation (4), state (2), timer (12), running (1) and no-SYN (1),
20 bits, and per port a parking head, tail and valid bit (17) and a stamp
cursor with its valid bit (9), 52 bits. That is 2 x 162 + 20 + 52 = 396
bits, 44 EBR at 2,048 x 9 per EBR.

The acknowledgment count (4 bits) and the pending flag of early learning
(1 bit) of each direction are not in that figure. With them the entry is 406
bits and needs 46 EBR per engine, which would bring the shipping image to 180
EBR and the upgrade to all 208. The engine RTL must find these 10 bits within
the 396, or the upgrade is left with no EBR to spare.

The slot metadata holds, per slot, the flow (11), next pointer (8), gap (32),
awaited value or stamp (32), recorded sequence end (32), acknowledgment (32)
and flags, about 155 bits, and with the ordinal (4) and a stamped flag it
stays below the 180 bits of 5 EBR in 512 x 36 mode. One table serves both
ports of the engine, addressed by {port, slot}, so it is read in one access
per loop pass. In distributed RAM a 155-bit slot table would cost about
4,400 LUTs per port (2,480 for the bits, about 1,240 for the write ports and
700 for the read multiplexers), which is why it sits in EBR. The timer-order FIFOs of the
eviction, 256 x 12 bits per port, are in distributed RAM at about 200 LUTs
each.

The requirement puts the upgrade at about 9,400 LUTs and 32 EBR, bringing the
device to 70 % of its LUTs (58,200) and 75 % of its EBR (156 of 208). The
design's shipping image already holds 176 EBR, and the upgrade adds 28
(below), so the upgraded device needs 204 of 208 EBR, 98 %, with 4 to spare.
The requirement's 75 % contradicts this arithmetic. We keep the
requirement's figure as the target and record that the design's count is
above it, mainly because the flow entry (88 EBR against 40) carries the
progress, sent values and cursors that the gating rules need at full width.

Choices
-------

The requirements leave the following open, and the design settles them as
shown.

.. list-table::
   :header-rows: 1

   * - Choice
     - Reason
   * - A domain's registers are reset with the domain.
     - A register that outlived its domain's reset would need a second reset
       tree.
   * - Flows open at a session abort are reported as timed out.
     - The host treats both alike, a flow closed before it completed, and
       the report kinds are fixed.
   * - A clk_mem reset loses the SDRAM content and the host refills the
       rings.
     - Refresh stops while the controller is in reset.
   * - Two release-set entries with equal due times leave in either order.
     - They belong to different flows, so every flow keeps its order.
   * - The planning figure for the SDRAM stays at 373 MB/s.
     - It is the requirement's, and the timing-based worst case of 421.6 MB/s
       is kept as margin.
   * - sdram_clk lags clk_mem by 99 degrees (2.06 ns).
     - It is the middle of the window that reads and writes both allow with
       the assumed figures of the clock and reset plan.
   * - The upgrade's flow marker is the IPv4 Identification.
     - Address and port translation leaves it alone, see below.
   * - The hashed index has 4,096 buckets and four probes.
     - It stays at most half full, so a flow rarely finds no bucket.
   * - The ordinal of an acknowledgment-kind record is carried in the
       recorded IPv4 header checksum.
     - The builder always sends a fresh checksum, so the field costs no
       record space.
   * - The gap is limited to 2^31 - 1 byte times.
     - Times are compared modulo 2^32, and an idle of more than 17 s is rare
       enough for the host to split.
   * - Eviction starts at 16 free slots on a port whose reader waits.
     - The reader can then go on reading while the freed slots come back.

NAT-aware upgrade
-----------------

The upgrade lets the same units test a DUT that translates addresses and
ports. It keeps every pin and clock and ships as a second image.

Tuple learning
~~~~~~~~~~~~~~

A translating DUT changes the client port, so the classifier can no longer
read the flow from it on the port where the client's segments arrive. The
other port still sees the original tuple, because the DUT reverses the
translation toward the client. Each pair gets a table of translated tuples
(2,048 entries of the full 4-tuple, 96 bits, 11 EBR) and a hashed index from
translated tuple to flow (4,096 buckets of 12 bits, flow index and valid, 3
EBR). Both pairs together add 28 EBR.

The classifier looks up every TCP segment in the hashed index first. A lookup
probes up to four consecutive buckets and compares the stored flow's
translated tuple. A hit gives the flow. On a miss, the shipping rule applies
and the flow comes from the client port. A segment that misses and carries
the flow marker is learned: its tuple is written to the flow's table entry and
to the first free bucket of its four. A flow that finds all four buckets
taken is counted and not learned, so it times out and is reported. The index
is at most half full, so this is rare.

The lookup is placed in the receive domain ahead of the receive-event FIFO as
new pipeline stages, about 3 rx_clk cycles (24 ns) added to the release
path, so the engine's loop is unchanged.

The flow marker
~~~~~~~~~~~~~~~

The host marks the first segment of each end of each flow by setting its IPv4
Identification to 0x8000 | flow index x 16 | generation, and clears bit 15 of
the Identification in every other record it writes. A received segment with
bit 15 set therefore names its flow and generation without the client port.
We chose the Identification because address and port translation leaves it
alone, while the sequence number, the other candidate, is exactly what the
offset learning expects a DUT to change. A DUT that rewrites or randomizes the
IPv4 Identification defeats the marker. Its flows are then never learned on
the translated side, time out and are reported, and the shipping image, which
does not use the marker, remains the way to test such a DUT without
translation.

Rewriting
~~~~~~~~~

Records sent toward the translated side carry the original tuple. The builder
replaces the addresses and ports with the learned translated tuple and updates
the IPv4 header checksum and the TCP checksum incrementally, as
HC' = ~(~HC + ~m + m') in ones' complement for each changed 16-bit word m
(RFC 1624). A record of the end that sends toward the translated side waits
for its flow's tuple to be learned, in the same way as a record waits for an
unlearned offset. For a flow that starts with a SYN this costs nothing,
because the SYN-ACK is already gated on the SYN.

Images
~~~~~~

The configuration flash holds the upgrade as the primary image and the
shipping image as the fallback, assembled with ecpmulti from the two
bitstreams packed by ecppack. A primary image that fails to load falls back
to the shipping image. The host writes the flash through the flash access
unit, and the shipping image stays in the flash while a new primary is
written. The upgrade must close timing again on the same pins, clocks and
PLL settings.
