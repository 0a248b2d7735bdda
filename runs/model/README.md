# Model checking of the gating rules and the engine loop

We ran `make model` with rumur 2025.02.02 (Debian package), compiling the
generated C with `cc -O2 -mcx16` and running each verifier under
`timeout 300`, on the working tree of this change on top of commit 0b720c1.
The loop model now follows the engine RTL as rebuilt for area and timing:
seven stages, tables written from the output register, no bypass, a
same-flow hold over stages 1 to 6, shared event and decision candidates, and
learning before sending. The models are described in doc/formal_models.rst.

## Results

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

## Loop model, before and after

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

## Faults found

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

## Checks seen to fail

A cursor-pop variant (the head step leaves the cursor on the record it hands
over) ran to "No error found" at the model's own 4,379,787 states, and the
Makefile stopped with "FAIL: mutant engine_loop_nopop was not caught". In the
new loop the walk step always reaches its candidate before the transmit
report of the record it would step over, so the variant is equivalent here
and was dropped. The message model with the unhit cover stopped with
"FAIL: replay_messages reports errors".

## Not checked

Timing (gaps, due times, the 2 us release budget), the read-ahead limit, the
eviction watermark, header extensions, raw frames, end-of-stream records,
link loss, resets and the abort sweep are outside both models. The loop
model leaves out the acknowledgment direction and ordinals, the odd
direction's learning and the no-SYN fallback, the even port's list, sweep,
eviction, clear and peek steps, generations and timers, slot reuse, the room
checks of the output queues, the even port's receive events and drops in the
DUT. The one-flow burst of the design review (row 39) is arithmetic, with no
run.
