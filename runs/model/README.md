# Model checking of the gating rules and the engine loop

## Acknowledgment occurrences

The message model counted every sent segment that repeated the sent
acknowledgment, and every received segment that repeated the
acknowledgment progress. It now counts occurrences on both sides, as the
engine does: a repeat counts only as a pure ACK, or on the sent side when
its recorded sequence end is beyond the sent sequence end, or on the
receive side when it has just moved sequence progress or taught the
offset. Scenario 10 is the smallest recording that needs the rule: the
even end sends data D (8 to 10, acknowledgment 2), its retransmission D'
and a pure ACK W (10 to 10, acknowledgment 2), and the odd end's only
record waits for W with ordinal 2. `FIX_SENT_OCCURRENCE: false` puts back
the old sent rule as variant retransmit, and `FIX_RECEIVED_OCCURRENCE:
false` the old receive rule as variant received. Both stop in scenario 10
with a lossless DUT, retransmit on "lossless flow timed out before its peer
was sent" (D and D' reported, sent count 2, W still unread) and received on
"gated record left before its peer came back" (D' raised the count to 2).
The model needed the receive rule for scenario 10 to pass at all, because
with the old one D' stamps the record early, which is what variant received
shows.

With the receive rule in place, variant duplicate was no longer caught. A
first run, with scenario 10 added but not yet 11, explored 550,101 states in
114 s with no error, and the Makefile stopped with "FAIL: mutant replay_messages_duplicate
was not caught", because every repeat ahead of an awaited record in
scenarios 0 to 10 is a data segment, whose copy now moves nothing. Scenario
11 (two pure ACKs with acknowledgment 2, the odd end's record awaiting the
second) shows the limit that remains, a copied pure ACK, and the variant
stops there after 7,509 states with a lossy DUT. Two cover points were
added, a sent and a received repeat that is no occurrence (hit 90 and 190
times).

We ran `make -C formal model LOOP_THREADS=3` and then `make -C formal
mutants -j3` (rumur 2025.02.02, `cc -O2 -mcx16`, `timeout 300`) with
`BUILD` set to a folder of our own, on the tree of commit 0dbb893 with this
change. They took 135 s and 154 s of wall time, and all 20 variants were
caught. The loop model is unchanged, because it has no acknowledgment
direction, and gave its usual counts.

```
replay_messages: exit 0
	94047 states, 279101 rules fired in 4s.
engine_loop: exit 0
	7007499 states, 13586046 rules fired in 93s.
replay_messages_ordinal: exit 1
	4238 states, 9066 rules fired in 0s.
caught: replay_messages_ordinal
replay_messages_duplicate: exit 1
	7509 states, 18738 rules fired in 1s.
caught: replay_messages_duplicate
replay_messages_sentordinal: exit 1
	2001 states, 3879 rules fired in 0s.
caught: replay_messages_sentordinal
replay_messages_retransmit: exit 1
	8291 states, 19343 rules fired in 1s.
caught: replay_messages_retransmit
replay_messages_received: exit 1
	19910 states, 50885 rules fired in 1s.
caught: replay_messages_received
```

| Run | States | Rules fired | Time | Result |
|---|---|---|---|---|
| replay_messages | 94,047 | 279,101 | 4 s | no error, 24 of 24 covers hit |
| engine_loop (unchanged, three threads) | 7,007,499 | 13,586,046 | 93 s | no error, 12 of 12 covers hit |
| replay_messages retransmit | 8,291 | 19,343 | 1 s | stops on "lossless flow timed out before its peer was sent", scenario 10, lossless DUT, 11 rules after the start state |
| replay_messages received | 19,910 | 50,885 | 1 s | stops on "gated record left before its peer came back", scenario 10, lossless DUT, 14 rules |
| replay_messages duplicate | 7,509 | 18,738 | 1 s | stops on "gated record left before its peer came back", scenario 11, lossy DUT |
| replay_messages ordinal, sentordinal | 4,238, 2,001 | | 0 s | each stops on its expected error, now first in scenario 10 |
| replay_messages nosyn, cursor, supersede, generation, done, synloss | 2,279 to 78,350 | | 0 to 7 s | each stops on its expected error in the same scenario as before |
| engine_loop variants | as before | | 0 to 27 s | each stops on its expected error after the same number of cycles |

| | Before (commit 0dbb893) | After (this run) |
|---|---|---|
| sent repeat counted | every one | pure ACK, or recorded end beyond the sent sequence end |
| received repeat counted | every one | pure ACK, or one that moved sequence progress or taught the offset |
| message model | 92,624 states, 275,542 rules, 5 s, 22 covers, 10 scenarios | 94,047 states, 279,101 rules, 4 s, 24 covers, 12 scenarios |
| variants caught | 18 of 18 | 20 of 20 |

The before figures are from `make` of the unchanged replay_messages on the
same machine. Variants ordinal and sentordinal now stop in scenario 10,
whose traces are shorter than those of scenario 4. Hand runs with scenarios
10 and 11 left out stopped in scenario 4 with the earlier counts (40,856
states for ordinal, 34,111 for sentordinal). With scenario 11 left out,
variant duplicate again found no error (550,101 states, 107 s). Two hand
runs gave scenario 10's record ordinal 3, as a host that counted D' would,
and the fixed model and variant retransmit both stopped on "flow timed out
with a lossless DUT" (44,024 states each), so such a record can never be
satisfied whichever sent rule the engine has.

Not checked: the scenarios' ordinals are written by hand, so the host's
count of occurrences is not modelled. No scenario has a retransmission
that carries part of its sequence space beyond the sent sequence end, a
repeated acknowledgment on the segment that teaches the offset, or a
saturated count. The walk compares the count after the event with the
ordinal, as the engine does, and does not ask whether the event itself
counted. The check step that a counted sent repeat queues is still outside
the model, as noted below.

## Sent acknowledgment count

The message model took the peer of an acknowledgment-kind head as sent once
the highest sent acknowledgment of the other direction reached the awaited
value, whatever the record's ordinal, as the engine did. A head with ordinal
2 then aged from the first segment with that acknowledgment on, although the
second one had not been sent. The model now keeps a sent acknowledgment
count per direction, updated at the transmit report (1 when the sent
acknowledgment moves, one more for each further sent segment with ACK set
and the same acknowledgment, saturating at 3). The peer has left when the
sent acknowledgment equals the awaited value with a count of at least the
ordinal, or is past it, or the other end is done. The count is undefined
until the direction's first segment with ACK set is reported and again when
the entry is closed. `FIX_SENT_ORDINAL: false` puts back the old rule as
variant sentordinal.

No check stopped the old rule. Run with the variant alone, the model
explored its 93,200 states with no error and the Makefile stopped with
"FAIL: mutant replay_messages_sentordinal was not caught", because a
lossless run never lets the sweep time out a healthy flow, and the early
timer had always ended by the time nothing could move. The sweep now may
also time out a flow, with a lossless DUT, whose running timer waits for a
segment that has not left the other port (neither it nor a later record of
its flow has been sent there), since the recorded gap ahead of such a
segment can be longer than the timeout, and that timeout stops the run on
"lossless flow timed out before its peer was sent". Scenario 4 already has
the case at its size, so no scenario was added: the even end's first
segment with acknowledgment 2 comes back, the odd record gated on it
leaves, and its report makes the ordinal-2 record the head before the even
port has read the second segment. The trace is 18 rules long. A cover
point for a report that repeats the sent acknowledgment and starts a timer
is hit 304 times.

We ran `make -C formal model` and then `make -C formal mutants` (rumur
2025.02.02, `cc -O2 -mcx16`, `timeout 300`, loop model on four threads,
message model on two) on the tree of commit 1db43ab with this change. Both
took 8 min 59 s of wall time together, and all 18 variants were caught.

```
replay_messages: exit 0
	92624 states, 275542 rules fired in 4s.
engine_loop: exit 0
	7007499 states, 13586046 rules fired in 64s.
replay_messages_cursor: exit 1
	77023 states, 228811 rules fired in 7s.
caught: replay_messages_cursor
replay_messages_duplicate: exit 1
	165527 states, 664186 rules fired in 18s.
caught: replay_messages_duplicate
replay_messages_generation: exit 1
	41057 states, 115688 rules fired in 4s.
caught: replay_messages_generation
replay_messages_sentordinal: exit 1
	34111 states, 94014 rules fired in 3s.
caught: replay_messages_sentordinal
```

| Run | States | Rules fired | Time | Result |
|---|---|---|---|---|
| replay_messages | 92,624 | 275,542 | 4 s | no error, 22 of 22 covers hit |
| engine_loop (unchanged, four threads) | 7,007,499 | 13,586,046 | 64 s | no error, 12 of 12 covers hit |
| replay_messages sentordinal | 34,111 | 94,014 | 3 s | stops on "lossless flow timed out before its peer was sent", scenario 4, lossless DUT |
| replay_messages cursor, duplicate, generation | 77,023, 165,527, 41,057 | | 4 to 18 s | each stops on its expected error |
| replay_messages nosyn, ordinal, supersede, done, synloss | as before | | 0 to 3 s | each stops on its expected error |
| engine_loop variants | as before | | 0 to 23 s | each stops on its expected error after the same number of cycles |

| | Before (commit 1db43ab) | After (this run) |
|---|---|---|
| acknowledgment-kind peer left | sent acknowledgment at or past the awaited value | sent acknowledgment equal with a count of at least the ordinal, or past it |
| lossless sweep | times out only scenarios 7 and 8 | also any flow waiting on an unsent segment, which is an error |
| message model | 93,200 states, 277,522 rules, 4 s, 21 covers | 92,624 states, 275,542 rules, 4 s, 22 covers |
| variants caught | 17 of 17 | 18 of 18 |

The message model has fewer states because scenario 4's ordinal-2 head
starts its timer later, so the lossy run has fewer places to time out or
evict. The lossless timeout rule adds none, since with the new rule it
never fires. The before figures are from `make` of the unchanged
replay_messages on the same machine.

A hand run that also undefines every other direction field when the entry
is closed (those fields are otherwise only undefined when a generation
opens) explored 85,964 states with no error and every cover hit. The model
keeps them as they were.

Not checked: the model has no check step and no stamp time of a waiting
record. It takes every timer afresh after each operation, so the rule that a
report repeating the sent acknowledgment queues the check step, and the
other places where the engine makes the compare (the stream decision, the
record at which a walk stops, the sweep step), are not checked by either
model. No test case was written for the counterexample here.

## Learning only from a received SYN

Both models learned a direction that starts with SYN from its first
received segment, whatever it carried, as the engine did. No scenario of
the message model let a later segment of such a direction come back ahead
of its SYN, so the offset check there never saw the case, and the loop
model had no drop at all. The models now follow the engine's rule: only a
received SYN teaches the offset and sequence progress of such a direction,
only a SYN is kept as pending before the flow start is read, and any other
segment ahead of the SYN moves neither (acknowledgment progress still
moves).

The message model's frames carry the SYN flag, and scenario 9 is a
handshake with the odd end's FIN ungated behind its SYN-ACK. Variant
synloss puts the old rule back and stops in scenario 9 with a lossy DUT:
the SYN-ACK is held back in the DUT, the FIN comes back first and teaches
offset 12 where the DUT used 11. The loop model gained a second start state
in which the DUT drops flow 0's segment 0 (its SYN), and a check that
every learned offset is the DUT's. Its variant synloss stops after 11
cycles on the pending path (segment 1 kept as pending ahead of the
flow-start decision, learning finished with offset 0 where the DUT used
6). A hand run with the old rule in the learning branch alone stopped on
the same error after 14 cycles (168,037 states), segment 1 arriving after
the decision.

We ran `make model` (rumur 2025.02.02, `cc -O2 -mcx16`, `timeout 300`) on
a clean tree whose formal/ folder and Makefile are those of commit 8675a61. It took 9 min 57 s of wall time, and all
17 variants were caught.

```
replay_messages: exit 0
	93200 states, 277522 rules fired in 5s.
engine_loop: exit 0
	7007499 states, 13586046 rules fired in 84s.
engine_loop_synloss: exit 1
	65231 states, 131999 rules fired in 3s.
caught: engine_loop_synloss
replay_messages_synloss: exit 1
	24210 states, 63973 rules fired in 2s.
caught: replay_messages_synloss
```

| Run | States | Rules fired | Time | Result |
|---|---|---|---|---|
| replay_messages | 93,200 | 277,522 | 5 s | no error, 21 of 21 covers hit |
| engine_loop (four threads) | 7,007,499 | 13,586,046 | 84 s | no error, 12 of 12 covers hit |
| engine_loop synloss | 65,231 | 131,999 | 3 s | stops on "offset learned from a segment other than the SYN" after 11 cycles, lost SYN |
| replay_messages synloss | 24,210 | 63,973 | 2 s | stops on "offset learned from a segment other than the first", scenario 9, lossy DUT |
| engine_loop short, gap2, d4, d5, d6, slot, nowalk, latewalk | 12,523 to 697,000 | | 0 to 28 s | each stops on its expected error after the same number of cycles as before |
| replay_messages nosyn, cursor, ordinal, supersede, duplicate, generation, done | 2,019 to 165,282 | | 0 to 19 s | each stops on its expected error |

| | Before (commit c43b852) | After (commit 8675a61) |
|---|---|---|
| learning of a SYN direction | first received segment | received SYN only |
| kept as pending | first segment | SYN only |
| message model | 90,984 states, 20 covers, 9 scenarios | 93,200 states, 21 covers, 10 scenarios |
| loop model | 6,759,140 states, 11 covers, one start state | 7,007,499 states, 12 covers, a second start state with the SYN lost |
| variants caught | 15 of 15 | 17 of 17 |

The loop variants count more states than before because the search
explores the lost-SYN run beside the normal one until it stops. Their
traces all start in the normal run and have the lengths given below. The
cursor-pop variant, run by hand, again found no error at the model's
7,007,499 states (80 s on four threads).

Not checked: the message model never delivers a segment other than a SYN
before its end's flow start is read, because only the answering DUT of
scenario 5 does that and it sends a SYN-ACK. A hand run with the old rule
in the pending branch alone explored the model's 93,200 states with no
error, so that half of the rule is checked only by the loop model. After a
lost SYN the loop model checks that flow 0 learns nothing and hands over
nothing, not that the flow times out, because timers are outside it.

## Done ends

The message model's head now also waits, and its flow's timer runs, once the
other end is done: its last record has been reported sent or its empty-end
marker taken. Empty-end markers are modelled, taken at once by the stream
decision. Scenario 7 is a flow recorded on the even end only (SYN and an ACK
segment) with the marker on the odd port, and scenario 8 a handshake whose
SYN-ACK is the odd end's last record, with an even-end data segment gated on
progress beyond it. Both must time out through a lossless DUT. Variant done
puts back the old rule and stops in a deadlock of scenario 7 with a lossless
DUT: the ACK segment waits for an offset that the odd end never teaches, and
no timer runs. In one run of that variant with scenario 7 taken out, scenario
8 deadlocked in the same way after 17,792 states. `make model` on commit
c43b852 took 8 min 5 s, and all 15 variants were caught.

| Run | States | Rules fired | Time | Result |
|---|---|---|---|---|
| replay_messages | 90,984 | 272,653 | 4 s | no error, 20 of 20 covers hit |
| engine_loop (unchanged, four threads) | 6,759,140 | 13,029,598 | 88 s | no error, 11 of 11 covers hit |
| replay_messages done | 5,021 | 11,369 | 0 s | stops on "deadlock", scenario 7, lossless DUT |
| replay_messages nosyn, cursor, ordinal, supersede, duplicate, generation | 1,852 to 158,967 | | 0 to 18 s | each stops on its expected error |
| engine_loop variants | as before | | 1 to 19 s | each stops on its expected error |

The other message variants count more states because scenarios 7 and 8 add
four start states. `make model` on a431467 itself, before the change, gave
90,503 states for replay_messages and the figures of the section below.

## Records behind a newer generation

The message model gained scenario 6, index reuse in which the even port reads
generation 1's SYN between generation 0's SYN and its last record, and the
rule that a record of the open generation whose port's parking list ends in
a newer generation's record supersedes its generation at its decision and is
discarded. The walk now steps over a record of an older generation, and a
head of an older or closed generation is discarded. Variant generation puts
back the old rule (park behind, and a walk that stops at any other
generation) and stops in a deadlock of scenario 6 with a lossless DUT: the
parked SYN waits for generation 0 to finish, generation 0 waits for the
record behind it, and no timer runs. We ran `make -C formal model mutants
LOOP_THREADS=2` on the working tree of this change on top of commit 86ad92f.

| Run | States | Rules fired | Time | Result |
|---|---|---|---|---|
| replay_messages | 90,503 | 271,735 | 4 s | no error, 18 of 18 covers hit |
| engine_loop (unchanged, two threads) | 6,759,140 | 13,029,598 | 143 s | no error, 11 of 11 covers hit |
| replay_messages generation | 38,818 | 111,149 | 4 s | stops on "deadlock", scenario 6, lossless DUT |
| replay_messages nosyn, cursor, ordinal, supersede, duplicate | 1,634 to 158,187 | | 0 to 20 s | each stops on its expected error |
| engine_loop variants | as below | | 0 to 18 s | each stops on its expected error |

The other message variants count more states because scenario 6 adds two
start states. The whole run took 8 min 7 s.

## Forwarded loop

We changed the loop model to the forwarded loop: a same-flow hold over
stages 1 to 3, entry bypasses into stage 3 from the output register
(distance 4), history 1 (distance 5) and history 2 (distance 6), and the
slot stamp and next-pointer bypass at distance 4. A flow-table read on the
edge that writes the same entry now gives an undefined word instead of
stopping the run, and the run stops only if that word reaches stage 3
without a bypass. We ran `make -C formal model` and `make -C formal mutants`
with rumur 2025.02.02, `cc -O2 -mcx16` and `timeout 300`, on the working
tree of the forwarding change on top of commit 4ab4b57. The loop model ran
on four threads (`LOOP_THREADS`), the message model on two and every variant
on one.

| Run | States | Rules fired | Time | Result |
|---|---|---|---|---|
| replay_messages | 83,881 | 252,101 | 5 s | no error, 17 of 17 covers hit |
| engine_loop | 6,759,140 | 13,029,598 | 97 s | no error, 11 of 11 covers hit |
| engine_loop short (hold of stages 1 and 2) | 10,519 | 19,040 | 0 s | stops on "stale entry with its flow in stages 4 to 6" after 9 cycles |
| engine_loop gap2 (hold of stages 1 and 3) | 6,427 | 11,345 | 0 s | stops on "stale entry with its flow in stages 4 to 6" after 8 cycles |
| engine_loop d4 (no bypass from the output register) | 15,343 | 29,482 | 1 s | stops on "stale entry with its flow in the output register" after 10 cycles |
| engine_loop d5 (no bypass from history 1) | 26,635 | 50,679 | 1 s | stops on "stale entry with its flow in history 1" after 11 cycles |
| engine_loop d6 (no bypass from history 2) | 40,254 | 85,663 | 2 s | stops on "flow entry read on the edge that writes it" after 12 cycles |
| engine_loop slot (no stamp or next-pointer bypass) | 465,415 | 1,000,837 | 26 s | stops on "slot metadata read on the edge that writes it" after 24 cycles |
| engine_loop nowalk (no walk check) | 280,007 | 605,676 | 14 s | stops on "record stamped by a segment other than its peer" after 18 cycles |
| engine_loop latewalk (decisions in the walk check only in stage 6) | 273,694 | 593,505 | 13 s | stops on "record stamped by a segment other than its peer" after 18 cycles |
| replay_messages nosyn, cursor, ordinal, supersede, duplicate | 1,449 to 148,664 | | 0 to 19 s | each stops on its expected error, as before |

`make model` on commit 512f784, where the models are unchanged, gave the
same state counts, with engine_loop in 104 s, and caught every variant.

The cycle counts are the lengths of the error traces, from reset to the
failing edge. The whole of `make model` took 2 min 33 s and `make mutants`
4 min 12 s with two jobs, most of it in compiling the generated C.

```
replay_messages: exit 0
	83881 states, 252101 rules fired in 5s.
engine_loop: exit 0
	6759140 states, 13029598 rules fired in 97s.
engine_loop_short: exit 1
	10519 states, 19040 rules fired in 0s.
caught: engine_loop_short
engine_loop_gap2: exit 1
	6427 states, 11345 rules fired in 0s.
caught: engine_loop_gap2
engine_loop_d4: exit 1
	15343 states, 29482 rules fired in 1s.
caught: engine_loop_d4
engine_loop_d5: exit 1
	26635 states, 50679 rules fired in 1s.
caught: engine_loop_d5
engine_loop_d6: exit 1
	40254 states, 85663 rules fired in 2s.
caught: engine_loop_d6
engine_loop_slot: exit 1
	465415 states, 1000837 rules fired in 26s.
caught: engine_loop_slot
engine_loop_nowalk: exit 1
	280007 states, 605676 rules fired in 14s.
caught: engine_loop_nowalk
engine_loop_latewalk: exit 1
	273694 states, 593505 rules fired in 13s.
caught: engine_loop_latewalk
replay_messages_nosyn: exit 1
	2153 states, 4521 rules fired in 0s.
caught: replay_messages_nosyn
replay_messages_cursor: exit 1
	68226 states, 205134 rules fired in 7s.
caught: replay_messages_cursor
replay_messages_ordinal: exit 1
	33393 states, 94893 rules fired in 4s.
caught: replay_messages_ordinal
replay_messages_supersede: exit 1
	1449 states, 2912 rules fired in 0s.
caught: replay_messages_supersede
replay_messages_duplicate: exit 1
	148664 states, 601761 rules fired in 19s.
caught: replay_messages_duplicate
```

The first run of the forwarded model, with the walk check as it was
modelled for the hold of six stages (a decision counted only in stage 6,
and only when it queues a walk), stopped after 110,327 states on four threads on "record stamped by a
segment other than its peer". A segment of the even direction was pending,
the even end's flow-start decision finished learning and queued its late
walk from the output register, and the next segment was issued four cycles
behind the decision, while it was in stage 5. Its walk check had been
registered with the decision in stage 4, where nothing counted it, and the
entry bypass from the output register correctly gave it the learned entry,
so it stamped the parked record with its own time ahead of the late walk.
We counted every decision of the flow in stages 1 to 6 in the walk check and
the model passed. The forwarded RTL counts the same. The old form is kept as
variant latewalk. Each counterexample is a case of the engine unit
testbench's forward tests (forward decisions for short, gap2, d4, d5 and d6,
forward late walk for latewalk and slot).

A variant that leaves the cursor on a record that the head step hands over
(`POP_CURSOR: false`) again explored exactly the model's 6,759,140 states
with no error (202 s on two threads, run by hand), so it stays out of the
variant list.

| | Loop without bypasses (commit 1d3ba19) | Forwarded loop (this run) |
|---|---|---|
| hold | stages 1 to 6 | stages 1 to 3 |
| bypasses | none | entry from output register, history 1, history 2; slot stamp and next pointer from the output register |
| read on the write edge | stops the run | undefined word, stops the run only if used unbypassed |
| walk check, decisions | in stage 6, when the result queues a walk | every decision in stages 1 to 6 |
| states, time | 4,379,787, 151 s on two threads | 6,759,140, 97 s on four threads |
| variants | 4 | 8 |

Not checked by this model: the read-ahead flag and count, `cursor_ahead`,
the eviction lists and `queued` bits, check, sweep, eviction, clear and peek
steps, and everything listed under the earlier run below. Whether the RTL
builds the bypasses as the model does is shown only by the unit testbench
(tb/unit/engine, forward tests), not by the model.

## Loop without bypasses

This is the earlier run. We ran `make model` with rumur 2025.02.02 (Debian
package), compiling the generated C with `cc -O2 -mcx16` and running each
verifier under `timeout 300`, on the working tree of the loop rebuild on top
of commit 0b720c1. The loop model then followed the engine RTL as rebuilt
for area and timing: seven stages, tables written from the output register,
no bypass, a same-flow hold over stages 1 to 6, shared event and decision
candidates, and learning before sending. The models are described in
doc/formal_models.rst.

### Results

| Run | States | Rules fired | Time | Result |
|---|---|---|---|---|
| replay_messages | 83,881 | 252,101 | 5 s | no error, 17 of 17 covers hit |
| engine_loop | 4,379,787 | 8,634,709 | 151 s | no error, 6 of 6 covers hit |
| engine_loop short (hold without stage 6) | 12,276 | 26,227 | 1 s | stops on "flow entry read on the edge that writes it" |
| engine_loop gap3 (hold without stage 3) | 10,643 | 19,743 | 1 s | stops on "entry read before an earlier write of its flow landed" |
| engine_loop nowalk (no walk check) | 272,784 | 601,638 | 16 s | stops on "record stamped by a segment other than its peer" |
| engine_loop latewalk (walk check without a decision in stage 6, as the RTL had before run 20 of the engine) | 269,521 | 596,487 | 16 s | stops on "record stamped by a segment other than its peer" |
| replay_messages nosyn, cursor, ordinal, supersede, duplicate | 1,449 to 148,664 | | 0 to 22 s | each stops on its expected error |

The whole of `make model` took 599 s (about 10 min) of wall time, most of
it in compiling the generated C. The loop model ran in 137 s and 151 s in two
runs on the shared machine.

Summary lines as printed:

```
replay_messages: exit 0
	83881 states, 252101 rules fired in 5s.
engine_loop: exit 0
	4379787 states, 8634709 rules fired in 151s.
engine_loop_short: exit 1
	12276 states, 26227 rules fired in 1s.
caught: engine_loop_short
engine_loop_gap3: exit 1
	10643 states, 19743 rules fired in 1s.
caught: engine_loop_gap3
engine_loop_nowalk: exit 1
	272784 states, 601638 rules fired in 16s.
caught: engine_loop_nowalk
engine_loop_latewalk: exit 1
	269521 states, 596487 rules fired in 16s.
caught: engine_loop_latewalk
replay_messages_nosyn: exit 1
	2153 states, 4521 rules fired in 0s.
caught: replay_messages_nosyn
replay_messages_cursor: exit 1
	68226 states, 205134 rules fired in 7s.
caught: replay_messages_cursor
replay_messages_ordinal: exit 1
	33393 states, 94893 rules fired in 4s.
caught: replay_messages_ordinal
replay_messages_supersede: exit 1
	1449 states, 2912 rules fired in 0s.
caught: replay_messages_supersede
replay_messages_duplicate: exit 1
	148664 states, 601761 rules fired in 22s.
caught: replay_messages_duplicate
```

### Loop model, before and after

| | Six-stage loop (commit 19b8f31) | Seven-stage loop (this run) |
|---|---|---|
| stages | read, register, slot read, register, compute, write-back | read, register, slot read, register, three stages of work, output register |
| forwarding | 3 entry and 3 slot bypasses | none |
| holds | moved pointer (1 to 2 cycles), walk order | any same-flow operation in stages 1 to 6, walk order, arrival order |
| arbitration | any legal operation, chosen freely | the engine's candidates and grant order, with its one-cycle registers |
| operations | receive, decision, report, walk | receive, decision on both ports, report, head step, walk, late walk |
| learning | first segment against a stored number | also before sending, finished by the flow-start decision |
| size | flow 0: 2 segments, 3 records; flow 1: 1 segment, 2 records | flow 0 the same with its even flow start; flow 1: 1 segment, 1 record, not reported |
| states, time | 6,414,903, 86 s | 4,379,787, 151 s |
| variants | 6 | 4 |

A draft with flow 1 at two records and its transmit report modelled finished
with no error at 7,266,274 states in 276 s. That is too close to the limit on
a shared machine, so flow 1 was cut to one record whose report never comes.

### Faults found

The first run of the new loop model stopped after 1,861,992 states on
"record stamped by a segment other than its peer". A segment of the even
direction arrived before the even end's flow-start record and was kept
pending. The flow-start decision finished learning and queued a late walk
from its output register, but the next segment was issued in that very
cycle. Its walk check had been registered while the decision sat in stage 6,
and the check counts only receive events and walk steps there. The segment
stamped the cursor record with its own time, ahead of the late walk, so the
record is due later than the rule gives (never earlier). The engine RTL had
this check as the model's latewalk variant. The committed model counts a
stage-6 operation whose result queues a walk step. The RTL now counts every
decision of the flow in stage 6, which covers that term and holds a receive
event one cycle longer in some cases; the model was not rerun with the
RTL's wider term. The case is described in tests/cases/formal_late_walk.

The message model now keeps only the first segment of a pending direction
and stores a first sequence number only from a flow-start record with SYN,
as the engine does. Its state count did not change, because no scenario
sends a second segment of a direction while learning is pending. A cover
for that event, added first, was not hit and failed the run, so it was
removed.

### Checks seen to fail

A cursor-pop variant (the head step leaves the cursor on the record it hands
over) ran to "No error found" at the model's own 4,379,787 states, and the
Makefile stopped with "FAIL: mutant engine_loop_nopop was not caught". In the
new loop the walk step always reaches its candidate before the transmit
report of the record it would step over, so the variant is equivalent here
and was dropped. The message model with the unhit cover stopped with
"FAIL: replay_messages reports errors".

### Not checked

Timing (gaps, due times, the 2 us release budget), the read-ahead limit, the
eviction watermark, header extensions, raw frames, end-of-stream records,
link loss, resets and the abort sweep are outside both models. The loop
model leaves out the acknowledgment direction and ordinals, the odd
direction's learning and the no-SYN fallback, the even port's list, sweep,
eviction, clear and peek steps, generations and timers, slot reuse, the room
checks of the output queues, the even port's receive events and drops in the
DUT. The one-flow burst of the design review (row 39) is arithmetic, with no
run.
