Transmit common registers
=========================

The transmit common unit sits in the clk_tx domain at register unit 0x0C. It
holds the 48-bit timestamp counter, starts and stops the replay, and carries
the two MDIO masters, one for the PHYs on each side of the board.

Timestamp and replay start
--------------------------

The timestamp counts clk_tx cycles (8 ns) from the end of the domain's reset
and is the time base of every port, of the transmit reports and, through its
Gray-coded copies, of the receive side.

The host writes a start time and then sets ``arm``. From then on ``armed`` is
high and the ports hold their stream queues and releases. Two cycles after
the first cycle in which the timestamp has reached the start time, ``armed``
falls and ``run`` rises, and each port counts its first gap from that cycle. A start time that
has already passed starts the replay at once. Writing ``stop`` clears both, and
the ports then discard each frame at its send time until the next start.

A stop leaves the flow tables and the tuple tables as they are. Before a
session that reuses a flow index and generation of an earlier session, the
host resets clk_gate (SOFT_RESET bit 2), which frees every flow entry, and
writes CLEAR bit 1 on each rx unit.

Reading TIMESTAMP_LOW returns the low 32 bits and latches the high 16 bits
into TIMESTAMP_HIGH, so the pair read in that order gives one consistent value.

MDIO
----

Each master runs clause 22 frames with a 32-bit preamble. MDC is a registered
output with 26 cycles high and 26 low, which gives 2.40 MHz (416 ns). The
master changes MDIO together with the falling edge of MDC, so the PHY sees
208 ns of setup and hold. Read data is sampled at the MDC rise through a
two-stage synchronizer, which leaves the PHY about 390 ns after the previous
rise to drive it. Writing a command starts a frame. The status
register shows ``busy`` until the frame and one idle bit time have passed, and
then holds the read data. A command written while the master is busy is
dropped, so software waits for ``busy`` to clear first. A frame takes 65 bit
times, about 27 us.

Register map
------------

Offsets are byte offsets within the unit. Every register is 32 bits wide and
unused bits read as 0. An access to any other offset is answered with rdata 0
and error 1. A write is answered with rdata 0.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 8 52

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - CONTROL
     - RW
     - 0
     - On a write, [0] arms with the start time below and [1] stops. Stop wins
       when both are set. On a read, [0] is armed and [1] is running.
   * - 0x04
     - START_LOW
     - RW
     - 0
     - Start time bits [31:0].
   * - 0x08
     - START_HIGH
     - RW
     - 0
     - [15:0] start time bits [47:32].
   * - 0x0C
     - TIMESTAMP_LOW
     - RO
     - 0
     - Timestamp bits [31:0]. The read latches bits [47:32] for
       TIMESTAMP_HIGH.
   * - 0x10
     - TIMESTAMP_HIGH
     - RO
     - 0
     - [15:0] timestamp bits [47:32] as latched by the last TIMESTAMP_LOW read.
   * - 0x14
     - PHY_RESET
     - RW
     - 0
     - [3:0] a set bit holds the reset of PHY 0 to 3.
   * - 0x20
     - MDIO_LEFT_COMMAND
     - WO
     - 0
     - Starts a frame to PHY 0 or 1. [15:0] write data, [20:16] register,
       [25:21] PHY address, [26] read. Reads as 0.
   * - 0x24
     - MDIO_LEFT_STATUS
     - RO
     - 0
     - [15:0] data of the last read, [16] busy.
   * - 0x28
     - MDIO_RIGHT_COMMAND
     - WO
     - 0
     - As 0x20, for PHY 2 or 3.
   * - 0x2C
     - MDIO_RIGHT_STATUS
     - RO
     - 0
     - As 0x24, for the right side.
