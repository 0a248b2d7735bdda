// ECP5 I/O register wrappers with behavioural models for simulation
/* verilator lint_off DECLFILENAME */

module tgen_oddr (
  input  logic clk,
  input  logic d_rise,
  input  logic d_fall,
  output logic q
);
`ifdef TGEN_SIM
  logic rise_hold, fall_hold;

  always_ff @(posedge clk) begin
    rise_hold <= d_rise;
    fall_hold <= d_fall;
  end

  // ODDRX1F launches D0 after the rising edge and D1 after the falling edge
  assign q = clk ? rise_hold : fall_hold;
`else
  ODDRX1F prim (.SCLK(clk), .RST(1'b0), .D0(d_rise), .D1(d_fall), .Q(q));
`endif
endmodule

module tgen_iddr (
  input  logic clk,
  input  logic d,
  output logic q_rise,
  output logic q_fall
);
`ifdef TGEN_SIM
  logic rise_sample, fall_sample;

  always_ff @(posedge clk) rise_sample <= d;
  always_ff @(negedge clk) fall_sample <= d;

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
`ifdef TGEN_SIM
  assign #(STEPS * 0.025ns) z = a;
`else
  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(STEPS)) prim (.A(a), .Z(z));
`endif
endmodule
