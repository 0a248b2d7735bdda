Pin and bank plan
=================

The board is already in the field, so the sides, banks, bank voltages and
clock pins are fixed by it, and we only choose balls inside each bank. The
four PHYs sit two to a side at 2.5 V, the SDRAM sits on the bottom and lower
right at 3.3 V, and the USB FIFO bridge sits on top at 3.3 V. The table of
record is ``constraints/pins.csv``, with one row per top-level port bit, and
``flow/pinplan.py`` checks it against the Trellis package database for the
LFE5U-85F in CABGA554 and writes ``constraints/tgen.lpf`` from it. The LPF is
never edited by hand.

Banks
-----

.. list-table::
   :header-rows: 1

   * - Bank
     - Side
     - VCCIO
     - Balls
     - Used
     - Contents
   * - 0
     - top, left half
     - 3.3 V
     - 32
     - 18
     - clk25, usb_clk, eight bridge control pins, eight LEDs
   * - 1
     - top, right half
     - 3.3 V
     - 40
     - 36
     - bridge data (32) and byte enables (4)
   * - 2
     - right, upper
     - 2.5 V
     - 32
     - 29
     - PHY 2 and 3, right-side MDC, MDIO and interrupt
   * - 3
     - right, lower
     - 3.3 V
     - 48
     - 43
     - SDRAM data (32), DQM (4), CLK, CS_N, RAS_N, CAS_N, WE_N, BA (2)
   * - 4
     - bottom
     - 3.3 V
     - 14
     - 14
     - SDRAM address (13) and CKE
   * - 6
     - left, lower
     - not used
     - 48
     - 0
     -
   * - 7
     - left, upper
     - 2.5 V
     - 32
     - 29
     - PHY 0 and 1, left-side MDC, MDIO and interrupt
   * - 8
     - bottom, configuration
     - 3.3 V
     - 13
     - 5
     - configuration flash
   * - Total
     -
     -
     - 259
     - 174
     -

Every bank carries exactly one VCCIO. Banks 2 and 7 use LVCMOS25 and every
other used bank uses LVCMOS33. Bank 6 receives no signal, so its supply is
left to the board.

What the board fixes and what we assume
---------------------------------------

The ``source`` column of the pin table marks each row ``board`` or
``assumed``. The board fixes the following:

* the side and bank of every interface, and every bank voltage above,
* RXC of each PHY on the true PCLK input of its bank (port 0 on PCLKT7_0 at
  N6, port 1 on PCLKT7_1 at K4, port 2 on PCLKT2_0 at N21, port 3 on
  PCLKT2_1 at K23),
* usb_clk on PCLKT0_0 (A12),
* the flash on the configuration pins of bank 8 (D0/MOSI at AE2, D1/MISO at
  AD2, D2 at AF2, D3 at AE1, SN/CSN at AB2). The flash clock has no ball of
  its own and is driven through USRMCLK.

Every other ball is our assumption about the board. This includes clk25,
because the 25 MHz oscillator is itself an assumption. We placed it on
ULC_GPLL1T_IN (A2) so that it can feed a PLL directly. When the board's
schematic is available, the assumed rows are the only ones that can change,
and the check below must pass again after each change.

Ball layout
-----------

RGMII receive capture is the tightest I/O timing on the board, so each port's
RX_CTL and RXD sit in the two I/O rows next to its RXC, inside the same DQS
group (LDQ41 on the left, RDQ41 on the right). Both PCLK inputs of a bank
are in the same row, so only one port's transmit group fits beside them. The
odd port's transmit group takes the remaining balls of that DQS group and the
even port's transmit group sits in the upper group (LDQ17, RDQ17). This is
harmless because TXC and TXD leave through ODDRX1F cells of the same bank and
are related only to each other, never to RXC.

.. list-table::
   :header-rows: 1

   * - Signal
     - Port 0
     - Port 1
     - Port 2
     - Port 3
   * - RXC
     - N6
     - K4
     - N21
     - K23
   * - RX_CTL
     - N5
     - L4
     - N22
     - L23
   * - RXD0..RXD3
     - M6, M4, H4, L5
     - K5, J4, J6, K6
     - M21, M23, H23, L22
     - K22, J23, J21, K21
   * - TXC
     - F2
     - F5
     - F25
     - F22
   * - TX_CTL
     - F1
     - F4
     - F26
     - F23
   * - TXD0..TXD3
     - D2, E1, E3, D1
     - H5, H6, E4, F3
     - D25, E26, E24, D26
     - H22, H21, E23, F24
   * - PHY reset
     - B3
     - C4
     - B24
     - C23

MDC, MDIO and the shared interrupt of the left side are placed on D4, D3 and
B1, and those of the right side on D23, D24 and B26. RX_CTL of each port sits
on the complementary PCLKC ball of its own clock pair, which is an ordinary
input once the true side is used single-ended. TXD0 of port 1 (H5) and TXD0
of port 3 (H22) sit on VREF balls, which is allowed
because no LVCMOS standard needs a reference. The GPLL inputs of banks 2 and
7 (C25, C2) are kept free.

The SDRAM is two x16 parts side by side. The lower part (DQ0 to DQ15) takes
the RDQ53 group of bank 3 (H24 to M24), the upper part (DQ16 to DQ31) takes
RDQ77 (P23 to W21), and the bottom group RDQ89 holds DQM0 to DQM3 (T24, U24,
R24, P24), CLK (P25), CS_N (P26), RAS_N (T25), CAS_N (R26), WE_N (V26), BA0
(U25) and BA1 (U26). Bank 4 holds A0 to A12 and CKE, in column order from
AA22 to AA26. The command group was kept in the corner of bank 3 that is
nearest to bank 4, so every shared signal runs to the same corner of the
device.

The bridge control pins sit in bank 0 next to usb_clk (A13, E11, D11, C11,
B11, A10, A11, C10 for RXF_N, TXE_N, RD_N, WR_N, OE_N, SIWU_N, RST_N and
WAKEUP_N), and data and byte enables run across bank 1 from E13 to D22. The
LEDs take B4, A4, D5, C5, E6, D6, C6 and B6 at the left end of bank 0.

I/O settings
------------

.. list-table::
   :header-rows: 1

   * - Pins
     - IO_TYPE
     - Drive
     - Slew
     - Pull
   * - RGMII TXC, TX_CTL, TXD
     - LVCMOS25
     - default
     - FAST
     - NONE
   * - RGMII RXC, RX_CTL, RXD
     - LVCMOS25
     -
     -
     - NONE
   * - MDC, PHY reset
     - LVCMOS25
     - default
     - SLOW
     - NONE
   * - MDIO, PHY interrupt
     - LVCMOS25
     - default
     - SLOW
     - UP
   * - SDRAM, all pins
     - LVCMOS33
     - 8 mA
     - FAST
     - NONE
   * - bridge data, byte enables, RD_N, WR_N, OE_N
     - LVCMOS33
     - 8 mA
     - FAST
     - NONE
   * - bridge RXF_N, TXE_N
     - LVCMOS33
     -
     -
     - UP
   * - bridge WAKEUP_N
     - LVCMOS33
     - 4 mA
     - SLOW
     - UP
   * - bridge SIWU_N, RST_N
     - LVCMOS33
     - 4 mA
     - SLOW
     - NONE
   * - flash
     - LVCMOS33
     - 8 mA
     - SLOW
     - UP (NONE on MOSI)
   * - clk25, usb_clk
     - LVCMOS33
     -
     -
     - NONE
   * - LEDs
     - LVCMOS33
     - 8 mA
     - SLOW
     - NONE

The Trellis bitstream database can set DRIVE only on 3.3 V pins, so the
2.5 V outputs keep the device default and their drive column is empty. The
pull-ups on the PHY interrupt and MDIO only back up the board's own
resistors, and the pull-ups on RXF_N and TXE_N keep the bridge idle while it
is unpowered.

The bottom edge
---------------

The requirements place the memory on the bottom at 3.3 V. The 32-bit SDRAM
needs 57 pins: 32 DQ, 4 DQM, CLK, 13 address, 2 bank, CKE, CS_N, RAS_N,
CAS_N and WE_N. The bottom edge of the CABGA554 holds only bank 4 with 14
balls and the configuration bank 8 with 13, 27 in all, and 5 of bank 8 are
taken by the flash. Even with every bottom ball used, 57 - 27 = 30 memory
pins would have to go elsewhere. We keep the requirement's placement of the
memory as the board's and read it as bank 4 plus the lower right bank 3,
which is the nearest 3.3 V bank. The 20 shared address, bank and command
signals exceed bank 4's 14 balls by 6, so CS_N, RAS_N, CAS_N, WE_N and both
bank bits move to bank 3, which then uses 32 + 4 + 1 + 6 = 43 of its 48
balls.

The pin count is 174, against the requirement's figure of about 170 of 259.

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
   * - RGMII, four ports of 12
     - 48
   * - MDC, MDIO, interrupt per side, reset per PHY
     - 10
   * - SDRAM
     - 57
   * - USB FIFO bridge (clock, 32 data, 4 byte enables, 8 control)
     - 45
   * - clk25
     - 1
   * - LEDs
     - 8
   * - configuration flash
     - 5
   * - Total
     - 174

Checking the table
------------------

``python3 flow/pinplan.py --check`` reads the table and the package database
and exits non-zero with one line per violation. It checks that every ball
exists in CABGA554 and is used once, that the bank column agrees with the
database, that each bank has one VCCIO and that it is the board's, that
IO_TYPE matches VCCIO, that every port bit of tgen_top appears exactly once
with its direction, that each interface is in its banks with 14 shared SDRAM
signals in bank 4, that the clock and flash pins are on their named
functions, that drive, pull and slew values are legal, and that there are
174 rows. Without ``--check`` it writes the LPF after a clean check and
writes nothing otherwise. A missing table or database is an error.

``tests/test_pinplan.py`` runs the check on the committed table, confirms
that the committed LPF matches a fresh one, and runs it on eight broken
copies (a ball used twice, an LVCMOS33 pin in a 2.5 V bank, an IO_TYPE
against its VCCIO, RXC off its PCLK pin, a missing bit, a wrong bank column,
a ball outside the package, and a PHY pin on the wrong side), each of which
must fail with its own message.

We also read the LPF with nextpnr-ecp5 (LFE5U-85F, CABGA554, speed grade 8)
on a stand-in top level with the same 174 ports. Every pin was placed on its
ball, banks 2 and 7 came out at 2.5 V and the other five at 3.3 V, nextpnr
printed no warning, and ecppack packed the result. A second stand-in put an
ODDRX1F on every output, an IDDRX1F on every input other than the clocks, and
a DELAYG ahead of each RGMII receive input, with each port's cells clocked by
its own RXC. All 96 I/O cells were placed in the I/O logic of their balls,
also on the bottom edge, and the result packed. The check holds its own
copy of the tgen_top port list. With ``--netlist`` and the yosys JSON of the
synthesized top level (for example ``build/synth/tgen_top.json``) it also
compares every port's name, direction and width with that list, and fails on
a port that is missing, different or without pins. The tests run this
comparison on a matching and on a broken netlist. It has not yet been run on
the real top level, which did not exist when the table was written.
