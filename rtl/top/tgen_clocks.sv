// The four PLLs
module tgen_clocks (
  input  logic clk25,
  input  logic usb_clk,
  output logic clk_tx,
  output logic clk_tx90,
  output logic clk_mem,
  output logic clk_mem_out,
  output logic clk_host,
  output logic clk_gate,
  output logic lock_tx,
  output logic lock_mem,
  output logic lock_host,
  output logic lock_gate
);

  // 25 MHz x 5 = 125 MHz, VCO 625 MHz, TXC 90 degrees late
  tgen_pll #(
    .CLKI_DIV(1), .CLKFB_DIV(5), .CLKOP_DIV(5), .CLKOP_CPHASE(2),
    .CLKOS_DIV(5), .CLKOS_CPHASE(3), .CLKOS_FPHASE(2), .CLKOS_USED(1'b1),
    .SITE("X1/Y4/EHXPLL_UL"),
    .SIM_PERIOD_NS(8.0), .SIM_PHASE_NS(2.0)
  ) pll_tx (
    .clk_in (clk25),
    .clk_op (clk_tx),
    .clk_os (clk_tx90),
    .locked (lock_tx)
  );

  // 25 MHz x 16 / 3 = 133.33 MHz, VCO 666.7 MHz, SDRAM clock 117 degrees late
  tgen_pll #(
    .CLKI_DIV(3), .CLKFB_DIV(16), .CLKOP_DIV(5), .CLKOP_CPHASE(2),
    .CLKOS_DIV(5), .CLKOS_CPHASE(3), .CLKOS_FPHASE(5), .CLKOS_USED(1'b1),
    .SITE("X124/Y94/EHXPLL_LR"),
    .SIM_PERIOD_NS(7.5), .SIM_PHASE_NS(2.4375)
  ) pll_mem (
    .clk_in (clk25),
    .clk_op (clk_mem),
    .clk_os (clk_mem_out),
    .locked (lock_mem)
  );

  // Bridge clock, VCO 600 MHz
  // CLKOS runs 2.29 ns (11 fine steps) ahead of CLKOP, which takes back most
  // of the uncompensated delay from the usb_clk pad to the PLL and centres the
  // bridge inputs between setup and hold (bridge timing budget).
  tgen_pll #(
    .CLKI_DIV(1), .CLKFB_DIV(1), .CLKOP_DIV(6), .CLKOP_CPHASE(2),
    .CLKOS_DIV(6), .CLKOS_CPHASE(6), .CLKOS_FPHASE(5), .CLKOS_USED(1'b1),
    .SITE("X125/Y4/EHXPLL_UR"),
    .SIM_PASS_THROUGH(1'b1)
  ) pll_host (
    .clk_in (usb_clk),
    .clk_op (),
    .clk_os (clk_host),
    .locked (lock_host)
  );

  // 25 MHz x 18 / 5 = 90 MHz, VCO 630 MHz
  tgen_pll #(
    .CLKI_DIV(5), .CLKFB_DIV(18), .CLKOP_DIV(7), .CLKOP_CPHASE(3),
    .SITE("X2/Y94/EHXPLL_LL"),
    .SIM_PERIOD_NS(11.111)
  ) pll_gate (
    .clk_in (clk25),
    .clk_op (clk_gate),
    .clk_os (),
    .locked (lock_gate)
  );

endmodule
