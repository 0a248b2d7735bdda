# Memory system, out-of-context timing and area

tgen_mem_system is synthesized alone with `synth_ecp5 -nowidelut` and placed
and routed with
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 178 --seed N`
on seeds 1 and 2, with fabric stand-ins for the SDRAM I/O registers. clk_mem
runs at 133.33 MHz, and the unit target is 178 MHz, a third above it. The
area target for the memory system is 6,000 LUT-equivalents (LUT4 + 2 x CCU2C +
4 x TRELLIS_DPR16X4). Neither target is met yet. The second round below took
the unit from 9,154 to 6,402 LUT-equivalents in the flat count (8,949 to 6,587
in the hierarchical one), and to 165.3 and 149.2 MHz on its final state, with
172.5 and 165.8 MHz on an earlier one. The first round had ended at 159.8 and
153.7 MHz.

## Second round

### Where the logic was

A hierarchical synthesis of the starting state (rtl/mem of d1f8ac8) gave
8,949 LUT-equivalents. The large items were the four replay readers (472 each
with their record counts), the six ring stagers (247 each, 76 CCU2C), the two
drain engines (675 each with theirs), the register unit (1,223), the two
stream CRC units (432 each) and the arbiter (458). A flat synthesis was larger
than the hierarchical one, because yosys gave each of the twelve buffer RAMs
about 42 LUTs and 75 flops of logic that emulates a read meeting a write of
the same word. None of our buffers can see such a collision on a word that is
used.

### Changes

* One CRC unit serves both fill and both drain engines. A fill word is delayed
  in a shift register until it lies READ_LATENCY cycles behind its burst slot,
  as a read word does, so the merged stream carries one word per cycle at most.
  A working copy of the state removes the engine select from the loop, and the
  XOR rows are built in groups of four.
* Ring positions count records in 18 bits (rings of at most 16 MB), the
  arbiter adds the ring base once for all clients from a LUT RAM copy in the
  register unit, and the clients send only the line offset.
* The stager computes room from the free space and a small compare, and its
  pointer difference is also the drain engine's record count. The stager counts
  the record of a pulled word from the line start instead of adding.
* The reader zeroes the TCP fields of other record types as they are captured,
  so its message needs no gating, and counts the records ready in the current
  line without a subtract.
* The register unit reads bases and sizes back from a LUT RAM shadow, keeps one
  counter RAM whose read port a host read borrows for a cycle, and keeps two
  bits of queue for every event but the capture drops.
* Flush timers count ticks of a shared cycle counter, the writers' words are
  zero outside their pull so the arbiter merges them with an OR, and the buffer
  RAMs are written inline with `no_rw_check`.

For timing, the pull is registered in the arbiter and the controller has one
more command stage (READ_LATENCY 12), the drain engine registers the read
position before its request, the controller keeps zero flags for its timers
and a registered all-banks-idle flag, an ACTIVE no longer waits on the column
start logic, and several enables (fill record start, zero-CRC block, drain
last word, session quiescence, arbiter count) take registered flags.

### Results

| Step | LUT4 | CCU2C | DPR16X4 | LUT-eq (flat) | FF | EBR | TRELLIS_COMB | Fmax seed 1 | Fmax seed 2 |
|---|---|---|---|---|---|---|---|---|---|
| first-round final design, commit 7d56f73 | 6,506 | 1,253 | 32 | 9,140 | 7,203 | 12 | 10,002 | 159.82 | 153.70 |
| starting state, rtl/mem of d1f8ac8, synthesis only | 6,502 | 1,262 | 32 | 9,154 | 7,204 | 12 | not run | not run | not run |
| shared CRC, zeroed reader fields, register shadow, 18-bit rings, stager room, shared capture difference, flush ticks, OR-merged write data | 5,238 | 1,002 | 21 | 7,326 | 7,180 | 12 | 8,102 | 136.11 | not run |
| ring base added in the arbiter, ticks registered | 5,283 | 892 | 21 | 7,151 | 7,152 | 12 | 7,883 | 156.76 | 150.85 |
| base LUT RAM, line count without subtract, counter read pipeline, fill record start registered | 5,093 | 824 | 26 | 6,845 | 6,901 | 12 | 7,555 | 163.21 | 155.18 |
| pulled record counted in the stager, drain read position registered | 5,090 | 842 | 26 | 6,878 | 6,957 | 12 | 7,612 | 157.23 | 146.74 |
| pull registered in the arbiter, one more controller stage | 5,088 | 842 | 26 | 6,876 | 6,998 | 12 | 7,610 | 166.44 | 156.94 |
| fill space flags registered, refresh bank flag registered | 5,079 | 842 | 26 | 6,867 | 6,999 | 12 | 7,601 | 165.51 | 165.56 |
| CRC rows in groups of four, controller timer zero flags | 5,112 | 842 | 26 | 6,900 | 7,004 | 12 | 7,634 | 159.36 | 159.06 |
| buffer RAMs without collision logic | 4,614 | 842 | 26 | 6,402 | 6,284 | 12 | 7,136 | 166.20 | 148.61 |
| ACTIVE apart from the column start, zero-CRC flag registered | 4,614 | 842 | 26 | 6,402 | 6,286 | 12 | 7,136 | 169.43 | 158.96 |
| power-up timer zero flag | 4,600 | 842 | 26 | 6,388 | 6,287 | 12 | 7,122 | 172.47 | 165.81 |
| drain last-word flag, session quiescence registered | 4,609 | 842 | 26 | 6,397 | 6,290 | 12 | 7,131 | 163.72 | 148.06 |
| arbiter count from the grant register (final) | 4,614 | 842 | 26 | 6,402 | 6,290 | 12 | 7,136 | 165.29 | 149.21 |

Fmax is in MHz. The first row is the first round's record and was not run
again, and the second was only synthesized. The other rows come from working
trees on d1f8ac8, whose intermediate states were not kept. The last row is
the tree in which `cat rtl/mem/*.sv | sha256sum` gives 8ce037c5cab9d87f, and
the tree as it stands differs from it only in a header comment of
tgen_mem_system.sv. TRELLIS_COMB is about 11 % above the flat
LUT-equivalents in this unit, so the team's rule of thumb of 1 % does not hold
here. The number of flops falls by 913 over the round.

Per module, hierarchical synthesis, LUT-equivalents for one instance:

| Module | Count | Before | After |
|---|---|---|---|
| ring stager | 6 | 247 | 188 |
| capture ring writer, without its stager | 4 | 153 | 144 |
| fill engine, without its stager | 2 | 386 | 364 |
| replay reader | 4 | 410 | 288 |
| record count (two per drain engine before, one per reader) | 8, then 4 | 62 | 17 |
| drain engine | 2 | 551 | 549 |
| stream CRC (one per stream before, one shared) | 2, then 1 | 432 | 303 |
| register unit | 1 | 1,223 | 754 |
| arbiter | 1 | 458 | 403 |
| SDRAM controller | 1 | 259 | 267 |
| tgen_mem_system itself | 1 | 37 | 92 |
| Total | | 8,949 | 6,587 |

The hierarchical count keeps each module's logic apart and does not show the
RAM collision logic, which is why it falls less than the flat one.

Report lines of the final design:

```
Info: 	              DP16KD:      12/    208     5%
Info: 	          TRELLIS_FF:    6290/  83640     7%
Info: 	        TRELLIS_COMB:    7136/  83640     8%
Info: 	        TRELLIS_RAMW:      26/  10455     0%
ERROR: Max frequency for clock 'clk': 165.29 MHz (FAIL at 178.00 MHz)
Info: 1.29 ns logic, 4.76 ns routing

ERROR: Max frequency for clock 'clk': 149.21 MHz (FAIL at 178.00 MHz)
Info: 1.12 ns logic, 5.59 ns routing
```

The worst paths of the final design are control enables with high fan-out in
the fill engine: its check timer through the stager's idle flag into the
committed pointer's enable (seed 1), and the session clear through the fill
stager's reset into the sequence register's enable (seed 2). Routing is three
quarters of both. The CRC loop, four LUTs deep by construction, and the
controller's command choice follow within a few hundred picoseconds, and which
path is worst changes from seed to seed by up to 20 MHz.

### Tests

`make -C tb/unit/mem test BUILD=...` passes on the final state. It now also
runs `tb_mem_x.sv` in Icarus, a four-state run of the whole memory system that
checks every control output for unknown bits after reset, reads registers
after reset, arms, writes a report and a capture record into a ring and waits
for the drained block. That run failed at first. Icarus evaluated the
arbiter's rotating pick wrongly (a cast of an int sum as an index), so no
drain line was ever granted, and the check reported no drained block. The
pick was rewritten. `verilator --lint-only -Wall` (make lint in the unit
folder) is clean. The top-level cases smoke, fill_fullrate, reset_host,
reset_tx, reset_gate, capture_vlan_ts, unequal_readahead and reset_mem pass
with `flow/tb_cases.sh` on a copy of d1f8ac8 that carries the final rtl/mem,
so reset_mem is no longer a miss.

### Not done or not checked

The unit misses 178 MHz on both seeds, and 6,000 LUT-equivalents in the flat
count. The next steps would be a duplicate of the session clear and of the
fill engine's state decode for the stager, a CRC loop of three LUTs with the
data part and the switch path computed a cycle ahead (about 150 more LUTs),
and for area a shared message stage or a narrower copy engine in the readers,
which are now the largest block. No floorplan was tried.

## First round

tgen_mem_system was synthesized alone with `synth_ecp5 -nowidelut` and placed
and routed with
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 178 --seed N`
on seeds 1 and 2. The SDRAM I/O registers were replaced by fabric stand-ins for
these runs, as before. clk_mem runs at 133.33 MHz, and the unit target is
178 MHz, a third above it. The target is not met. The best design closes at
159.8 and 153.7 MHz.

### Cause and fix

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

### Results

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

### Tests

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

### Not done or not checked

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
