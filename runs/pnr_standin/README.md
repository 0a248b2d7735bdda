# Place and route with a stand-in gating engine

Before the gating engine existed we placed and routed the rest of the design
with a stand-in engine that hands every record straight to the stream queue.
The aim was to find integration faults early. Both runs used
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --placer static --seed 1`
with `--timing-allow-fail`, so that the reports were written although timing
failed. These runs decide nothing about sign-off.

| Clock | Target (MHz) | Run 1 (MHz) | Run 2 (MHz) |
|---|---|---|---|
| clk_tx | 125 | 86.5 | 117.2 |
| clk_mem | 133.33 | 81.0 | 94.0 |
| clk_host | 100 | 79.6 | 109.8 |
| clk_gate | 90 | 124.6 | 140.1 |
| rx_clk[0..3] | 125 | 99.9 to 107.0 | 99.5 to 112.3 |

Run 1 used 37,591 of 83,640 TRELLIS_COMB and 78 of 208 DP16KD, and took
19 minutes. Its worst clk_mem and clk_host paths both ran through our own
asynchronous FIFO, where the Gray decode of the synchronized pointer, a
subtract and the full and empty compares sat in one cycle. We registered the
decoded pointers and compared for full and empty without the subtract. The
same change fixed a fault that the new FIFO unit testbench found: the pointer
synchronizers were not cleared with the hold, so a reset of one side let the
other side fetch stale words.

Run 2 (22 minutes) showed the next causes. Every receive clock was limited by
the 48-bit Gray decode of the timestamp (35 cells in one path), so the decode
now runs in two registered steps. clk_mem was limited by the register
crossing's tag check in front of the memory unit's response, which we
removed. The remaining worst paths were long routes inside the scheduler and
the memory unit (up to 8.8 ns of routing in a 10.6 ns path), which the unit
teams then pipelined out of context.

Not checked in these runs: hold (nextpnr-ecp5 reports no hold analysis), the
I/O timing at the pins, and the crossing delays.

## Runs 3 and 4: router1 against router2

With the whole design too dense to route (runs/pnr), we placed and routed the
stand-in design again at commit d1f8ac8 (the rest of the design as it then
stood, 37,369 TRELLIS_COMB, 79 DP16KD) to choose the router and to see which
paths the full device makes critical. Both runs used the static placer and
seed 1 with `--timing-allow-fail`; run 3 routed with router2 and run 4 with
router1 on a placement from the same seed.

| Clock | Target (MHz) | Run 3, router2 | Run 4, router1 |
|---|---|---|---|
| clk_tx | 125 | 110.1 | 121.3 |
| clk_mem | 133.33 | 98.5 | 117.4 |
| clk_host | 100 | 98.8 | 113.8 |
| clk_gate | 90 | 130.3 | 165.4 |
| rx_clk[0..3] | 125 | 104.7 to 116.3 | 132.3 to 141.5 |

router2 took 2.3 minutes and router1 5.7, and router1 was faster on every
clock, so flow/pnr.sh now uses router1. A heap-placer run with router1 was
slower on clk_tx, clk_mem and two receive clocks (105.3, 114.8, 112.2 and
116.2 MHz). Two floorplans with one region per group of units (both port
groups, the host bridge, the memory system) did not place: the static placer
stalled in strict legalization and the heap placer found no legal site for a
capture buffer cell, so the design is not floorplanned yet.

In every run routing was 75 to 85 % of the failing paths. The first net of
the worst clk_tx and clk_mem paths was a reset or FIFO hold flop that
synthesis had merged across a whole domain, with 3 to 5.5 ns of routing on
that net alone, so each unit now gets its own registered reset. The other
worst paths were the capture writer's word multiplexer in front of its EBR
(5 to 6 LUT levels) and the host receiver's channel decode into the fill
data enable.
