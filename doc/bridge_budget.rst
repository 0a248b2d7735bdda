Bridge timing budget
====================

The USB FIFO bridge is a 32-bit synchronous FIFO in 245 style. The bridge
chip drives usb_clk at 100 MHz, and both sides launch and sample on its
rising edge. Inside the FPGA, usb_clk passes through PLL_HOST with feedback
from the clock tree, so the internal clk_host edge sits on the usb_clk pin
edge. Every bridge pin goes through a flop in clk_host, and ``tgen_host_pins``
holds the protocol. The register map and packet handling are described in
the host bridge and local registers document.

Protocol
--------

A word moves from the bridge on every rising edge where RD_N and RXF_N were
both low, and to the bridge on every edge where WR_N and TXE_N were both low.
The FPGA decides from registered copies of RXF_N and TXE_N, so it learns one
cycle late whether a word moved. On a read this does no harm, because the
FPGA takes a word only when its copy of RXF_N shows that the word moved. On a
write, the FPGA keeps the last words in a four-word ring and sends a refused
word again once TXE_N is low. We assume that TXE_N, once high, stays high for
at least two cycles. A shorter pulse could let the bridge take a word after
refusing the one before it, and the FPGA flags that case in bit 3 of
BRIDGE_ERRORS.

The bus is shared, so the FPGA alternates between read bursts and write
bursts. A read burst lasts until RXF_N is high or 512 words have moved, and
it ends only if words are waiting to be written. A write burst ends in the
same way when RXF_N is low. The following example, taken from a simulation
of ``tgen_host_pins``, shows two words read and one written. Each row gives
the pins just before rising edge n.

====  ====  ====  ====  =======  =====  ==========================================
Edge  OE_N  RD_N  WR_N  FPGA OE  RXF_N  Event
====  ====  ====  ====  =======  =====  ==========================================
0     1     1     1     0        0      FPGA samples RXF_N low
2     0     1     1     0        0      bridge sees OE_N low and drives the bus
3     0     0     1     0        0      first word moves
4     0     0     1     0        0      second word moves, RXF_N rises after it
5     0     0     1     0        1      no transfer, FPGA samples RXF_N high
7     0     1     1     0        1      RD_N high
8     1     1     1     0        1      bridge sees OE_N high and releases the bus
10    1     1     1     1        1      FPGA drives the bus
12    1     1     0     1        1      word moves to the bridge
====  ====  ====  ====  =======  =====  ==========================================

The FPGA drives the bus two edges after the bridge has seen OE_N high, and
the bridge sees OE_N low three edges after the FPGA has released the bus.
The output-enable paths therefore have a spare cycle and can be given two
cycles in the timing constraints.

Budget at 100 MHz
-----------------

The clock comes from the bridge. A trace delay common to usb_clk and a signal
cancels on the input path and counts twice on the output path. Inside the
FPGA, the usb_clk pad reaches PLL_HOST through general routing, and this
delay d is not compensated: PLL_HOST aligns CLKOP at the end of its own
feedback route with usb_clk at its input, so without a phase shift clk_host
reaches the bridge flops d - feedback + buffer after the pin edge, about
2.4 to 2.7 ns in the routed design. Against the bridge's minimum output delay
of 1.0 ns that leaves no input hold. clk_host is therefore taken from CLKOS,
2.292 ns (11 fine steps of 0.208 ns) ahead of CLKOP, which centres the input
window.

The check ``make bridge-timing SEED=n`` takes every FPGA figure from the
routed delays of the run (the SDF that ``make crossings`` writes) and the
phase from the PLL_HOST parameters, and fails if any side below is negative.
nextpnr gives the input and output buffers no delay and the global clock
tree none either. The input buffers of usb_clk and of the data are alike and
cancel. The output buffer and the clock tree are assumed figures, and a
clock tree slower than assumed takes its delay off the input hold.

===================================================  ==============  ==========
Item                                                 ns              Source
===================================================  ==============  ==========
Clock period                                         10.0
Bridge clock to output                               1.0 to 7.0      assumed
Bridge input setup and hold                          1.0 each        assumed
Board trace, each signal and usb_clk                 0.5             assumed
PLL_HOST phase error                                 0.3             assumed
Output buffer, LVCMOS33                              1.0 to 2.5      assumed
Global clock tree from the clk_host buffer           0               assumed
usb_clk pad to PLL_HOST CLKI, d                      2.935 to 3.127  routed
PLL_HOST feedback route, CLKOP to CLKFB              0.586 to 0.696  routed
PLL output to the clk_host buffer                    0.150           routed
clk_host at the bridge flops after the pin edge      0.097 to 0.399  derived
Input pin to flop, 34 flops                          0.628 to 1.741  routed
Flop setup and hold (the larger of nextpnr's two)    0.231           routed
Clock to pin, 35 outputs, with the output buffer     1.923 to 6.181  routed and assumed
Clock to pin, 32 data enables, with the buffer       up to 8.912     routed and assumed
===================================================  ==============  ==========

The routed figures are from run 10 seed 1 in the place and route
records. The other seeds of run 10 differ only in the fabric routes of the
data pins, and every side stays positive on them.

==========================  ============================================  ========
Side                        Arithmetic                                    Slack ns
==========================  ============================================  ========
Input setup                 10.0 + 0.097 - 0.3 - 7.0 - 1.741 - 0.231      +0.825
Input hold                  1.0 + 0.628 - 0.399 - 0.3 - 0.231             +0.698
Output setup at the bridge  10.0 - 0.5 - 0.5 - 1.0 - 0.3 - 0.399 - 6.181  +1.120
Data enable in two cycles   20.0 - 0.5 - 0.5 - 1.0 - 0.3 - 0.399 - 8.912  +8.389
Output hold at the bridge   0.097 + 1.923 + 0.5 + 0.5 - 0.3 - 1.0         +1.720
==========================  ============================================  ========

The data enable of usb_data goes through an inverting LUT to the tristate
control of each pin and takes up to 6.4 ns in the fabric, more than a cycle
allows beside the output buffer. It has two cycles, because the bridge
drives neither in the cycle before the enable changes nor in the two cycles
from the change on, as the protocol table above shows. The unit testbench of
the bridge checks that on every cycle (tb/unit/host).

Status interval
---------------

The periodic status timer restarts when a status header enters the transmit
path and falls due 8,500 cycles (85 us) later. The interval between two
status packets at the pins is therefore 85 us plus the longest time from a
status packet falling due to its last word leaving the pins. We take the
worst case with TXE_N low and the host sending at the same time.

A write burst ends only after 512 words, when the skid ring is empty, or
when TXE_N is high. The words ahead of the status packet fit in one write
burst, and the transmitter leaves the ring empty at most once on the way, in
the idle cycle between the last drain packet and the status header. At most
two read bursts can therefore go ahead of the status packet: one that is
running when it falls due, or that starts when the write burst in progress
reaches 512 words, and one that starts at the idle cycle. A read burst holds
the bus for 512 reads and seven cycles of turnaround (write stop, idle,
OE_N, read stop, release, idle and drive).

==========================================================  ======
Step                                                        Cycles
==========================================================  ======
Drain packet in progress, header and 256 words              257
Words already in the output register and the skid ring      5
Idle cycle in the transmitter before the status header      1
Status packet                                               3
First read burst with turnaround                            519
Second read burst with turnaround                           519
Output flops and the bridge sampling edge                   2
Total                                                       1,306
==========================================================  ======

The wait is at most 13.06 us, so status packets leave the pins at most
98.1 us apart while TXE_N is low. A period of 100 us would give up to
113.1 us. Without host traffic the two read bursts drop out and the wait is
at most 2.7 us.

Configuration flash
-------------------

The flash clock reaches its pin through USRMCLK. MOSI changes with the
falling SCK edge at the flop, and MISO is taken from its input flop just
before the SCK pin falls at the end of the bit. The flash therefore has a
full SCK period from its own falling edge to the sample.

===================================================  ========  ==========
Item                                                 ns        Source
===================================================  ========  ==========
SCK period at divider 0 (50 MHz)                     20.0
USRMCLK path to the clock pin                        5.0       assumed
Flash clock to output                                8.0       assumed
FPGA input, pin to flop including setup              2.5       estimate
===================================================  ========  ==========

At divider 0 the MISO path needs 5.0 + 8.0 + 2.5 = 15.5 ns of the 20 ns
period. The reset divider of 1 (25 MHz) doubles the period, and we use it
unless a faster clock is shown to work on the board.
