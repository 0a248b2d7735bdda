// Top-level testbench around tgen_top
`timescale 1ps/1ps
module tb_top;
  import tb_pkg::*;

  // Run settings
  string  case_dir;
  string  out_dir;
  longint timeout;
  longint reset_period;
  longint drain_time;
  int     log_fd;
  int     err_fd;
  logic   checks_on;

  initial begin
    int value;
    if (!$value$plusargs("case=%s", case_dir)) case_dir = ".";
    if (!$value$plusargs("out=%s", out_dir)) out_dir = ".";
    if (!$value$plusargs("timeout_ns=%d", value)) value = 5000000;
    timeout = longint'(value) * 1000;
    if (!$value$plusargs("reset_ns=%d", value)) value = 20000;
    reset_period = longint'(value) * 1000;
    if (!$value$plusargs("drain_ns=%d", value)) value = 150000;
    drain_time = longint'(value) * 1000;
    log_fd = $fopen({out_dir, "/pins.log"}, "w");
    err_fd = $fopen({out_dir, "/tb_errors.txt"}, "w");
    checks_on = 0;
  end

  // Board pins
  logic        clk25;
  wire  [3:0]  rgmii_txc;
  wire  [3:0]  rgmii_tx_ctl;
  wire  [15:0] rgmii_txd;
  wire  [3:0]  rgmii_rxc;
  wire  [3:0]  rgmii_rx_ctl;
  wire  [15:0] rgmii_rxd;
  wire  [1:0]  mdc;
  wire  [1:0]  mdio;
  wire  [3:0]  phy_rst_n;
  wire  [1:0]  phy_int_n;
  wire         sdram_clk;
  wire         sdram_cke;
  wire         sdram_cs_n;
  wire         sdram_ras_n;
  wire         sdram_cas_n;
  wire         sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_a;
  wire  [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;
  wire         usb_clk;
  wire  [31:0] usb_data;
  wire  [3:0]  usb_be;
  wire         usb_rxf_n;
  wire         usb_txe_n;
  wire         usb_rd_n;
  wire         usb_wr_n;
  wire         usb_oe_n;
  wire         usb_siwu_n;
  wire         usb_rst_n;
  wire         usb_wakeup_n;
  wire         flash_cs_n;
  wire         flash_mosi;
  wire         flash_wp_n;
  wire         flash_hold_n;
  wire         flash_miso;
  wire  [7:0]  led;

  // Board pull-ups. No PHY answers on MDIO, so its reads return all ones.
  pullup (mdio[0]);
  pullup (mdio[1]);
  pullup (usb_wakeup_n);
  assign phy_int_n = 2'b11;
  assign flash_miso = 1'b1;

  // 25 MHz oscillator
  initial begin
    clk25 = 0;
    forever #20000 clk25 = ~clk25;
  end

  tgen_top dut_top (
    .clk25        (clk25),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd),
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_rxd    (rgmii_rxd),
    .mdc          (mdc),
    .mdio         (mdio),
    .phy_rst_n    (phy_rst_n),
    .phy_int_n    (phy_int_n),
    .sdram_clk    (sdram_clk),
    .sdram_cke    (sdram_cke),
    .sdram_cs_n   (sdram_cs_n),
    .sdram_ras_n  (sdram_ras_n),
    .sdram_cas_n  (sdram_cas_n),
    .sdram_we_n   (sdram_we_n),
    .sdram_ba     (sdram_ba),
    .sdram_a      (sdram_a),
    .sdram_dqm    (sdram_dqm),
    .sdram_dq     (sdram_dq),
    .usb_clk      (usb_clk),
    .usb_data     (usb_data),
    .usb_be       (usb_be),
    .usb_rxf_n    (usb_rxf_n),
    .usb_txe_n    (usb_txe_n),
    .usb_rd_n     (usb_rd_n),
    .usb_wr_n     (usb_wr_n),
    .usb_oe_n     (usb_oe_n),
    .usb_siwu_n   (usb_siwu_n),
    .usb_rst_n    (usb_rst_n),
    .usb_wakeup_n (usb_wakeup_n),
    .flash_cs_n   (flash_cs_n),
    .flash_mosi   (flash_mosi),
    .flash_wp_n   (flash_wp_n),
    .flash_hold_n (flash_hold_n),
    .flash_miso   (flash_miso),
    .led          (led)
  );

  // Host events that the PHYs time their windows from
  longint run_time;
  longint tx_reset_time;

  // PHYs and the two DUT pairs
  // Nets rather than variables, because Icarus cannot drive variable array
  // elements from output ports
  wire [FRAME_BITS-1:0] to_dut_frame [4];
  wire [31:0]           to_dut_length [4];
  wire [63:0]           to_dut_first [4];
  wire [63:0]           to_dut_last [4];
  wire [31:0]           to_dut_count [4];
  wire [FRAME_BITS-1:0] from_dut_frame [4];
  wire [31:0]           from_dut_length [4];
  wire [31:0]           from_dut_count [4];
  wire [3:0]            link_up;
  wire [3:0]            plugged;
  wire [31:0]           phy_errors [4];
  wire [31:0]           frames_out [4];
  wire [31:0]           frames_in [4];
  wire [31:0]           frames_lost [4];
  wire [31:0]           dut_errors [2];
  wire [31:0]           forwarded [2];
  wire [31:0]           dropped [2];

  for (genvar p = 0; p < 4; p++) begin : phys
    phy_model #(.PORT(p)) phy (
      .txc             (rgmii_txc[p]),
      .tx_ctl          (rgmii_tx_ctl[p]),
      .txd             (rgmii_txd[4 * p +: 4]),
      .rxc             (rgmii_rxc[p]),
      .rx_ctl          (rgmii_rx_ctl[p]),
      .rxd             (rgmii_rxd[4 * p +: 4]),
      .phy_rst_n       (phy_rst_n[p]),
      .checks_on       (checks_on),
      .run_time        (run_time),
      .tx_reset_time   (tx_reset_time),
      .log_fd          (log_fd),
      .err_fd          (err_fd),
      .to_dut_frame    (to_dut_frame[p]),
      .to_dut_length   (to_dut_length[p]),
      .to_dut_first    (to_dut_first[p]),
      .to_dut_last     (to_dut_last[p]),
      .to_dut_count    (to_dut_count[p]),
      .from_dut_frame  (from_dut_frame[p]),
      .from_dut_length (from_dut_length[p]),
      .from_dut_count  (from_dut_count[p]),
      .link_up         (link_up[p]),
      .plugged         (plugged[p]),
      .errors          (phy_errors[p]),
      .frames_out      (frames_out[p]),
      .frames_in       (frames_in[p]),
      .frames_lost     (frames_lost[p])
    );
  end

  for (genvar q = 0; q < 2; q++) begin : pairs
    dut_model #(.PAIR(q)) channel (
      .err_fd          (err_fd),
      .even_frame      (to_dut_frame[2 * q]),
      .even_length     (to_dut_length[2 * q]),
      .even_first      (to_dut_first[2 * q]),
      .even_last       (to_dut_last[2 * q]),
      .even_count      (to_dut_count[2 * q]),
      .to_even_frame   (from_dut_frame[2 * q]),
      .to_even_length  (from_dut_length[2 * q]),
      .to_even_count   (from_dut_count[2 * q]),
      .odd_frame       (to_dut_frame[2 * q + 1]),
      .odd_length      (to_dut_length[2 * q + 1]),
      .odd_first       (to_dut_first[2 * q + 1]),
      .odd_last        (to_dut_last[2 * q + 1]),
      .odd_count       (to_dut_count[2 * q + 1]),
      .to_odd_frame    (from_dut_frame[2 * q + 1]),
      .to_odd_length   (from_dut_length[2 * q + 1]),
      .to_odd_count    (from_dut_count[2 * q + 1]),
      .errors          (dut_errors[q]),
      .forwarded       (forwarded[q]),
      .dropped         (dropped[q])
    );
  end

  // SDRAM, two x16 parts on one 32-bit bus
  wire [31:0] sdram_errors [2];
  wire [31:0] sdram_reads [2];
  wire [31:0] sdram_writes [2];
  wire [31:0] sdram_refreshes [2];
  wire [1:0]  sdram_ready;

  for (genvar k = 0; k < 2; k++) begin : sdram
    sdram_model #(.PART(k)) part (
      .clk       (sdram_clk),
      .cke       (sdram_cke),
      .cs_n      (sdram_cs_n),
      .ras_n     (sdram_ras_n),
      .cas_n     (sdram_cas_n),
      .we_n      (sdram_we_n),
      .ba        (sdram_ba),
      .addr      (sdram_a),
      .dqm       (sdram_dqm[2 * k +: 2]),
      .dq        (sdram_dq[16 * k +: 16]),
      .checks_on (checks_on),
      .err_fd    (err_fd),
      .errors    (sdram_errors[k]),
      .reads     (sdram_reads[k]),
      .writes    (sdram_writes[k]),
      .refreshes (sdram_refreshes[k]),
      .initialized (sdram_ready[k])
    );
  end

  // Bridge and host
  wire        script_done;
  wire [31:0] bridge_errors;

  usb_host_model bridge (
    .usb_clk     (usb_clk),
    .usb_data    (usb_data),
    .usb_be      (usb_be),
    .rxf_n       (usb_rxf_n),
    .txe_n       (usb_txe_n),
    .rd_n        (usb_rd_n),
    .wr_n        (usb_wr_n),
    .oe_n        (usb_oe_n),
    .siwu_n      (usb_siwu_n),
    .rst_n       (usb_rst_n),
    .phy_link    (link_up),
    .phy_plugged (plugged),
    .checks_on   (checks_on),
    .err_fd      (err_fd),
    .script_done (script_done),
    .run_time    (run_time),
    .tx_reset_time (tx_reset_time),
    .errors      (bridge_errors)
  );

  // Unknown outputs after reset
  localparam int GROUPS = 11;
  wire [31:0] pin_errors [GROUPS];

  x_check #(.WIDTH(4), .NAME("rgmii_txc")) check_txc (rgmii_txc, checks_on, err_fd, pin_errors[0]);
  x_check #(.WIDTH(4), .NAME("rgmii_tx_ctl")) check_tx_ctl (rgmii_tx_ctl, checks_on, err_fd, pin_errors[1]);
  x_check #(.WIDTH(16), .NAME("rgmii_txd")) check_txd (rgmii_txd, checks_on, err_fd, pin_errors[2]);
  x_check #(.WIDTH(4), .NAME("mdc, mdio")) check_mdio ({mdc, mdio}, checks_on, err_fd, pin_errors[3]);
  x_check #(.WIDTH(4), .NAME("phy_rst_n")) check_phy_rst (phy_rst_n, checks_on, err_fd, pin_errors[4]);
  x_check #(.WIDTH(6), .NAME("sdram control")) check_sdram_control (
    {sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n}, checks_on, err_fd, pin_errors[5]);
  x_check #(.WIDTH(15), .NAME("sdram_ba, sdram_a")) check_sdram_address ({sdram_ba, sdram_a}, checks_on, err_fd,
                                                                         pin_errors[6]);
  x_check #(.WIDTH(4), .NAME("sdram_dqm")) check_sdram_dqm (sdram_dqm, checks_on, err_fd, pin_errors[7]);
  x_check #(.WIDTH(6), .NAME("usb control")) check_usb (
    {usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n, usb_rst_n, usb_wakeup_n}, checks_on, err_fd, pin_errors[8]);
  x_check #(.WIDTH(4), .NAME("flash")) check_flash ({flash_cs_n, flash_mosi, flash_wp_n, flash_hold_n}, checks_on,
                                                    err_fd, pin_errors[9]);
  x_check #(.WIDTH(8), .NAME("led")) check_led (led, checks_on, err_fd, pin_errors[10]);

  // Run control and verdict
  initial begin
    int total, result_fd, read_fd, lines;
    string verdict, line;
    bit timed_out;

    #1;
    if (log_fd == 0 || err_fd == 0) begin
      $display("tb_top: cannot write into %s", out_dir);
      $finish;
    end
    #(reset_period);
    checks_on = 1;

    timed_out = 0;
    while (!script_done && !timed_out) begin
      #(100000);
      if ($time >= timeout) timed_out = 1;
    end
    if (!timed_out) #(drain_time);

    if (sdram_ready != 2'b11) begin
      $display("tb_top: SDRAM never initialized");
      $fdisplay(err_fd, "tb_top: SDRAM never initialized");
    end
    total = bridge_errors + ((sdram_ready != 2'b11) ? 1 : 0);
    for (int p = 0; p < 4; p++) total += phy_errors[p];
    for (int q = 0; q < 2; q++) total += dut_errors[q] + sdram_errors[q];
    for (int g = 0; g < GROUPS; g++) total += pin_errors[g];

    for (int p = 0; p < 4; p++)
      $display("tb_top: port %0d sent %0d, received %0d, lost %0d, errors %0d", p, frames_out[p], frames_in[p],
               frames_lost[p], phy_errors[p]);
    for (int q = 0; q < 2; q++)
      $display("tb_top: pair %0d forwarded %0d, dropped %0d, errors %0d", q, forwarded[q], dropped[q], dut_errors[q]);
    for (int k = 0; k < 2; k++)
      $display("tb_top: sdram part %0d reads %0d, writes %0d, refreshes %0d, errors %0d", k, sdram_reads[k],
               sdram_writes[k], sdram_refreshes[k], sdram_errors[k]);
    $display("tb_top: bridge errors %0d", bridge_errors);

    $fclose(err_fd);
    $fclose(log_fd);
    err_fd = 0;
    log_fd = 0;

    if (timed_out) verdict = $sformatf("FAIL timeout at %0d ns before the host script ended", $time / 1000);
    else if (total == 0) verdict = "PASS";
    else begin
      line = "";
      read_fd = $fopen({out_dir, "/tb_errors.txt"}, "r");
      if (read_fd != 0) begin
        void'($fgets(line, read_fd));
        $fclose(read_fd);
      end
      if (line.len() > 0 && line[line.len() - 1] == "\n") line = line.substr(0, line.len() - 2);
      verdict = $sformatf("FAIL %0d tb errors, first: %s", total, line);
    end
    if (timed_out && total > 0) verdict = $sformatf("%s, and %0d tb errors", verdict, total);

    result_fd = $fopen({out_dir, "/tb_result.txt"}, "w");
    $fdisplay(result_fd, "%s", verdict);
    // The rest of the error list follows the verdict line
    read_fd = $fopen({out_dir, "/tb_errors.txt"}, "r");
    lines = 0;
    if (read_fd != 0) begin
      while (!$feof(read_fd) && lines < 100) begin
        line = "";
        if ($fgets(line, read_fd) == 0) break;
        $fwrite(result_fd, "%s", line);
        lines++;
      end
      $fclose(read_fd);
    end
    $fclose(result_fd);
    $display("tb_top: %s", verdict);
    $finish;
  end

endmodule
