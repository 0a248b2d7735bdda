Clock and reset plan
====================

The appliance runs nine clock domains. Three PLLs multiply the 25 MHz board
oscillator into the transmit, memory and gating clocks, a fourth PLL cleans up
the bridge clock, and each PHY brings its own receive clock. Every domain has
its own reset, asserted asynchronously and released in its own clock. Data
crosses between domains only through the primitives in ``rtl/common``: the
asynchronous FIFO with Gray pointers, its one-entry form, the two-flop level
synchronizer, the Gray-coded counter bus, the reset synchronizer and the
dual-clock pending store.
The capture FIFO of each receive port is built from a dual-clock RAM and two
level synchronizers of the same kind.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Source
     - Used by
   * - clk_tx
     - 125 MHz
     - 8.000 ns
     - PLL_TX CLKOP
     - MAC transmit, scheduler, builder, timestamp counter, tx registers,
       MDIO master
   * - clk_tx90
     - 125 MHz, +90 degrees
     - 8.000 ns
     - PLL_TX CLKOS
     - the four TXC output cells only
   * - rx_clk[0..3]
     - 125 MHz +-100 ppm
     - 8.000 ns
     - PHY RXC on the PCLK pin of its bank
     - MAC receive, parser, classifier, capture assembly
   * - clk_mem
     - 133.33 MHz
     - 7.500 ns
     - PLL_MEM CLKOP
     - SDRAM controller, arbiter, rings, fill, replay reader, capture ring
       writer, drain
   * - clk_mem_out
     - 133.33 MHz, +117 degrees
     - 7.500 ns
     - PLL_MEM CLKOS
     - the sdram_clk output cell only
   * - clk_host
     - 100 MHz
     - 10.000 ns
     - PLL_HOST CLKOS from usb_clk
     - bridge, register master, DMA, flash access
   * - clk_gate
     - 90 MHz
     - 11.111 ns
     - PLL_GATE CLKOP
     - both gating engines

The LFE5U-85F has four PLLs and all of them are used, so the NAT-aware upgrade
cannot add a clock. rx_clk[p] and usb_clk come from outside and can stop at
any time. Nothing in another domain waits on them.

PLL settings
------------

The EHXPLLL output frequency is f(CLKOP) = f(in) x CLKFB_DIV / CLKI_DIV with
feedback from CLKOP, the phase detector runs at f(in) / CLKI_DIV, and the VCO
runs at f(CLKOP) x CLKOP_DIV. The device limits are a VCO of 400 to 800 MHz and
a phase detector of at least 3.125 MHz. A secondary output runs at
f(VCO) / CLKOS_DIV. Phases use the convention of nextpnr and the Trellis PLL
calculator: CPHASE = (DIV - 1) / 2, rounded down, is the zero-phase value,
one CPHASE step is one VCO period and one FPHASE step is an eighth of it. All
four PLLs have FEEDBK_PATH set to CLKOP.

.. list-table::
   :header-rows: 1

   * - PLL
     - Input
     - CLKI_DIV
     - CLKFB_DIV
     - PFD
     - VCO
     - CLKOP_DIV
     - CLKOP_CPHASE / FPHASE
     - CLKOS_DIV
     - CLKOS_CPHASE / FPHASE
     - Outputs
   * - PLL_TX
     - clk25
     - 1
     - 5
     - 25 MHz
     - 625 MHz
     - 5
     - 2 / 0
     - 5
     - 3 / 2
     - 125 MHz, and 125 MHz at +2.000 ns (90 degrees)
   * - PLL_MEM
     - clk25
     - 3
     - 16
     - 8.333 MHz
     - 666.67 MHz
     - 5
     - 2 / 0
     - 5
     - 3 / 5
     - 133.333 MHz, and 133.333 MHz at +2.4375 ns (117 degrees)
   * - PLL_HOST
     - usb_clk
     - 1
     - 1
     - 100 MHz
     - 600 MHz
     - 6
     - 2 / 0
     - 6
     - 6 / 5
     - 100 MHz on CLKOP for the feedback, and clk_host on CLKOS 2.292 ns
       (37 fine steps late, 11 early) ahead of it
   * - PLL_GATE
     - clk25
     - 5
     - 18
     - 5 MHz
     - 630 MHz
     - 7
     - 3 / 0
     - not used
     - not used
     - 90 MHz

For PLL_TX the VCO period is 1.6 ns, so 90 degrees (2.0 ns) is 1.25 VCO
periods, one CPHASE step above the zero value of 2 and two FPHASE steps. For
PLL_MEM the VCO period is 1.5 ns and a fine step is 0.1875 ns, so the 2.4375 ns
(117 degrees) that the SDRAM budget asks for is 1.625 VCO periods, CPHASE 3
and FPHASE 5. The memory clock is exact, 25 x 16 / 3 = 133.333 MHz.

PLL_HOST aligns CLKOP at the end of its feedback route with usb_clk at the
PLL input. The path from the A12 pad to the PLL is not compensated, and in the
routed design it takes about 3 ns, so clk_host is taken from CLKOS, which runs
2.292 ns ahead of CLKOP and brings the clock at the bridge flops back to
within 0.1 to 0.4 ns after the usb_clk pin edge. The bridge timing budget
derives the shift.

We ran the four PLLs with these settings through nextpnr-ecp5 on a stand-in
design. nextpnr derived 125.0, 125.0, 133.3, 133.3, 100.0 and 90.0 MHz for the
six outputs, routed every input and packed without a warning. Without a
placement constraint nextpnr put PLL_TX in the lower right corner. We suggest
a BEL attribute on each instance: PLL_TX at EHXPLL_UL, whose dedicated input
ULC_GPLL1T_IN carries clk25, PLL_HOST at EHXPLL_UR, PLL_GATE at EHXPLL_LL and
PLL_MEM at EHXPLL_LR beside the SDRAM banks. The other three PLLs receive
clk25 through the general clock routing.

Clocks at the boundary
----------------------

A unit on a divided or phase-shifted clock receives that clock, or its phase,
only at the I/O cell. No logic runs on clk_tx90 or clk_mem_out.

* **TXC.** Each port's TXC leaves through an ODDRX1F on clk_tx90 with D0 = 1
  and D1 = 0, while TXD and TX_CTL leave through ODDRX1F cells on clk_tx. The
  PHY therefore sees TXC 2 ns into each data eye. TXC runs whenever PLL_TX is
  locked, including during a clk_tx reset, and the MAC holds TX_CTL low while
  it is in reset, so the PHY sees idle.
* **sdram_clk.** The forwarded clock leaves through an ODDRX1F on clk_mem_out
  with D0 = 1 and D1 = 0 and runs whenever PLL_MEM is locked. Command,
  address, DQM and write data must leave from I/O output registers on
  clk_mem, so that their clock-to-pad delay matches that of sdram_clk.
  During a clk_mem reset the controller drives CKE low and sends no command.
* **MDC.** MDC is a data output of the MDIO master in clk_tx, high for 26
  cycles and low for 26, which gives 2.40 MHz. MDIO is driven at the falling
  edge of MDC and read at the rising edge through a two-flop synchronizer
  (``mdio_sync``). Its two cycles of delay are small against the 416 ns bit.
  During a clk_tx reset MDC is held low and MDIO is released.
* **Flash clock.** The flash clock is a data signal of the flash access unit
  in clk_host that drives USRMCLK. During a clk_host reset it is held low and
  flash_cs_n high.
* **RXC.** rx_clk[p] comes straight from the PCLK pin through the primary
  clock network to the port's IDDRX1F cells. RXD and RX_CTL pass through
  DELAYG cells first, see the receive budget below.

External interface budgets
--------------------------

Every figure marked (A) is an assumption, to be replaced by the data sheet of
the part that the board carries and the budget recomputed with the same
formulas.

SDRAM
~~~~~

The SDRAM budget document derives the phase of clk_mem_out from the assumed
figures of the SDRAM and the board, with the controller's pipeline as built.
sdram_clk lags clk_mem by 117 degrees (2.4375 ns, 13 steps of 0.1875 ns),
which leaves 0.24 ns of write setup margin and 0.16 ns of read setup margin.
Read data is sampled by the I/O input register, and the window is narrow
because the assumed clock-to-pad range is wide. If the data sheet narrows it, the phase
moves to the middle of the new window.

RGMII
~~~~~

The PHYs are strapped without internal delays, so the FPGA centres both
directions. On transmit, TXC from clk_tx90 lags the data by 2.0 ns. With an
assumed 0.3 ns mismatch between the ODDRX1F outputs and 0.1 ns of trace skew
(A), the PHY sees 1.6 ns of setup and of hold against its 1.0 ns
requirement (A).

On receive, the PHY launches data within +-0.5 ns of each RXC edge (A), the
low nibble and RX_DV with the rising edge and the high nibble and
RX_DV xor RX_ER with the falling edge. The receive cells must sample 2.0 ns
after each data transition, so the DELAYG delay of RXD and RX_CTL minus the
insertion delay of rx_clk from the PCLK pin to the IDDRX1F must be 2.0 ns,
modulo the 4.0 ns half period. The eye is 4.0 ns wide at 125 MHz DDR, and
after the PHY skew and a 1.0 ns setup-plus-hold window (A) this leaves
+-0.5 ns for the delay setting and the insertion delay together.

The design sets DEL_VALUE to 80 steps, 2.0 ns at about 25 ps a step (A), which
is right for an insertion delay near 0. The delayed low nibble is then
sampled on the falling edge of rx_clk and its high nibble on the rising edge
that follows, so ``tgen_rgmii_rx`` pairs the previous falling sample with the
current rising one (``LOW_ON_FALL`` set). A byte then reaches the MAC three
rx_clk cycles after its low nibble was at the pins, and the receive
timestamps subtract those three cycles. If the insertion delay were near
4 ns instead, the low nibble would fall on the rising edge, the usual pairing
would apply (``LOW_ON_FALL`` clear) with a two-cycle pipeline, and a wrong
choice swaps the nibbles of every byte. Between those values the delay must
change to keep the sampling point in the eye, and DEL_VALUE cannot exceed
127 steps (about 3.2 ns).

**Open budget item.** nextpnr does not report pad-to-register timing or the
insertion delay of rx_clk, so neither the DELAYG value nor the pairing can be
checked by the flow. Both stand on the assumed figures above until they are
derived from the device's timing data for the four PCLK pins.

Bridge
~~~~~~

The bridge changes data and control after each usb_clk rising edge and samples
the FPGA's outputs on the same edge. The pad-to-PLL delay d of usb_clk is not
compensated and comes to about 3 ns in the routed design, so clk_host is
taken from the PLL_HOST output that runs 2.292 ns ahead, which puts the
clock at the bridge flops 0.1 to 0.4 ns after the pin edge. The bridge timing
budget gives both sides of the inputs and outputs from the routed delays,
and ``make bridge-timing`` checks them on a routed run.

Clock crossings
---------------

Every crossing uses one of six primitives, and each has its own bound on the
routed delay.

* **Asynchronous FIFO** (``tgen_async_fifo``). Each Gray pointer bit must
  reach the first synchronizer flop within one period of the pointer's own
  clock, so that the bits of one pointer value never skew by a full source
  cycle. Where the storage is distributed RAM, the path from the write
  clock through the RAM to the read side's register must be shorter than one
  read-clock period. Where it is block RAM (the fill and drain FIFOs), the
  read is registered in the read clock and comes at least two read edges
  after the write pointer has changed, so no routed bound applies beyond each
  port's own clock. Both sides are held empty until both are out of reset. The
  write side compares for full a cycle ahead, with and without the write of
  that cycle, so wr_ready is one gate behind flops. The compare sees the read
  pointer a cycle late, which only makes the FIFO look fuller.
* **One-entry asynchronous FIFO** (``tgen_async_single``). The entry is a
  register on the write side and each pointer is a single bit that flips per
  transfer, so it needs no distributed RAM and no read multiplexer. The read
  side copies the entry into its output register once the write pointer has
  passed its two synchronizer flops. The entry-to-output path must be shorter
  than one read-clock period and each pointer shorter than one period of its
  own clock. The reset rule is that of the FIFO above. A transfer takes about
  three cycles of each clock before the next can be written, so we use it
  only where one transfer is open at a time or the sender is slower than
  that. The fill credit counts are the exception. Their crossings are written
  with the current count whenever they are free, and the clk_host side keeps
  the last count that arrived, so the host sees each new count whole within
  about three cycles of each clock. A clk_host reset clears that copy, and
  the bridge sends no status packet until a count has arrived again, or the
  memory unit is seen in reset, when the count is 0 by rule. The count can then jump, as it does when
  an arm loads 32 and a clk_mem reset clears it, without ever showing a mix
  of old and new bits.
* **Level synchronizer** (``tgen_sync``, two flops). Every bit is independent
  and quasi-static. The path to the first flop must be shorter than one
  destination period, which keeps the resolution time of the synchronizer.
* **Gray counter bus** (``tgen_gray_sync``). The source changes by at most one
  count per source cycle. Every bit must reach the first flop within one
  source period, so that at most one bit is in flight at any sampling edge.
  The timestamp is its only source. The counter steps by one every clk_tx
  cycle and jumps only to 0 when PLL_TX loses lock, which also holds every
  receive path in reset and aborts the session. A report that the memory
  side writes in that cycle can carry a wrong timestamp.
* **Reset synchronizer** (``tgen_reset_sync``). The reset asserts every flop
  of the chain asynchronously and is released in the destination clock. The
  path from each reset source to the chain must be shorter than one
  destination period, so that all flops of the chain see a release in the
  same cycle. The hold synchronizers inside each FIFO are of this kind and
  have the same bound.
* **Dual-clock RAM** (``tgen_pending_store`` and the record RAM of each
  capture FIFO, both in block RAM). No synchronizer on the data. The order of
  writes and reads is guaranteed by the protocols described below.

Periods: clk_tx and rx_clk 8.0 ns, clk_mem 7.5 ns, clk_host 10.0 ns, clk_gate
11.1 ns. In the table, "pointer" bounds are given as write pointer / read
pointer and "data" is the storage-to-output bound. The register crossings
are listed by the domain of their unit, because each needs the period of
that domain. The tx rows count the four transmit ports and the transmit
common unit. The count is the number of crossings, one for each instance
and pair of clocks, so a synchronizer that takes bits from four receive
clocks counts four. Instances are RTL instance paths in ``tgen_top``, where
``*`` stands for any text. The register crossings are named only down to
``reg_crossing``, so that a change inside ``tgen_reg_crossing`` keeps its
rows. An asynchronous input at a pin or a PLL lock output is written "pin".

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Count
     - Primitive
     - Instances
     - Routed-delay bound
   * - receive events
     - rx_clk[p] to clk_gate
     - 4
     - async FIFO
     - ``event_crossing[*].event_fifo``
     - pointer 8.0 / 11.1 ns, data 11.1 ns
   * - record messages
     - clk_mem to clk_gate
     - 4
     - async FIFO, one entry
     - ``record_crossing[*].record_fifo``
     - pointer 7.5 / 11.1 ns, data 11.1 ns
   * - free slots
     - clk_gate to clk_mem
     - 4
     - async FIFO
     - ``record_crossing[*].slot_fifo``
     - pointer 11.1 / 7.5 ns, data 7.5 ns
   * - engine reports
     - clk_gate to clk_mem
     - 2
     - async FIFO
     - ``gate[*].engine_report_fifo``
     - pointer 11.1 / 7.5 ns, data 7.5 ns
   * - hand-overs
     - clk_gate to clk_tx
     - 4
     - async FIFO
     - ``transmit_crossing[*].handover_fifo``
     - pointer 11.1 / 8.0 ns, data 8.0 ns
   * - transmit reports
     - clk_tx to clk_gate
     - 4
     - async FIFO
     - ``transmit_crossing[*].report_fifo``
     - pointer 8.0 / 11.1 ns, data 11.1 ns
   * - timestamp ts[47:0]
     - clk_tx to rx_clk[p], clk_gate, clk_mem
     - 6
     - Gray counter bus, two source registers
     - ``ts_to_rx.destination[*]``, ``ts_to_core.destination[*]``
     - 8.0 ns per bit
   * - capture records
     - rx_clk[p] write, clk_mem read
     - 4
     - dual-clock RAM (64 records)
     - ``rx_path[*].rx_port.capture.ram.*``
     - none beyond each port's own clock
   * - capture write pointer
     - rx_clk[p] to clk_mem
     - 4
     - level synchronizer, 7-bit Gray pointer
     - ``rx_path[*].rx_port.capture.write_pointer_crossing``
     - 7.5 ns
   * - capture read pointer
     - clk_mem to rx_clk[p]
     - 4
     - level synchronizer, 7-bit Gray pointer
     - ``rx_path[*].rx_port.capture.read_pointer_crossing``
     - 8.0 ns
   * - capture FIFO hold, write side
     - clk_mem to rx_clk[p]
     - 4
     - reset synchronizer
     - ``rx_path[*].rx_port.capture.write_reset``
     - 8.0 ns
   * - capture FIFO hold, read side
     - rx_clk[p] to clk_mem
     - 4
     - reset synchronizer
     - ``rx_path[*].rx_port.capture.read_reset``
     - 7.5 ns
   * - register requests, mem
     - clk_host to mem
     - 1
     - async FIFO, one entry
     - ``crossing[*].reg_crossing.*``
     - pointer 10.0 / 7.5 ns, data 7.5 ns
   * - register requests, gate
     - clk_host to gate
     - 2
     - async FIFO, one entry
     - ``crossing[*].reg_crossing.*``
     - pointer 10.0 / 11.1 ns, data 11.1 ns
   * - register requests, tx
     - clk_host to tx
     - 5
     - async FIFO, one entry
     - ``crossing[*].reg_crossing.*``
     - pointer 10.0 / 8.0 ns, data 8.0 ns
   * - register requests, rx
     - clk_host to rx_clk[p]
     - 4
     - async FIFO, one entry
     - ``crossing[*].reg_crossing.*``
     - pointer 10.0 / 8.0 ns, data 8.0 ns
   * - register responses, mem
     - mem to clk_host
     - 1
     - async FIFO, one entry
     - ``crossing[*].reg_crossing.*``
     - pointer 7.5 / 10.0 ns, data 10.0 ns
   * - register responses, gate
     - gate to clk_host
     - 2
     - async FIFO, one entry
     - ``crossing[*].reg_crossing.*``
     - pointer 11.1 / 10.0 ns, data 10.0 ns
   * - register responses, tx
     - tx to clk_host
     - 5
     - async FIFO, one entry
     - ``crossing[*].reg_crossing.*``
     - pointer 8.0 / 10.0 ns, data 10.0 ns
   * - register responses, rx
     - rx_clk[p] to clk_host
     - 4
     - async FIFO, one entry
     - ``crossing[*].reg_crossing.*``
     - pointer 8.0 / 10.0 ns, data 10.0 ns
   * - unit in reset
     - mem, gate, tx, rx_clk[p] to clk_host
     - 12
     - reset synchronizer
     - ``crossing[*].reg_crossing.*``
     - 10.0 ns
   * - register crossing hold, mem
     - clk_host to clk_mem
     - 1
     - reset synchronizer
     - ``crossing[*].reg_crossing.*``
     - 7.5 ns
   * - register crossing hold, gate
     - clk_host to clk_gate
     - 2
     - reset synchronizer
     - ``crossing[*].reg_crossing.*``
     - 11.1 ns
   * - register crossing hold, tx
     - clk_host to clk_tx
     - 5
     - reset synchronizer
     - ``crossing[*].reg_crossing.*``
     - 8.0 ns
   * - register crossing hold, rx
     - clk_host to rx_clk[p]
     - 4
     - reset synchronizer
     - ``crossing[*].reg_crossing.*``
     - 8.0 ns
   * - fill data
     - clk_host to clk_mem
     - 2
     - async FIFO (8 KB)
     - ``dma_crossing[*].fill_fifo``
     - pointer 10.0 / 7.5 ns, data in block RAM
   * - drain data
     - clk_mem to clk_host
     - 2
     - async FIFO
     - ``dma_crossing[*].drain_fifo``
     - pointer 7.5 / 10.0 ns, data in block RAM
   * - fill credits, cumulative count
     - clk_mem to clk_host
     - 2
     - async FIFO, one entry
     - ``dma_crossing[*].credit_sync``
     - pointer 7.5 / 10.0 ns, data 10.0 ns
   * - in-band link status
     - rx_clk[p] to clk_tx
     - 4
     - level synchronizer
     - ``rx_path[*].link_to_tx``
     - 8.0 ns
   * - port link
     - clk_tx to clk_mem
     - 1
     - level synchronizer
     - ``link_to_mem``
     - 7.5 ns
   * - in-band status resets
     - tx to rx_clk[p]
     - 4
     - reset synchronizer
     - ``monitor[*].status_reset``
     - 8.0 ns
   * - rx clock monitor toggle
     - rx_clk[p] to clk_tx
     - 4
     - level synchronizer
     - ``monitor[*].rx_monitor.toggle_sync``
     - 8.0 ns
   * - session level
     - clk_tx to clk_mem
     - 1
     - level synchronizer
     - ``arm_to_mem``
     - 7.5 ns
   * - replay run level
     - clk_tx to clk_gate
     - 1
     - level synchronizer
     - ``run_to_gate``
     - 11.1 ns
   * - stream queue full
     - clk_tx to clk_gate
     - 1
     - level synchronizer
     - ``stream_to_gate``
     - 11.1 ns
   * - MDIO input
     - pin to clk_tx
     - 2
     - level synchronizer
     - ``tx_common.g_mdio[*].mdio.mdio_sync``
     - 8.0 ns
   * - bridge status levels
     - tx, mem and pin to clk_host
     - 3
     - level synchronizer
     - ``host.level_sync``
     - 10.0 ns
   * - soft resets
     - clk_host to tx, mem, gate
     - 3
     - reset synchronizer
     - ``resets.tx_sync``, ``resets.mem_sync``, ``resets.gate_sync``
     - 8.0, 7.5, 11.1 ns
   * - receive resets
     - clk_host and tx to rx_clk[p]
     - 8
     - reset synchronizer
     - ``resets.rx[*].rx_sync``
     - 8.0 ns
   * - session abort
     - rst_tx, rst_mem, rst_gate to tx, mem, gate
     - 6
     - reset synchronizer
     - ``resets.abort_*_sync``
     - 8.0, 7.5, 11.1 ns
   * - pending store
     - clk_mem write, clk_tx read
     - 4
     - dual-clock RAM
     - ``pending[*].store.*``
     - none beyond each port's own clock

The timestamp bus has one Gray source register for clk_gate and clk_mem and
one for the four receive ports. The receive copy lags clk_tx by five rx_clk
cycles (source register, two synchronizer flops and two decode stages) and a
byte reaches the MAC three cycles after its low nibble was at the pins, so
the receive source register holds the count plus two. The MAC then takes a
byte's pin time straight from the bus, without an adder per port.

The bridge takes all of its status levels through one synchronizer in
clk_host (``level_sync``): the link of the four ports and the clock-present
levels of the four rx clock monitors, both in clk_tx, the four PLL lock
outputs and the usb_wakeup_n pin, and the two sticky fill-error bits of the
memory unit's STATUS register, which leave a flop in clk_mem with no logic
behind it.

A port's link, as the transmit port, the link reporters, the status word
and the LEDs see it, is made in clk_tx from the synchronized in-band status
and the clock-present level of the port's monitor, ANDed and registered. The
in-band status has a reset of its own in rx_clk[p] (``monitor[*].status_reset``),
asserted while PLL_TX is unlocked or the monitor sees no clock and never by
SOFT_RESET, so a soft reset of the port leaves its link as it is. A stopped
clock takes the link down through the monitor, about 0.5 us after the last
edge. When the clock returns, the first edge clears the in-band status and
toggles the monitor together, and the clock-present level passes one flop
more than the status synchronizer, so the link cannot rise on the status
from before the stop. It rises once the PHY's in-band status says up again.

The session level (armed or running) is registered in clk_tx and crosses
into clk_mem through ``arm_to_mem``. The memory system passes it through a
second synchronizer (``arm_sync``) after it has been gated with the clk_mem
abort. Both inputs of that gate are already in clk_mem, so ``arm_sync`` is
not a crossing and only adds two cycles to the start of a session.

**Open point.** The two phy_int_n inputs are not read by any logic and have
no synchronizer. The PHYs are polled over MDIO instead. If the interrupt is
ever made readable, it must first pass a level synchronizer into the domain
of the register that shows it, and a row must be added here.

Checking the crossings
~~~~~~~~~~~~~~~~~~~~~~

``make crossings SEED=n`` checks this table against the routed run of that
seed. It follows every clocked input pin of the routed netlist back through
logic and distributed RAM to the flops, RAMs and pins that launch its data,
and keeps each path whose launch clock is not the pin's own. The RTL names of
the capturing flop tell which primitive it belongs to: ``stage[0]`` of a level
synchronizer, the ``*_gray_meta`` stages of a FIFO or the ``chain`` of a reset
synchronizer. Synthesis often names a flop after another net, so the check
reads these names from the synthesized netlist that the run was made from.
Every other path must start at the storage of a FIFO, that is its entry
register or its RAM, and end in that FIFO's read clock. Anything else is an
unsynchronized crossing, and so is logic between the source flop and the
first flop of a synchronizer, because a glitch there can be sampled. Both are
reported with their path.

The delay of a path is the clock-to-output time of its source, the routed
delay of each net, the delay of each cell on the way and the setup time at
the end. The cell figures come from the Trellis timing data for speed grade 8,
for example 0.72 ns from the write clock of a distributed RAM to its output.
Clock insertion is left out, because the two clocks of a crossing are
unrelated. Block RAMs with their ports in two clocks carry no timed path, and
the check only lists them.

The check fails on a crossing that falls under no row or under more than one,
on a row whose crossings are not all found or whose count differs, on a FIFO
without both pointers, its data and both hold synchronizers, on a delay
beyond the bound and on a net without a routed delay. Inputs at pins other
than those into level synchronizers are not crossings. They belong to the
external interfaces and their budgets above.

On the seed 1 run of commit bb75fda the check finds every row of the table
and nothing else, 4,115 timed paths in 117 instances and 50 block RAMs with
two clocks, and every path is within its bound. The data paths are short
(at most 3.96 ns, a register crossing's entry). The paths closest to their
bounds are the resets into the hold synchronizers of the FIFOs, because each
unit's reset copy has a wide fan-out (6.43 ns against 8.0 ns into the write
side of a receive-event FIFO), and the lock output of PLL_GATE into the
bridge's status synchronizer (7.97 ns against 10.0 ns). Synthesis merges the
output register of the memory unit's request crossing into the address
register of a distributed RAM, so four address bits come straight from the
request entry through a multiplexer. The check traces them as data of that
crossing, at 2.86 to 3.25 ns against 7.5 ns.

Pending store ordering
~~~~~~~~~~~~~~~~~~~~~~

The pending store is written in clk_mem and read in clk_tx with no
synchronizer, so we need an ordering argument that a slot is never read while
it is being written, or written while its record is still being read.

A slot's life runs around a loop of four crossings. The engine puts a free
slot into the free-slot FIFO (clk_gate to clk_mem). The reader takes it,
writes the record's 16 words, and only then pushes the record message (clk_mem
to clk_gate). The engine hands the slot over (clk_gate to clk_tx), and the
builder reads the words. The scheduler sends the transmit report for the slot
(clk_tx to clk_gate) only after the builder has taken the last word it reads
from the slot and its extension slot, and the engine returns the slot to its
free list only on that report.

Between the reader's last write and the builder's first read there are
therefore two FIFO crossings, at least two clk_gate cycles and two clk_tx
cycles (38 ns). Between the builder's last read and the reader's next write
there are two more, at least two clk_gate cycles and two clk_mem cycles
(37 ns). Both RAM ports are timed in their own domains, so no routed bound is
needed beyond the usual single-domain timing. The hazard is a slot that is
freed twice, or freed before its report, which would break the argument.
The engine's free list must never hold a slot that is also handed over.
Discarded records follow the same rule, because a discarded hand-over is
reported back like a sent one.

Capture FIFO ordering
~~~~~~~~~~~~~~~~~~~~~

The capture FIFO of a receive port holds 64 records in a dual-clock RAM,
written in rx_clk[p] and read in clk_mem. Each side keeps a 7-bit record
pointer and passes it to the other side in Gray code through a level
synchronizer. The RAM write port is registered, and the write side's Gray
pointer is registered to match, so a record's pointer changes on the same
rx_clk edge that writes its last word. The read side sees that pointer two
clk_mem edges later at the earliest and only then starts to read the record.
It advances its own pointer once all 16 words are in its output buffer, so
the write side never reuses a slot that is still being read. Both RAM ports
are therefore timed in their own domains, as in the pending store.

Each pointer changes at most once every 16 cycles of its own clock, because
every record takes 16 writes or 16 reads. Two bits of one pointer can only
be in flight at the same sampling edge if their delays differ by 16 source
cycles, so the bound that matters is the synchronizer's own, one period of
the destination clock. Each side takes the other side's reset through a
two-flop reset synchronizer of its own (``write_reset``, ``read_reset``), so
either reset empties the FIFO and holds both sides, as in the asynchronous
FIFO.

Resets
------

Each domain's reset is asserted asynchronously and released on the third
edge of its own clock by ``tgen_reset_sync``. Units see an active-high
synchronous ``rst``. The reset sources are listed below.

No unit takes the domain reset itself. ``tgen_top`` gives every unit
instance its own registered copy (``tgen_reset_copy``): each transmit port
and its MAC, each receive port, each engine, the memory system, each link
reporter, the bridge, each drain realigner, the transmit common unit, and
the memory side of each capture FIFO. Inside the memory system every
sub-unit takes a second copy from the memory system's copy: the SDRAM
controller, the arbiter, each capture ring writer, each replay reader, the
block CRC, each fill engine, each drain engine and the register unit. Each
transmit port registers its scheduler's reset once more, ORed with the
abort flush, so the scheduler enters and leaves reset one clk_tx cycle after
the rest of the port and a synchronous assertion reaches it one cycle late.
A copy
asserts asynchronously with its domain reset and releases on the next edge
of its clock, so the domain reset drives only the copies and each copy
drives one unit. Without the copies a single flop drove every synchronous
reset of its domain, and in the stand-in runs of runs/pnr_standin its net
started the worst clk_tx and clk_mem paths.

The copies delay every unit's release by one clock, and the memory
sub-units' by two, and change nothing else in the order of release:

* A crossing takes the copies of the units on its two sides, so its hold ends
  on the second edge after the later copy releases. A unit is therefore out
  of reset at least one of its own cycles before the FIFO in front of it
  accepts or presents a transfer. On the memory side the crossings take the
  memory system's copy, and their hold ends one clk_mem edge after the
  sub-units release. A write that a unit offers in its first cycle out of
  reset waits for the FIFO's hold to end, as before.
* The register crossing reports a unit in reset from the unit's copy, so the
  status bit and the error response for an early access cover the extra
  cycle too.
* The session abort is synchronized from the domain resets over three
  stages, so it still releases after every unit of the three domains. Each
  engine takes the abort through a copy of its own as well.
* The bridge pins are forced off by the clk_host reset itself, not by the
  bridge's copy, because the forcing must not wait for a clock edge.

Each synchronizer and each copy is kept apart in synthesis by a ``keep``
attribute on its always block. Yosys otherwise merges flops with the same
inputs into one, even with ``keep`` on the signal, and the copies and the
FIFOs' own hold synchronizers would collapse back into one flop per domain.

.. list-table::
   :header-rows: 1

   * - Domain
     - Asserted by
     - Clears
     - Effect on the rest of the design
   * - clk_tx
     - PLL_TX unlocked, soft reset bit 0
     - MAC transmit, schedulers, builders, tx and tx common registers, MDIO
       master
     - aborts the replay session of both pairs
   * - rx_clk[p]
     - PLL_TX unlocked, soft reset bit 3 + p, rx clock monitor (clock
       absent)
     - port p's MAC receive, parser, classifier, rx registers except the
       client-port base, the receive side of its capture FIFO. The in-band
       link status is cleared only while the clock is absent or PLL_TX is
       unlocked
     - port p's receive events and capture records stop, the other ports
       carry on. A soft reset leaves the port's link up, and a lost clock
       takes it down. After the release the tuple table is cleared for 2,048
       cycles, during which no segment is classified
   * - clk_mem
     - PLL_MEM unlocked, soft reset bit 1
     - SDRAM controller, arbiter, rings, fill, reader, capture ring writer,
       drain, mem registers
     - aborts the replay session of both pairs, the SDRAM content is lost
       with the capture records not yet drained, and capture stops until
       the rings start again (see the session abort below). The drain
       realigners and the bridge cut the capture block being gathered (see
       crossings during reset below)
   * - clk_gate
     - PLL_GATE unlocked, soft reset bit 2
     - both engines, gate A and B registers
     - aborts the replay session of both pairs
   * - clk_host
     - PLL_HOST unlocked
     - bridge, register master, DMA, flash access, global and flash
       registers
     - replay and capture keep running, status and drain wait for the host.
       Every capture block with a word still on its way to the pins is lost
       (see crossings during reset below). Both fill buffers are emptied, so
       the fill data in them is lost and its credits return only at the next
       arm

The timestamp counter and the four rx clock monitors live in clk_tx but are
reset only when PLL_TX loses lock (``rst_tx_por``), so the timestamps stay
continuous across a soft reset of clk_tx and the monitors keep watching. The
monitor's toggle flop in rx_clk[p] has no reset at all, because the reset it
would need is the one that the monitor controls.

Session abort
~~~~~~~~~~~~~

A reset of clk_tx, clk_mem or clk_gate aborts the replay session. Each of the
three domains receives an abort signal that is asserted while any of the three
is in reset and released in its own clock only once all three are out. While
the abort is asserted, schedulers discard their queues, readers stop and drop
the record that they are copying along with its slots, and the engines stop
granting slots. The four crossings that carry slot numbers between the
engines and the other domains (granted slots, record messages, hand-overs and
transmit reports) take the engine's copy of the abort as their reset, which
asserts with every engine reset and releases after it, so they are empty when
the engine rebuilds its free list. No slot granted before an abort is used
after it. A clk_tx reset alone, for example, would otherwise leave up to 18
granted slots in the FIFO toward the reader, which would take them in the
next session while the engine granted the same numbers again. A scheduler lets a frame that it had already
committed finish, and holds its lists in reset from the first cycle without
a frame in hand until the abort ends in clk_tx. After the release, every
pending queue is flushed and its free list rebuilt with all 256 slots, every
open flow is closed and reported, every flow entry is left free for the next
session, and the host must arm the replay again. When the abort ends while
the transmit side is still armed or running, the memory side starts the
session again as at a rising arm (replay rings and readers cleared, credits
32). A clk_mem reset also re-runs the SDRAM power-up sequence, because refresh stops while the controller is in
reset and the content cannot be trusted afterwards. The host must then
reprogram and refill the rings.

The capture rings and the drain engines are outside the session. After a
clk_mem reset they start at the first arm that follows a stop, and they run
until the next clk_mem reset, while an arm clears only the replay rings, the
replay readers and the fill credits. Capture records and abort reports that
are still in the rings at a re-arm are therefore drained afterwards. The
capture ring base and size must be written before the arm that starts the
rings. Until then the engine reports wait in the engine's report queue, and
the capture records of arriving frames are dropped and counted in
CAPTURE_DROPPED. A clk_mem reset therefore loses the capture records that
were not yet drained, but the abort reports of the session that it ended are
made after it and reach the host once the rings run.

The transmit side keeps its arm through a clk_mem reset, so the memory side
can resume a session as soon as the abort ends, before the host has
programmed the rings again. The memory system therefore takes the session
level and the abort apart (``arm`` and ``session_abort``), and it starts the
capture rings only at a session that begins after the session level itself,
not gated by the abort, has been seen low. The abort holds the gated level
low for a few cycles after every reset, which must not count as a stop.

Crossings during reset
~~~~~~~~~~~~~~~~~~~~~~

Each asynchronous FIFO takes the other side's reset through a synchronizer
with asynchronous assertion. Both sides are held empty and not ready until
both are out of reset, and a reset of either side empties the FIFO, so no
port accepts a transfer while the logic behind it is in reset. A transfer
offered in the first cycle after a release is accepted once both sides see
the release, and is never lost. The interface document gives the outcome of
a register access during a reset.

Each register crossing ends on the unit side in a request register and a
response holding register, so a unit sees only flops of the crossing. Their
hold comes from a third reset synchronizer of the host and unit resets in the
unit's clock (``unit_hold_sync``). The request register loads only while that
hold is clear and empties on the first unit edge of either reset, and a
request that the unit takes in that edge is still answered. An answer given
while the hold is set is dropped with its tag, so no answer to a request sent
before a bridge reset reaches the bridge after it. The tag queue resets with
the unit alone, because a unit keeps its open requests through a bridge reset.

A stopped rx_clk[p] is detected by its monitor after about 64 clk_tx cycles
(0.5 us) without a toggle. The monitor holds rst_rx[p] asserted until the
clock is seen again, which empties the port's receive-event and capture
FIFOs. The engine of the pair sees no more events from that port, and the
port's link is down, so its scheduler discards frames at their send times. A
stopped usb_clk unlocks PLL_HOST, which resets clk_host. The replay
continues, and the bridge starts afresh when the clock returns.

The bridge pins need more than the FIFO rule. Their output registers reset
synchronously, and clk_host stops with usb_clk, so a register can hold its
last value through the whole reset. ``tgen_top`` therefore also forces
usb_rd_n, usb_wr_n and usb_oe_n high and turns off the usb_data and usb_be
drivers with the rst_host level itself. No word moves
on the bridge while clk_host is in reset. A clk_host reset loses every drain
word that has not yet left the pins: up to 514 words in each drain FIFO, the
word in each realigner and up to two 256-word packets in the bridge's packet
buffer. A capture block is at most 272 words, so a reset can lose several
blocks of one channel. The drain engine in clk_mem may be halfway through a
block when its drain FIFO empties, and it goes on with the rest of that
block after the release. ``tgen_drain_resync`` in clk_host therefore drops
drain words after a reset until a block magic arrives in the word after a
block's last word. Each lost block leaves a gap in its port's block sequence
numbers, and every block whose last packet reaches the host is whole.

A clk_mem reset empties the drain FIFOs from their write side, and the drain
engines start again only with whole blocks, so the block that the bridge is
gathering must be cut in clk_host as well. The memory unit's register
crossing already synchronizes the memory reset into clk_host for its
unit_in_reset level (``unit_reset_sync``), and that level serves as the
memory reset in clk_host. Each realigner's reset copy takes it ORed with
the clk_host reset, so the realigner and the read side of its drain FIFO
reset with either domain, and the bridge's transmitter takes it to drop
the block it is gathering and its packets not yet started. It asserts
asynchronously with the memory reset and releases two clk_host edges after
the memory system's copy, long before the drain engines can send again at
the next arm. Both inputs of the OR are flops in clk_host, so it adds no
crossing.
