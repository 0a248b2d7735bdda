# Sign-off checks outside CI

## Crossings, coverage and the netlist smoke case at bb75fda

These runs took the RTL, model and cases of commit bb75fda. The check scripts,
the clock and reset plan and the testbench makefile were the working tree of
this change.

### Crossings

`make crossings` failed on the first routed runs of the whole design, and on
the seed 1 run of bb75fda in the same way (the old check, run again):

    crossings: FAIL listed but not found: capture FIFO hold, read side (reset: rx_clk[0] to clk_mem, ...)
    crossings: FAIL unit in reset: 15 instances found, 12 listed
    crossings: FAIL listed but not found: receive resets (reset: clk_tx to rx_clk[0], ...)
    crossings: FAIL listed but not found: session abort (reset: clk_gate to clk_mem, ...)
    crossings: FAIL crossing in no known primitive: memory.regs.shadow.0.1_RAD_TRELLIS_FF_Q_DI_LUT4_Z_3 (clk_host) -> memory.regs.shadow.0.1_RAD_TRELLIS_FF_Q.DI (clk_mem)

There were three causes. Synthesis names a flop after one of the nets it
touches, not after its instance, so the old check, which took the instance
from the flop's name, split the 12 unit-in-reset synchronizers into 15 and
lost the chains that were named after other nets (`abort_gate`,
`memory.arm_sync.d`, `read_hold`). It also took the launch clock of every path
from the net that ends it, while nextpnr's report names only one launch clock
per net and gives arrival times, not net delays, so a reset synchronizer fed by
an OR of two resets showed only one of its two clocks. Finally, synthesis
merges the output register of the memory unit's request crossing into the
address register of its shadow RAM, with the entry reaching that register
through a multiplexer, which the old check did not follow.

The new check follows every clocked input pin of the routed netlist back
through logic and distributed RAM to the flops, RAMs and pins that launch it,
and finds the primitive from the RTL names of the capturing flop's output and
input in the synthesized netlist. It takes the routed delay of every net from
an SDF that nextpnr writes from the routed netlist with its placement and
routing kept, checked first against the 39,744 flop-to-flop arrivals of the
run's timing report, and the cell delays from the Trellis timing data. The
plan's table now names the instances of each row, counts one crossing per
instance and pair of clocks, and lists the reset synchronizer as a primitive
of its own. Its counts changed for the status levels (6), the receive resets
(8) and the session abort (6).

| Run | Result |
|---|---|
| old check, seed 1 of bb75fda | fails: 4 rows not matched, 1 count wrong, 4 paths in no primitive |
| new check, same run | passes: 33 rows, 4,115 timed paths in 117 instances, 50 block RAMs with two clocks |

The closest paths to their bounds are resets into the hold synchronizers of
the FIFOs (6.43 ns against 8.0 ns into the write side of a receive-event
FIFO, 5.83 ns against 7.5 ns into a record-message FIFO), because each unit's
reset copy has a wide fan-out, and the lock output of PLL_GATE into the
bridge's status synchronizer (7.97 ns against 10.0 ns). Data paths are at most
3.96 ns, and the four shadow RAM address bits 2.86 to 3.25 ns against 7.5 ns.
No unsynchronized path was found.

The check was seen to fail on three bad inputs made from this run: one net of
the shadow address path set to 5.1 ns in the SDF (`8.25 ns from clk_host to
clk_mem exceeds 7.50 ns`), the plan without its session-level row (`not in
the plan: sync arm_to_mem`), and a synthesized netlist without the name
`arm_to_mem.stage[0]` (`unsynchronized crossing: arm_to_mem.stage[0]_TRELLIS_FF_Q.M
(clk_mem) from session_tx_TRELLIS_FF_Q (clk_tx)`). tests/test_flow_checks.py
has the same cases on small runs, and more.

What the check does not cover: the order of writes and reads in the 50 block
RAMs with two clocks rests on the arguments of the clock and reset plan, and
the bound on a reset synchronizer's input is a stand-in for the skew between
its flops. The run itself misses timing (clk_tx 111.0, clk_mem 99.8, clk_gate
84.2, rx_clk[0] 112.8 and rx_clk[2] 113.4 MHz), which `make hold` reports, not
this check. The register slice now being added inside `tgen_reg_crossing`
brings a reset synchronizer on the unit side (`unit_hold_sync`, from clk_host
and the unit), which will need a row of its own. Its instances keep the
pattern `crossing[*].reg_crossing.*`.

### Line coverage

We ran the 34 short cases of `tgen_model.case --list` on one coverage build,
two at a time through flow/tb_cases.sh, and then flow/coverage_report.py, which
is what `make coverage` does with COVERAGE_JOBS=2. It took 47.5 min. 33 cases
passed and eviction_rate failed as listed.

| Run | Cases | Lines hit | Coverage |
|---|---|---|---|
| d1f8ac8 | 25 | 3,687 of 3,956 | 93.2% |
| bb75fda | 34 | 3,774 of 4,019 | 93.9% |

Files below 90% at bb75fda:

| File | Lines hit | Coverage |
|---|---|---|
| rtl/tx/tgen_tx_mdio.sv | 12 of 34 | 35.3% |
| rtl/mem/tgen_stream_crc.sv | 18 of 40 | 45.0% |
| rtl/host/tgen_host_flash.sv | 40 of 75 | 53.3% |
| rtl/rx/tgen_rx_port.sv | 47 of 64 | 73.4% |
| rtl/engine/tgen_engine_regs.sv | 45 of 61 | 73.8% |
| rtl/host/tgen_host_reg_master.sv | 65 of 79 | 82.3% |
| rtl/mac/tgen_mac_rx.sv | 52 of 63 | 82.5% |
| rtl/mem/tgen_fill_engine.sv | 92 of 110 | 83.6% |
| rtl/tx/tgen_tx_common.sv | 41 of 49 | 83.7% |
| rtl/tx/tgen_tx_port.sv | 64 of 76 | 84.2% |
| rtl/host/tgen_host_global.sv | 39 of 46 | 84.8% |
| rtl/top/tgen_pll.sv | 14 of 16 | 87.5% |
| rtl/mac/tgen_mac_tx.sv | 61 of 68 | 89.7% |

Nine files hold no coverage point. The working tree of the same hour already
changes much of rtl/mem and the register crossing, so the figure holds for
bb75fda only. `make coverage` now writes its report even when a case fails,
and fails when a case has an unexpected result or the total is below 90%.

### Smoke case on the synthesized netlist

The earlier build of the netlist model (d1f8ac8) was stopped after 38 min on
one job. At bb75fda Verilator turned the 42 MB netlist into 192 MB of C++ in
158 files in 6.8 min on one thread, and the C++ compiled in 12.6 min on two
jobs at -O1. We timed the largest file alone after its precompiled header
(76 to 84 s): 25 s at -Os, the default, 14 s at -O1 and 6 s at -O0. With four
jobs Verilator groups the files into eight units, and the whole build took
13.2 min (792 s: 307 s of conversion and 439 s of compiling).

That first model finished the smoke case but proved nothing. The testbench
printed PASS with no frame sent at all, and the checker failed the run:

    tb_top: port 0 sent 0, received 0, lost 0, errors 0
    tb_top: sdram part 0 reads 0, writes 0, refreshes 183, errors 0
    never sent: p0r1 (port 0, flow 1) never left although nothing held it back
    8 violation(s)

FILL_ERRORS[0] read 1. The Yosys cell library for the ECP5 declares DP16KD
only as a black box, so every one of the 199 block RAMs of the netlist had
undriven outputs, which read 0 in Verilator and z in Icarus. The fill FIFO
alone (2,048 words of 32 bits in four DP16KD) showed it: every word came back
0 from its netlist and right from its RTL.

flow/netlist/cells.sv now models DP16KD for what synth_ecp5 maps to (equal
port widths of 1 to 36 bits, no output register, all-zero contents) and
stops the simulation on any other setting. The netlist build in tb/Makefile
compiles a copy of the cell library without the black box. With the model the
fill FIFO (9-bit mode) and the drain FIFO (36-bit mode) each passed 2,999
words on their netlists, and an output register set on the fill FIFO's
netlist stopped the run with `output registers are not modelled`.

| Run | Build | Smoke case | Result |
|---|---|---|---|
| d1f8ac8, one job, -Os | stopped after 38 min | not run | none |
| bb75fda, DP16KD a black box, two jobs, -O1 | 6.8 + 12.6 min | 352 s | no frame sent, 8 violations |
| bb75fda, DP16KD model, four jobs, -O1 | 13.2 min | 457 s | pass |
| bb75fda, `make netlist-smoke`, the final model | 11.6 min | 424 s | pass |

On the netlist the smoke case sends and receives the same frames as on the
RTL (7, 8, 11 and 10 per port, 192 reads and 216 writes per SDRAM part) and
the checker passes it. One millisecond of device time takes 457 s, against
102 s on the RTL model with line coverage.

`make netlist-smoke` from start to end, with the final form of the model, took
24.7 min on four cores: synthesis of the netlist, a model build of 11.6 min
(696 s) and the smoke case in 424 s, which passed with the same counts.

The netlist model keeps the RTL's clock and PLL models (tgen_clocks stays a
black box in synthesis) and has no delays, so this run shows the logic of the
netlist, not its timing. Only the smoke case was run on it.

## First runs

We added the release checks that had no make target (hold and clocks,
crossings, bitstream, netlist smoke, Icarus, coverage, rate) and ran each on
what exists today. No routed run of the whole design exists, so the three
checks that read one (`make hold`, `make crossings`, `make bit`) were run on
small routed designs of our own and on the unrouted run of runs/pnr, where
they fail as they must. Figures below name the tree they came from: commit
d1f8ac8 with the flow files of this change, or the working tree of the same
day while the engine, memory and test changes were still uncommitted.

### Hold in nextpnr-ecp5 0.11.1

nextpnr runs its hold analysis in the timing analysis after routing, within
one clock only. It prints nothing when no path fails, and otherwise

    Info: 15 Hold/min time violations (showing 10 worst paths):
    ERROR: Hold/min time violation for clock 'posedge clk$TRELLIS_IO_IN':
    Info:   clk-skew -0.74 -0.74 Net clk$TRELLIS_IO_IN (60,50) -> (60,50)
    Info:       hold -0.23 -0.33 Source s_TRELLIS_FF_Q_1912.M

and exits with status 1. With `--timing-allow-fail` the same lines are
warnings and the exit status is 0. The JSON report has no hold section. The
run above is a 2,048-flop shift register whose clock we kept off the global
network (`--no-promote-globals`), so the clock skew of general routing beat
clk-to-q plus the shortest data route on 15 paths.

Paths between two outputs of one PLL (CLKOP and a CLKOS shifted by 90
degrees) and paths to a clock made through a LUT are cross-domain paths for
nextpnr and get no hold check at all. Out-of-context runs do not route their
clock ports and show no skew, so a unit run says nothing about hold. That is
why we did not use a unit such as tgen_tx_port here.

`flow/timing_check.py` therefore fails on any hold line after the last
"Routing complete.", and also when that section or its slack histogram is
missing, when the run was made by another nextpnr version (flow/pnr.sh now
writes version.txt), or when any "Max frequency" line does not parse. For
setup it takes every clock of constraints/tgen.lpf, follows clk25 and usb_clk
through the PLLs that nextpnr derived from them, and requires each clock to be
reported and met. clk_tx90 and clk_mem_out may report no register path,
because they only drive output cells.

A stand-in design with tgen_clocks, a counter on every clock and the TXC and
SDRAM clock output cells, placed and routed with the pins of tgen.lpf, passed:

| Clock | Result |
|---|---|
| clk_tx | 502.26 MHz against 125.00 MHz |
| clk_mem | 485.44 MHz against 133.33 MHz |
| clk_host | 495.29 MHz against 100.00 MHz |
| clk_gate | 501.50 MHz against 90.00 MHz |
| rgmii_rxc[0..3] | 489.72 to 514.67 MHz against 125.00 MHz |
| clk_tx90, clk_mem_out | no register path |
| hold | 0 violations |

### Crossings

`flow/crossing_check.py` reads the crossing table of the clock and reset plan
(its rows, directions, counts, primitives and bounds) and the routed run's
report with `--detailed-timing-report`, which flow/pnr.sh now asks for. It
sorts every path between two clocks by the primitive it ends in, fails on a
crossing that no row lists, on a listed one that is not found and on a delay
beyond the bound. A routed stand-in with one asynchronous FIFO, one level
synchronizer and one Gray counter bus between the real clocks had every
crossing path at 1.72 ns or less against bounds of 8.0 ns and above, and the
check failed it only for the crossings that the stand-in lacks.

Two limits showed up. nextpnr times no path from a RAM write to a read in
another clock, in block or distributed RAM, so the data bounds of the
asynchronous FIFOs are not checked and the report says so. nextpnr also
writes no net timings for a run that was only placed (we tried the a058197
netlist of runs/pnr with `--no-route`, 763 s of placement), so the check
cannot run before the design routes.

Comparing the plan with the instance names of the synthesized design already
shows what the check will report once it can run: the capture path is a
dual-clock RAM with its own Gray pointers through tgen_sync rather than
tgen_async_fifo, the session level into clk_mem (arm_to_mem), the MDIO input
synchronizers and the bridge's synchronized PLL lock, clock-present and
wakeup bits are not in the table, and no synchronizer for the PHY interrupt
exists.

### Netlist smoke

`flow/synth.sh OUT netlist` runs the same read_slang and synth_ecp5 as
`make synth` and writes a Verilog netlist. The one difference is that
tgen_clocks is kept as a black box, so the simulation uses the RTL's own PLL
models (`--blackboxed-module`; a black box of tgen_pll itself fails in
read_slang on its real-valued parameters). The ODDRX1F, IDDRX1F and DELAYG
cells of the netlist are simulated by flow/netlist/cells.sv through the RTL's
tgen_oddr, tgen_iddr and tgen_delay models, and DP16KD, LUT4, TRELLIS_FF,
CCU2C and TRELLIS_DPR16X4 by the Yosys cells_sim.v. On d1f8ac8 the synthesis
took 8 minutes and gave 42,192 LUT4, 6,279 CCU2C, 1,673 TRELLIS_DPR16X4,
53,195 TRELLIS_FF and 191 DP16KD.

Verilator accepted the netlist (warnings only) and wrote 427 MB of C++.
With one build job that C++ is one compile unit, and the compiler was still
on it after 38 minutes (3 GB of memory), so we stopped it. The smoke case has
not run on the netlist yet. `make netlist-smoke` builds with two jobs.

### Icarus

On d1f8ac8 the design does not build in Icarus 13 (the engine's
tgen_engine_prepare.sv, tgen_engine_step.sv and tgen_gate_engine.sv). The
working tree of the same evening builds, and 150 us of the smoke case (130 us
after reset) ran in 175 s and failed on one output:

    pins: flash is 1x11 after reset at 20000001 ps

flash_mosi follows tx_shift[31] of tgen_host_flash, which has no reset. In a
copy with tx_shift cleared in reset the same run passed with no unknown
output and no other testbench error.

### Coverage

Line coverage (Verilator `--coverage-line`, which counts the lines that hold
a coverage point) over the 25 cases of `tgen_model.case --list` on d1f8ac8,
23 passing and the two listed misses:

| Cases | Lines hit | Coverage |
|---|---|---|
| all 25 | 3,687 of 3,956 | 93.2% |
| smoke alone | 3,588 of 3,956 | 90.7% |
| loop_distance alone | 3,557 of 3,956 | 89.9% (fails) |

The lowest files are tgen_tx_mdio (35.3%), tgen_host_flash (52.7%),
tgen_engine_regs (54.3%) and tgen_stream_crc (63.2%). A file without an always block (tgen_host_bridge, tgen_tx_mac,
tgen_reset_ctrl) has no point.

### Rate

The working tree lists rate_line and dut_latency_sweep as long cases. Both
ran (7 ms of device time in 424 s and 14 ms in 714 s). The testbench passed
both, and the checker failed them with 65 and 147 violations, for example
`port 0 sent 106250 frames a second between 500000 and 4500000 ns, claimed at
least 230000`. Both are listed misses in tests/known_misses.txt.

### Not run

Hold, setup, crossings and the bitstream on the whole design (no routed
run), the netlist smoke case, and the dual-image flash layout with ecpmulti,
for which the flash size and image addresses are not yet fixed.
