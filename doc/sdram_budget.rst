SDRAM interface budget
======================

The memory is two x16 512-Mbit SDR SDRAMs side by side on a 32-bit bus, 4
banks of 8192 rows and 1024 columns, 128 MB in all. The controller runs in
clk_mem at 133.33 MHz (7.5 ns) with CAS latency 3 and a burst length of 8.
Every transfer moves one 256-byte line, 64 words, as eight READ or WRITE
commands to one row, and the last of them carries auto precharge, so no row is
left open between transfers. We chose fixed bursts over a full-page burst
because eight commands per line make the end of the line and its precharge
exact without a BURST TERMINATE, and the command slots in between leave room
for the ACTIVE of the next line.

The word address is split as row (13 bits), column bits [9:6] (4 bits), bank
(2 bits) and column bits [5:0], so the bank is given by the two lowest bits of
the line number. Consecutive lines of a ring rotate over the four banks, and
the ACTIVE of the next line is issued while the current line is still
bursting. Only when two lines in a row fall into the same bank does the next
ACTIVE wait for the auto precharge of the first.

Pins and clocks
---------------

Command, address, DQM and DQ output data leave through ODDRX1F cells on clk_mem
with the same value on both edges, so they are output registers in the I/O
cells. The output enables of DQ come from fabric registers, one per bit, and
rise one cycle before the first write word, because the enable path is slower
than the I/O register. Read data is captured by IDDRX1F on clk_mem, using the
rising-edge sample.

sdram_clk is forwarded through an ODDRX1F with 1 on the rising and 0 on the
falling edge, clocked by clk_mem_out. **clk_mem_out must be clk_mem delayed by
117 degrees (2.44 ns)**, from the same PLL. The derivation follows.

Assumed figures
---------------

Every figure in this table is assumed. The SDRAM figures are those of a -7
speed class part at CL3 and must be checked against the datasheet of the part
that is fitted. The FPGA figures must be replaced by the I/O timing that the
place and route reports for the pins in banks 3 and 4.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - tAC, access time from clock at CL3
     - 5.4 ns max
     - SDRAM, assumed
   * - tOH, output hold from clock
     - 2.7 ns min
     - SDRAM, assumed
   * - tIS, input setup
     - 1.5 ns
     - SDRAM, assumed
   * - tIH, input hold
     - 0.8 ns
     - SDRAM, assumed
   * - tHZ, output to high impedance
     - 5.4 ns max
     - SDRAM, assumed
   * - tRCD, tRP
     - 15 ns (2 cycles)
     - SDRAM, assumed
   * - tRAS
     - 42 ns min (6 cycles)
     - SDRAM, assumed
   * - tRC
     - 60 ns (8 cycles)
     - SDRAM, assumed
   * - tRRD
     - 14 ns (2 cycles)
     - SDRAM, assumed
   * - tWR
     - 14 ns (2 cycles)
     - SDRAM, assumed
   * - tRFC
     - 70 ns (10 cycles)
     - SDRAM, assumed
   * - tMRD
     - 2 cycles
     - SDRAM, assumed
   * - Refresh
     - 8192 rows in 64 ms, one AUTO REFRESH per 7.8125 us
     - SDRAM, assumed
   * - Clock to pin of an ODDRX1F output, LVCMOS33, 8 mA, fast slew
     - 2.5 ns to 4.5 ns
     - FPGA, assumed
   * - Skew between SDRAM outputs, clock included
     - ±0.5 ns
     - FPGA, assumed
   * - IDDRX1F setup and hold at the pin against the clk_mem edge
     - 0.5 ns, 0.5 ns
     - FPGA, assumed
   * - Board trace, each way
     - 0.5 ns to 1.0 ns
     - board, assumed
   * - Clock and signal trace mismatch
     - ±0.2 ns
     - board, assumed

Command, address and write data
-------------------------------

Command, address and write data leave on the clk_mem edge, and sdram_clk
leaves on the clk_mem_out edge a phase φ later through the same kind of I/O
register and a matched trace. Their absolute delays cancel and only the skew
(0.5 ns) and the trace mismatch (0.2 ns) remain, 0.7 ns in all. The SDRAM
samples a signal launched at 0 on its clock edge at φ, and the next value is
launched at 7.5 ns.

* Setup needs φ - 0.7 ≥ tIS = 1.5, so φ ≥ 2.2 ns.
* Hold needs 7.5 - φ - 0.7 ≥ tIH = 0.8, so φ ≤ 6.0 ns.

Read capture
------------

A READ launched at 0 reaches the SDRAM with its clock at φ + tCO + trace. The
word of that READ is driven from tAC after the second SDRAM clock edge that
follows and is held until tOH after the third, and it reaches the FPGA pins
after another trace delay. Taking the late figures for the start of the window
and the early ones for its end:

* start ≤ 2 × 7.5 + φ + 4.5 + 1.0 + 5.4 + 1.0 = φ + 26.9 ns
* end ≥ 3 × 7.5 + φ + 2.5 + 0.5 + 2.7 + 0.5 = φ + 28.7 ns

The window is 1.8 ns wide. The IDDRX1F samples it on the clk_mem edge at
30 ns, four cycles after the launch.

* Setup needs 30 - 0.5 ≥ φ + 26.9, so φ ≤ 2.6 ns.
* Hold needs φ + 28.7 ≥ 30 + 0.5, so φ ≥ 1.8 ns.

Phase of clk_mem_out
--------------------

Both paths together leave φ between 2.2 ns and 2.6 ns. We take 2.4375 ns
(117 degrees), 13 steps of 0.1875 ns, which the PLL reaches with its VCO at
666.7 MHz.

.. list-table::
   :header-rows: 1

   * - Path
     - Margin at φ = 2.4375 ns
   * - Command and write data setup at the SDRAM
     - 0.24 ns
   * - Command and write data hold at the SDRAM
     - 3.56 ns
   * - Read data setup at the FPGA
     - 0.16 ns
   * - Read data hold at the FPGA
     - 0.64 ns

The margins are thin because the assumed clock-to-pin spread of 2 ns enters
the read path twice, once on the way out and once on the way back. If the
routed I/O timing shows a wider spread, the read data can instead be captured
by a fabric register on a separate clock phase chosen for the read window, at
the price of a crossing back into clk_mem.

The read data reaches the clients in the thirteenth cycle after the READ
leaves the command register. The controller counts seven cycles to the pins
(five pipeline stages, the output stage and the I/O register), then four
cycles to the capture edge, one in the IDDRX1F and one fabric register. The
count is the READ_LATENCY parameter of tgen_mem_system and must be changed
with the phase. Write data is pulled from the client five cycles before the
output stage (WRITE_LEAD), as many as the command pipeline has stages, so a
word meets its WRITE at the output stage. The arbiter registers the pull on
its way to the clients, and the block RAM output, a register beside the RAM,
the stager's output register and the arbiter's merged word take one cycle
each. The pipeline stages all sit ahead of the output stage, so the pin timing
above does not depend on them.

Bus turnaround
--------------

After the last READ of a line the SDRAM drives the bus until tHZ after the
tenth SDRAM clock edge that follows. Seen from the FPGA that is about 18 cycles
after the READ left the command register, and the DQ enables rise 5 cycles after
a WRITE leaves it. The first WRITE after a READ therefore waits 13 cycles
instead of 8. A READ may follow the last WRITE of a line directly.

Command timing
--------------

All figures are in clk_mem cycles from the cycle in which the command leaves
the command register.

.. list-table::
   :header-rows: 1

   * - Rule
     - Cycles
   * - ACTIVE to first READ or WRITE (tRCD)
     - 2
   * - READ or WRITE to the next one
     - 8
   * - Last READ of a line to the next ACTIVE of its bank (burst and tRP)
     - 10
   * - Last WRITE of a line to the next ACTIVE of its bank (burst, tWR and tRP)
     - 11
   * - ACTIVE to ACTIVE of another bank (tRRD)
     - 2
   * - Last READ of a line to the first WRITE of the next line
     - 13
   * - AUTO REFRESH to ACTIVE or AUTO REFRESH (tRFC)
     - 10
   * - LOAD MODE REGISTER to ACTIVE (tMRD)
     - 2
   * - AUTO REFRESH interval
     - 1000 (7.5 us)

tRAS and tRC need no counter of their own, because a line keeps its row open
for 58 cycles before auto precharge.

The power-up sequence holds CKE high with NOP for 100 us (13,334 cycles, the
SDRAM_INIT_CYCLES parameter, which simulation shortens), then issues PRECHARGE
ALL, two AUTO REFRESH commands and LOAD MODE REGISTER with 0x033 (burst length
8, sequential, CL3, burst writes). DQM stays high until the mode register is
set. A refresh falls due every 1000 cycles and is issued once every bank has
precharged. The controller first finishes the line in progress and a next
line whose ACTIVE has already gone out, and then waits out their write
recovery and precharge, so a refresh comes up to about 135 cycles after it
falls due (117 to 130 cycles were seen under fill and replay traffic). The
lateness does not accumulate, so the average interval stays 7.5 us, below
7.8125 us.

Bandwidth
---------

The peak rate is 133.33 MHz × 4 bytes, 533 MB/s. A line takes 64 data cycles.
The overhead per line depends on the line before it.

.. list-table::
   :header-rows: 1

   * - Previous line
     - Extra cycles
   * - Another bank, same direction, or a WRITE before a READ
     - 0
   * - Same bank, READ
     - 4
   * - Same bank, WRITE
     - 5
   * - Any bank, READ before a WRITE
     - 5 (the same-bank wait is hidden within it)

A refresh costs 15 cycles every 1000, 1.5%, because the bank in use must
finish its precharge before the AUTO REFRESH and the next line must wait tRFC
and tRCD. In the worst case every line loses 5 cycles, so the efficiency is
64/69 × 0.985 = 91.4% and the SDRAM carries 487 MB/s. With random banks and an
even mix of reads and writes a line loses about 2 cycles, for about 95% or
509 MB/s.

A client has one line outstanding at a time and asks for the next line only
when the previous one is done. The request then passes the registered arbiter
and waits for its ACTIVE, and a reading client also waits for the read
latency, so a client alone leaves idle cycles between its lines. In the unit
testbench a capture or fill writer alone left 14 to 16 idle cycles, about 81%
of the peak, and a replay reader or drain engine alone 27 or 28, about 70%.
With more than one client busy the other clients' lines fill those cycles.

Load at 512-byte frames
~~~~~~~~~~~~~~~~~~~~~~~

At 512 bytes a port carries 234,962 frames a second. Replay reads, capture
writes, fill writes and drain reads each move 234,962 × 64 bytes per port, or
60.2 MB/s on four ports, 240.6 MB/s in all. That is 940,000 lines a second
and, at 69 cycles a line, 48.7% of the worst-case capacity. A drain block
that starts inside a line reads 5 lines for 16 records, which can add a
quarter to the drain reads (75.2 MB/s instead of 60.2 MB/s) and brings the
load to 255.6 MB/s, 52% of the worst case. The block headers of fill and drain
do not touch the SDRAM.

Burst case
~~~~~~~~~~

A burst of 64 back-to-back 64-byte segments on all four ports arrives at 1.49
million frames a second per port and lasts 43 us. Its capture records need
4 × 1.49 M × 64 bytes = 381 MB/s. Capture writes have the first priority and
the SDRAM carries 487 MB/s in the worst case, so the capture rings keep up and
106 MB/s is left for the other clients during the burst. The 64 records that
each port sends in the burst were read ahead into the pending store, and
refilling them (16 KB) together with the drain backlog of the burst (16 KB)
takes the spare 246 MB/s about 130 us after the burst.

Arbitration
-----------

Clients are served a line at a time in four fixed classes, and in turn within
each class:

1. capture ring writers, because the capture FIFO ahead of them holds only 64
   records per port
2. replay readers that hold fewer than 4 records on chip
3. fill and drain engines
4. the other replay reads, which top up a reader's 32-record buffer

No client starves. The first class is bounded by the line rate of four ports,
381 MB/s at most, below the 487 MB/s that the SDRAM carries in the worst case,
so the classes below it always get at least 106 MB/s. The second class is
bounded by the transmit rate, and a reader is in it only while it is nearly
empty. The fourth class may wait behind fill and drain, but a reader in it
still holds 4 records or more, and it moves up to the second class before it
runs dry.

A client names its line by the offset in its ring, and the arbiter adds the
ring base in a register stage of its own between the grant and the controller.
The bases sit in a small LUT RAM of the register unit, so no client keeps an
adder or a copy of its base.

Block CRCs
----------

Each fill block and each capture block carries a CRC-32 of its records. One
CRC unit serves both fill engines and both drain engines. The controller's
burst sequencer gives every word, read or written, a cycle of its own. A read
word reaches the clients READ_LATENCY cycles after that cycle and the CRC unit
a cycle later, and a fill word is held back in a shift register until it lies
the same READ_LATENCY + 1 cycles behind its own. The merged stream then
carries at most one word per cycle, and a simulation check in tgen_mem_system
reports a cycle in which both would arrive. A word counts when its record is
in the line's record mask, so the DQM-masked records of a partial line are
skipped.

The unit keeps a state register per engine and a step register, which holds
the state of the word in the step already XORed with that word's data. A word
that follows one of its own engine takes the step's result as its state, and
any other word takes its engine's state register, in both cases XORed with
its own data on the way into the step register. Neither an engine select nor
a data XOR therefore sits inside the one-cycle loop, which is three LUTs
deep. Counted from the controller's pull of a fill block's last word, that
word reaches the CRC unit READ_LATENCY + 1 cycles later and the engine's state
register holds the final CRC from READ_LATENCY + 4 cycles on, 17 with
READ_LATENCY at 13. The stager reports idle four cycles after the pull, and
the fill engine waits READ_LATENCY + 2 cycles more before it compares the CRC
with the block header, two more than it needs. A drain block is handed to the
sender only after the loader's settle time of four cycles, and its CRC is
final four cycles after the last word leaves the controller.

Ring sizes are powers of two from 512 bytes to 16 MB, so every ring position
wraps by masking with size - 1, fits in 18 bits, and ring occupancy is the
masked difference of two pointers. A capture ring's difference is formed once,
in its writer, and the drain engine reads it from there. 16 MB per ring is
the requirement's second of buffering per direction, 4 x 16 MB = 64 MB for
each of replay and capture.
