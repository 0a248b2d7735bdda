# Transmit port, out-of-context timing and area

tgen_tx_port is synthesized alone with `synth_ecp5 -nowidelut` and placed and
routed with
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 165 --seed N`
on seeds 1 and 2. clk_tx runs at 125 MHz, and the unit target is 165 MHz, a
third above it. Area is counted in LUT-equivalents (LUT4 + 2 x CCU2C + 4 x
TRELLIS_DPR16X4). Per-module figures come from a synthesis that keeps the
hierarchy (`read_slang --keep-hierarchy`, `synth_ecp5 -noflatten`), and the
placed figures from a flat synthesis of the same sources.

## Direct insertion of an already-due release (5769152)

The scheduler now puts a release whose due time lies before the wheel's
current bucket into the release set in the cycle it takes the hand-over. We
synthesized the transmit port alone before and after the change and placed it
out of context at 165 MHz with the static placer, with the same script as
the section below.

| State | LUT-equivalents | Seed 1 | Seed 2 |
|---|---|---|---|
| before (8a13588) | 2,235 | 173.25 MHz | 178.83 MHz |
| after (5769152) | 2,298 | 172.35 MHz | 181.36 MHz |

A first version of the take condition reached only 160.3 MHz on seed 1, so
`take_direct` is written as a flat product of flops. Seeds 3 and 4 were not
run on this state; seed 3 of the registered-launch state below missed at
162.71 MHz on a scheduler path that this change does not touch.

## Registered launch handshake and register crossing

"Before" in this section is commit bb75fda, and "after" is the working tree
on bb75fda with the transmit, MAC and register crossing sources of this
change.

### Cause

In the whole-design run on e128914 (runs/pnr, run 2, seed 1) the worst
clk_tx path ran from the builder's launch_wait through the MAC's start into
the builder's awaiting_start, 10.56 ns with 9.16 ns of routing. The placer put
the builder in the middle of the device and the MAC by its pins, and the
handshake between them was combinational at both ends: the MAC started from
the builder's valid and first in the same cycle, its ready was partly made
from them, and the builder used the MAC's start, ready and busy directly in
its load enables. The register crossing in front of the port had the same
shape, with its FIFO's output register driving the port's register decode.

Out of context the port alone never shows this, because the MAC and the
crossing sit in the top level. We therefore also placed a wrapper of the
port, the MAC (tgen_mac_tx, without the RGMII cells) and the register
crossing. Its worst path before the change was the crossing's FIFO output
through the port's read multiplexer:

```
ERROR: Max frequency for clock      'clk': 164.31 MHz (FAIL at 165.02 MHz)
Info:   clk-to-q  0.40  0.40 Source crossing.request_fifo.rd_data_TRELLIS_FF_Q_6.Q
```

### Fix

Every signal between the builder and the MAC now has a register at each end.
The MAC registers valid, data, first and last before any logic, and its
ready, start and busy are flops, which the builder registers again. A byte
offered in the cycle after ready was high is taken, so the MAC raises ready
two cycles before it needs the first frame byte and drops it once the last
byte has arrived. The MAC's input register delays the start by one cycle
against the commit, so the scheduler commits a cycle earlier (LEAD 11, was
10). The builder now reports the time of the frame's last byte as the launch
end, and a restart takes the registered now_q, so the wire check needs no
extra adder and the stream compare's limit becomes MIN_GAP_BYTES. Gaps are
unchanged. The release path from the hand-over to the first preamble byte at
the pins grows from 21 to 22 cycles.

The register crossing now ends in a request register and a response holding
register on the unit side (rtl/common/tgen_reg_crossing.sv), and the port's
register block decodes and copies a request in the cycle it takes it and
writes and answers a cycle later.

### Results

| Design | LUT4 | CCU2C | DPR16X4 | LUT-eq | FF | TRELLIS_COMB | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|---|---|---|---|
| port, before | 1,465 | 305 | 37 | 2,223 | 1,695 | 2,459 | 168.92 | 181.36 | 177.59 | 179.57 |
| port, after | 1,477 | 305 | 37 | 2,235 | 1,737 | 2,471 | 173.25 | 178.83 | 162.71 | 170.94 |
| port, MAC and crossing, before | 1,593 | 305 | 38 | 2,355 | 1,957 | 2,593 | 164.31 | 179.08 | 168.07 | 170.01 |
| port, MAC and crossing, after | 1,618 | 305 | 38 | 2,380 | 2,101 | 2,618 | 181.19 | 174.09 | 174.70 | 181.16 |

Fmax of clk is in MHz at a target of 165 MHz, and the wrapper's clk_host is
timed at 133 MHz (above 275 MHz in every run). The port alone after the
change, seeds 1 and 2:

```
Info: Max frequency for clock 'clk': 173.25 MHz (PASS at 165.02 MHz)
Info: Max frequency for clock 'clk': 178.83 MHz (PASS at 165.02 MHz)
```

The wrapper after the change, seed 1, whose worst path is a block RAM output:

```
Info: 	          TRELLIS_FF:    2101/  83640     2%
Info: 	        TRELLIS_COMB:    2618/  83640     3%
Info: Max frequency for clock      'clk': 181.19 MHz (PASS at 165.02 MHz)
```

The change costs 12 LUT-equivalents and 42 flops in the port, and 25
LUT-equivalents and 144 flops with the MAC and the crossing.

### Tests

`make -C tb/unit/tx test` passes in Verilator and Icarus. The testbench now
drives the real tgen_mac_tx and checks the preamble, the SFD, the FCS and the
12-byte minimum on its output, where it used to model the MAC. It measures
the already due release at 22 cycles:

```
release already due: MAC start 20 cycles after the hand-over, first preamble byte at the pins after 22
```

Every start time in the testbench is checked to the cycle against its gap or
due time. With the MAC's input register but the old lead and launch end (a
copy of the sources, not kept), every stream gap comes out one byte time long:

```
ERROR at ts 12700: stream gap: slot 1 starts at 3629, expected 3628 (1 off)
```

The read of the wheel count after twenty held releases now waits 40 cycles
instead of 10. With the extra cycle that the testbench now waits after each
batch of reports, the old sources read 19 there as well, so the check had no
margin. `make -C tb/unit/mac test` passes with its builder model changed to
the registered ready, and `make -C tb/unit/tx lint` gives no warning.

### Not met or not checked

Seed 3 of the port alone fails at 162.71 MHz on the scheduler's boundary to
detach_due path, which is unchanged by this work and passed at 177.59 MHz
before. The wrapper passes on all four seeds. No run of the whole device was
made, so the 9.16 ns path is not measured again. We tried to hold the MAC and
the crossing's FIFOs apart from the port with nextpnr regions, to model the
device's distances out of context, but the static placer did not finish
legalising in 20 minutes, and those runs were dropped.

## Area reduction

"Before" in this section is commit d1f8ac8, and every other figure comes
from the working tree on d1f8ac8 with the transmit sources of this record.

The scheduler, builder and port took 3,083 LUT-equivalents against the 2,200
a port that the requirement's frame builder and rewriter line allows. We first
took the per-module statistics and then, inside each module, counted the
logic in the input cone of each register group. Most of the scheduler's 1,625
was arithmetic: eleven 36-bit adders and compares in the release decision and
the release set, six 32-bit ones in the wheel and the hand-over, and three
copies of the release-set minimum (best, pass and candidate) with their load
muxes. The builder spent 412 of its 1,006 on CCU2C, about half of them in the
checksums, which folded through six adders after the accumulators. The port's
register read compared the full 16-bit address twelve times.

The release set now keeps 32-bit due times in distributed RAM and has one
comparator. An insertion is written in the cycle the sequencer offers it and
is compared with the running minimum from the RAM a cycle later. A removal
clears the minimum and starts a scan of the 16 entries, two cycles an entry,
and an insertion that meets a scan candidate in its compare cycle takes the
comparator and the candidate is read again. The scan is the 32 cycles it was.
Times on the wire side (previous end, stream start) are 33 bits wide, so an
idle port's end can still be held 2^31 ticks back, beyond any gap.

Most adders of the decision went by comparing against the registered now
rather than a time ahead of it. With LEAD + 2 equal to MIN_GAP_BYTES the wire
is free once the previous end has passed now, so free_at and its adder are
gone. That registered difference plus the gap is the stream head's wait, which
replaces the stream start adder, and it also tells an idle port, which
replaces the age subtraction. A due release now goes ahead of the stream head,
as the specification states it, so the compare of the stream start with the
release start is gone as well. The wheel is keyed by due time as the
specification says, which removes the start shift adder, and the horizon
check compares bucket numbers with now_q, with the part of the horizon below a
bucket as a carry from its low bits. Walked and fed records move their due
time into the insertion register in a cycle of their own, so placement and
insertion each take one source.

In the builder the TCP sum starts at -20 in ones' complement and takes the
IPv4 total length as it is. The rewritten acknowledgment joins the TCP sum as
two more parts after the last word, and both sums fold twice through their
own accumulators. The checksums are the inverted accumulators. The
acknowledgment offset is cleared through the register's reset when ACK is
clear, so the add has no gate. Frame lengths are counted with the FCS, which
removes a subtraction, and the start time is taken at the pins, two cycles
after the MAC start, which removes the TX_PIN_DELAY adder. The port decodes
its map once and picks registers by word index.

Two attempts were taken out again. The three 32-bit counters in one
distributed RAM with a shared incrementer saved 24 LUT-equivalents but failed
165 MHz (141.94 and 136.44 MHz). The path ran from the RAM clear counter
through the address mux, the RAM and the 32-bit increment back into the RAM.
A one-hot patch select in the builder saved nothing.

| Module | Before LUT4 | Before CCU2C | Before DPR16X4 | Before LUT-eq | After LUT4 | After CCU2C | After DPR16X4 | After LUT-eq |
|---|---|---|---|---|---|---|---|---|
| tgen_tx_schedule | 871 | 355 | 11 | 1,625 | 630 | 139 | 10 | 948 |
| tgen_tx_builder | 530 | 206 | 16 | 1,006 | 514 | 116 | 16 | 810 |
| tgen_tx_port (own logic) | 308 | 50 | 11 | 452 | 279 | 50 | 11 | 423 |
| Total | 1,709 | 611 | 38 | 3,083 | 1,423 | 305 | 37 | 2,181 |

Flip-flops went from 2,027 to 1,606 in the same synthesis, and the two block
RAMs are unchanged.

The flat synthesis and the placed runs of the same sources:

| Design | LUT4 | CCU2C | DPR16X4 | LUT-eq | FF | TRELLIS_COMB | Fmax seed 1 | Fmax seed 2 |
|---|---|---|---|---|---|---|---|---|
| Before (d1f8ac8) | 1,752 | 611 | 38 | 3,126 | 2,147 | 3,456 | 173.43 | 168.21 |
| Counters in distributed RAM (dropped) | | | | | | | 141.94 | 136.44 |
| Before the revisit change | 1,469 | 305 | 37 | 2,227 | 1,695 | 2,463 | 177.21 | 157.65 |
| Final | 1,465 | 305 | 37 | 2,223 | 1,695 | 2,459 | 168.92 | 181.36 |

Fmax is in MHz. The flat count is 42 LUT-equivalents above the sum of the
modules, as it was before (43), and nextpnr packs about 10 % more
TRELLIS_COMB than the LUT-equivalents count, also as before.

The first placed runs of the final logic failed seed 2 at 157.65 MHz. The
path ran from the hand-over holding register through the IDLE priority chain
into the walk pointer, five LUT levels with 4.5 ns of routing. A revisit of
the overflow list touches no RAM and needs no walk in progress, so it now
goes along with any IDLE choice and has left the chain. Both seeds then
closed.

Report lines of the final design, seed 1, whose worst path runs from the
wheel boundary through the horizon subtraction:

```
Info: 	              DP16KD:       2/    208     0%
Info: 	          TRELLIS_FF:    1695/  83640     2%
Info: 	        TRELLIS_COMB:    2459/  83640     2%
Info: 	        TRELLIS_RAMW:      37/  10455     0%
Info: Max frequency for clock 'clk': 168.92 MHz (PASS at 165.00 MHz)
```

Seed 2:

```
Info: Max frequency for clock 'clk': 181.36 MHz (PASS at 165.00 MHz)
```

## Behaviour and latency

The release path from hand-over to the first preamble byte at the pins is
still 21 cycles as the unit testbench measures it. The specification's
release latency table now carries that figure (it showed 20). Walk and feed
sequences take one cycle more each. The transmit report of a sent frame leaves
two cycles later than before, because the start time is taken at the pins.
Both checksums are final two cycles later than before. A probe of the unit
testbench (not kept) found the IPv4 checksum ready at least 11 cycles before
its first byte is picked and the TCP checksum at least 24 cycles before.

Two rules changed with the narrower times and are in the specification. A
bucket moves into the release set by its first due time rather than its first
start. A release that has waited more than 2^31 ticks (17 s) past its due
time, which only a port held armed that long can cause, is taken as due in
the future. The 36-bit keys stretched this to about 275 s.

## Tests

The unit testbench now runs in Verilator and then in Icarus Verilog 13
(`make -C tb/unit/tx test`, or the `verilator` and `icarus` targets alone),
and both pass on the final sources. `make -C tb/unit/tx lint` gives no
warning. Icarus took the RTL as it was. The testbench passed an unpacked byte
array to a function, which Icarus does not support, and now builds records
in a packed one. Icarus also caught a register used before its declaration in
the dropped counter RAM, which Verilator had accepted.

The testbench gained a case of six hand-over discards back to back, after
which FRAMES_DISCARDED must read 6 and FRAMES_SENT 0 following their clears.
With hand-over discards left out of the count (a copy of the port RTL), it
fails:

```
ERROR at ts 225335: frames discarded 0 after six discards
```

The six top-level cases smoke, release_fg, slow_responses_17, syn_options,
window_update and link_pull pass on d1f8ac8 with only the transmit sources
and the specification changed (`flow/tb_cases.sh`, run in a clean export of
that commit). With the uncommitted engine, memory and model sources of the
working tree at the time, five pass and window_update fails:

```
ungated gap: p2r2 (port 2) starts 104000 ps after its flow's previous frame, recorded gap needs 328000 ps
```

The same failure comes with the transmit sources of d1f8ac8 in that tree, so
these changes do not cause it. In the clean export, `make lint-verilator
lint-slang synth pack` also passes, and the packed design holds 64,258
TRELLIS_COMB and 191 DP16KD. Planted fault 6 (builder line 155)
still names its line and is caught by the unit testbench (`slot 0 byte 25:
bd, expected be`).

## Not met or not checked

The target of 2,200 LUT-equivalents a port is met by the sum of the three
modules (2,181) and missed by 23 in the flat synthesis of the port (2,223),
where nextpnr packs 2,459 TRELLIS_COMB. Seed 1 closes 165 MHz with little to
spare (168.92 MHz), on the wheel's horizon subtraction. No run was made inside
the full device, and the block RAMs' clock-to-output is not part of these
out-of-context figures.

The checksum margins above come from a probe copy of the builder that was not
kept. The testbench checks every byte of every frame, so a late checksum fails
it, but it does not measure the margin. The busy-sequencer row of the release
latency (about 20 cycles) is still an estimate, and walk and feed sequences
are now a cycle longer. The transmit register page of the interface document
still describes buckets, the release-set insertion and WHEEL_OVERFLOW by start
time, and needs the due-time wording of the specification.

## Timing closure at 165 MHz (earlier run)

This is the record of the run on commit cbd1ed6 that first closed the port at
165 MHz. It aimed at 175 MHz to leave margin for the full device.

### Cause and fix

The starting design failed 165 MHz on both seeds. Its worst path ran from the
builder's byte counter through the 17-way MAC header byte select. We now keep a
one-hot token of the next header index and pick the byte with a shallow AND-OR
a step ahead. A byte shift register was tried first and removed, because its
144 flops on the load enable made that net the worst path and cost area.
The builder's emission start is registered as well.

Once the header select was fixed, the scheduler's arbitration became the worst
path. The IDLE choices are now flat products of registered terms. Hand-over
discards are taken in any sequencer state, since they touch no list memory.
The link and slot RAM read addresses follow the wanted operation rather than
the final choice, and the slot-RAM free flag and the bucket placement delta
are registered a cycle ahead.

The release-set scan and the insertion merge compared 36-bit start times and
moved the minimum registers in the same cycle. Both compares are now
registered first. The scan takes two cycles an entry (32 for a full pass, well
inside the 84 cycles of the shortest frame), and an insertion merges one cycle
later. This adds one cycle to the release path, which the unit testbench
measures as 21 cycles from hand-over to the first preamble byte at the pins
(previously 20). The latency table in the transmit register document was
updated.

The pending store's read data is now registered once in tgen_tx_port, and no
logic sits between the block RAM and that register. The scheduler's gap
register and the builder's part register, which held the same data a cycle
later, were removed, so the builder writes its word buffer one stage later.
The record type then lands a cycle after the first byte is chosen, so that
byte carries both the MAC header byte and raw byte 0 and the output stage picks
one by the type.

### Results

| Step | TRELLIS_COMB | TRELLIS_FF | DP16KD | TRELLIS_RAMW | Fmax seed 1 | Fmax seed 2 |
|---|---|---|---|---|---|---|
| Starting design | 3,444 | 2,062 | 2 | 38 | 163.96 | 160.15 |
| Store data registered, header shift register, shared widening subtraction | 3,453 | 2,179 | 2 | 38 | 156.52 | 163.03 |
| Flat IDLE arbitration, discards outside IDLE | 3,452 | 2,179 | 2 | 38 | 160.21 | 167.28 |
| Read addresses from the wanted operation | 3,482 | 2,179 | 2 | 38 | 154.87 | 164.28 |
| One-hot header token instead of the shift register, registered emission start | 3,397 | 2,075 | 2 | 38 | 165.32 | 169.00 |
| Registered release-set compares | 3,434 | 2,128 | 2 | 38 | 159.46 | 172.59 |
| Registered slot-RAM free flag | 3,417 | 2,129 | 2 | 38 | 167.62 | 179.05 |
| Registered placement delta (final) | 3,456 | 2,147 | 2 | 38 | 173.43 | 168.21 |

Fmax is in MHz. Report lines of the final design, seed 1:

```
Info: 	          TRELLIS_FF:    2147/  83640     2%
Info: 	        TRELLIS_COMB:    3456/  83640     4%
Info: 	        TRELLIS_RAMW:      38/  10455     0%
Info: Max frequency for clock 'clk': 173.43 MHz (PASS at 165.00 MHz)
```

Seed 2:

```
Info: Max frequency for clock 'clk': 168.21 MHz (PASS at 165.00 MHz)
```

The starting design on the same seeds:

```
ERROR: Max frequency for clock 'clk': 163.96 MHz (FAIL at 165.00 MHz)
ERROR: Max frequency for clock 'clk': 160.15 MHz (FAIL at 165.00 MHz)
```

### Tests

`make -C tb/unit/tx test` passes and `make -C tb/unit/tx lint` gives no
warning. The testbench gained a case for an overflow-list record due 16 ticks
beyond the wheel span, handed over right after a turn's revisit with 60 far
releases handed over behind it. It starts exactly on time. With the revisit
made once per turn instead of every half turn (a copy of the RTL with the
flag set on `next_boundary[13:6] == 0`), the same case fails with the record
169 ticks late:

```
ERROR at ts 188844: release due just beyond the wheel span: slot 130 starts at 147641, expected 147472 (169 off)
```

The new case also passes on the starting RTL.

### Not met or not checked

Both seeds close 165 MHz, but neither reaches the 175 MHz aim (173.43 and
168.21 MHz). The worst paths left are in the sequencer's IDLE arbitration and
the release decision pipeline, with about 3 ns of routing each.

Area did not come down. The release-set entries were already in distributed
RAM (11 DPR16X4), so moving them gave nothing, and the timing fixes added
about 85 flops. The 36-bit release-set keys were kept, because a narrower key
shortens how long an overdue release can wait during an armed hold before it
is misordered. The frame and overflow counters were not moved into
distributed RAM. The port remains at about 3,450 TRELLIS_COMB, which is 13,800
for four ports against the requirement's 8,800.

No run was made inside the full device, and the block RAM's clock-to-output
is not part of this out-of-context timing.

## Run at 62fb93b

The builder sends zeros beyond a record's 32 TCP header bytes when it has
no extension, and the transmit report carries the frame's end as built.
Seed 1 alone, with the full-device seeds beside it, met the target:

```
Info: Max frequency for clock 'clk': 176.37 MHz (PASS at 165.00 MHz)
```

Seed 2 was not run.
