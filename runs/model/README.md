# Model checking of the gating rules and the engine loop

We ran `make -C formal model mutants` with rumur 2025.02.02 (Debian package),
compiling the generated C with `cc -O2 -mcx16` and running each verifier
under `timeout 300`. The models are described in doc/formal_models.rst. The
runs below are of the revised rules (stamp cursor, acknowledgment ordinal,
learning before sending, the generation and eviction changes) and of the loop
with the slot metadata read.

## Results

| Run | States | Rules fired | Time | Result |
|---|---|---|---|---|
| replay_messages | 83,881 | 252,101 | 4 s | no error, 17 of 17 covers hit |
| engine_loop | 6,414,903 | 13,949,508 | 86 s | no error, 5 of 5 covers hit |
| engine_loop entry1, entry5, meta3, link3 | 2,795 to 282,174 | | 0 to 5 s | each stops on the reference mismatch |
| engine_loop nohold | 8,279 | 8,278 | 0 s | stops on "metadata read from a stale address" |
| engine_loop nopop | 779,361 to 3,430,100 | | 10 to 49 s | stops on deadlock (two threads, so the count varies) |
| replay_messages nosyn, cursor, ordinal | 2,153 to 68,226 | | 0 to 8 s | each stops on its expected error |
| replay_messages supersede, duplicate | 1,449 and 148,664 | | 0 and 21 s | each stops on its expected error |

The whole of `make model mutants` took between 7 min 26 s and 7 min 56 s of
wall time in two runs, much of it in compiling the generated C. The loop model ran between 73 s and 97 s in
five runs on the shared machine and peaks at 670 MB.

Summary lines as printed:

```
replay_messages: exit 0
	83881 states, 252101 rules fired in 4s.
engine_loop: exit 0
	6414903 states, 13949508 rules fired in 86s.
caught: engine_loop_entry1
caught: engine_loop_entry5
caught: engine_loop_meta3
caught: engine_loop_link3
caught: engine_loop_nohold
caught: engine_loop_nopop
caught: replay_messages_nosyn
caught: replay_messages_cursor
caught: replay_messages_ordinal
caught: replay_messages_supersede
caught: replay_messages_duplicate
```

## Loop model, before and after

The loop now reads two tables. The slot address comes from the entry's
cursor or head, so the metadata read sits two stages behind the entry read.

| | Four-stage loop | Six-stage loop |
|---|---|---|
| tables | flow table | flow table, slot metadata, next pointers |
| entry bypass | 3 writes at compute | 3 at the metadata read, 2 at compute |
| slot bypass | none | 3 writes at compute, each table |
| issue holds | none | moved pointer, walk order |
| operations | receive, decision, report | receive, decision, report, walk step |
| size | 2 flows, 2 segments and 3 records each | flow 0 as before, flow 1 with 1 segment and 2 records |
| states, time | 21,467,761, 129 s | 6,414,903, 86 s |
| variants | 2 (bypass removed) | 6 (4 bypasses, hold, cursor move) |

A draft of the six-stage model at the old size explored 22.6 million states
in 300 s with 4.5 million still queued and was stopped by the time limit, so
flow 1 was cut to its first segment and two records.

## Faults found

The first run of the six-stage model failed after 13,604 states on
"metadata read from a stale address". The hold we had written compared the
candidate with stages 2 and 3, one stage late, so a receive event entered
one cycle behind the decision that set the cursor. Comparing with stages 1
and 2 fixed it, and the next run hit the time limit at full size. With flow 1
cut, the model deadlocked after 4.2 million states: a transmit report handed
over the record under the cursor while a walk step was still pending, and
the walk then lost the rest of the list. The report now moves the cursor with
the head. The following run failed again on the stale address after 704,462
states, because a transmit report can now move the cursor, so walk steps are
held behind reports too. The run after that passed.

In the message model, the rules passed at once. Two of them fail on cases
that the previous scenarios did not reach. Superseding G at once while its
timer runs closed a healthy generation in scenario 2 with a lossless DUT
(1,449 states), because every round trip runs a timer. The committed model
lets G+1 wait and supersedes G only when its timer expires. A DUT that
delivers a frame twice released an acknowledgment-kind record one segment
early (148,664 states). Both are kept as variants that must fail, so the
rule text is checked as written.

| Rule | Result |
|---|---|
| head check without the cursor | lossless timeout, scenario 4, 68,226 states |
| acknowledgment match without the ordinal | early release, scenario 4, 33,393 states |
| G+1 supersedes G at once | lossless discard, scenario 2, 1,449 states |
| ordinal with a duplicating DUT | early release, scenario 4, 148,664 states |
| stamp cursor, ordinal, G+1 waits for G | no error, 83,881 states |

## Checks seen to fail

An edit that left the model unchanged stopped with "FAIL: the edit for
replay_messages_cursor changed nothing". A variant whose edit changed text
but not meaning ran to "No error found" and stopped with "FAIL: mutant
replay_messages_nosyn was not caught". `make model TIME_LIMIT=10` stopped
with "FAIL: engine_loop ran past 10 s".

## Not checked

Timing (gaps, due times, the 2 us release budget), the read-ahead limit, the
eviction watermark, header extensions, raw frames, end-of-stream records,
link loss, resets and the abort sweep are outside both models. The loop
model leaves out the acknowledgment direction and ordinals, sweep steps,
the discard walk, learning before sending, the port bit of the slot key and
slot reuse. The fix for duplicated segments (count a repeat only for a pure
acknowledgment or a segment that advances the progress) was not modelled.
