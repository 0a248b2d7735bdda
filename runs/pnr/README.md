# Place and route of the whole design

## Run 14: occurrences on the sent side (d866c85)

Commit d866c85 carries the mend of design review row 66: a transmit report
counts a repeat of the sent acknowledgment only for a pure ACK or a segment
whose recorded sequence end is beyond the sent sequence end. That adds a
32-bit equality to stage 5 of each engine and nothing to the flow entry.
The later commits change tests, models and documents. Synthesis gives
34,581 LUT4, 4,615 CCU2C, 919 TRELLIS_DPR16X4 and 201 DP16KD (77 LUT4 fewer
and 5 CCU2C more than run 13, from a different mapping rather than from
the mend), and nextpnr packs them into 52,062 TRELLIS_COMB and 52,244
TRELLIS_FF. Seeds 1 to 5 ran side by side with
`PNR_EXTRA=--timing-allow-fail`, beside the engine's out-of-context seeds
(run 28 of runs/engine_ooc). Seeds 5, 4, 1 and 2 took 32, 37, 39 and 41
minutes after synthesis, and seed 3 took 55 minutes. All five are reported.
The excerpt of seed 4's report:

    TRELLIS_IO:     174/    365    47%
          DCCA:      10/     56    17%
        DP16KD:     201/    208    96%
       EHXPLLL:       4/      4   100%
    TRELLIS_FF:   52244/  83640    62%
  TRELLIS_COMB:   52062/  83640    62%
    Max frequency for clock '$glbnet$clk_tx': 105.45 MHz (FAIL at 125.00 MHz)
    Max frequency for clock '$glbnet$clk_mem': 120.54 MHz (FAIL at 133.33 MHz)
    Max frequency for clock '$glbnet$clk_gate': 94.98 MHz (PASS at 90.00 MHz)
    make hold SEED=4:   hold                     0 violations
    make crossings:     crossings: FAIL (5 reset paths, up to 9.11 ns against 8.0)
    make bridge-timing: bridge timing: PASS

| Clock | Target | Run 13 seed 1 | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 |
|---|---|---|---|---|---|---|---|
| clk_tx | 125 | 121.4 | 99.7 | 110.1 | 104.7 | 105.5 | 85.2 |
| clk_mem | 133.33 | 122.4 | 103.8 | 127.5 | 129.0 | 120.5 | 125.8 |
| clk_host | 100 | **122.0** | **109.2** | **110.9** | **105.0** | **101.6** | **111.6** |
| clk_gate | 90 | 90.0 | **93.0** | 81.4 | 87.3 | **95.0** | **93.5** |
| rx_clk[0] | 125 | **137.6** | 93.7 | 120.9 | **125.8** | 124.0 | 107.1 |
| rx_clk[1] | 125 | **138.9** | 122.9 | 110.7 | 111.7 | **129.9** | 117.5 |
| rx_clk[2] | 125 | **136.8** | **135.4** | 115.6 | 108.2 | **140.7** | **143.9** |
| rx_clk[3] | 125 | **150.6** | 118.1 | 124.5 | **132.5** | 114.4 | **140.7** |
| hold violations | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| `make crossings` | pass | pass | fail | fail | pass | fail | pass |
| `make bridge-timing` | pass | pass | pass | pass | pass | pass | pass |

No seed meets every clock, and every seed is further from it than run 13's
seed 1. The worst paths are of the kinds that earlier runs showed, and none
runs through stage 5's report decision. On seed 4, clk_tx runs from
transmit port 0's builder through pending store 0's read address into an
EBR of that store at (44,22), 3.33 ns from the address logic at (6,45).
clk_mem runs from the memory controller's init flag through the clear
logic into session copy 0's restart flop at (41,93), a 5.17 ns net from
(113,51). rx_clk[0] and rx_clk[3] both run from an event FIFO's reset hold
into the receive port's event flag, with 7.05 and 7.72 ns of routing
between LUTs placed far apart (4.32 ns on the last net for port 3). The fixup
moved 266 flops on seed 4 and left 104 stranded, 100 of them with a nearer
site that was not free. With 201 of 208 EBR in use the placer has few
sites left near each store, and the spread between seeds (clk_tx 85.2 to
110.1 MHz on one netlist) is larger than anything the mend could add.

`make crossings` passes on seeds 3 and 5 (4,126 timed paths in 135
instances). Seeds 1, 2 and 4 fail on reset paths only, from an engine copy
or the bridge's reset copy into a FIFO's reset synchronizer: seed 1 into
receive event FIFO 2 (8.57 ns against 8.0), seed 2 into engine 0's report
FIFO (8.03 ns against 7.5), and seed 4 into receive event FIFO 1 (9.11 and
9.00 ns) and register crossing 10 (8.15 to 8.17 ns), the same kind of path
as in runs 10 to 13. `make bridge-timing` passes on every seed, on seed 4 at
+1.295 ns input setup, +0.429 ns input hold, +1.444 ns output setup and
+1.879 ns output hold at the bridge, on the budget's assumed figures. Seed
4 is the committed seed, because it misses the fewest clocks by the least
(clk_tx by 1.48 ns, clk_mem by 0.80 ns, rx_clk[3] by 0.74 ns and rx_clk[0]
by 0.07 ns), although it fails `make crossings`. `make bit` packs it, and
the placement picture (placement.png) is seed 4's.

Beside the layout, on the same RTL: coverage 94.9% (4,209 of 4,434 lines)
over the 53 short cases, 52 passing and eviction_rate listed (a97f101); the
netlist smoke case and the four-state Icarus run pass (c249e7c).

## Run 13: the sent acknowledgment count (186b09b)

Commit 186b09b carries the mend of design review row 65: each direction of
the flow entry gains a 4-bit sent acknowledgment count, so the entry is 430
bits and each engine's flow table takes 48 EBR instead of 47. The later
commits up to the records change a comment in stage 5, tests, models and
documents. Synthesis gives 34,658 LUT4, 4,610 CCU2C, 919 TRELLIS_DPR16X4 and
201 DP16KD (342 LUT4 and 2 DP16KD more than run 12), and nextpnr packs them
into 52,125 TRELLIS_COMB (336 more) and 52,244 TRELLIS_FF. Seeds 1 to 5 ran
side by side with `PNR_EXTRA=--timing-allow-fail`, beside the engine's
out-of-context seeds and the top-level cases. Seeds 4, 5, 3 and 2 took 32,
37, 40 and 41 minutes after synthesis, and seed 1 took 67 minutes, most of
it in routing. All five are reported. The excerpt of seed 1's report:

    TRELLIS_IO:     174/    365    47%
          DCCA:      10/     56    17%
        DP16KD:     201/    208    96%
       EHXPLLL:       4/      4   100%
    TRELLIS_FF:   52244/  83640    62%
  TRELLIS_COMB:   52125/  83640    62%
    Max frequency for clock '$glbnet$clk_tx': 121.43 MHz (FAIL at 125.00 MHz)
    Max frequency for clock '$glbnet$clk_mem': 122.38 MHz (FAIL at 133.33 MHz)
    Max frequency for clock '$glbnet$clk_gate': 90.00 MHz (FAIL at 90.00 MHz)
    make hold SEED=1:   hold                     0 violations
    make crossings:     crossings: pass
    make bridge-timing: bridge timing: PASS

| Clock | Target | Run 12 seed 4 | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 |
|---|---|---|---|---|---|---|---|
| clk_tx | 125 | 124.0 | 121.4 | 105.3 | 96.5 | 115.6 | 81.0 |
| clk_mem | 133.33 | 119.4 | 122.4 | 125.2 | 133.0 | **135.7** | 104.1 |
| clk_host | 100 | **111.4** | **122.0** | **100.1** | **109.4** | **114.0** | **102.0** |
| clk_gate | 90 | **100.7** | 90.0 | **94.6** | 83.3 | **95.5** | **96.7** |
| rx_clk[0] | 125 | 119.3 | **137.6** | 117.1 | **130.8** | **134.0** | 106.7 |
| rx_clk[1] | 125 | **153.9** | **138.9** | 101.6 | 123.5 | **127.3** | 120.4 |
| rx_clk[2] | 125 | **137.6** | **136.8** | **143.9** | 118.0 | **152.0** | **147.1** |
| rx_clk[3] | 125 | **148.6** | **150.6** | **130.7** | **133.9** | **134.0** | **127.3** |
| hold violations | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| `make crossings` | pass | pass | pass | fail | fail | fail | pass |
| `make bridge-timing` | pass | pass | pass | pass | pass | pass | pass |

No seed meets every clock. On seed 1 nextpnr gives clk_gate as 90.00 MHz
and fails it, so its worst path (11.11 ns) misses the 11.111 ns period by
less than 0.01 ns. That path runs from engine 0's d = 6 forward copy
through the slot address into the slot info EBR at (22,22), with 3.47 ns
on the last net from (46,69). The other misses of seed 1 start at flops
that the placer left away from their logic, as in earlier runs: transmit
port 3's fetch clamp at (110,90) reaches pending store 3's clock enable
through a 4.02 ns net (clk_tx), and register crossing 1's request valid
reaches the memory unit's register take through nets of 2.92 and 2.28 ns
(clk_mem). The fixup moved 408 flops on seed 1 and left 394 stranded, 387
of them with a nearer site that was not free. Seed 4 misses only clk_tx,
where transmit port 1's builder reads pending store 1 through an EBR placed
at (55,22), 3.91 ns from the address logic at (7,52). With 201 of 208 EBR in
use the placer has few sites left near each store. The mend adds a compare
and an increment to stage 5 and the write-back, and none of the worst paths
above runs through them.

`make crossings` passes on seeds 1 and 5 (4,126 timed paths in 135
instances). Seed 2 fails on one data path of register crossing 8 from
clk_host to rx_clk[0] (8.03 ns against 8.0). Seed 3 fails on two reset
paths from pair 0's engine copy into engine 0's report FIFO (8.31 and 7.60
ns against 7.5), and seed 4 on two from the same register into receive
event FIFO 1 (8.40 and 8.21 ns against 8.0), the same kind of path as the
misses of runs 10 to 12. `make bridge-timing` passes on every seed, on
seed 1 at +1.057 ns input setup, +0.699 ns input hold, +2.211 ns output
setup and +1.721 ns output hold at the bridge, on the budget's assumed
figures. Seed 1 is the committed seed, because it comes closest on clk_tx
and passes `make crossings`. `make bit` packs it, and the placement
picture (placement.png) is seed 1's.

Beside the layout, on the same RTL: coverage 94.9% (4,209 of 4,434 lines)
over the 52 short cases, 51 passing and eviction_rate listed (1a69726); the
netlist smoke case and the four-state Icarus run pass.

## Run 12: learning only from a received SYN (85d2fc2)

Commit 85d2fc2 carries the mend of design review row 63: the receive
operation gains the segment's SYN flag and a SYN direction learns only from
a received SYN. The later commits up to the records change only cases,
models, checks and documents. Synthesis gives 34,316 LUT4, 4,613 CCU2C, 919
TRELLIS_DPR16X4 and 199 DP16KD, and nextpnr packs them into 51,789
TRELLIS_COMB (22 fewer than run 11) and 52,130 TRELLIS_FF. Seeds 1 to 4
ran side by side with `PNR_EXTRA=--timing-allow-fail`, beside the
top-level cases, unit mutants and coverage. Seeds 3, 4 and 1 took 37, 39 and
45 minutes after synthesis. Seed 2 spent 35 minutes in the placer's strict
legalisation and then routed a congested placement, 106 minutes in all, so
seed 5 was started 27 minutes in as a spare and took 52 minutes. All five
are reported. The excerpt of seed 4's report:

    TRELLIS_IO:     174/    365    47%
          DCCA:      10/     56    17%
        DP16KD:     199/    208    95%
       EHXPLLL:       4/      4   100%
    TRELLIS_FF:   52130/  83640    62%
  TRELLIS_COMB:   51789/  83640    61%
    Max frequency for clock '$glbnet$clk_tx': 123.99 MHz (FAIL at 125.00 MHz)
    Max frequency for clock '$glbnet$clk_mem': 119.40 MHz (FAIL at 133.33 MHz)
    Max frequency for clock '$glbnet$clk_gate': 100.74 MHz (PASS at 90.00 MHz)

| Clock | Target | Run 11 seed 4 | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 |
|---|---|---|---|---|---|---|---|
| clk_tx | 125 | 122.7 | 114.8 | 105.4 | 105.4 | 124.0 | 96.5 |
| clk_mem | 133.33 | 126.1 | 128.0 | 108.9 | 119.3 | 119.4 | 117.8 |
| clk_host | 100 | **110.2** | **110.5** | **111.6** | 68.5 | **111.4** | **109.8** |
| clk_gate | 90 | **95.0** | **90.5** | **99.8** | **93.3** | **100.7** | 85.6 |
| rx_clk[0] | 125 | **134.8** | **131.9** | **132.6** | 97.1 | 119.3 | 96.4 |
| rx_clk[1] | 125 | **129.1** | **129.3** | **133.1** | 98.1 | **153.9** | 93.2 |
| rx_clk[2] | 125 | 122.4 | **125.8** | **128.4** | **151.9** | **137.6** | **127.7** |
| rx_clk[3] | 125 | 106.3 | 108.6 | **127.2** | 114.4 | **148.6** | 122.7 |
| hold violations | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| `make crossings` | pass | pass | fail | pass | pass | pass | fail |
| `make bridge-timing` | pass | pass | pass | pass | pass | pass | pass |

No seed meets every clock. The mend adds one bit to the loop's operation and
two terms to the learning conditions, and changes no path that limits a
clock. The misses are again set by where the placer leaves flops. On seed 4
the memory controller's init_done at (117,87) reaches the session copy
register at (44,91) in 8.37 ns, the transmit common unit's MDIO request
address crosses to the MDIO frame register at (14,2) in 8.07 ns, and receive
port 0's event FIFO reset hold reaches its distributed RAM in 8.38 ns. On
seed 3 the flash unit's sample flop at (16,93) closes a loop of 14.6 ns
through logic placed far from it (clk_host 68.5 MHz). Seed 2 misses only
clk_tx and clk_mem, on flops whose loops run through logic placed away from
them (transmit port 1's fetch clamp at (9,3), 9.49 ns, and capture writer
3's request flag at (115,93), 9.18 ns). The fixup moved 188 flops on seed 4
and left 98 stranded, 91 of them with a nearer site that was not free.

`make crossings` passes on seeds 2, 3 and 4 (4,126 timed paths in 135
instances). On seed 5 it fails on the reset crossing of fill FIFO 1 from
clk_host (7.59 ns against 7.5). On seed 1 it fails on eight reset crossings
out of clk_gate, from the pair resets' engine copies and the session abort
into the reset synchronizers of the receive event FIFOs 0 and 2 (8.37 and
8.77 ns against 8.0), transmit port 1's hand-over and report FIFOs (8.10 ns
against 8.0) and engine 1's report FIFO (8.12 ns against 7.5), the same kind
of path as the misses of runs 10 and 11. `make bridge-timing` passes on
every seed, on seed 4 at +0.502 ns input setup, +0.693 ns input hold, +2.277
ns output setup and +1.720 ns output hold at the bridge, on the budget's
assumed figures. Seed 4 is the committed seed, as in run 11, because it
comes closest on clk_tx. `make bit` packs it, and the placement picture
(placement.png) is seed 4's.

Beside the layout, on the same RTL: coverage 94.5% (4,184 of 4,428 lines)
over the 49 short cases, 48 passing and eviction_rate listed (daea0a3); the
netlist smoke case and the four-state Icarus run pass (6b87630).

## Run 11: slots across an abort, credits after a clk_host reset, done ends (27ab13d)

Commit 27ab13d carries the mends of design review rows 60 to 62. The RTL is
the same at c43b852, which adds cases, checks and documents. Synthesis gives
34,368 LUT4, 4,598 CCU2C, 919 TRELLIS_DPR16X4 and 199 DP16KD, and nextpnr
packs them into 51,811 TRELLIS_COMB (114 fewer than run 10) and 52,114
TRELLIS_FF. The four seeds ran side by side with the top-level cases, unit
mutants and CI beside them, with `PNR_EXTRA=--timing-allow-fail`. Seeds 2,
3 and 4 took 42 to 51 minutes after synthesis, and seed 1 took 72 minutes,
most of it in router1. The excerpt of seed 4's report:

    TRELLIS_IO:     174/    365    47%
          DCCA:      10/     56    17%
        DP16KD:     199/    208    95%
       EHXPLLL:       4/      4   100%
    TRELLIS_FF:   52114/  83640    62%
  TRELLIS_COMB:   51811/  83640    61%
    Max frequency for clock '$glbnet$clk_tx': 122.68 MHz (FAIL at 125.00 MHz)
    Max frequency for clock '$glbnet$clk_mem': 126.09 MHz (FAIL at 133.33 MHz)
    Max frequency for clock '$glbnet$clk_gate': 94.96 MHz (PASS at 90.00 MHz)

| Clock | Target | Run 10 seed 1 | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| clk_tx | 125 | 118.9 | 101.5 | 113.8 | 91.4 | 122.7 |
| clk_mem | 133.33 | **135.3** | 121.7 | 125.3 | **138.9** | 126.1 |
| clk_host | 100 | **118.7** | 98.3 | **104.8** | 99.9 | **110.2** |
| clk_gate | 90 | 81.3 | **90.6** | **93.8** | **91.0** | **95.0** |
| rx_clk[0] | 125 | 121.7 | 66.1 | **139.4** | **127.8** | **134.8** |
| rx_clk[1] | 125 | **129.7** | 103.8 | **135.0** | 112.0 | **129.1** |
| rx_clk[2] | 125 | **144.3** | **127.8** | **150.3** | **143.7** | 122.4 |
| rx_clk[3] | 125 | **152.9** | 119.3 | 122.4 | **125.2** | 106.3 |
| hold violations | 0 | 0 | 0 | 0 | 0 | 0 |
| `make crossings` | pass | pass | pass | fail | pass | pass |
| `make bridge-timing` | pass | pass | pass | pass | pass | pass |

No seed meets every clock. The mends add a few gates and change no path
that limits a clock, and the misses are again set by where the placer
leaves flops. On seed 4, receive port 3's parser count at (104,27) feeds its
capture register at (123,13) in 9.40 ns, receive port 2's event FIFO hold
reaches its distributed RAM across 12 columns (8.17 ns), the transmit
common unit's MDIO request address crosses the die to the MDIO frame
register (8.15 ns), and the memory controller's init_done reaches a
session copy register at (50,92) in 7.93 ns. Seed 1 misses rx_clk[0] at
66.1 MHz on a reset made in logic, from receive port 0's reset copy to its
MAC's code_error flop. The fixup moved 248 flops on the seed whose report
it printed and left 84 stranded, 80 of them with a nearer site that was not
free.

`make crossings` passes on seeds 1, 3 and 4 (4,122 timed paths in 135
instances, the same count as run 10, because the session abort that now
resets the slot-carrying FIFOs is in clk_gate with the engine reset it
replaces). On seed 2 it fails on the reset crossing of receive port 1's
capture FIFO, 8.61 ns against 7.5 ns, the same kind of path as the misses
of run 10. `make bridge-timing` passes on every seed, on seed 4 at +0.644
ns input setup, +0.739 ns input hold, +2.371 ns output setup and +1.720 ns
output hold at the bridge, on the budget's assumed figures. `make bit`
packs seed 4, and the placement picture (placement.png) is seed 4's.

## Run 10: the defect mends and the bridge clock phase (62fb93b)

Commit 62fb93b carries the mends of design review rows 48 to 58 and takes
clk_host from PLL_HOST CLKOS, 2.292 ns ahead of CLKOP (row 59). Synthesis
gives 34,474 LUT4, 4,600 CCU2C and 199 DP16KD, and nextpnr packs them into
51,925 TRELLIS_COMB (192 more than run 8) and 52,106 TRELLIS_FF. The four
seeds ran side by side with the top-level cases and coverage beside them,
with `PNR_EXTRA=--timing-allow-fail` so that every seed is reported. Seeds
1 to 3 took 33 minutes. Seed 4's strict legalisation took 27 minutes and
left a placement of 800,480 in half-perimeter wire length against about
500,000 on the other seeds, and it finished after 57 minutes, missing every
clock. The excerpt of seed 1's report:

    TRELLIS_IO:     174/    365    47%
          DCCA:      10/     56    17%
        DP16KD:     199/    208    95%
       EHXPLLL:       4/      4   100%
    TRELLIS_FF:   52106/  83640    62%
  TRELLIS_COMB:   51925/  83640    62%
    Max frequency for clock '$glbnet$clk_tx': 118.86 MHz (FAIL at 125.00 MHz)
    Max frequency for clock '$glbnet$clk_gate': 81.33 MHz (FAIL at 90.00 MHz)
    Max frequency for clock '$glbnet$clk_mem': 135.26 MHz (PASS at 133.33 MHz)

| Clock | Target | Run 8 seed 1 | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| clk_tx | 125 | 124.7 | 118.9 | 103.5 | 118.1 | 90.3 |
| clk_mem | 133.33 | 93.9 | **135.3** | 119.3 | 82.4 | 126.3 |
| clk_host | 100 | **130.8** | **118.7** | **119.4** | **103.1** | 74.8 |
| clk_gate | 90 | **101.0** | 81.3 | **99.0** | **95.8** | 87.7 |
| rx_clk[0] | 125 | **142.7** | 121.7 | **139.6** | **132.2** | 76.4 |
| rx_clk[1] | 125 | **128.6** | **129.7** | 104.7 | **151.0** | 103.5 |
| rx_clk[2] | 125 | **147.1** | **144.3** | **129.6** | **149.9** | 100.3 |
| rx_clk[3] | 125 | **143.7** | **152.9** | **135.4** | **153.8** | 105.2 |
| hold violations | 0 | 0 | 0 | 0 | 0 | 0 |
| `make crossings` | pass | fail | pass | pass | fail | fail |
| `make bridge-timing` | pass | | pass | pass | pass | pass |

No seed meets every clock. The worst paths are of the kinds that runs 7
and 8 showed, set by where the placer leaves a few flops rather than by
the new logic. Seed 1 misses clk_gate on a path from engine A's
report_first at (12,5) through the reset logic of staged_ready at (124,14),
12.29 ns across the die, and seed 3 misses clk_mem on the capture stager's
req_valid, whose reset is made in logic, at the corner (124,93). clk_tx is
set by the builder's read position into the pending store's address (seeds
2 and 3, 8.5 to 9.7 ns) and by the scheduler's release-set count (seed 1,
8.41 ns). The fixup moved 275 to 304 flops on each seed and left 36 to 113
stranded, nearly all with a nearer site that was not free.

`make crossings` passes on seeds 1 and 2 (4,122 timed paths in 135
instances). On seed 3 it fails on the reset crossing of engine A's report
FIFO, 9.90 ns against 7.5 ns, the path that failed on run 8 seed 1, and on
seed 4 on the reset crossing of receive port 3's register request FIFO,
8.46 ns against 8.0 ns. `make bridge-timing` passes on every seed. On seed 1 the usb_clk pad reaches
PLL_HOST CLKI in 2.935 to 3.127 ns, the clock reaches the bridge flops 0.097
to 0.399 ns after the pin edge, and the sides come out at +0.825 ns input
setup, +0.698 ns input hold, +1.120 ns output setup and +1.720 ns output hold
at the bridge, on the budget's assumed figures for the bridge chip, the
output buffers and the clock tree. `make bit` packs seed 1. The placement
picture (placement.png) is seed 1's.

## Run 9: run 8 seed 1 again, for the bridge figures (6d314a9)

Seed 1 on the RTL of 6d314a9 on a new machine gave the same figures as run
8 seed 1 to the last digit (clk_tx 124.73 MHz, clk_mem 93.88 MHz), so
placement and routing repeat exactly for a given netlist and seed. Its SDF
gave the first routed bridge figures: with clk_host on CLKOP the clock
reached the bridge flops 2.389 to 2.691 ns after the pin edge, and the
input hold came out at -1.599 ns (setup +2.995 ns). That led to the CLKOS
phase of run 10. `make crossings` failed as on run 8.

## Run 8: receive parser input register, registered scheduler reset, wider fixup (8977778)

Commit b79e1ce registers the MAC's output ahead of each receive parser and
each scheduler's reset, the two structural paths of run 7. Commit 8977778
lets the fixup move a stranded flop together with the LUT that feeds it, and
a flop that drives more than 16 users to their median. Synthesis gives
51,733 TRELLIS_COMB, 52,280 TRELLIS_FF and 199 DP16KD. The four seeds ran
side by side with CI beside them and took 71 to 84 minutes. The excerpt of
seed 1's report:

    TRELLIS_IO:     174/    365    47%
          DCCA:      10/     56    17%
        DP16KD:     199/    208    95%
       EHXPLLL:       4/      4   100%
    TRELLIS_FF:   52280/  83640    62%
  TRELLIS_COMB:   51733/  83640    61%
    Max frequency for clock '$glbnet$clk_mem': 93.88 MHz (FAIL at 133.33 MHz)
    Max frequency for clock '$glbnet$clk_tx': 124.73 MHz (FAIL at 125.00 MHz)
    Max frequency for clock '$glbnet$clk_gate': 100.98 MHz (PASS at 90.00 MHz)

| Clock | Target | Run 7 best | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| clk_tx | 125 | 112.7 | 124.7 | 110.8 | 117.3 | 93.6 |
| clk_mem | 133.33 | 139.1 | 93.9 | 57.8 | 99.0 | 120.3 |
| clk_host | 100 | 121.6 | **130.8** | **119.3** | **114.8** | **112.4** |
| clk_gate | 90 | 102.9 | **101.0** | **100.5** | **99.6** | 86.3 |
| rx_clk[0] | 125 | 128.2 | **142.7** | 119.3 | **127.3** | 108.4 |
| rx_clk[1] | 125 | 143.5 | **128.6** | 119.5 | **125.5** | 81.0 |
| rx_clk[2] | 125 | 138.1 | **147.1** | **138.0** | **132.2** | **128.1** |
| rx_clk[3] | 125 | 137.6 | **143.7** | **138.8** | **146.4** | **126.7** |
| hold violations | 0 | 0 | 0 | 0 | 0 | 0 |

Seed 1 is the nearest run so far on clk_tx and every receive clock: it
misses clk_tx by 0.27 MHz, on a path from the builder's read position
through the pending store's address into its block RAM (8.02 ns). clk_mem
fell on three seeds. Its worst paths start at flops that have a reset made
in logic, such as the SDRAM controller's current_busy at (9,7) with its
reset logic at (114,93) (seed 2, 17.29 ns) and the fill stager's req_valid
at (11,72) with its reset logic at (110,84) (seed 1, 10.65 ns). Every flop
of a slice shares one LSR net, so such a flop can only move to a slice
whose flops have no other reset, and the fixup found none free near its
logic. We have not found out whether the placer or the fixup left them
there, because the run keeps no placement from before the fixup. The seeds
that began with the most stranded flops came out worst again (432 on seed
4), and the fixup log gives 75 to 180 flops still stranded, nearly all
with a nearer site that was not free.

`make crossings` fails on seed 1 on two paths of engine A's report FIFO,
from the engine's reset copy through the FIFO's reset LUT into two clk_mem
flops (8.01 ns against 7.5 ns). It passes on run 7 seed 4 (4,142 timed
paths, worst 8.21 ns against 10.0 for the bridge status levels), once the
plan counts the stream queue level as one crossing (00680ee). `make bit`
packs seed 1.

The placement picture (placement.png) is seed 1's: the engines (red, pink)
fill the lower half, the transmit ports (orange) the middle, the receive
ports (purple) the top and the edges, the memory system (blue) the right
side and the host (green) the top right.

## Run 7: stream queue bound, abort flush, fixup in the flow (3dd9f40)

Commit 3dd9f40 adds the stream queue bound and the abort flush (b4bb401) and
makes `flow/pnr_fixup.py` part of `flow/pnr.sh`. Synthesis gives 51,752
TRELLIS_COMB, 51,908 TRELLIS_FF and 199 DP16KD, with 174 I/O, 4 EHXPLLL and
10 DCCA. The seeds ran side by side beside the testbench cases and took 50
to 69 minutes. Seed 3 was stopped after 75 minutes of routing, with 58,000
wires still overused.

| Clock | Target | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|
| clk_tx | 125 | 110.9 | 101.7 | 112.7 |
| clk_mem | 133.33 | 121.9 | 127.7 | **139.1** |
| clk_host | 100 | **109.6** | **121.6** | **111.0** |
| clk_gate | 90 | 89.4 | **97.4** | **102.9** |
| rx_clk[0] | 125 | **128.2** | 84.3 | 122.5 |
| rx_clk[1] | 125 | 118.6 | **143.5** | **129.5** |
| rx_clk[2] | 125 | 116.4 | **138.1** | **126.3** |
| rx_clk[3] | 125 | **127.8** | **137.6** | **128.7** |
| hold violations | 0 | 0 | 0 | 0 |

The fixup found 130 to 472 stranded flops and moved 117 to 246 of them. The
seeds that began with the most (413 on seed 1, 472 on seed 3) routed
slowest and came out worst. Seed 4 misses only clk_tx and rx_clk[0]. Its
worst clk_tx path runs from the port's reset copy through the OR with the
new abort flush into the scheduler's resets (8.88 ns). The worst receive
paths are of two kinds. One starts at the MAC's output valid, placed by the
pins, and ends at the parser's 400 capture enables (7.7 to 7.8 ns on seeds
1 and 4). The other starts or ends at a reset synchronizer of the event
FIFO or the capture FIFO whose logic was placed far away, up to 11.87 ns on
seed 2 (the capture write reset, with a 5.62 ns hop from (8,3) to (97,47)).

## Run 6: the loop forwards, and the stranded-flop fixup (512f784)

Commit 512f784 forwards the flow entry in the engine loop and counts the sweep
passes from the start of replay. Synthesis gives 51,686 TRELLIS_COMB, 51,876
TRELLIS_FF and 199 DP16KD, about 1,800 LUTs and 2,000 flops more than run 5,
most of them in the two engines' forwarding paths. Four seeds ran with
`PNR_EXTRA=--timing-allow-fail` as in run 5, and beside them seeds 1 and 2
again with `flow/pnr_fixup.py` given as `--pre-route` (exploratory, through
PNR_EXTRA). The machine also ran testbench cases, so the seeds took 45 to 77
minutes. Seed 3 without the fixup was stopped after 80 minutes, still routing
with 51,000 overused wires.

| Clock | Target | Seed 1 | Seed 2 | Seed 4 | Seed 1, fixup | Seed 2, fixup |
|---|---|---|---|---|---|---|
| clk_tx | 125 | 76.5 | 84.1 | 84.8 | 118.2 | 107.8 |
| clk_mem | 133.33 | 111.3 | 131.4 | 121.0 | 129.6 | **137.0** |
| clk_host | 100 | **116.2** | **121.5** | **112.8** | **117.5** | **122.8** |
| clk_gate | 90 | 75.9 | 89.9 | 72.5 | **93.7** | **98.2** |
| rx_clk[0] | 125 | 117.1 | 113.9 | 84.5 | **132.2** | 113.4 |
| rx_clk[1] | 125 | **130.3** | 116.1 | 111.8 | **131.5** | 124.7 |
| rx_clk[2] | 125 | 111.3 | 110.3 | **133.2** | 110.8 | **135.9** |
| rx_clk[3] | 125 | 122.4 | **125.4** | **127.9** | 122.3 | **128.0** |
| hold violations | 0 | 0 | 0 | 0 | 0 | 0 |

Without the fixup every seed is slower than run 5 on most clocks, and the
worst paths are again single flops far from their logic, such as the
builder's launch_wait at (107,2) with its logic at (18,41) (clk_tx, seed 2,
11.89 ns of which 10.85 ns is routing) and the engine's decision_first at
(2,8) (clk_gate, seed 2, 11.12 ns).

The fixup runs between placement and routing. It takes a flop whose nearest
data or control connection is more than 25 tiles away, leaves out clock nets
and nets of more than 64 users, and moves it to the first free valid flop
site in rings around the median of its connections that shortens them. A
flop fed from the LUT in its own slice is left alone, because it cannot be
moved without its LUT. The log of the two runs:

    seed 1: 507 of 51876 flip-flops stranded, farthest 134 tiles, 26196 tiles in total
            moved 296 flip-flops, 321 still stranded, farthest 112 tiles, 18369 tiles in total
    seed 2: 207 of 51876 flip-flops stranded, farthest 106 tiles, 8111 tiles in total
            moved 172 flip-flops, 85 still stranded, farthest 71 tiles, 4414 tiles in total

On the same placements it raised clk_tx by 24 to 42 MHz and clk_gate by 8
to 18 MHz, and only rx_clk[0] on seed 2 and rx_clk[2] and rx_clk[3] on
seed 1 came out a few hundred kHz slower. More flops count as stranded
after the moves on seed 1 than the moves account for, because a flop whose
only near connection was a flop that moved is stranded in its turn. The
fixup is now part of `flow/pnr.sh` (3dd9f40).

The worst paths that remain on seed 1 with the fixup are of four kinds:

| Clock | Path | Delay |
|---|---|---|
| rx_clk[2] | reset copy of the event FIFO's write side at (114,88) into the FIFO's write logic near (85,55) | 9.02 ns |
| clk_tx | transmit common register request address into MDIO master 0's frame register at the corner (105,6) | 8.46 ns |
| clk_gate | engine B register block request counter through logic at (54,84) and (56,30) into its counter RAM at (55,88) | 10.67 ns |
| clk_mem | fill FIFO block RAM at (118,22) into its read data register at (95,64) | 7.71 ns |

A flop that drives more than 64 users (the reset copies) and a flop stranded
with its own LUT are not moved by this version.

## Run 5: the three plain fixes of run 4 (d7d3c93)

Commit d7d3c93 adds a request register to the engine's register block,
decodes the transmit run and stop writes into registered strobes, gives each
capture FIFO's write side a local copy of its reset so that synthesis keeps
the two reset ORs apart, and decodes the flash unit's pending address as it
is taken. Synthesis and `flow/pnr.sh` were as in run 4, with
`PNR_EXTRA=--timing-allow-fail`. The design has 49,894 TRELLIS_COMB, 49,861
TRELLIS_FF and 199 DP16KD. The four seeds ran side by side and took 33 to 39
minutes each.

| Clock | Target | Run 4 best | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| clk_tx | 125 | 121.3 | 121.2 | 103.0 | 112.8 | 98.6 |
| clk_mem | 133.33 | 145.1 | **133.4** | 132.3 | 128.4 | **134.0** |
| clk_host | 100 | 111.3 | **121.7** | **121.3** | **119.4** | **119.6** |
| clk_gate | 90 | 97.3 | **99.9** | **92.0** | **104.2** | 60.7 |
| rx_clk[0] | 125 | 153.8 | **129.1** | 121.3 | 98.8 | 108.9 |
| rx_clk[1] | 125 | 147.9 | **139.1** | **145.5** | 105.0 | 82.0 |
| rx_clk[2] | 125 | 126.3 | 114.5 | **132.0** | 87.0 | 123.5 |
| rx_clk[3] | 125 | 124.6 | **143.7** | **133.7** | 115.3 | **157.9** |
| hold violations | 0 | 0 | 0 | 0 | 0 | 0 |

Seed 1 is the closest run so far: it misses only clk_tx (121.2 MHz) and
rx_clk[2] (114.5 MHz). `make crossings` passes on it (33 rows, 4,135 timed
paths). None of the paths that the three fixes aimed at is among the worst
of any seed. The worst paths are now these:

| Clock, seed | Path | Delay | Routing |
|---|---|---|---|
| clk_tx, 1 | scheduler set_room to set_count, 30 rows apart | 8.26 ns | 6.78 ns |
| clk_tx, 4 | builder launch_wait, whose flop sits at (102,7) and its logic at (26,28) | 10.14 ns | 8.92 ns |
| rx_clk[2], 1 | MAC mac_rx_valid at (101,86) into the enables of about 400 parser capture flops at the top | 8.74 ns | 7.80 ns |
| rx_clk[1], 4 | receive port reset copy into the MAC's code_error LSR | 12.19 ns | 11.15 ns |
| clk_gate, 4 | engine report_first, whose flop sits at (102,6) and its logic at (13,63) | 16.48 ns | 14.54 ns |

We counted, in each routed netlist, the flip-flops that sit more than 25
tiles from every cell that drives or loads them: 416 in seed 1 and 522 in
seed 4, of 49,861. They cluster at the corners of the die, and most of
the failing paths start or end at one of them. Neither their control sets
(a third of them have a logic-driven LSR, the rest none) nor their units have
a pattern, so we take them for cells that the static placer's legaliser
moved to the last free sites and that its annealing did not bring back. The
parser's capture enable is the one structural path, with one flop driving
about 400 enables.

We placed seed 1 of the same netlist once with the heap placer as well
(`--placer heap`, router1), to see whether its legaliser leaves fewer flops
stranded. It left 365, took 70 minutes against 36, and came out worse on
most clocks: clk_tx 105.4, clk_mem 114.8, clk_gate 94.2, clk_host 125.3 and
rx_clk 103.4 to 150.0 MHz, with four clocks failing. A second heap seed was
stopped after 30 minutes in its analytical placer. The flow stays with the
static placer.

## Run 4: registered unit decodes, and the read-ahead engine (12b9c4a)

Commit 12b9c4a adds the read-ahead change to the engine (8a13588) and
registers the request inside the transmit common and receive port register
blocks and the transmit port's frame counters. Synthesis, `flow/pnr.sh` and
the seeds were as in run 3. The design grew to 49,561 TRELLIS_COMB and
49,743 TRELLIS_FF, with 199 DP16KD. Seeds 1 to 3 took 45 to 60 minutes
each, and seed 4 took 91 minutes, 73 of them in router1.

| Clock | Target | Run 3 best | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| clk_tx | 125 | 110.3 | 99.7 | 101.0 | 88.6 | 121.3 |
| clk_mem | 133.33 | 136.1 | **141.6** | 81.1 | 99.1 | **145.1** |
| clk_host | 100 | 125.0 | **105.7** | 90.0 | **107.4** | **111.3** |
| clk_gate | 90 | 96.3 | 82.2 | **97.3** | 67.3 | 80.1 |
| rx_clk[0] | 125 | 140.8 | 88.8 | 114.9 | 104.1 | **153.8** |
| rx_clk[1] | 125 | 128.5 | 121.2 | 120.4 | 117.9 | **147.9** |
| rx_clk[2] | 125 | 146.3 | 97.8 | 105.7 | 103.2 | **126.3** |
| rx_clk[3] | 125 | 123.2 | 111.0 | 92.8 | 124.6 | 113.8 |
| hold violations | 0 | 0 | 0 | 0 | 0 | 0 |

Run 4 is worse than run 3 on most clocks, and the spread between seeds is
wide (clk_mem from 81.1 to 145.1 MHz). Seed 4 comes closest, with only
clk_tx, clk_gate and rx_clk[3] failing. The receive ports' clear paths and
the frame counters no longer appear among the worst paths. The transmit
`run` path now starts at the unit's own request register but still passes
five LUTs and a long route. The new worst paths show that the placement, not
the logic depth, sets most of the figures:

| Clock, seed | Path | Delay | Routing |
|---|---|---|---|
| clk_mem, 2 | SDRAM controller current_busy, its own LSR; the flop sits at (2,57) and its logic at (104,90) | 12.33 ns | 11.29 ns |
| clk_gate, 1 and 3 | register crossing request, engine register decode, take, counter RAM write data or the read-ahead limit's enable | 12.2 to 14.9 ns | 10.3 to 13.0 ns |
| clk_tx, 1 to 3 | transmit common request register, control decode, run (LSR), which fans out to all four ports | 9.6 to 11.3 ns | 7.9 to 9.2 ns |
| rx_clk[0], 1 | receive port reset copy, the capture FIFO's merged reset OR beside the memory system, the write-side reset chain | 11.26 ns | 10.40 ns |
| clk_host, 2 | flash unit pending address, sample (LSR) | 11.11 ns | 8.80 ns |

The engine's register block decodes the crossing's request flops directly,
as the transmit common unit did before, and the `run` level of the transmit
domain is decoded through five LUTs before a flop that drives every port.
Synthesis merges the identical reset ORs of the two sides of each capture
FIFO into one LUT, which the placer puts by the memory system, so the receive
side's reset chain crosses the die twice. These three have plain fixes (a
request register in the engine's register block, registered control strobes
for `run`, and a kept OR per side). The placement picture of seed 1 of
this run (since replaced in placement.png by run 8's) showed the cause of the rest: each port's receive path
(purple) is spread across the whole top of the die and its transmit path
(orange) across the middle, so single flops end up far from their logic.

We tried a loose floorplan once more, on this run's netlist, with
`--pre-place`: the logic of ports 0 and 1 in the left 50 columns and of ports
2 and 3 in the right 50 columns, with no other region. The static placer
stalled in strict legalisation for 17 minutes and the heap placer made no
progress in its analytical placer for 35 minutes, and we stopped both. That
is the third floorplan that did not place (two in runs/pnr_standin).

## Run 3: register slices on the unit handshakes (7ad3110)

Commit 7ad3110 puts a request register and a response holding register on
the unit side of every register crossing, registers the builder's launch
handshake with the transmit MAC, the receive event enable and the capture
writer's drop decision, and brings the memory system to 178 MHz out of
context. We synthesized it with `flow/synth.sh` and ran `flow/pnr.sh` on
seeds 1 to 4 side by side with `--timing-allow-fail` through PNR_EXTRA, as in
run 2. Each seed took 38 to 48 minutes (simulated-annealing placement 7 to 9
min, router1 20 to 33 min) on a machine shared with other work.

| Resource | Used | Available | Share |
|---|---|---|---|
| TRELLIS_COMB | 49,275 | 83,640 | 58.9% |
| TRELLIS_FF | 49,464 | 83,640 | 59% |
| TRELLIS_RAMW | 917 | 10,455 | 8.8% |
| DP16KD | 199 | 208 | 96% |
| EHXPLLL | 4 | 4 | 100% |
| DCCA | 10 | 56 | 18% |
| TRELLIS_IO | 174 | 365 | 47% |

`flow/timing_check.py` on each routed run (MHz):

| Clock | Target | Run 2 best | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| clk_tx | 125 | 110.5 | 109.4 | 110.3 | 100.7 | 101.9 |
| clk_mem | 133.33 | 123.6 | **136.1** | 128.3 | 132.4 | 132.3 |
| clk_host | 100 | 114.2 | **104.7** | **125.0** | **114.3** | **108.6** |
| clk_gate | 90 | 89.5 | **96.3** | **95.4** | **96.1** | **90.8** |
| rx_clk[0] | 125 | 126.3 | 121.3 | **140.8** | **128.7** | **137.1** |
| rx_clk[1] | 125 | 123.4 | **128.5** | 89.2 | 111.5 | 109.9 |
| rx_clk[2] | 125 | 145.2 | 119.8 | 117.3 | **146.3** | 99.2 |
| rx_clk[3] | 125 | 131.3 | 101.7 | 123.2 | 96.3 | 113.1 |
| hold violations | 0 | 0 | 0 | 0 | 0 | 0 |

Bold figures meet their target. clk_gate now passes on all four seeds and
clk_mem on seed 1, but no seed meets every clock. `make crossings` passes on
seed 1 (33 plan rows, 4,135 timed paths in 129 instances, the worst 8.13 ns
against 10.0 ns for the bridge status levels).

The worst paths moved inside the units:

| Clock, seed | Path | Delay | Routing |
|---|---|---|---|
| clk_tx, 1 | register crossing request address, transmit common read decode, run (LSR) | 9.15 ns | 7.02 ns |
| clk_tx, 2 and 3 | builder active, reads done, report push, frame counter enable | 9.1 to 9.9 ns | 8.0 to 8.8 ns |
| rx_clk[3], 1 | statistics request, crossing request valid, table and statistics clear (LSR) | 9.83 ns | 8.79 ns |
| rx_clk[2], 1 | receive port reset copy, crossing request valid, statistics clear (LSR) | 8.35 ns | 7.31 ns |
| clk_mem, 2 | fill stager busy, memory quiescent flag | 7.79 ns | 6.68 ns |

The first three are the register blocks of the transmit common unit and the
receive ports, which decoded the crossing's request flops straight into
distant flops, and the transmit port's frame counters, which counted the
builder's combinational report push. Commit 12b9c4a registers each of them
(run 4). The reset copies of the receive ports still fan out across the die.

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
| clk_tx | 125 | 94.7 | 100.2 | 108.9 | 110.5 | 90.3 |
| clk_mem | 133.33 | 123.6 | 118.8 | 113.0 | 117.7 | 126.3 |
| clk_host | 100 | 102.7 | 114.2 | 112.4 | 113.9 | 74.8 |
| clk_gate | 90 | 84.0 | 79.2 | 83.1 | 89.5 | 87.7 |
| rx_clk[0] | 125 | 117.5 | 126.3 | 94.7 | 124.6 | 76.4 |
| rx_clk[1] | 125 | 117.3 | 115.5 | 93.7 | 123.4 | 103.5 |
| rx_clk[2] | 125 | 118.7 | 134.2 | 134.6 | 145.2 | 100.3 |
| rx_clk[3] | 125 | 113.3 | 131.3 | 118.6 | 114.7 | 105.2 |
| hold violations | 0 | 0 | 0 | 0 | 0 | 0 |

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

The placement picture of seed 1, drawn by `flow/placement_png.py` from the
routed netlist, showed why (placement.png now holds run 8's). The static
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
