// RGMII transmit pins, clock forwarded 90 degrees late
module tgen_rgmii_tx (
  input  logic       clk_tx,
  input  logic       clk_tx90,
  input  logic       tx_en,
  input  logic       tx_er,
  input  logic [7:0] tx_data,
  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd
);

  // Output registers ahead of the ODDR cells
  logic [7:0] data_q;
  logic       ctl_rise, ctl_fall;

  always_ff @(posedge clk_tx) begin
    data_q   <= tx_data;
    ctl_rise <= tx_en;
    ctl_fall <= tx_en ^ tx_er;
  end

  // Data and control on clk_tx
  for (genvar i = 0; i < 4; i++) begin : g_txd
    tgen_oddr txd_ddr (
      .clk    (clk_tx),
      .d_rise (data_q[i]),
      .d_fall (data_q[i+4]),
      .q      (rgmii_txd[i])
    );
  end

  tgen_oddr ctl_ddr (
    .clk    (clk_tx),
    .d_rise (ctl_rise),
    .d_fall (ctl_fall),
    .q      (rgmii_tx_ctl)
  );

  // TXC from clk_tx90 puts its edges 2 ns into each data half-period, because
  // the PHY is strapped without its own TXC delay.
  tgen_oddr txc_ddr (
    .clk    (clk_tx90),
    .d_rise (1'b1),
    .d_fall (1'b0),
    .q      (rgmii_txc)
  );

endmodule
