// Self-test of the testbench models against each other and small stand-ins
`timescale 1ps/1ps

// RGMII transmitter stand-in. TXC follows the data by CLOCK_DELAY.
module standin_mac
  import tb_pkg::*;
#(
  parameter longint CLOCK_DELAY = 2000
) (
  output logic       txc,
  output logic       tx_ctl,
  output logic [3:0] txd,
  input  logic [FRAME_BITS-1:0] frame,
  input  int                    length,
  input  int                    count
);

  localparam int DEPTH = 32;

  logic [FRAME_BITS-1:0] queue_frame [DEPTH];
  int queue_length [DEPTH];
  int head, tail, seen;
  logic launch;

  always @(launch) txc <= #(CLOCK_DELAY) launch;

  initial begin
    head = 0;
    tail = 0;
    seen = 0;
  end

  always @(count) begin
    if (count != seen) begin
      seen = count;
      queue_frame[tail % DEPTH] = frame;
      queue_length[tail % DEPTH] = length;
      tail++;
    end
  end

  initial begin
    logic [FRAME_BITS-1:0] current;
    int index, total, idle;
    logic [7:0] data;
    logic valid;

    launch = 0;
    txc = 0;
    tx_ctl = 0;
    txd = 0;
    index = 0;
    total = 0;
    idle = 12;
    forever begin
      if (total == 0 && idle >= 12 && head != tail) begin
        current = queue_frame[head % DEPTH];
        total = queue_length[head % DEPTH] + 8;
        head++;
        index = 0;
      end
      if (total > 0) begin
        valid = 1;
        data = (index < 7) ? 8'h55 : (index == 7) ? 8'hD5 : current[8 * (index - 8) +: 8];
        index++;
        if (index == total) begin
          total = 0;
          idle = 0;
        end
      end else begin
        valid = 0;
        data = 8'h00;
        idle++;
      end
      tx_ctl = valid;
      txd = data[3:0];
      launch = 1;
      #4000;
      txd = data[7:4];
      launch = 0;
      #4000;
    end
  end

endmodule

// RGMII receiver stand-in, sampling 2 ns after each RXC edge
module standin_rx
  import tb_pkg::*;
(
  input  wire        rxc,
  input  wire        rx_ctl,
  input  wire [3:0]  rxd,
  output logic [FRAME_BITS-1:0] frame,
  output int                    length,
  output int                    count,
  output logic                  link,
  output int                    edges
);

  logic [3:0] low;
  logic       valid;
  bit         in_frame;
  int         received;
  logic [FRAME_BITS-1:0] buffer;

  initial begin
    count = 0;
    length = 0;
    link = 0;
    edges = 0;
    in_frame = 0;
  end

  always @(posedge rxc) begin
    edges++;
    #2000;
    low = rxd;
    valid = rx_ctl;
  end

  always @(negedge rxc) begin
    logic [7:0] data;
    #2000;
    data = {rxd, low};
    if (valid === 1'b1) begin
      if (!in_frame) begin
        in_frame = 1;
        received = 0;
      end
      buffer[8 * received +: 8] = data;
      received++;
    end else begin
      if (in_frame && received > 8 && buffer[63:0] == 64'hD555555555555555) begin
        frame = buffer >> 64;
        length = received - 8;
        count++;
      end
      in_frame = 0;
      if (rx_ctl === 1'b0 && data[3:0] == data[7:4]) link = data[0];
    end
  end

endmodule

// Bridge-side stand-in for the appliance: registers, credits and status
module standin_device (
  input  wire         usb_clk,
  inout  wire  [31:0] usb_data,
  inout  wire  [3:0]  usb_be,
  input  wire         rxf_n,
  input  wire         txe_n,
  output logic        rd_n,
  output logic        wr_n,
  output logic        oe_n,
  output logic        siwu_n,
  output logic        rst_n,
  input  logic [3:0]  link,
  output int          errors,
  output longint      fill_words_0,
  output longint      fill_words_1
);

  localparam int IDLE = 0;
  localparam int READ = 1;
  localparam int TURN = 2;
  localparam int WRITE = 3;

  logic [31:0] out_words [$];
  logic [31:0] in_words [$];
  logic [31:0] scratch;
  logic [31:0] drive_data;
  logic        drive_enable;
  int          mode;
  int          turn;
  longint      fill_words [2];
  logic [15:0] granted [2];
  logic [15:0] reported [2];
  logic [3:0]  link_reported;
  longint      last_status;
  longint      headers_queued;
  int          packets_reads;
  logic [31:0] deferred [$];

  assign usb_data = drive_enable ? drive_data : 32'bz;
  assign usb_be = drive_enable ? 4'hF : 4'bz;
  assign fill_words_0 = fill_words[0];
  assign fill_words_1 = fill_words[1];

  initial begin
    errors = 0;
    rd_n = 1;
    wr_n = 1;
    oe_n = 1;
    siwu_n = 1;
    rst_n = 1;
    drive_enable = 0;
    drive_data = 0;
    mode = IDLE;
    turn = 0;
    scratch = 0;
    for (int c = 0; c < 2; c++) begin
      fill_words[c] = 0;
      granted[c] = 64;
      reported[c] = 0;
    end
    link_reported = 0;
    last_status = 0;
    headers_queued = 0;
    packets_reads = 0;
  end

  // Every packet header goes through here, so that PACKETS_OUT can be answered
  task automatic push_header(input logic [31:0] header);
    out_words.push_back(header);
    headers_queued++;
  endtask

  task automatic host_word(input logic [31:0] word);
    logic [31:0] header, address, data;
    int channel;
    in_words.push_back(word);
    header = in_words[0];
    if (in_words.size() != int'(header[15:0]) + 1) return;
    channel = int'(header[27:26]);
    case (header[31:28])
      4'd1: begin
        address = in_words[1];
        if (address == 32'h8) scratch = in_words[2];
      end
      4'd2: begin
        address = in_words[1];
        // PACKETS_OUT counts the headers queued before its response. The
        // second read of it is answered three too high on purpose, and the
        // response to a read of 0x0C goes out after that of the next read, so
        // that the bridge model must flag both.
        case (address)
          32'h0: data = 32'h5447454E;
          32'h4: data = 32'h4;
          32'h8: data = scratch;
          32'h24: begin
            packets_reads++;
            data = 32'(headers_queued) + ((packets_reads == 2) ? 32'd3 : 32'd0);
          end
          default: data = 0;
        endcase
        if (address == 32'hC) begin
          deferred = '{{4'd1, 2'd0, 10'd0, 16'd3}, address, data, 32'd0};
        end else begin
          push_header({4'd1, 2'd0, 10'd0, 16'd3});
          out_words.push_back(address);
          out_words.push_back(data);
          out_words.push_back((address <= 32'h8 || address == 32'h24) ? 32'd0 : 32'd2);
          if (deferred.size() > 0) begin
            push_header(deferred[0]);
            for (int i = 1; i < 4; i++) out_words.push_back(deferred[i]);
            deferred.delete();
          end
        end
      end
      4'd3: begin
        fill_words[channel] += longint'(header[15:0]);
        if (fill_words[channel] > 64 * longint'(granted[channel])) begin
          errors++;
          $display("standin device: fill beyond the granted credits on channel %0d", channel);
        end
      end
      default: begin
        errors++;
        $display("standin device: packet type %0d", header[31:28]);
      end
    endcase
    in_words.delete();
  endtask

  // Credits come back 2 us after their 256 bytes arrived
  initial begin
    longint snapshot [2];
    snapshot[0] = 0;
    snapshot[1] = 0;
    forever begin
      #2000000;
      for (int c = 0; c < 2; c++) begin
        granted[c] = 16'(64 + snapshot[c] / 64);
        snapshot[c] = fill_words[c];
      end
    end
  end

  initial begin
    forever begin
      #1000000;
      if (granted[0] != reported[0] || granted[1] != reported[1] || link != link_reported ||
          $time - last_status >= 20000000) begin
        push_header({4'd3, 2'd0, 10'd0, 16'd2});
        out_words.push_back({granted[1], granted[0]});
        out_words.push_back({26'd0, link, 2'd0});
        reported[0] = granted[0];
        reported[1] = granted[1];
        link_reported = link;
        last_status = $time;
      end
    end
  end

  initial begin
    #30000000;
    push_header({4'd2, 2'd1, 1'b1, 9'd0, 16'd16});
    out_words.push_back(32'h4B424754);
    for (int i = 1; i < 16; i++) out_words.push_back(32'd0);
  end

  always @(posedge usb_clk) begin
    if (mode == READ && !oe_n && !rd_n && !rxf_n) host_word(usb_data);
    if (mode == WRITE && !wr_n && !txe_n) void'(out_words.pop_front());

    case (mode)
      IDLE: begin
        if (out_words.size() > 0) begin
          mode = TURN;
          turn = 1;
        end else if (!rxf_n) begin
          mode = READ;
          oe_n <= 0;
        end
      end
      READ: begin
        if (out_words.size() > 0) begin
          oe_n <= 1;
          rd_n <= 1;
          mode = TURN;
          turn = 2;
        end else begin
          rd_n <= 0;
        end
      end
      TURN: begin
        turn--;
        if (turn == 0) begin
          mode = WRITE;
          drive_enable <= 1;
          drive_data <= out_words[0];
          wr_n <= 0;
        end
      end
      default: begin
        if (out_words.size() == 0) begin
          wr_n <= 1;
          drive_enable <= 0;
          mode = IDLE;
        end else begin
          drive_data <= out_words[0];
        end
      end
    endcase
  end

endmodule

module selftest_top;
  import tb_pkg::*;

  string out_dir;
  int    err_fd;
  int    phy_bad_fd;
  int    phy_hold_fd;
  int    sdram_bad_fd;
  int    bridge_fd;
  int    log_fd;
  logic  checks_on;
  int    failures;

  task automatic fail(input string message);
    failures++;
    $display("selftest: FAIL %s", message);
  endtask

  // Selftest case, written before the models read it at 1 ps
  initial begin
    int fd;
    failures = 0;
    checks_on = 0;
    if (!$value$plusargs("out=%s", out_dir)) out_dir = ".";
    fd = $fopen({out_dir, "/dut.txt"}, "w");
    $fdisplay(fd, "# selftest channel");
    $fdisplay(fd, "latency 0 0 2000");
    $fdisplay(fd, "latency 0 1 500");
    $fdisplay(fd, "seqdelta 0 0 10000000");
    $fdisplay(fd, "seqdelta 0 1 fffff000");
    $fdisplay(fd, "drop 0 0 2");
    $fdisplay(fd, "hold 0 1 0 10000");
    $fdisplay(fd, "ppm 0 100");
    $fdisplay(fd, "ppm 1 -100");
    $fdisplay(fd, "cable 3 20000 30000");
    $fdisplay(fd, "rxstop 3 40000 45000");
    $fclose(fd);
    fd = $fopen({out_dir, "/host_script.txt"}, "w");
    $fdisplay(fd, "W 000008 12345678 run");
    $fdisplay(fd, "R 000008 12345678 ffffffff");
    $fdisplay(fd, "R 000000 5447454e");
    $fdisplay(fd, "# wrong on purpose, the bridge must flag it");
    $fdisplay(fd, "R 000004 00000005 ffffffff");
    $fdisplay(fd, "F 0 fill0.hex");
    $fdisplay(fd, "F 1 fill1.hex");
    $fdisplay(fd, "WAITLINK");
    $fdisplay(fd, "R 000008 -");
    $fdisplay(fd, "RPACKETS");
    $fdisplay(fd, "HOLDTXE 3000 nowait");
    $fdisplay(fd, "RQ 000000 5447454e");
    $fdisplay(fd, "RQ 000008 12345678");
    $fdisplay(fd, "RQ 000004 -");
    $fdisplay(fd, "RWAIT");
    $fdisplay(fd, "# wrong on purpose, PACKETS_OUT three too high");
    $fdisplay(fd, "RPACKETS");
    $fdisplay(fd, "# wrong on purpose, the response to 0x0C comes after that of 0x10");
    $fdisplay(fd, "RQ 00000c -");
    $fdisplay(fd, "RQ 000010 -");
    $fdisplay(fd, "RQ 000008 12345678");
    $fdisplay(fd, "RWAIT");
    $fdisplay(fd, "WAIT 20000");
    $fdisplay(fd, "END");
    $fclose(fd);
    fd = $fopen({out_dir, "/fill0.hex"}, "w");
    for (int i = 0; i < 5000; i++) $fdisplay(fd, "%08h", i);
    $fclose(fd);
    fd = $fopen({out_dir, "/fill1.hex"}, "w");
    for (int i = 0; i < 1000; i++) $fdisplay(fd, "%08h", 32'hC0000000 + i);
    $fclose(fd);
    err_fd = $fopen({out_dir, "/errors.txt"}, "w");
    phy_bad_fd = $fopen({out_dir, "/phy2_errors.txt"}, "w");
    phy_hold_fd = $fopen({out_dir, "/phy3_errors.txt"}, "w");
    sdram_bad_fd = $fopen({out_dir, "/sdram_bad_errors.txt"}, "w");
    bridge_fd = $fopen({out_dir, "/bridge_errors.txt"}, "w");
    log_fd = $fopen({out_dir, "/pins.log"}, "w");
    #3000000;
    checks_on = 1;
  end

  // Ethernet: four PHYs, two DUT pairs, stand-ins on the appliance side
  wire  [3:0]  txc;
  wire  [3:0]  tx_ctl;
  wire  [15:0] txd;
  wire  [3:0]  rxc;
  wire  [3:0]  rx_ctl;
  wire  [15:0] rxd;
  logic [3:0]  phy_rst_n;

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

  initial phy_rst_n = 4'hF;

  longint run_time;
  longint tx_reset_time;

  for (genvar p = 0; p < 4; p++) begin : phys
    wire [31:0] port_err_fd;
    assign port_err_fd = (p == 2) ? phy_bad_fd : (p == 3) ? phy_hold_fd : err_fd;
    phy_model #(.PORT(p)) phy (
      .txc             (txc[p]),
      .tx_ctl          (tx_ctl[p]),
      .txd             (txd[4 * p +: 4]),
      .rxc             (rxc[p]),
      .rx_ctl          (rx_ctl[p]),
      .rxd             (rxd[4 * p +: 4]),
      .phy_rst_n       (phy_rst_n[p]),
      .checks_on       (checks_on),
      .run_time        (run_time),
      .tx_reset_time   (tx_reset_time),
      .log_fd          (log_fd),
      .err_fd          (port_err_fd),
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

  // Port 0 sends, 1 echoes, 2 breaks setup time and FCS, 3 breaks hold time
  logic [FRAME_BITS-1:0] send_frame [4];
  int                    send_length [4];
  int                    send_count [4];
  wire [FRAME_BITS-1:0]  seen_frame [4];
  wire [31:0]            seen_length [4];
  wire [31:0]            seen_count [4];
  wire [3:0]             seen_link;
  wire [31:0]            seen_edges [4];

  standin_mac #(.CLOCK_DELAY(2000)) mac0 (txc[0], tx_ctl[0], txd[3:0], send_frame[0], send_length[0], send_count[0]);
  standin_mac #(.CLOCK_DELAY(2000)) mac1 (txc[1], tx_ctl[1], txd[7:4], seen_frame[1], seen_length[1], seen_count[1]);
  standin_mac #(.CLOCK_DELAY(300)) mac2 (txc[2], tx_ctl[2], txd[11:8], send_frame[2], send_length[2], send_count[2]);
  standin_mac #(.CLOCK_DELAY(3700)) mac3 (txc[3], tx_ctl[3], txd[15:12], send_frame[3], send_length[3], send_count[3]);

  for (genvar p = 0; p < 4; p++) begin : receivers
    standin_rx rx (rxc[p], rx_ctl[p], rxd[4 * p +: 4], seen_frame[p], seen_length[p], seen_count[p], seen_link[p],
                   seen_edges[p]);
  end

  // TCP test frames
  localparam logic [31:0] DELTA_0 = 32'h10000000;
  localparam logic [31:0] DELTA_1 = 32'hFFFFF000;
  localparam int FRAMES = 6;

  function automatic logic [15:0] fold(input logic [31:0] sum);
    logic [31:0] s;
    s = sum;
    while (s[31:16] != 0) s = {16'd0, s[15:0]} + {16'd0, s[31:16]};
    return s[15:0];
  endfunction

  function automatic logic [15:0] tcp_checksum(input logic [FRAME_BITS-1:0] frame, input int length);
    logic [31:0] sum;
    int tcp_length;
    tcp_length = length - 4 - 34;
    sum = 0;
    for (int i = 26; i < 34; i += 2) sum += {16'd0, frame[8 * i +: 8], frame[8 * i + 8 +: 8]};
    sum += 32'd6 + 32'(tcp_length);
    for (int i = 34; i < 34 + tcp_length; i += 2) sum += {16'd0, frame[8 * i +: 8], frame[8 * i + 8 +: 8]};
    return ~fold(sum);
  endfunction

  function automatic logic [FRAME_BITS-1:0] tcp_frame(input int index, input bit bad_fcs);
    logic [FRAME_BITS-1:0] f;
    logic [31:0] seq, ack, sum, crc;
    logic [15:0] checksum;
    int length;
    length = 104;
    f = 0;
    for (int i = 0; i < 6; i++) f[8 * i +: 8] = 8'h02;
    for (int i = 6; i < 12; i++) f[8 * i +: 8] = 8'h04;
    f[8 * 12 +: 8] = 8'h08;
    f[8 * 13 +: 8] = 8'h00;
    f[8 * 14 +: 8] = 8'h45;
    f[8 * 16 +: 8] = 8'd0;
    f[8 * 17 +: 8] = 8'd86;
    f[8 * 22 +: 8] = 8'd64;
    f[8 * 23 +: 8] = 8'd6;
    f[8 * 26 +: 32] = 32'h0100000A;
    f[8 * 30 +: 32] = 32'h0200000A;
    sum = 0;
    for (int i = 14; i < 34; i += 2) sum += {16'd0, f[8 * i +: 8], f[8 * i + 8 +: 8]};
    checksum = ~fold(sum);
    f[8 * 24 +: 8] = checksum[15:8];
    f[8 * 25 +: 8] = checksum[7:0];
    f[8 * 34 +: 8] = 8'h30;
    f[8 * 35 +: 8] = 8'h39;
    f[8 * 36 +: 8] = 8'h00;
    f[8 * 37 +: 8] = 8'h50;
    seq = 32'd1000 + 32'(index) * 100;
    ack = 32'd5000 + 32'(index);
    for (int k = 0; k < 4; k++) begin
      f[8 * (38 + k) +: 8] = seq[31 - 8 * k -: 8];
      f[8 * (42 + k) +: 8] = ack[31 - 8 * k -: 8];
    end
    f[8 * 46 +: 8] = 8'h50;
    f[8 * 47 +: 8] = 8'h18;
    f[8 * 48 +: 8] = 8'h20;
    for (int i = 54; i < length - 4; i++) f[8 * i +: 8] = 8'(i + index);
    checksum = tcp_checksum(f, length);
    f[8 * 50 +: 8] = checksum[15:8];
    f[8 * 51 +: 8] = checksum[7:0];
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < length - 4; i++) crc = crc32_step(crc, f[8 * i +: 8]);
    f[8 * (length - 4) +: 32] = bad_fcs ? crc : ~crc;
    return f;
  endfunction

  initial begin
    for (int p = 0; p < 4; p++) begin
      send_count[p] = 0;
      send_length[p] = 0;
    end
    #5000000;
    for (int i = 0; i < FRAMES; i++) begin
      send_frame[0] = tcp_frame(i, 0);
      send_length[0] = 104;
      send_count[0]++;
      #1;
    end
    for (int i = 0; i < 2; i++) begin
      send_frame[2] = tcp_frame(i, i == 1);
      send_length[2] = 104;
      send_count[2]++;
      #1;
    end
    send_frame[3] = tcp_frame(0, 0);
    send_length[3] = 104;
    send_count[3]++;
  end

  // Echoes coming back to port 0
  int echo_order [FRAMES];
  int echoes;

  initial echoes = 0;

  always @(seen_count[0]) begin
    logic [FRAME_BITS-1:0] f;
    logic [31:0] seq, ack, crc;
    logic [15:0] checksum;
    int index;
    if (seen_count[0] > 0) begin
      f = seen_frame[0];
      seq = f[8 * 38 +: 32];
      ack = f[8 * 42 +: 32];
      seq = {seq[7:0], seq[15:8], seq[23:16], seq[31:24]};
      ack = {ack[7:0], ack[15:8], ack[23:16], ack[31:24]};
      index = int'(ack + DELTA_0 + DELTA_1 - 32'd5000);
      crc = 32'hFFFFFFFF;
      for (int i = 0; i < seen_length[0] - 4; i++) crc = crc32_step(crc, f[8 * i +: 8]);
      checksum = {f[8 * 50 +: 8], f[8 * 51 +: 8]};
      f[8 * 50 +: 16] = 16'd0;
      if (seen_length[0] != 104) fail($sformatf("echo of %0d bytes", seen_length[0]));
      else if (index < 0 || index >= FRAMES) fail($sformatf("echo with acknowledgment %08h", ack));
      else if (seq != 32'd1000 + 32'(index) * 100 + DELTA_0 + DELTA_1)
        fail($sformatf("echo %0d with sequence %08h", index, seq));
      else if (seen_frame[0][8 * 100 +: 32] != ~crc) fail($sformatf("echo %0d FCS", index));
      else if (checksum != tcp_checksum(f, 104)) fail($sformatf("echo %0d TCP checksum %04h", index, checksum));
      else if (echoes < FRAMES) begin
        echo_order[echoes] = index;
        echoes++;
      end
    end
  end

  // SDRAM: a good pair on a 32-bit bus, and a third part driven badly
  logic        sdram_clk;
  logic        cke;
  logic        cs_n;
  logic        ras_n;
  logic        cas_n;
  logic        we_n;
  logic [1:0]  ba;
  logic [12:0] addr;
  logic [3:0]  dqm;
  wire  [31:0] dq;
  logic [31:0] dq_out;
  logic        dq_enable;
  wire [31:0]  sdram_errors [3];
  wire [31:0]  sdram_reads [3];
  wire [31:0]  sdram_writes [3];
  wire [31:0]  sdram_refreshes [3];
  wire [2:0]   sdram_ready;

  logic        bad_cs_n;
  logic        bad_ras_n;
  logic        bad_cas_n;
  logic        bad_we_n;
  logic [1:0]  bad_ba;
  logic [12:0] bad_addr;
  wire  [15:0] bad_dq;

  assign dq = dq_enable ? dq_out : 32'bz;
  assign bad_dq = 16'bz;

  initial begin
    sdram_clk = 0;
    forever #3750 sdram_clk = ~sdram_clk;
  end

  for (genvar k = 0; k < 2; k++) begin : sdram
    sdram_model #(.PART(k)) part (
      .clk (sdram_clk), .cke (cke), .cs_n (cs_n), .ras_n (ras_n), .cas_n (cas_n), .we_n (we_n),
      .ba (ba), .addr (addr), .dqm (dqm[2 * k +: 2]), .dq (dq[16 * k +: 16]),
      .checks_on (checks_on), .err_fd (err_fd), .errors (sdram_errors[k]), .reads (sdram_reads[k]),
      .writes (sdram_writes[k]), .refreshes (sdram_refreshes[k]), .initialized (sdram_ready[k])
    );
  end

  sdram_model #(.PART(2)) sdram_bad (
    .clk (sdram_clk), .cke (cke), .cs_n (bad_cs_n), .ras_n (bad_ras_n), .cas_n (bad_cas_n), .we_n (bad_we_n),
    .ba (bad_ba), .addr (bad_addr), .dqm (2'b00), .dq (bad_dq),
    .checks_on (checks_on), .err_fd (sdram_bad_fd), .errors (sdram_errors[2]), .reads (sdram_reads[2]),
    .writes (sdram_writes[2]), .refreshes (sdram_refreshes[2]), .initialized (sdram_ready[2])
  );

  localparam logic [3:0] NOP = 4'b0111;
  localparam logic [3:0] ACTIVE = 4'b0011;
  localparam logic [3:0] READ = 4'b0101;
  localparam logic [3:0] WRITE = 4'b0100;
  localparam logic [3:0] PRECHARGE = 4'b0010;
  localparam logic [3:0] REFRESH = 4'b0001;
  localparam logic [3:0] MODE = 4'b0000;
  localparam logic [12:0] MODE_CL3_BL4 = 13'b000_0_00_011_0_010;

  // Commands change on the falling edge, half a clock ahead of the part
  task automatic command(input logic [3:0] code, input logic [1:0] bank, input logic [12:0] value);
    @(negedge sdram_clk);
    {cs_n, ras_n, cas_n, we_n} = code;
    ba = bank;
    addr = value;
  endtask

  task automatic idle(input int clocks);
    repeat (clocks) command(NOP, 2'd0, 13'd0);
  endtask

  task automatic bad_command(input logic [3:0] code, input logic [1:0] bank, input logic [12:0] value);
    @(negedge sdram_clk);
    {bad_cs_n, bad_ras_n, bad_cas_n, bad_we_n} = code;
    bad_ba = bank;
    bad_addr = value;
  endtask

  task automatic initialize();
    idle(1);
    if ($time < 2100000) #(2100000 - $time);
    command(PRECHARGE, 2'd0, 13'h400);
    idle(2);
    command(REFRESH, 2'd0, 13'd0);
    idle(9);
    command(REFRESH, 2'd0, 13'd0);
    idle(9);
    command(MODE, 2'd0, MODE_CL3_BL4);
    idle(2);
  endtask

  // Four beats at CL 3. With the 1.5 ns board delay, a sample taken 5 ns
  // after the edge falls between tOH and tAC.
  task automatic read_burst(input logic [1:0] bank, input logic [9:0] column, input bit auto,
                            input longint offset, output logic [3:0][31:0] beats);
    command(READ, bank, {2'b00, auto, column});
    idle(3);
    for (int i = 0; i < 4; i++) begin
      @(posedge sdram_clk);
      if (offset > 0) #(offset);
      beats[i] = dq;
    end
  endtask

  task automatic write_burst(input logic [1:0] bank, input logic [9:0] column, input bit auto,
                             input logic [3:0][31:0] beats, input logic [3:0][3:0] masks);
    for (int i = 0; i < 4; i++) begin
      @(negedge sdram_clk);
      if (i == 0) {cs_n, ras_n, cas_n, we_n, ba, addr} = {WRITE, bank, 2'b00, auto, column};
      else {cs_n, ras_n, cas_n, we_n} = NOP;
      dq_out = beats[i];
      dqm = masks[i];
      dq_enable = 1;
    end
    @(negedge sdram_clk);
    {cs_n, ras_n, cas_n, we_n} = NOP;
    dq_enable = 0;
    dqm = 4'h0;
  endtask

  int sdram_mismatches;
  int phase_mismatches;
  bit sdram_done;

  initial begin
    logic [3:0][31:0] first;
    logic [3:0][31:0] second;
    logic [3:0][31:0] expected;
    logic [3:0][31:0] beats;
    logic [3:0][3:0] masks;
    logic [3:0][3:0] open_masks;

    cke = 1;
    {cs_n, ras_n, cas_n, we_n} = NOP;
    ba = 0;
    addr = 0;
    dqm = 0;
    dq_out = 0;
    dq_enable = 0;
    sdram_mismatches = 0;
    phase_mismatches = 0;
    sdram_done = 0;
    initialize();

    for (int i = 0; i < 4; i++) begin
      first[i] = 32'hA0A0A0A0 + 32'(i);
      second[i] = 32'h5B5B0000 + 32'(i);
      masks[i] = (i == 2) ? 4'b1100 : 4'b0000;
      expected[i] = second[i];
      open_masks[i] = 4'h0;
    end
    expected[2][31:16] = first[2][31:16];
    command(ACTIVE, 2'd1, 13'd100);
    idle(1);
    write_burst(2'd1, 10'd8, 0, first, open_masks);
    write_burst(2'd1, 10'd8, 0, second, masks);
    idle(1);
    read_burst(2'd1, 10'd8, 0, 0, beats);
    for (int i = 0; i < 4; i++) if (beats[i] !== expected[i]) sdram_mismatches++;
    idle(1);
    read_burst(2'd1, 10'd8, 0, 5000, beats);
    for (int i = 0; i < 4; i++) if (beats[i] !== expected[i]) phase_mismatches++;
    idle(2);
    command(PRECHARGE, 2'd1, 13'd0);
    idle(2);

    // Auto precharge both ways
    command(ACTIVE, 2'd2, 13'd5);
    idle(1);
    write_burst(2'd2, 10'd0, 1, first, open_masks);
    idle(4);
    command(ACTIVE, 2'd2, 13'd5);
    idle(1);
    read_burst(2'd2, 10'd0, 1, 0, beats);
    for (int i = 0; i < 4; i++) if (beats[i] !== first[i]) sdram_mismatches++;
    idle(4);
    sdram_done = 1;

    // Refresh every 6 us, inside the scaled window of 7.8 us
    forever begin
      command(REFRESH, 2'd0, 13'd0);
      idle(800);
    end
  end

  initial begin
    {bad_cs_n, bad_ras_n, bad_cas_n, bad_we_n} = NOP;
    bad_ba = 0;
    bad_addr = 0;
    if ($time < 2100000) #(2100000 - $time);
    bad_command(PRECHARGE, 2'd0, 13'h400);
    repeat (2) bad_command(NOP, 2'd0, 13'd0);
    bad_command(REFRESH, 2'd0, 13'd0);
    repeat (9) bad_command(NOP, 2'd0, 13'd0);
    bad_command(REFRESH, 2'd0, 13'd0);
    repeat (9) bad_command(NOP, 2'd0, 13'd0);
    bad_command(MODE, 2'd0, MODE_CL3_BL4);
    repeat (2) bad_command(NOP, 2'd0, 13'd0);
    @(posedge checks_on);
    bad_command(ACTIVE, 2'd0, 13'd1);
    bad_command(READ, 2'd0, 13'd0);
    bad_command(PRECHARGE, 2'd0, 13'd0);
    bad_command(ACTIVE, 2'd0, 13'd1);
    bad_command(ACTIVE, 2'd1, 13'd1);
    repeat (10) bad_command(NOP, 2'd0, 13'd0);
    bad_command(REFRESH, 2'd0, 13'd0);
    repeat (10) bad_command(NOP, 2'd0, 13'd0);
    bad_command(WRITE, 2'd2, 13'd0);
    forever bad_command(NOP, 2'd0, 13'd0);
  end

  // Bridge with the host script against the stand-in device
  wire        usb_clk;
  wire [31:0] usb_data;
  wire [3:0]  usb_be;
  wire        rxf_n;
  wire        txe_n;
  wire        rd_n;
  wire        wr_n;
  wire        oe_n;
  wire        siwu_n;
  wire        rst_n;
  wire        script_done;
  wire [31:0] bridge_errors;
  wire [31:0] device_errors;
  wire [63:0] fill_words_0;
  wire [63:0] fill_words_1;

  usb_host_model bridge (
    .usb_clk (usb_clk), .usb_data (usb_data), .usb_be (usb_be), .rxf_n (rxf_n), .txe_n (txe_n),
    .rd_n (rd_n), .wr_n (wr_n), .oe_n (oe_n), .siwu_n (siwu_n), .rst_n (rst_n),
    .phy_link (link_up), .phy_plugged (plugged), .checks_on (checks_on), .err_fd (bridge_fd),
    .script_done (script_done), .run_time (run_time), .tx_reset_time (tx_reset_time),
    .errors (bridge_errors)
  );

  standin_device device (
    .usb_clk (usb_clk), .usb_data (usb_data), .usb_be (usb_be), .rxf_n (rxf_n), .txe_n (txe_n),
    .rd_n (rd_n), .wr_n (wr_n), .oe_n (oe_n), .siwu_n (siwu_n), .rst_n (rst_n), .link (link_up),
    .errors (device_errors), .fill_words_0 (fill_words_0), .fill_words_1 (fill_words_1)
  );

  // Line state of port 3 through the cable and clock windows
  int edges_stopped_start;
  int edges_stopped_end;
  logic [2:0] link_samples;

  // The windows count from the script's run write
  initial begin
    wait (run_time >= 0);
    #15000000 link_samples[0] = seen_link[3];
    #10000000 link_samples[1] = seen_link[3];
    #10000000 link_samples[2] = seen_link[3];
    #6000000 edges_stopped_start = seen_edges[3];
    #3000000 edges_stopped_end = seen_edges[3];
  end

  // Unknown output monitor, which only a four-state simulator can trip
  logic [3:0] unknown_pins;
  wire [31:0] unknown_errors;

  initial begin
    unknown_pins = 4'b0000;
    #50000000 unknown_pins = 4'b01x0;
    #100000 unknown_pins = 4'b0100;
  end

  x_check #(.WIDTH(4), .NAME("selftest pins")) check_unknown (unknown_pins, checks_on, bridge_fd, unknown_errors);

  // Verdict
  function automatic bit file_has(input string path, input string pattern);
    int fd;
    string line;
    bit found;
    found = 0;
    fd = $fopen(path, "r");
    if (fd == 0) return 0;
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) break;
      if (has_text(line, pattern)) found = 1;
    end
    $fclose(fd);
    return found;
  endfunction

  initial begin
    int result_fd, lines, fd;
    string line;

    wait (script_done);
    if ($time < 100000000) #(100000000 - $time);
    $fclose(err_fd);
    $fclose(phy_bad_fd);
    $fclose(phy_hold_fd);
    $fclose(sdram_bad_fd);
    $fclose(bridge_fd);
    $fclose(log_fd);
    err_fd = 0;
    phy_bad_fd = 0;
    phy_hold_fd = 0;
    sdram_bad_fd = 0;
    bridge_fd = 0;
    log_fd = 0;

    // Models that must stay quiet
    for (int p = 0; p < 4; p++)
      if (p < 2 && phy_errors[p] != 0) fail($sformatf("phy%0d reported %0d errors", p, phy_errors[p]));
    if (phys[3].phy.protocol_errors != 0) fail("phy3 reported protocol errors");
    if (!file_has({out_dir, "/phy3_errors.txt"}, "hold violated")) fail("phy3 missed the TXD hold violation");
    for (int q = 0; q < 2; q++)
      if (dut_errors[q] != 0) fail($sformatf("dut%0d reported %0d errors", q, dut_errors[q]));
    for (int k = 0; k < 2; k++)
      if (sdram_errors[k] != 0) fail($sformatf("sdram%0d reported %0d errors", k, sdram_errors[k]));
    if (device_errors != 0) fail("stand-in device saw bad packets or fill beyond credits");

    // Checks that must fire on their bad input
    if (!file_has({out_dir, "/phy2_errors.txt"}, "setup violated")) fail("phy2 missed the TXD setup violation");
    if (!file_has({out_dir, "/phy2_errors.txt"}, "FCS")) fail("phy2 missed the bad FCS");
    if (!file_has({out_dir, "/sdram_bad_errors.txt"}, "READ tRCD")) fail("sdram2 missed the tRCD violation");
    if (!file_has({out_dir, "/sdram_bad_errors.txt"}, "PRECHARGE tRAS")) fail("sdram2 missed the tRAS violation");
    if (!file_has({out_dir, "/sdram_bad_errors.txt"}, "ACTIVE tRP")) fail("sdram2 missed the tRP violation");
    if (!file_has({out_dir, "/sdram_bad_errors.txt"}, "ACTIVE tRC ")) fail("sdram2 missed the tRC violation");
    if (!file_has({out_dir, "/sdram_bad_errors.txt"}, "ACTIVE tRRD")) fail("sdram2 missed the tRRD violation");
    if (!file_has({out_dir, "/sdram_bad_errors.txt"}, "AUTO REFRESH with bank 0 open"))
      fail("sdram2 missed the refresh with a bank open");
    if (!file_has({out_dir, "/sdram_bad_errors.txt"}, "WRITE to idle bank"))
      fail("sdram2 missed the write to an idle bank");
    if (!file_has({out_dir, "/sdram_bad_errors.txt"}, "refresh overdue")) fail("sdram2 missed the missing refresh");
    if (bridge_errors != 4 || !file_has({out_dir, "/bridge_errors.txt"}, "expected 00000005") ||
        !file_has({out_dir, "/bridge_errors.txt"}, "PACKETS_OUT reads") ||
        !file_has({out_dir, "/bridge_errors.txt"}, "read response for 00000010, expected 0000000c") ||
        !file_has({out_dir, "/bridge_errors.txt"}, "read response for 0000000c, expected 00000010"))
      fail($sformatf("bridge reported %0d errors, expected the wrong read, PACKETS_OUT and two out of order",
                     bridge_errors));
    if (phase_mismatches == 0) fail("read data sampled between tOH and tAC came out right");
`ifdef __ICARUS__
    if (unknown_errors != 1) fail($sformatf("unknown output flagged %0d times, once expected", unknown_errors));
`else
    if (unknown_errors != 0) fail("two-state run flagged an unknown output");
`endif

    // Data paths
    if (sdram_mismatches != 0) fail($sformatf("%0d SDRAM beats read back wrong", sdram_mismatches));
    if (!sdram_done || sdram_ready != 3'b111) fail("SDRAM sequence did not finish");
    if (fill_words_0 != 5000 || fill_words_1 != 1000)
      fail($sformatf("fill words %0d and %0d arrived, 5000 and 1000 sent", fill_words_0, fill_words_1));
    if (echoes != FRAMES - 1) fail($sformatf("%0d echoes, %0d expected", echoes, FRAMES - 1));
    else if (echo_order[FRAMES - 2] != 0) fail("held frame 0 did not come back last");
    for (int i = 0; i < echoes; i++) if (echo_order[i] == 2) fail("dropped frame 2 came back");
    if (dropped[0] != 1) fail($sformatf("dut0 dropped %0d frames", dropped[0]));
    if (dropped[1] != 1) fail($sformatf("dut1 dropped %0d frames, the bad FCS one expected", dropped[1]));
    if (link_samples != 3'b101) fail($sformatf("port 3 link samples %b, 101 expected", link_samples));
    if (edges_stopped_end != edges_stopped_start) fail("port 3 RXC ran inside its stop window");
    if (seen_edges[3] == edges_stopped_end) fail("port 3 RXC did not restart");

    lines = 0;
    fd = $fopen({out_dir, "/host_out.txt"}, "r");
    if (fd != 0) begin
      while (!$feof(fd)) begin
        line = "";
        if ($fgets(line, fd) == 0) break;
        lines++;
      end
      $fclose(fd);
    end
    if (lines < 5) fail($sformatf("host_out.txt has %0d packets", lines));

    $display("selftest: %0d echoes, %0d SDRAM phase mismatches, %0d host packets, fill %0d/%0d words",
             echoes, phase_mismatches, lines, fill_words_0, fill_words_1);
    result_fd = $fopen({out_dir, "/selftest_result.txt"}, "w");
    if (failures == 0) $fdisplay(result_fd, "PASS");
    else $fdisplay(result_fd, "FAIL %0d selftest checks", failures);
    $fclose(result_fd);
    $display("selftest: %s", (failures == 0) ? "PASS" : "FAIL");
    $finish;
  end

endmodule
