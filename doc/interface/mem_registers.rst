Memory registers
================

The memory unit is register unit 0x01 and answers in clk_mem. It holds the
placement of the eight SDRAM rings, their pointers, and the counters of the
fill, capture and drain paths. Every register is 32 bits wide and word
aligned. A read of an offset that is not listed returns 0 with the error flag
set, and so does a write. A write to a read-only register is ignored without
an error.

Rings
-----

Each port has a replay ring, filled by the host and read by the replay reader,
and a capture ring, written by the capture ring writer and read by the drain
engine. A ring is given by its base and size in bytes. The base must be a multiple of
256, and the size must be a power of two from 512 bytes to 16 MB, so a pointer wraps by
masking and no ring needs a compare and subtract. A write of any other size is
answered with the error flag and leaves the size as it was. 16 MB holds about
a second of records of one port at the 512-byte average. The ring holds at
most size/64 - 1 records, because one record position is kept free to tell a
full ring from an empty one. The pointers are byte offsets from the base,
always multiples of 64.

A fill block is written into its replay ring beyond the committed write
pointer and becomes visible only once its CRC has been checked, so a replay
ring must hold the largest block that the host sends. A block of 1,023
records needs a ring of at least 64 KB. With 128 KB or more the next block can
be written while the reader still works on the previous one.

The base and size are used as they are written. A replay ring's registers
must only be changed while the session is disarmed. A rising arm clears the
replay ring pointers and the fill block sequence numbers to 0 and sets both
credit counts to 32. It also restarts the block parser, so the rest of a
block that was partly received is skipped to the next magic word and counted
once in FILL_ERRORS. After a clk_mem reset the capture rings and drain
engines start with the first session that the host arms from a stopped
replay, and keep running through later sessions. A capture ring's base and
size must therefore be written before that arm, or the ring takes its reset
values, and its pointers and the drain block sequence numbers are cleared
only by a clk_mem reset. Until the capture rings start, engine reports wait in
the engine's report queue, and capture records are dropped and counted in
CAPTURE_DROPPED. A session that resumes at once after a clk_mem reset, because
the transmit side kept its arm, does not start them, since the host has not
yet programmed the rings again.

The replay ring registers of port p are at 0x10*p, and the capture ring
registers of port p are at 0x40 + 0x10*p.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x00 + 0x10*p
     - REPLAY_BASE[p]
     - rw
     - p * 0x0100_0000
     - Replay ring base, bits [26:8]
   * - 0x04 + 0x10*p
     - REPLAY_SIZE[p]
     - rw
     - 0x0100_0000
     - Replay ring size, bits [27:8], a power of two from 0x200 to 0x0100_0000.
       Bits outside [27:8] are ignored.
   * - 0x08 + 0x10*p
     - REPLAY_WRITE[p]
     - ro
     - 0
     - Committed write pointer, advanced when a fill block passes its CRC check
   * - 0x0C + 0x10*p
     - REPLAY_READ[p]
     - ro
     - 0
     - Read pointer, advanced when records have been fetched on chip
   * - 0x40 + 0x10*p
     - CAPTURE_BASE[p]
     - rw
     - 0x0400_0000 + p * 0x0100_0000
     - Capture ring base, bits [26:8]
   * - 0x44 + 0x10*p
     - CAPTURE_SIZE[p]
     - rw
     - 0x0100_0000
     - Capture ring size, bits [27:8], a power of two from 0x200 to 0x0100_0000.
       Bits outside [27:8] are ignored.
   * - 0x48 + 0x10*p
     - CAPTURE_WRITE[p]
     - ro
     - 0
     - Write pointer, advanced when records have been written to SDRAM
   * - 0x4C + 0x10*p
     - CAPTURE_READ[p]
     - ro
     - 0
     - Read pointer, advanced when the drain engine has fetched records

Counters and status
-------------------

Counters are 32 bits, count from reset of clk_mem and wrap. They are not
cleared by arm. The counters are kept in LUT RAM and a sweep adds the events
of one counter per cycle. A counter read holds the sweep for a cycle, so a pass
takes 21 to 32 cycles and a read can miss the events of the last 32 cycles
(240 ns). The unit takes no request in the first 21 cycles after a reset of
clk_mem, while the sweep clears the counters and writes the reset values of
the ring bases and sizes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x80, 0x84
     - FILL_BLOCKS[c]
     - ro
     - 0
     - Fill blocks of channel c accepted and committed
   * - 0x88, 0x8C
     - FILL_ERRORS[c]
     - ro
     - 0
     - Fill blocks of channel c dropped (magic, version, kind, port, sequence, CRC or gap)
   * - 0x90
     - STATUS
     - rw
     - 0
     - [0] fill error on channel 0, [1] fill error on channel 1 (sticky, write 1 to clear,
       repeated in every status packet), [8] SDRAM power-up sequence done, [9] session running
   * - 0x94
     - CREDITS
     - ro
     - 0
     - [15:0] fill credits granted on channel 0, [31:16] on channel 1, cumulative modulo 2^16
   * - 0xA0 + 4*p
     - CAPTURE_DROPPED[p]
     - ro
     - 0
     - Capture records of port p that arrived before the capture ring started. A record or
       report that finds the ring full waits and is not counted here
   * - 0xB0 + 4*p
     - REPLAY_RECORDS[p]
     - ro
     - 0
     - Record messages of port p sent to the gating engine. A SYN and its extension
       record are one message.
   * - 0xC0 + 4*p
     - DRAIN_BLOCKS[p]
     - ro
     - 0
     - Capture blocks of port p sent to the host
   * - 0xD0
     - REFRESH_COUNT
     - ro
     - 0
     - AUTO REFRESH commands issued after the power-up sequence

Fill blocks
-----------

A fill block whose first word is not the magic number starts a search for the
next magic word, and the loss is counted once in FILL_ERRORS. A block with a
bad version, kind or port is counted, and the search for the next magic word
starts after its header. A block with an unexpected sequence number is skipped
whole and counted, and the next expected number becomes its number plus one,
so a lost block is counted once rather than for every block after it. A block
with a bad CRC has already been written beyond the committed write pointer.
It is counted, the pointer stays where it was, and the next block overwrites
the same ring positions. A block with a record whose gap (word 1) is 2^31 or
more is treated in the same way, because the engine and the scheduler would
take such a gap for one that has already run out. A block dropped for its CRC
or a gap uses up its sequence number, and one dropped for its magic, version,
kind or port does not.

Each of these errors sets the channel's bit in STATUS, which the bridge
repeats in bits [1:0] of the second word of every status packet, and a
change of either bit brings a status packet as a credit change does. The bit
falls when the host writes 1 to it, or at a clk_mem reset.

A credit stands for 256 bytes of the channel's 8 KB fill buffer, header words
included. It returns once those bytes have left the buffer, whatever became of
them. Header words leave when the engine takes them, records when their line
has been written to SDRAM, and the words of a dropped block when they are
dropped. The count of such words is kept across blocks, so a credit can be
made of the end of one block and the start of the next. Ring room is a
separate gate, and no credit is returned while the block in progress waits for
room in its replay ring. For example, a block of 1,023 records is 65,536 bytes
and returns exactly 256 credits, whether it is committed or dropped.

Capture blocks
--------------

The drain engine of pair k sends blocks of ports 2k and 2k+1. A block holds
the records of one port and at most 16 records. It is sent when 16 records are
waiting in the ring, or when records have waited between 1.01 ms and 1.03 ms.
The capture ring writer writes a partly filled 256-byte line after 101 us to
102 us, so a record reaches the host within about 1.14 ms on a quiet port.
Both waits count ticks of a shared cycle counter (2,048 and 128 cycles). Report
records from the gating engine are placed between capture records in the ring
of the port they name.
