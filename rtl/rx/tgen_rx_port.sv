// Receive path of one port: RGMII input, MAC, parser and classifier, capture
// FIFO, statistics and the register block of the rx unit. Receive events leave
// through a one-entry output register, and every new event takes it over. When
// the event FIFO refuses the event waiting there, that one is lost and counted,
// so the engine can never stall the MAC.
module tgen_rx_port
  import tgen_pkg::*;
#(
  parameter logic [1:0] PORT        = 2'd0,
  parameter int         TS_RX_LAG   = 4,
  parameter int         DELAY_STEPS = 80,
  parameter bit         LOW_ON_FALL = 1'b1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_status,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  input  logic [47:0] ts,
  output logic        link_up,

  output logic        event_valid,
  input  logic        event_ready,
  output rx_event_t   rx_event,

  input  logic        reg_req_valid,
  output logic        reg_req_ready,
  input  logic        reg_req_write,
  input  logic [15:0] reg_req_addr,
  // Every register ignores the upper half of a write
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_req_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_rsp_valid,
  input  logic        reg_rsp_ready,
  output logic [31:0] reg_rsp_rdata,
  output logic        reg_rsp_error,

  input  logic        clk_mem,
  input  logic        rst_mem,
  output logic        capw_valid,
  output logic [31:0] capw_data,
  output logic        capw_last,
  input  logic        capw_ready
);

  // Counter indices
  localparam int C_FRAMES         = 0;
  localparam int C_BYTES_LOW      = 1;
  localparam int C_BYTES_HIGH     = 2;
  localparam int C_FCS_ERRORS     = 3;
  localparam int C_RUNTS          = 4;
  localparam int C_OVERSIZE       = 5;
  localparam int C_VLAN           = 6;
  localparam int C_NON_IPV4       = 7;
  localparam int C_NOT_CLASSIFIED = 8;
  localparam int C_MISMATCH       = 9;
  localparam int C_EVENTS         = 10;
  localparam int C_EVENT_DROPS    = 11;
  localparam int C_CAPTURE_DROPS  = 12;
  localparam int C_FRAGMENTS      = 13;
  localparam int C_CODE_ERRORS    = 14;
  localparam int C_LINK_DOWN      = 15;

  // Register offsets
  localparam logic [15:0] R_BASE     = 16'h0000;
  localparam logic [15:0] R_STATUS   = 16'h0004;
  localparam logic [15:0] R_CLEAR    = 16'h0008;
  localparam logic [15:0] R_COUNTERS = 16'h0040;

  // RGMII input. The in-band link status resets only with rst_status, which
  // a lost receive clock asserts and a soft reset of the port does not.
  logic       rx_dv, rx_er;
  logic [7:0] rx_data;
  logic       link;
  logic [1:0] link_speed;
  logic       link_duplex;

  tgen_rgmii_rx #(.DELAY_STEPS(DELAY_STEPS), .LOW_ON_FALL(LOW_ON_FALL)) rgmii (
    .clk          (clk),
    .rst          (rst_status),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_rxd    (rgmii_rxd),
    .rx_dv        (rx_dv),
    .rx_er        (rx_er),
    .rx_data      (rx_data),
    .link_up      (link_up),
    .link         (link),
    .link_speed   (link_speed),
    .link_duplex  (link_duplex)
  );

  // MAC
  logic        mac_rx_valid, mac_rx_first, mac_rx_last, mac_rx_fcs_err;
  logic [7:0]  mac_rx_data;
  logic [47:0] mac_rx_ts_first, mac_rx_ts_last;
  logic        fragment, code_error;

  tgen_mac_rx #(.TS_RX_LAG(TS_RX_LAG), .PIN_LATENCY(LOW_ON_FALL ? 3 : 2)) mac (
    .clk             (clk),
    .rst             (rst),
    .ts              (ts),
    .rx_dv           (rx_dv),
    .rx_er           (rx_er),
    .rx_data         (rx_data),
    .mac_rx_valid    (mac_rx_valid),
    .mac_rx_data     (mac_rx_data),
    .mac_rx_first    (mac_rx_first),
    .mac_rx_last     (mac_rx_last),
    .mac_rx_fcs_err  (mac_rx_fcs_err),
    .mac_rx_ts_first (mac_rx_ts_first),
    .mac_rx_ts_last  (mac_rx_ts_last),
    .fragment        (fragment),
    .code_error      (code_error)
  );

  // MAC output register. The MAC sits by the pins and the parser's valid
  // enables about 400 capture flops, so one stage between them lets the
  // placer keep that fan-out next to the parser.
  logic        parse_valid, parse_first, parse_last, parse_fcs_err;
  logic [7:0]  parse_data;
  logic [47:0] parse_ts_first, parse_ts_last;

  always_ff @(posedge clk) begin
    parse_valid    <= !rst && mac_rx_valid;
    parse_data     <= mac_rx_data;
    parse_first    <= mac_rx_first;
    parse_last     <= mac_rx_last;
    parse_fcs_err  <= mac_rx_fcs_err;
    parse_ts_first <= mac_rx_ts_first;
    parse_ts_last  <= mac_rx_ts_last;
  end

  // Parser and classifier
  // The base is not cleared by the port reset, because the rx clock monitor
  // holds that reset whenever the PHY clock is lost and the host setting
  // must survive it.
  logic [15:0]  base;
  initial base = 16'h8000;
  logic         table_clear, table_ready;
  logic         record_valid, parsed_event_valid;
  logic [511:0] record;
  rx_event_t    parsed_event;
  logic [13:0]  frame_length;
  logic         count_fcs_error, count_runt, count_oversize, count_vlan;
  logic         count_non_ipv4, count_not_classified, count_mismatch;

  tgen_rx_parser #(.PORT(PORT)) parser (
    .clk                  (clk),
    .rst                  (rst),
    .base                 (base),
    .table_clear          (table_clear),
    .table_ready          (table_ready),
    .mac_rx_valid         (parse_valid),
    .mac_rx_data          (parse_data),
    .mac_rx_first         (parse_first),
    .mac_rx_last          (parse_last),
    .mac_rx_fcs_err       (parse_fcs_err),
    .mac_rx_ts_first      (parse_ts_first),
    .mac_rx_ts_last       (parse_ts_last),
    .record_valid         (record_valid),
    .record               (record),
    .event_valid          (parsed_event_valid),
    .rx_event             (parsed_event),
    .frame_length         (frame_length),
    .count_fcs_error      (count_fcs_error),
    .count_runt           (count_runt),
    .count_oversize       (count_oversize),
    .count_vlan           (count_vlan),
    .count_non_ipv4       (count_non_ipv4),
    .count_not_classified (count_not_classified),
    .count_mismatch       (count_mismatch)
  );

  // Event output. A new event always loads the register, so its wide enable
  // is the parser's valid alone and never waits for the event FIFO, which can
  // sit by the engine. The FIFO samples the register on the same edge, so an
  // event that it takes in that cycle is kept, and only one that it refuses is
  // overwritten and counted as dropped.
  logic event_sent, event_dropped;

  assign event_sent    = event_valid && event_ready;
  assign event_dropped = parsed_event_valid && event_valid && !event_ready;

  always_ff @(posedge clk) begin
    if (parsed_event_valid) begin
      event_valid <= 1'b1;
      rx_event    <= parsed_event;
    end else if (event_ready) begin
      event_valid <= 1'b0;
    end
    if (rst) event_valid <= 1'b0;
  end

  // Capture FIFO
  logic capture_drop;

  tgen_capture_writer capture (
    .clk          (clk),
    .rst          (rst),
    .record_valid (record_valid),
    .record       (record),
    .drop         (capture_drop),
    .clk_mem      (clk_mem),
    .rst_mem      (rst_mem),
    .capw_valid   (capw_valid),
    .capw_data    (capw_data),
    .capw_last    (capw_last),
    .capw_ready   (capw_ready)
  );

  // Statistics
  logic        link_was_up;
  logic [15:0] increment;
  logic        stats_clear, stats_request, stats_done, stats_ready;
  logic [3:0]  stats_index;
  logic [31:0] stats_data;

  always_ff @(posedge clk) begin
    link_was_up <= link_up;
    if (rst) link_was_up <= 1'b0;
  end

  always_comb begin
    increment                   = '0;
    increment[C_FRAMES]         = record_valid;
    increment[C_BYTES_LOW]      = record_valid;
    increment[C_FCS_ERRORS]     = count_fcs_error;
    increment[C_RUNTS]          = count_runt;
    increment[C_OVERSIZE]       = count_oversize;
    increment[C_VLAN]           = count_vlan;
    increment[C_NON_IPV4]       = count_non_ipv4;
    increment[C_NOT_CLASSIFIED] = count_not_classified;
    increment[C_MISMATCH]       = count_mismatch;
    increment[C_EVENTS]         = event_sent;
    increment[C_EVENT_DROPS]    = event_dropped;
    increment[C_CAPTURE_DROPS]  = capture_drop;
    increment[C_FRAGMENTS]      = fragment;
    increment[C_CODE_ERRORS]    = code_error;
    increment[C_LINK_DOWN]      = link_was_up && !link_up;
  end

  tgen_rx_stats #(.COUNTERS(16), .BYTES_LOW(C_BYTES_LOW), .BYTES_HIGH(C_BYTES_HIGH)) stats (
    .clk          (clk),
    .rst          (rst),
    .clear        (stats_clear),
    .increment    (increment),
    .byte_count   (frame_length),
    .read_request (stats_request),
    .read_index   (stats_index),
    .read_done    (stats_done),
    .read_data    (stats_data),
    .ready        (stats_ready)
  );

  // Register block, one request at a time
  logic [31:0] status;

  assign status = {25'd0, stats_ready, table_ready, link_duplex, link_speed, link, link_up};

  logic is_counter;

  // Request register. Every decode below starts from these flops, which are
  // placed with this unit, because the crossing's own flops can sit far away.
  logic        request_valid, request_write;
  logic [15:0] request_addr;
  logic [15:0] request_wdata;

  assign reg_req_ready = !rst && !request_valid && !reg_rsp_valid && !stats_request;

  always_ff @(posedge clk) begin
    request_valid <= !rst && reg_req_valid && reg_req_ready;
    if (reg_req_valid && reg_req_ready) begin
      request_write <= reg_req_write;
      request_addr  <= reg_req_addr;
      request_wdata <= reg_req_wdata[15:0];
    end
  end

  assign is_counter = request_addr[15:6] == R_COUNTERS[15:6];

  always_ff @(posedge clk) begin
    table_clear <= 1'b0;
    stats_clear <= 1'b0;

    if (request_valid) begin
      reg_rsp_rdata <= 32'd0;
      reg_rsp_error <= 1'b0;
      if (request_write) begin
        reg_rsp_valid <= 1'b1;
        case (request_addr)
          R_BASE: begin
            base        <= request_wdata[15:0];
            table_clear <= 1'b1;
          end
          R_CLEAR: begin
            stats_clear <= request_wdata[0];
            table_clear <= request_wdata[1];
          end
          default: reg_rsp_error <= 1'b1;
        endcase
      end else if (is_counter && request_addr[1:0] == 2'b00) begin
        stats_request <= 1'b1;
        stats_index   <= request_addr[5:2];
      end else begin
        reg_rsp_valid <= 1'b1;
        case (request_addr)
          R_BASE:   reg_rsp_rdata <= {16'd0, base};
          R_STATUS: reg_rsp_rdata <= status;
          R_CLEAR:  reg_rsp_rdata <= 32'd0;
          default:  reg_rsp_error <= 1'b1;
        endcase
      end
    end

    if (stats_done) begin
      stats_request <= 1'b0;
      reg_rsp_valid <= 1'b1;
      reg_rsp_rdata <= stats_data;
    end

    if (reg_rsp_valid && reg_rsp_ready) reg_rsp_valid <= 1'b0;

    if (rst) begin
      reg_rsp_valid <= 1'b0;
      stats_request <= 1'b0;
      table_clear   <= 1'b0;
      stats_clear   <= 1'b0;
    end
  end

endmodule
