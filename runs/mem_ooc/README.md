# Memory system, out-of-context timing and area

tgen_mem_system was synthesized alone with `synth_ecp5 -nowidelut` and placed
and routed with
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 178 --seed N`
on seeds 1 and 2. The SDRAM I/O registers were replaced by fabric stand-ins for
these runs, as before. clk_mem runs at 133.33 MHz, and the unit target is
178 MHz, a third above it. The target is not met. The best design closes at
159.8 and 153.7 MHz.

## Cause and fix

The starting design closed at 141.6 and 127.6 MHz. Its worst paths ran from
the fill engine's port register through the selected ring pointer into the
stager's wrap compare, and from the drain engine's read data register through
its CRC tree. Ring sizes are now powers of two, so a pointer wraps by masking
and ring occupancy is the masked difference of two pointers, with no compare
and subtract. The fill engine registers the base, mask, read and committed
pointers of the block's port before the stager sees them.

The per-engine CRCs were moved onto the controller's write and read streams,
one unit on each, because only one client moves data on a stream at a time.
Written as the original word loop, one shared tree with the engine select came
out six to seven LUT levels deep. The unit now computes the data part a cycle
ahead of the state part, writes every output bit as the XOR of a constant row
of the step matrix, and keeps a state tree per engine. That last choice undid
most of the area saving (see below). The fill engine waits five cycles after
its stager is idle before it compares the CRC, and the drain engine hands a
block over only after its settle time.

The stager's line start is now decided a cycle ahead from a registered staged
count, and it waits a cycle after a line or a restart has moved the read side,
since the registered count is only safe while records arrive. The fill
engine's credit decision, the drain sender's last-word compare, the reader's
sequence end and the register unit's ring writes were registered as well. The
drain sender now registers the buffer RAM output before the output mux. The
register unit keeps its counters in LUT RAM and adds the events of one counter
per cycle, which takes 357 flops and about 200 LUTs out of it.

One intermediate version registered the stager's record-space flag in the fill
engine and let the two disagree at a record boundary. The unit testbench
caught it at once as shifted records in port 1's ring. The fill engine now
uses the stager's own flag and registers only the ring flag.

R7 is applied in the fill engine. A credit returns for every 256 bytes that
leave the fill buffer (header words when taken, records once their line is
written, the words of a dropped block when dropped), and no credit returns
while the block in progress waits for ring room. The count of such words now
has 12 bits, because it grows while the gate is closed.

## Results

| Step | LUT4 | CCU2C | TRELLIS_COMB | FF | EBR | Fmax seed 1 | Fmax seed 2 |
|---|---|---|---|---|---|---|---|
| Starting design | 6,670 | 1,719 | 10,982 | 7,579 | 12 | 141.64 | 127.58 |
| Power-of-two rings, stream CRCs, registered port selects | 6,288 | 1,448 | 9,970 | 7,265 | 12 | 129.28 | 127.29 |
| Balanced CRC rows, size readback without a carry | 6,543 | 1,419 | 10,155 | 7,332 | 12 | 137.61 | 150.24 |
| Line start registered in the stager | 6,585 | 1,419 | 10,197 | 7,398 | 12 | 148.28 | 144.40 |
| Counters in LUT RAM, credit, last-word and sequence-end registers | 6,221 | 1,262 | 9,739 | 7,078 | 12 | 154.61 | 144.84 |
| Drain RAM output register, fill room flags | 6,253 | 1,253 | 9,749 | 7,148 | 12 | 148.39 | 140.73 |
| Ring writes registered in the register unit | 6,306 | 1,262 | 9,824 | 7,203 | 12 | 149.63 | 144.43 |
| State tree per engine in the CRC units, header path apart from the record path (final) | 6,506 | 1,253 | 10,002 | 7,203 | 12 | 159.82 | 153.70 |

Fmax is in MHz. LUT4, CCU2C and FF are from Yosys, TRELLIS_COMB from nextpnr.
From the fifth row on, 32 TRELLIS_DPR16X4 (32 TRELLIS_RAMW) hold the counters.

Per module, synthesized alone (LUT4 / CCU2C / FF, one instance each):

| Module | Before | After | Main change |
|---|---|---|---|
| tgen_ring_stager | 157 / 110 / 309 | 137 / 76 / 245 | masked ring arithmetic |
| tgen_capture_ring_writer | 257 / 117 / 418 | 265 / 83 / 354 | stager |
| tgen_replay_reader | 363 / 109 / 543 | 330 / 95 / 536 | masked ring arithmetic |
| tgen_fill_engine | 624 / 145 / 578 | 445 / 116 / 582 | CRC moved out, stager |
| tgen_drain_engine | 654 / 162 / 680 | 459 / 128 / 663 | CRC moved out, masked ring arithmetic |
| tgen_stream_crc (two in the system) | none | 427 / 0 / 132 | new |
| tgen_mem_regs | 1,133 / 272 / 950 | 936 / 80 / 593 | counters in LUT RAM (plus 32 DPR16X4) |

Power-of-two rings took about 35 CCU2C and 60 flops out of every stager,
reader and drain engine. Moving the CRCs took about 180 LUT4 out of each fill
and drain engine, but the two stream units with a state tree per engine add
854 LUT4, so the CRC change saves no area as it stands. The starting design's
12 EBR are unchanged.

Report lines of the final design (seed 1, then the result of seed 2):

```
Info: 	              DP16KD:      12/    208     5%
Info: 	          TRELLIS_FF:    7203/  83640     8%
Info: 	        TRELLIS_COMB:   10002/  83640    11%
Info: 	        TRELLIS_RAMW:      32/  10455     0%
ERROR: Max frequency for clock 'clk': 159.82 MHz (FAIL at 178.00 MHz)
Info: 1.98 ns logic, 4.28 ns routing

ERROR: Max frequency for clock 'clk': 153.70 MHz (FAIL at 178.00 MHz)
Info: 1.80 ns logic, 4.71 ns routing
```

On seed 1 the worst path runs from the drain engine's load port through the
selected read pointer and the line take into its request mask. On seed 2 it
runs from the controller's burst word counter through a capture stager's
record index adder into its buffer RAM address.

## Tests

`make -C tb/unit/mem test` passes. It gained a disarm and re-arm with refused
ring sizes, a replay ring of seven records wrapped six times with a SYN and
its extension in every block, a capture ring of 31 records wrapped two and a
half times with no drop, and ten full-size blocks of 1,023 records on the two
channels. The host side of that test sends only within the credits granted and
checks that the 8 KB fill buffer never holds more than 2,048 words. Two of
the blocks are dropped (one bad CRC, one bad sequence number), and port 0 gets
no slots at first, so its third block stalls on ring room. Results of the last
run:

```
port 0 stalled: room for 33 records, 1057 credits granted
channel 0: 81920 words, 1312 credits, fill buffer peak 1998 words
channel 1: 82880 words, 1327 credits, fill buffer peak 1999 words
8249 record messages, 116 capture records, 346 refreshes, 16896 reads and 19024 writes of bursts checked
PASS tb_mem
```

Both credit checks were seen to fail on a bad copy of the fill engine. With
the ring-room gate removed, the stall returned 1063 credits and the test
failed on "credits returned while the ring of port 0 was full". With the words
of skipped blocks left uncounted, channel 1 ended with 815 of 1,327 credits,
its host stalled with 30,720 words unsent, and the test failed. `verilator --lint-only -Wall` is clean.

## Not done or not checked

The unit misses 178 MHz on both seeds. The two worst paths left are the drain
loader's pointer select into its line mask and the controller's write word
counter into six stagers' buffer addresses. The second needs the write pull a
cycle earlier, which moves the command pipeline and READ_LATENCY, and was not
tried. Routing is two thirds of every failing path, so register duplication of
the run and pull nets is the other lever.

Area is far above the requirement's 2,500 LUTs and 8 EBR. The shared buffer
for the four replay readers was not built. The CRC units should go back to one
state tree, with the engine select taken out of the loop by some other means.

The CRC unit was checked against the package's word function in a separate
short simulation, outside the unit testbench. The top-level testbench was not
run.
