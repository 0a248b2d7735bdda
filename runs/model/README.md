# Model checking of the gating rules and the engine loop

We ran `make -C formal model` and `make -C formal mutants` with rumur
2025.02.02 (Debian package), compiling the generated C with `cc -O2 -mcx16`
and running each verifier under `timeout 300`. The models are described in
doc/formal_models.rst.

## Results

| Run | States | Rules fired | Time | Result |
|---|---|---|---|---|
| replay_messages | 65,896 | 247,317 | 2 s | no error, 11 of 11 covers hit |
| engine_loop | 21,467,761 | 63,871,761 | 129 s | no error, 3 of 3 covers hit |
| engine_loop, distance-2 bypass removed | 2,105 | 3,261 | 0 s | stops on the reference mismatch, so the mutant is caught |
| engine_loop, distance-3 bypass removed | 5,730 | 8,834 | 0 s | stops on the reference mismatch, so the mutant is caught |
| replay_messages, no-SYN fix off | 1,331 | 2,869 | 0 s | stops on the wrong learned offset, so the rule fault is shown |

`make model` took 2 min 32 s of wall time in all, with a peak of 1.1 GB
(the loop model). A second run of `make model mutants` took 3 min 24 s, with
the loop model at 142 s, so the loop model has about twice its run time in
hand against the 300 s limit on a shared machine. The models ran on two
threads and the mutants on one. If the limit is ever reached, the loop model
can be cut to two records per flow (one ungated, one gated on the second
segment), which we ran at 2,990,072 states in 17 s with no error and every
cover hit.

The mutant check was also seen to fail on a bad input. Asking it to catch a
"mutant" with `MUTANT: 1`, which removes nothing, ran the full loop model
(21,467,761 states in 251 s on one thread) and stopped with
`FAIL: mutant without the distance-1 bypass was not caught`.

Summary lines as printed:

```
replay_messages: exit 0
	65896 states, 247317 rules fired in 2s.
engine_loop: exit 0
	21467761 states, 63871761 rules fired in 129s.
	cover "same flow at distance 3" hit 3369494 times
```

## Loop mutant

Without the distance-2 bypass the counterexample is two receive events of
flow 0, its first and second segments, entering the loop one idle cycle apart. Without
the distance-3 bypass they are two idle cycles apart. In both, the second
event reads the entry from before the first one's write:

```
Rule "clock", pick: 0 fired.    stage1 RECEIVE flow 0 segment 0
Rule "clock", pick: 5 fired.    idle
Rule "clock", pick: 5 fired.    idle (distance-3 run only)
Rule "clock", pick: 0 fired.    stage1 RECEIVE flow 0 segment 1
...
pipelined result differs from the sequential reference
reference[0].offset:6  reference[0].seq_prog:2  reference[0].learned:true
```

The stale entry still shows the offset unlearned, so the second segment
teaches offset 0 and progress 2, where the reference reaches progress 4. The
record gated on that segment is never released, which is the lost update of
the loop forwarding fault in the design review table.

## Rule fault in the no-SYN offset

The message model first ran with the offset of every direction learned from
the first segment received. It failed in scenario 1 with a lossy DUT:

```
Assertion failed: offset learned from a segment other than the first
Rule "transmit report", q: 0 fired.   entry[0].dir[0].offset:8 (first sent sequence)
Rule "transmit report", q: 0 fired.   second segment 10..12 on the wire
Rule "DUT delivers", d: 0, w: 1 fired.   entry[0].dir[0].offset:7  seq_prog:10
```

The DUT offset was 5. With the assertion removed, the next error was "gated
record left before its peer came back": the odd end's acknowledgment of the
first segment left although that segment was still in the DUT. SYN flows
passed with the old rule (scenarios 0 and 2 alone, no error). We changed the
rule so that a direction whose first sent segment has no SYN takes offset 0,
learned at its first transmit report, with progress starting at that
segment's sequence number.

| Rule | replay_messages result |
|---|---|
| offset learned from the first received segment | error after 1,331 states (scenario 1, lossy) |
| no-SYN direction fixed at offset 0 | no error, 65,896 states |

## Reordering

An earlier DUT model reordered frames in lossless runs too. It deadlocked in
scenario 1 with the fix in place: the second segment arrived first, was
ignored by contiguous progress, and the record gated on it waited forever. A
scratch variant of scenario 3 with only the odd direction reordered
deadlocked the same way through the stamping walk, which stopped at the
unsatisfied head and missed the exact acknowledgment match behind it. With
timers these flows time out and are reported, so the rules were kept, and the
lossless DUT now keeps the order of each direction. The lossy runs still
reorder.

## Not checked

Timing (gaps, due times, the 2 us release budget), the read-ahead limit,
header extensions, raw frames, end-of-stream records, link loss, resets,
acknowledgment progress in the loop and sweep or walk steps as loop
operations are outside both models. A model larger than two slots per port
(three slots ran in 5 s with no error) no longer reaches an eviction, so the
committed size stays at two.
