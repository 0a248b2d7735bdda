// EHXPLLL wrapper with a behavioural clock model for simulation
module tgen_pll #(
  parameter int CLKI_DIV     = 1,
  parameter int CLKFB_DIV    = 1,
  parameter int CLKOP_DIV    = 8,
  parameter int CLKOP_CPHASE = 0,
  parameter int CLKOS_DIV    = 8,
  parameter int CLKOS_CPHASE = 0,
  parameter int CLKOS_FPHASE = 0,
  parameter bit CLKOS_USED   = 1'b0,
  parameter string SITE      = "",
  // simulation only
  parameter bit  SIM_PASS_THROUGH = 1'b0,
  parameter real SIM_PERIOD_NS    = 8.0,
  parameter real SIM_PHASE_NS     = 0.0
) (
  // Unused by the behavioural model of a generated clock
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic clk_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic clk_op,
  output logic clk_os,
  output logic locked
);
  timeunit 1ns;
  timeprecision 1ps;

`ifdef TGEN_SIM
  /* verilator lint_off PROCASSINIT */
  /* verilator lint_off UNUSEDSIGNAL */
  logic op = 1'b0;
  /* verilator lint_on UNUSEDSIGNAL */
  logic os = 1'b0;
  logic lock_state = 1'b0;
  /* verilator lint_on PROCASSINIT */

  if (SIM_PASS_THROUGH) begin : pass
    // A PLL on an outside clock loses lock when that clock stops, so lock
    // drops 100 ns after the last input edge and returns 1 us after the
    // input runs again.
    realtime last_edge;
    realtime running_since;

    assign clk_op = clk_in;

    always @(clk_in) begin
      if ($realtime - last_edge > 100ns) running_since = $realtime;
      last_edge = $realtime;
    end

    initial forever begin
      #(10ns);
      if ($realtime - last_edge > 100ns) lock_state = 1'b0;
      else if ($realtime - running_since >= 1us) lock_state = 1'b1;
    end
  end else begin : generated
    always #(SIM_PERIOD_NS * 0.5ns) op = ~op;
    assign clk_op = op;

    initial #(1us) lock_state = 1'b1;
  end

  initial begin
    #(SIM_PHASE_NS * 1.0ns);
    forever #(SIM_PERIOD_NS * 0.5ns) os = ~os;
  end

  // A pass-through PLL puts both outputs on the input edge, where its phase
  // shift puts them in the device once the pad delay is added.
  assign clk_os = !CLKOS_USED ? 1'b0 : SIM_PASS_THROUGH ? clk_in : os;
  assign locked = lock_state;
`else
  logic feedback;

  (* BEL = SITE *)
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (CLKI_DIV),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (CLKOP_DIV),
    .CLKOP_CPHASE     (CLKOP_CPHASE),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     (CLKOS_USED ? "ENABLED" : "DISABLED"),
    .CLKOS_DIV        (CLKOS_DIV),
    .CLKOS_CPHASE     (CLKOS_CPHASE),
    .CLKOS_FPHASE     (CLKOS_FPHASE),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKFB_DIV        (CLKFB_DIV)
  ) prim (
    .RST          (1'b0),
    .STDBY        (1'b0),
    .CLKI         (clk_in),
    .CLKOP        (feedback),
    .CLKOS        (clk_os),
    .CLKOS2       (),
    .CLKOS3       (),
    .CLKFB        (feedback),
    .CLKINTFB     (),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .LOCK         (locked),
    .INTLOCK      (),
    .REFCLK       ()
  );

  assign clk_op = feedback;
`endif
endmodule
