// Transmit MAC and RGMII output of one port
module tgen_tx_mac (
  input  logic        clk_tx,
  input  logic        clk_tx90,
  input  logic        rst,

  input  logic        mac_tx_valid,
  input  logic [7:0]  mac_tx_data,
  input  logic        mac_tx_first,
  input  logic        mac_tx_last,
  output logic        mac_tx_ready,
  output logic        mac_tx_start,
  output logic        mac_tx_busy,

  input  logic        stats_clear,
  output logic [31:0] stats_frames,
  output logic [47:0] stats_bytes,
  output logic [15:0] stats_underruns,

  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd
);

  logic       tx_en, tx_er;
  logic [7:0] tx_data;

  tgen_mac_tx mac (
    .clk             (clk_tx),
    .rst             (rst),
    .mac_tx_valid    (mac_tx_valid),
    .mac_tx_data     (mac_tx_data),
    .mac_tx_first    (mac_tx_first),
    .mac_tx_last     (mac_tx_last),
    .mac_tx_ready    (mac_tx_ready),
    .mac_tx_start    (mac_tx_start),
    .mac_tx_busy     (mac_tx_busy),
    .tx_en           (tx_en),
    .tx_er           (tx_er),
    .tx_data         (tx_data),
    .stats_clear     (stats_clear),
    .stats_frames    (stats_frames),
    .stats_bytes     (stats_bytes),
    .stats_underruns (stats_underruns)
  );

  tgen_rgmii_tx rgmii (
    .clk_tx       (clk_tx),
    .clk_tx90     (clk_tx90),
    .tx_en        (tx_en),
    .tx_er        (tx_er),
    .tx_data      (tx_data),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd)
  );

endmodule
