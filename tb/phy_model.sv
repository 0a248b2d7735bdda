// RGMII gigabit PHY strapped without internal delays
`timescale 1ps/1ps
module phy_model
  import tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  wire        txc,
  input  wire        tx_ctl,
  input  wire [3:0]  txd,
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd,
  input  wire        phy_rst_n,

  input  logic       checks_on,
  input  longint     run_time,
  input  longint     tx_reset_time,
  input  int         log_fd,
  input  int         err_fd,

  output logic [FRAME_BITS-1:0] to_dut_frame,
  output int                    to_dut_length,
  output longint                to_dut_first,
  output longint                to_dut_last,
  output int                    to_dut_count,

  input  logic [FRAME_BITS-1:0] from_dut_frame,
  input  int                    from_dut_length,
  input  int                    from_dut_count,

  output logic link_up,
  output logic plugged,
  output int   errors,
  output int   frames_out,
  output int   frames_in,
  output int   frames_lost
);

  // Assumed PHY receive figures for TXD and TX_CTL against TXC (typical
  // gigabit PHY without internal delay, RGMII 2.0 clock limits):
  //
  //   | figure               | value         |
  //   |----------------------|---------------|
  //   | setup to TXC edge    | 1.0 ns min    |
  //   | hold after TXC edge  | 0.8 ns min    |
  //   | TXC period           | 7.2 to 8.8 ns |
  //   | TXC high or low time | 3.6 ns min    |
  localparam longint T_SETUP = 1000;
  localparam longint T_HOLD = 800;
  localparam longint T_PERIOD_MIN = 7200;
  localparam longint T_PERIOD_MAX = 8800;
  localparam longint T_PULSE_MIN = 3600;
  localparam longint T_CLOCK_GAP = 20000;
  localparam longint TX_RESET_WINDOW = 10000000;

  localparam int FIFO_DEPTH = 64;
  localparam int MAX_WINDOWS = 16;
  localparam int MESSAGE_LIMIT = 20;

  // Error reporting, with timing violations counted apart so that a bad
  // phase does not hide protocol errors
  int protocol_errors;
  int timing_errors;

  initial begin
    errors = 0;
    protocol_errors = 0;
    timing_errors = 0;
  end

  task automatic report(input string message);
    errors++;
    protocol_errors++;
    if (protocol_errors <= MESSAGE_LIMIT) begin
      $display("phy%0d: %s at %0d ps", PORT, message, $time);
      if (err_fd != 0) $fdisplay(err_fd, "phy%0d: %s at %0d ps", PORT, message, $time);
    end
  endtask

  task automatic report_timing(input string message);
    errors++;
    timing_errors++;
    if (timing_errors <= MESSAGE_LIMIT) begin
      $display("phy%0d: %s at %0d ps", PORT, message, $time);
      if (err_fd != 0) $fdisplay(err_fd, "phy%0d: %s at %0d ps", PORT, message, $time);
    end
  endtask

  // Port settings from dut.txt. Cable and rxstop windows count from the host
  // write that sets run (run_time, negative until then). Without a ppm line
  // the port runs 50 to 90 ppm off nominal, with sign and size drawn from the
  // seed, plus a slow wander.
  real    ppm_base;
  bit     ppm_fixed;
  real    wander_phase;
  longint cable_down [MAX_WINDOWS];
  longint cable_up [MAX_WINDOWS];
  int     cable_count;
  longint stop_from [MAX_WINDOWS];
  longint stop_to [MAX_WINDOWS];
  int     stop_count;
  longint rx_skew;
  longint start_delay;

  initial begin
    string case_dir, line, keyword, arg1, arg2, arg3;
    int fd, seed, skew, start_ns;
    logic [31:0] random;

    cable_count = 0;
    stop_count = 0;
    ppm_fixed = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random = 32'h9E3779B9 ^ (seed * 32'h01000193) ^ (PORT * 32'h85EBCA6B);
    for (int i = 0; i < 4; i++) random = xorshift32(random);
    ppm_base = 50.0 + (random % 41);
    if (((PORT + seed) & 1) != 0) ppm_base = -ppm_base;
    random = xorshift32(random);
    wander_phase = (random % 1000) / 1000.0;

    if (!$value$plusargs("rgmii_rx_skew_ps=%d", skew)) skew = 0;
    if (skew < 0 || skew > 500) begin
      $display("phy%0d: rgmii_rx_skew_ps must lie in 0..500, using 0", PORT);
      skew = 0;
    end
    rx_skew = longint'(skew);
    if (!$value$plusargs("phy_start_ns=%d", start_ns)) start_ns = 1000;
    start_delay = longint'(start_ns) * 1000;

    // The case files may be written at time 0, so read them a step later
    #1;
    if ($value$plusargs("case=%s", case_dir)) begin
      fd = $fopen({case_dir, "/dut.txt"}, "r");
      if (fd != 0) begin
        while (!$feof(fd)) begin
          line = "";
          if ($fgets(line, fd) == 0) break;
          keyword = ""; arg1 = ""; arg2 = ""; arg3 = "";
          void'($sscanf(line, "%s %s %s %s", keyword, arg1, arg2, arg3));
          if (!is_dec(arg1) || dec_value(arg1) != longint'(PORT)) continue;
          if (keyword == "ppm" && is_dec(arg2)) begin
            ppm_base = dec_value(arg2);
            ppm_fixed = 1;
          end else if (keyword == "cable" && is_dec(arg2) && is_dec(arg3) && cable_count < MAX_WINDOWS) begin
            cable_down[cable_count] = dec_value(arg2) * 1000;
            cable_up[cable_count] = dec_value(arg3) * 1000;
            cable_count++;
          end else if (keyword == "rxstop" && is_dec(arg2) && is_dec(arg3) && stop_count < MAX_WINDOWS) begin
            stop_from[stop_count] = dec_value(arg2) * 1000;
            stop_to[stop_count] = dec_value(arg3) * 1000;
            stop_count++;
          end
        end
        $fclose(fd);
      end
    end
  end

  // PHY reset and line state
  longint reset_release;
  bit     in_reset;

  initial begin
    in_reset = 1;
    reset_release = 0;
  end

  task automatic follow_reset();
    if (phy_rst_n === 1'b1) begin
      if (in_reset) reset_release = $time;
      in_reset = 0;
    end else begin
      in_reset = 1;
    end
  endtask

  always @(phy_rst_n) follow_reset();

  function automatic bit cable_plugged(input longint t);
    if (run_time < 0) return 1;
    for (int i = 0; i < cable_count; i++)
      if (t - run_time >= cable_down[i] && t - run_time < cable_up[i]) return 0;
    return 1;
  endfunction

  function automatic bit clock_enabled(input longint t);
    if (in_reset || t < reset_release + start_delay) return 0;
    if (run_time < 0) return 1;
    for (int i = 0; i < stop_count; i++)
      if (t - run_time >= stop_from[i] && t - run_time < stop_to[i]) return 0;
    return 1;
  endfunction

  function automatic bit line_up(input longint t);
    return cable_plugged(t) && !in_reset && t >= reset_release + 2 * start_delay;
  endfunction

  // A slow triangle of +-10 ppm on top of the default offset models drift
  function automatic real ppm_now(input longint t);
    real phase;
    if (ppm_fixed) return ppm_base;
    phase = t / 400.0e6 + wander_phase;
    phase = phase - $floor(phase);
    return ppm_base + 10.0 * (phase < 0.5 ? 4.0 * phase - 1.0 : 3.0 - 4.0 * phase);
  endfunction

  // Frames toward the appliance
  logic [FRAME_BITS-1:0] fifo_frame [FIFO_DEPTH];
  int fifo_length [FIFO_DEPTH];
  int fifo_head, fifo_tail, fifo_used;
  int seen_count;

  initial begin
    fifo_head = 0;
    fifo_tail = 0;
    fifo_used = 0;
    seen_count = 0;
    frames_in = 0;
    frames_lost = 0;
  end

  always @(from_dut_count) begin
    if (from_dut_count != seen_count) begin
      if (from_dut_count != seen_count + 1) report("frame hand-over from the DUT model was missed");
      seen_count = from_dut_count;
      if (!line_up($time) || !clock_enabled($time)) begin
        frames_lost++;
      end else if (fifo_used == FIFO_DEPTH) begin
        frames_lost++;
        $display("phy%0d: receive FIFO full, frame lost at %0d ps", PORT, $time);
      end else if (from_dut_length < 64 || from_dut_length > MAX_FRAME) begin
        report($sformatf("DUT model handed over a frame of %0d bytes", from_dut_length));
      end else begin
        fifo_frame[fifo_tail] = from_dut_frame;
        fifo_length[fifo_tail] = from_dut_length;
        fifo_tail = (fifo_tail + 1) % FIFO_DEPTH;
        fifo_used++;
        frames_in++;
      end
    end
  end

  // Receive side byte engine, run on the PHY's own RXC
  localparam int IPG_BYTES = 12;

  bit     sending;
  int     send_index;
  int     send_total;
  int     idle_bytes;
  logic [7:0] send_byte;
  logic   send_valid;
  logic [FRAME_BITS-1:0] send_frame;
  longint send_first;
  longint send_last;

  function automatic logic [7:0] frame_byte(input int index);
    if (index < 7) return 8'h55;
    if (index == 7) return 8'hD5;
    return send_frame[8 * (index - 8) +: 8];
  endfunction

  task automatic log_rx_frame(input int data_bytes);
    write_frame_log("rx", send_first, send_last, send_frame, data_bytes);
  endtask

  task automatic write_frame_log(input string direction, input longint first, input longint last,
                                 input logic [FRAME_BITS-1:0] frame, input int length);
    logic [127:0] chunk;
    int i;
    if (log_fd == 0) return;
    $fwrite(log_fd, "%0d %s %0d %0d ", PORT, direction, first, last);
    i = 0;
    while (i + 16 <= length) begin
      for (int k = 0; k < 16; k++) chunk[127 - 8 * k -: 8] = frame[8 * (i + k) +: 8];
      $fwrite(log_fd, "%032h", chunk);
      i += 16;
    end
    while (i < length) begin
      $fwrite(log_fd, "%02h", frame[8 * i +: 8]);
      i++;
    end
    $fwrite(log_fd, "\n");
  endtask

  // Cut a frame whose line went away, logging the bytes that did reach the pins
  task automatic cut_frame();
    if (sending) begin
      // The frame's own last byte time is set only when it completes
      send_last = $time;
      if (send_index > 8) log_rx_frame(send_index - 8);
      $display("phy%0d: frame cut after %0d bytes at %0d ps", PORT, send_index, $time);
      frames_lost++;
      sending = 0;
      idle_bytes = 0;
    end
  endtask

  task automatic flush_fifo();
    frames_lost += fifo_used;
    fifo_used = 0;
    fifo_head = fifo_tail;
  endtask

  task automatic next_byte();
    if (!line_up($time)) begin
      cut_frame();
      flush_fifo();
    end
    if (sending) begin
      send_index++;
      if (send_index == send_total) begin
        log_rx_frame(send_total - 8);
        frames_out++;
        sending = 0;
        idle_bytes = 0;
      end
    end else if (idle_bytes < IPG_BYTES) begin
      idle_bytes++;
    end
    if (!sending && idle_bytes >= IPG_BYTES && fifo_used > 0) begin
      send_frame = fifo_frame[fifo_head];
      send_total = fifo_length[fifo_head] + 8;
      fifo_head = (fifo_head + 1) % FIFO_DEPTH;
      fifo_used--;
      send_index = 0;
      sending = 1;
      send_first = $time;
    end
    if (sending) begin
      send_byte = frame_byte(send_index);
      send_valid = 1;
      if (send_index == send_total - 1) send_last = $time;
    end else begin
      // In-band status: full duplex, 1000 Mb/s, link
      send_byte = {2{3'b110, line_up($time)}};
      send_valid = 0;
    end
  endtask

  // Data moves after the RXC edge that launches it, as a flop output would,
  // so that the appliance samples the previous value at that edge.
  logic       next_control;
  logic [3:0] next_nibble;

  task automatic drive_rx(input logic control, input logic [3:0] nibble);
    next_control = control;
    next_nibble = nibble;
  endtask

  always @(rxc) begin
    if (rx_skew == 0) begin
      rx_ctl <= next_control;
      rxd <= next_nibble;
    end else begin
      rx_ctl <= #(rx_skew) next_control;
      rxd <= #(rx_skew) next_nibble;
    end
  end

  initial begin
    real next_edge;
    longint wait_ps;
    bit was_running;

    rxc = 0;
    rx_ctl = 0;
    rxd = 4'hC;
    sending = 0;
    idle_bytes = IPG_BYTES;
    frames_out = 0;
    was_running = 0;
    #2;
    next_edge = $time;
    forever begin
      next_edge = next_edge + 4000.0 / (1.0 + ppm_now($time) * 1.0e-6);
      wait_ps = longint'($floor(next_edge)) - $time;
      if (wait_ps < 1) wait_ps = 1;
      #(wait_ps);
      if (rxc) begin
        drive_rx(send_valid, send_byte[7:4]);
        rxc = 0;
      end else if (clock_enabled($time)) begin
        if (!was_running) begin
          cut_frame();
          flush_fifo();
        end
        was_running = 1;
        next_byte();
        drive_rx(send_valid, send_byte[3:0]);
        rxc = 1;
      end else begin
        was_running = 0;
      end
    end
  end

  initial begin
    link_up = 0;
    plugged = 1;
    forever begin
      #(8000);
      follow_reset();
      link_up = line_up($time);
      plugged = cable_plugged($time);
    end
  end

  // Transmit pin timing checks
  longint t_data_change;
  longint t_txc_edge;
  longint t_txc_rise;
  longint t_txc_fall;

  initial begin
    t_data_change = -1000000;
    t_txc_edge = -1000000;
    t_txc_rise = -1000000;
    t_txc_fall = -1000000;
  end

  always @(txd or tx_ctl) begin
    if (checks_on && $time - t_txc_edge < T_HOLD)
      report_timing($sformatf("TXD/TX_CTL hold violated, %0d ps after the TXC edge", $time - t_txc_edge));
    t_data_change = $time;
  end

  // Transmit frame decoder
  logic [3:0] low_nibble;
  logic       low_control;
  longint     t_byte;
  bit         in_frame;
  bit         sfd_seen;
  int         preamble_count;
  int         frame_bytes;
  longint     frame_first;
  longint     frame_last;
  logic [FRAME_BITS-1:0] rx_frame;

  initial begin
    in_frame = 0;
    to_dut_count = 0;
    to_dut_length = 0;
    to_dut_first = 0;
    to_dut_last = 0;
  end

  always @(posedge txc) begin
    if (checks_on) begin
      if ($time - t_data_change < T_SETUP)
        report_timing($sformatf("TXD/TX_CTL setup violated, %0d ps before the rising TXC edge", $time - t_data_change));
      if ($time - t_txc_rise < T_CLOCK_GAP &&
          ($time - t_txc_rise < T_PERIOD_MIN || $time - t_txc_rise > T_PERIOD_MAX))
        report_timing($sformatf("TXC period %0d ps", $time - t_txc_rise));
      if ($time - t_txc_fall < T_PULSE_MIN)
        report_timing($sformatf("TXC low time %0d ps", $time - t_txc_fall));
    end
    t_txc_edge = $time;
    t_txc_rise = $time;
    low_nibble = txd;
    low_control = tx_ctl;
    t_byte = $time;
  end

  always @(negedge txc) begin
    if (checks_on) begin
      if ($time - t_data_change < T_SETUP)
        report_timing($sformatf("TXD/TX_CTL setup violated, %0d ps before the falling TXC edge",
                                $time - t_data_change));
      if ($time - t_txc_rise < T_PULSE_MIN)
        report_timing($sformatf("TXC high time %0d ps", $time - t_txc_rise));
    end
    t_txc_edge = $time;
    t_txc_fall = $time;
    take_byte(low_control === 1'b1, (low_control ^ tx_ctl) === 1'b1, {txd, low_nibble});
  end

  task automatic take_byte(input bit enable, input bit error, input logic [7:0] data);
    if (enable) begin
      if (!in_frame) begin
        in_frame = 1;
        sfd_seen = 0;
        preamble_count = 0;
        frame_bytes = 0;
        frame_first = t_byte;
      end
      if (error) report("TX_ER asserted inside a frame");
      if (!sfd_seen) begin
        if (data == 8'h55) begin
          preamble_count++;
        end else if (data == 8'hD5) begin
          if (preamble_count != 7) report($sformatf("preamble of %0d bytes before the SFD", preamble_count));
          sfd_seen = 1;
        end else begin
          report($sformatf("byte %02h inside the preamble", data));
          sfd_seen = 1;
        end
      end else if (frame_bytes < MAX_FRAME) begin
        rx_frame[8 * frame_bytes +: 8] = data;
        frame_bytes++;
        frame_last = t_byte;
      end else begin
        report("frame longer than the receive buffer");
      end
    end else begin
      if (error && checks_on) report("TX_CTL high on the falling edge only");
      if (in_frame) finish_frame();
      in_frame = 0;
    end
  endtask

  task automatic finish_frame();
    logic [31:0] crc;
    logic [31:0] fcs;
    if (!sfd_seen) begin
      report("frame without SFD");
      return;
    end
    write_frame_log("tx", frame_first, frame_last, rx_frame, frame_bytes);
    if (frame_bytes >= 5) begin
      crc = 32'hFFFFFFFF;
      for (int i = 0; i < frame_bytes - 4; i++) crc = crc32_step(crc, rx_frame[8 * i +: 8]);
      fcs = rx_frame[8 * (frame_bytes - 4) +: 32];
    end
    // A tx domain reset may cut the frame on the wire, which the checker
    // counts against the case, so only note it here
    if (tx_reset_time >= 0 && $time - tx_reset_time < TX_RESET_WINDOW &&
        (frame_bytes < 64 || fcs !== ~crc)) begin
      $display("phy%0d: frame of %0d bytes cut by the tx reset at %0d ps", PORT, frame_bytes, $time);
    end else begin
      if (frame_bytes < 64) report($sformatf("runt frame of %0d bytes", frame_bytes));
      if (frame_bytes >= 5 && fcs !== ~crc) report($sformatf("FCS %08h, expected %08h", fcs, ~crc));
    end
    if (line_up($time)) begin
      to_dut_frame = rx_frame;
      to_dut_length = frame_bytes;
      to_dut_first = frame_first;
      to_dut_last = frame_last;
      to_dut_count++;
    end
  endtask

endmodule
