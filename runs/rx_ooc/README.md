# Receive port, out-of-context timing

tgen_rx_port is synthesized alone with `synth_ecp5 -nowidelut` and placed and
routed with
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 165 --seed N`
on seeds 1 and 2, with rx_clk at 165 MHz (a third above 125 MHz) and clk_mem,
the capture FIFO's read side, at 178 MHz. DELAYG and IDDRX1F cannot be placed
without their pins, so these runs replace the port's input cells by fabric
flops on both clock edges and a wire for the delay. The first input stage is
therefore not timed as it is on the device.

We also placed a wrapper of the port, its receive-event FIFO (rx_clk to
clk_gate, timed at 120 MHz) and its register crossing (clk_host at 133 MHz),
because the paths between them are the ones that failed on the full device.
"Before" is commit bb75fda, and "after" is the working tree on bb75fda with
the receive and register crossing sources of this change.

## Cause

In the whole-design run on e128914 (runs/pnr, run 2, seed 1) rx_clk[0] and
rx_clk[3] failed on the receive event register, whose 100-bit enable waited
for the event FIFO's ready, 8.5 to 8.8 ns with 7.8 to 8.1 ns of routing.
rx_clk[1] failed in the capture writer, from its write-side hold through the
room check and the drop pulse into the enable of its drop count (8.53 ns,
7.41 ns routing). The event FIFO sits by the engine in clk_gate, and the hold
flop drives the asynchronous reset of the whole write side, so both starts
are far from their ends.

Out of context the capture writer's path was the worst one before the change.
The take decision compared the 16-bit drop count with zero, chose between the
two room flags, and fed the drop pulse back into the count's enable, seven
LUT levels:

```
ERROR: Max frequency for clock     'clk': 161.06 MHz (FAIL at 165.02 MHz)
Info:   clk-to-q  0.40  0.40 Source capture.drops_TRELLIS_FF_Q_3.Q
Info: 1.84 ns logic, 4.37 ns routing
```

## Fix

The receive event register is now loaded only when it was empty at the start
of the cycle, so its enable comes from the parser's valid and the register's
own flag, and the FIFO's ready only clears that flag. An event that arrives
in the very cycle in which the FIFO takes the previous one is now dropped and
counted. That needs the FIFO to have been full, which the engine's rate
leaves to resets and overload.

The capture writer decides on a held record from a registered room flag,
which already includes the choice between room for one record and room for a
report and a record, and its drop pulse is registered before it reaches the
count and the statistics. The flag follows the write pointer a cycle late, as
the two room flags did before, and a drop pulse still on its way to the count
already asks for room for the report. A record that arrives while another is
written is lost, so the next held record is judged at least a cycle after the
write ends, and a drop made before a record is taken always counts in its
decision.

## Results

| Design | LUT4 | CCU2C | DPR16X4 | LUT-eq | FF | TRELLIS_COMB | rx_clk seed 1 | rx_clk seed 2 | clk_mem seed 1 | clk_mem seed 2 |
|---|---|---|---|---|---|---|---|---|---|---|
| port, before | 1,467 | 185 | 8 | 1,869 | 2,393 | 1,983 | 175.13 | 161.06 | 182.25 | 190.80 |
| port, after | 1,475 | 185 | 8 | 1,877 | 2,393 | 1,991 | 177.68 | 183.42 | 189.21 | 182.95 |
| port, event FIFO and crossing, before | 1,541 | 167 | 46 | 2,059 | 2,923 | 2,253 | 187.83 | 185.49 | 182.08 | 196.77 |
| port, event FIFO and crossing, after | 1,539 | 167 | 46 | 2,057 | 2,998 | 2,251 | 178.44 | 186.15 | 188.29 | 186.60 |

Fmax is in MHz. In the wrapper clk_gate stays above 214 MHz and clk_host
above 307 MHz in every run. The wrapper sets TS_RX_LAG as the top level does,
so its figures are compared only with each other, not with the port's. The port alone after the
change:

```
Info: 	          TRELLIS_FF:    2393/  83640     2%
Info: 	        TRELLIS_COMB:    1991/  83640     2%
Info: Max frequency for clock     'clk': 177.68 MHz (PASS at 165.02 MHz)
Info: Max frequency for clock     'clk': 183.42 MHz (PASS at 165.02 MHz)
```

The worst rx_clk paths are now the parser's byte count into the capture
writer's record register (seed 1, 2.11 ns of logic and 3.52 ns of routing)
and the tuple table's block RAM output (seed 2). An earlier version of the
change, whose room flag lagged the write pointer by two cycles, reached
188.15 and 181.82 MHz. Its worst path was the event register's enable
itself, 0.94 ns of logic and 4.57 ns of routing for a fan-out of 100 flops.
We gave that version up because a record held in the cycle after a write
ended could then be judged against the pointer from before the write.

## Tests

`make -C tb/unit/rx test` passes. It covers a full event FIFO with two
dropped events, a capture FIFO overflow with its report and the drop
counters. Planted fault 2 (capture writer line 141, still at that line) is
still caught by it:

```
ERROR 130346250: record 81 word 3 is 00000004, expected 00050004
```

## Not met or not checked

The input cells are modelled by fabric flops, so the RGMII input stage is not
timed here. Its budget is the receive part of the clock and reset plan's
interface budgets. The wrapper's placement is as compact as the placer likes,
so the distances of the full device, which made these paths fail, are not
reproduced, and no whole-device run was made after the change. The lost-event
case described under Fix is not exercised by the testbench, and the capture
overflow case uses 64-byte frames, so records held in the cycle right after a
write ends are not exercised either.
