# Transmit port, out-of-context timing and area

tgen_tx_port was synthesized alone with `synth_ecp5 -nowidelut` and placed
and routed with
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 165 --seed N`
on seeds 1 and 2. The unit target is 165 MHz, and we aimed at 175 MHz to leave
margin for the full device.

## Cause and fix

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

## Results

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

## Tests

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

## Not met or not checked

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
