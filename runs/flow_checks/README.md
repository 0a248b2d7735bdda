# Sign-off checks outside CI: first runs

We added the release checks that had no make target (hold and clocks,
crossings, bitstream, netlist smoke, Icarus, coverage, rate) and ran each on
what exists today. No routed run of the whole design exists, so the three
checks that read one (`make hold`, `make crossings`, `make bit`) were run on
small routed designs of our own and on the unrouted run of runs/pnr, where
they fail as they must. Figures below name the tree they came from: commit
d1f8ac8 with the flow files of this change, or the working tree of the same
day while the engine, memory and test changes were still uncommitted.

## Hold in nextpnr-ecp5 0.11.1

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

## Crossings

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

## Netlist smoke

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

## Icarus

On d1f8ac8 the design does not build in Icarus 13 (the engine's
tgen_engine_prepare.sv, tgen_engine_step.sv and tgen_gate_engine.sv). The
working tree of the same evening builds, and 150 us of the smoke case (130 us
after reset) ran in 175 s and failed on one output:

    pins: flash is 1x11 after reset at 20000001 ps

flash_mosi follows tx_shift[31] of tgen_host_flash, which has no reset. In a
copy with tx_shift cleared in reset the same run passed with no unknown
output and no other testbench error.

## Coverage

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

## Rate

The working tree lists rate_line and dut_latency_sweep as long cases. Both
ran (7 ms of device time in 424 s and 14 ms in 714 s). The testbench passed
both, and the checker failed them with 65 and 147 violations, for example
`port 0 sent 106250 frames a second between 500000 and 4500000 ns, claimed at
least 230000`. Both are listed misses in tests/known_misses.txt.

## Not run

Hold, setup, crossings and the bitstream on the whole design (no routed
run), the netlist smoke case, and the dual-image flash layout with ecpmulti,
for which the flash size and image addresses are not yet fixed.
