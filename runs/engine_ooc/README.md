# Out-of-context timing of the gating engine

We synthesized `tgen_gate_engine` alone with Yosys (`read_slang -D SYNTHESIS`,
`synth_ecp5 -nowidelut`) and placed and routed it with
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 120`.
The target is 120 MHz, a third above the 90 MHz of clk_gate. The unit
testbench (`make -C tb/unit/engine test`) passed after every change below.
LUT-equivalents are LUT4 + 2 x CCU2C + 4 x TRELLIS_DPR16X4 from the flat
synthesis, and COMB is nextpnr's TRELLIS_COMB count of the same netlist.

## Runs

Runs 1 to 10 are the first version of the engine (commit 8dd959d). Runs 11
to 18 are the reworked engine in the working tree on top of commit d1f8ac8,
each on the RTL as it stood at that step, and run 19 is the working tree on
top of commit 0b720c1.

| Run | Change | Fmax (routed) | LUT-eq | COMB | FF | EBR | Worst path |
|---|---|---|---|---|---|---|---|
| 1 | first complete version | 71.1 MHz | | 11,465 | 6,121 | 58 | eviction queue head (EBR output) through the arbiter into stage 1 |
| 2 | arbiter fed from registers, room flags registered, eviction queues in distributed RAM | 81.5 MHz | | 13,224 | 6,511 | 56 | stage 3: bypass select fanning out over the entry into the metadata address |
| 3 | bypass matches registered in stage 2, address from pointer fields only, stage 5 inputs normalized by port | 75.5 MHz | | not kept | not kept | 56 | stage 5: operation kind decode through the rules into write-back |
| 4 | one block per operation kind, every entry-only choice moved to stage 4 | 88.7 MHz | | 13,620 | 6,885 | 56 | arbiter: walk hold compares into the follow-up queue refill enable |
| 5 | candidate registers, hold flags registered a cycle ahead | 92.1 MHz | | 14,209 | 8,175 | 56 | stage 5: metadata compare into the entry assembly |
| 6 | entry parts merged before one placement by port, walk operand chosen in stage 4 | 90.1 MHz | | 12,589 | 7,779 | 56 | stage 5: compare into the merged entry |
| 7 | stage 5 decides, write-back assembles, hold of three cycles, no metadata bypass | 98.6 MHz | | 12,199 | 8,198 | 56 | write-back: report flags into the follow-up queue data |
| 8 | report and head follow-up choices moved to stage 5 | 93.2 MHz | | 12,139 | 8,203 | 56 | write-back: follow-up push into the queue's walk bookkeeping |
| 9 | write-back pushes through an output register | 90.9 MHz (seed 1), 93.7 MHz (seed 2), 86.5 MHz (seed 3) | | 12,127 | 8,457 | 56 | arbiter: grant into the 360-bit operation mux |
| 10 | grant registered, stage 1 reads the granted candidate, stage 1 check through a candidate flow-match table | 104.5 MHz (seed 1), 102.6 MHz (seed 2) | 11,632 | 12,499 | 8,163 | 56 | seed 1: stage 4 arithmetic into its register; seed 2: the walk-hold precompute |
| 11 | eviction lists in EBR with queued bits, learning before sending, RAMs without read-during-write logic, counters on one shared adder, hold of five cycles and no entry bypass, port order set once in stage 3, queue heads filled only from RAM, write-back fields changed only by their kinds | 106.5 MHz (seed 1) | 8,484 | 9,080 | 7,114 | 60 | eviction list head (EBR output) through the flow compare of the hold flags |
| 12 | one candidate each for receive events and decisions, one local candidate for eviction, sweep and peek; eviction list head registered behind the EBR | 114.9 MHz (seed 1) | 7,546 | 8,146 | 6,718 | 60 | stage 4: progress compare into the walk operand |
| 13 | stage 4 serial "greater" from the signs of both differences, new progress selected last | 99.8 MHz (seed 1), 105.2 MHz (seed 2) | 7,603 | 8,211 | 6,718 | 60 | write-back: head-step pointer compare into the flow-table write data, 3.2 ns of route to the EBR |
| 14 | tables written from the output register, hold of six cycles, head-step compare taken from stage 4 | 110.8 MHz (seed 1) | 7,449 | 8,057 | 6,836 | 60 | local candidate's source choice through the hold-flag compare |
| 15 | hold flags taken from the candidate or, when it is empty, its source; eviction list state registered; one due adder for walk and head steps | 119.8 MHz (seed 1), 118.7 MHz (seed 2) | 7,417 | 8,021 | 6,782 | 60 | stage 4: late acknowledgment compare (with its zero test) through the decision into its register |
| 16 | late acknowledgment compares without a zero test | 112.4 MHz (seed 1), 128.2 MHz (seed 2) | 7,435 | 8,039 | 6,782 | 60 | seed 1: event port choice through the walk check of the event candidate |
| 17 | walk check made from the event candidate register, an event waits a cycle after it loads | 127.9 MHz (seed 1), 130.1 MHz (seed 2), 127.5 MHz (seed 3), 126.1 MHz (seed 4) | 7,458 | 8,062 | 6,783 | 60 | seed 1: counter RAM write data; seed 2: follow-up room flag into the eviction pause; seed 3: hold flag into the staged report; seed 4: stage 4 arithmetic |
| 18 | follow-up queue takes a push into its empty head directly again, as before run 11 | 130.2 MHz (seed 1), 130.4 MHz (seed 2) | 7,595 | 8,199 | 6,787 | 60 | not recorded |
| 19 | acknowledgment repeats counted only for a pure ACK or a segment that moves progress, head steps carry `unsent_seen`, follow-up queue through its RAM again as in run 17 | 122.4 MHz (seed 1), 120.4 MHz (seed 2), 119.3 MHz (seed 3, fails) | 7,487 | 8,091 | 6,791 | 60 | seed 1: stage 4 progress compare into the walk operand; seed 2: eviction wish through the local source choice into `candidate_far`; seed 3: counter RAM write data in the register unit |

Per module, from a synthesis that keeps the hierarchy (`--keep-hierarchy`,
`synth_ecp5 -noflatten`), in LUT-equivalents. The first column is commit
d1f8ac8, the second the working tree of run 16 (run 17 differs only in the
arbiter's walk check).

| Module | d1f8ac8 | Run 16 |
|---|---|---|
| top level (arbiter, stages, sweep, discards) | 4,120 | 2,439 |
| write-back (`tgen_engine_step`) | 1,833 | 1,604 |
| stage 4 (`tgen_engine_prepare`) | 1,470 | 1,142 |
| registers | 1,190 | 719 |
| stage 5 (`tgen_engine_decide`) | 659 | 496 |
| eviction queues, then lists | 2 x 540 | 0 (4 EBR) |
| free lists | 2 x 367 | 2 x 367 |
| follow-up queue | 283 | 154 |
| hand-over queues | 2 x 204 | 2 x 114 |
| report queue | 217 | 168 |
| RAM wrappers (read-during-write logic) | 714 | 0 |
| total | 12,708 | 7,684 |
| flip-flops | 11,043 | 8,894 |
| EBR | 56 | 60 |

The flat synthesis, which is what nextpnr places, gives 11,632 before and
7,435 after (run 16).

## Cause and fix

In every run most of the worst path was routing, about 8.5 ns of 10 to 14 ns,
over five to ten LUT levels. The static placer spreads the engine widely, so
every level costs about 1.5 ns. The fixes therefore cut levels between
registers rather than move logic.

Runs 1 to 10 shaped the six-stage loop with its two history registers. Run 10
found the matches a cycle ahead, registered the grant and reached 104.5 MHz,
with about 12,500 COMB per engine.

Runs 11 and 12 were driven by area. A look at the netlist of run 10 showed
that the RAM wrappers carried about 700 LUTs and 1,400 flip-flops of
read-during-write logic that Yosys adds when it cannot rule out a read and
write of one address on one edge. The engine never uses such a read, so the
RAMs now carry `no_rw_check`. The entry bypass (three 420-bit sources in
stage 3) and the two history registers went away once the hold covered the
whole write latency. In the arbiter, the flow compares of ten candidates
(pairwise table, stage compares and the walk hold per event candidate) were
about 1,600 LUTs, and merging the two event candidates, the two decision
candidates and the four local ones into three cut them by about 900. The
eviction lists moved to EBR (2 per port) with a queued bit per flow and port
in the entry, which replaced two 540-LUT distributed-RAM FIFOs.

Runs 13 to 17 were driven by timing. The worst paths moved from stage 4
arithmetic (run 12) to the write-back into the far-away flow-table EBRs
(run 13) and then into the arbiter (run 14). Run 14 writes the tables from
the output register, which makes the loop seven stages with a hold of six
cycles. Run 15 takes the load decision off the hold-flag path and came within
0.3 ns of the target, and run 16 removes the zero test from its worst path.
Run 16 met 120 MHz on seed 2 but not on seed 1, where the walk check of the
event candidate started from the choice between the two ports' events. Run 17
makes that check from the candidate register, which costs a receive event one
cycle.

Run 18 undoes part of run 11. With every queue head filled only from RAM, the
top-level case window_update failed: a record parked only for order (p2r2)
left 104 ns after its flow's previous frame where its gap needs 328 ns. The
same case passed with the engine of commit d1f8ac8 in the same tree, and
with run 17's engine when only the follow-up queue went back to taking a
push into its empty head directly, so run 18 does that. The extra cycle of a
follow-up changes the order of some head steps, and we had not found which
rule lets a head step with too early a time base hand the record over.

Run 19 finds and fixes that rule. A loop trace of window_update with run
17's follow-up queue showed it. The receive event that learned direction 0
handed the head (p2r1) over, walked on to p2r2 and queued a head step
with the event time as its base. The head's transmit report was issued
while that step waited in the follow-up queue, so the step found `unsent`
clear and handed p2r2 over due at the event time plus its gap, 84 ticks
before the end of p2r1's frame. Every head step now carries `unsent_seen`,
set when its port had a record unsent at the moment it was queued, and such
a step neither stamps nor hands over an ungated head. The report's own head
step, queued behind it, does both. With that rule the follow-up queue goes
back to run 17's form, which saves the 108 LUT-equivalents of run 18. The
unit test "order base" offers the report 0 to 24 cycles after the hand-over,
and it fails for k = 0 to 6 on the RTL without the rule (due 84 to 90
ticks early). Run 19 also counts a repeated acknowledgment only for a pure
ACK or a segment that moves the sequence progress. Its worst paths are not
the new logic. Seed 1 ends in the walk progress (stage 4), and seed 2 runs
from the eviction wish through the arbiter's flow compare, as in runs 14
and 17.

Report lines of runs 17, 18 and 19:

```
seed 1: Info: Max frequency for clock 'clk': 127.91 MHz (PASS at 120.00 MHz)
seed 2: Info: Max frequency for clock 'clk': 130.14 MHz (PASS at 120.00 MHz)
seed 3: Info: Max frequency for clock 'clk': 127.52 MHz (PASS at 120.00 MHz)
seed 4: Info: Max frequency for clock 'clk': 126.10 MHz (PASS at 120.00 MHz)
run 18, seed 1: Info: Max frequency for clock 'clk': 130.17 MHz (PASS at 120.00 MHz)
run 18, seed 2: Info: Max frequency for clock 'clk': 130.43 MHz (PASS at 120.00 MHz)
seed 3: Info: 1.48 ns logic, 6.37 ns routing
all:    Info:               DP16KD:      60/    208    28%
        Info:           TRELLIS_FF:    6783/  83640     8%
        Info:         TRELLIS_COMB:    8062/  83640     9%
        Info:         TRELLIS_RAMW:     167/  10455     1%
run 19, seed 1: Info: Max frequency for clock 'clk': 122.38 MHz (PASS at 120.00 MHz)
run 19, seed 1: Info: 2.94 ns logic, 5.23 ns routing
run 19, seed 2: Info: Max frequency for clock 'clk': 120.42 MHz (PASS at 120.00 MHz)
run 19, seed 2: Info: 2.02 ns logic, 6.29 ns routing
run 19, seed 3: ERROR: Max frequency for clock 'clk': 119.29 MHz (FAIL at 120.00 MHz)
run 19, seed 3: Info: 2.67 ns logic, 5.71 ns routing
run 19:         Info:         TRELLIS_COMB:    8091/  83640     9%
```

## Open

Run 17 meets 120 MHz on seeds 1 to 4, by 0.40 to 0.65 ns, run 18 on
seeds 1 and 2, and run 19 on seeds 1 and 2 by only 0.16 and 0.03 ns. Run 19
misses by 0.05 ns on seed 3 (seed 4 not run), so its margin is smaller than
run 17's on the same loop and queues, and none of its three worst paths is
in the logic that run 19 changed. No run of the whole device has placed
the new engine yet, so the margin that the device takes back is not known. Runs 13 to 16 show how far
one seed can move the result (99.8 to 128.2 MHz on similar netlists), so a
later change anywhere in the engine should be checked on three seeds again.

Run 19 is 7,487 LUT-equivalents (5,681 LUT4, 569 CCU2C, 167
TRELLIS_DPR16X4), within the 7,500 asked for. Run 18 was 7,595 because of
the follow-up queue's direct path, which run 19 no longer needs. Against 12,708 per
engine (hierarchical) or 11,632 (flat) before, with the eviction lists and
learning before sending included, it is still 4,000 less. nextpnr counts about
600 more COMB than the LUT-equivalent sum (8,091 against 7,487 at run 19),
and we have not traced the difference.

The EBR count is 60 per engine: the flow table takes 47 (420 bits at 2,048 x
9), the slot info 6 (195 bits at 512 x 36), the slot stamp, next pointer and
slot flow tables one each, and the two eviction lists two each.

## Run 20: walk check covers a decision in stage 6

The loop model of the seven-stage loop found that a receive event could
enter one cycle behind a decision that finishes learning and stamp the
cursor record ahead of the decision's late walk. The walk check now also
counts a decision of the flow in stage 6. Synthesized alone as before
(`synth_ecp5 -nowidelut`, flat) and placed and routed out of context at
120 MHz, static placer:

| Run | LUT4 | CCU2C | DPR16X4 | LUT-equivalents | TRELLIS_COMB | FF | EBR | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|---|---|---|
| 19 | 5,681 | 569 | 167 | 7,487 | 8,091 | 6,791 | 60 | 122.4 | 120.4 |
| 20 | 5,673 | 564 | 167 | 7,469 | 8,069 | 6,793 | 60 | 119.8 | 119.4 |

Run 20 misses 120 MHz by 0.02 and 0.04 ns. Its worst path on seed 1 runs
from the hand-over room flag through the report room and the report-first
choice into the candidate take and the eviction pop (5 LUT levels, 2.38 ns
logic and 5.96 ns routing), which is arbitration, not the walk check. The
engine's unit testbench (with the eviction-list and learning tests switched
on) and its mutant build pass on this state.

## Run 21: the read-ahead rule

The read-ahead change (commit 8a13588) adds a read-ahead flag to each slot's
stamp word, a bit per port to the flow entry and a check step that a
transmit report can queue. Synthesized alone as before (`synth_ecp5
-nowidelut`, flat) and placed and routed out of context at 120 MHz with the
static placer:

| Run | LUT4 | CCU2C | DPR16X4 | LUT-equivalents | FF | EBR | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|---|---|
| 20 | 5,673 | 564 | 167 | 7,469 | 6,793 | 60 | 119.8 | 119.4 |
| 21 | 5,742 | 589 | 168 | 7,592 | 6,838 | 60 | 121.3 | 121.1 |

```
Info: Max frequency for clock 'clk': 121.30 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock 'clk': 121.05 MHz (PASS at 120.00 MHz)
```

Both seeds meet 120 MHz, by 0.09 and 0.07 ns. The engine grew by 123
LUT-equivalents and keeps its 60 EBR, because the new bits fit the spare
widths of the stamp and flow-table RAMs.

## Run 22: loop forwarding

The same-flow hold now covers stages 1 to 3 only, and an operation that
reads its entry before the write of an operation 4, 5 or 6 cycles ahead of it
has landed takes the written word from the output register or a copy of it
(the engine document, Forwarding). The slot stamp and next pointer are
forwarded at distance 4. Synthesized alone as before (`synth_ecp5
-nowidelut`, flat) and placed and routed out of context at 120 MHz with the
static placer, on the working tree of this change, which sits on commit
d7d3c93 (the register unit's request register) from step 22a on. The first
rows are run 21's engine as it stands at commit 4ab4b57 and at d7d3c93,
synthesized the same way.

| Step | Change | LUT4 | CCU2C | DPR16X4 | LUT-eq | FF | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|---|---|---|
| 21 | hold of stages 1 to 6 (commit 4ab4b57) | 5,742 | 589 | 168 | 7,592 | 6,838 | 121.3 | 121.1 | | |
| 21 | the same with the register unit's request register (commit d7d3c93) | 5,782 | 599 | 168 | 7,652 | 6,888 | 120.7 | 121.3 | | |
| 22a | hold of 1 to 3, entry forwards (d = 5 and 6 from copies cleared by a combinational match), stamp and next forward | 6,746 | 599 | 168 | 8,616 | 7,815 | 117.0 | 112.0 | 119.8 | 112.9 |
| 22b | a decision's record type decoded in stage 4 | 6,738 | 582 | 168 | 8,574 | 7,813 | 115.3 | 118.1 | | |
| 22c | progress plus offset summed in stage 3, stage 4 compares in received space | 6,569 | 615 | 168 | 8,471 | 7,845 | 125.1 | 116.6 | | |
| 22d | every wide forward select and clear from a flip-flop | 6,494 | 605 | 168 | 8,376 | 7,845 | 123.6 | 119.2 | | |
| 22e | eviction-list pop registered | 6,519 | 615 | 168 | 8,421 | 7,847 | 114.7 | 126.5 | | |
| 22f | a head step's `unsent_seen` taken from the written entry at the output register | 6,509 | 615 | 168 | 8,411 | 7,846 | 122.6 | 114.1 | 124.4 | 117.7 |
| 22g | 22f with the stage 3 sum in its own block and the comments settled (no change in function) | 6,510 | 615 | 168 | 8,412 | 7,846 | 119.5 | 126.3 | 124.4 | 122.1 |
| 22h | the port choice of `unsent_seen` with constant indices, which Icarus needs (no change in function) | 6,518 | 598 | 168 | 8,386 | 7,846 | 125.9 | 121.3 | 124.2 | 117.4 |

Commit d7d3c93 meets 120 MHz on seeds 1 and 2 by 0.04 and 0.09 ns, with
the arbiter's hold flag into the eviction list count (seed 1) and the stage
4 arithmetic (seed 2) as its worst paths.

Step 22h is the design as it stands. It meets 120 MHz on seeds 1 and 2,
by 0.38 and 0.09 ns, with the register unit's counter adder into the counter
RAM (seed 1) and the stage 4 arithmetic (seed 2) as its worst paths. It
also meets 120 MHz on seed 3 (an arbiter candidate through the walk check
into the hold flag) and misses on seed 4 by 0.19 ns, in the register unit
(the request address decode through the take into the counter RAM). Steps
22f to 22h differ only in how Yosys maps the same function,
and their spread (114.1 to 126.3 MHz) is that of the seeds and the
netlists, not of a change in the logic. On all four seeds of 22g the worst
path lies in the register unit (the request address decode through the
take into the peek flag or the counter RAM, or the counter adder), which
this change does not touch.

```
22h seed 1: Info: Max frequency for clock 'clk': 125.85 MHz (PASS at 120.00 MHz)
22h seed 1: Info: 2.73 ns logic, 5.22 ns routing
22h seed 2: Info: Max frequency for clock 'clk': 121.32 MHz (PASS at 120.00 MHz)
22h seed 2: Info: 2.02 ns logic, 6.23 ns routing
22h seed 3: Info: Max frequency for clock 'clk': 124.21 MHz (PASS at 120.00 MHz)
22h seed 4: ERROR: Max frequency for clock 'clk': 117.37 MHz (FAIL at 120.00 MHz)
22h seed 4: Info: 1.84 ns logic, 6.68 ns routing
22g seed 1: ERROR: Max frequency for clock 'clk': 119.45 MHz (FAIL at 120.00 MHz)
22g seed 1: Info: 2.44 ns logic, 5.93 ns routing
22g seed 2: Info: Max frequency for clock 'clk': 126.25 MHz (PASS at 120.00 MHz)
22g seed 3: Info: Max frequency for clock 'clk': 124.41 MHz (PASS at 120.00 MHz)
22g seed 4: Info: Max frequency for clock 'clk': 122.12 MHz (PASS at 120.00 MHz)
22f seed 2: ERROR: Max frequency for clock 'clk': 114.10 MHz (FAIL at 120.00 MHz)
22f seed 4: ERROR: Max frequency for clock 'clk': 117.73 MHz (FAIL at 120.00 MHz)
22f seed 4: Info: 1.29 ns logic, 7.20 ns routing
```

Against commit d7d3c93 the forwarding costs 734 LUT-equivalents (10%) and
958 flip-flops (22h). The entry is 422 bits, and its three sources take two LUTs
a bit: the d = 5 choice at the entry register's input, and in stage 3 one
LUT that makes the d = 4 choice and ORs in the d = 6 copy. That copy and
the entry register are cleared by flip-flop resets rather than by gates,
which is where most of the flip-flops go. The stage 3 sum of 22c saved about
100 LUTs of carry-save layers in stage 4, and the hold's compares against
stages 4 and 5 are gone.

Step 22a first cleared the two copies from the match as it was formed in
stage 1, a LUT or two behind the grant, and on seed 2 of 22c that 422-wide
reset was the worst path (7.2 ns of routing). Step 22d registers every wide
select and clear, so each starts at a flip-flop. The other steps shorten
paths that were already near the limit in runs 19 to 21 and that the larger
netlist pushed over on some seeds: the stage 4 progress compare into the
walk operand (22a seeds 1 and 3, 22b seed 2), write-back into the follow-up
data through a 70-way select (22a seeds 2 and 4, 22e seed 1), and the
arbiter's eviction take into the eviction list's read position, 2.3 ns of
route away (22d seed 2, as in run 20).

In 22f too the worst path of seeds 1, 2 and 3 starts in the register unit.
Seed 4 of 22f ends in the new logic: the d = 4 select through the cursor
choice into the slot info EBR's address, with 3.6 ns of its 7.2 ns of
routing on the last net to an EBR placed far away. nextpnr names only the
worst path, so whether that path comes close on the other seeds is not
known. Not tried: a copy of the slot address logic near each slot table, or
taking the address in stage 3 from pointers chosen a stage earlier.

The registered eviction pop lets an eviction step see the old list head for
one more cycle. The pause of 16 cycles that the take starts already keeps
that head from being taken twice, and a simulation assertion checks that no
eviction step is taken within the pause. A scratch build without the pause
stops on that assertion in the eviction tests.

On the RTL of 22h the unit testbench passes, each of the six mutant builds
of `make -C tb/unit/engine mutants` fails at its named test, and the
gating cases smoke, loop_distance, release_fg, parked_stamps,
ack_clocked_bulk, dropped_peer, index_reuse, midconnection_delayed_ack,
syn_proxy, slow_responses_17, window_update, supersede_healthy,
cursor_stamped_head, ack_ordinal, duplicate_ack and burst_one_flow of the
top-level testbench pass (`flow/tb_cases.sh`, working tree on d7d3c93 with
other units' changes in progress). burst_one_flow sends 40 frames in its
window on both ports, back to back, and is still named in the known misses,
so the script reports it as listed but passing. The Icarus build of the
engine alone compiles. The full Icarus run, coverage and the netlist smoke
case were not run.

## Run 23: sweep phase, register unit and the forward's address select

Three changes on top of 22h, synthesized and placed as in run 22. The engine
takes the transmit run level (`replay`) and counts its sweep passes from its
rise, and the register unit takes a request only into an empty response
register, with its counter decode made as the request is loaded (23a).
Seed 1 of 23a then failed in the d = 4 forward: the select flop drives all
422 bits and also the pointer choice into the slot info address. The slot
address now has its own copy of that select, kept apart from the wide one
because it has no reset (23b). The register unit's shared counter adder
then set seeds 1 and 2, from the visit counter through the counter RAM's
read, the adder and the write data, and from the request address through
the adder into the read data. A visit now reads in one cycle and adds and
writes back in the next (23c). 23b was synthesized from a form of the
pointer choice that lint later flagged, with the same function as 23c's.

| Step | Change | LUT4 | CCU2C | DPR16X4 | LUT-eq | FF | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|---|---|---|
| 23a | replay input, register take from an empty response register | 6,560 | 615 | 168 | 8,462 | 7,849 | 108.5 | 122.1 | | 121.0 |
| 23b | own select for the slot address | 6,629 | 615 | 168 | 8,531 | 7,850 | 118.6 | 118.1 | 133.0 | 120.8 |
| 23c | counter visit split over two cycles | 6,574 | 615 | 168 | 8,476 | 7,889 | 121.1 | 127.3 | 123.0 | 121.3 |

Step 23c is the design as it stands and meets 120 MHz on all four seeds.
No worst path is in the register unit any more. They are the write-back
assembly into the output register (seed 1) and the stage 4 and stage 5
arithmetic on the entry (seeds 2 to 4), each with 6.0 to 6.6 ns of its
7.8 to 8.3 ns in routing.

```
23c seed 1: Info: Max frequency for clock 'clk': 121.11 MHz (PASS at 120.00 MHz)
23c seed 2: Info: Max frequency for clock 'clk': 127.29 MHz (PASS at 120.00 MHz)
23c seed 3: Info: Max frequency for clock 'clk': 122.99 MHz (PASS at 120.00 MHz)
23c seed 4: Info: Max frequency for clock 'clk': 121.34 MHz (PASS at 120.00 MHz)
```

## Run 24: generation rules, eviction list at timer start, gap base from the frame sent

Commit 62fb93b changes the engine in four places: a decision reads the
slot metadata of its port's tail and supersedes its own generation when the
tail is of a newer one, every operation that starts a flow's timer queues
the flow for eviction from the output register, the eviction step checks
the head's metadata, and the transmit report carries the frame's end so the
record length left the slot metadata. Synthesized and placed as in run 22,
two seeds side by side with four full-device seeds beside them.

| Step | LUT4 | CCU2C | DPR16X4 | LUT-eq | FF | EBR | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|---|---|
| 23c | 6,574 | 615 | 168 | 8,476 | 7,889 | 60 | 121.1 | 127.3 |
| 24 | 6,578 | 630 | 168 | 8,510 | 7,875 | 60 | 126.8 | 124.5 |

Both seeds meet 120 MHz. The worst paths are stage 4 into the stage 5
register (seed 1, 7.89 ns) and the d = 4 forward's address select into the
slot metadata RAM (seed 2, 8.03 ns). Seeds 3 and 4 were not run.

```
24 seed 1: Info: Max frequency for clock 'clk': 126.76 MHz (PASS at 120.00 MHz)
24 seed 2: Info: Max frequency for clock 'clk': 124.49 MHz (PASS at 120.00 MHz)
```

## Run 25: done ends and the free list's check (27ab13d)

Commit 27ab13d lets a head count as waiting once the other end is done,
an OR into the peer compare and the sweep's offset wait, and adds a
simulation-only check to the free list. Synthesized and placed as in run
24, two seeds side by side with four full-device seeds beside them.

| Step | LUT4 | CCU2C | DPR16X4 | LUT-eq | FF | EBR | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|---|---|
| 24 | 6,578 | 630 | 168 | 8,510 | 7,875 | 60 | 126.8 | 124.5 |
| 25 | 6,624 | 630 | 168 | 8,556 | 7,875 | 60 | 124.9 | 120.7 |

Both seeds meet 120 MHz. The worst paths are READ_AHEAD_LIMIT into the
read-ahead counter's adder (seed 1, 8.01 ns) and stage 4's opening check
into the stage 5 register (seed 2, 8.28 ns). Seeds 3 and 4 were not run.

```
25 seed 1: Info: Max frequency for clock 'clk': 124.89 MHz (PASS at 120.00 MHz)
25 seed 2: Info: Max frequency for clock 'clk': 120.74 MHz (PASS at 120.00 MHz)
```

## Run 26: learning only from a received SYN (85d2fc2)

Commit 85d2fc2 gives the receive operation the segment's SYN flag and adds
it to the two learning conditions of stage 4. Synthesized and placed as in
run 25, two seeds side by side with two full-device seeds and the rate
cases beside them.

| Step | LUT4 | CCU2C | DPR16X4 | LUT-eq | FF | EBR | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|---|---|
| 25 | 6,624 | 630 | 168 | 8,556 | 7,875 | 60 | 124.9 | 120.7 |
| 26 | 6,622 | 630 | 168 | 8,554 | 7,879 | 60 | 127.8 | 123.4 |

Both seeds meet 120 MHz. The worst paths are stage 4's received progress
into the stage 5 register (seed 1, 7.83 ns) and the hand-over room flag
into the eviction pause (seed 2, 8.10 ns). Seeds 3 and 4 were not run.

```
26 seed 1: Info: Max frequency for clock 'clk': 127.75 MHz (PASS at 120.00 MHz)
26 seed 2: Info: Max frequency for clock 'clk': 123.40 MHz (PASS at 120.00 MHz)
```

## Run 27: the sent acknowledgment count (186b09b)

Commit 186b09b adds a 4-bit sent acknowledgment count to each direction of
the flow entry (430 bits instead of 422), compares it with the record's
ordinal in stage 5's peer compare when `sent_ack` equals the awaited value,
and lets a report that repeats `sent_ack` queue the check step. Synthesized
and placed as in run 26, four seeds side by side with five full-device seeds
beside them (run 13 of runs/pnr).

| Step | LUT4 | CCU2C | DPR16X4 | LUT-eq | FF | EBR | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|---|---|---|
| 26 | 6,622 | 630 | 168 | 8,554 | 7,879 | 60 | 127.8 | 123.4 | | |
| 27 | 6,711 | 630 | 168 | 8,643 | 7,936 | 61 | 119.9 | 133.4 | 122.3 | 123.7 |

Seeds 2 to 4 meet 120 MHz, and seed 1 misses it by 0.01 ns. Seed 1's worst
path runs from the sender direction at the write-back's input through the
entry assembly into the output register (8 LUT levels, 1.65 ns logic and
6.69 ns routing). Seeds 2 to 4 end in the register unit, from the request
address through the response data select (7.5 to 8.2 ns). The flow table
takes one EBR more (48 at 2,048 x 9), so the engine has 61. We take the 89
LUT-equivalents added to be the count's compare and increment and the entry's
8 new bits through the two forward selects (about two LUTs a bit). No
synthesis that keeps the hierarchy was run to confirm that split.

```
27 seed 1: ERROR: Max frequency for clock 'clk': 119.86 MHz (FAIL at 120.00 MHz)
27 seed 1: Info: 1.65 ns logic, 6.69 ns routing
27 seed 2: Info: Max frequency for clock 'clk': 133.37 MHz (PASS at 120.00 MHz)
27 seed 3: Info: Max frequency for clock 'clk': 122.25 MHz (PASS at 120.00 MHz)
27 seed 4: Info: Max frequency for clock 'clk': 123.66 MHz (PASS at 120.00 MHz)
27:        Info:         TRELLIS_COMB:    9265/  83640    11%
```

## Run 28: occurrences on the sent side (d866c85)

Commit d866c85 counts a report that repeats `sent_ack` only when the record is
a pure ACK or its recorded sequence end is beyond `sent_seq`, which adds a
32-bit equality and reuses the serial compare of the sent sequence end in
stage 5. Synthesized and placed as in run 27, four seeds side by side with
five full-device seeds beside them (run 14 of runs/pnr).

| Step | LUT4 | CCU2C | DPR16X4 | LUT-eq | FF | EBR | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|---|---|---|
| 27 | 6,711 | 630 | 168 | 8,643 | 7,936 | 61 | 119.9 | 133.4 | 122.3 | 123.7 |
| 28 | 6,724 | 630 | 168 | 8,656 | 7,936 | 61 | 128.2 | 124.9 | 124.3 | 122.3 |

All four seeds meet 120 MHz. Seeds 1 and 2 end in stage 4, from the
operation or the entry register into the prepared walk operand (1.65 ns
logic, 6.1 to 6.4 ns routing). Seed 3 runs from the eviction wish into the
candidate's flow match, and seed 4 from the record candidate's last flag
into a candidate register's reset. None runs through the report decision
that changed. We take the 13 LUTs added to be the equality, without a
synthesis that keeps the hierarchy to confirm it.

```
28 seed 1: Info: Max frequency for clock 'clk': 128.21 MHz (PASS at 120.00 MHz)
28 seed 2: Info: Max frequency for clock 'clk': 124.92 MHz (PASS at 120.00 MHz)
28 seed 3: Info: Max frequency for clock 'clk': 124.32 MHz (PASS at 120.00 MHz)
28 seed 4: Info: Max frequency for clock 'clk': 122.26 MHz (PASS at 120.00 MHz)
28:        Info:         TRELLIS_COMB:    9278/  83640    11%
```
