Receive port registers
======================

Each receive port has its own register unit (0x08 to 0x0B for ports 0 to 3),
answered in that port's rx_clk domain. Registers are 32 bits wide and word
aligned. Bits not listed read as zero, and the upper half of a write is ignored.
A read of an unknown offset returns zero with the error flag, and so does a
write to a read-only register.

The classifier takes the flow from a TCP port P that lies in
[BASE, BASE + 32768). The offset P - BASE gives the generation in its bits
14:11 and the flow index in bits 10:0. The source port is tried first and the
destination port second, and the range does not wrap past 65535. For example,
with BASE 0x9000 the client port 0xA811 is generation 3, flow 17. Both ports of
a pair must be given the same BASE. A segment is classified only when its
frame holds the whole IPv4 datagram that its total length gives. Runts and
oversize frames are classified like other frames when they hold a whole TCP
segment without an FCS error.

The tuple table keeps, per flow index, the generation and a 5-bit hash of the
two IPv4 addresses and the other TCP port. The first good segment of a new
generation writes the entry. A later segment of the same generation with a
different hash is not classified and is counted in TUPLE_MISMATCH. The table is
cleared after a port reset, on a write of BASE and on CLEAR bit 1, which takes
2,048 rx_clk cycles. Segments that end while it is being cleared are not
classified, and STATUS bit 5 is low during that time.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 12 52

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - BASE
     - RW
     - 0x00008000
     - Client-port base in bits 15:0. It is set at configuration and keeps its
       value through a port reset, because the rx clock monitor holds that
       reset whenever the PHY clock is lost.
   * - 0x0004
     - STATUS
     - RO
     - 0x00000000
     - Bit 0 link_up (in-band link up at 1000 Mb/s, full duplex). Bit 1 link,
       bits 3:2 speed (2 is 1000 Mb/s) and bit 4 full duplex, as last sent by
       the PHY between frames. These bits keep their values through a soft
       reset of the port and clear only while its receive clock is absent. Bit 5 tuple table ready. Bit 6 counters ready.
   * - 0x0008
     - CLEAR
     - WO
     - 0x00000000
     - Write 1 to bit 0 to clear every counter, and to bit 1 to clear the
       tuple table. Reads return zero.
   * - 0x0040
     - FRAMES
     - RO
     - 0x00000000
     - Frames passed to the parser, errored ones included.
   * - 0x0044
     - BYTES_LOW
     - RO
     - 0x00000000
     - Bytes of those frames, destination MAC through FCS, bits 31:0.
   * - 0x0048
     - BYTES_HIGH
     - RO
     - 0x00000000
     - Carries out of BYTES_LOW. Read HIGH, LOW, HIGH and repeat if the two
       HIGH values differ.
   * - 0x004C
     - FCS_ERRORS
     - RO
     - 0x00000000
     - Frames with a bad FCS or with RX_ER during the frame.
   * - 0x0050
     - RUNTS
     - RO
     - 0x00000000
     - Frames shorter than 64 bytes with the FCS.
   * - 0x0054
     - OVERSIZE
     - RO
     - 0x00000000
     - Frames longer than 1518 bytes, or 1522 with a VLAN tag.
   * - 0x0058
     - VLAN
     - RO
     - 0x00000000
     - Frames with an 802.1Q tag (EtherType 0x8100).
   * - 0x005C
     - NON_IPV4
     - RO
     - 0x00000000
     - Frames whose EtherType, after any tag, is not 0x0800.
   * - 0x0060
     - NOT_CLASSIFIED
     - RO
     - 0x00000000
     - Frames that were not classified, for any reason.
   * - 0x0064
     - TUPLE_MISMATCH
     - RO
     - 0x00000000
     - Good TCP segments in the port range refused by the tuple check.
   * - 0x0068
     - EVENTS
     - RO
     - 0x00000000
     - Receive events taken from the output register by the event FIFO
       towards the engine.
   * - 0x006C
     - EVENT_DROPS
     - RO
     - 0x00000000
     - Receive events dropped from the output register. Every new event
       takes the register over, so an event is lost only when the event FIFO
       refuses it in the cycle in which the next one arrives. While the FIFO
       stays full the newest event waits and the older ones are counted here.
   * - 0x0070
     - CAPTURE_DROPS
     - RO
     - 0x00000000
     - Capture records dropped because the capture FIFO was full, still
       copying the previous record, or in reset.
   * - 0x0074
     - FRAGMENTS
     - RO
     - 0x00000000
     - Carrier events that never reached the parser: a bad preamble byte, no
       SFD, or four bytes or fewer after the SFD.
   * - 0x0078
     - CODE_ERRORS
     - RO
     - 0x00000000
     - Frames with RX_ER asserted after the SFD.
   * - 0x007C
     - LINK_DOWN
     - RO
     - 0x00000000
     - Falling edges of link_up.

Counters
--------

The counters are 32 bits and wrap. They live in one EBR, and a read-modify-write
sequencer folds the increments in, three cycles per counter, lowest counter
first. An increment is registered on entry, and its pending flag and the
sequencer's choice are registered again. A count is therefore in the EBR 7
rx_clk cycles after the cycle in which the MAC or parser raises it when the
sequencer is idle, and at most 52 cycles after it when every other counter
is served once ahead of it. Each counter read that comes between adds two
cycles. A carry out of BYTES_LOW reaches BYTES_HIGH as a new increment, at
the earliest 6 cycles after BYTES_LOW is written. A port reset and
CLEAR bit 0 write every counter to zero, which takes 16 cycles, and a counter
read waits until that is done (STATUS bit 6 set).

Every frame that reaches the parser is counted in FRAMES and BYTES, and also
in each other counter whose condition it meets. A runt with a bad FCS, for
example, adds one to FRAMES, RUNTS, FCS_ERRORS and NOT_CLASSIFIED. A frame
whose capture record is dropped still updates every counter and can still
send a receive event.
