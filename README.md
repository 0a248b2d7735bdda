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

which runs, in order: lint (Verilator and Yosys read_slang), the pytest suite
(reference model, pin plan, flow settings), every unit testbench, the
top-level smoke case against the reference model, whole-design synthesis with
synth_ecp5, a pack-only nextpnr run, and the planted faults. `.ci/run`
installs what it needs and calls `make ci`.

Full-size runs sit behind their own targets and are not part of CI:

| Target | What it does |
|---|---|
| make pnr SEED=n | place and route one seed on the device |
| make pnr-seeds | seeds 1 to 4 side by side |
| make hold SEED=n | hold and setup of the routed run: no hold violation, every clock of tgen.lpf (or the PLL clocks made from it) reported and met |
| make crossings SEED=n | every clock crossing of the routed run against the table and bounds of the clock and reset plan |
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
| Every unit at full size (4 ports, 2 pairs of 2,048 flows, 256 slots a port) | whole design | built | rtl/, e128914 | yes |
| Top-level smoke case against the reference model | pass | pass, 0 violations | make ci, 9147cfc | yes |
| Directed top-level cases (34) | pass | 33 pass; eviction_rate listed | flow/tb_cases.sh all, 8183aba | no |
| Model-check counterexamples as tests | each runs | all 10 run (loop ones in the engine unit testbench, flow ones as directed cases), each seen to fail on a broken rule | tests/cases/formal_*, 9147cfc | yes |
| Lint (Verilator -Wall with the waivers in the Makefile, Yosys read_slang) | clean | clean | make ci, 9147cfc | yes |
| Unit testbenches (common, host, mac, rx, tx, mem, engine) | pass | pass | make ci, 9147cfc | yes |
| Planted faults (flow/faults.csv) | each caught | 8 of 8 caught (one in the pin table, one in the PLL settings) | make ci, 9147cfc | yes |
| Murphi models (make model) | no error, mutants caught | pass; loop model 4.4 million states in 151 s, 4 loop and 5 message mutants caught | runs/model, 1d3ba19 | yes |
| CI run time | about 20 min | 748 s (12 min 28 s) | .ci/run on a clean clone, 9147cfc | yes |
| TRELLIS_COMB (LUTs) | about 48,800 (58%) | 49,278 (58.9%) | runs/pnr, e128914 | yes |
| DP16KD (EBR) | 124 (60%) | 199 of 208 (96%) | runs/pnr, e128914 | no |
| PLLs, pins | 4, about 170 of 259 | 4 of 4, 174 | runs/pnr, e128914 | yes |
| gating engine out of context | 120 MHz | 119.8 and 119.4 MHz | runs/engine_ooc run 20, 8183aba | no |
| memory system out of context | 178 MHz | 165.3 and 149.2 MHz | runs/mem_ooc, 9fd6be4 | no |
| port scheduler and builder out of context | 165 MHz | 168.9 and 181.4 MHz | runs/tx_ooc, 31fd8f0 | yes |
| receive port out of context | 165 MHz (rx), 178 MHz (clk_mem side) | 166.8, 186.0 MHz | unit run, e57433b | yes |
| Full device, every clock | all met on the committed seed and one of three others | no seed meets every clock: clk_tx 94.7 to 110.5 MHz, clk_mem 113.0 to 123.6, clk_gate 79.2 to 89.5, rx_clk 93.7 to 145.2 against 125; clk_host met on all four | runs/pnr, e128914 | no |
| Full device, hold | no violation | 0 violations within each clock on all four seeds; nothing checked between two PLL outputs (known issue 5) | runs/pnr, e128914 | no |
| Crossings in the routed delays | every crossing listed and bounded | make crossings fails: 4 plan rows not matched and one unmatched path (see known issue 7) | runs/pnr, e128914 | no |
| Line coverage | 90% | 93.2% over 25 cases at d1f8ac8; not measured on this session's RTL | runs/flow_checks, d1f8ac8 | no |
| Smoke case on the synthesized netlist | pass | not run (the Verilator build did not finish in 38 min) | runs/flow_checks | no |
| Four-state Icarus run | no unknown control output after reset | 0 unknown control outputs after reset (150 us of the smoke case) | make icarus, 8183aba | yes |
| Rate runs (make rate) | stated rates | rate_line and dut_latency_sweep fail (listed) | runs/flow_checks, working tree of 0b720c1 | no |
| Bitstream | packs | packs (seed 1, a run that misses timing) | make bit, e128914 | yes |

## Known issues

Each entry says what is missed, failing or not built, and why. Limits that
the specification states as behaviour (reordering by the DUT, translated
no-SYN flows, late-read acknowledgment gates, duplicated pure ACKs) are
listed there, under Limits, and repeated here only where a test shows them.

Targets not met:

1. Timing is not met on the full device. The whole design at e128914
   routes on all four seeds, but every seed misses clk_tx (94.7 to 110.5
   MHz against 125), clk_mem (113.0 to 123.6 against 133.33) and clk_gate
   (79.2 to 89.5 against 90), and at least one receive clock; clk_host is
   met on all four (runs/pnr). Routing is 75 to 90% of every failing path.
   The worst paths are handshakes that run between two units placed apart:
   the builder's launch handshake with the transmit MAC (clk_tx, 9.2 ns of
   routing), the register crossings' tag queue between a unit's register
   response and its next request (clk_gate into the engine's counter RAM,
   clk_mem into the ring registers, rx_clk[2] into the statistics clear),
   the receive event register's enable behind the event FIFO's hold, and
   the capture writer's drop count. The design is not floorplanned: two
   region floorplans did not place (runs/pnr_standin).
2. Block RAM is 199 of 208 EBR (96%) against the requirement's 124. The flow
   entry is 420 bits (47 EBR per engine) and each engine has 60 EBR. With the
   upgrade's 28 EBR the device would need 227, so the upgrade does not fit;
   the specification records the arithmetic under Resources. With 49,278
   TRELLIS_COMB the upgrade's 9,400 LUTs would bring the logic to about 70%,
   as the requirement expects.
3. Out of context the gating engine reaches 119.8 and 119.4 MHz against
   120 (run 20, after the walk-check fix) and the memory system 165.3 and
   149.2 MHz against 178, so both are below the third of margin that the
   full device takes back.
4. The engine's loop holds an operation while another of its flow is in the
   loop instead of forwarding the entry, which the requirements name as the
   loop's hard part. The hold costs at most six cycles a same-flow
   operation, and design review row 39 works one flow's burst through it,
   which keeps up with 4.5 cycles to spare but only by arithmetic; no test
   runs that burst.

Checks and runs not yet complete:

5. Hold is checked only within each clock: nextpnr-ecp5 0.11.1 gives no hold
   analysis between two outputs of one PLL or into a clock made through a
   LUT (runs/flow_checks).
6. The smoke case has not run on the synthesized netlist: the Verilator
   build of the 427 MB netlist model did not finish in 38 min on one core.
   Line coverage (93.2%) was measured at d1f8ac8, before this session's RTL
   changes, and not again.
7. `make crossings` fails on the routed run. The clock and reset plan's rows
   for the capture FIFO's read-side hold, the receive resets and the session
   abort are not matched to the netlist's instance names, the "unit in
   reset" row counts 12 where the design has 15, and four bits of the memory
   registers' one-entry request data reach a distributed RAM's address
   register through a LUT, which the check does not trace. nextpnr times no
   RAM write to a read in another clock, so the data bounds of the FIFOs are
   not checked either.
8. The long cases rate_line and dut_latency_sweep (make rate) fail, in the
   reference model as well as on the design (about 106,000 to 145,000 frames
   a second against 230,000): the readers fill every slot with gated records
   whose peers have not been sent, so the ports sit at the eviction
   watermark and flows in a normal round trip are evicted. The read-ahead
   limit counts only records not yet decided, which is the rule to change.
9. eviction_rate fails (listed): every blocked flow is evicted and no healthy
   one, but healthy records leave up to about 295 us late. The design sends
   fewer frames than the model from about 18 us on, while slots are still
   free, which points at the replay reader's pace; not yet confirmed.
10. No ecpmulti flash layout is built, because the upgrade image does not
    exist and no flash size or image addresses are given.

Interface budgets with assumed figures:

11. The RGMII receive sampling point depends on the receive clock's insertion
    delay, which the tools do not report; the delay (80 DELAYG steps) and
    the nibble pairing are set for no insertion delay. This must be measured
    or taken from the device's data before the receive timing is trusted.
12. The bridge input path has an estimated 0.2 ns of margin at 100 MHz.
13. The SDRAM window at 117 degrees leaves 0.16 to 0.24 ns of margin on
    assumed figures (doc/sdram_budget.rst).

Weaknesses found and left:

14. After a clk_mem reset the capture rings start only at the first arm
    that follows a write of a capture ring register, so a host that does not
    rewrite them gets no capture. Frames that arrive before then are dropped
    without a count.
15. A flow joins its port's eviction list only when a sweep step sees its
    timer running, so within one sweep the list is in flow order, a flow can
    be evicted up to 1 ms after its timer starts, and with a timeout of 1 ms
    nothing is ever evicted. A port short of slots cannot evict a flow whose
    timer runs on the other port. Stale entries are skipped one per 16
    cycles, up to 364 us behind 2,047 of them; no test covers that.
16. Learning before sending keeps only the first segment that arrives early;
    later early segments of that direction add no progress, so a DUT that
    sends two of them before the flow-start record is read times the flow
    out.
17. The specification does not say when a record that waited for its
    generation to open is due; the design times it from the flow's previous
    frame, and the checker checks only the minimum gap for such records.
18. A bridge reset loses every drain word not yet at the pins, which can be
    more than one capture block (up to 514 words a channel against blocks of
    at most 272).
19. The PHY interrupt inputs are not used by any logic.
20. Capture blocks hold at most 16 records, so a block header is written for
    every 16 records.
21. Two releases due within 1.8 us beyond the 16 in the release set are
    ordered only to the 64-tick bucket, and a release overdue by more than
    2^31 ticks (17 s) is taken as due in the future.
22. The bridge's register queue takes 32 requests; the host must put a read
    after at most 31 writes, or later requests are dropped.
23. The status packet's fill-error bits are always 0, although the
    specification says they report fill errors.
