# Memory system, out-of-context timing and area

tgen_mem_system is synthesized alone with `synth_ecp5 -nowidelut` and placed
and routed with
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 178 --seed N`
on seeds 1 and 2, with fabric stand-ins for the SDRAM I/O registers. clk_mem
runs at 133.33 MHz, and the unit target is 178 MHz, a third above it. Area is
counted in LUT-equivalents (LUT4 + 2 x CCU2C + 4 x TRELLIS_DPR16X4). The third
round below meets the timing target on both seeds, at 185.8 and 187.3 MHz,
with 6,504 LUT-equivalents in the flat count. The area target of 6,000
LUT-equivalents that the second round set is still missed. The second round
had taken the unit from 9,154 to 6,402 LUT-equivalents and to 165.3 and 149.2
MHz, and the first round had ended at 159.8 and 153.7 MHz.

## Third round

### Where the time went

The starting state is rtl/mem of e128914, which gave every sub-unit its own
reset copy after the second round. It places at 160.95 and 156.89 MHz. nextpnr
reports only the worst path of a clock, so for every run of this round we also
wrote the routed delays as SDF and listed every endpoint below 178 MHz with a
small script that is not kept in the repository. The starting state had 32
failing endpoints on seed 1 and 21 on seed 2, and routing was two thirds or
more of each path. They fell into these groups:

| Group | Worst slack, seed 1 / seed 2 (ns) |
|---|---|
| fill engine record pass into the enables of its word count and state | -0.60 / -0.76 |
| controller command choice into the address register and bank timers | -0.52 / -0.15 |
| drain loader read position into its line mask | -0.49 / -0.34 |
| drain age counters behind the available count | -0.41 / 0.08 |
| session clear net into the replay readers' resets | above 0.36 / -0.41 |
| replay reader record count into its copy state | -0.22 / -0.13 |
| block CRC loop | -0.16 / -0.13 |
| capture writer report word select into the staging RAM | -0.04 / -0.09 |
| arbiter transfer count behind the controller's done strobes | 0.09 / -0.07 |
| register unit, ring pointers into the read value | -0.03 / 0.12 |

Of the two paths named after the first round, the drain loader's pointer
select was still among them. The controller's word count into the stagers' RAM
addresses was not, with 3.9 ns to spare on seed 1, because the second round
had registered the pull in the arbiter. On the full device the worst clk_mem
path ran from the register unit's clearing flag through the register
crossing's tag queue and the ring write decode into the write enable of the
bases RAM.

### Changes

* The register unit takes a request into registers, with its ring write
  decode, and checks it in the next cycle. A ring write lands a cycle after
  that and the response leaves a cycle later than before. Ready is a register
  of its own, the size check finds the single set bit by groups of four
  instead of through a subtraction, and the pointer of a read is selected in
  two registered steps. Nothing from the request port now reaches a RAM write
  enable in the same cycle, which removes the full-device path above on the
  unit's side.
* Each stager's RAM output passes a register placed beside the RAM before the
  stager's output register. To make room, the controller pulls write data five
  cycles ahead of its output stage instead of four, and its command pipeline
  grows to five stages, so READ_LATENCY goes from 12 to 13. All the stages sit
  ahead of the output stage, so the SDRAM pin timing is unchanged.
* The controller decides an ACTIVE a cycle ahead from the timers as they will
  be, takes the end of a line from a flag registered with the beat, leaves the
  init flag out of the column and refresh choice, and gives the arbiter done
  strobes from registered last-word flags.
* run, clear and the capture run have a kept copy register for every reader,
  fill engine, capture writer and drain engine. A reader's copy of the clear
  also asserts with the domain reset and is the reader's only reset, and a fill
  engine takes the same combined register for everything but its credits.
* The fill engine decides its record pass a cycle ahead into a register,
  compares its last-word, record-end and check flags a word or a cycle ahead,
  keeps an empty block flag, takes header words 2 and 3 from a register and
  stores the port's next sequence number a cycle after the header. The stager
  compares its word flags a word ahead.
* The block CRC's step register holds the state of the word in the step
  already XORed with its data, which takes the engine select and the data XOR
  out of the loop and makes it three LUTs deep. Read words reach it through a
  register, and fill words are held a cycle longer to match.
* The arbiter registers whether any client asks beside its picks and decides a
  cycle ahead whether a grant may be made, so the load is one LUT. A grant can
  now follow every fourth cycle instead of every third.
* The drain loader prepares a request in three cycles instead of two, and its
  ages restart through a registered flag with a registered full flag. The
  capture writer registers each report word a word ahead of its staging.
* The replay reader's record count is a register. This is a timing-only change
  of one line in tgen_replay_reader.sv, and no line of that file moves.

### Results

| Step | LUT4 | CCU2C | DPR16X4 | LUT-eq (flat) | FF | EBR | TRELLIS_COMB | Fmax seed 1 | Fmax seed 2 |
|---|---|---|---|---|---|---|---|---|---|
| starting state, rtl/mem of e128914 | 4,604 | 842 | 26 | 6,392 | 6,306 | 12 | 7,126 | 160.95 | 156.89 |
| register unit, controller, a pull copy in each stager (READ_LATENCY 13), session copies, fill pass, CRC step register, reader count, drain request and ages, report words | 4,700 | 842 | 26 | 6,488 | 6,563 | 12 | 7,222 | 169.43 | 160.80 |
| CRC input register, age and arbiter flags, size check by groups, command choice without the init flag, RAM read reset in the stager | 4,692 | 854 | 26 | 6,504 | 6,597 | 12 | 7,254 | 174.19 | 181.42 |
| reader reset from its clear copy, empty block flag | 4,708 | 854 | 26 | 6,520 | 6,595 | 12 | 7,270 | 189.75 | 158.25 |
| fill engine restart register, header words from a register | 4,700 | 854 | 26 | 6,512 | 6,665 | 12 | 7,262 | 185.39 | 164.55 |
| second register after each stager RAM (READ_LATENCY 14) | 4,680 | 854 | 26 | 6,492 | 6,893 | 12 | 7,242 | 187.79 | 185.49 |
| pull copies taken out again (READ_LATENCY 13) | 4,696 | 854 | 26 | 6,508 | 6,821 | 12 | 7,258 | 174.34 | 186.43 |
| fill check flag, ring write decode as the request is taken | 4,698 | 854 | 26 | 6,510 | 6,825 | 12 | 7,260 | 180.90 | 179.24 |
| next sequence number stored a cycle late (final) | 4,692 | 854 | 26 | 6,504 | 6,827 | 12 | 7,254 | 185.80 | 187.30 |

Fmax is in MHz. Each row is a working tree on bb75fda with the unit test
passing, and intermediate trees were not kept. The final row is the tree in
which `cat rtl/mem/*.sv | sha256sum` gives eb70c585579742c7. Seeds 3 and 4,
placed once from the final netlist for information, reach 186.36 and 187.27
MHz.

Seed 2 failed twice on paths that seed 1 passed with room, first the fill
engine's reset into its state register and then one stager's block RAM into
its output register, which the placer had pulled towards the arbiter. In
nextpnr's model the block RAM's clock-to-output time is 4.25 ns of the 5.62 ns
period, so the register behind it must sit beside it, and the extra register
with no other load makes sure of that. The pull copy of the first row had
cost a cycle of latency without a failing path behind it, so we took it out
again. That run lost 13 MHz on seed 1, on the fill engine's commit enable,
which the check flag and the late sequence number store then removed.

Area grows by 112 LUT-equivalents (1.8 %) and 521 flops. Per module, from a
hierarchical synthesis (`read_slang --keep-hierarchy`, `synth_ecp5 -noflatten`),
LUT-equivalents and flops for all instances of a module together:

| Module | Count | LUT-eq before | LUT-eq after | FF before | FF after |
|---|---|---|---|---|---|
| capture ring writer, without its stager | 4 | 576 | 580 | 424 | 424 |
| drain engine | 2 | 1,101 | 1,116 | 1,048 | 1,064 |
| fill engine, without its stager | 2 | 727 | 737 | 604 | 682 |
| arbiter | 1 | 403 | 409 | 165 | 166 |
| register unit | 1 | 754 | 786 | 357 | 530 |
| tgen_mem_system itself | 1 | 92 | 97 | 298 | 385 |
| replay reader with its record count | 4 | 1,220 | 1,216 | 1,624 | 1,648 |
| ring stager | 6 | 1,144 | 1,148 | 996 | 1,194 |
| SDRAM controller | 1 | 267 | 267 | 471 | 520 |
| block CRC | 1 | 303 | 339 | 266 | 199 |
| Total | | 6,587 | 6,695 | | |

The reset copies, the arm synchronizer and the I/O stand-ins hold flops only,
139 before and 135 after. The register unit grows most, by the request and
pointer registers, and the block CRC by the data XOR that now sits ahead of
its step register.

Report lines of the final design:

```
Info: 	              DP16KD:      12/    208     5%
Info: 	          TRELLIS_FF:    6827/  83640     8%
Info: 	        TRELLIS_COMB:    7254/  83640     8%
Info: 	        TRELLIS_RAMW:      26/  10455     0%
Info: 1.29 ns logic, 4.09 ns routing
Info: Max frequency for clock 'clk': 185.80 MHz (PASS at 178.00 MHz)

Info: 1.29 ns logic, 4.04 ns routing
Info: Max frequency for clock 'clk': 187.30 MHz (PASS at 178.00 MHz)
```

The worst path of seed 1 runs from the drain sender's block count into the
enable of its fetch flag, and that of seed 2 from a replay reader's urgency
flag into the arbiter's replay pick. Most other endpoints within 0.5 ns of the
target are block RAM outputs into the register behind them.

### Latency

READ_LATENCY is a parameter of tgen_mem_system and now defaults to 13, and the
top level takes the default. The fill engine's CRC wait is READ_LATENCY + 2.
We checked the margin that the SDRAM budget states for it in the unit
testbench with the wait set lower. At READ_LATENCY the test passed, and at
READ_LATENCY - 1 it failed with three fill errors on channel 0, as a check
that compares the CRC too early should. The same testbench, with a probe bound
into the controller, counted the idle data cycles between two lines of one
client with no other line between them. The smallest values, which are the
client's own, were 13 to 16 before and 14 to 16 after for a capture or fill
writer, 26 before and 28 after for a replay reader, and 24 before and 27 after
for a drain engine. The probe is not part of the repository.

### Tests

`make -C tb/unit/mem test` passes on the final state and passed after each
step above, with this last line:

```
8249 record messages, 116 capture records, 348 refreshes, 16936 reads and 19104 writes of bursts checked
PASS tb_mem
```

The Icarus four-state run `tb_mem_x` passes as well. `make lint` in the unit
folder is clean. It needed two waivers in lint.vlt that the top-level lint
already has, for the second module in tgen_reset_sync.sv and for the domain
reset used both as an asynchronous and a synchronous reset, and it failed on
these before this round too.

The other checks ran on a copy of bb75fda that carries the final rtl/mem and
tb/unit/mem, so that work in other units going on at the same time did not
enter them. The top-level lint (Verilator and Yosys read_slang) is clean, the
cases smoke, reset_mem, fill_fullrate, capture_vlan_ts and reset_host pass
with `flow/tb_cases.sh` (5 passed, 0 failed), and the whole design
synthesizes with `flow/synth.sh` and packs with `flow/pack.sh` (199 DP16KD,
49,200 TRELLIS_COMB). The rest of the directed cases and `make ci` as a whole
were not run.

Planted fault 9 (flow/faults.csv, tgen_replay_reader.sv line 250) is still on
its line and is caught. Its first run here was caught for the wrong reason.
The fault copy of the tree has no build folder, the unit Makefile did not
create one, and Verilator could not write its output, so the check failed
before any simulation. The Makefile now creates the folder, and the fault is
caught by the testbench itself (`FAIL: port 0 slot 0: word0 00000000,
expected 420042b0`).

### Not done or not checked

The area target of 6,000 LUT-equivalents is missed by 504. The whole device
was not placed and routed with this round, so the full-device clk_mem figures
(113.0 to 123.6 MHz at e128914) are not updated, and the register slice on
the unit side of the register crossing, which goes in beside this round, was
not part of any run here. The block RAM outputs of the readers and drain
engines still go straight into a register with 0.3 to 0.5 ns to spare, and a
placement that moves one of those registers away from its RAM would fail
again. The SDF script that listed the failing endpoints is not part of the
repository, and its sums were checked against nextpnr's own worst path on the
starting state only (6.213 ns on seed 1 in both).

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
