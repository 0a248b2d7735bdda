Interface
=========

Everything the appliance does is seen at its pins and through its registers.
The host reaches the registers and the two replay channels over the USB FIFO
bridge, and the PHYs, the SDRAM and the configuration flash are driven
directly. This page gives the ports, the register bus, the bridge protocol,
the register map and the outcome wherever two requests meet on one address or
resource. The packet, block and record formats are in the specification.

Top-level ports
---------------

Balls, banks and I/O settings are in the pin and bank plan. Bus bit p of a
per-port signal belongs to port p, and RGMII data bits [4p+3:4p] belong to
port p.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Timing
     - Function
   * - clk25
     - in
     - 1
     - 25 MHz
     - board oscillator, reference of PLL_TX, PLL_MEM and PLL_GATE
   * - rgmii_txc
     - out
     - 4
     - clk_tx90
     - RGMII transmit clock, 125 MHz, 2 ns after the data edges
   * - rgmii_tx_ctl
     - out
     - 4
     - clk_tx, both edges
     - TX_EN on the rising edge, TX_EN xor TX_ER on the falling edge
   * - rgmii_txd
     - out
     - 16
     - clk_tx, both edges
     - transmit data, low nibble on the rising edge
   * - rgmii_rxc
     - in
     - 4
     - 125 MHz from the PHY
     - receive clock, becomes rx_clk[p]
   * - rgmii_rx_ctl
     - in
     - 4
     - rx_clk[p], both edges
     - RX_DV on the rising edge, RX_DV xor RX_ER on the falling edge
   * - rgmii_rxd
     - in
     - 16
     - rx_clk[p], both edges
     - receive data, and the in-band link status between frames
   * - mdc
     - out
     - 2
     - 2.40 MHz from clk_tx
     - management clock, [0] left side (PHY 0 and 1), [1] right side
   * - mdio
     - inout
     - 2
     - MDC
     - management data, released when not driven
   * - phy_rst_n
     - out
     - 4
     - static
     - PHY reset, asserted low
   * - phy_int_n
     - in
     - 2
     - asynchronous
     - PHY interrupt, one per side, open drain. Not read by the design,
       which polls the PHYs over MDIO
   * - sdram_clk
     - out
     - 1
     - clk_mem_out
     - forwarded SDRAM clock, 133.33 MHz, 2.44 ns after clk_mem
   * - sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n
     - out
     - 1 each
     - clk_mem
     - SDRAM command
   * - sdram_ba
     - out
     - 2
     - clk_mem
     - bank address
   * - sdram_a
     - out
     - 13
     - clk_mem
     - row and column address
   * - sdram_dqm
     - out
     - 4
     - clk_mem
     - byte masks, [1:0] lower part, [3:2] upper part
   * - sdram_dq
     - inout
     - 32
     - clk_mem
     - data, [15:0] lower part, [31:16] upper part
   * - usb_clk
     - in
     - 1
     - 100 MHz from the bridge
     - bridge clock, reference of PLL_HOST
   * - usb_data
     - inout
     - 32
     - usb_clk
     - bridge data, not driven while clk_host is in reset
   * - usb_be
     - inout
     - 4
     - usb_clk
     - byte enables, driven all ones on writes and not driven while clk_host
       is in reset. A read word with a byte enable low is counted as partial
   * - usb_rxf_n
     - in
     - 1
     - usb_clk
     - low when the bridge has data for the FPGA
   * - usb_txe_n
     - in
     - 1
     - usb_clk
     - low when the bridge can accept data
   * - usb_rd_n, usb_wr_n, usb_oe_n
     - out
     - 1 each
     - usb_clk
     - read strobe, write strobe, bus turn to the bridge, all held high
       while clk_host is in reset
   * - usb_siwu_n
     - out
     - 1
     - usb_clk
     - send-immediate, held high
   * - usb_rst_n
     - out
     - 1
     - static
     - bridge reset, held high
   * - usb_wakeup_n
     - inout
     - 1
     - asynchronous
     - not driven, its level is readable in the domain status
   * - flash_cs_n, flash_mosi, flash_wp_n, flash_hold_n
     - out
     - 1 each
     - flash access unit
     - SPI flash select, data out, write protect, hold
   * - flash_miso
     - in
     - 1
     - flash access unit
     - SPI flash data in. The SPI clock reaches the flash through USRMCLK
   * - led
     - out
     - 8
     - static
     - status LEDs

Bridge protocol
---------------

The bridge is a 32-bit synchronous FIFO. Data and control change and are
sampled on usb_clk rising edges. While RXF_N is low the FPGA asserts OE_N and,
one cycle later, RD_N, and takes one word on every edge where RD_N and RXF_N
were both low. While TXE_N is low the FPGA drives a word with WR_N low, and a
word counts only on an edge where WR_N and TXE_N were both low. The FPGA
alternates between read and write bursts with one turn-around cycle between
them. The FPGA always reads whatever the host sends, so the host never sees
back pressure on fill data. It is held to the credits instead, and fill data
beyond the granted credits is dropped and counted in the global registers.

Packets follow each other in both directions with no gap or padding. The
host may send register writes, register reads and fill data for either
channel in any order, and the device keeps the order of register accesses.
Fill data of a channel may be split between packets at any word, also inside
a block. The device sends read responses in the order of the reads, and
drain data in packets of at most 256 words, so a capture block spans several
packets. Every drain packet of a block but the last carries 256 words, and
the last one has header bit 25 set. Status packets go between packets. While
TXE_N stays low they leave the pins at most 98.1 us apart, also under full
drain load, because the bridge starts one 85 us after the previous one at the
latest. A packet with an unknown type, or a register access packet of the
wrong length, is counted in the global registers and skipped by its length.

While clk_host is in reset the FPGA holds RD_N, WR_N and OE_N high and
drives neither usb_data nor usb_be, so no word moves in either direction.
The reset loses every drain word that has not yet left the pins, in the
drain FIFOs (up to 514 words a channel) and in the bridge's packet buffer
(two packets of up to 256 words). A capture block is at most 272 words, so
more than one block of a channel can be lost. After the reset, drain data of
each channel resumes at the start of a capture block. Each lost block shows
as a gap in its port's block sequence numbers, and every block whose last
packet reaches the host is whole. The first packets of a lost block may
already have reached the host, because a block of more than 256 words spans
two packets, so the host must discard the payload it has gathered on each
channel without a block-ends bit when the bridge resets.

The bridge queues 32 register requests and drops, and counts, one that finds
the queue full. Writes get no response, so the host must send a read after at
most 31 writes and wait for its response before it sends more. A dropped
request sets bit 2 of BRIDGE_ERRORS, which every status packet repeats in bit
10 of its second word, and a change of that bit brings a status packet as a
credit change does. A host that waits for the response of a dropped read
therefore sees the bit, clears it and sends the read again.

Register bus
------------

A register address is 24 bits. Bits [23:16] select the unit and bits [15:0]
the byte offset of a 32-bit register, which must be word aligned. The bridge's
register master serves one access at a time, in the order the packets
arrived, and starts the next only when the previous one has completed. An
access to a unit outside clk_host crosses into the unit's domain through a
request FIFO and a response FIFO and is answered by the unit with exactly one
response. Each unit has its own pair of FIFOs, and each FIFO holds one entry,
because only one access is open at a time. An access that timed out can
still be open in its unit, so the unit side keeps the tags of up to four
accepted requests and stops taking requests while four are unanswered.

On the unit side a request register and a response holding register add two
unit cycles to every access. A read of a unit that answers in the cycle after
it takes the request completes 9 clk_host cycles after it is offered to the
crossing when the unit runs on clk_tx, rx_clk or clk_mem, and 13 when it runs
on clk_gate (register crossing unit testbench, working tree on bb75fda). A
unit's own decode adds to this, for example up to six cycles for a gating
engine counter.

.. list-table:: Read response status
   :header-rows: 1

   * - Status
     - Meaning
   * - 0
     - ok
   * - 1
     - the unit's domain is in reset or its clock has stopped. The response
       comes within 2 us
   * - 2
     - no such unit, or no register at that offset. Data is 0
   * - 3
     - time-out: the unit was not in reset but did not answer within 2 us

A write gets no response packet. A write that fails for one of these reasons
has no effect, and the global registers count the time-outs.

Register map
------------

.. list-table:: Register units
   :header-rows: 1

   * - Unit
     - Domain
     - Contents
   * - 0x00 global
     - clk_host
     - identity, scratch, soft resets, domain status, bridge counters
   * - 0x01 mem
     - clk_mem
     - ring base, size and pointers per port, fill and drain counters,
       SDRAM status
   * - 0x02 gate A, 0x03 gate B
     - clk_gate
     - timeout, read-ahead limit, flow counters, flow-table peek
   * - 0x04 to 0x07 tx port 0 to 3
     - clk_tx
     - enable, MAC addresses, VLAN insertion, counters
   * - 0x08 to 0x0B rx port 0 to 3
     - rx_clk[p]
     - client-port base of the pair, counters, link status
   * - 0x0C tx common
     - clk_tx
     - arm and run, timestamp latch, MDIO master
   * - 0x0D flash
     - clk_host
     - SPI command registers

The registers of each unit follow the cases below.

Requests that meet
------------------

The cases below are the places where two requests can reach one address or
one resource. Where the outcome does not depend on the order, the order is
free and the testbench must accept every order.

Host write and unit update on one register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a host write and an update by the unit's own logic reach one counter or
register in the same cycle, the host write wins in that cycle and the update
of that cycle is lost. For example, a counter cleared by writing 0 in the
cycle in which it would have counted an event reads 0 afterwards, and that
event is never counted. Sticky status bits that are cleared by writing 1 are
the exception: an event in the same cycle as the clear sets the bit again, so
no error is lost.

A configuration register (for example the timeout or the read-ahead limit)
takes effect from the first operation that starts after the write has
completed. An operation already in progress finishes with the old value.

Register access and reset
~~~~~~~~~~~~~~~~~~~~~~~~~

A register access to a unit whose domain is in reset completes with status 1
within 2 us and is never performed later, because the crossing's FIFOs are
held empty while either side is in reset. An access that is in flight when
the unit's reset starts is lost in the same way, and its read completes with
status 1. An access offered in the first cycle after the unit's reset ends
waits until both sides of the crossing see the release and is then served
normally. The soft reset register has no bit for clk_host, which is reset only
when PLL_HOST loses lock.

Two DMA channels and the SDRAM
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Fill channel c writes only the replay rings of pair c's two ports, because a
block whose port is not in the channel's pair is dropped. Drain channel c
reads only the capture rings of pair c. The two channels therefore never share
a ring. Their SDRAM lines are served by the arbiter in turn, and the order
between channels is free.

Arm and capture on one ring
~~~~~~~~~~~~~~~~~~~~~~~~~~~

An arm never touches the capture rings. Capture records and reports that are
waiting in a ring when the host arms are drained after the arm in ring order,
and the capture block sequence numbers run on. After a clk_mem reset the
capture rings start at the first arm that follows a stop, and a session that
the memory side resumes on an arm held through the reset leaves them
stopped. Their base and size must be written before that arm, and without a
write the rings take their reset values. Until the rings start, engine
reports wait in the engine's report queue and are written once the rings
run, while capture records of arriving frames are dropped and counted in
CAPTURE_DROPPED. The ring writer and the drain use the base and size as they
stand, so a later write moves the ring under the records already in it, and
what the host then receives is not defined.

Fill and replay read on one ring
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fill engine writes records only at or beyond the ring's committed write
pointer and commits a block only after its CRC check, and the replay reader
reads only records before the committed write pointer. The fill engine moves
records out of its on-chip buffer only while the ring has room for them, so
fill never overwrites a record that the reader has not read. A full ring
therefore holds back the channel's credits, because a credit returns only
when its bytes leave the buffer. The two never touch the same record, so the
order of their lines in the arbiter is free, also when they share a line.

Drain and capture write on one ring
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The capture ring writer writes records only at the ring's write pointer and
only into space that the drain has released, and the drain reads only records
before the committed write pointer. When the ring is full the writer stops,
its capture FIFO fills, and further frames are dropped and reported as a
capture overflow. The order of their lines in the arbiter is free.

A report that names a port whose ring is full waits at the writer in the same
way and is never dropped. The flow reports and link reports of a pair reach
the writers through one queue, so the reports behind a waiting one wait too,
also those for the other port of the pair. When the engine's report queue
holds 22 reports or more, the engine issues no stream decision and no sweep,
eviction or clear step until the queue has room again. Receive events,
follow-ups and transmit reports go on. A host that stops draining one ring
can therefore hold back the replay of that ring's pair once enough reports
have backed up, and no report is lost.

Two releases due at once
~~~~~~~~~~~~~~~~~~~~~~~~

When two entries of a port's release set are due, the one with the earlier
due time is started first. With equal due times the order is free. The
entries belong to different flows, because a flow never has more than one
entry, so either order keeps every flow's order. The second frame counts the
first as a frame already leaving the port in the release latency rule. When
more than 16 releases fall due within the 1.8 us before their starts, the
ones that do not fit in the set wait in arrival order in their 64-tick
buckets, so among them the order is by bucket and free within one bucket.

Receive event and stream decision on one flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a receive event and a stream decision for the same flow are ready in the
same cycle, the receive event enters the engine's loop first and the stream
decision follows two cycles later, held by the issue hold, and sees its
update. For example, a gated record read in the same cycle as the segment it
awaits is handed over rather than parked. The order among the engine's other
operations (transmit reports, walk and head steps, sweep and eviction steps)
is the engine's, and each sees every earlier operation's update through the
loop's bypasses on the flow entry and the slot metadata. A second receive
event of the flow waits until the first one's walk has ended.

Base write and arriving segments
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write of an rx unit's client-port base clears that port's tuple table, as a
reset of the port does, and the clear takes 2,048 rx_clk cycles. A segment
that ends during the clear is not classified, whichever value of the base it
carries, and raises no receive event. The host writes the base before it arms
the replay, so in normal operation no segment meets the clear.

Other shared resources
~~~~~~~~~~~~~~~~~~~~~~

A stream head and a due release-set entry that are ready at once on a port
leave in the order given by the release rule in the specification. Two
engines never share a flow table or a pending queue. The four ports' capture
writers share the SDRAM through the arbiter with no order between ports, and
each port's records stay in arrival order in its own ring.

.. include:: interface/host_registers.rst

.. include:: interface/mem_registers.rst

.. include:: interface/gate_registers.rst

.. include:: interface/tx_registers.rst

.. include:: interface/txcommon_registers.rst

.. include:: interface/rx_registers.rst
