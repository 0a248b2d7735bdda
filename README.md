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
| Every unit at full size (4 ports, 2 pairs of 2,048 flows, 256 slots a port) | whole design | built, with the gaps in known issue 10 | rtl/, 7b2cef5 | no |
| Top-level smoke case against the reference model | pass | pass, 0 violations (1 ms of device time in 90 s) | make ci, 12021e6 | yes |
| Directed top-level cases | pass | 23 of 25; reset_mem and syn_proxy listed | runs/tb_cases, 7b2cef5 | no |
| Lint (Verilator -Wall with the waivers in the Makefile, Yosys read_slang) | clean | clean | make ci, 12021e6 | yes |
| Unit testbenches (common, host, mac, rx, tx, mem, engine) | pass | pass | make ci, 12021e6 | yes |
| Planted faults (flow/faults.csv) | each caught | 8 of 8 caught (one in the pin table, one in the PLL settings) | make ci, 12021e6 | yes |
| Murphi models (make model) | no error, mutants caught | pass; loop model 6.4 million states in 97 s | runs/model, 19b8f31 | yes |
| CI run time | about 20 min | 795 s | .ci/run on a clean clone, 12021e6 | yes |
| TRELLIS_COMB (LUTs) | about 48,800 (58%) | 67,962 (81%) | runs/pnr, a058197 | no |
| DP16KD (EBR) | 124 (60%) | 191 of 208 (91%) | runs/pnr, a058197 | no |
| PLLs, pins | 4, about 170 of 259 | 4 of 4, 174 | runs/pnr, a058197 | yes |
| gating engine out of context | 120 MHz | 104.5 and 102.6 MHz (two seeds) | runs/engine_ooc, 8dd959d | no |
| memory system out of context | 178 MHz | 159.8 and 153.7 MHz | runs/mem_ooc, 7d56f73 | no |
| port scheduler and builder out of context | 165 MHz | 173.4 and 168.2 MHz | runs/tx_ooc, cbd1ed6 | yes |
| receive port out of context | 165 MHz (rx), 178 MHz (clk_mem side) | 167.1, 190.0 MHz | unit run, b299b56 | yes |
| host bridge out of context | 133 MHz | 151.7 MHz | unit run, 1b0c137 | yes |
| Full device, every clock, seed 1 | all met | routing did not converge; 60.7 to 84.1 MHz estimated after placement | runs/pnr, a058197 | no |
| Full device, four seeds, hold | all met | not run | | no |


## Known issues

Each entry says what is missed, failing or not built, and why. Limits that
the specification states as behaviour (reordering by the DUT, translated
no-SYN flows, late-read acknowledgment gates, duplicated pure ACKs) are
listed there, under Limits, and repeated here only where a test shows them.

Targets not met:

1. Logic is 67,962 TRELLIS_COMB (81%) against the requirement's 48,800 (58%).
   The gating engines take about 12,500 each against 5,000, the four port
   schedulers and builders about 3,450 each against 2,200, and the memory
   system about 10,000 against 2,500. The review fixes widened the engine
   (cursor walk, ordinals, six-stage loop with holds) and the scheduler
   (timing wheel). With the upgrade's 9,400 LUTs the device would be about
   93% full, so the upgrade does not fit as the design stands.
2. Block RAM is 191 of 208 EBR (91%) against the requirement's 124. The flow
   entry is 416 bits (47 EBR per engine) after the review fixes. The upgrade's
   28 EBR would need 219 of 208, so the upgrade does not fit; the
   specification records the arithmetic under Resources.
3. Timing is not met on the full device: on seed 1 routing did not converge
   with either router, and the estimates after placement are 60.7 to
   84.1 MHz against clocks of 90 to 133 MHz (runs/pnr). Routing is about two
   thirds of every failing path. The engine, the memory system and the
   receive path also miss their out-of-context targets (a third above their
   clocks). No floorplan has been tried yet.
4. Hold is not checked: nextpnr-ecp5 reports no hold analysis, and no
   script of ours checks it.
5. Only seed 1 has been placed and routed; the release asks for the
   committed seed and one of three others, all four reported.

Checks and runs not yet built or not yet run:

6. The full-length rate runs in Verilator (make rate), line coverage (90%
   asked), the smoke test on the synthesized netlist, the four-state Icarus
   run, and the bitstream (ecppack) have no make target yet. The design does
   not build in Icarus 13: the gating engine uses constructs that Icarus
   does not parse (tgen_engine_prepare.sv, tgen_engine_step.sv), and the
   memory system has an enum cast and an array word driven both ways.
7. The routed-delay bound of every clock crossing is stated in the clock and
   reset plan but no script reads the routed delays against it.
8. CI runs only the smoke case. The other directed cases run with
   `flow/tb_cases.sh all`: 23 of 25 passed on commit 7b2cef5, and the two
   misses are listed in tests/known_misses.txt (runs/tb_cases).
9. The directed cases eviction_rate, dut_reorder, reset_rx1 to reset_rx3 and
   dut_latency_sweep are named in the design review but not written.
10. The gating engine does not hold a segment that arrives before its
    direction's first transmit report (learning before sending, needed for a
    DUT that proxies the handshake), so the syn_proxy case fails and is
    listed. The engine's eviction list is still a 256-entry FIFO that drops
    pushes when full, not the list with one entry per flow that the
    specification now gives.
11. The formal models leave out timing, the read-ahead limit, header
    extensions, link loss, resets and the closing hold; the loop model leaves
    out the acknowledgment direction, sweep steps and generations
    (doc/formal_models.rst).

Interface budgets with assumed figures:

12. The RGMII receive sampling point depends on the receive clock's insertion
    delay, which the tools do not report; the delay (80 DELAYG steps) and
    the nibble pairing are set for no insertion delay. This must be measured
    or taken from the device's data before the receive timing is trusted.
13. The bridge input path has an estimated 0.2 ns of margin at 100 MHz.
14. The SDRAM window at 117 degrees leaves 0.16 to 0.24 ns of margin on
    assumed figures (doc/sdram_budget.rst).

Weaknesses found and left:

15. A clk_mem reset loses undrained capture records and abort reports, and
    the first capture block of port 0 after it held records that no write
    reached (reset_mem, a listed miss).
16. The eviction list skips stale entries one step at a time, so a port's
    reader can wait about 364 us behind up to 2,047 stale entries; no test
    covers it.
17. Capture blocks hold at most 16 records, so a block header is written for
    every 16 records.
18. Two releases due within 1.8 us beyond the 16 in the release set are
    ordered only to the 64-tick bucket.
19. The bridge's register queue takes 32 requests; the host must put a read
    after at most 31 writes, or later requests are dropped.

