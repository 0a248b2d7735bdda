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
     - last: the last record of this end of the flow (TCP). On an end
       of stream record, 1 marks an empty-end marker and 0 the end of the
       port's stream
   * - [13:3]
     - frame length on the wire in bytes, with FCS and with the VLAN tag
       when the port inserts one, 64 to 1518, or to 1522 tagged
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
up to the recorded length less the FCS and sends the IPv4 header as recorded,
apart from the rewriting rules below. Because the length already counts an
inserted tag, a 64-byte frame of the capture is recorded with length 68 for a
port that inserts a VLAN tag, and the builder then sends the same header and
filler as on an untagged port.

The builder always sends a fresh IPv4 header checksum, so the recorded one in
bytes 22 and 23 is free. In a gated record of the acknowledgment kind these
two bytes hold the *ordinal* of the awaited acknowledgment, 1 to 15, most
significant byte first. The ordinal is explained with the awaited kinds
below. In every other record the field is ignored.

A SYN whose TCP header is longer than 32 bytes is followed by one *header
extension* record. Its bytes 12 to 63 continue the TCP header from TCP byte
32, of which only data offset x 4 - 32 bytes are used. Its descriptor repeats
the SYN's length, flow and generation and has every other field 0. The builder
sends the two as one frame. The replay reader therefore holds back only a SYN
with a data offset above 8 until the record behind it has been read. Every
other record, a SYN with a data offset of 5 to 8 included, is passed on as
soon as it has been read, also when it is the last record filled so far.

A TCP record without an extension whose data offset is above 8 is sent with
TCP header bytes 32 onward, up to data offset x 4, as zeros, and the TCP
checksum covers those zeros. An acknowledgment with SACK blocks, for example,
keeps its length and gets a valid checksum, but its option bytes from TCP
byte 32 on are zeros.

A *raw* record carries the first 52 bytes of the frame from the destination
MAC. It is sent ungated and unchanged, except for filler and FCS. A raw record
bypasses the flow table, so its flow, generation, flow-start and last fields
are ignored.

An *end of stream* record with last = 0 marks the end of the port's stream.
It is skipped, and records filled behind it are replayed as usual. With last = 1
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
     - block sequence number, per port, counting up by one per block. Replay
       blocks start at 0 after arm and capture blocks after a clk_mem reset
   * - 3
     - CRC-32 over the record bytes in order, the Ethernet FCS polynomial
       (reflected, initial value and final XOR 0xFFFFFFFF)
   * - 4 to 15
     - 0

A fill block with a wrong magic, version, kind, port for its channel,
sequence number or CRC, or with a record whose gap is above 2^31 - 1, is
dropped whole, the fill error counter counts it, and the sticky fill error
bit of the channel is set. The bit stays set until the host writes 1 to it or
clk_mem is reset, and every status packet carries it, so the host learns of a
fill error without polling. No record of a block reaches the replay ring
before its CRC and its gaps have been checked. The fill engine writes the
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
delay has been subtracted. It covers 26 days before it wraps. The counter
starts at 0 when PLL_TX locks at power-on and a clk_tx reset does not clear
it, so capture timestamps keep rising across a transmit reset. A runt (below
64 bytes) and an oversize frame (above 1518, or 1522 tagged) are recognized
from the length field. Starting the capture at the IPv4 header keeps a TCP
header with the timestamp option whole, also behind a VLAN tag.

When the 64-record capture FIFO of a port is full, the arriving frame is
dropped and counted. The next record written to that port's ring is then
preceded by a capture overflow report with the number of frames dropped.
The FIFO fills when the port's capture ring is full, because the ring writer
then waits for the drain to free a record position rather than drop the
record in hand, so frames lost to a full ring are reported in the same way.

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
       flow was open and not finished (both ends done) when the replay
       session was aborted
     - 0
   * - 2
     - evicted: closed early to free a slot
     - 0
   * - 3
     - superseded: the flow timed out while a flow-start record of the next
       generation was parked, or a record of it was read behind a parked
       record of a newer generation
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
record. A generation superseded at a stream decision is reported on the port
of that decision. A link report (kinds 6 and 7) goes into the ring of the port whose
link changed. The report's timestamp is taken when the memory side writes it.

Bridge packets
~~~~~~~~~~~~~~

The bridge carries packets of 32-bit words in both directions. The header
word holds the type in [31:28], the channel (pair 0 or 1) in [27:26] and the
payload length in words in [15:0]. Bit 25 is set on the last drain packet of
a capture block, and the other bits of [25:16] are 0.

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
     - capture block words, at most 256 per packet. Every packet of a block
       but the last carries exactly 256 words, and the last one has bit 25
       set
   * - device to host
     - 3 status
     - word 0: cumulative fill credits granted, channel 1 in [31:16] and
       channel 0 in [15:0], each modulo 2^16. Word 1: [0] fill error
       channel 0, [1] fill error channel 1, [5:2] link up per port, [9:6]
       domain in reset (tx, mem, gate, reserved), [10] register request
       dropped

A register write gets no response. Every register read gets exactly one
response, in order. The bridge queues 32 register requests and drops one that
finds the queue full, so the host must put a read after at most 31 writes and
wait for its response before it sends more. A flash page program of 64 word
writes, for example, needs two such reads. A dropped request sets bit 10 of
the status word until the host clears the flag in the bridge's error
register, so a host whose read was dropped learns it from the next status
packet instead of waiting for a response that never comes.

A status packet is sent when a credit count, a fill error bit or the request
dropped bit changes, at most once every 1.1 us, and at least once every
100 us at the pins, also under full drain load. Its credit counts are always
ones that have come across from clk_mem since the bridge's last reset, or 0
while the memory domain is in reset, so the first packet after a clk_host
reset waits the few cycles until both counts have arrived. The bridge starts a periodic status packet 85 us after the previous
one, because up to 13.1 us can pass before it reaches the pins (the bridge
timing budget derives both figures). A packet in progress is never cut, so
drain data is sent in packets of at most 256 words with status packets between
them. A whole block of 16,384 words would hold the bus for 164 us. The host
rebuilds a block by joining the payloads of one channel up to and including
the packet with bit 25 set. A full block of 1,023 records goes out as 64
packets of 256 words, and a block of 40 records (656 words) as 256, 256 and
144 words.

Credits
~~~~~~~

Each fill channel has an 8 KB on-chip buffer, 32 credits of 256 bytes. The
host may send fill data only within the credits granted, that is, the bytes
sent on a channel never exceed 256 times the channel's cumulative count. A
clk_host reset loses the fill data in the buffers, so a host that was filling
stops and arms again. A credit is granted again, and the count advances, when
its 256 bytes leave the on-chip buffer through the fill engine. Block header
bytes leave when the header has been checked, record bytes when they have been
written to the ring, and the bytes of a dropped block when it is dropped.
Every byte of a block therefore returns its credit. A full block, 1,023
records and its 64-byte header, is 65,536 bytes and returns exactly 256
credits.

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
from its free list, only while the port's read-ahead count is below the
read-ahead limit register (2 to 256, default 96), and only while fewer than 16
records wait in the port's stream queue behind its head. Which records count
is set out under Read-ahead below.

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
after the end of the flow's previous frame on that port, as that frame was
sent. A frame is never shorter than its headers, so its length with FCS is
the larger of the recorded length and the header length (MAC header with
any VLAN tag, IPv4 and TCP headers, and FCS). For example, a pure ACK with 28
bytes of TCP header recorded with length 64 is sent as 66 bytes, and a record
parked behind it counts its gap from the end of those 66 bytes.

Offsets and progress
~~~~~~~~~~~~~~~~~~~~

The DUT may shift sequence numbers, so each direction learns an *offset*. The
builder sends the recorded sequence number and sets the acknowledgment to the
recorded value plus the offset of the opposite direction, modulo 2^32, with
fresh IPv4 and TCP checksums.

How a direction learns depends on its first sent segment, which is the
flow-start record of that end.

* If that segment carries SYN, the offset field of the direction holds its
  sequence number, stored when the end's flow-start record is decided (the
  direction's based flag), until the offset is learned. The first received
  segment of the direction that carries SYN then sets the offset to its
  sequence number minus that number, and sequence progress to the first sent
  sequence number plus the segment's length in sequence space (sequence end
  minus sequence, where SYN and FIN count one each). A segment of the
  direction without SYN that arrives before it is a segment after a hole and
  moves neither the offset nor sequence progress. For example, if the DUT
  drops the server's SYN-ACK and forwards the server's later FIN, the FIN
  teaches nothing, and the client's records that await the SYN-ACK wait
  until the flow times out.
* If it has no SYN, the direction takes an offset of 0 and is learned when
  that segment is reported sent. Its sequence progress starts at that
  segment's sequence number, so the segment itself must come back to move it.

A direction without SYN is never held for learning, so several of its
segments can be in the DUT at once. Learning from the first one to arrive
would take a wrong offset whenever the DUT drops or delays that one, which is
why such a direction is learned when it sends. The formal models document
gives the case.

A DUT that answers for the far end, such as a firewall SYN proxy, can send the
first segment of a direction before the appliance has sent anything that way.
If that segment carries SYN, the engine keeps its sequence number and sequence
end with a pending flag, and finishes learning once the flow-start record of
that end has been read and carries SYN too, because the record message carries
its recorded sequence number. The offset becomes the received sequence number
minus the recorded one, and sequence progress is moved back by the offset.
Records that await the direction are checked only after that. For example, a
SYN proxy answers the client's SYN (ISN c0) on port 0 with its own SYN-ACK
(ISN p0) before the server's SYN-ACK record (ISN s0) has left port 1. Once
that record has been read, the offset of direction 1 is p0 - s0 and its
progress is s0 + 1. The client's ACK, which awaits s0 + 1, is then satisfied
and leaves acknowledging p0 + 1, which is what the proxy expects.

The decision that finishes the learning queues a walk step on the other port,
so the records there that await the direction are checked against the new
progress, with the decision time as their stamp. Later segments of a pending
direction, and segments without SYN that arrive before any SYN, move only the
acknowledgment fields. A DUT that sends a second segment of a direction before
that end's flow-start record has been read therefore leaves the records that
await it to the timeout. A SYN that arrives after the flow-start record has
been decided is learned at once, whether or not the end has sent anything.

A receive event of direction d is then processed as follows.

* A generation other than the entry's is dropped and counted.
* If direction d is learned, the segment's recorded start and end are its
  received values minus the offset. Sequence progress moves to the recorded
  end only when the recorded start is at or before the current progress and
  the end is beyond it. A segment after a hole does not move progress, so a
  segment lost in the DUT leaves the flow waiting until it times out.
* With ACK set, acknowledgment progress becomes the serial maximum of itself
  and the received acknowledgment. The engine also keeps an *acknowledgment
  count* per direction, the number of received occurrences (see Awaited
  kinds) of the current acknowledgment progress. The count restarts at 1
  when progress moves and saturates at 15. On the receive side a segment
  carries new sequence space when it has just moved sequence progress or
  taught the offset.

Awaited kinds
~~~~~~~~~~~~~

A gated record names the kind of progress that it waits for and the awaited
value. A record of kind *sequence* waits until the sequence progress of the
opposite direction reaches its awaited value. A record of kind
*acknowledgment* waits for one particular segment of the opposite direction,
the n-th occurrence of the awaited value A, where n is the record's ordinal.
It is satisfied by the receive event with acknowledgment A that makes the
acknowledgment count equal n. The value alone
would not do, because acknowledgments repeat in ordinary traffic (window
updates, duplicate ACKs, keep-alive replies). For example, a client sends a
zero-window ACK Z and, 200 ms later, a window update W with the same
acknowledgment A, and the server's next data segment S follows W by 30 us.
S is recorded with awaited value A and ordinal 2, so it leaves 30 us after W
has come back through the DUT, and not 200 ms early on Z. The host writes 15
for any later occurrence, so a record with ordinal 15 is satisfied by the
15th occurrence of that value or any later one.

An *occurrence* of A is a segment with ACK set and acknowledgment A that is
the first of its direction with A, is a pure ACK (its sequence end equals its
sequence number), or carries sequence space beyond every earlier segment of
its direction. The host counts occurrences in the recording up to and
including the peer, and the engine counts them on the sent side and on the
receive side by the same rule, so the three counts agree while the DUT
forwards each segment once and in order. A retransmitted data segment is no
occurrence, nor is a copy of a data segment that the DUT sends twice, so
neither can stand in for the next repeat. For example, a client sends data D
with acknowledgment A, retransmits it as D' and then sends a pure ACK W with
A. W is the second occurrence of A, so the server's segment that waits for W
is recorded with ordinal 2, and its flow ages from W, not from D'.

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
one that the event does not satisfy. Each further record costs the engine one
*walk step*, an operation that the loop queues for itself and that carries the
event's time and progress. A stamped record is handed to the release path when
it becomes the head, with a due time of stamp plus gap.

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

The walk skips a record of an older generation as well, since that record
is discarded when it becomes the head. It stops at a record of a newer
generation, which cannot be stamped before its generation opens, and the
cursor waits there for that generation. No record of the current generation
is parked behind such a record (rule 2 of the stream decisions).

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
   port, gated on the opening. While the entry is free, a record that is
   neither a flow start nor an empty-end marker is discarded, unless rule 2
   parks it.
#. If the flow has a parked record on q, or a record handed over but not yet
   reported, the record is parked behind it, whatever its own gate. This
   holds while the entry is free too. There is one exception. If the record
   is of the open generation G, G has not finished both ends, and the last
   record parked on q is of a newer generation, G could never finish on q,
   because that record waits for G to be done. G is then closed at this decision and reported superseded, and
   the record is discarded and counted (see Generations).
#. A gated record is parked. So is a TCP record with ACK set while the
   opposite offset is unknown, unless the flow is a no-SYN flow.
#. Otherwise the record goes to the stream queue, with the opposite offset
   added to its acknowledgment, or 0 when the offset is unknown in a no-SYN
   flow.

A record parked behind others is decided again by rule 1 when it becomes the
head of its list. It is discarded and counted then if its generation is older
than the entry's or has been closed, it opens its generation if it is a flow
start that may open it, and it stays parked while its generation waits for
the opening. For example, take a free entry whose port 0 reads the empty-end
marker of generation G, then the SYN and later records of G + 1, before
port 1's SYN of G is decided. The marker waits at the head, and the G + 1
records wait behind it. Port 1's SYN opens G, the marker marks port 0 done,
and the records of G + 1 open their generation once G's FIN has been sent.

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
received segment. The per-pair base is a 16-bit register of which both ports
of the pair hold a copy, and the host must write both with the same value
before it arms the replay. A segment whose generation is not the flow entry's current one
is dropped and counted by the engine.

A generation G + 1 of index f opens on its first record from either port, as
soon as both ends of G are done or G is closed. An end is *done* when its
record with the last flag has been sent or its empty-end marker has been taken
by the engine, at its decision or when it reaches the head of its list.
Until then a G + 1 record is parked on its own port, gated on the opening,
also while G has a running timer. If G's timer reaches the timeout while a
flow-start record of G + 1 is parked, G is closed and reported superseded
instead of timed out, and G + 1 opens.

G is also superseded when a record of G is decided on a port whose last
parked record belongs to a newer generation (rule 2 of the stream
decisions). This happens when a recording reuses the index before G has
finished, so that G + 1's flow start is read between G's records. Take G + 1's
SYN read in the middle of G on each port. G's records ahead of it are
decided as usual. The first G record read behind the parked SYN closes G,
which is reported superseded on that record's port, and that record is
discarded. G's records still parked, and those read later, are discarded too,
and G + 1 opens and runs. Parking the G record instead would leave G waiting
for it and G + 1 waiting for G, with no timer running, because a timer runs
only for a head of the current generation.

G + 1 does not supersede G when it arrives, because a timer runs during every
round trip. A reader that runs ahead on one port would otherwise close a
healthy G whose SYN-ACK was still waiting for a SYN in the DUT. The formal
models document gives the case.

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
scheduler tells the engine through a level synchronizer when 16 or more
records wait behind the stream head, and the engine then grants no slot for
the port. Records granted
before the engine saw the queue full still join it, so the queue can hold
more than 16 for a while. We take 48 as its bound, which the checker's
stream order rule uses. Nothing derives the 32 records beyond 16 (the
read-ahead limit and the hand-over queue would allow more), and a simulation
assertion in the transmit port checks the bound in every testbench run. The
bound keeps the reader close to the wire. Without it the reader
ran up to the slot count ahead, a flow's next segment then found the
previous one still in the stream queue, was parked for order, and left at
its gap after that frame rather than at its place in the stream. The
timing wheel holds every satisfied record handed over for release, keyed by
its due time. It has 256 buckets of 64 ticks, which cover 16,384 ticks
(131 us) and can hold all 256 slots of the port. A record due further ahead
waits in an overflow list that the scheduler walks every half turn. A bucket
moves into the 16-entry release set once its first due time is at most 160
ticks ahead, so a record enters the set at most 223 ticks (1.8 us) before it
starts.

When the wire is free, the scheduler starts the due entry of the release set
with the earliest due time, and otherwise the stream head once its gap has
run. A release and the stream head that can start in the same cycle leave in
that order. The 12-byte minimum always applies. Releases in the set leave in
due-time order, and a later one counts the earlier ones as frames already
leaving the port. When more than 16 releases fall due within one window,
the extra ones wait in arrival order in their buckets, so among them the
due-time order holds to the bucket (64 ticks, 512 ns) and not to the tick.

Both checks count whole ticks. The stream head can start in the tick that lies
its gap plus one after the tick of the previous frame's last FCS byte on the
port. A release can start in the tick that lies its gap plus one after its
stamp, which is the receive timestamp of its peer's last FCS byte. The receive
clocks are not in phase with clk_tx, and a stamp is never earlier than the
byte at the pins, so a release leaves between 0 and 2 ticks after the time
that its peer's last byte and its gap give. In the run of ``rate_line`` on the
working tree of 4ab4b57 every release that found the wire free left 0.7 to 1.7
ticks after that time, and every stream record exactly at its gap. A release
and a stream head that fall due in the same tick of the recording therefore
usually fall due a tick apart in the replay, and the one due first leaves
first.

A recording that packs gated records back to back at line rate has no room
for that tick. In ``rate_line`` every record waits for the other end's
previous segment and the DUT is exactly as fast as the recording, so a
release that loses a frame time behind a stream head never makes it up, and
the chain of responses behind it keeps the delay. Each port then sends
222,750 frames a second (222,500 on the odd ports) instead of 234,962, in the
design and in the reference model alike. With the DUT 32 ns faster than the
recorded path (``rate_line_fast_dut``) every release falls due before the
wire is free, and the ports keep line rate.

Because the wheel covers every slot, slow responses cannot fill the release
set. Sixteen flows whose records fall due late sit in the wheel, and any other
flow's record that falls due earlier reaches the release set first.

Transmit reports
~~~~~~~~~~~~~~~~

The scheduler sends one transmit report per slot, with the time of the
frame's last FCS byte as built (for a discarded frame, the time it would have
had). On a
report of record R of flow f on port q, the engine advances the sent
sequence end and sent acknowledgment of that direction (serial maximum) and
counts R in the direction's sent acknowledgment count if it is an occurrence
of its acknowledgment (see Awaited kinds and Read-ahead). If R
was the direction's first sent segment and has no SYN, the engine learns the
direction with an offset of 0. A SYN direction has held its recorded first
sequence number since its flow-start decision, and the report stores it only
as a fallback when it has not. It marks the end done if R carried the last
flag, and queues a head step for the flow on q, which may be followed by a
check step on the other port (see Read-ahead). A stamped head, or one parked only
for order, is handed over by that step. If the stamp
cursor sat on the record that the head step hands over, the cursor moves on
with the head. Otherwise a walk step still queued for that record would resume from
a slot that has left the list, find the list ended, and leave the next parked
record unstamped. A flow's next
parked record therefore follows only when the previous one has been reported,
which leaves the whole of that frame's time for the round trip.

Engine loop
~~~~~~~~~~~

The engine runs one operation per clk_gate cycle through a loop of seven
stages: flow entry read, entry register, slot metadata read, metadata
register, compute, write-back, and an output register from which the tables
are written and the hand-over, follow-up, report and free-slot pushes leave.
The flow entry is addressed by flow index. The slot metadata has 512 entries
per engine, addressed by {port, slot}, and an operation reads it at the slot
that its entry names (the cursor for a receive event, walk step or check step,
the head for a head, sweep or eviction step, the tail of its port for a
stream decision, its own slot for a transmit report). Checking a
receive event, handing over a head and deciding whether a timer runs all need
the record's kind and awaited value, which only the metadata holds.

The slot metadata is split into RAMs for its fixed part, the stamp and the
next pointer. A stream decision that parks a record writes its own stamp and
the next pointer of the old tail in the same cycle, at two addresses, so the
next pointers need their own RAM with their own write address. The fixed part
is written once, when the decision enters the loop, long before any pointer
names the slot.

An operation reads its entry at the end of stage 1 and its slot metadata at
the end of stage 3, and writes both at the end of stage 7. The arbiter keeps
the operations of one flow a few cycles apart, and the entry is forwarded
over the rest of that distance:

* *Same-flow hold.* No operation of flow f is issued while another operation
  of f is in stages 1 to 3, so two operations of one flow enter the loop at
  least four cycles apart. A same-flow operation waits at most three cycles,
  and other flows' work is issued meanwhile.
* *Forwarding.* An operation issued d = 4, 5 or 6 cycles after an earlier one
  of its flow reads the entry before that write lands, or on the edge that
  writes it. It takes the earlier operation's entry instead, from the output
  register at d = 4 and 5 and from a copy of the output register's word at
  d = 6, and the pointers that address the slot tables in stage 3 are the
  forwarded ones. At d = 4 the slot stamp and next pointer are read on the
  edge that writes them, so the metadata register takes the written word
  when the addresses match. At d = 7 or more every write of the flow has
  landed before the read. For example, a transmit report of flow 5 issued in
  cycle 100 writes its entry at the end of cycle 106, and a receive event of
  flow 5 that arrives in cycle 101 is issued in cycle 104 and takes that
  entry from the output register in its stage 3, in cycle 106. Other flows
  never write the flow's slots, because a slot belongs to one flow's list at
  a time.
* *Walk order.* A receive event of f is not issued while a receive event,
  walk step or stream decision of f is in stages 1 to 6, or while an
  operation in stage 7 queues a walk step of f, or while a walk step of f
  waits to enter the loop. One event's walk, and the walk that a decision
  queues when it finishes a learning, therefore end before the next event
  looks at the cursor.
* *Arrival order.* A receive event does not pass a stream decision or a
  transmit report of its flow that was already waiting when the event
  arrived. All three wait out the same hold, and the event's priority would
  otherwise turn their order round.

No table is read on the edge that writes the same address for a value that is
used, so the RAMs are built without read-during-write logic.

Each kind of source waits in its own candidate register. Receive events of
both ports share one candidate and are taken in turn, and so are the stream
decisions of both ports. Follow-up steps (walk and head steps), the transmit
report whose flow has been looked up, and the local sweep, eviction and peek
steps have one candidate each. The grant goes to the first candidate that is
not held, in the order receive event, follow-up, transmit report, decision,
local step. A taken candidate refills a cycle later, and a receive event
spends one cycle in its candidate before it can be issued.

Read-ahead
~~~~~~~~~~

The read-ahead limit bounds how far a port's reader runs ahead of the
records' send times, so that the pending queue keeps its other slots for
records that wait for the DUT. A record counts against its port's limit from
the grant of its slot until it is handed over, freed or stamped, or until the
engine finds it parked for a gated peer that has already left the other port.
From then on it waits for the DUT rather than for its turn, and it holds one
of the slots that are left for parking. A record with a header extension
counts two slots. Its SYN counts from its own grant while the reader waits
for the extension's slot, so the limit register takes no value below 2. The records that count are therefore the undecided ones,
those parked only for order or for an unlearned offset, the records of a
newer generation that wait for it to open, and gated records whose peer has
not been sent.

A peer has left in the following cases, and the same compare starts a
flow's timer.

* For a record of the sequence kind, the sent sequence end of the opposite
  direction has reached the awaited value.
* For a record of the acknowledgment kind with ordinal n, the n-th sent
  occurrence of A in the opposite direction has left, or the sent
  acknowledgment has moved beyond A. Ordinal 15 stands for the 15th or any
  later occurrence.
* The other end is done in the record's generation, because nothing more
  leaves on the other port and the record can then only time out.

For the acknowledgment kind the engine keeps a *sent acknowledgment count*
per direction, the number of sent occurrences (see Awaited kinds) of the sent
acknowledgment. It restarts at 1 when the sent acknowledgment moves and
saturates at 15. On the sent side a segment carries new sequence space when
its recorded sequence end is beyond the sent sequence end. The sent
acknowledgment alone would not do. In the example of Awaited kinds, Z leaves
200 ms before W with the same acknowledgment, and S would count as waiting
for a peer that has left from Z on, so its flow would age and be closed by
any timeout below 200 ms, and a sweep for the read-ahead would evict it,
while W had not even been sent.

The engine makes the compare wherever an operation already reads the record:

* the stream decision, for a record whose peer left before it was read,
* a *check step* on the stamp cursor record of the other port, which a
  transmit report queues behind its head step when the report moved the sent
  values or repeated the sent acknowledgment, and that cursor record may
  still count (a bit per port in the flow entry says so),
* the record at which a walk of the stamp cursor stops,
* the sweep step of a parked head.

The one that finds the record waiting writes the time into the record's stamp
field, which a gated record does not use until it is stamped, so the engine
knows from then on how long the record has waited.

A record further down the list than the stamp cursor keeps counting after its
peer has left, until the cursor reaches it. That happens when a flow has more
than one segment of a direction in the DUT at once, and it costs read-ahead,
never a slot. In one flow's burst the walk that stamps a record
often finds the next one already waiting and settles it, and a transmit
report then needs no check step (see Engine operations for the cost when it
does).

For example, take a pair at line rate on which every record waits for the
other end's previous segment, as in the case ``rate_line``, with the DUT as
fast as the recording. A record is read about 400 us before its send time and
counts until its peer leaves, 25 to 45 us before its own turn. It then
waits about 2 us for the DUT and then its recorded response time of 20 to 39
us in the release path. The reader stays at its limit of 96 records, 409 us of the port's
stream, and only the records in their round trip hold parking slots. When
only undecided records counted, the readers filled all 256 slots with gated
records whose peers had not been sent, the free slots sat at the eviction
watermark, and flows in an ordinary round trip were evicted.

A flow that stalls behind a segment lost in the DUT keeps the records behind
the lost one counting, because their peers are never sent, and they hold the
reader back until the flow is closed. The sweep evicts such a flow once it has
waited beyond the parking limit, as the next section describes.

Timeout and eviction
~~~~~~~~~~~~~~~~~~~~

The timer of a flow runs only while its parked head waits for something that
has left the other port. For a gated head that is its awaited peer, as
defined above, so a head of the acknowledgment kind with ordinal n starts
its timer at the n-th sent occurrence of its value, not at the first. For a TCP head with ACK set that is parked for the opposite
offset (rule 3 of the stream decisions), it is the opposite direction's first
segment, from which the offset is learned. In both cases
the other end being done counts as well, because then nothing more leaves on
the other port. A flow recorded from one side, whose other end has only its
empty-end marker, therefore times out like any other flow that cannot
progress, and none of its ACK records leaves without the offset. A head
waiting on a record that has not been sent yet, for example one that the
reader has not reached, does not age. The sweep visits every flow once per millisecond and
counts its timer. A flow whose timer reaches the pair's timeout register (in
ms, 12 bits) is closed, its parked records are discarded, and a timed-out
report is written.

Sweep passes keep time with the replay. The first pass begins 125,000 ticks
(1 ms) after the replay starts, that is, after the transmit side's run level
rises, and every further pass 125,000 ticks after the one before, for as long
as run stays high. The level reaches clk_gate through a two-stage
synchronizer, so each pass begins up to 4 ticks late. No pass begins while
run is low, a pass that is under way when run falls is finished, and the next
start of replay counts afresh. After a clk_gate reset or a session abort the
count starts again when the engine's clear ends, if run is high by then. With
a free-running count the passes would fall at a phase set by the last reset,
which neither the host nor the reference model knows, and an eviction for the
read-ahead could come up to one pass period earlier or later than predicted.
For example, in ``eviction_rate`` the blocked flows start waiting 2 to 62 us
after the start, and the pass at 1 ms is the first that finds them past the
parking limit, so each is evicted at that pass's step for its port, between
1.009 and 1.055 ms.

Each port keeps an *eviction list* of flows in the order in which their
timers started on that port. A queued bit per flow and port keeps a flow to
one entry per port, so the list needs 2,048 entries of flow index and
generation (15 bits), 2 EBR per port. A flow enters the list when its timer
starts and it is not already queued, and it leaves only when eviction reaches
it. The timer starts on a port at the first operation that finds the flow's
parked head there waiting for a peer that has left, with no record of the
flow unsent on that port: the head's own stream decision, the head step that
follows the transmit report of the record before it, a receive event or walk
step whose walk stops at the head, a check step on the head, or the sweep
step. One entry per timer start would not do, because a timer starts on every
round trip. A list of fixed size would fill with stale entries, and a flow that
then stalled would find no room and could never be evicted.

Eviction runs while a port has fewer than 16 free slots, its reader is
below the read-ahead limit and the FIFO of granted slots toward the reader
has room, that is, while the reader would take a slot. The
engine then takes the flow at the head of the list, one eviction step every
16 clk_gate cycles per port, and closes it as evicted if its parked head on
that port still waits for a peer that has left. An entry whose flow has been
released or closed since its timer started is dropped. So is an entry of an
older generation, and if the head of the flow's current generation waits on
that port, the flow is listed again at the tail, because its timer has
already started. The evicted flow's parked records are discarded, which
frees their slots. If the list holds no live flow, nothing is evicted and the
reader waits until a slot is freed. One step every 16 cycles is 5.6 million
steps a second per port, against the 234,962 records a second that a reader
takes at the 512-byte average. The slow case is a list full of stale entries.
Skipping 2,047 of them before a live one takes 2,047 x 16 cycles = 364 us,
and the port's reader waits for that long.

A stalled flow holds the read-ahead rather than the slots, so the sweep
evicts for the read-ahead as well. A sweep pass that begins with the
read-ahead of either port of the pair at its limit evicts every open flow
whose parked head is gated, waits for a peer that has left, and has waited
longer than the parking limit of 0.68 ms (85,000 ticks) since the engine
found it waiting. The step that sees such a head closes the flow as evicted
and reports it on that port. Whether a read-ahead is full is taken once, as
the pass begins, so the evictions that free it do not change the rest of the
pass. A flow in an ordinary round trip never waits that long, and one that
does is beyond the parking limit anyway. A stalled flow therefore holds a
full reader back for at most 0.68 ms plus one sweep period and the pass's own
length, about 1.8 ms, unless its timeout comes first.

For example, short flows of 5 records per end start at 47 per millisecond on
a pair. If the DUT drops the SYN of 10 % of them, 4.7 blocked flows a
millisecond each leave about 4 records per port counting against the
read-ahead behind the lost SYN, 19 a millisecond. They are evicted by the
first pass that finds them waiting for 0.68 ms, so at most about 1.8 ms of
them, 34 records, hold a port's read-ahead, and 62 of the 96 remain for the
healthy flows.

Link loss
~~~~~~~~~

A port's link is up while its RGMII in-band status says up (link, 1000 Mb/s,
full duplex) and its receive clock is present. The transmit port with its
STATUS bit 24, the link reports, the link bits of the status word and the LEDs
all follow this one link, while the rx unit's own STATUS register shows the
in-band status alone. The in-band status survives a soft reset of the port's
receive domain, so such a reset leaves the link as it is. A stopped receive
clock takes the link down about 0.5 us after its last edge, and when the clock
returns the link comes up with the first in-band status that says up.

A port whose link is down keeps its schedule and discards each frame at its
send time. A discarded frame is reported like a sent one, so the engine's
progress moves on. The flows that waited on that port time out and are
reported, the other pair is untouched, and replay of new flows resumes when
the link returns, because the next generation of a closed index opens at
once.

Link down and link up are reported with kinds 6 and 7. They are made in
clk_mem by a link reporter per pair, which watches the synchronized link
of its two ports during a session and remembers the state it last reported
for each. When a port's state differs from that, the reporter merges a report
into the engine's report stream, behind any engine report that is waiting.
A drop that ends before the reporter is served is not reported, and at the
start of a session the current states count as reported.

Resets
~~~~~~

A reset of one domain alone has the effects listed in the clock and reset
plan. A receive clock that stops acts as a reset of its port's receive path
and as a link down of the port, and a bridge clock that stops acts as a
clk_host reset. A soft reset of rx_clk[p] with the clock running leaves the
port's link as it is, so the port discards nothing and no link report is made.
Seen from the host, a reset of rx_clk[p] loses port p's frames while it lasts
and nothing else, a reset of clk_host loses the bridge's state while the
replay keeps running and the capture rings keep filling, and a reset of
clk_tx, clk_mem or clk_gate ends the replay session of both pairs. A clk_host
reset also loses every capture block that had a word on its way to the host,
as described below. The host then reprograms what the reset domain lost and
arms again. A domain's registers return to their reset values with it, except
the client-port base of an rx unit, which keeps its value through a reset of
its port.

After a reset of rx_clk[p], and after every write of the base, the
classifier clears its tuple table, which takes 2,048 rx_clk cycles (16.4 us).
A segment that ends during the clear is not classified. It is captured with
the classified bit clear and raises no receive event. A segment lost this way counts like one dropped in
the DUT, and its flow times out if something waited for it.

After a session abort every flow that was open and not finished (both ends
done) is reported as timed out. The
engine finds them by sweeping its flow table once the abort ends, because the
EBR content survives a logic reset. The sweep leaves every entry free, with
no closing hold and no generation, so the first record of any generation in
the next session opens its index. An update in flight at the reset edge can
be lost, so a flow is reported as it stood after its last completed
operation. The reports wait in the report FIFO until the memory side takes
them.

No record of the aborted session starts once the abort has reached clk_tx.
Each scheduler stops committing at once. A frame that it had already
committed leaves whole, and its transmit report reaches the engine while
the engine still drops reports. The scheduler then holds its lists in reset
until the abort ends, which empties the stream queue, the timing wheel and
the release set and drops every hand-over that arrives meanwhile. This
matters because the engine hands all 256 slots out again after its clear,
so an entry that outlived the abort would send a record of the next
session in its place, or the old record twice. Each replay reader restarts
with an empty buffer when the memory side starts again, whether at the
release of the abort or at the next arm. Records that it had read but not
yet copied are dropped with the ring, never copied into a slot of the new
session.

The capture rings and the drain engines are not part of a session. After a
clk_mem reset they start empty, with the base and size registers as they
stand, at the first arm that the host gives from a stopped replay, and they
run until the next clk_mem reset. A later arm clears only the replay rings,
the replay readers and the fill credits. Capture records and abort reports
that have not been drained yet therefore survive a re-arm. For example, when
the host re-arms at once after a clk_gate reset, the timed-out reports of the
aborted session still reach it behind the capture records that were already
in the rings, and the capture block sequence numbers run on. The rings are
used as they stand from the arm that starts them, so their base and size
registers must be written before it, and a host that writes none of them
gets the rings at their reset values.

A clk_mem reset loses the SDRAM content, because refresh stops while the
controller is in reset, and with it the capture records not yet drained. The
abort reports of the session that the reset ended are kept. They wait in the
engine's report queue until the capture rings start again, and then reach the
host ahead of the records of the new session, timestamped when they are
written. A capture record that arrives before the rings start is dropped and
counted in its port's capture drop counter. The transmit side keeps its arm
through a clk_mem reset, so the memory side can resume a session at once
after the reset, before the host has programmed the rings again. That session
leaves the capture rings stopped, because records written then would land
outside the rings that the host programs next. The rings start only at an arm
that follows a stop, which is how the host arms after every reset. For
example, after a soft reset of clk_mem in mid-replay the host writes STOP,
programs the rings and writes ARM, and the capture rings start with that ARM,
before the host fills the replay rings again.

A clk_mem reset also empties the drain FIFOs, so the rest of a capture block
that the bridge is gathering never comes. The bridge cuts that block as soon
as it sees the reset. It drops the words gathered so far and every packet that
it has gathered but not started to send, which can include the last packet of
an earlier block, and a packet already started goes out whole. The host may
therefore hold the first packets of one block without the packet that has bit
25 set, and it must discard them, as at a bridge reset. Every read response
that the bridge sends once it has seen the reset comes after the last drain
packet of the old session, so the host discards on the response to a read of
DOMAIN_STATUS that shows the mem domain in reset or out of it again. Nothing
of the new session is drained before the host arms again, and every block
whose last packet reaches the host is whole.

While clk_host is in reset the bridge makes no transfer. Its pin registers
reset synchronously and clk_host stops with usb_clk when PLL_HOST loses lock,
so the reset level itself holds RD_N, WR_N and OE_N high and turns off the
data and byte-enable drivers, asynchronously. The drain engine can be stopped
in the middle of a capture block while clk_host is in reset, and it sends the
rest of that block afterwards. After the reset the bridge therefore drops
drain words up to the next block header, which is the block magic in the
word after a block's last word. The reset loses every drain word that has not
yet left the pins, in the bridge's packet buffers and in the drain FIFOs, and
with it every block that such a word belongs to. The host may then hold the
first packets of one block on each channel without the packet that has bit 25
set. It must discard them when the bridge resets, and it sees each lost block
as a gap in its port's block sequence numbers. Every block whose last packet
reaches the host is whole.

Limits
~~~~~~

The rules leave the following limits. All but the third and fourth end in a
reported close or a longer gap. Under those two a record can leave although
its own peer was lost or has not yet come back, but never before a segment
of the opposite direction with the awaited acknowledgment has arrived.

* A DUT that reorders segments within one direction of a flow makes that
  flow time out, and the flow is reported like one with a lost segment.
  Contiguous progress ignores a segment that arrives after a hole, which is
  then no occurrence of its acknowledgment either, and an acknowledgment
  that arrives before an earlier one finds the cursor on the earlier record
  and is not kept. Load balancers and multi-queue firewalls
  can reorder in this way. Remembering out-of-order ranges would remove the
  limit, and this design does not do it.
* A DUT that translates the sequence numbers of a connection whose handshake
  it never saw makes that no-SYN flow time out, because a direction without
  SYN is learned with an offset of 0.
* An acknowledgment-kind record read after its peer has returned is
  satisfied by progress, not by its exact segment. If acknowledgment
  progress is already beyond A when the record is read, it leaves even if
  its own peer was lost in the DUT.
* A DUT that sends a pure ACK twice makes the copy count as the next repeat
  of that acknowledgment, so an acknowledgment-kind record with a higher
  ordinal can leave one segment early. A copy cannot be told from a recorded
  repeat such as a duplicate ACK.
* The acknowledgment count saturates at 15, so a record that awaits the 15th
  or a later segment with one value is satisfied by the 15th.
* Gated records park for at most 0.68 ms of DUT latency beyond the
  recording's own at full rate (see the parking limit), and flows beyond it
  are evicted.
* A flow that stalls behind a segment lost in the DUT holds its port's reader
  back through the records behind the lost one for up to about 1.8 ms before
  the sweep evicts it, and for up to its timeout if the read-ahead is not
  full when a pass begins. A record whose
  peer leaves while the stamp cursor waits on an earlier record keeps
  counting as read-ahead until the cursor reaches it.
* Due times in the release set are compared modulo 2^32 like every other
  time, so a release that has waited more than 2^31 ticks (17 s) past its
  due time is taken as due in the future and leaves up to 2^31 ticks later.
  Only a port held that long, as an armed replay that has not started, can
  keep a due release waiting.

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
read-ahead. The burst's records count against the read-ahead until the
segments that they wait for leave the other port, so the read-ahead limit
must be at least 64, and its default of 96 leaves a third more. Refilling
them is another 16 KB, so a burst in both directions on
all four ports recovers in 248 us at the planning figure.

Bridge
~~~~~~

The bridge peaks at 4 B x 100 MHz = 400 MB/s. Fill and drain need 120.4 MB/s,
and status packets add at most 10.9 MB/s (three words every 1.1 us), so the
bridge runs below 33 % of its peak.

Each pair's fill needs 2 x 15.04 = 30.1 MB/s at the 512-byte average, and the
host can have at most 8 KB of a channel in flight. A credit must therefore go
round, from the fill data that uses it to the fill data that uses it again,
within 8,192 B / 30.1 MB/s = 272 us to sustain the rate. The device's own
part of that loop is small, and the rest is left to the host.

.. list-table:: Credit loop per pair
   :header-rows: 1

   * - Step
     - Time
   * - 256 bytes leave the fill buffer (the SDRAM line write behind at most
       four lines of higher-priority clients, estimate)
     - 3.0 us
   * - the new count crosses from clk_mem to clk_host through the one-entry
       FIFO, behind at most one transfer in flight (each about three cycles
       of both clocks, and the clk_host register)
     - 0.1 us
   * - the next status packet falls due (spacing)
     - 1.1 us
   * - a drain packet and its header, and four read responses, ahead of it
     - 2.7 us
   * - two read bursts that the pins put ahead of it while the host sends
     - 10.4 us
   * - host turnaround, status packet to the fill data that uses the credit
       (assumed)
     - at most 254 us
   * - Total
     - at most 271.3 us

The device's part is 17.3 us, so the host must turn a credit round within
272 - 17.3 = 254 us. That figure is an assumption about the host's software and USB stack,
and a host that turns a credit round more slowly gets a lower fill rate.

Engine operations
~~~~~~~~~~~~~~~~~

The loop runs one operation per clk_gate cycle, 90 million a second. During
bursts on both ports of a pair the engine sees at most 2 x 1.49 million
receive events, the same number of stream decisions and the same number of
transmit reports. Each report queues one head step and at most one check
step, and a walk step is queued at most once for each record that the cursor
passes, so head, check and walk steps add at most the same number again each,
17.9 million operations a second in all. The sweep adds 4,096 steps per
millisecond (both ports of every flow), 4.1 million a second, so the busiest
engine stays below 22 million operations a second, 25 % of its cycles.
Eviction runs only while a port is short of
slots, at one step every 16 cycles per port, which is at most 11.3 million
steps a second for the pair and fits in the 71 million that are left.

The same-flow hold limits one flow to one operation every four cycles, 22.5
million a second. At 1.49 million a second, 64-byte segments arrive 60.5
clk_gate cycles apart on a port. The worst case for one flow is a burst of its
own segments on both ports at once. In every 60.5 cycles it then has two
receive events, two walk steps, two transmit reports and two head steps, eight
operations that take 32 cycles at the hold's spacing. A check step is a ninth
operation. It is queued only when the transmit report of a segment reaches
the engine after a walk has looked at the record that awaits the segment,
which in such a burst is rare. The walk order keeps a receive event eight
cycles behind a decision of its flow, but the decisions for the burst's
records were made before it, because a burst leaves from records already in
the pending queue (see Bursts). Decisions for the records read during the
burst come last in the grant order, so they take the flow's spare cycles and
lag by up to the length of the burst, well inside the read-ahead. While such
a decision waits in the shared decision candidate, the decisions of other
flows wait behind it, each for at most one segment time.

Throughput is not the only limit, because a flow's next parked record waits
for the previous one's transmit report to pass through the engine and back to
the scheduler (the engine document traces that round trip). The case
``burst_one_flow`` runs such a burst on pair A with the DUT returning each
segment within 1 us, and claims at least 1.45 million frames a second on both
ports, against 1.49 million back to back. With the hold of six cycles that
the loop had before forwarding, both ports sent 39 frames in the 26.9 us
window at commit 24b0e15 and 35 at d7d3c93, where the replay starts a few
cycles later. With forwarding both send 40 frames (1,488,095 a second, back
to back), and the engine's share of the round trip falls from a median of
25.5 and 27.0 clk_gate cycles on the two ports to 20.0 and 22.9.

Parking limit
~~~~~~~~~~~~~

Each port has 256 slots. With the default read-ahead limit of 96, at least
160 slots are left for records whose peer has been sent. Such a record holds
its slot from its peer's departure to its own: the DUT's latency, then its
recorded gap in the release path. With every record gated at the full
512-byte rate, the DUT's extra latency adds parked records at 234,962 a
second, so 160 slots cover 160 / 234,962 = 0.68 ms of DUT latency beyond the
recording's own. A read-ahead limit of 64 raises this to 0.82 ms.

The figure assumes that the recording's own round trips are short, as they
are on a LAN capture (2 us and a response time of tens of microseconds hold
about 12 slots in ``rate_line``). Every record that waits out a long
recorded response time in the release path takes a slot from the same 160.
The DUT's extra latency also fills slots only where the recording offers
records that do not depend on the delayed ones. Where every record waits for
the previous segment of its flow, the replay slows down by the extra latency
instead, and as many records are parked as there are flows waiting, whatever
the latency. A recording of 160 such flows that share a port at line rate
therefore keeps about 160 records parked for the DUT or their gap even with a
DUT as fast as the recording.

The case ``dut_latency_sweep`` measures the limit with a recording that has
neither effect. On each pair the even port streams ungated data back to back
from 400 flows in turn, and the odd port answers every segment 12 byte times
after it arrives. A flow sends again only after 400 frames (1.7 ms), so it
never has more than one answer in the DUT, and its next segment is read only
after the previous one has left, so that segment goes to the stream queue and
keeps its place. Every answer then holds a slot for the DUT's latency alone.
Where one flow has several answers in the DUT at once, those behind the stamp
cursor count as read-ahead instead (see Read-ahead). Pair A adds 0.5 ms and
pair B 0.9 ms to the recording's 2 us. Pair A keeps 234,571 frames a second on
both ports with no eviction (at least 40 slots free in the reference model),
and pair B runs short of slots and evicts its flows in the order in which
their timers started (296 flows in the model and 275 on the design, in the run
on the working tree of 4ab4b57 with the sweep change).

Beyond the limit the free slots fall below the watermark and the engine
evicts flows in the order in which their timers started, so the appliance
keeps running and reports evictions instead of stalling. The watermark of 16
starts eviction once parked records leave fewer than 16 free slots while the
reader is below its limit, that is, from about 145 parked records (0.62 ms)
whenever a record has just stopped counting as read-ahead. A flow that
waits beyond the 0.68 ms while the read-ahead is full is also evicted by the
sweep (see Timeout and eviction).

Release latency
~~~~~~~~~~~~~~~

A released segment's first preamble byte must leave within 2 us of the
gating segment's last FCS byte at the RX pins, beyond its recorded gap and
any frame already leaving the port. The table counts the path for a receive
event that stamps its flow's parked head, with the release already due when
it reaches the scheduler. The receive, crossing and engine rows are counted
from the RTL, not measured, and the transmit row is measured in the transmit
port's unit testbench. The busy-sequencer row is the transmit port's
estimate.

.. list-table:: Release path
   :header-rows: 1

   * - Step
     - Cycles
     - Time
     - Basis
   * - RGMII input cells and nibble pairing, last FCS byte at the pins to
       the MAC
     - 3 rx_clk
     - 24 ns
     - RTL
   * - MAC delay line, last frame byte after RX_DV falls
     - 2 rx_clk
     - 16 ns
     - RTL
   * - parser checks, receive event, output register
     - 3 rx_clk
     - 24 ns
     - RTL
   * - receive-event FIFO, write edge, five read cycles and one of phase
     - 1 rx_clk, 6 clk_gate
     - 75 ns
     - RTL
   * - event candidate register, and the cycle in which its walk check is
       registered
     - 2 clk_gate
     - 22 ns
     - RTL
   * - the other port's event taken first into the shared candidate
     - 2 clk_gate
     - 22 ns
     - RTL
   * - same-flow hold behind an operation of the flow in stage 1
     - 6 clk_gate
     - 67 ns
     - RTL
   * - loop stages 1 to 7 and the engine's hand-over queue
     - 9 clk_gate
     - 100 ns
     - RTL
   * - hand-over FIFO, write edge, five read cycles and one of phase
     - 1 clk_gate, 6 clk_tx
     - 59 ns
     - RTL
   * - sequencer busy with other work when the hand-over arrives
     - about 20 clk_tx
     - 160 ns
     - estimate
   * - hand-over taken to the first preamble byte at the pins (slot rows,
       release set, due compare, builder, MAC input register and start,
       TX_PIN_DELAY)
     - 18 clk_tx
     - 144 ns
     - measured
   * - Total
     -
     - 713 ns
     -

The engine's share is 11 clk_gate cycles from the head of the receive-event
FIFO to the hand-over leaving its queue, plus up to 6 of hold and 2 when the
other port's event goes first. The path leaves 1.29 us of the budget. A gated
record whose gap is longer than the path leaves at exactly its gap. A receive
event also waits behind a decision and a transmit report of its flow that
were waiting when it arrived, and behind a follow-up of its flow that is
granted first, 7 cycles each, so at most 21 more cycles (233 ns) in all. A
record that is stamped by a walk step rather than by the event itself waits
about 10 more clk_gate cycles (111 ns) per step, and a receive event also
waits for any walk of its flow still in progress (the walk order rule). The
slack covers about 11 such steps, and a longer walk ahead of the event is not
bounded by this budget.
With the other nibble pairing (see the clock and reset plan) the first row is
2 cycles.

Resources
---------

The requirement estimates 48,800 LUTs (58 % of 83,640) and 124 EBR for the
shipping image. The LUT column below is the requirement's estimate and is
replaced by synthesis results as units land. The EBR column is the design's.

.. list-table:: EBR per unit
   :header-rows: 1

   * - Unit
     - Count
     - LUTs (requirement)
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
     - tuple table, 2,048 x 9 bits per port
   * - gating engine flow table
     - 2
     - 10,000
     - 40
     - 96
     - entry of 430 bits at 2,048 x 9 bits per EBR, 48 per engine
   * - engine slot tables
     - 2
     - in the engine
     - none
     - 18
     - fixed part (195 bits) in 6 EBR at 512 x 36, stamp, next pointer and flow in 1 each, 9 per engine
   * - engine eviction lists
     - 4
     - in the engine
     - none
     - 8
     - 2,048 entries of 15 bits, 2 EBR per port
   * - pending-segment queue
     - 4
     - 4,000
     - 32
     - 32
     - 256 x 16 words in 8 EBR (the free lists are the engine's distributed RAM)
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
     - 12
     - one line buffer each for the four replay readers, the four capture
       ring stagers, the two fill ring stagers and the two drain loaders
   * - host bridge, register bus, DMA
     - 1
     - 6,300
     - 8
     - 11
     - two 8 KB fill buffers (4 EBR each), two drain buffers and the
       transmitter's packet buffer
   * - Total
     -
     - 48,800
     - 124
     - 201 (97 %)
     -

The flow entry sets the engine's RAM. Per direction it holds the first-sent,
based, learned, pending, done and two valid flags (7 bits), the
acknowledgment count and the sent acknowledgment count (2 x 4), the offset,
sequence progress, acknowledgment progress, sent sequence end and sent
acknowledgment (5 x 32), 175 bits. Per
port it holds a parking head, tail and valid bit (17), a stamp cursor with its
valid bit and a bit that says whether its record may still count as
read-ahead (10), and the unsent, running and queued bits (3), 30 bits. Per
flow it holds generation (4), state (2), no-SYN (1), a successor bit for a
parked flow start of the next generation (1) and the timer (12), 20 bits.
That is 2 x 175 + 2 x 30 + 20 = 430 bits, which fits in 48 EBR of 9 bits
(432 bits).

The slot tables are addressed by {port, slot}, 512 entries per engine. The
fixed part of a record (type, flags, generation, ordinal, awaited value, gap,
extension slot, recorded sequence, sequence end and acknowledgment) is 184
bits and takes 6 EBR in 512 x 36 mode. The stamp (34 bits with the
read-ahead flag), the next
pointer (8) and the flow index (11) have one EBR each, because each is written
at its own address or time. In distributed RAM even the 155 bits of the first
plan cost about 4,400 LUTs per port, which is why the slot metadata sits in
EBR. A synthesis of the
engine RTL with synth_ecp5 maps each engine to 61 EBR (48 + 6 + 1 + 1 + 1 for
the tables and 2 + 2 for the eviction lists), which matches these figures
(run 27 of the engine's out-of-context run record, commit 186b09b).

The same run gives 8,643 LUT-equivalents per engine, so the two engines need
about 17,300 against the requirement's 10,000. The whole design places at
52,125 TRELLIS_COMB (62.3 %) and 201 DP16KD (runs/pnr, run 13), as the table
counts, about 3,300 LUTs over the requirement's estimate. With the upgrade's
9,400 LUTs that is about 61,500 (74 %), against the 70 % that the
requirement expects.

The requirement puts the upgrade at about 9,400 LUTs and 32 EBR, bringing the
device to 70 % of its LUTs (58,200) and 75 % of its EBR (156 of 208). The
design's shipping image holds 201 EBR and the upgrade adds 28 (below), so the
upgraded device needs 229 EBR, 21 more than the device has. The earlier count
was 176 + 28 = 204. Since then the flow entry has grown from 396 to 430 bits
(8 EBR), the slot metadata has become four RAMs (8 EBR), the eviction lists
have moved to EBR (8 EBR), and the memory system's line buffers and the
transmitter's packet buffer were counted (1 EBR), so 176 + 8 + 8 + 8 + 1 = 201.

The upgrade therefore does not fit as the design stands. We worked through
every RAM of the design for savings that keep each gating rule exact, and
estimated their cost without building them. The largest are the receive
statistics counters in distributed RAM (4 EBR for about 170 LUTs), the slot
table's copies of the recorded sequence end, acknowledgment and gap, which
the transmit report and the scheduler can carry instead (6 EBR for about 900
LUTs), the pending store packed in 512 x 36 rows (4 EBR for about 800 LUTs),
pairs of small line buffers sharing one EBR (7 EBR), and a flow entry of 422
bits (2 EBR). All of them together bring the shipping image to about 172 EBR
for about 2,600 LUTs, so the upgrade would fit at 200 of 208, but not at the
requirement's 75 %. The requirement's 124 EBR is not reachable with these
rules, because the flow entry alone needs 94 EBR for two engines and the
pending store 28 to 32. Every narrower encoding of the entry that we tried
has a failing case (saturating sent values, for example, let a flow with a
lost segment hang). We keep the requirement's figures as the targets and
record that the design's count is above them.

Choices
-------

The requirements leave the following open, and the design settles them as
shown.

.. list-table::
   :header-rows: 1

   * - Choice
     - Reason
   * - A domain's registers are reset with the domain, except the
       client-port base of each rx unit.
     - A register that outlived its domain's reset would need a second reset
       tree. The base is configuration only, and the rx clock monitor holds
       its port's reset whenever the PHY clock is lost.
   * - Flows open and not finished at a session abort are reported as
       timed out.
     - The host treats both alike, a flow closed before it completed, and
       the report kinds are fixed.
   * - A clk_mem reset loses the SDRAM content and the host refills the
       rings.
     - Refresh stops while the controller is in reset.
   * - A clk_mem reset cuts the capture block that the bridge is gathering
       and drops its packets not yet started.
     - The rest of the block was in the drain FIFO or the SDRAM and is lost.
       A packet of it sent later could be taken by the host as the start of
       the next block.
   * - Capture rings and drain engines start after a clk_mem reset at the
       first arm from a stopped replay, and run until the next clk_mem reset.
     - Records and abort reports that are still in the rings at a re-arm
       then reach the host. Waiting for a stop keeps a session that resumes
       at once after a clk_mem reset, on the transmit side's arm, away from
       rings that the host has not programmed again.
   * - Two release-set entries with equal due times leave in either order,
       and releases beyond the 16 in the set keep due-time order only to
       their 64-tick bucket.
     - They belong to different flows, so every flow keeps its order.
   * - The planning figure for the SDRAM stays at 373 MB/s.
     - It is the requirement's, and the timing-based worst case of 421.6 MB/s
       is kept as margin.
   * - sdram_clk lags clk_mem by 117 degrees (2.44 ns).
     - It is the middle of the window that reads and writes both allow with
       the assumed figures of the SDRAM budget.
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
   * - A record stops counting against the read-ahead once its peer has
       left the other port, not once it is parked.
     - A parked record whose peer has not been sent is still read ahead of
       its send time. Counting it keeps the other slots for records that
       wait for the DUT, which the parking limit is about.
   * - A stalled flow is evicted for the read-ahead only after its head has
       waited for 0.68 ms, at a sweep pass that begins with a read-ahead full.
     - A flow in an ordinary round trip looks the same at one sweep, and the
       parking limit is the wait beyond which eviction is specified anyway.
   * - Eviction starts when a port has fewer than 16 free slots and its
       reader would take one.
     - The reader can then go on reading while the freed slots come back.
   * - An occurrence of an acknowledgment is a pure ACK or a segment that
       carries new sequence space, in the host's ordinal, the sent count and
       the received count alike.
     - A DUT that duplicates a data segment would otherwise release a record
       one acknowledgment early, and a recorded retransmission would put the
       sent count ahead of the received count.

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
