Gating engine registers
=======================

Each pair's gating engine has its own register unit, 0x02 for pair A (ports 0
and 1) and 0x03 for pair B (ports 2 and 3), answered in clk_gate. Registers
are 32 bits wide and word aligned, and bits not listed read as zero. A read of
an unknown offset returns zero with the error flag, and so does a write to a
read-only register. Every register returns to its reset value with a clk_gate
reset.

Counters count up by one per event and wrap at 2^32. The host may write any
value to a counter. The counters share one adder that visits each of them
every seven clk_gate cycles, and an access to a counter waits for that visit,
so it takes up to six cycles longer than other accesses. A read returns
the count as of the visit. A write replaces the count, and the events of that
counter in the seven cycles before the visit are lost.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 12 50

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - TIMEOUT
     - RW
     - 0x00000064
     - Flow timeout in ms, bits 11:0. A flow whose parked head has waited
       this long for a peer that has left the other port, or on an other end
       that is done, is closed and reported timed out. A closed generation also keeps its closing hold
       for this time.
   * - 0x0004
     - READ_AHEAD_LIMIT
     - RW
     - 0x00000060
     - Slots a port's reader may hold ahead of the engine's decisions, bits
       8:0, from 2 to 256. A write above 256 is taken as 256 and a write of
       0 or 1 as 2, and the register reads back the value taken. The floor
       is 2 because a SYN with a header extension takes its second slot while
       its first one already counts.
   * - 0x0008
     - OPENED
     - RW
     - 0x00000000
     - Generations opened.
   * - 0x000C
     - TIMED_OUT
     - RW
     - 0x00000000
     - Flows closed by the timeout, and flows still open and not finished
       (both ends done) when a session abort ended.
   * - 0x0010
     - EVICTED
     - RW
     - 0x00000000
     - Flows closed to free pending-queue slots.
   * - 0x0014
     - SUPERSEDED
     - RW
     - 0x00000000
     - Generations closed as superseded, either at their timeout while a
       flow start of a newer generation was parked, or at the decision of
       one of their records that found a newer generation's record last in
       its port's parking list.
   * - 0x0018
     - DISCARDED
     - RW
     - 0x00000000
     - Records discarded, at their decision (including a record that
       supersedes its own generation), when their flow was closed, or when a
       record parked behind others becomes the head and its generation is
       older than the entry's or closed, or has not opened on a free entry.
   * - 0x001C
     - DROPPED
     - RW
     - 0x00000000
     - Receive events dropped because their generation was not the flow's
       current one or the flow was not open.
   * - 0x0020
     - HANDOVERS
     - RW
     - 0x00000000
     - Records handed to the schedulers, stream queue and release set
       together.
   * - 0x0024
     - FREE_SLOTS
     - RO
     - 0x00000000
     - Slots in the free list, even port in bits 8:0 and odd port in bits
       24:16. A slot that waits in the grant register toward the reader is
       not counted. The engine grants slots before the reader asks, up to
       the read-ahead limit, so an idle port shows 19 slots granted in
       READ_AHEAD (the grant register and the slot FIFO, 16 entries and
       two output words), or the limit if it is lower, and the rest of its
       256 here (237 with the default limit). That holds from power-up,
       after every session abort once the engine's clear has ended, and at
       the end of every session, once every record has been sent and
       reported.
   * - 0x0028
     - READ_AHEAD
     - RO
     - 0x00000000
     - Slots granted to each reader and not yet decided, even port in bits
       8:0 and odd port in bits 24:16.
   * - 0x002C
     - STATUS
     - RO
     - 0x00000001
     - Bit 0 is high while the engine is not running, from a reset or
       session abort until its flow table has been cleared (2,048 cycles
       after the abort ends).
   * - 0x0030
     - PEEK_FLOW
     - RW
     - 0x00000000
     - A write of a flow index (bits 10:0) starts a peek, which captures the
       flow's entry as the loop sees it a few cycles later. A peek written
       during a sweep pass waits until the pass ends, about 55 us.
   * - 0x0034
     - PEEK_STATE
     - RO
     - 0x00000000
     - Bit 0 peek done. Bits 2:1 state (0 free, 1 open, 2 closing hold).
       Bits 6:3 generation. Bit 7 no-SYN flow. Bits 9:8 learned, bits 11:10
       done, bits 13:12 timer running (as the last sweep step saw it), bits
       15:14 records parked, bits 17:16 record handed over and unsent, bits
       19:18 learning pending, each with the even end or port in the lower
       bit. Bits 21:20 flow on the port's eviction list, bits 23:22 recorded
       first sequence number held in the offset.
   * - 0x0038
     - PEEK_OFFSET_EVEN
     - RO
     - 0x00000000
     - Offset of the even end's direction. Until it is learned, the
       recorded first sequence number of the even end, or while learning is
       pending the sequence number of the segment that arrived first.
   * - 0x003C
     - PEEK_OFFSET_ODD
     - RO
     - 0x00000000
     - The same for the odd end's direction.
   * - 0x0040
     - PEEK_SEQ_PROGRESS_EVEN
     - RO
     - 0x00000000
     - Sequence progress of the even end's direction, in recorded sequence
       space.
   * - 0x0044
     - PEEK_SEQ_PROGRESS_ODD
     - RO
     - 0x00000000
     - The same for the odd end's direction.
   * - 0x0048
     - PEEK_ACK_PROGRESS_EVEN
     - RO
     - 0x00000000
     - Acknowledgment progress of the even end's direction.
   * - 0x004C
     - PEEK_ACK_PROGRESS_ODD
     - RO
     - 0x00000000
     - The same for the odd end's direction.
   * - 0x0050
     - PEEK_SENT_SEQ_EVEN
     - RO
     - 0x00000000
     - Highest recorded sequence end sent by the even end.
   * - 0x0054
     - PEEK_SENT_SEQ_ODD
     - RO
     - 0x00000000
     - The same for the odd end.
   * - 0x0058
     - PEEK_SENT_ACK_EVEN
     - RO
     - 0x00000000
     - Highest recorded acknowledgment sent by the even end.
   * - 0x005C
     - PEEK_SENT_ACK_ODD
     - RO
     - 0x00000000
     - The same for the odd end.
   * - 0x0060
     - PEEK_TIMER
     - RO
     - 0x00000000
     - Bits 11:0 the flow's timer in ms (or the closing hold), bit 12 a flow
       start of the next generation is parked.

A peek reads the entry through the loop, so it sees every update that entered
the loop before it. Its result stays until the next write of PEEK_FLOW, and
PEEK_STATE bit 0 is low from that write until the new capture.

Reports
-------

The engine writes report records into the capture stream of the pair's ports
through the memory unit. Flow reports (timed out, evicted, superseded) name
the port whose parked head waited, or the even port when no head waited. A
generation superseded at a decision is reported on that decision's port. Once
per millisecond sweep, each port with discarded records since the last
summary gets one "discarded records" report with the count (saturating at
65,535) and the flow and generation of the last record discarded.
