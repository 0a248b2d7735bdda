# Place and route of the whole design

## Run 2: after the area cuts (e128914)

We synthesized commit e128914 with `flow/synth.sh` and placed and routed it
with `flow/pnr.sh` (static placer, router1) on seeds 1 to 4 side by side,
with `--timing-allow-fail` through PNR_EXTRA so that failing runs still
write their reports. These are exploratory runs, not sign-off runs. Each
seed took 39 to 60 minutes of wall time on the shared machine (placement
7 to 10 min, routing 22 to 40 min).

| Resource | Used | Available | Share | Requirement's estimate |
|---|---|---|---|---|
| TRELLIS_COMB | 49,278 | 83,640 | 58.9% | 48,800 (58%) |
| TRELLIS_FF | 47,705 | 83,640 | 57% | |
| TRELLIS_RAMW | 917 | 10,455 | 8.8% | |
| DP16KD | 199 | 208 | 96% | 124 |
| EHXPLLL | 4 | 4 | 100% | 4 |
| TRELLIS_IO | 174 | 365 | 47% | about 170 of 259 package pins |

Against run 1 the logic fell from 67,962 to 49,278 TRELLIS_COMB: the gating
engines from about 12,700 to 7,600 LUT-equivalents each, the transmit ports
from 3,083 to 2,181 each, the memory system from 9,154 to 6,402, and the
crossings and receive paths by about 5,200 together. The engines' eviction
lists added 8 EBR.

`make hold` and the setup check (`flow/timing_check.py`) on each routed run:

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_tx | 125 | 94.7 | 100.2 | 108.9 | 110.5 |
| clk_mem | 133.33 | 123.6 | 118.8 | 113.0 | 117.7 |
| clk_host | 100 | 102.7 | 114.2 | 112.4 | 113.9 |
| clk_gate | 90 | 84.0 | 79.2 | 83.1 | 89.5 |
| rx_clk[0] | 125 | 117.5 | 126.3 | 94.7 | 124.6 |
| rx_clk[1] | 125 | 117.3 | 115.5 | 93.7 | 123.4 |
| rx_clk[2] | 125 | 118.7 | 134.2 | 134.6 | 145.2 |
| rx_clk[3] | 125 | 113.3 | 131.3 | 118.6 | 114.7 |
| hold violations | 0 | 0 | 0 | 0 | 0 |

Every seed misses clk_tx, clk_mem and clk_gate. Hold shows no violation, but
nextpnr checks hold only within one clock (runs/flow_checks). The bitstream
of seed 1 packs with `flow/bit.sh` (2.4 MB), which shows only that the
routed configuration is complete.

The worst paths on seed 1 are 75 to 90% routing, and most of them are
handshakes between two units that the placer put apart:

| Clock | Path | Delay | Routing |
|---|---|---|---|
| clk_tx | builder launch_wait, MAC start, builder awaiting_start (LSR) | 10.56 ns | 9.16 ns |
| clk_gate | register crossing request data, engine register response, crossing tag queue, engine counter RAM write | 11.91 ns | 9.51 ns |
| clk_mem | memory register clear, crossing tag queue, ring register write enable into the bases RAM | 8.09 ns | 6.35 ns |
| rx_clk[0], [3] | event FIFO hold, receive event sent, enable of the 100-bit event register | 8.5 to 8.8 ns | 7.8 to 8.1 ns |
| rx_clk[1] | capture writer hold, room, drop count enable | 8.53 ns | 7.41 ns |

The placement picture (placement.png, seed 1, drawn by
`flow/placement_png.py` from the routed netlist) shows why. The static
placer spreads every unit over the die at this density: the transmit ports
(orange) run across the middle, the receive ports (purple) across the top,
and the engines (red and pink) fill the lower half, so a handshake between
a port's builder and its MAC by the pins crosses much of the device. The
colours are listed under run 1 below.

What we take from it: the unit-to-unit handshakes need a register on each
side (the register crossings' unit side, the builder's launch handshake, the
receive event enable), and the units need regions near their pins. Two
region floorplans of the stand-in design did not place (runs/pnr_standin),
so the regions must leave the placer room for the distributed RAM slices.

## Run 1: the first place and route (a058197)

We synthesized commit a058197 (the design as it stands, with every unit at
full size) with `flow/synth.sh` and placed and routed it on the LFE5U-85F-8
in the CABGA554 with `flow/pnr.sh`, seed 1, static placer. The run added
`--timing-allow-fail` through PNR_EXTRA so that the reports would be written
although timing was expected to fail; it is an exploratory run, not a
sign-off run.

## Utilization

| Resource | Used | Available | Share | Requirement's estimate |
|---|---|---|---|---|
| TRELLIS_COMB | 67,962 | 83,640 | 81% | 48,800 (58%) |
| TRELLIS_FF | 53,190 | 83,640 | 63% | |
| DP16KD | 191 | 208 | 91% | 124 |
| EHXPLLL | 4 | 4 | 100% | 4 |
| TRELLIS_IO | 174 | 365 | 47% | about 170 of 259 package pins |
| DCCA (global clocks) | 10 | 56 | 17% | |

## Timing after placement

Routing did not finish (see below), so the only timing is nextpnr's estimate
after placement, which uses estimated wire delays.

| Clock | Target (MHz) | After placement (MHz) |
|---|---|---|
| clk_tx | 125 | 60.7 |
| rx_clk[0..3] | 125 | 61.1 to 84.1 |
| clk_mem | 133.33 | 62.7 |
| clk_host | 100 | 75.4 |
| clk_gate | 90 | 68.1 |

Hold was not analysed: nextpnr-ecp5 reports none.

## Routing

Routing did not converge. With router1 the run still had about 174,000
arcs to route after 34 minutes, with overused wires in every pass. A second
run with router2 on the same placement stalled at about 45,000 to 56,000
overused wires over eleven passes and then grew. A run with the heap placer
stopped in legalization ("unable to find legal placement" for a receive
timestamp flip-flop). For scale, the same flow with a stand-in engine at
37,600 TRELLIS_COMB routed in 22 minutes (runs/pnr_standin).

## Cause and next steps

The design is 81% full against the plan's 58%. The gating engines take
about 12,500 TRELLIS_COMB each (plan 5,000), because the review fixes added
the stamp cursor walk, acknowledgment ordinals and the six-stage loop with
its holds, and the memory system and the port schedulers are well above
their estimates too. At this density the static placer packs the logic so
tightly that the router cannot resolve the congestion, and the estimated
paths are two thirds routing. The next attempt must first cut area (the
engine's slot and entry handling, the schedulers' 36-bit time compares, the
memory system's per-engine CRC trees), then floorplan the units next to
their pins and memories, and only then try seeds.

Run 1's placement picture was replaced by run 2's. In it the engines filled
the middle and lower left of the device, and the memory system sat by its
banks on the right. Colours in placement.png: orange the port schedulers and
builders, purple the receive ports, red and pink the engines of pairs A and
B, blue the memory system, light blue the pending stores, green the host
bridge, brown the register crossings, grey the rest.
