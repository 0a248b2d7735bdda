# dendera-tgen

dendera-tgen is the FPGA image of a four-port gigabit stateful TCP replay
appliance on an LFE5U-85F (speed grade 8, CABGA554). It replays both ends of
recorded TCP flows through a device under test on two port pairs, holds each
dependent segment until its peer has come back through the device, and
returns timestamped header records of everything the device sends. The design
is SystemVerilog and builds with Yosys (read_slang), nextpnr-ecp5 and the
Trellis tools.

## Layout

| Path | Contents |
|---|---|
| rtl/ | the design, one folder per unit; rtl/files.f lists every source in order |
| constraints/ | pins.csv (the pin table) and tgen.lpf, generated from it by flow/pinplan.py |
| flow/ | synthesis, place and route, pack, pin-plan check, planted faults, testbench cases |
| tb/ | top-level testbench and its models (PHYs, DUT, SDRAM, USB FIFO bridge); tb/unit/ holds unit testbenches |
| model/ | Python reference model: formats, flow generator, predictor, checker, directed cases |
| formal/ | Murphi models of the replay messages and the gating engine's loop |
| tests/ | pytest tests; tests/cases/ holds inputs that we write |
| doc/ | specification, interface, pin plan, clock and reset plan, design review, budgets |
| runs/ | figures and short records of the runs that decided something |

## Building and testing

The test command is

    make ci

which runs lint (Verilator and Yosys read_slang), the pytest suite (reference
model, pin plan, flow settings, check scripts), every unit testbench,
whole-design synthesis with synth_ecp5, a pack-only nextpnr run and the
planted faults, and beside them every short top-level case against the
reference model (`make tb-cases`, seven at a time on one testbench build).
`.ci/run` installs what it needs and calls `make ci`.

Full-size runs sit behind their own targets and are not part of CI:

| Target | What it does |
|---|---|
| make pnr SEED=n | place and route one seed on the device, with flow/pnr_fixup.py moving stranded flops between placement and routing |
| make pnr-seeds | seeds 1 to 4 side by side |
| make hold SEED=n | hold and setup of the routed run: no hold violation, every clock of tgen.lpf (or the PLL clocks made from it) reported and met |
| make crossings SEED=n | every clock crossing of the routed run, traced through logic and RAM with routed delays, against the table and bounds of the clock and reset plan |
| make bridge-timing SEED=n | the bridge pins of the routed run against the bridge timing budget, from the SDF that `make crossings` writes |
| make bit SEED=n | ecppack of the routed run into build/bit/tgen_top.bit |
| make netlist-smoke | the smoke case on the synthesized netlist, with the RTL's PLL and I/O models |
| make icarus | 150 us of the smoke case in Icarus Verilog; fails on an unknown control output after reset |
| make coverage | line coverage of rtl/ over the smoke and directed cases, per file and in total against 90% |
| make rate | the long cases that `tgen_model.case --list-long` names |
| make model | the Murphi models with rumur (Debian package), and their mutants |
| flow/tb_cases.sh all | every directed testbench case |

Stages are redone when the content of their inputs changes (flow/stage.py).
Build output goes to build/, which may be a link to a cache folder.

## Status

Figures below name the run and commit that made them. Runs of units out of
context use `nextpnr-ecp5 --out-of-context --placer static` and aim at a
third above the unit's clock, because the full device takes that margin
back.

| Item | Target | Result | Run, commit | Met |
|---|---|---|---|---|
| Every unit at full size (4 ports, 2 pairs of 2,048 flows, 256 slots a port) | whole design | built | rtl/, d866c85 | yes |
| Short top-level cases against the reference model (53, in CI) | pass | 52 pass; eviction_rate listed | .ci/run on a clean clone, 9758d64 (runs/tb_cases) | no |
| Bridge transmitter at the top level: PACKETS_OUT against the packets taken (every case), more reads than the four queued responses (register_read_queue) | each fails on a one-line fault of the count or of the queue's space | register_read_queue fails on both faults and smoke on the count fault; both pass on the RTL of 85d2fc2 | flow/tb_cases.sh on copies of 9b714ba with the fault planted (runs/tb_cases) | yes |
| Records that await the second or later occurrence of an acknowledgment (ordinal 2 to 15) | the flow does not age, settle or get evicted before that occurrence has been sent | ack_ordinal_timer and ack_ordinal_eviction and seven of the eight engine unit tests of ordinals fail on the RTL of 1db43ab and pass on 186b09b; mutants decide-ordinal-tail and repeat-no-check and message model variant sentordinal caught | flow/tb_cases.sh and make -C tb/unit/engine on both RTLs (runs/tb_cases); make model on f743818 | yes |
| A recorded retransmission ahead of the awaited occurrence | the ordinal, the sent count and the received count count the same occurrences, so the flow's records leave | ack_ordinal_retransmit (pair B times out) and the five engine unit tests of retransmissions fail on the RTL of 25846f9 and pass on d866c85; mutant sent-repeat-any, model fault sent_every_repeat and message model variants retransmit and received caught | flow/tb_cases.sh and make -C tb/unit/engine on both RTLs (runs/tb_cases); make model on a97f101 | yes |
| Model-check counterexamples as tests | each runs | all 10 in tests/cases/formal_* run, each seen to fail on a broken rule (9147cfc); the lost-SYN counterexample is lost_syn_ack and the engine unit tests of SYN learning, which fail on c2b17f3 | tests/cases/formal_*, 9147cfc; lost_syn_ack, f4ed602 | yes |
| Lint (Verilator -Wall with the waivers in the Makefile, Yosys read_slang) | clean | clean | .ci/run on a clean clone, 9758d64 | yes |
| Unit testbenches (common, host, mac, rx, tx, mem, engine) | pass | pass | .ci/run on a clean clone, 9758d64 | yes |
| Planted faults (flow/faults.csv) | each caught | 8 of 8 caught (one in the pin table, one in the PLL settings) | .ci/run on a clean clone, 9758d64 | yes |
| Murphi models (make model) | no error, mutants caught | pass; message model 94,047 states in 4 s, loop model 7.01 million states in 93 s on three threads, all 20 variants caught | make model on the models of a97f101 (runs/model) | yes |
| CI run time | about 20 min | 618 s (10 min 18 s), the 53 short cases seven at a time; 453 pytest tests | .ci/run on a clean clone with an empty HOME, 9758d64 | yes |
| TRELLIS_COMB (LUTs) | about 48,800 (58%) | 52,062 (62.2%) | runs/pnr run 14, d866c85 | no |
| DP16KD (EBR) | 124 (60%) | 201 of 208 (96.6%) | runs/pnr run 14, d866c85 | no |
| PLLs, pins | 4, about 170 of 259 | 4 of 4, 174 (10 of 56 DCCA) | runs/pnr run 14, d866c85 | yes |
| gating engine out of context | 120 MHz | 128.2, 124.9, 124.3 and 122.3 MHz on seeds 1 to 4 (8,656 LUT-equivalents) | runs/engine_ooc run 28, d866c85 | yes |
| memory system out of context | 178 MHz | 185.8 and 187.3 MHz, not run again since (known issue 8) | runs/mem_ooc, 7405145 | no |
| transmit port out of context | 165 MHz | 176.4 MHz on seed 1; earlier 172.4 and 181.4 MHz (5769152); the port is unchanged since | runs/tx_ooc, 62fb93b | yes |
| receive port out of context | 165 MHz | 177.7 and 183.4 MHz, not run again since (known issue 8) | runs/rx_ooc, 42f346e | no |
| Full device, every clock | all met on the committed seed and one of three others | no seed of five meets every clock (known issue 1); seed 4 (committed) misses clk_tx (105.5), clk_mem (120.5), rx_clk[0] (124.0) and rx_clk[3] (114.4), the other seeds four to seven clocks | runs/pnr run 14, d866c85 | no |
| Full device, hold | no violation | 0 violations within each clock on every seed of run 14; nothing checked between two PLL outputs | runs/pnr run 14, d866c85 | no |
| Crossings in the routed delays | every crossing listed and bounded | seeds 3 and 5 pass (4,126 timed paths); seeds 1, 2 and 4 fail on reset paths into FIFO reset synchronizers (seed 4 five paths, up to 9.11 ns against 8.0) | make crossings on run 14, d866c85 | no |
| Bridge pins in the routed delays | every side of the bridge budget positive | passes on every seed of run 14; seed 4: input setup +1.30, input hold +0.43, output setup +1.44, output hold +1.88 ns, on assumed buffer and clock tree delays | make bridge-timing on run 14, d866c85 | yes |
| Line coverage | 90% | 94.9% (4,209 of 4,434 lines) over 53 cases, 52 passing and eviction_rate listed | make coverage, a97f101 (the RTL of d866c85) | yes |
| Smoke case on the synthesized netlist | pass | pass (no delays, RTL clock models) | make netlist-smoke on c249e7c (the RTL of d866c85) | yes |
| Four-state Icarus run | no unknown control output after reset | 0 unknown control outputs | make icarus on c249e7c (the RTL of d866c85) | yes |
| Rate runs (make rate) | stated rates | rate_line 222,750 and 222,500 frames a second against 230,000 (listed); rate_line_fast_dut and dut_latency_sweep pass | make rate, the long cases one at a time, a97f101 (the RTL of d866c85) | no |
| Bitstream | packs | packs (a run that misses timing) | make bit on runs/pnr run 14 seed 4, d866c85 | yes |

## Known issues

Each entry says what is missed, failing or not built, and why. Limits that
the specification states as behaviour (reordering by the DUT, translated
no-SYN flows, late-read acknowledgment gates, duplicated pure ACKs) are
listed there, under Limits, and repeated here only where a test shows them.

Targets not met:

1. Timing is not met on the full device. In run 14 (d866c85) none of five
   seeds meets every clock: seed 4 (committed) misses clk_tx (105.5 MHz
   against 125), clk_mem (120.5 against 133.33), rx_clk[0] (124.0) and
   rx_clk[3] (114.4), and seeds 1, 2, 3 and 5 four to seven clocks each. Run
   13 (186b09b) came closer on an RTL that differs from run 14's only
   in a stage 5 compare: its seed 1 missed clk_tx (121.4), clk_mem (122.4)
   and clk_gate (by under 0.01 ns), and its seed 4 only clk_tx (115.6). Run
   12 (85d2fc2) seed 4 missed clk_tx (124.0), clk_mem (119.4) and rx_clk[0]
   (119.3). The gating engine alone (run 28) meets its 120 MHz on all four
   seeds (122.3 to 128.2 MHz). The seeds
   differ widely, and the worst paths come from the placement more than
   from the logic: the static placer leaves a few hundred flip-flops more
   than 25 tiles from every cell they connect to, mostly at the corners of
   the die. flow/pnr_fixup.py moves them back between placement and
   routing, which raised clk_tx by 24 to 42 MHz on the placements of run 6,
   but it cannot move a flop whose reset is made in logic when no slice
   near its logic is free of other resets, and such flops set rx_clk[0] on
   run 11 seed 1, clk_gate on run 10 seed 1 and clk_mem on run 10 seed 3.
   It also leaves a synchronizer's last stage with its chain. With 201 of
   208 EBR in use, seed 4 of run 14 places an EBR of pending store 0 38 columns
   and 23 rows from its address logic, which sets clk_tx. Reset crossings
   placed far apart fail `make crossings` on run 14 seeds 1, 2 and 4 (up to
   9.11 ns against 8.0 on seed 4), as on run 13 seeds 3 and 4 and earlier
   runs. The heap placer was slower on most clocks, and a floorplan did not
   place in three tries.
2. Block RAM is 201 of 208 EBR (96.6%) against the requirement's 124. The
   flow entry is 430 bits (48 EBR per engine) and each engine has 61 EBR.
   With the upgrade's 28 EBR the device would need 229, so the upgrade does
   not fit. A study of savings that keep every gating rule exact
   (specification, Resources) reaches about 172 EBR for about 2,600 LUTs,
   which would fit the upgrade but not the requirement's 124. None of it is
   built.
3. The design has 52,062 TRELLIS_COMB (runs/pnr run 14) against the
   requirement's about 48,800, 3,260 (7%) over. The loop forwarding added
   about 1,800 in the two engines (run 6). With the upgrade's 9,400 LUTs the
   device would be at 74% against the 70% that the requirements expect.
4. The long case rate_line sends 222,750 frames a second per port (a97f101) against the
   230,000 that it claims, in the design and in the reference model alike,
   and at 3dd9f40 the two agreed on every frame to within 384 ns. Its recording packs
   gated records at line rate with a DUT exactly as fast as the recording, so
   it has no slack. A release falls due a tick or two after its recorded
   place, because the receive clocks are not in phase with clk_tx, loses the
   tie to a stream head due at its place and never makes the frame up. With
   the DUT 32 ns faster (rate_line_fast_dut) every port keeps line rate.
5. eviction_rate fails (listed). Every blocked flow is evicted at the
   model's sweep pass, to within 3.3 us, and no healthy one, but in the
   saturated catch-up after the evictions the wire order follows latencies
   that the specification leaves open, and 514 healthy records (e83968e) leave more
   than 20 us from the model's times. A 200 ns change of one of the model's
   own latencies moves 675 of its 1,524 records as far, so the claim is
   tighter than the specification can predict.
6. No ecpmulti flash layout is built, because the upgrade image does not
   exist and no flash size or image addresses are given.

Checks not yet complete:

7. Hold is checked only within each clock: nextpnr-ecp5 0.11.1 gives no hold
   analysis between two outputs of one PLL or into a clock made through a
   LUT (runs/flow_checks).
8. The netlist smoke case runs without delays, on the RTL's clock
   and PLL models, and only the smoke case. The crossing check ran on the
   seeds of runs 14, 13, 12, 11 and 10, run 8 seed 1 and run 7 seed 4 only. The order of writes and reads in the 50 block
   RAMs with two clocks rests on the clock and reset plan's arguments, not
   on a timed path, and a reset synchronizer's bound is an absolute delay
   standing in for the skew between its flops. The memory system
   and the receive port changed after their last out-of-context runs and
   were not timed alone again (their runs need stand-ins for the I/O cells,
   which are not in the tree).
9. The loop model takes the forwards for distances 5 and 6 as two sources
   in stage 3, while the RTL takes them at the entry register's input (one
   of them as a cleared copy that stage 3 ORs in). That the two are the
   same is argued, not checked. The loop model also leaves out the check
   step, the read-ahead flag, the eviction lists, the sweep and the
   acknowledgment direction (the formal models document). Only the loop
   model checks that a segment without SYN is not kept as pending, because
   the message model's one answering DUT sends only a SYN-ACK, and the
   message model's pending branch finishes learning without checking that
   the flow-start record has SYN, which the rule now makes unreachable.
   The message model has no check step either, so a transmit report that
   counts a repeat of the sent acknowledgment without queueing one is caught only by
   the engine unit tests (mutant repeat-no-check). No top-level case shows
   it, because the repeated segment comes back about 2 us later and the
   receive event or the next sweep step settles the record instead.
10. No top-level case checks the status packet's fill-error bits. The unit
    testbenches of the memory system and the bridge do, and the wiring
    between them was checked by hand in a smoke run with one bad CRC.

Interface budgets with assumed figures:

11. The RGMII receive sampling point depends on the receive clock's insertion
    delay, which the tools do not report; the delay (80 DELAYG steps) and
    the nibble pairing are set for no insertion delay. This must be measured
    or taken from the device's data before the receive timing is trusted.
12. The bridge budget takes the FPGA's fabric delays from the routed run,
    but nextpnr gives the I/O buffers and the global clock tree no delay.
    The output buffer (1.0 to 2.5 ns) and a clock tree of 0 ns are assumed
    figures, as are the bridge chip's. A clock tree slower than assumed
    takes its delay off the input hold (+0.69 ns on run 12 seed 4), so the
    tree delay must be measured before the bridge timing is trusted.
13. The SDRAM window at 117 degrees leaves 0.16 to 0.24 ns of setup margin
    on assumed figures (doc/sdram_budget.rst). Out of context the block RAM
    outputs of the readers and drain engines reach their registers with
    0.3 to 0.5 ns to spare, so a placement that moves one of those
    registers away from its RAM fails.

Weaknesses found and left:

14. The checker's stream order rule takes 48 records as the stream queue's
    bound, 16 behind its head and up to 32 granted before the engine sees it
    full. Nothing derives the 32 (the read-ahead limit and the hand-over
    queue would allow more), and a simulation assertion in the transmit port
    checks it in every testbench run. stream_queue_depth fails a queue of
    256 but the model passes it with a queue of 64, so the case shows only a
    deep queue. The model's queue holds 16 records with its head, the
    design's 16 behind it.
15. Every flow that waits is listed once on its port's eviction list until
    eviction reaches it, so stale entries build up over a long run, and the
    slow case of 2,047 stale entries (364 us of skipping) is more likely than
    when flows were listed at the sweep. No test covers that. A flow's place
    in the list is its first timer start since it last left the list, the
    timer itself still counts from the sweep, and PEEK_STATE's timer bits
    show the sweep's view. A port short of slots cannot evict a flow whose
    timer runs on the other port.
16. A stalled flow can hold a full replay reader for about 1.8 ms, and up to
    its timeout if the read-ahead is not full when a sweep pass begins.
    Records behind the stamp cursor keep counting as read-ahead until the
    cursor reaches them.
17. Learning before sending keeps only the first segment that arrives early;
    later early segments of that direction add no progress, so a DUT that
    sends two of them before the flow-start record is read times the flow
    out.
18. The specification does not say when a record that waited for its
    generation to open is due; the design times it from the flow's previous
    frame, and the checker checks only the minimum gap for such records.
19. A bridge reset loses every drain word not yet at the pins, which can be
    more than one capture block (up to 514 words a channel against blocks of
    at most 272).
20. The PHY interrupt inputs are not used by any logic.
21. Capture blocks hold at most 16 records, so a block header is written for
    every 16 records.
22. Two releases due within 1.8 us beyond the 16 in the release set are
    ordered only to the 64-tick bucket, and a release overdue by more than
    2^31 ticks (17 s) is taken as due in the future.
23. The bridge's register queue takes 32 requests and still drops one that
    finds it full. A drop now sets bit 10 of the status word, but a dropped
    read gets no response, so the host must still put a read after at most
    31 writes.
24. When the receive event FIFO refuses, the older waiting event is lost
    and counted, and a new one always loads. This needs the FIFO to have
    refused events for a whole frame first. The capture drop count lags by
    one cycle.
25. An arm given without a stop after a clk_mem reset does not start the
    capture rings (specified), so a host that re-arms at once gets no
    capture until it stops and arms again.
26. The rule against records sent after an abort places the abort from the
    model's time line, about 1 us after the reset in the testbench, and
    allows 2 us, so a frame that starts up to about 3 us after the reset is
    not flagged.
27. At an abort the scheduler lets a committed frame finish (up to about
    12.3 us) and relies on the engine's clear of 2,048 steps (at least
    22.7 us) to keep that frame's slot from being reused while it is read.
    The free list's simulation check would stop a run in which that
    frame's report came back after the clear, but no case ends a frame
    near that margin.
28. The checker keeps its flow state without the phase, so a case that used
    one flow index and generation in two phases would mix them. No case
    does.
29. The mutant targets of the engine and transmit unit testbenches
    (`make -C tb/unit/engine mutants`, `make -C tb/unit/tx mutants`) run by
    hand, not in CI. On 0cb5d04 (the RTL of d866c85) all 12 engine mutants
    were caught, sent-repeat-any among them. On 27ab13d all 3 transmit
    mutants were caught. The engine set takes about 19 minutes on two
    threads a build.
30. In flow/pnr_fixup.py the rule that a flop moved with its LUT takes its
    data from that LUT rests on the script's own final check, because
    nextpnr's site check does not require it. Its threshold of 16 users for
    a wide net was not tuned, and its unit tests still pass on a copy that
    skips the check of the sites a move leaves behind.
31. A host that stops draining one capture ring holds back its whole pair
    once 22 reports wait in the engine's report queue: decisions, sweeps,
    evictions and the clear step stop until the ring has room, and a report
    for the other port of the pair waits behind those of the full ring. A
    link that goes down and up again while the reports wait is not reported.
32. When PLL_TX loses lock the timestamp counter restarts at 0, a jump that
    its Gray-coded copies in clk_mem, clk_gate and rx_clk can show as a
    mixed value for a cycle, so a report written then can carry a wrong
    time. No case covers a lock loss of PLL_TX, and the simulation check in
    tgen_gray_sync would stop such a run.
33. A clk_mem reset drops every drain packet that the bridge had gathered
    but not started, so it can lose the end of an earlier, whole block as
    well as the block it cut. That the host's DOMAIN_STATUS read of the
    reset orders the cut rests on the reset's asynchronous path settling
    within a clk_host cycle, which is not timed. One fill word of the old
    session may still sit in the bridge's output register at the reset and
    make the next fill block fail its check. No test covers that.
34. Capture block numbers restart at 0 after a clk_mem reset, so the host
    cannot see the block that a reset cut as a gap in the numbers.
35. The walk steps over a record of an older generation. With the
    superseding rule no stream decision puts such a record behind a newer
    one, so no test or model scenario reaches the step. The message model
    has no free entries or markers, so the rule that a free entry parks a
    record behind its port's parked records is checked only by the engine
    unit test and generation_overlap. A free entry whose port holds a newer
    generation's marker at its head with older records behind it waits with
    no timer. It needs a host ordering error.
36. The reference model opens a flow on any first record of a free index,
    an empty-end marker included, where the engine opens only on a flow
    start. No case depends on the difference.
37. The engine grants up to 19 slots ahead of an idle reader and evicts
    until that FIFO is full, where the reference model evicts only while the
    reader still has records, so the design can evict a few flows more than
    the model predicts. eviction_slots claims at least 16 of the 40 oldest
    flows.
38. read_ahead_one reads READ_AHEAD_LIMIT back as 2 but did not reproduce
    the stall of a limit of 1 at the top level. The engine unit test does.
39. A short link drop while the link reporter waits for a full capture ring
    is not reported, as the specification's rule for drops that end before
    the reporter is served allows.
40. The top-level host model takes a count of 0 after a clk_mem reset as a
    grant of almost 65,536 credits until it re-arms and reads CREDITS, so a
    case that filled across a clk_mem reset would overrun the buffer. No
    case does.
41. The reference model does not start a flow's timer, or list it for
    eviction, at the head step that follows a transmit report, where the
    specification and the design do, so the eviction order of the model
    can differ from the design's. Adding the head step's start to the model
    changed the eviction order of dut_latency_sweep, so the model was left
    as it is.
42. A head with ACK set that waits for the opposite offset keeps counting as
    read-ahead when the other end is done, and the sweep evicts only gated
    heads for the read-ahead, so a flow recorded from one side holds its
    ACK records' read-ahead until its timeout (100 ms by default) rather
    than the parking limit.
43. The checker lets a segment that arrives after a pending SYN, before the
    end's flow-start record is read, move sequence progress, where the
    engine moves only the acknowledgment fields, so the checker could pass
    a release made on such a segment. The top-level DUT model cannot send a
    segment of its own without SYN, so the rule that such a segment is not
    kept as pending is tested only by the engine unit tests, the loop model
    and the reference model's tests.
44. No test reads PACKETS_IN, FILL_DROPPED_0, FILL_WORDS_0, FILL_WORDS_1 or
    PARTIAL_WORDS of the global unit, so a fault in their counting would
    pass every test. PACKETS_OUT is checked at the top level only to within
    two packets (RPACKETS, tb/case_format.rst), because headers sent between
    the register read and its response are not in the value, so a fault that
    loses one or two counts in a case would pass there. Every one of the 52
    reads in the 50 short cases at 9b714ba matched the packets taken exactly.
45. ack_ordinal_eviction relies on the sweep reaching the healthy flow's
    odd port about 0.2 us before the first blocked flow's eviction frees
    the read-ahead. The second pure ACK cannot be read before that
    eviction, so the case holds, but a change of the sweep order would
    need the case to be checked again.
