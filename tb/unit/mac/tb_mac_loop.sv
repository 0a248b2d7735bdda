// MAC transmit to receive through an RGMII loopback
`timescale 1ns / 1ps

module tb_mac_loop;

  import tgen_pkg::*;
  import tgen_crc_pkg::*;

  localparam int TS_RX_LAG = 4;
  localparam int FRAMES    = 40;

  // Clocks and timestamp
  logic clk_tx = 1'b0, clk_tx90 = 1'b0, rst = 1'b1;

  always #4 clk_tx = ~clk_tx;
  initial begin
    #2;
    forever #4 clk_tx90 = ~clk_tx90;
  end

  logic [47:0] ts_tx = 48'd1000;
  logic [47:0] ts_delay [TS_RX_LAG];

  always_ff @(posedge clk_tx) begin
    ts_tx       <= ts_tx + 48'd1;
    ts_delay[0] <= ts_tx;
    for (int i = 1; i < TS_RX_LAG; i++) ts_delay[i] <= ts_delay[i-1];
  end

  // Transmit MAC
  logic        mac_tx_valid = 1'b0, mac_tx_first = 1'b0, mac_tx_last = 1'b0;
  logic [7:0]  mac_tx_data = 8'd0;
  logic        mac_tx_ready, mac_tx_start, mac_tx_busy;
  logic [31:0] stats_frames;
  logic [47:0] stats_bytes;
  logic [15:0] stats_underruns;
  logic        rgmii_txc, rgmii_tx_ctl;
  logic [3:0]  rgmii_txd;

  tgen_tx_mac tx (
    .clk_tx          (clk_tx),
    .clk_tx90        (clk_tx90),
    .rst             (rst),
    .mac_tx_valid    (mac_tx_valid),
    .mac_tx_data     (mac_tx_data),
    .mac_tx_first    (mac_tx_first),
    .mac_tx_last     (mac_tx_last),
    .mac_tx_ready    (mac_tx_ready),
    .mac_tx_start    (mac_tx_start),
    .mac_tx_busy     (mac_tx_busy),
    .stats_clear     (1'b0),
    .stats_frames    (stats_frames),
    .stats_bytes     (stats_bytes),
    .stats_underruns (stats_underruns),
    .rgmii_txc       (rgmii_txc),
    .rgmii_tx_ctl    (rgmii_tx_ctl),
    .rgmii_txd       (rgmii_txd)
  );

  // Loopback. The receive clock is clk_tx itself, so the looped data is edge
  // aligned as from a PHY. Idle cycles carry the in-band status nibble.
  logic [3:0] status_nibble = 4'hD;
  logic       corrupt = 1'b0;
  logic       rgmii_rx_ctl;
  logic [3:0] rgmii_rxd;

  assign rgmii_rx_ctl = rgmii_tx_ctl;
  assign rgmii_rxd    = (rgmii_tx_ctl ? rgmii_txd : status_nibble) ^ {3'b000, corrupt};

  // Receive path
  logic        rx_dv, rx_er;
  logic [7:0]  rx_data;
  logic        link_up, link, link_duplex;
  logic [1:0]  link_speed;
  logic        mac_rx_valid, mac_rx_first, mac_rx_last, mac_rx_fcs_err;
  logic [7:0]  mac_rx_data;
  logic [47:0] mac_rx_ts_first, mac_rx_ts_last;
  logic        fragment, code_error;

  tgen_rgmii_rx rgmii_in (
    .clk          (clk_tx),
    .rst          (rst),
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

  tgen_mac_rx #(.TS_RX_LAG(TS_RX_LAG), .PIN_LATENCY(3)) mac_in (
    .clk             (clk_tx),
    .rst             (rst),
    .ts              (ts_delay[TS_RX_LAG-1]),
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

  int errors = 0;

  task automatic fail(input string message);
    $display("ERROR %0t: %s", $realtime, message);
    errors++;
  endtask

  // Sent frames, as the pin monitor and the receive checker expect them
  typedef struct {
    byte unsigned data[$];
    int           received;
    bit           fcs_bad;
    bit           underrun;
    bit           corrupted;
  } frame_t;

  frame_t      sent[$];
  logic [47:0] start_times[$];
  int          sent_bytes = 0;

  // Builder model
  logic ready_seen = 1'b0;

  always @(posedge clk_tx) ready_seen <= mac_tx_ready;

  task automatic send(input int length, input bit corrupt_frame, input int stop_after);
    frame_t frame;
    frame.data = {};
    for (int i = 0; i < length; i++) frame.data.push_back(8'($urandom));
    frame.fcs_bad   = corrupt_frame || stop_after > 0;
    frame.underrun  = stop_after > 0;
    frame.corrupted = corrupt_frame;
    frame.received = stop_after > 0 ? stop_after + 1 - 4 : length;
    sent.push_back(frame);
    if (stop_after == 0) sent_bytes += length + 4;

    // Flip one bit of a data byte on the receive side only
    if (corrupt_frame) begin
      fork
        begin
          repeat (20) @(posedge clk_tx);
          corrupt = 1'b1;
          #8 corrupt = 1'b0;
        end
      join_none
    end

    // Inputs change on the falling edge. A byte is taken on the rising edge
    // at the end of a cycle whose previous cycle had ready high, which the
    // builder sees as its own registered copy of ready.
    @(negedge clk_tx);
    mac_tx_valid = 1'b1;
    mac_tx_first = 1'b1;
    mac_tx_last  = length == 1;
    mac_tx_data  = frame.data[0];
    for (int i = 0; i < length; i++) begin
      while (!ready_seen) @(negedge clk_tx);
      @(negedge clk_tx);
      mac_tx_first = 1'b0;
      if (stop_after > 0 && i + 1 == stop_after) begin
        mac_tx_valid = 1'b0;
        break;
      end
      if (i + 1 < length) begin
        mac_tx_data = frame.data[i+1];
        mac_tx_last = i + 2 == length;
      end else begin
        mac_tx_valid = 1'b0;
        mac_tx_last  = 1'b0;
      end
    end

    // The scheduler keeps at least 12 idle bytes between frames
    do @(posedge clk_tx); while (mac_tx_busy);
    repeat (12) @(posedge clk_tx);
  endtask

  // Start times
  always @(posedge clk_tx) if (mac_tx_start) start_times.push_back(ts_tx);

  // Pin monitor, sampling TXD on TXC edges as the PHY does
  byte unsigned pin_bytes[$];
  logic [3:0]   low_nibble;
  logic         in_frame = 1'b0, low_en;
  logic [47:0]  pin_first_times[$];
  int           pin_frames = 0;

  always @(posedge rgmii_txc) begin
    low_nibble = rgmii_txd;
    low_en     = rgmii_tx_ctl;
    if (low_en && !in_frame) pin_first_times.push_back(ts_tx);
  end

  always @(negedge rgmii_txc) begin
    if (low_en) begin
      in_frame = 1'b1;
      pin_bytes.push_back({rgmii_txd, low_nibble});
    end else if (in_frame) begin
      in_frame = 1'b0;
      check_pin_frame();
    end
  end

  task automatic check_pin_frame();
    frame_t      frame;
    logic [31:0] crc;
    int          length;
    frame = sent[pin_frames];
    pin_frames++;
    if (frame.underrun) begin
      pin_bytes = {};
      return;
    end
    length = frame.data.size();
    if (pin_bytes.size() != length + 12) begin
      fail($sformatf("pin frame %0d has %0d bytes, expected %0d", pin_frames - 1, pin_bytes.size(), length + 12));
    end else begin
      for (int i = 0; i < 7; i++) if (pin_bytes[i] != 8'h55) fail("preamble byte");
      if (pin_bytes[7] != 8'hD5) fail("SFD");
      crc = CRC_INIT;
      for (int i = 0; i < length; i++) begin
        if (pin_bytes[8+i] != frame.data[i]) fail($sformatf("pin frame %0d byte %0d", pin_frames - 1, i));
        crc = crc32_byte(crc, frame.data[i]);
      end
      crc = ~crc;
      for (int i = 0; i < 4; i++) begin
        if (pin_bytes[8+length+i] != crc[8*i +: 8]) fail($sformatf("pin frame %0d FCS byte %0d", pin_frames - 1, i));
      end
    end
    pin_bytes = {};
  endtask

  // TXC must sit 2 ns from every data edge, checked to within 0.1 ns
  realtime data_edge = 0.0, clock_edge = 0.0;

  always @(rgmii_txd or rgmii_tx_ctl) begin
    if ($realtime > 100.0 && $realtime - clock_edge < 1.9) fail("TXD changed too soon after TXC");
    data_edge = $realtime;
  end

  always @(rgmii_txc) begin
    if ($realtime > 100.0 && $realtime - data_edge < 1.9) fail("TXC edge too close to TXD change");
    clock_edge = $realtime;
  end

  // Receive checker
  int          received = 0, offset = 0;
  logic [47:0] frame_first_time;

  always @(posedge clk_tx) begin
    if (mac_rx_valid) begin
      frame_t frame;
      frame = sent[received];
      if (mac_rx_first) begin
        offset           = 0;
        frame_first_time = mac_rx_ts_first;
        if (!frame.underrun && mac_rx_ts_first != start_times[received] + 48'(TX_PIN_DELAY))
          fail($sformatf("frame %0d ts_first %0d, start %0d", received, mac_rx_ts_first, start_times[received]));
        if (mac_rx_ts_first != pin_first_times[received])
          fail($sformatf("frame %0d ts_first %0d, pin time %0d", received, mac_rx_ts_first, pin_first_times[received]));
      end
      if (!frame.corrupted && offset < frame.data.size() && mac_rx_data != frame.data[offset])
        fail($sformatf("frame %0d byte %0d is %02x, expected %02x", received, offset, mac_rx_data, frame.data[offset]));
      offset++;
      if (mac_rx_last) begin
        if (offset != frame.received) fail($sformatf("frame %0d received %0d bytes, expected %0d", received, offset, frame.received));
        if (mac_rx_fcs_err != frame.fcs_bad) fail($sformatf("frame %0d fcs_err %0d", received, mac_rx_fcs_err));
        if (!frame.underrun && mac_rx_ts_last != frame_first_time + 48'(8 + frame.data.size() + 3))
          fail($sformatf("frame %0d ts_last %0d, ts_first %0d", received, mac_rx_ts_last, frame_first_time));
        received++;
      end
    end
  end

  int code_errors = 0;

  always @(posedge clk_tx) if (code_error) code_errors++;

  // Sequence
  initial begin
    int good;
    repeat (10) @(posedge clk_tx);
    rst = 1'b0;
    repeat (10) @(posedge clk_tx);
    if (!link_up) fail("link not up from in-band status");

    send(60, 1'b0, 0);
    send(1514, 1'b0, 0);
    for (int i = 0; i < FRAMES; i++) send(60 + $urandom_range(0, 200), 1'b0, 0);
    send(100, 1'b1, 0);
    send(60, 1'b0, 0);
    send(200, 1'b0, 30);
    send(61, 1'b0, 0);

    // Link status follows the idle nibble
    status_nibble = 4'h0;
    repeat (10) @(posedge clk_tx);
    if (link_up) fail("link still up after status went down");
    status_nibble = 4'hB;
    repeat (10) @(posedge clk_tx);
    if (link_up) fail("link up at 100 Mb/s");
    status_nibble = 4'hD;
    repeat (10) @(posedge clk_tx);
    if (!link_up) fail("link not up again");

    repeat (50) @(posedge clk_tx);
    good = sent.size() - 1;
    if (received != sent.size()) fail($sformatf("received %0d frames of %0d", received, sent.size()));
    if (pin_frames != sent.size()) fail($sformatf("pin monitor saw %0d frames of %0d", pin_frames, sent.size()));
    if (stats_frames != 32'(good)) fail($sformatf("tx frame counter %0d, expected %0d", stats_frames, good));
    if (stats_bytes != 48'(sent_bytes)) fail($sformatf("tx byte counter %0d, expected %0d", stats_bytes, sent_bytes));
    if (stats_underruns != 16'd1) fail("tx underrun counter");
    if (code_errors != 1) fail($sformatf("code errors %0d", code_errors));

    if (errors != 0) $fatal(1, "tb_mac_loop: %0d errors", errors);
    $display("tb_mac_loop: PASS, %0d frames", received);
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "tb_mac_loop: time-out");
  end

endmodule
