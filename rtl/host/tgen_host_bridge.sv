// Host bridge in clk_host: USB FIFO protocol, packets, register master, DMA
// channels and the two local register units.
module tgen_host_bridge (
  input  logic              clk,
  input  logic              rst,

  // Bridge pins, tristate buffers in the top
  output logic [31:0]       usb_data_o,
  output logic [31:0]       usb_data_oe,
  input  logic [31:0]       usb_data_i,
  output logic [3:0]        usb_be_o,
  output logic [3:0]        usb_be_oe,
  input  logic [3:0]        usb_be_i,
  input  logic              usb_rxf_n,
  input  logic              usb_txe_n,
  output logic              usb_rd_n,
  output logic              usb_wr_n,
  output logic              usb_oe_n,
  output logic              usb_siwu_n,
  output logic              usb_rst_n,
  output logic              usb_wakeup_n_o,
  output logic              usb_wakeup_n_oe,
  input  logic              usb_wakeup_n_i,

  // Fill channels, to the fill FIFOs
  output logic [1:0]        fill_valid,
  output logic [1:0][31:0]  fill_data,
  input  logic [1:0]        fill_ready,

  // Drain channels, from the drain FIFOs
  input  logic [1:0]        drain_valid,
  input  logic [1:0][31:0]  drain_data,
  input  logic [1:0]        drain_last,
  output logic [1:0]        drain_ready,

  // Register crossings, indexed by unit
  output logic [12:1]       reg_req_valid,
  input  logic [12:1]       reg_req_ready,
  output logic [12:1][3:0]  reg_req_tag,
  output logic [12:1]       reg_req_write,
  output logic [12:1][15:0] reg_req_addr,
  output logic [12:1][31:0] reg_req_wdata,
  input  logic [12:1]       reg_rsp_valid,
  output logic [12:1]       reg_rsp_ready,
  input  logic [12:1][3:0]  reg_rsp_tag,
  input  logic [12:1][31:0] reg_rsp_rdata,
  input  logic [12:1]       reg_rsp_error,
  input  logic [12:1]       unit_in_reset,

  // Credits and status
  input  logic [1:0][15:0]  credit_count,
  input  logic [1:0]        credit_known,
  input  logic [1:0]        fill_error,
  input  logic [3:0]        rx_link_up,
  input  logic [3:0]        rx_clock_present,
  input  logic [3:0]        pll_locked,
  output logic [6:0]        soft_reset,

  // Configuration flash
  output logic              flash_sck,
  output logic              flash_cs_n,
  output logic              flash_mosi,
  output logic              flash_wp_n,
  output logic              flash_hold_n,
  input  logic              flash_miso
);

  import tgen_pkg::*;

  // Level inputs from other domains
  logic [1:0] fill_error_s;
  logic [3:0] rx_link_up_s, rx_clock_present_s, pll_locked_s;
  logic       wakeup_s;

  tgen_sync #(.WIDTH(15)) level_sync (
    .clk (clk),
    .d   ({fill_error, rx_link_up, rx_clock_present, pll_locked, usb_wakeup_n_i}),
    .q   ({fill_error_s, rx_link_up_s, rx_clock_present_s, pll_locked_s, wakeup_s})
  );

  // Domains in reset: tx, mem, gate, rx0..rx3
  logic [6:0] domain_in_reset;

  assign domain_in_reset = {unit_in_reset[UNIT_RX0 + 3], unit_in_reset[UNIT_RX0 + 2],
                            unit_in_reset[UNIT_RX0 + 1], unit_in_reset[UNIT_RX0],
                            unit_in_reset[UNIT_GATE_A], unit_in_reset[UNIT_MEM],
                            unit_in_reset[UNIT_TX0]};

  // Pins
  logic        rx_valid, rx_partial;
  logic [31:0] rx_data;
  logic        tx_valid, tx_ready;
  logic [31:0] tx_data;
  logic        order_error;

  tgen_host_pins pins (
    .clk         (clk),
    .rst         (rst),
    .usb_data_o  (usb_data_o),
    .usb_data_oe (usb_data_oe),
    .usb_data_i  (usb_data_i),
    .usb_be_o    (usb_be_o),
    .usb_be_oe   (usb_be_oe),
    .usb_be_i    (usb_be_i),
    .usb_rxf_n   (usb_rxf_n),
    .usb_txe_n   (usb_txe_n),
    .usb_rd_n    (usb_rd_n),
    .usb_wr_n    (usb_wr_n),
    .usb_oe_n    (usb_oe_n),
    .rx_valid    (rx_valid),
    .rx_data     (rx_data),
    .rx_partial  (rx_partial),
    .tx_valid    (tx_valid),
    .tx_data     (tx_data),
    .tx_ready    (tx_ready),
    .order_error (order_error)
  );

  // The bridge chip is never reset or woken from here, because clk_host is its clock
  assign usb_siwu_n      = 1'b1;
  assign usb_rst_n       = 1'b1;
  assign usb_wakeup_n_o  = 1'b0;
  assign usb_wakeup_n_oe = 1'b0;

  // Receiver
  logic        request_valid, request_write, request_pop;
  logic [31:0] request_addr, request_wdata;
  logic        count_packet_in, count_unknown, count_request_dropped;
  logic [1:0]  count_fill_word, count_fill_dropped;

  tgen_host_receiver receiver (
    .clk                   (clk),
    .rst                   (rst),
    .rx_valid              (rx_valid),
    .rx_data               (rx_data),
    .fill_valid            (fill_valid),
    .fill_data             (fill_data),
    .fill_ready            (fill_ready),
    .request_valid         (request_valid),
    .request_write         (request_write),
    .request_addr          (request_addr),
    .request_wdata         (request_wdata),
    .request_pop           (request_pop),
    .count_packet          (count_packet_in),
    .count_unknown         (count_unknown),
    .count_request_dropped (count_request_dropped),
    .count_fill_word       (count_fill_word),
    .count_fill_dropped    (count_fill_dropped)
  );

  // Register master
  logic        global_valid, flash_valid, local_write;
  logic [15:0] local_addr;
  logic [31:0] local_wdata;
  logic        global_done, global_error, flash_done, flash_error;
  logic [31:0] global_rdata, flash_rdata;
  logic        response_space, response_push;
  logic [31:0] response_addr, response_data;
  logic [1:0]  response_status;
  logic        count_timeout, count_stale;

  tgen_host_reg_master reg_master (
    .clk                (clk),
    .rst                (rst),
    .request_valid      (request_valid),
    .request_write      (request_write),
    .request_addr       (request_addr),
    .request_wdata      (request_wdata),
    .request_pop        (request_pop),
    .reg_req_valid      (reg_req_valid),
    .reg_req_ready      (reg_req_ready),
    .reg_req_tag        (reg_req_tag),
    .reg_req_write      (reg_req_write),
    .reg_req_addr       (reg_req_addr),
    .reg_req_wdata      (reg_req_wdata),
    .reg_rsp_valid      (reg_rsp_valid),
    .reg_rsp_ready      (reg_rsp_ready),
    .reg_rsp_tag        (reg_rsp_tag),
    .reg_rsp_rdata      (reg_rsp_rdata),
    .reg_rsp_error      (reg_rsp_error),
    .unit_in_reset      (unit_in_reset),
    .local_global_valid (global_valid),
    .local_flash_valid  (flash_valid),
    .local_write        (local_write),
    .local_addr         (local_addr),
    .local_wdata        (local_wdata),
    .local_global_done  (global_done),
    .local_global_rdata (global_rdata),
    .local_global_error (global_error),
    .local_flash_done   (flash_done),
    .local_flash_rdata  (flash_rdata),
    .local_flash_error  (flash_error),
    .response_space     (response_space),
    .response_push      (response_push),
    .response_addr      (response_addr),
    .response_data      (response_data),
    .response_status    (response_status),
    .count_timeout      (count_timeout),
    .count_stale        (count_stale)
  );

  // Transmitter
  logic [31:0] status_bits;
  logic        count_packet_out;
  logic [1:0]  count_drain_block, count_drain_framing;

  logic request_dropped_flag;

  // A dropped register request is flagged in the status word, because a host
  // waiting for the response of a dropped read would otherwise never learn of it
  assign status_bits = {21'd0, request_dropped_flag, 1'b0, domain_in_reset[2:0], rx_link_up_s, fill_error_s};

  tgen_host_transmitter transmitter (
    .clk                 (clk),
    .rst                 (rst),
    .response_push       (response_push),
    .response_addr       (response_addr),
    .response_data       (response_data),
    .response_status     (response_status),
    .response_space      (response_space),
    .credit_count        (credit_count),
    .credit_known        (credit_known),
    .status_bits         (status_bits),
    .drain_valid         (drain_valid),
    .drain_data          (drain_data),
    .drain_last          (drain_last),
    .drain_ready         (drain_ready),
    .mem_in_reset        (unit_in_reset[UNIT_MEM]),
    .tx_valid            (tx_valid),
    .tx_data             (tx_data),
    .tx_ready            (tx_ready),
    .count_packet        (count_packet_out),
    .count_drain_block   (count_drain_block),
    .count_drain_framing (count_drain_framing)
  );

  // Global unit
  logic [6:0] error_events;

  assign error_events = {rx_partial && rx_valid, count_drain_framing, order_error,
                         count_request_dropped, count_fill_dropped};

  tgen_host_global global_unit (
    .clk                   (clk),
    .rst                   (rst),
    .valid                 (global_valid),
    .write                 (local_write),
    .addr                  (local_addr),
    .wdata                 (local_wdata),
    .done                  (global_done),
    .rdata                 (global_rdata),
    .error                 (global_error),
    .soft_reset            (soft_reset),
    .domain_in_reset       (domain_in_reset),
    .rx_clock_present      (rx_clock_present_s),
    .pll_locked            (pll_locked_s),
    .wakeup_level          (wakeup_s),
    .error_events          (error_events),
    .request_dropped_flag  (request_dropped_flag),
    .count_packet_in       (count_packet_in),
    .count_packet_out      (count_packet_out),
    .count_fill_dropped    (count_fill_dropped),
    .count_unknown         (count_unknown),
    .count_timeout         (count_timeout),
    .count_request_dropped (count_request_dropped),
    .count_stale           (count_stale),
    .count_fill_word       (count_fill_word),
    .count_drain_block     (count_drain_block),
    .count_partial         (rx_partial && rx_valid)
  );

  // Flash unit
  logic sck;

  tgen_host_flash flash_unit (
    .clk          (clk),
    .rst          (rst),
    .valid        (flash_valid),
    .write        (local_write),
    .addr         (local_addr),
    .wdata        (local_wdata),
    .done         (flash_done),
    .rdata        (flash_rdata),
    .error        (flash_error),
    .flash_sck    (sck),
    .flash_cs_n   (flash_cs_n),
    .flash_mosi   (flash_mosi),
    .flash_wp_n   (flash_wp_n),
    .flash_hold_n (flash_hold_n),
    .flash_miso   (flash_miso)
  );

  // The configuration clock pin is reached only through USRMCLK
`ifndef TGEN_SIM
  USRMCLK flash_clock (.USRMCLKI(sck), .USRMCLKTS(1'b0));
`endif

  assign flash_sck = sck;

endmodule
