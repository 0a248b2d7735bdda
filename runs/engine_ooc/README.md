# Out-of-context timing of the gating engine

We synthesized `tgen_gate_engine` alone with Yosys (`read_slang -D SYNTHESIS`,
`synth_ecp5 -nowidelut`) and placed and routed it with
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 120`.
The target is 120 MHz, a third above the 90 MHz of clk_gate. The unit
testbench (`make -C tb/unit/engine test`) passed after every change below.

## Runs

| Run | Change | Fmax (routed) | COMB | FF | EBR | Worst path |
|---|---|---|---|---|---|---|
| 1 | first complete version | 71.1 MHz | 11,465 | 6,121 | 58 | eviction queue head (EBR output) through the arbiter into stage 1 |
| 2 | arbiter fed from registers, room flags registered, eviction queues in distributed RAM | 81.5 MHz | 13,224 | 6,511 | 56 | stage 3: bypass select fanning out over the entry into the metadata address |
| 3 | bypass matches registered in stage 2, address from pointer fields only, stage 5 inputs normalized by port | 75.5 MHz | not kept | not kept | 56 | stage 5: operation kind decode through the rules into write-back |
| 4 | one block per operation kind, every entry-only choice moved to stage 4 | 88.7 MHz | 13,620 | 6,885 | 56 | arbiter: walk hold compares into the follow-up queue refill enable |
| 5 | candidate registers, hold flags registered a cycle ahead | 92.1 MHz | 14,209 | 8,175 | 56 | stage 5: metadata compare into the entry assembly |
| 6 | entry parts merged before one placement by port, walk operand chosen in stage 4 | 90.1 MHz | 12,589 | 7,779 | 56 | stage 5: compare into the merged entry |
| 7 | stage 5 decides, write-back assembles, hold of three cycles, no metadata bypass | 98.6 MHz | 12,199 | 8,198 | 56 | write-back: report flags into the follow-up queue data |
| 8 | report and head follow-up choices moved to stage 5 | 93.2 MHz | 12,139 | 8,203 | 56 | write-back: follow-up push into the queue's walk bookkeeping |
| 9 | write-back pushes through an output register | 90.9 MHz (seed 1), 93.7 MHz (seed 2), 86.5 MHz (seed 3) | 12,127 | 8,457 | 56 | arbiter: grant into the 360-bit operation mux |
| 10 | grant registered, stage 1 reads the granted candidate, stage 1 check through a candidate flow-match table | 104.5 MHz (seed 1), 102.6 MHz (seed 2) | 12,499 | 8,163 | 56 | seed 1: stage 4 arithmetic into its register; seed 2: the walk-hold precompute |

The compute stage alone, between registers, went from 98.8 MHz (run 2) to
102.5 MHz and 110.5 MHz (runs 3 and 4), while the whole engine stayed lower
because of routing across the placed design.

## Cause and fix

In every run most of the worst path was routing, about 8.5 ns of 10 to 14 ns,
over five to ten LUT levels. The static placer spreads the engine's 12,000
LUTs and 8,000 flip-flops widely, so every level costs about 1.5 ns. The fixes
therefore cut levels between registers rather than move logic.

Run 1 failed in the arbiter, which took the eviction candidate straight from
the EBR output (4.3 ns clock to output). Run 2 put every arbitration input
behind a register. Its worst path then sat in stage 3, where one bypass select
fanned out over all 416 entry bits before the metadata address was formed.
Run 3 found the matches a stage earlier and formed the address from the
pointer fields alone. That moved the worst path into the compute stage, and
runs 4 to 6 took the entry-only work into stage 4 and flattened the compute
into one block per operation. Run 5 also registered the arbiter's hold flags
a cycle ahead.

Run 7 split the compute. Stage 5 now only compares against the metadata and
records each choice, and write-back assembles the words from those choices
and writes them at the end of its cycle. The write-back word is no longer a
register, so the issue hold grew from two cycles to three for every kind, and
the entry bypass needs only the two history registers. The metadata bypass
went away. The loop keeps its six stages and one operation per cycle.

Runs 8 and 9 showed how much the placement alone moves the result: the same
kind of netlist landed anywhere from 86.5 MHz to 98.6 MHz. Run 9 registered
the write-back pushes, and its seed 3 fell below 90 MHz in the arbiter, where
the grant drove the whole operation mux. Run 10 registered the grant as a
one-hot and lets stage 1 read the granted candidate, which still holds its
operation in that cycle. The check against stage 1 then needs no flow compare,
because a registered table says which candidates share a flow. Both seeds of
run 10 are above 100 MHz, and the worst paths are now register to register
inside stage 4 and inside the arbiter's hold precompute, at about 9.6 ns.

Report lines of run 10:

```
seed 1:
Info: Max frequency for clock 'clk': 93.55 MHz (FAIL at 120.00 MHz)
ERROR: Max frequency for clock 'clk': 104.53 MHz (FAIL at 120.00 MHz)
seed 2:
Info: Max frequency for clock 'clk': 90.67 MHz (FAIL at 120.00 MHz)
ERROR: Max frequency for clock 'clk': 102.59 MHz (FAIL at 120.00 MHz)
both:
Info: 	              DP16KD:      56/    208    26%
Info: 	          TRELLIS_FF:    8163/  83640     9%
Info: 	        TRELLIS_COMB:   12499/  83640    14%
Info: 	        TRELLIS_RAMW:     287/  10455     2%
```

## Open

The engine does not reach 120 MHz. Run 10 closes the 90 MHz clock with 14 %
and 16 % in hand on two seeds out of context, less than the third that the
team sets for a unit, and seed 3 of run 10 was not run. The next candidates
are the learning and progress arithmetic of stage 4 and the walk-hold
compares of the arbiter.

The EBR count is 56 per engine: the flow table takes 47 (416 bits at 2,048 x
9), the slot info 6 (195 bits at 512 x 36), and the stamp, next pointer and
slot flow tables one each. The plan allowed 48.

The COMB count is 12,499 per engine against the requirement's estimate of
10,000.
