Transmit port registers
=======================

Each port has its own transmit unit in the clk_tx domain, at register units
0x04 to 0x07 for ports 0 to 3. The unit takes records from the gating engine,
keeps ungated ones in a stream queue and satisfied ones in a timing wheel,
rebuilds each frame from the pending store and hands it to the MAC. It reports
every slot back to the engine once the frame has started, or once it has been
discarded.

How a frame is scheduled
------------------------

Times below are in clk_tx cycles (8 ns, one byte time) and refer to the cycle
in which the MAC raises ``start``. The first preamble byte reaches the pins
``TX_PIN_DELAY`` (2) cycles later. A frame of ``n`` bytes without FCS occupies
the wire for ``8 + n + 4`` byte times, so we call ``start + 12 + n`` the end of
the frame. Here ``n`` is the length of the frame as built, which exceeds the
recorded length less 4 when the headers are longer (see The frame). The
transmit report carries ``start + 11 + n``, the time of the last FCS byte in
this count, and the engine takes the end of the frame at the pins from it.

An ungated record starts exactly its recorded gap after the end of the previous
frame on the port, whether that frame came from the stream or from a release.
The first record after the replay starts counts its gap from the cycle in
which ``run`` rises. A gap below 12 is raised to 12, so no frame ever starts
less than 12 byte times after the previous one. The first record after the
start has a floor of 14, so its first preamble byte leaves at the start time
+ max(gap, 14) + 4.

A released record is due at ``due`` (timestamp ticks, low 32 bits). It starts
at ``due + 1 - TX_PIN_DELAY``, which puts its first preamble byte at the pins
``due + 1`` and leaves exactly ``gap`` idle byte times after its peer, or as
soon after that as the wire allows. Among the releases that can start, the one
with the earliest due time goes first, and a release that can start goes before
the stream head.

For example, a stream of 64-byte frames with recorded gaps of 12 starts a frame
every 84 cycles. A release due at ``T`` behind a frame that ends at ``E``
starts at ``max(T - 1, E + 12)``.

Satisfied records wait in a wheel of 256 buckets of 64 ticks, keyed by their
due times. The wheel covers 16,384 ticks (131 us) and can hold all 256 slots of
the port. A record due beyond that waits in an overflow list that is walked
every half turn. A bucket moves into the 16-entry release set once its first
due time is no more than 160 ticks ahead, so a record enters the set at most
223 ticks (1.8 us) before it starts.
When more than 16 releases are due within that window, the extra ones wait in
arrival order inside their 64-tick buckets, so among those the due-time order
holds to the bucket and not to the tick.

The frame
---------

For a TCP record the frame is the MAC header from the registers below (with the
802.1Q tag when VLAN insertion is on), ethertype 0x0800, the 20-byte IPv4
header with a fresh header checksum, and the TCP header of ``data offset * 4``
bytes. A SYN whose header is longer than 32 bytes takes the rest from its
extension slot. A record without an extension has only TCP bytes 0 to 31, so a
longer header (data offset 9 to 15) is sent with bytes 32 onward as zeros. When
ACK is set, the acknowledgment number becomes the recorded value plus the
hand-over's ``ack_add``, modulo 2^32. The TCP checksum is recomputed over the
pseudo header (with the TCP length taken as the IPv4 total length less 20), the
TCP header as sent and a zero payload. Record bytes behind the TCP header are
not sent. Zero filler follows up to the record's length less 4, since the MAC
appends the FCS.

The record's length is the length on the wire, including the VLAN tag when the
port inserts one. A frame is never shorter than its header or than 60 bytes
before the FCS. A raw record sends its 52 bytes from the destination MAC
unchanged, then zero filler, and never gets a VLAN tag.

Discards
--------

While ``link_up`` is low, ``enable`` is clear, or the replay is stopped, the
port keeps its schedule and discards each frame at the time it would have
started. The report then carries the time that frame's last byte would have
had, with ``discarded`` set, and the discarded frame's length still counts for
the next gap. While the
replay is armed and waiting for its start time, nothing is sent or discarded.
A hand-over with ``discard`` set is reported discarded within a few cycles,
carrying the timestamp of the cycle in which the scheduler took it.

Release latency
---------------

The table counts the cycles from the hand-over of a release that is already
due, taken by an idle scheduler with the wire free, to its first preamble byte
at the pins. The unit testbench measures the same 18 cycles.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - hand-over taken and, being already due, put straight into the
       release set (its slot RAM rows are written behind it)
     - 1
   * - entry written into the release set, read back and compared with its
       earliest entry
     - 3
   * - earliest entry updated, due and go compares
     - 3
   * - commit registered
     - 1
   * - builder reads the record, first byte at the MAC with ``valid``
     - 6
   * - MAC input register and ``start``
     - 2
   * - first preamble byte at the pins (``TX_PIN_DELAY``)
     - 2
   * - total
     - 18 (144 ns)

A busy sequencer can hold the hand-over for up to about 20 more cycles, so the
port adds at most about 38 cycles (0.30 us) to the 2 us release budget, beyond
any frame already leaving.

Register map
------------

Offsets are byte offsets within the unit. Every register is 32 bits wide and
unused bits read as 0. An access to any other offset is answered with rdata 0
and error 1.

.. list-table::
   :header-rows: 1
   :widths: 10 24 8 10 48

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - CONTROL
     - RW
     - 0
     - [0] enable, frames are sent only while it is set. [1] VLAN insert,
       TCP frames get an 802.1Q tag after the source MAC.
   * - 0x04
     - VLAN_TCI
     - RW
     - 0
     - [15:0] tag control information of the inserted tag.
   * - 0x08
     - DST_MAC_LOW
     - RW
     - 0
     - Destination MAC bits [31:0]. Bits [47:40] are the first byte on the
       wire.
   * - 0x0C
     - DST_MAC_HIGH
     - RW
     - 0
     - [15:0] destination MAC bits [47:32].
   * - 0x10
     - SRC_MAC_LOW
     - RW
     - 0
     - Source MAC bits [31:0].
   * - 0x14
     - SRC_MAC_HIGH
     - RW
     - 0
     - [15:0] source MAC bits [47:32].
   * - 0x18
     - STATUS
     - RO
     - 0
     - [8:0] records in the stream queue behind its head. [20:16] entries in the release set.
       [24] link up: the port's in-band status says up and its receive
       clock is present. [25] run. [26] armed.
   * - 0x1C
     - WHEEL_ENTRIES
     - RO
     - 0
     - [8:0] releases waiting outside the release set, in the wheel, the
       overflow list or behind a full set.
   * - 0x20
     - FRAMES_SENT
     - RO, write clears
     - 0
     - Frames handed to the MAC.
   * - 0x24
     - FRAMES_DISCARDED
     - RO, write clears
     - 0
     - Frames discarded at their send times, and hand-overs with discard set.
   * - 0x28
     - RELEASE_HIGH_WATER
     - RO, write clears
     - 0
     - [4:0] highest release-set occupancy since the last clear.
   * - 0x2C
     - WHEEL_OVERFLOW
     - RO, write clears
     - 0
     - Releases handed over with a due time 256 buckets (16,384 ticks, about
       131 us) or more beyond the next bucket to move, which go to the
       overflow list.

A write to any register is answered with rdata 0. A write to a read-only
status register is ignored.
