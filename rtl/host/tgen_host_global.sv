// Global register unit 0x00: identity, soft resets, domain status and bridge counters
//
//   0x00 ID             RO    0x5447454E
//   0x04 VERSION        RO    0x00000001
//   0x08 SCRATCH        RW    0
//   0x0C SOFT_RESET     W1P   [6:0] tx, mem, gate, rx0..rx3; reads the pulses in progress
//   0x10 DOMAIN_STATUS  RO    [6:0] in reset, [11:8] rx clock present, [15:12] PLL locked, [16] usb_wakeup_n
//   0x14 BRIDGE_ERRORS  W1C   [1:0] fill dropped, [2] request dropped, [3] write order, [5:4] drain framing, [6] partial word
//   0x20 PACKETS_IN     RO    0x24 PACKETS_OUT, 0x28/0x2C FILL_DROPPED ch0/ch1,
//   0x30 UNKNOWN_PACKETS, 0x34 TIMEOUTS, 0x38 REQUESTS_DROPPED, 0x3C STALE_RESPONSES,
//   0x40/0x44 FILL_WORDS ch0/ch1, 0x48/0x4C DRAIN_BLOCKS ch0/ch1, 0x50 PARTIAL_WORDS
module tgen_host_global #(
  parameter int RESET_PULSE_CYCLES = 128
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        valid,
  input  logic        write,
  input  logic [15:0] addr,
  input  logic [31:0] wdata,
  output logic        done,
  output logic [31:0] rdata,
  output logic        error,

  output logic [6:0]  soft_reset,

  input  logic [6:0]  domain_in_reset,
  input  logic [3:0]  rx_clock_present,
  input  logic [3:0]  pll_locked,
  input  logic        wakeup_level,

  input  logic [6:0]  error_events,
  output logic        request_dropped_flag,

  input  logic        count_packet_in,
  input  logic        count_packet_out,
  input  logic [1:0]  count_fill_dropped,
  input  logic        count_unknown,
  input  logic        count_timeout,
  input  logic        count_request_dropped,
  input  logic        count_stale,
  input  logic [1:0]  count_fill_word,
  input  logic [1:0]  count_drain_block,
  input  logic        count_partial
);

  localparam logic [31:0] ID_VALUE      = 32'h5447_454E;
  localparam logic [31:0] VERSION_VALUE = 32'h0000_0001;
  localparam int          COUNTERS      = 13;

  // Counters, in register order from 0x20. Events are registered first to keep
  // the event logic of the other blocks off the carry chains.
  logic [COUNTERS-1:0]        events, events_q;
  logic [6:0]                 error_events_q;
  logic [COUNTERS-1:0][31:0]  counter;

  assign events = {count_partial, count_drain_block[1], count_drain_block[0],
                   count_fill_word[1], count_fill_word[0], count_stale,
                   count_request_dropped, count_timeout, count_unknown,
                   count_fill_dropped[1], count_fill_dropped[0],
                   count_packet_out, count_packet_in};

  always_ff @(posedge clk) begin
    if (rst) begin
      events_q       <= '0;
      error_events_q <= '0;
    end else begin
      events_q       <= events;
      error_events_q <= error_events;
    end

    for (int i = 0; i < COUNTERS; i++) begin
      if (rst)              counter[i] <= '0;
      else if (events_q[i]) counter[i] <= counter[i] + 1'b1;
    end
  end

  // Sticky errors
  logic [6:0] bridge_errors;
  logic       clear_errors;

  assign clear_errors = valid && write && addr == 16'h0014;

  always_ff @(posedge clk) begin
    if (rst) bridge_errors <= '0;
    else     bridge_errors <= (bridge_errors & ~(clear_errors ? wdata[6:0] : 7'd0)) | error_events_q;
  end

  assign request_dropped_flag = bridge_errors[2];

  // Soft reset pulses
  logic [7:0] pulse_timer;

  always_ff @(posedge clk) begin
    if (rst) begin
      soft_reset  <= '0;
      pulse_timer <= '0;
    end else if (valid && write && addr == 16'h000C && wdata[6:0] != 7'd0) begin
      soft_reset  <= soft_reset | wdata[6:0];
      pulse_timer <= 8'(RESET_PULSE_CYCLES - 1);
    end else if (pulse_timer != '0) begin
      pulse_timer <= pulse_timer - 1'b1;
    end else begin
      soft_reset <= '0;
    end
  end

  // Register access
  logic [31:0] scratch;
  logic [31:0] domain_status;

  assign domain_status = {15'd0, wakeup_level, pll_locked, rx_clock_present, 1'b0, domain_in_reset};

  always_ff @(posedge clk) begin
    if (rst) begin
      scratch <= '0;
      done    <= 1'b0;
    end else begin
      done <= valid;
      if (valid && write && addr == 16'h0008) scratch <= wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (valid) begin
      error <= 1'b0;
      rdata <= '0;
      case (addr)
        16'h0000: rdata <= ID_VALUE;
        16'h0004: rdata <= VERSION_VALUE;
        16'h0008: rdata <= scratch;
        16'h000C: rdata <= {25'd0, soft_reset};
        16'h0010: rdata <= domain_status;
        16'h0014: rdata <= {25'd0, bridge_errors};
        default: begin
          if (addr >= 16'h0020 && addr < 16'h0020 + 16'(4 * COUNTERS) && addr[1:0] == 2'b00)
            rdata <= counter[addr[6:2] - 5'd8];
          else
            error <= 1'b1;
        end
      endcase
    end
  end

endmodule
