// Four-port stateful TCP replay appliance. Pair A is ports 0 and 1, pair B
// ports 2 and 3. Every unit runs in one clock domain, and every crossing
// between them is made here with an asynchronous FIFO, a Gray-coded bus or a
// level synchronizer, as the clock and reset plan lists them.
module tgen_top
  import tgen_pkg::*;
(
  input  wire        clk25,

  output wire [3:0]  rgmii_txc,
  output wire [3:0]  rgmii_tx_ctl,
  output wire [15:0] rgmii_txd,
  input  wire [3:0]  rgmii_rxc,
  input  wire [3:0]  rgmii_rx_ctl,
  input  wire [15:0] rgmii_rxd,
  output wire [1:0]  mdc,
  inout  wire [1:0]  mdio,
  output wire [3:0]  phy_rst_n,
  // The PHY interrupts are left to MDIO polling, and the pins stay for the board
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [1:0]  phy_int_n,
  /* verilator lint_on UNUSEDSIGNAL */

  output wire        sdram_clk,
  output wire        sdram_cke,
  output wire        sdram_cs_n,
  output wire        sdram_ras_n,
  output wire        sdram_cas_n,
  output wire        sdram_we_n,
  output wire [1:0]  sdram_ba,
  output wire [12:0] sdram_a,
  output wire [3:0]  sdram_dqm,
  inout  wire [31:0] sdram_dq,

  input  wire        usb_clk,
  inout  wire [31:0] usb_data,
  inout  wire [3:0]  usb_be,
  input  wire        usb_rxf_n,
  input  wire        usb_txe_n,
  output wire        usb_rd_n,
  output wire        usb_wr_n,
  output wire        usb_oe_n,
  output wire        usb_siwu_n,
  output wire        usb_rst_n,
  inout  wire        usb_wakeup_n,

  output wire        flash_cs_n,
  output wire        flash_mosi,
  input  wire        flash_miso,
  output wire        flash_wp_n,
  output wire        flash_hold_n,

  output wire [7:0]  led
);

  // Clocks
  logic clk_tx, clk_tx90, clk_mem, clk_mem_out, clk_host, clk_gate;
  logic lock_tx, lock_mem, lock_host, lock_gate;

  tgen_clocks clocks (
    .clk25       (clk25),
    .usb_clk     (usb_clk),
    .clk_tx      (clk_tx),
    .clk_tx90    (clk_tx90),
    .clk_mem     (clk_mem),
    .clk_mem_out (clk_mem_out),
    .clk_host    (clk_host),
    .clk_gate    (clk_gate),
    .lock_tx     (lock_tx),
    .lock_mem    (lock_mem),
    .lock_host   (lock_host),
    .lock_gate   (lock_gate)
  );

  logic [3:0] rx_clk;

  assign rx_clk = rgmii_rxc;

  // Resets
  logic       rst_tx_por, rst_tx, rst_mem, rst_gate, rst_host;
  logic       abort_tx, abort_mem, abort_gate;
  logic [3:0] rst_rx, rx_present;
  logic [6:0] soft_reset;

  logic [3:0] rst_rx_status;

  // The in-band link status of a port is cleared only while its clock is
  // absent, so that a soft reset of the port keeps the link
  for (genvar port = 0; port < 4; port++) begin : monitor
    tgen_rx_clock_monitor rx_monitor (
      .clk_tx     (clk_tx),
      .rst_tx_por (rst_tx_por),
      .rx_clk     (rx_clk[port]),
      .present    (rx_present[port])
    );

    tgen_reset_sync status_reset (
      .clk  (rx_clk[port]),
      .arst (!lock_tx || !rx_present[port]),
      .rst  (rst_rx_status[port])
    );
  end

  tgen_reset_ctrl resets (
    .clk_tx     (clk_tx),
    .clk_mem    (clk_mem),
    .clk_gate   (clk_gate),
    .clk_host   (clk_host),
    .rx_clk     (rx_clk),
    .lock_tx    (lock_tx),
    .lock_mem   (lock_mem),
    .lock_gate  (lock_gate),
    .lock_host  (lock_host),
    .soft_reset (soft_reset),
    .rx_present (rx_present),
    .rst_tx_por (rst_tx_por),
    .rst_tx     (rst_tx),
    .rst_mem    (rst_mem),
    .rst_gate   (rst_gate),
    .rst_host   (rst_host),
    .rst_rx     (rst_rx),
    .abort_tx   (abort_tx),
    .abort_mem  (abort_mem),
    .abort_gate (abort_gate)
  );

  // Reset copies, one per unit. Each copy releases a cycle after its domain
  // reset and drives only its own unit, and the crossings take the copies of
  // the units on their two sides, so a crossing's hold always ends after the
  // release of both units.
  logic [3:0] rst_tx_port, rst_tx_mac, rst_rx_port, rst_capture_mem;
  logic [1:0] rst_engine, abort_engine, rst_link_reporter, rst_drain_resync;
  logic       rst_tx_common, rst_memory, rst_bridge;

  for (genvar port = 0; port < 4; port++) begin : port_reset
    tgen_reset_copy tx_port_copy     (.clk(clk_tx),       .arst(rst_tx),       .rst(rst_tx_port[port]));
    tgen_reset_copy tx_mac_copy      (.clk(clk_tx),       .arst(rst_tx),       .rst(rst_tx_mac[port]));
    tgen_reset_copy rx_port_copy     (.clk(rx_clk[port]), .arst(rst_rx[port]), .rst(rst_rx_port[port]));
    tgen_reset_copy capture_mem_copy (.clk(clk_mem),      .arst(rst_mem),      .rst(rst_capture_mem[port]));
  end

  for (genvar pair = 0; pair < 2; pair++) begin : pair_reset
    tgen_reset_copy engine_copy   (.clk(clk_gate), .arst(rst_gate), .rst(rst_engine[pair]));
    tgen_reset_copy abort_copy    (.clk(clk_gate), .arst(abort_gate), .rst(abort_engine[pair]));
    tgen_reset_copy reporter_copy (.clk(clk_mem),  .arst(rst_mem),  .rst(rst_link_reporter[pair]));
  end

  tgen_reset_copy tx_common_copy (.clk(clk_tx),   .arst(rst_tx),   .rst(rst_tx_common));
  tgen_reset_copy memory_copy    (.clk(clk_mem),  .arst(rst_mem),  .rst(rst_memory));
  tgen_reset_copy bridge_copy    (.clk(clk_host), .arst(rst_host), .rst(rst_bridge));

  // Register crossings, host side indexed by unit
  logic [12:1]       host_req_valid, host_req_ready, host_req_write;
  logic [12:1][3:0]  host_req_tag, host_rsp_tag;
  logic [12:1][15:0] host_req_addr;
  logic [12:1][31:0] host_req_wdata, host_rsp_rdata;
  logic [12:1]       host_rsp_valid, host_rsp_ready, host_rsp_error, unit_in_reset;

  logic [12:1]       unit_req_valid, unit_req_ready, unit_req_write;
  logic [12:1][15:0] unit_req_addr;
  logic [12:1][31:0] unit_req_wdata, unit_rsp_rdata;
  logic [12:1]       unit_rsp_valid, unit_rsp_ready, unit_rsp_error;
  logic [12:1]       unit_clk, unit_rst;

  localparam int UNIT_MEM_INDEX      = 1;
  localparam int UNIT_GATE_INDEX     = 2;
  localparam int UNIT_TX_INDEX       = 4;
  localparam int UNIT_RX_INDEX       = 8;
  localparam int UNIT_TXCOMMON_INDEX = 12;

  assign unit_clk[UNIT_MEM_INDEX]          = clk_mem;
  assign unit_rst[UNIT_MEM_INDEX]          = rst_memory;
  assign unit_clk[UNIT_GATE_INDEX +: 2]    = {2{clk_gate}};
  assign unit_rst[UNIT_GATE_INDEX +: 2]    = rst_engine;
  assign unit_clk[UNIT_TX_INDEX +: 4]      = {4{clk_tx}};
  assign unit_rst[UNIT_TX_INDEX +: 4]      = rst_tx_port;
  assign unit_clk[UNIT_RX_INDEX +: 4]      = rx_clk;
  assign unit_rst[UNIT_RX_INDEX +: 4]      = rst_rx_port;
  assign unit_clk[UNIT_TXCOMMON_INDEX]     = clk_tx;
  assign unit_rst[UNIT_TXCOMMON_INDEX]     = rst_tx_common;

  for (genvar unit = 1; unit <= 12; unit++) begin : crossing
    tgen_reg_crossing reg_crossing (
      .clk_host      (clk_host),
      .rst_host      (rst_bridge),
      .req_valid     (host_req_valid[unit]),
      .req_ready     (host_req_ready[unit]),
      .req_tag       (host_req_tag[unit]),
      .req_write     (host_req_write[unit]),
      .req_addr      (host_req_addr[unit]),
      .req_wdata     (host_req_wdata[unit]),
      .rsp_valid     (host_rsp_valid[unit]),
      .rsp_ready     (host_rsp_ready[unit]),
      .rsp_tag       (host_rsp_tag[unit]),
      .rsp_rdata     (host_rsp_rdata[unit]),
      .rsp_error     (host_rsp_error[unit]),
      .unit_in_reset (unit_in_reset[unit]),
      .clk_unit      (unit_clk[unit]),
      .rst_unit      (unit_rst[unit]),
      .reg_req_valid (unit_req_valid[unit]),
      .reg_req_ready (unit_req_ready[unit]),
      .reg_req_write (unit_req_write[unit]),
      .reg_req_addr  (unit_req_addr[unit]),
      .reg_req_wdata (unit_req_wdata[unit]),
      .reg_rsp_valid (unit_rsp_valid[unit]),
      .reg_rsp_ready (unit_rsp_ready[unit]),
      .reg_rsp_rdata (unit_rsp_rdata[unit]),
      .reg_rsp_error (unit_rsp_error[unit])
    );
  end

  // Timestamp and replay control in clk_tx
  logic [47:0] ts_tx;
  logic        run, armed;
  logic [3:0]  phy_reset;
  logic [1:0]  mdio_out, mdio_oe, mdio_in;

  tgen_tx_common tx_common (
    .clk           (clk_tx),
    .rst           (rst_tx_common),
    .rst_por       (rst_tx_por),
    .ts            (ts_tx),
    .run           (run),
    .armed         (armed),
    .phy_reset     (phy_reset),
    .mdc           (mdc),
    .mdio_out      (mdio_out),
    .mdio_oe       (mdio_oe),
    .mdio_in       (mdio_in),
    .reg_req_valid (unit_req_valid[UNIT_TXCOMMON_INDEX]),
    .reg_req_ready (unit_req_ready[UNIT_TXCOMMON_INDEX]),
    .reg_req_write (unit_req_write[UNIT_TXCOMMON_INDEX]),
    .reg_req_addr  (unit_req_addr[UNIT_TXCOMMON_INDEX]),
    .reg_req_wdata (unit_req_wdata[UNIT_TXCOMMON_INDEX]),
    .reg_rsp_valid (unit_rsp_valid[UNIT_TXCOMMON_INDEX]),
    .reg_rsp_ready (unit_rsp_ready[UNIT_TXCOMMON_INDEX]),
    .reg_rsp_rdata (unit_rsp_rdata[UNIT_TXCOMMON_INDEX]),
    .reg_rsp_error (unit_rsp_error[UNIT_TXCOMMON_INDEX])
  );

  assign phy_rst_n = ~phy_reset;

  for (genvar side = 0; side < 2; side++) begin : mdio_pad
    assign mdio[side]    = mdio_oe[side] ? mdio_out[side] : 1'bz;
    assign mdio_in[side] = mdio[side];
  end

  // Timestamp copies in the other domains. The receive copies run two ticks
  // ahead, which takes the MAC's pin-time adder out of every port.
  localparam int TS_RX_LEAD = 2;

  logic [47:0]      ts_mem, ts_gate;
  logic [3:0][47:0] ts_rx;

  tgen_gray_sync #(.WIDTH(48), .DESTINATIONS(2)) ts_to_core (
    .src_clk (clk_tx),
    .src_bin (ts_tx),
    .dst_clk ({clk_gate, clk_mem}),
    .dst_bin ({ts_gate, ts_mem})
  );

  tgen_gray_sync #(.WIDTH(48), .DESTINATIONS(4)) ts_to_rx (
    .src_clk (clk_tx),
    .src_bin (ts_tx + 48'(TS_RX_LEAD)),
    .dst_clk (rx_clk),
    .dst_bin (ts_rx)
  );

  // Receive ports
  logic [3:0]        link_up_rx, link_status_tx, link_up_tx;
  logic [3:0]        event_valid, event_ready;
  rx_event_t [3:0]   rx_event;
  logic [3:0]        capw_valid, capw_last, capw_ready;
  logic [3:0][31:0]  capw_data;

  for (genvar port = 0; port < 4; port++) begin : rx_path
    // The Gray bus lags clk_tx by five receive cycles, less its lead
    tgen_rx_port #(.PORT(2'(port)), .TS_RX_LAG(5 - TS_RX_LEAD)) rx_port (
      .clk           (rx_clk[port]),
      .rst           (rst_rx_port[port]),
      .rst_status    (rst_rx_status[port]),
      .rgmii_rx_ctl  (rgmii_rx_ctl[port]),
      .rgmii_rxd     (rgmii_rxd[4*port +: 4]),
      .ts            (ts_rx[port]),
      .link_up       (link_up_rx[port]),
      .event_valid   (event_valid[port]),
      .event_ready   (event_ready[port]),
      .rx_event      (rx_event[port]),
      .reg_req_valid (unit_req_valid[UNIT_RX_INDEX + port]),
      .reg_req_ready (unit_req_ready[UNIT_RX_INDEX + port]),
      .reg_req_write (unit_req_write[UNIT_RX_INDEX + port]),
      .reg_req_addr  (unit_req_addr[UNIT_RX_INDEX + port]),
      .reg_req_wdata (unit_req_wdata[UNIT_RX_INDEX + port]),
      .reg_rsp_valid (unit_rsp_valid[UNIT_RX_INDEX + port]),
      .reg_rsp_ready (unit_rsp_ready[UNIT_RX_INDEX + port]),
      .reg_rsp_rdata (unit_rsp_rdata[UNIT_RX_INDEX + port]),
      .reg_rsp_error (unit_rsp_error[UNIT_RX_INDEX + port]),
      .clk_mem       (clk_mem),
      .rst_mem       (rst_capture_mem[port]),
      .capw_valid    (capw_valid[port]),
      .capw_data     (capw_data[port]),
      .capw_last     (capw_last[port]),
      .capw_ready    (capw_ready[port])
    );

    tgen_sync #(.WIDTH(1)) link_to_tx (.clk(clk_tx), .d(link_up_rx[port]), .q(link_status_tx[port]));
  end

  // A port's link is up while its in-band status says so and its receive
  // clock is present. Every consumer outside the receive port takes this.
  always_ff @(posedge clk_tx) link_up_tx <= link_status_tx & rx_present;

  logic arm_mem;

  // Receive events into clk_gate
  logic [3:0]      gate_event_valid, gate_event_ready;
  rx_event_t [3:0] gate_event;

  for (genvar port = 0; port < 4; port++) begin : event_crossing
    tgen_async_fifo #(.WIDTH($bits(rx_event_t)), .DEPTH_LOG2(4)) event_fifo (
      .wr_clk   (rx_clk[port]),
      .wr_rst   (rst_rx_port[port]),
      .wr_valid (event_valid[port]),
      .wr_data  (rx_event[port]),
      .wr_ready (event_ready[port]),
      .wr_free  (),
      .rd_clk   (clk_gate),
      .rd_rst   (rst_engine[port / 2]),
      .rd_valid (gate_event_valid[port]),
      .rd_data  (gate_event[port]),
      .rd_ready (gate_event_ready[port]),
      .rd_count ()
    );
  end

  // Record messages and free slots between clk_mem and clk_gate
  logic [3:0]       mem_rec_valid, mem_rec_ready, gate_rec_valid, gate_rec_ready;
  rec_msg_t [3:0]   mem_rec, gate_rec;
  logic [3:0]       gate_slot_valid, gate_slot_ready, mem_slot_valid, mem_slot_ready;
  logic [3:0][7:0]  gate_slot, mem_slot;

  // Both carry slot numbers, so a session abort empties them along with the
  // engine's free list. The abort asserts with every engine reset and
  // releases after it.
  for (genvar port = 0; port < 4; port++) begin : record_crossing
    // The reader writes 16 words into the pending store for every message,
    // which is slower than the round trip of a one-entry crossing
    tgen_async_single #(.WIDTH($bits(rec_msg_t))) record_fifo (
      .wr_clk   (clk_mem),
      .wr_rst   (rst_memory),
      .wr_valid (mem_rec_valid[port]),
      .wr_data  (mem_rec[port]),
      .wr_ready (mem_rec_ready[port]),
      .rd_clk   (clk_gate),
      .rd_rst   (abort_engine[port / 2]),
      .rd_valid (gate_rec_valid[port]),
      .rd_data  (gate_rec[port]),
      .rd_ready (gate_rec_ready[port])
    );

    tgen_async_fifo #(.WIDTH(8), .DEPTH_LOG2(4)) slot_fifo (
      .wr_clk   (clk_gate),
      .wr_rst   (abort_engine[port / 2]),
      .wr_valid (gate_slot_valid[port]),
      .wr_data  (gate_slot[port]),
      .wr_ready (gate_slot_ready[port]),
      .wr_free  (),
      .rd_clk   (clk_mem),
      .rd_rst   (rst_memory),
      .rd_valid (mem_slot_valid[port]),
      .rd_data  (mem_slot[port]),
      .rd_ready (mem_slot_ready[port]),
      .rd_count ()
    );
  end

  // Hand-overs and transmit reports between clk_gate and clk_tx
  logic [3:0]       gate_handover_valid, gate_handover_ready, tx_handover_valid, tx_handover_ready;
  handover_t [3:0]  gate_handover, tx_handover;
  logic [3:0]       tx_report_valid, tx_report_ready, gate_report_valid, gate_report_ready;
  tx_report_t [3:0] tx_report, gate_tx_report;

  // These carry slot numbers too and are emptied by a session abort
  for (genvar port = 0; port < 4; port++) begin : transmit_crossing
    tgen_async_fifo #(.WIDTH($bits(handover_t)), .DEPTH_LOG2(4)) handover_fifo (
      .wr_clk   (clk_gate),
      .wr_rst   (abort_engine[port / 2]),
      .wr_valid (gate_handover_valid[port]),
      .wr_data  (gate_handover[port]),
      .wr_ready (gate_handover_ready[port]),
      .wr_free  (),
      .rd_clk   (clk_tx),
      .rd_rst   (rst_tx_port[port]),
      .rd_valid (tx_handover_valid[port]),
      .rd_data  (tx_handover[port]),
      .rd_ready (tx_handover_ready[port]),
      .rd_count ()
    );

    tgen_async_fifo #(.WIDTH($bits(tx_report_t)), .DEPTH_LOG2(4)) report_fifo (
      .wr_clk   (clk_tx),
      .wr_rst   (rst_tx_port[port]),
      .wr_valid (tx_report_valid[port]),
      .wr_data  (tx_report[port]),
      .wr_ready (tx_report_ready[port]),
      .wr_free  (),
      .rd_clk   (clk_gate),
      .rd_rst   (abort_engine[port / 2]),
      .rd_valid (gate_report_valid[port]),
      .rd_data  (gate_tx_report[port]),
      .rd_ready (gate_report_ready[port]),
      .rd_count ()
    );
  end

  // Sweep passes count from the start of replay
  logic run_gate;

  tgen_sync #(.WIDTH(1)) run_to_gate (.clk(clk_gate), .d(run), .q(run_gate));

  // Stream queue levels of the four ports
  logic [3:0] stream_full, stream_full_gate;

  tgen_sync #(.WIDTH(4)) stream_to_gate (.clk(clk_gate), .d(stream_full), .q(stream_full_gate));

  // Gating engines
  logic [1:0]      engine_report_valid, engine_report_ready, mem_report_valid, mem_report_ready;
  report_t [1:0]   engine_report, mem_report;

  for (genvar pair = 0; pair < 2; pair++) begin : gate
    tgen_gate_engine #(.PAIR(pair)) engine (
      .clk            (clk_gate),
      .rst            (rst_engine[pair]),
      .abort          (abort_engine[pair]),
      .ts             (ts_gate),
      .replay         (run_gate),
      .event_valid    (gate_event_valid[2*pair +: 2]),
      .event_ready    (gate_event_ready[2*pair +: 2]),
      .rx_event       (gate_event[2*pair +: 2]),
      .rec_valid      (gate_rec_valid[2*pair +: 2]),
      .rec_ready      (gate_rec_ready[2*pair +: 2]),
      .rec_msg        (gate_rec[2*pair +: 2]),
      .stream_full    (stream_full_gate[2*pair +: 2]),
      .txr_valid      (gate_report_valid[2*pair +: 2]),
      .txr_ready      (gate_report_ready[2*pair +: 2]),
      .tx_report      (gate_tx_report[2*pair +: 2]),
      .slot_valid     (gate_slot_valid[2*pair +: 2]),
      .slot_ready     (gate_slot_ready[2*pair +: 2]),
      .slot           (gate_slot[2*pair +: 2]),
      .handover_valid (gate_handover_valid[2*pair +: 2]),
      .handover_ready (gate_handover_ready[2*pair +: 2]),
      .handover       (gate_handover[2*pair +: 2]),
      .report_valid   (engine_report_valid[pair]),
      .report_ready   (engine_report_ready[pair]),
      .report         (engine_report[pair]),
      .reg_req_valid  (unit_req_valid[UNIT_GATE_INDEX + pair]),
      .reg_req_ready  (unit_req_ready[UNIT_GATE_INDEX + pair]),
      .reg_req_write  (unit_req_write[UNIT_GATE_INDEX + pair]),
      .reg_req_addr   (unit_req_addr[UNIT_GATE_INDEX + pair]),
      .reg_req_wdata  (unit_req_wdata[UNIT_GATE_INDEX + pair]),
      .reg_rsp_valid  (unit_rsp_valid[UNIT_GATE_INDEX + pair]),
      .reg_rsp_ready  (unit_rsp_ready[UNIT_GATE_INDEX + pair]),
      .reg_rsp_rdata  (unit_rsp_rdata[UNIT_GATE_INDEX + pair]),
      .reg_rsp_error  (unit_rsp_error[UNIT_GATE_INDEX + pair])
    );

    tgen_async_fifo #(.WIDTH($bits(report_t)), .DEPTH_LOG2(4)) engine_report_fifo (
      .wr_clk   (clk_gate),
      .wr_rst   (rst_engine[pair]),
      .wr_valid (engine_report_valid[pair]),
      .wr_data  (engine_report[pair]),
      .wr_ready (engine_report_ready[pair]),
      .wr_free  (),
      .rd_clk   (clk_mem),
      .rd_rst   (rst_link_reporter[pair]),
      .rd_valid (mem_report_valid[pair]),
      .rd_data  (mem_report[pair]),
      .rd_ready (mem_report_ready[pair]),
      .rd_count ()
    );
  end

  // Link reports join the engine reports of each pair
  logic [3:0]    link_up_mem;
  logic [1:0]    merged_report_valid, merged_report_ready;
  report_t [1:0] merged_report;

  tgen_sync #(.WIDTH(4)) link_to_mem (.clk(clk_mem), .d(link_up_tx), .q(link_up_mem));

  for (genvar pair = 0; pair < 2; pair++) begin : link_report
    tgen_link_reporter #(.PAIR(pair)) reporter (
      .clk           (clk_mem),
      .rst           (rst_link_reporter[pair]),
      .session       (arm_mem),
      .link_up       (link_up_mem[2*pair +: 2]),
      .engine_valid  (mem_report_valid[pair]),
      .engine_ready  (mem_report_ready[pair]),
      .engine_report (mem_report[pair]),
      .report_valid  (merged_report_valid[pair]),
      .report_ready  (merged_report_ready[pair]),
      .report        (merged_report[pair])
    );
  end

  // Pending-queue record storage
  logic [3:0]        store_we, store_re;
  logic [3:0][7:0]   store_wslot, store_rslot;
  logic [3:0][3:0]   store_wword, store_rword;
  logic [3:0][31:0]  store_wdata, store_rdata;

  for (genvar port = 0; port < 4; port++) begin : pending
    tgen_pending_store store (
      .clk_mem (clk_mem),
      .we      (store_we[port]),
      .wslot   (store_wslot[port]),
      .wword   (store_wword[port]),
      .wdata   (store_wdata[port]),
      .clk_tx  (clk_tx),
      .re      (store_re[port]),
      .rslot   (store_rslot[port]),
      .rword   (store_rword[port]),
      .rdata   (store_rdata[port])
    );
  end

  // Transmit ports
  logic [3:0]       mac_tx_valid, mac_tx_first, mac_tx_last, mac_tx_ready, mac_tx_start, mac_tx_busy;
  logic [3:0][7:0]  mac_tx_data;

  for (genvar port = 0; port < 4; port++) begin : tx_path
    tgen_tx_port tx_port (
      .clk            (clk_tx),
      .rst            (rst_tx_port[port]),
      .ts             (ts_tx),
      .run            (run),
      .armed          (armed && !abort_tx),
      .session_abort  (abort_tx),
      .link_up        (link_up_tx[port]),
      .handover_valid (tx_handover_valid[port]),
      .handover_ready (tx_handover_ready[port]),
      .handover       (tx_handover[port]),
      .report_valid   (tx_report_valid[port]),
      .report_ready   (tx_report_ready[port]),
      .report         (tx_report[port]),
      .stream_full    (stream_full[port]),
      .store_re       (store_re[port]),
      .store_rslot    (store_rslot[port]),
      .store_rword    (store_rword[port]),
      .store_rdata    (store_rdata[port]),
      .mac_tx_valid   (mac_tx_valid[port]),
      .mac_tx_data    (mac_tx_data[port]),
      .mac_tx_first   (mac_tx_first[port]),
      .mac_tx_last    (mac_tx_last[port]),
      .mac_tx_ready   (mac_tx_ready[port]),
      .mac_tx_start   (mac_tx_start[port]),
      .mac_tx_busy    (mac_tx_busy[port]),
      .reg_req_valid  (unit_req_valid[UNIT_TX_INDEX + port]),
      .reg_req_ready  (unit_req_ready[UNIT_TX_INDEX + port]),
      .reg_req_write  (unit_req_write[UNIT_TX_INDEX + port]),
      .reg_req_addr   (unit_req_addr[UNIT_TX_INDEX + port]),
      .reg_req_wdata  (unit_req_wdata[UNIT_TX_INDEX + port]),
      .reg_rsp_valid  (unit_rsp_valid[UNIT_TX_INDEX + port]),
      .reg_rsp_ready  (unit_rsp_ready[UNIT_TX_INDEX + port]),
      .reg_rsp_rdata  (unit_rsp_rdata[UNIT_TX_INDEX + port]),
      .reg_rsp_error  (unit_rsp_error[UNIT_TX_INDEX + port])
    );

    tgen_tx_mac tx_mac (
      .clk_tx          (clk_tx),
      .clk_tx90        (clk_tx90),
      .rst             (rst_tx_mac[port]),
      .mac_tx_valid    (mac_tx_valid[port]),
      .mac_tx_data     (mac_tx_data[port]),
      .mac_tx_first    (mac_tx_first[port]),
      .mac_tx_last     (mac_tx_last[port]),
      .mac_tx_ready    (mac_tx_ready[port]),
      .mac_tx_start    (mac_tx_start[port]),
      .mac_tx_busy     (mac_tx_busy[port]),
      .stats_clear     (1'b0),
      .stats_frames    (),
      .stats_bytes     (),
      .stats_underruns (),
      .rgmii_txc       (rgmii_txc[port]),
      .rgmii_tx_ctl    (rgmii_tx_ctl[port]),
      .rgmii_txd       (rgmii_txd[4*port +: 4])
    );
  end

  // Memory system
  logic [1:0]       host_fill_valid, host_fill_ready, mem_fill_valid, mem_fill_ready;
  logic [1:0][31:0] host_fill_data, mem_fill_data;
  logic [1:0][15:0] fill_credits_mem, fill_credits_host;
  logic [1:0]       fill_credits_known;
  logic [1:0]       fill_error_mem;
  logic [1:0]       mem_drain_valid, mem_drain_ready, mem_drain_last;
  logic [1:0][31:0] mem_drain_data;
  logic [1:0]       host_drain_valid, host_drain_ready, host_drain_last;
  logic [1:0][31:0] host_drain_data;
  logic [31:0]      sdram_dq_o, sdram_dq_oe, sdram_dq_i;

  // The memory session lasts from arm until the replay stops. The OR is
  // registered so that the hand-over from armed to run cannot glitch into
  // the synchronizer.
  logic session_tx;

  always_ff @(posedge clk_tx) session_tx <= armed || run;

  tgen_sync #(.WIDTH(1)) arm_to_mem (.clk(clk_mem), .d(session_tx), .q(arm_mem));

  tgen_mem_system memory (
    .clk           (clk_mem),
    .clk_out       (clk_mem_out),
    .rst           (rst_memory),
    .ts            (ts_mem),
    .arm           (arm_mem),
    .session_abort (abort_mem),
    .slot_valid    (mem_slot_valid),
    .slot          (mem_slot),
    .slot_ready    (mem_slot_ready),
    .rec_valid     (mem_rec_valid),
    .rec_msg       (mem_rec),
    .rec_ready     (mem_rec_ready),
    .store_we      (store_we),
    .store_slot    (store_wslot),
    .store_word    (store_wword),
    .store_data    (store_wdata),
    .capw_valid    (capw_valid),
    .capw_data     (capw_data),
    .capw_last     (capw_last),
    .capw_ready    (capw_ready),
    .report_valid  (merged_report_valid),
    .report        (merged_report),
    .report_ready  (merged_report_ready),
    .fill_valid    (mem_fill_valid),
    .fill_data     (mem_fill_data),
    .fill_ready    (mem_fill_ready),
    .fill_credits  (fill_credits_mem),
    .fill_error    (fill_error_mem),
    .drain_valid   (mem_drain_valid),
    .drain_data    (mem_drain_data),
    .drain_last    (mem_drain_last),
    .drain_ready   (mem_drain_ready),
    .reg_req_valid (unit_req_valid[UNIT_MEM_INDEX]),
    .reg_req_ready (unit_req_ready[UNIT_MEM_INDEX]),
    .reg_req_write (unit_req_write[UNIT_MEM_INDEX]),
    .reg_req_addr  (unit_req_addr[UNIT_MEM_INDEX]),
    .reg_req_wdata (unit_req_wdata[UNIT_MEM_INDEX]),
    .reg_rsp_valid (unit_rsp_valid[UNIT_MEM_INDEX]),
    .reg_rsp_ready (unit_rsp_ready[UNIT_MEM_INDEX]),
    .reg_rsp_rdata (unit_rsp_rdata[UNIT_MEM_INDEX]),
    .reg_rsp_error (unit_rsp_error[UNIT_MEM_INDEX]),
    .sdram_clk     (sdram_clk),
    .sdram_cke     (sdram_cke),
    .sdram_cs_n    (sdram_cs_n),
    .sdram_ras_n   (sdram_ras_n),
    .sdram_cas_n   (sdram_cas_n),
    .sdram_we_n    (sdram_we_n),
    .sdram_ba      (sdram_ba),
    .sdram_a       (sdram_a),
    .sdram_dqm     (sdram_dqm),
    .sdram_dq_o    (sdram_dq_o),
    .sdram_dq_oe   (sdram_dq_oe),
    .sdram_dq_i    (sdram_dq_i)
  );

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : sdram_dq_pad
    assign sdram_dq[bit_index] = sdram_dq_oe[bit_index] ? sdram_dq_o[bit_index] : 1'bz;
  end

  assign sdram_dq_i = sdram_dq;

  // Fill, drain and credits between clk_host and clk_mem. The memory unit's
  // reset level asserts asynchronously, so the credit registers take it
  // through two more flops.
  logic mem_reset_host;

  tgen_sync #(.WIDTH(1)) mem_reset_to_host (.clk(clk_host), .d(unit_in_reset[UNIT_MEM_INDEX]), .q(mem_reset_host));

  for (genvar pair = 0; pair < 2; pair++) begin : dma_crossing
    tgen_async_fifo #(.WIDTH(32), .DEPTH_LOG2(11)) fill_fifo (
      .wr_clk   (clk_host),
      .wr_rst   (rst_bridge),
      .wr_valid (host_fill_valid[pair]),
      .wr_data  (host_fill_data[pair]),
      .wr_ready (host_fill_ready[pair]),
      .wr_free  (),
      .rd_clk   (clk_mem),
      .rd_rst   (rst_memory),
      .rd_valid (mem_fill_valid[pair]),
      .rd_data  (mem_fill_data[pair]),
      .rd_ready (mem_fill_ready[pair]),
      .rd_count ()
    );

    tgen_async_fifo #(.WIDTH(33), .DEPTH_LOG2(9)) drain_fifo (
      .wr_clk   (clk_mem),
      .wr_rst   (rst_memory),
      .wr_valid (mem_drain_valid[pair]),
      .wr_data  ({mem_drain_last[pair], mem_drain_data[pair]}),
      .wr_ready (mem_drain_ready[pair]),
      .wr_free  (),
      .rd_clk   (clk_host),
      .rd_rst   (rst_drain_resync[pair]),
      .rd_valid (host_drain_valid[pair]),
      .rd_data  ({host_drain_last[pair], host_drain_data[pair]}),
      .rd_ready (host_drain_ready[pair]),
      .rd_count ()
    );

    // The credit count crosses whole through a one-entry FIFO that is written
    // again whenever it is free. An arm or a clk_mem reset loads the count in
    // one step, which a Gray bus could show with any mix of old and new bits.
    logic        credit_taken;
    logic [15:0] credit_value;

    tgen_async_single #(.WIDTH(16)) credit_sync (
      .wr_clk   (clk_mem),
      .wr_rst   (rst_memory),
      .wr_valid (1'b1),
      .wr_data  (fill_credits_mem[pair]),
      /* verilator lint_off PINCONNECTEMPTY */
      .wr_ready (),
      /* verilator lint_on PINCONNECTEMPTY */
      .rd_clk   (clk_host),
      .rd_rst   (rst_bridge),
      .rd_valid (credit_taken),
      .rd_data  (credit_value),
      .rd_ready (1'b1)
    );

    // The bridge sends a count only once one has come across since its
    // reset. While the memory domain is in reset the count is 0 by rule.
    always_ff @(posedge clk_host) begin
      if (rst_bridge) begin
        fill_credits_host[pair] <= '0;
        fill_credits_known[pair] <= 1'b0;
      end else if (credit_taken) begin
        fill_credits_host[pair] <= credit_value;
        fill_credits_known[pair] <= 1'b1;
      end else if (mem_reset_host) begin
        fill_credits_host[pair] <= '0;
        fill_credits_known[pair] <= 1'b1;
      end
    end
  end

  // Host bridge
  logic [31:0] usb_data_o, usb_data_oe, usb_data_i;
  logic [3:0]  usb_be_o, usb_be_oe, usb_be_i;
  logic        usb_wakeup_n_o, usb_wakeup_n_oe;
  // The flash clock leaves through USRMCLK inside the bridge
  /* verilator lint_off UNUSEDSIGNAL */
  logic        flash_sck;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [1:0]       bridge_drain_valid, bridge_drain_ready, bridge_drain_last;
  logic [1:0][31:0] bridge_drain_data;

  // A clk_mem reset also resets each realigner and the read side of its
  // drain FIFO, through the memory unit's unit-in-reset level, which the
  // bridge takes to cut the block that it is gathering
  for (genvar pair = 0; pair < 2; pair++) begin : drain_align
    tgen_reset_copy resync_copy (
      .clk  (clk_host),
      .arst (rst_host || unit_in_reset[UNIT_MEM_INDEX]),
      .rst  (rst_drain_resync[pair])
    );

    tgen_drain_resync resync (
      .clk       (clk_host),
      .rst       (rst_drain_resync[pair]),
      .in_valid  (host_drain_valid[pair]),
      .in_ready  (host_drain_ready[pair]),
      .in_data   (host_drain_data[pair]),
      .in_last   (host_drain_last[pair]),
      .out_valid (bridge_drain_valid[pair]),
      .out_ready (bridge_drain_ready[pair]),
      .out_data  (bridge_drain_data[pair]),
      .out_last  (bridge_drain_last[pair])
    );
  end

  logic bridge_rd_n, bridge_wr_n, bridge_oe_n;

  tgen_host_bridge host (
    .clk              (clk_host),
    .rst              (rst_bridge),
    .usb_data_o       (usb_data_o),
    .usb_data_oe      (usb_data_oe),
    .usb_data_i       (usb_data_i),
    .usb_be_o         (usb_be_o),
    .usb_be_oe        (usb_be_oe),
    .usb_be_i         (usb_be_i),
    .usb_rxf_n        (usb_rxf_n),
    .usb_txe_n        (usb_txe_n),
    .usb_rd_n         (bridge_rd_n),
    .usb_wr_n         (bridge_wr_n),
    .usb_oe_n         (bridge_oe_n),
    .usb_siwu_n       (usb_siwu_n),
    .usb_rst_n        (usb_rst_n),
    .usb_wakeup_n_o   (usb_wakeup_n_o),
    .usb_wakeup_n_oe  (usb_wakeup_n_oe),
    .usb_wakeup_n_i   (usb_wakeup_n),
    .fill_valid       (host_fill_valid),
    .fill_data        (host_fill_data),
    .fill_ready       (host_fill_ready),
    .drain_valid      (bridge_drain_valid),
    .drain_data       (bridge_drain_data),
    .drain_last       (bridge_drain_last),
    .drain_ready      (bridge_drain_ready),
    .reg_req_valid    (host_req_valid),
    .reg_req_ready    (host_req_ready),
    .reg_req_tag      (host_req_tag),
    .reg_req_write    (host_req_write),
    .reg_req_addr     (host_req_addr),
    .reg_req_wdata    (host_req_wdata),
    .reg_rsp_valid    (host_rsp_valid),
    .reg_rsp_ready    (host_rsp_ready),
    .reg_rsp_tag      (host_rsp_tag),
    .reg_rsp_rdata    (host_rsp_rdata),
    .reg_rsp_error    (host_rsp_error),
    .unit_in_reset    (unit_in_reset),
    .credit_count     (fill_credits_host),
    .credit_known     (fill_credits_known),
    .fill_error       (fill_error_mem),
    .rx_link_up       (link_up_tx),
    .rx_clock_present (rx_present),
    .pll_locked       ({lock_gate, lock_host, lock_mem, lock_tx}),
    .soft_reset       (soft_reset),
    .flash_sck        (flash_sck),
    .flash_cs_n       (flash_cs_n),
    .flash_mosi       (flash_mosi),
    .flash_wp_n       (flash_wp_n),
    .flash_hold_n     (flash_hold_n),
    .flash_miso       (flash_miso)
  );

  // The bridge's pin registers reset synchronously, and clk_host stops with
  // usb_clk, so the strobes and drivers are also forced off by the reset
  // level itself. No transfer can then happen while the bridge is in reset.
  assign usb_rd_n = bridge_rd_n || rst_host;
  assign usb_wr_n = bridge_wr_n || rst_host;
  assign usb_oe_n = bridge_oe_n || rst_host;

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : usb_data_pad
    assign usb_data[bit_index] = usb_data_oe[bit_index] && !rst_host ? usb_data_o[bit_index] : 1'bz;
  end

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : usb_be_pad
    assign usb_be[bit_index] = usb_be_oe[bit_index] && !rst_host ? usb_be_o[bit_index] : 1'bz;
  end

  assign usb_data_i   = usb_data;
  assign usb_be_i     = usb_be;
  assign usb_wakeup_n = usb_wakeup_n_oe ? usb_wakeup_n_o : 1'bz;

  // Status LEDs, active low
  assign led = ~{lock_host, lock_mem, run, armed, link_up_tx};

endmodule
