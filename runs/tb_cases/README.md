# Top-level testbench cases

`flow/tb_cases.sh` builds the Verilator model of the top-level testbench
once, generates every case that it is given with the reference model, and
then runs the cases side by side on that one model, the longest first (`-j
N` or `JOBS=N`). Each run goes through `make -C tb sim PREBUILT=1`, which
never rebuilds the model, so runs that start while someone edits the RTL
cannot race on the model folder. A case passes only when the testbench
writes PASS and `python3 -m tgen_model.check` finds no violation. Known
misses follow tests/known_misses.txt as before, but only a case that ran to
a verdict (a testbench FAIL or the checker's violations) can be a listed
miss. A case that is not generated, leaves no verdict, crashes, runs past
`CASE_TIMEOUT` seconds of wall time (900 in CI) or cannot be read by the
checker fails whether it is listed or not. The log tails of every such
failure are printed.

`make ci` runs every short case (`python3 -m tgen_model.case --list`, 53
cases at a97f101) with `make tb-cases`, seven at a time, in the background beside
lint, pytest, the unit testbenches, synthesis, pack and the planted faults.
The smoke case is one of them, so it no longer runs on its own in CI. The
long cases (`--list-long`) stay in `make rate`.

## Short cases at a97f101

d866c85 mends the defect of design review row 66. The sent acknowledgment
count took every sent segment with the sent acknowledgment, while the
received count took a repeat only from a pure ACK or a segment that moved
sequence progress, so a recorded retransmission of a data segment ahead of
the awaited pure ACK put the two counts one apart. The case
`ack_ordinal_retransmit` was written from the specification: on both
pairs the client sends D, its retransmission D' and a pure ACK W with one
acknowledgment, and the server's S awaits W with ordinal 2, under a timeout
of 1 ms. W follows D' by 200 us on pair A and by 1.5 ms on pair B. The
reference model's expectation comes from the mended model in both columns:

| Case | RTL of 25846f9 | RTL of d866c85 |
|---|---|---|
| ack_ordinal_retransmit | FAIL: "read of 0003000c returned 00000001, expected 00000000" (TIMED_OUT of pair B), flow 461 reported timed out at 1.056 ms, S and both FINs of pair B never leave; pair A completes (135 s) | pass, all 16 records leave, pair B's W at 1708.2 us and S 30.02 us after W's return (125 s) |

Pair A completes on both RTLs, because its W follows D' by less than the
timeout. The checker, run by hand on the run of 25846f9, reported "pair 1
flow 461 generation 0 reported at 1183487357 ps, less than the timeout
after its peer left at 1836121250 ps" and that p2r4, p3r1 and p3r2 never
left. The reference model with the fault sent_every_repeat predicts the same
three records unsent.

The engine unit testbench gained seven tests (the engine document,
Verification). With the decide stage of 25846f9 the five retransmission
tests fail, for example

    FAIL ordinal, retransmission, sweep, timeout at cycle 1290547: flow closed (timed out 1, evicted 0) after 2 sweep steps with Z and its retransmission sent
    FAIL ordinal, retransmission, check step at cycle 1307674: read-ahead of port 1 is 1, expected 2: S settled on the report of D', a retransmission of Z

and the two that show new sequence space and a repeated pure ACK counting
pass there, as the old rule counted every repeat. Two decide stages that
count only one of the two kinds of occurrence each fail one of them. On
d866c85 the testbench passes, and `make -C tb/unit/engine mutants` catches
all 12 mutants on 0cb5d04, the new sent-repeat-any among them.

On the RTL of d866c85 `make coverage` on a97f101, six at a time, ran the 53
short cases:

    case ack_ordinal_retransmit: pass (151 s)
    case eviction_rate: fail (listed miss, 514 violation(s) from the checker, 203 s)
    tb cases: 52 passed, 0 failed, 1 listed misses, 0 listed but passing
    Total: 4209 of 4434 lines, 94.9% against 90% (met)

`make netlist-smoke` and `make icarus` pass on c249e7c (0 unknown control
outputs). `.ci/run` on a clean clone of 9758d64 with an empty HOME ran the
53 short cases seven at a time in 618 s of CI, with the same verdicts
(ack_ordinal_retransmit 111 s, eviction_rate the listed miss with 514
violations), 453 pytest tests and 8 of 8 planted faults caught. `make rate` on a97f101, one case at a
time, gives the figures of the earlier runs: rate_line fails as listed at
222,750 and 222,500 frames a second (293 s), and rate_line_fast_dut (289 s)
and dut_latency_sweep (353 s) pass.

## Short cases at 1a69726

186b09b mends the defect of design review row 65. An acknowledgment-kind
record with ordinal 2 or more counted its peer as sent at the first sent
segment with its value, so its flow aged, stopped counting as read-ahead and
could be evicted by the read-ahead sweep while the awaited segment had not
been sent. Two cases were written from the specification against the RTL of
1db43ab, and the reference model's expectation comes from the mended model
in both columns:

| Case | RTL of 1db43ab | RTL of 186b09b |
|---|---|---|
| ack_ordinal_timer | FAIL: "read of 0002000c returned 00000001, expected 00000000" (TIMED_OUT of pair 0), the flow reported timed out at 1.055 ms, only SYN, SYN-ACK, Z and W leave (125 s) | pass, all 7 records leave, W at 1.507 ms and S at 1.539 ms (113 s) |
| ack_ordinal_eviction | FAIL: "read of 00020010 returned 00000003, expected 00000002" (EVICTED of pair 0), the healthy flow 440 evicted at 1.055 ms with the two blocked flows, its second pure ACK and the four records after it never leave (111 s) | pass, only flows 450 and 451 evicted, the second ACK at 1.057 ms and the data at 1.065 ms (102 s) |

A failing register read ends the testbench with FAIL before the checker
runs, so the checker was run by hand on the runs of 1db43ab. It reported
"pair 0 flow 430 generation 0 should complete, but p0r3, p1r1, p1r2 never
left" and "reported timed out at 1182471585 ps, less than the timeout after
its peer left at 1633721250 ps" for the first case, and "flow 440 ... was
evicted but never stalled" for the second.

The engine unit testbench gained eight tests of ordinals (the engine
document, Verification). On the RTL of 1db43ab seven fail, each at the
compare site it targets, for example

    FAIL ordinal, sweep, timeout at cycle 1140964: flow closed (timed out 1, evicted 0) after 2 sweep steps with only the first acknowledgment sent
    FAIL ordinal, check step at cycle 1157931: read-ahead of port 1 is 1, expected 2: S settled on Z's report, the first acknowledgment of two
    FAIL tb_gate_engine: 7 errors

and the eighth (the other end done) passes there, as the old rule already
counted a done end. On 186b09b the testbench passes.

On the RTL of 186b09b `make coverage` on 1a69726, seven at a time, ran the
52 short cases:

    case ack_ordinal_timer: pass (101 s)
    case ack_ordinal_eviction: pass (78 s)
    case eviction_rate: fail (listed miss, 514 violation(s) from the checker, 153 s)
    tb cases: 51 passed, 0 failed, 1 listed misses, 0 listed but passing
    Total: 4209 of 4434 lines, 94.9% against 90% (met)

`make netlist-smoke` and `make icarus` pass on the same RTL (0 unknown
control outputs).

`.ci/run` on a clean clone of 6ce3c02 with an empty HOME ran the 52 short
cases seven at a time in 534 s of CI, with the same verdicts
(ack_ordinal_timer 91 s, ack_ordinal_eviction 80 s, eviction_rate the
listed miss with 514 violations), 442 pytest tests and 8 of 8 planted faults
caught. `make rate` on 1978219, one case at a time, gives the figures of the
earlier runs: rate_line fails as listed at 222,750 and 222,500 frames a
second (220 s), and rate_line_fast_dut (266 s) and dut_latency_sweep (309 s)
pass.

## Short cases at 9b714ba

Two faults of one line each in rtl/host/tgen_host_transmitter.sv passed
every test of CI at fe990b7, because no case read PACKETS_OUT and the host
model never had more than one read waiting, so the bridge's response queue
never held more than one entry:

- line 271, `count_packet` with `state != RSP_HEADER` in place of
  `state == RSP_HEADER`, which counts every word sent except a read
  response's header;
- line 52, `response_space` comparing the queue's fill with 5 in place of
  4, which lets a fifth response overwrite the oldest one still waiting.

9b714ba adds two checks without changing the RTL. Every generated case
now ends its host script with `RPACKETS`, which reads PACKETS_OUT and
requires it to lie between the packets that the host took before the
response, since the last bridge reset, and two less (tb/case_format.rst).
The new case register_read_queue sends 8 reads of the global unit before
the arm and 12 reads of every other clock domain in mid-replay, each burst
while TXE_N is held high for 20 us, so that more than four responses wait,
and checks the address of every response and the data where it is known.
We planted each fault in a copy of the tree and ran
`flow/tb_cases.sh register_read_queue smoke` there:

| Case | RTL of 85d2fc2 | line 271 fault | line 52 fault |
|---|---|---|---|
| smoke | pass | FAIL: "PACKETS_OUT reads 767, but the host took 45 packets" | pass |
| register_read_queue | pass | FAIL: PACKETS_OUT reads 36, 132 and 1,216 where the host took 12, 44 and 68 | FAIL: "read response for 00000014, expected 00000004" and "read response for 00090040, expected 00050020" |

On the RTL of 85d2fc2, `flow/tb_cases.sh all` on 9b714ba, eight at a time,
ran the 50 short cases:

    case register_read_queue: pass (79 s)
    case eviction_rate: fail (listed miss, 514 violation(s) from the checker, 220 s)
    tb cases: 49 passed, 0 failed, 1 listed misses, 0 listed but passing

Each of the 52 PACKETS_OUT reads in those runs equalled the packets that
the host had taken before its response, so the allowance of two was not
used. `make -C tb selftest` runs both checks against the models' stand-in
device, which answers PACKETS_OUT three too high once and sends the
response to one read after that of the next, and passes in Verilator and in
Icarus only when the bridge model flags all three.

`.ci/run` on a clean clone of 9b714ba with an empty HOME ran the 50 short
cases seven at a time in 855 s of CI, with the same verdicts as above
(register_read_queue 80 s, eviction_rate the listed miss with 514
violations) and 431 pytest tests. On 9b714ba `make coverage`, seven at a
time, gave the same verdicts and 94.9% (4,203 of 4,428 lines), 130 of the
transmitter's 135. `make netlist-smoke` passed, its PACKETS_OUT read
matching the packets taken, and `make icarus` found no unknown control
output.

## Short cases at f4ed602

85d2fc2 mends the fault of design review row 63, a SYN direction learned
from a segment other than its SYN. lost_syn_ack was written from the
specification against the RTL of c2b17f3, where it failed, and the checker
now learns a SYN direction only from an arriving SYN, as the engine and the
reference model do. The checker passes the model's own log of lost_syn_ack
and fails the log of the model's planted fault learn_without_syn, which
puts the old rule back. The reference model's expected files of the 48
earlier cases are the same before and after the change, and in all 49
cases lost_syn_ack's server direction is the only one whose first arriving
segment has no SYN.

| Case | c2b17f3 | 85d2fc2 |
|---|---|---|
| lost_syn_ack | records 2 to 5 leave port 0 acknowledging f694ffab although the SYN-ACK was dropped, and the flow is never reported (9 violations: four "has ACK set but left before the opposite offset was learned", four "left ... but its peer never came back", and the missing timed-out report) | pass, records 2 to 5 never leave and the flow is reported timed out at 1.073 ms |

The case gives the DUT fixed latencies of 1 us toward port 1 and 5 us
toward port 0, and the recording holds no later generation of the flow, so
the flow is reported timed out rather than superseded. The engine unit
tests "SYN learning" fail on c2b17f3 with 28 errors, among them "direction
1 learned from the FIN, offset 00004001" and, on the pending path,
"direction 1 learned 0, pending 1 from a segment without SYN". The
top-level DUT model cannot send a segment of its own without SYN, so the
pending path is tested only by the engine unit tests, the loop model and
the reference model's tests.

`.ci/run` on a clean clone of f4ed602 with an empty HOME ran the 49 short
cases seven at a time in 678 s of CI:

    case lost_syn_ack: pass (98 s)
    case eviction_rate: fail (listed miss, 514 violation(s) from the checker, 204 s)
    tb cases: 48 passed, 0 failed, 1 listed misses, 0 listed but passing

`make coverage` on daea0a3 (six at a time), whose RTL, model and cases are
those of f4ed602, gave the same verdicts and 94.5% (4,184 of 4,428 lines).
`make rate` on daea0a3, three at a time, took about 7 minutes: rate_line is
the listed miss at 222,750 and 222,500 frames a second against 230,000, and
rate_line_fast_dut and dut_latency_sweep pass.

## Short cases at c43b852

c43b852 mends the defects of rows 60 to 62 of the design review. Each has a
case, written from the specification against the RTL of a431467, where it
failed, and the checker gained two rules. The credit rule follows each
channel's cumulative count through the status packets and CREDITS reads and
fails a step back (except a load of 32 at an arm or at the end of a clk_mem
or clk_gate abort, and 0 after a clk_mem reset) or a count beyond what the
fill sent can have returned. The timeout rule requires a report for a stuck
head with ACK set whose opposite offset was never learned, once the opposite
direction has sent or the other end is done.

| Case | a431467 | c43b852 |
|---|---|---|
| abort_tx_slots | FREE_SLOTS 0x00FF00FF and READ_AHEAD 0x00010001 after the clk_tx reset, then the engine's check "read-ahead of port 0 settles below zero" stops the run | pass |
| reset_tx_slots | the same check stops the run after a clk_tx reset in mid-session | pass |
| reset_host_credits | "status packet shows 0 credits on channel 0, back from 66" (and channel 1) | pass |
| reset_host | passes the testbench, fails the new credit rule ("back from 42") | pass |
| one_sided_flow | no timed-out report for either one-sided flow (4 violations) | pass, both reported at 1.054 ms |

With the engine check turned into a print, the two abort cases on a431467
sent records twice (72 and 28) and lost others, and ended with FREE_SLOTS
0x01120112 and READ_AHEAD 0x01EE01EE. reset_tx_slots first reset clk_tx
while the readers were still reading and passed on a431467, because the
slot FIFO toward the reader holds stale slots only once it is full. It now
spaces 12 records a port 20 to 32 us apart, so every record has been read
before the reset. The engine unit tests "one-sided flow, empty-end marker"
and "one-sided flow, other end done" fail on a431467 with "0 time-out
reports for flow 70, expected 1" (and flow 71), and the bridge unit test of
a status packet held until both credit counts are known fails on a
transmitter without that gate with "status packet started with
credit_known 00". The other 43 cases passed the new checker on a431467.

`.ci/run` on a clean clone of c43b852 with an empty HOME ran the 48 short
cases seven at a time in 679 s of CI:

    case eviction_rate: fail (listed miss, 514 violation(s) from the checker, 230 s)
    tb cases: 47 passed, 0 failed, 1 listed misses, 0 listed but passing

`make coverage` on c43b852 (six at a time) gave the same verdicts and 94.5%
(4,183 of 4,427 lines). `make rate` on c43b852, three at a time, took
6 min 41 s: rate_line is the listed miss at 222,750 and 222,500 frames a
second against 230,000, and rate_line_fast_dut and dut_latency_sweep pass.

## Short cases at 62fb93b

62fb93b mends the defects of rows 48 to 58 of the design review and adds a
case or a unit test for each, written from the specification against the
RTL of 86ad92f, where each failed. `flow/tb_cases.sh all` on 62fb93b, six
at a time beside four place-and-route seeds, ran the 44 short cases:

    case eviction_rate: fail (listed miss, 514 violation(s) from the checker, 193 s)
    tb cases: 43 passed, 0 failed, 1 listed misses, 0 listed but passing

| Case or unit test | Defect | Before (86ad92f) | After (62fb93b) |
|---|---|---|---|
| tb/unit/rx, one response per request | rx counter read answered twice | 19 errors, e.g. "FRAMES after power-up read got 2 responses" | pass |
| link_rx_clock | link follows the receive reset the wrong way | 55 claims, e.g. "p0r89 left while the link was down", no kind 6 report | pass (96 s) |
| capture_ring_full | full capture ring drops at the writer | no overflow report, 161 records missing, timeout report lost | pass (116 s) |
| eviction_slots, engine unit "eviction at timer start" | no eviction before a sweep pass | 0 flows evicted; first eviction 1,442 cycles after the port ran short | pass (94 s); 16 flows, the first 43 cycles after |
| tb/unit/mem, SYN as the last record | SYN held for a record behind it | 3 SYNs not passed on within 3,000 cycles | pass |
| order_gap_sent | gap counted from the recorded length | 5 records early, e.g. 128 ns after the ACK where 168 ns were due | pass |
| read_ahead_one, engine unit "read-ahead floor" | limit of 1 stops the port | limit reads back 1; unit test reads 1 of 8 records | pass (65 s) |
| generation_overlap, engine unit "generations" | two generations in one list | 14 violations, records never sent, no superseded report | pass (75 s) |
| long_header, tb/unit/tx long headers | stale TCP header bytes | 26 violations (wrong bytes and checksums); 21 unit errors | pass |
| tb/unit/common, Gray step check | credit count jumps on a Gray bus | the check fires at every arm and clk_mem reset in smoke and reset_mem | no Gray source jumps |
| reset_mem_drain | clk_mem reset and the gathered block | a block with a bad CRC, three flows without their report | pass (95 s) |

`make rate` on the same RTL, three at a time, gives the figures of the
earlier runs: rate_line fails as listed at 222,750 and 222,500 frames a
second (286 s), and rate_line_fast_dut (277 s) and dut_latency_sweep
(338 s) pass.

## Short cases at ef4375a

ef4375a bounds the stream queue, flushes the schedulers on a session abort
and restarts the replay readers with an empty buffer. Its checker adds the
stream order rule, the rule against records sent after an abort and record
ids that are unique across phases, and the case stream_queue_depth. `.ci/run`
on a clean clone of ef4375a with an empty HOME ran all 36 short cases five at
a time and finished in 1,008 s:

    case eviction_rate: fail (listed miss, 510 violation(s) from the checker, 238 s)
    case stream_queue_depth: pass (136 s)
    tb cases: 35 passed, 0 failed, 1 listed misses, 0 listed but passing

burst_one_flow still sends 1,488,095 frames a second on both ports, read as
below. Before the change, stream_queue_depth failed with 190 stream order
violations (a second segment up to 238 records and 166 us ahead of its
place). With the bound but without the abort fix, reset_gate failed with 26
records sent twice and 34 sent after the abort, and on 4dc9572, before both,
the new abort rule finds 32 records sent after the abort in it.

## Short cases at 512f784

All 35 short cases on one testbench build of commit 512f784, six at a time
(`flow/tb_cases.sh all`):

    case eviction_rate: fail (listed miss, 523 violation(s) from the checker, 248 s)
    tb cases: 34 passed, 0 failed, 1 listed misses, 0 listed but passing

burst_one_flow passes with both ports at 1,488,095 frames a second in its
window (40 frames, back to back), against 1,302,083 at d7d3c93 and 1,450,893
at e350ac6. We read the figure by running the checker once more on the same
run with the case's claimed rate raised above any reachable value, so that it
prints the rate it found. The loop forwarding is the change that moved it
(the engine document, Transmit round trip).

## Sweep phase, receive phase and the long cases

These runs used the working tree of 4ab4b57 as it stood during the change,
with the engine and transmit files of other work in progress. The sweep
change below was made in a copy of that tree (build/evict, not in the
repository) and is not yet in rtl/. Each case was generated by the reference
model of this change unless a row says otherwise.

**eviction_rate.** We put probes into a copy of the engine and ran the case.
The engine entered its run mode 23.9 us after power-up, when its clear ended,
and counted its passes from there. The host's run write was taken at
837.405 us and the replay started at 838.009 us, so the passes fell 186 us
after each millisecond of the replay, where the model has them on the
millisecond.

    probe engine 0: run at 23930000 ps ts 2857
    bridge: run write taken at 837405000 ps
    probe engine 0: pass at 1023943000 ps ts 127858 ahead 96 96 full 1

The first pass therefore found the blocked flows waiting for less than the
parking limit, and the second came 1.186 ms after the start. By then the
timers of the odd end's blocked flows had reached the 2 ms timeout, and the
odd step closed them as timed out before their own step could evict them.
The specification now counts the passes from the start of replay
(Timeout and eviction), the model restarts them at every start, and the
engine holds its pass timer while the synchronized run level is low. With
that change the first pass came 1.000010 ms after the start and every
blocked flow was evicted at the model's pass.

| Blocked flows (times after the start) | Model | Design before | Design after |
|---|---|---|---|
| 12 even-end flows | evicted 1.0089 to 1.0094 ms | evicted 1.1939 to 1.1953 ms | evicted 1.0080 to 1.0094 ms |
| 12 odd-end flows | evicted 1.0544 to 1.0549 ms | timed out 1.2438 to 1.2452 ms | evicted 1.0577 to 1.0591 ms |
| checker violations | 0 | 593 | 523 |

The case still fails. After the eviction the healthy flows catch up through
about 0.9 ms of backlog with both ports nearly saturated, and 523 of their
records leave more than 20 us from the model's times, up to 0.3 ms either
way. We compared the two readers record by record. The model reads the
records freed by the eviction at once, and the design at about 0.3 us each,
so right after the evictions the design's reader is up to 98 records behind,
and from 1.1 ms on within 25. We found no departure from the read-ahead or
eviction rules. The order in which due releases and stream
heads share the wire decides the catch-up, and the model's own prediction
moves as much when one of its internal latencies moves within the release
budget:

| Model latency changed (all within the specification's budget) | Records moved by more than 20 us |
|---|---|
| engine to scheduler, 100 to 300 ns | 675 of 1,524 |
| transmit report to engine, 100 to 500 ns | 83 |
| receive pins to engine, 200 to 400 ns | 46 |
| read interval, 500 to 300 ns | 0 |
| stream queue, 16 to 256 entries | 148 |

Models with the latencies set near the design's figures gave 529 and 532
violations against the same run, so the claim cannot be met by tuning the
model.

**rate_line.** The first loss that the earlier run recorded is a release
(p1r6) and a stream head (p1r7) that the model saw due in the same tick. On
the design the stream head was due at its gap exactly, and the release's
peer had come back 2.74 ns later than the model puts it, because the receive
clocks are not in phase with clk_tx, so the release was due in the next tick
and rightly left second. Over the whole run every stream record left exactly
at its gap and every release with a free wire 0.7 to 1.7 ticks after its
peer's last byte and gap. The design follows the specification. The model put
received frames on the transmit ticks, which made the tie. It now places
them half a byte time off and rounds a stamp up to the next tick, and then
it predicts the design's rates exactly and every frame of the run to within
384 ns.

| rate_line, frames a second | Port 0 | Port 1 | Port 2 | Port 3 |
|---|---|---|---|---|
| model before | 235,250 | 235,000 | 235,250 | 235,000 |
| design | 222,750 | 222,500 | 222,750 | 222,500 |
| model after | 222,750 | 222,500 | 222,750 | 222,500 |
| rate_line_fast_dut, design | 235,000 | 235,000 | 235,000 | 235,000 |

The recording of rate_line has no slack, so it cannot meet its claim of
230,000 under these rules, and it stays a listed miss. The new long case
rate_line_fast_dut replays the same recording with a DUT 32 ns faster than
the recorded path and passes on the design with no violation.

**dut_latency_sweep.** The old recording parked one record per flow whatever
the latency. The new one streams ungated data on each even port from 400
flows in turn and answers every segment on the odd port (Parking limit). A
first version with 240 flows showed that the design's stream queue takes up
to 255 records, so the even port's reader ran at least 240 records ahead, read
a flow's next segment while the previous one was unsent, parked it for order
and sent it at its gap after the flow's previous frame. p0r240 left 1.68 us
after the start instead of about 1.02 ms, port 1 ran at half rate for 0.75
ms, and pair A evicted 47 flows. The model, with its 16-entry stream queue,
did none of this. With 400 flows a segment is read only after the previous
one of its flow has left.

| dut_latency_sweep, 400 flows a pair | Model | Design | Design without the sweep change |
|---|---|---|---|
| pair A, ports 0 and 1, 1 to 4.5 ms, frames a second | 234,571 | 234,571 | 234,571 |
| pair A evictions | 0 | 0 | 0 |
| pair B evictions | 296 | 275 | 292 |
| checker violations | 0 | 0 | 0 |

**Short cases.** Every short case ran on the copy with the sweep change and
the model of this change, two and then four at a time. 32 of 35 passed.

| Case | Result | Cause |
|---|---|---|
| eviction_rate | fail, 523 violations (listed) | the catch-up above |
| reset_rx2 | fail, 2 missing timeout reports | passes now begin 1 ms after the start instead of 0.886 ms, and the two reports reached the drain after the run's 2 ms ended; with 2.3 ms it passes with no violation |
| burst_one_flow | fail, 1,302,083 frames a second against 1,450,000 | the engine of the tree in use; the same run checked against the old model's window gives the same figure, and so does a run without the sweep change |

The model does not know which segments a receive reset loses, so the four
reset_rx cases now run for 2.3 ms. On the copy with the sweep change,
reset_rx0, reset_rx1 and reset_rx3 passed at 2 ms and were not run again at
2.3 ms.

We also ran every short case, generated by the final model of this change,
on the tree without the sweep change, four at a time. 33 of 35 passed, all
four reset_rx cases at 2.3 ms among them. burst_one_flow failed with the same
1,302,083 frames a second, and eviction_rate with 593 violations, as before
the change.

Not run:
rate_line and rate_line_fast_dut on the copy with the sweep change, which
does not touch them, and any case on the committed RTL, which other work was
changing meanwhile.

## CI at e350ac6

`.ci/run` on a fresh clone of e350ac6 (`env -i`, empty HOME), with a
whole-design place and route running beside it, finished in 1,124 s:

    tb cases: 34 passed, 0 failed, 1 listed misses, 0 listed but passing
    faults: 8 caught, 0 missed, 0 lines gone, 0 equivalent
    ci: finished in 1124 s

burst_one_flow passes at this commit: both ports send 39 frames in the
claimed window (1,450,893 a second against 1,450,000), one frame short of
back to back. A first CI run at 24b0e15, with the same RTL, found it passing
while it was still listed, so the list was corrected. Runs on earlier trees
sent 33 to 38 frames, so its margin is a single frame. eviction_rate is the
one listed miss.

## CI with every short case

We ran `.ci/run` in a fresh clone of bb75fda with the files of this change
copied over it, as CI would see them (`env -i`, empty HOME). CI itself uses
about eight of the 15 cores, four make jobs and five case streams, with
short peaks above that while the unit testbenches and the planted faults
build. Other work on the machine kept the load average between 7.9 and 17.3
(13.3 on average, sampled every 30 s), so the stages ran slower than they
would alone.

    tb cases: 33 passed, 0 failed, 2 listed misses, 0 listed but passing
    faults: 8 caught, 0 missed, 0 lines gone, 0 equivalent
    ci: finished in 1044 s

| Stage | Finished after |
|---|---|
| testbench model (Verilator, 2 threads) | 92 s |
| lint, pytest, unit testbenches | 261 s |
| synthesis | 516 s |
| pack | 541 s |
| planted faults | about 690 s |
| all 35 cases | 1,039 s |

| Run | Cases in CI | Load average | Wall time |
|---|---|---|---|
| .ci/run at 9147cfc (README status) | smoke | not recorded | 748 s |
| .ci/run, a first version of this change | 35 short cases | 17 to 19 | 1,451 s |
| .ci/run, this change | 35 short cases | 7.9 to 17.3 | 1,044 s |

As far as CI goes, the first version differed only in how the runner
reported a listed case that crashed, in the tool check of `.ci/run` and in
one unused constant, and its case results were the same. The cases are the last stage to finish.
Their simulations took 4,156 CPU seconds in all (90 to 243 s each, by
Verilator's own count) and 4,475 s of wall time. On an idle machine five
streams would need about 4,156 / 5 + 92 = 923 s, so we expect CI to take
about 16 minutes there. We have not measured that.

| Case | Result | Wall time |
|---|---|---|
| loop_distance | pass | 104 s |
| release_fg | pass | 94 s |
| unequal_readahead | pass | 127 s |
| index_reuse | pass | 118 s |
| midconnection | pass | 157 s |
| late_old_syn | pass | 173 s |
| reset_tx | pass | 110 s |
| reset_mem | pass | 103 s |
| reset_gate | pass | 115 s |
| reset_host | pass | 93 s |
| reset_rx0 | pass | 140 s |
| fill_fullrate | pass | 190 s |
| syn_options | pass | 118 s |
| capture_vlan_ts | pass | 92 s |
| readahead_future_gated | pass | 141 s |
| slow_responses_17 | pass | 91 s |
| dropped_peer | pass | 175 s |
| generation_unread_end | pass | 116 s |
| midconnection_delayed_ack | pass | 121 s |
| parked_stamps | pass | 112 s |
| link_pull | pass | 154 s |
| ack_clocked_bulk | pass | 102 s |
| window_update | pass | 113 s |
| syn_proxy | pass | 122 s |
| reset_rx1 | pass | 137 s |
| reset_rx2 | pass | 128 s |
| reset_rx3 | pass | 124 s |
| dut_reorder | pass | 175 s |
| eviction_rate | fail (listed miss, 683 violations) | 263 s |
| cursor_stamped_head | pass | 111 s |
| ack_ordinal | pass | 116 s |
| duplicate_ack | pass | 119 s |
| supersede_healthy | pass | 115 s |
| smoke | pass | 106 s |
| burst_one_flow | fail (listed miss, below) | 115 s |

## Runner on bad input

We fed the runner inputs that it must reject, each once.

| Input | Outcome |
|---|---|
| `-j 0` | "job count '0' is not a positive number", exit status 2 |
| `smoke no_such_case smoke` | "a case is named twice", exit status 2 |
| `no_such_case` beside smoke | FAIL, "the case was not generated", with the model's error, exit status 1 |
| a copy of the tree whose case writer quarters every recorded gated gap of 40 byte times or more, smoke | FAIL, 7 "gated gap" violations, exit status 1 |
| the same copy with midconnection_delayed_ack listed as a miss | "pass, but listed as a miss", exit status 1 |
| the same copy with no_such_case listed as a miss | FAIL, "the case was not generated", exit status 1 |
| `CASE_TIMEOUT=20`, smoke | FAIL, "stopped after 20 s", exit status 1 |
| `TB_TARGET=netlist-sim` without a netlist | "the netlist-sim model did not build", exit status 1 |

A first attempt at a broken copy, with the DUT drop removed from the smoke
case's dut.txt, passed, as it should, because the checker reads the DUT's
behaviour from dut.txt itself.

## One flow's burst (burst_one_flow)

The case replays the requirement's burst for a single flow. After its
handshake, flow 340 of pair A sends 64 back-to-back 64-byte segments from
each end at once. Every server segment waits for the client segment of the
same number, and every client segment from the 12th on waits for the server
segment 11 before it. The recording has 3 us of one-way delay and the DUT
takes 1 us, so every released segment is due before its port is free and
the recording's back-to-back spacing should come out again. Three short
flows on pair B run during the burst and one on pair A after it. The
checker applies its usual gap and release-latency checks, and the case
claims in addition that ports 0 and 1 each send 40 segments from the 13th
on at line rate (at least 1,450,000 frames a second against 1,488,095).
The reference model's own run meets every check and the claim.

On the design every gap and release-latency check passes, but the claim
fails on both ports.

    claim: port 0 sent 1227679 frames a second between 44592 and 71472 ns, claimed at least 1450000
    claim: port 1 sent 1264881 frames a second between 44592 and 71472 ns, claimed at least 1450000

Both CI runs gave these same figures. To find where the time goes we ran
three scratch variants of the case on the testbench model of the first CI
run (RTL of bb75fda). They are not in the repository. Idle is measured at
the TX pins from the last FCS byte to the next first preamble byte, between
consecutive 64-byte frames of the burst, so 104 ns is back to back. The
rate column is 1 s / (568 ns + mean idle).

| Run | Gaps measured | Mean idle | Frames a second |
|---|---|---|---|
| two flows alternating on port 0, every segment ungated | 127 | 104 ns | 1,488,095 |
| one flow, 64 segments from one end parked behind its handshake | 64 | 120 ns (112 ns for 56 of 64) | 1,453,752 |
| one flow, both ends at once, no segment gated within the burst | 64 and 63 | 138 and 128 ns | 1,416,932 and 1,436,782 |
| burst_one_flow | 64 and 63 | 218 and 221 ns | 1,272,062 and 1,267,300 |

The first run shows that the port and builder can send back to back. A
flow's own segments cannot, because its next parked record is handed over
only after the transmit report of the previous one has gone through the
engine. That round trip alone takes about 680 ns, one clk_tx cycle more
than a 64-byte frame. With both ends bursting, the other port's reports and
head steps and the receive events wait out the same-flow hold with it, and
with gated segments every receive event also stamps a record and queues a
walk step. The engine operations budget of the specification counts these
eight operations per segment time as throughput (56 of 60.5 cycles), but the
hand-over of each segment is a serial chain through them, so the burst
spreads to about 786 ns a frame. Gaps never come out short and releases stay
inside the 2 us limit, because the checker counts each release from its
flow's previous frame. We inferred this from the variants, not from a trace
of the engine.

No RTL was changed. The case stays in CI and is listed in
tests/known_misses.txt with this cause.

## Earlier run at 7b2cef5

We ran every directed case with `flow/tb_cases.sh` on commit 7b2cef5, in
five streams side by side after one Verilator build. Each case is generated
by the reference model, simulated against tgen_top with the PHY, DUT, SDRAM
and bridge models, and then checked by `python3 -m tgen_model.check`. A case
passes only when the testbench reports PASS and the checker finds no
violation. Simulation ran at 12 to 16 us of device time per second, so a
2 ms case takes two to three minutes.

| Case | Result |
|---|---|
| ack_clocked_bulk | pass |
| capture_vlan_ts | pass |
| dropped_peer | pass |
| fill_fullrate | pass |
| generation_unread_end | pass |
| index_reuse | pass |
| late_old_syn | pass |
| link_pull | pass |
| loop_distance | pass |
| midconnection | pass |
| midconnection_delayed_ack | pass |
| parked_stamps | pass |
| readahead_future_gated | pass |
| release_fg | pass |
| reset_gate | pass |
| reset_host | pass |
| reset_mem | fail (listed miss) |
| reset_rx0 | pass |
| reset_tx | pass |
| slow_responses_17 | pass |
| smoke | pass |
| syn_options | pass |
| syn_proxy | fail (listed miss) |
| unequal_readahead | pass |
| window_update | pass |

23 of 25 cases pass. The two listed misses are in tests/known_misses.txt.

reset_mem fails because a clk_mem reset loses the capture records and the
abort reports that had not yet been drained, and because the first capture
block of port 0 after the reset held records that no write had reached.
The checker reports three missing timed-out reports and four capture
records that match no frame.

syn_proxy fails because the engine does not yet hold a segment that arrives
before its direction's first transmit report (learning before sending). The
client's acknowledgment of the proxy's SYN-ACK never leaves, and the flow
times out (two never-sent records and two timeout reports).

Earlier runs of the same cases found faults that are now fixed: the memory
session ended when replay started, no unit wrote link reports, a re-arm
cleared undrained capture rings (reset_gate, reset_tx), and the bridge wrote
a word while in reset and sent an interrupted drain block as a malformed one
(reset_host). The host model's credit count at arm was also wrong, which had
delayed the replay by about 70 us and failed the release latency check in
five cases.

Not run here: the full-length rate runs, a sweep of DUT latency up to the
eviction limit, and the cases eviction_rate, dut_reorder and reset_rx1 to
reset_rx3, which are not written yet.
