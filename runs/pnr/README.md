# First place and route of the whole design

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

The placement picture (placement.png) is drawn by `flow/placement_png.py`
from the placed netlist of the same seed, written with `--no-route`.

Colours in placement.png: orange the port schedulers and builders, purple the
receive ports, red and pink the engines of pairs A and B, blue the memory
system, light blue the pending stores, green the host bridge, brown the
register crossings, grey the rest. The engines fill the middle and lower
left of the device, and the memory system sits by its banks on the right.
