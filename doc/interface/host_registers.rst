Host bridge and local registers
===============================

The host bridge (``tgen_host_bridge``) runs in clk_host and carries every
exchange with the host over the 32-bit USB FIFO bridge. A receiver reads the
bridge whenever it has data and never stalls. It sends fill words straight on
to the fill FIFO of their channel and queues register requests for the
register master. The register master serves one request at a time. Units 0x00
(global) and 0x0D (flash) are served locally, and units 0x01 to 0x0C through
their register crossings. A transmitter builds the device-to-host packets
from read responses, status and drain blocks, which it cuts into packets of
at most 256 words. The timing at the pins is derived in the bridge timing
budget.

Packet handling
---------------

Packets follow the bridge packet format of the interface specification. The
receiver accepts a register write only with a payload of exactly two words,
a register read only with exactly one, and fill data only on channel 0 or 1.
Every other header counts as an unknown packet, and its payload is skipped
by its length field. The address word is passed on whole, so bits [31:24]
come back unchanged in the read response.

Register requests are queued 32 deep, and a request that arrives while the
queue is full is dropped and counted. Writes get no response, so a host that
sends long runs of writes (a flash page, for example) must put a read after
at most 31 of them and wait for its response. A read response retires every
request sent before it, because requests complete in order. A dropped request
also sets bit 2 of BRIDGE_ERRORS, and the status word carries that flag in
bit 10 until the host clears it.

A remote request completes as follows.

==============================  ======  ================================
Case                            Status  Completion
==============================  ======  ================================
Response with the matching tag  0       when the response arrives
Response with rsp_error set     2       when the response arrives
unit_in_reset high              1       at once, or when it rises
No response                     3       178 cycles (1.78 us) after issue
Unit number above 0x0D          2       at once
==============================  ======  ================================

The time-out is counted from the cycle the request is offered to the
crossing. In the unit testbench, the read response of a timed-out read leaves
the pins 1.96 us after the request's last word entered them. A response whose
tag differs from the outstanding request is dropped and counted as stale.
This happens when a unit answers after its time-out. Local units return
status 2 for an unknown offset and do not time out.

Fill words are written to a one-word output register per channel. If that
register is still full when the next word of the channel arrives, the new
word is dropped, counted in FILL_DROPPED and flagged in BRIDGE_ERRORS. The
credit protocol keeps this from happening in normal operation.

Device-to-host packets
----------------------

A packet in progress is never cut. At each packet boundary the transmitter
takes the first of these that is ready:

1. a status packet that is overdue,
2. the oldest read response,
3. a status packet for a change,
4. the next drain packet, once it has been gathered whole.

Drain packets
~~~~~~~~~~~~~

Capture blocks arrive on the two drain channels as word streams, with
``last`` on the final word of each block. The transmitter cuts every block
into packets of at most 256 payload words. Each packet is gathered in one of
two 256-word buffer slots (one EBR) before its header goes out, so a drain
stream that stalls in mid-block never holds the bus, and the next packet is
gathered while the previous one is sent. A block keeps its channel until its
last packet has been gathered. When both channels have blocks waiting, they
take turns block by block. Read responses and status packets can go between
the packets of a block.

=======  ============================================
Bits     Drain packet header field
=======  ============================================
[31:28]  2 (drain data)
[27]     0
[26]     channel
[25]     block ends, set on the last packet of a block
[24:16]  0
[15:0]   payload words, 1 to 256
=======  ============================================

Every packet of a block except the last carries exactly 256 words, and the
last one carries the rest. A full block of 1,023 records (16,384 words)
therefore goes out as 64 packets of 256 words with bit 25 set on the 64th,
and a block of 40 records (656 words) as packets of 256, 256 and 144 words.
The host rebuilds a block by appending the payloads of one channel up to and
including a packet with bit 25 set.

A clk_mem reset cuts the block being gathered, because the drain FIFOs are
emptied with it and the rest of the block never comes. The bridge takes the
memory unit's unit_in_reset level as the reset. While it is high the
transmitter takes no drain word, starts no drain packet, drops the words of
the packet it is gathering and every gathered packet that it has not started
to send, and lets a packet already started go out whole. Every read response
that the bridge sends from the first cycle of that level on therefore
follows the last packet of the cut block. The host must drop the packets of
a block that it holds without bit 25 on either channel once it has such a
response, for example a DOMAIN_STATUS read with bit 1 set or any read after
bit 1 has cleared again, as it drops them at a bridge reset. A dropped packet
can be the last one of an earlier block, which is then lost as well. The next
block of each channel starts afresh with its header.

The block length is taken from the record count in the block header's
second word and is 16 x (count + 1) words. If the drain stream marks
``last`` early, the rest of the block is filled with zero words, which can
take further packets. If ``last`` comes late, the words after the block
length are discarded. A word marked ``last`` at the start of a block cannot
carry a block header, so it is dropped and no packet is sent. Each of these
cases sets the channel's framing bit in BRIDGE_ERRORS.

Status packets
~~~~~~~~~~~~~~

The first status packet after a reset goes out as soon as both credit counts
are known in clk_host, that is, once a count of each channel has come across
from clk_mem since the reset, or while the memory domain is in reset, when
the count is 0. The bridge never sends a count that it has not received since
its own reset, because a host that follows the counts modulo 2^16 would take
the reset value for a step back, or for 65,000 credits granted. The counts
arrive within a few cycles of both domains leaving reset. After that, a status
packet falls due for a change once 110 cycles (1.1 us) have passed since the
previous one started, and in any case once 8,500 cycles (85 us)
have passed, when it is overdue. An overdue status packet goes ahead of read
responses, so a host that keeps reads queued cannot hold off the periodic
status. A change is a new credit count on either channel or a new value of
the fill error bits or the request dropped bit of the status word. A status
packet for a change waits behind queued read responses, and under a
continuous stream of reads it can wait until it becomes overdue.

In the unit testbench, over its nine seeds, a change of a fill error input
reaches the pins in a status packet 0.09 to 1.46 us after it, and the
request dropped bit 1.5 to 2.8 us after the start of a burst of 60 writes
(working tree on d7d3c93).

The bridge guarantees the following. The figures at the pins hold while the
bridge chip keeps TXE_N low, and every cycle with TXE_N high adds to them.

.. list-table::
   :header-rows: 1

   * - Rule
     - Bound
   * - Payload of a drain packet
     - at most 256 words
   * - Spacing of status packets, start to start, where the bridge starts
       them
     - at least 110 cycles (1.1 us). A read burst of up to 512 words can
       hold a packet at the pins, so two can reach the pins together (3
       cycles apart after a 511-word fill packet)
   * - Words sent ahead of an overdue status packet
     - at most 257 (a drain packet and its header)
   * - Words sent ahead of a status packet for a change
     - at most 273 (a drain packet and its header and four read responses),
       2.7 us
   * - Read bursts that the pins put ahead of a status packet, only while
       the host is sending
     - at most two, 10.4 us
   * - Interval between status packets at the pins
     - at most 98.1 us

The interval bound, and the reason the periodic timer runs at 85 us rather
than 100 us, are derived in the bridge timing budget. In the unit testbench, with 1,023-record blocks on both
channels, fill data keeping the read side busy and random TXE_N stalls of 2
to 16 cycles for part of the run, the longest interval seen over nine seeds
was 89.3 us.

A fill credit reaches the host in the next status packet. The device's part
of the credit loop is therefore small, and the host's part dominates. The
figures below are those of the credit loop that the specification derives
against the 8 KB buffer of a fill channel (Budgets, Bridge).

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Source
   * - 256 bytes leave the fill buffer
     - 3.0 us
     - memory system, estimate
   * - The new count crosses from clk_mem to clk_host (``credit_sync``)
     - 0.1 us
     - one-entry FIFO
   * - Spacing from the previous status packet
     - 1.1 us
     - bridge
   * - Packet in progress and queued read responses (273 words)
     - 2.7 us
     - bridge
   * - Read bursts at the pins, only while the host is sending
     - up to 10.4 us
     - bridge
   * - Host turnaround, status packet to the fill data that uses the credit
     - at most 254 us
     - assumed

The device's part is 17.3 us. The host turnaround is an assumption about the
host's software and USB stack, not a property of the bridge.

Global unit 0x00
----------------

======  ================  ======  ==========  ==================================================================
Offset  Name              Access  Reset       Description
======  ================  ======  ==========  ==================================================================
0x00    ID                RO      0x5447454E  "TGEN"
0x04    VERSION           RO      0x00000001  register map version
0x08    SCRATCH           RW      0x00000000  free for the host
0x0C    SOFT_RESET        W1P     0x00000000  write 1 to pulse a domain reset, read gives the pulses in progress
0x10    DOMAIN_STATUS     RO      n/a         see below
0x14    BRIDGE_ERRORS     W1C     0x00000000  sticky error flags, see below
0x20    PACKETS_IN        RO      0           host-to-device packet headers received
0x24    PACKETS_OUT       RO      0           device-to-host packet headers sent
0x28    FILL_DROPPED_0    RO      0           fill words dropped on channel 0
0x2C    FILL_DROPPED_1    RO      0           fill words dropped on channel 1
0x30    UNKNOWN_PACKETS   RO      0           packets skipped
0x34    TIMEOUTS          RO      0           remote requests that timed out
0x38    REQUESTS_DROPPED  RO      0           register requests lost to a full queue
0x3C    STALE_RESPONSES   RO      0           cycles with a dropped crossing response
0x40    FILL_WORDS_0      RO      0           fill words passed on channel 0
0x44    FILL_WORDS_1      RO      0           fill words passed on channel 1
0x48    DRAIN_BLOCKS_0    RO      0           drain blocks sent on channel 0, counted at the last packet
0x4C    DRAIN_BLOCKS_1    RO      0           drain blocks sent on channel 1, counted at the last packet
0x50    PARTIAL_WORDS     RO      0           words received with a byte enable low
======  ================  ======  ==========  ==================================================================

The counters are 32 bits wide, wrap, and are cleared only by the clk_host
reset. They lag their events by two cycles.

SOFT_RESET bits 0 to 6 pulse the resets of tx, mem, gate and rx0 to rx3. The
pulse lasts 128 cycles (1.28 us), which is more than 100 cycles of clk_gate,
the slowest domain. A write during a pulse adds its bits and restarts the
pulse. Bits 7 and up are ignored, because a reset of clk_host would cut the
write's own path. The pulses leave on ``soft_reset[6:0]`` and the top ORs
them into the reset controllers.

DOMAIN_STATUS holds the following fields.

=======  ==================================================
Bits     Field
=======  ==================================================
[6:0]    domain in reset: tx, mem, gate, rx0, rx1, rx2, rx3
[7]      0
[11:8]   rx clock present, port 0 to 3
[15:12]  PLL locked: PLL_TX, PLL_MEM, PLL_HOST, PLL_GATE
[16]     usb_wakeup_n level
[31:17]  0
=======  ==================================================

The domain-in-reset bits are taken from the unit_in_reset levels of units
0x04 (tx), 0x01 (mem), 0x02 (gate) and 0x08 to 0x0B (rx).

BRIDGE_ERRORS holds these flags. A flag stays set until the host writes 1 to
it.

====  ======================================================
Bit   Flag
====  ======================================================
0, 1  fill word dropped on channel 0, 1
2     register request dropped
3     bridge took a word after it had refused the one before
4, 5  drain framing error on channel 0, 1
6     word received with a byte enable low
====  ======================================================

Flash unit 0x0D
---------------

The flash unit is an SPI master in mode 0 on the configuration flash pins.
The flash clock leaves through USRMCLK, so it is only usable after
configuration. The host drives chip select itself and shifts one byte or four
bytes at a time, MSB first. An access to CONTROL, DATA or WORD waits in the
unit until the shifter is idle, so the host does not have to poll STATUS.

======  =======  ======  ==========  ===================================================================================
Offset  Name     Access  Reset       Description
======  =======  ======  ==========  ===================================================================================
0x00    CONTROL  RW      0x00000100  [0] select, [1] write protect, [11:8] divider
0x04    DATA     RW      0x00000000  write shifts wdata[7:0], read gives the last byte received
0x08    WORD     RW      0x00000000  write shifts four bytes, wdata[7:0] first, read gives the last four, first in [7:0]
0x0C    STATUS   RO      0x00000000  [0] busy
======  =======  ======  ==========  ===================================================================================

Select drives flash_cs_n low and write protect drives flash_wp_n low.
flash_hold_n is held high. SCK runs at 100 MHz / (2 x (divider + 1)), so the
reset value gives 25 MHz and divider 0 gives 50 MHz. MOSI changes on the
falling SCK edge and MISO is taken just before the next falling edge.

To read the flash identification, for example, the host writes CONTROL =
0x101, DATA = 0x9F, WORD = 0 and CONTROL = 0x100, and then reads WORD. The
first identification byte is in WORD[7:0]. A page program is CONTROL = 0x101,
DATA = write enable, CONTROL = 0x100, then CONTROL = 0x101, the program
command and three address bytes, 64 WORD writes with the page data and
CONTROL = 0x100, with a register read after every 31 writes as described
above. The host then polls the flash status register the same way until the
write completes. At 25 MHz a WORD write takes 1.3 us.

Module ports
------------

All ports are in clk_host. The level inputs fill_error, rx_link_up,
rx_clock_present, pll_locked and usb_wakeup_n_i pass through two-flop
synchronizers inside the bridge. The credit counts and unit_in_reset must
already be in clk_host.

========================  ======  ==========  =======================================================================
Port                      Dir     Width       Notes
========================  ======  ==========  =======================================================================
clk, rst                  in      1           clk_host and its synchronous reset
usb_data_o/oe/i           out/in  32 each     oe is one bit per pin, high to drive
usb_be_o/oe/i             out/in  4 each      driven 0xF on writes
usb_rxf_n, usb_txe_n      in      1           sampled on every rising edge
usb_rd_n, usb_wr_n        out     1           registered
usb_oe_n                  out     1           registered
usb_siwu_n, usb_rst_n     out     1           held high
usb_wakeup_n_o/oe/i       out/in  1           never driven, the input is read in DOMAIN_STATUS
fill_valid/data/ready     out/in  2, 2x32, 2  to the fill FIFO write sides
drain_valid/data/last     in      2, 2x32, 2  from the drain FIFO read sides
drain_ready               out     2
reg_req_*                 out/in  [12:1]      valid, ready, tag[3:0], write, addr[15:0], wdata[31:0], indexed by unit
reg_rsp_*                 in/out  [12:1]      valid, ready, tag[3:0], rdata[31:0], error, indexed by unit
unit_in_reset             in      [12:1]      indexed by unit
credit_count              in      2x16        cumulative credits per fill channel
fill_error                in      2           sticky fill error per channel
rx_link_up                in      4           link of each port in clk_tx, in-band status and clock present
rx_clock_present          in      4
pll_locked                in      4           PLL_TX, PLL_MEM, PLL_HOST, PLL_GATE
soft_reset                out     7           tx, mem, gate, rx0 to rx3
flash_sck                 out     1           copy of the USRMCLK input, for simulation
flash_cs_n, flash_mosi    out     1
flash_wp_n, flash_hold_n  out     1
flash_miso                in      1
========================  ======  ==========  =======================================================================

reg_rsp_ready is always high, and the request fields are shared by every
unit. Only reg_req_valid selects the unit.
