// I/O cells of the netlist, simulated with the RTL's own I/O models
/* verilator lint_off DECLFILENAME */
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic SCLK,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic RST,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic D0,
  input  logic D1,
  output logic Q
);
  tgen_oddr model (.clk(SCLK), .d_rise(D0), .d_fall(D1), .q(Q));
endmodule

module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic RST,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic Q0,
  output logic Q1
);
  tgen_iddr model (.clk(SCLK), .d(D), .q_rise(Q0), .q_fall(Q1));
endmodule

module DELAYG #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  logic A,
  output logic Z
);
  tgen_delay #(.STEPS(DEL_VALUE)) model (.a(A), .z(Z));
endmodule

// The configuration clock pin is not modelled by the testbench
module USRMCLK (
  /* verilator lint_off UNUSEDSIGNAL */
  input logic USRMCLKI,
  input logic USRMCLKTS
  /* verilator lint_on UNUSEDSIGNAL */
);
endmodule

// Tristate drivers of the bidirectional pins, left as Yosys internal cells
module \$_TBUF_ (
  input  logic A,
  input  logic E,
  output tri   Y
);
  assign Y = E ? A : 1'bz;
endmodule
