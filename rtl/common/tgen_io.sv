// ECP5 I/O register wrappers with behavioural models for simulation
/* verilator lint_off DECLFILENAME */

// Simulation delays are assumed figures for LVCMOS33 outputs and inputs,
// taken mid-range: clock to pad 2.5 to 4.0 ns, pad to input register 0.8 to
// 1.5 ns. Every output gets the same delay, so forwarded clocks (TXC,
// sdram_clk) keep their phase to the data they go with. A unit testbench that
// loops pins back without a board can set both to zero with the macros.
`ifndef TGEN_SIM_CLOCK_TO_PAD_NS
`define TGEN_SIM_CLOCK_TO_PAD_NS 3.25
`endif
`ifndef TGEN_SIM_PAD_TO_REGISTER_NS
`define TGEN_SIM_PAD_TO_REGISTER_NS 1.15
`endif

module tgen_oddr #(
  // simulation only
  parameter real SIM_CLOCK_TO_PAD_NS = `TGEN_SIM_CLOCK_TO_PAD_NS
) (
  input  logic clk,
  input  logic d_rise,
  input  logic d_fall,
  output logic q
);
  timeunit 1ns;
  timeprecision 1ps;

`ifdef TGEN_SIM
  logic rise_hold, fall_hold;
  logic register_q;

  always_ff @(posedge clk) begin
    rise_hold <= d_rise;
    fall_hold <= d_fall;
  end

  // ODDRX1F launches D0 after the rising edge and D1 after the falling edge
  assign register_q = clk ? rise_hold : fall_hold;
  assign #(SIM_CLOCK_TO_PAD_NS * 1ns) q = register_q;
`else
  ODDRX1F prim (.SCLK(clk), .RST(1'b0), .D0(d_rise), .D1(d_fall), .Q(q));
`endif
endmodule

module tgen_iddr #(
  // simulation only
  parameter real SIM_PAD_TO_REGISTER_NS = `TGEN_SIM_PAD_TO_REGISTER_NS
) (
  input  logic clk,
  input  logic d,
  output logic q_rise,
  output logic q_fall
);
  timeunit 1ns;
  timeprecision 1ps;

`ifdef TGEN_SIM
  logic pad_d;
  logic rise_sample, fall_sample;

  assign #(SIM_PAD_TO_REGISTER_NS * 1ns) pad_d = d;

  always_ff @(posedge clk) rise_sample <= pad_d;
  always_ff @(negedge clk) fall_sample <= pad_d;

  // Both halves are presented together after the next rising edge
  always_ff @(posedge clk) begin
    q_rise <= rise_sample;
    q_fall <= fall_sample;
  end
`else
  IDDRX1F prim (.SCLK(clk), .RST(1'b0), .D(d), .Q0(q_rise), .Q1(q_fall));
`endif
endmodule

// Fixed input delay, DEL_VALUE steps of about 25 ps
module tgen_delay #(
  parameter int STEPS = 80
) (
  input  logic a,
  output logic z
);
  timeunit 1ns;
  timeprecision 1ps;

`ifdef TGEN_SIM
  assign #(STEPS * 0.025ns) z = a;
`else
  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(STEPS)) prim (.A(a), .Z(z));
`endif
endmodule
