// Receive port: parser, classifier, capture FIFO, events and registers
`timescale 1ns / 1ps

module tb_rx_port;

  import tgen_pkg::*;
  import tgen_crc_pkg::*;

  localparam logic [1:0] PORT      = 2'd1;
  localparam int         TS_RX_LAG = 4;

  // Clocks
  logic clk = 1'b0, clk_mem = 1'b0, rst = 1'b1, rst_mem = 1'b1;

  always #4 clk = ~clk;
  always #3.75 clk_mem = ~clk_mem;

  // Pin time counter, and the lagging copy the port receives
  logic [47:0] pin_time = 48'h0001_2345_6000;
  logic [47:0] ts;

  always_ff @(posedge clk) pin_time <= pin_time + 48'd1;
  assign ts = pin_time - 48'(TS_RX_LAG);

  // Device under test
  logic        rgmii_rx_ctl;
  logic [3:0]  rgmii_rxd;
  logic        link_up;
  logic        event_valid, event_ready = 1'b1;
  rx_event_t   rx_event;
  logic        reg_req_valid = 1'b0, reg_req_ready, reg_req_write = 1'b0;
  logic [15:0] reg_req_addr = '0;
  logic [31:0] reg_req_wdata = '0;
  logic        reg_rsp_valid, reg_rsp_ready = 1'b1, reg_rsp_error;
  logic [31:0] reg_rsp_rdata;
  logic        capw_valid, capw_last, capw_ready = 1'b1;
  logic [31:0] capw_data;

  tgen_rx_port #(.PORT(PORT), .TS_RX_LAG(TS_RX_LAG)) dut (
    .clk           (clk),
    .rst           (rst),
    .rst_status    (rst),
    .rgmii_rx_ctl  (rgmii_rx_ctl),
    .rgmii_rxd     (rgmii_rxd),
    .ts            (ts),
    .link_up       (link_up),
    .event_valid   (event_valid),
    .event_ready   (event_ready),
    .rx_event      (rx_event),
    .reg_req_valid (reg_req_valid),
    .reg_req_ready (reg_req_ready),
    .reg_req_write (reg_req_write),
    .reg_req_addr  (reg_req_addr),
    .reg_req_wdata (reg_req_wdata),
    .reg_rsp_valid (reg_rsp_valid),
    .reg_rsp_ready (reg_rsp_ready),
    .reg_rsp_rdata (reg_rsp_rdata),
    .reg_rsp_error (reg_rsp_error),
    .clk_mem       (clk_mem),
    .rst_mem       (rst_mem),
    .capw_valid    (capw_valid),
    .capw_data     (capw_data),
    .capw_last     (capw_last),
    .capw_ready    (capw_ready)
  );

  int errors = 0;

  task automatic fail(input string message);
    $display("ERROR %0t: %s", $realtime, message);
    errors++;
  endtask

  // PHY model, edge aligned: low nibble and RX_DV from the rising edge of
  // RXC, high nibble and RX_DV xor RX_ER from the falling edge
  logic [7:0] phy_byte = 8'hDD;
  logic       phy_dv = 1'b0, phy_er = 1'b0;

  always @(clk) begin
    if (clk) begin
      rgmii_rxd    <= phy_byte[3:0];
      rgmii_rx_ctl <= phy_dv;
    end else begin
      rgmii_rxd    <= phy_byte[7:4];
      rgmii_rx_ctl <= phy_dv ^ phy_er;
    end
  end

  // Idle carries link up, 1000 Mb/s, full duplex
  task automatic idle(input int count);
    repeat (count) begin
      @(negedge clk);
      #2;
      phy_dv   = 1'b0;
      phy_er   = 1'b0;
      phy_byte = 8'hDD;
    end
  endtask

  // One byte per cycle, set between the edges
  task automatic put(input logic [7:0] value, input bit dv, input bit er);
    @(negedge clk);
    #2;
    phy_byte = value;
    phy_dv   = dv;
    phy_er   = er;
  endtask

  // Expected outputs
  typedef logic [15:0][31:0] record_t;

  record_t     expected_records[$];
  rx_event_t   expected_events[$];

  int frames_sent = 0, bytes_sent = 0, fcs_errors = 0, runts = 0, oversize = 0;
  int vlans = 0, non_ipv4 = 0, not_classified = 0, mismatches = 0;
  int events_sent = 0, event_drops = 0, capture_drops = 0, fragments = 0, code_errors = 0;

  // Tuple table model
  logic [15:0] base = 16'h8000;
  logic [3:0]  table_generation [2048];
  logic [4:0]  table_hash [2048];

  task automatic clear_table();
    for (int i = 0; i < 2048; i++) table_hash[i] = 5'd0;
  endtask

  function automatic logic [4:0] tuple_hash(input logic [31:0] source, input logic [31:0] destination,
                                           input logic [15:0] port);
    logic [31:0] mix;
    logic [15:0] fold;
    logic [4:0]  hash;
    mix  = source ^ destination;
    fold = mix[31:16] ^ mix[15:0] ^ {port[7:0], port[15:8]};
    hash = fold[4:0] ^ fold[9:5] ^ fold[14:10] ^ {4'd0, fold[15]};
    return hash == 5'd0 ? 5'd1 : hash;
  endfunction

  // Frame builders
  typedef byte unsigned bytes_t[$];

  function automatic bytes_t tcp_frame(input bit with_tag, input logic [15:0] tci, input int ihl,
                                       input logic [31:0] source, input logic [31:0] destination,
                                       input logic [15:0] source_port, input logic [15:0] destination_port,
                                       input logic [31:0] seq, input logic [31:0] ack,
                                       input logic [7:0] flags, input int payload, input int doff);
    bytes_t frame;
    int     total;
    total = ihl * 4 + doff * 4 + payload;
    frame = {8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h01, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h02};
    if (with_tag) frame = {frame, 8'h81, 8'h00, tci[15:8], tci[7:0]};
    frame = {frame, 8'h08, 8'h00};
    frame = {frame, 8'(8'h40 | ihl), 8'h00, total[15:8], total[7:0], 8'h12, 8'h34, 8'h40, 8'h00,
             8'h40, 8'h06, 8'h00, 8'h00,
             source[31:24], source[23:16], source[15:8], source[7:0],
             destination[31:24], destination[23:16], destination[15:8], destination[7:0]};
    for (int i = 20; i < ihl * 4; i++) frame.push_back(8'h01);
    frame = {frame, source_port[15:8], source_port[7:0], destination_port[15:8], destination_port[7:0],
             seq[31:24], seq[23:16], seq[15:8], seq[7:0], ack[31:24], ack[23:16], ack[15:8], ack[7:0],
             8'(doff << 4), flags, 8'hFF, 8'hFF, 8'h00, 8'h00, 8'h00, 8'h00};
    for (int i = 20; i < doff * 4; i++) frame.push_back(8'h01);
    for (int i = 0; i < payload; i++) frame.push_back(8'($urandom));
    while (frame.size() < 60) frame.push_back(8'h00);
    return frame;
  endfunction

  function automatic bytes_t arp_frame();
    bytes_t frame;
    frame = {8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h03, 8'h08, 8'h06};
    for (int i = 0; i < 46; i++) frame.push_back(8'(i));
    return frame;
  endfunction

  // Expected record and event of a frame, with the classifier rules
  function automatic int get16(input bytes_t frame, input int at);
    return at + 1 < frame.size() ? {frame[at], frame[at+1]} : 0;
  endfunction

  function automatic logic [31:0] get32(input bytes_t frame, input int at);
    return {frame[at], frame[at+1], frame[at+2], frame[at+3]};
  endfunction

  function automatic void expect_frame(input bytes_t frame, input bit fcs_bad, input logic [47:0] first_time,
                                       input bit event_dropped);
    record_t     record;
    rx_event_t   expected_event;
    int          size, l3, start, length, ihl, total, doff, l4, payload, port_offset;
    bit          with_tag, ipv4, header_ok, candidate, in_range, classified;
    logic [15:0] tci, source_port, destination_port, other_port;
    logic [10:0] flow;
    logic [3:0]  generation;
    logic [4:0]  hash;
    logic [7:0]  flags;

    size      = frame.size();
    with_tag    = size >= 14 && frame[12] == 8'h81 && frame[13] == 8'h00;
    l3        = with_tag ? 18 : 14;
    tci       = with_tag ? 16'(get16(frame, 14)) : 16'd0;
    ipv4      = size > l3 && get16(frame, l3 - 2) == 16'h0800;
    header_ok = ipv4 && frame[l3][7:4] == 4'd4 && frame[l3][3:0] >= 4'd5;
    start     = ipv4 ? l3 : 0;
    length    = size + 4 > 2047 ? 2047 : size + 4;

    // Classifier
    candidate = 1'b0;
    in_range  = 1'b0;
    if (header_ok && size >= l3 + 20) begin
      ihl   = frame[l3][3:0];
      total = get16(frame, l3 + 2);
      l4    = l3 + ihl * 4;
      if (size >= l4 + 20) begin
        doff      = frame[l4 + 12][7:4];
        payload   = total - ihl * 4 - doff * 4;
        candidate = frame[l3 + 9] == 8'd6 && (get16(frame, l3 + 6) & 16'h3FFF) == 0 && doff >= 5
                    && payload >= 0 && size >= l3 + total && !fcs_bad;
        source_port      = 16'(get16(frame, l4));
        destination_port = 16'(get16(frame, l4 + 2));
        if (source_port >= base && 32'(source_port) < 32'(base) + 32768) begin
          in_range    = 1'b1;
          port_offset = source_port - base;
          other_port  = destination_port;
        end else if (destination_port >= base && 32'(destination_port) < 32'(base) + 32768) begin
          in_range    = 1'b1;
          port_offset = destination_port - base;
          other_port  = source_port;
        end
      end
    end

    classified = 1'b0;
    if (candidate && in_range) begin
      flow       = 11'(port_offset);
      generation = 4'(port_offset >> 11);
      hash       = tuple_hash(get32(frame, l3 + 12), get32(frame, l3 + 16), other_port);
      if (table_hash[flow] == 5'd0 || table_generation[flow] != generation) begin
        classified              = 1'b1;
        table_hash[flow]        = hash;
        table_generation[flow]  = generation;
      end else if (table_hash[flow] == hash) begin
        classified = 1'b1;
      end else begin
        mismatches++;
      end
    end

    // Record
    record[0] = first_time[31:0];
    record[1] = {ipv4, with_tag, fcs_bad, PORT, 11'(length), first_time[47:32]};
    record[2] = {classified, classified ? generation : 4'd0, classified ? flow : 11'd0, tci};
    for (int i = 3; i < 16; i++) begin
      for (int j = 0; j < 4; j++) begin
        int at;
        at = start + (i - 3) * 4 + j;
        record[i][8*j +: 8] = at < size ? frame[at] : 8'd0;
      end
    end
    expected_records.push_back(record);

    // Event
    if (classified) begin
      flags                     = frame[l4 + 13];
      expected_event.flow       = flow;
      expected_event.generation = generation;
      expected_event.syn        = flags[TCP_SYN];
      expected_event.fin        = flags[TCP_FIN];
      expected_event.ack_flag   = flags[TCP_ACK];
      expected_event.rst_flag   = flags[TCP_RST];
      expected_event.seq        = get32(frame, l4 + 4);
      expected_event.seq_end    = get32(frame, l4 + 4) + 32'(payload) + 32'(flags[TCP_SYN]) + 32'(flags[TCP_FIN]);
      expected_event.ack        = get32(frame, l4 + 8);
      expected_event.ts_last    = 32'(first_time + 48'(8 + size + 3));
      if (event_dropped) event_drops++;
      else begin
        expected_events.push_back(expected_event);
        events_sent++;
      end
    end

    // Counters
    frames_sent++;
    bytes_sent += size + 4;
    if (fcs_bad) fcs_errors++;
    if (size + 4 < 64) runts++;
    if (size + 4 > (with_tag ? 1522 : 1518)) oversize++;
    if (with_tag) vlans++;
    if (!ipv4) non_ipv4++;
    if (!classified) not_classified++;
  endfunction

  // Send a frame through the PHY model. The expected outputs are noted
  // first, because the record can leave before this task returns.
  task automatic send(input bytes_t frame, input bit bad_fcs = 1'b0, input bit code_error = 1'b0,
                      input bit expect_capture = 1'b1, input bit event_dropped = 1'b0,
                      input int overflow_report = 0);
    logic [31:0] crc;
    logic [47:0] first_time;
    crc = CRC_INIT;
    foreach (frame[i]) crc = crc32_byte(crc, frame[i]);
    crc = ~crc;
    if (bad_fcs) crc[5] = ~crc[5];

    // The first preamble byte is at the pins in the cycle after the
    // next rising edge, whose counter value is pin_time + 1
    @(negedge clk);
    first_time = pin_time + 48'd1;
    if (overflow_report != 0) begin
      record_t report;
      report[0] = first_time[31:0];
      report[1] = {3'd0, PORT, 11'd0, first_time[47:32]};
      report[2] = 32'h8000_0000;
      report[3] = {16'(overflow_report), 8'd0, REPORT_OVERFLOW};
      for (int i = 4; i < 16; i++) report[i] = 32'd0;
      expected_records.push_back(report);
    end

    // A dropped record still counts and still teaches the tuple table
    expect_frame(frame, bad_fcs || code_error, first_time, event_dropped);
    if (!expect_capture) begin
      void'(expected_records.pop_back());
      capture_drops++;
    end
    if (code_error) code_errors++;

    #2;
    phy_dv   = 1'b1;
    phy_er   = 1'b0;
    phy_byte = 8'h55;
    for (int i = 1; i < 7; i++) put(8'h55, 1'b1, 1'b0);
    put(8'hD5, 1'b1, 1'b0);
    foreach (frame[i]) put(frame[i], 1'b1, code_error && i == 20);
    for (int i = 0; i < 4; i++) put(crc[8*i +: 8], 1'b1, 1'b0);
    idle(12);
  endtask

  // Capture checker
  int      records_seen = 0, word_index = 0;
  record_t current, expected_record;

  always @(posedge clk_mem) begin
    if (capw_valid && capw_ready) begin
      current[word_index] = capw_data;
      if (capw_last != (word_index == 15)) fail("capw_last out of place");
      word_index = (word_index + 1) % 16;
      if (word_index == 0) begin
        if (expected_records.size() == 0) begin
          fail("unexpected capture record");
        end else begin
          expected_record = expected_records.pop_front();
          for (int i = 0; i < 16; i++) begin
            if (current[i] !== expected_record[i])
              fail($sformatf("record %0d word %0d is %08x, expected %08x", records_seen, i, current[i], expected_record[i]));
          end
        end
        records_seen++;
      end
    end
  end

  // Event checker
  always @(posedge clk) begin
    if (event_valid && event_ready) begin
      if (expected_events.size() == 0) fail("unexpected receive event");
      else begin
        rx_event_t expected;
        expected = expected_events.pop_front();
        if (rx_event !== expected) fail($sformatf("event %p, expected %p", rx_event, expected));
      end
    end
  end

  // Register access
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output logic error);
    @(negedge clk);
    reg_req_valid = 1'b1;
    reg_req_write = write;
    reg_req_addr  = address;
    reg_req_wdata = data;
    do @(negedge clk); while (!reg_req_ready_seen);
    reg_req_valid = 1'b0;
    while (!reg_rsp_valid) @(negedge clk);
    rdata = reg_rsp_rdata;
    error = reg_rsp_error;
    @(negedge clk);
  endtask

  // Request handshake seen on the rising edge
  logic reg_req_ready_seen = 1'b0;

  always @(posedge clk) reg_req_ready_seen <= reg_req_valid && reg_req_ready;

  // Every accepted request gets exactly one response
  int requests_open = 0, responses_seen = 0;

  always @(posedge clk) begin
    if (reg_req_valid && reg_req_ready) requests_open++;
    if (reg_rsp_valid && reg_rsp_ready) begin
      responses_seen++;
      if (requests_open == 0) fail("register response without a request");
      else requests_open--;
    end
  end

  task automatic reg_read_once(input logic [15:0] address, input logic [31:0] expected, input string name);
    int responses_before;
    responses_before = responses_seen;
    reg_read_check(address, expected, name);
    idle(20);
    if (responses_seen - responses_before != 1)
      fail($sformatf("%s read got %0d responses, expected exactly one", name, responses_seen - responses_before));
  endtask

  task automatic reg_read_check(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] rdata;
    logic        error;
    reg_access(1'b0, address, 32'd0, rdata, error);
    if (error || rdata !== expected) fail($sformatf("%s reads %0d (error %0d), expected %0d", name, rdata, error, expected));
  endtask

  task automatic wait_table_ready();
    logic [31:0] rdata;
    logic        error;
    do reg_access(1'b0, 16'h0004, 32'd0, rdata, error); while (!rdata[5] || !rdata[6]);
  endtask

  `include "tb_rx_port_events.svh"

  // Sequence
  initial begin
    logic [31:0] rdata;
    logic        error;
    bytes_t      frame;
    logic [15:0] client;

    clear_table();
    idle(20);
    rst = 1'b0;
    rst_mem = 1'b0;
    idle(20);
    wait_table_ready();
    if (!link_up) fail("link not up");

    // A counter read first, then BASE, each with one response
    reg_read_once(16'h0040, 32'd0, "FRAMES after power-up");
    reg_read_once(16'h0000, 32'h0000_8000, "BASE after a counter read");
    reg_read_once(16'h0064, 32'd0, "TUPLE_MISMATCH after power-up");
    reg_read_once(16'h0008, 32'd0, "CLEAR after a counter read");

    // Registers
    reg_read_check(16'h0000, 32'h0000_8000, "base after reset");
    reg_access(1'b1, 16'h0000, 32'h0000_9000, rdata, error);
    if (error) fail("base write refused");
    base = 16'h9000;
    clear_table();
    reg_read_check(16'h0000, 32'h0000_9000, "base");
    reg_access(1'b0, 16'h0010, 32'd0, rdata, error);
    if (!error || rdata != 0) fail("unknown offset accepted");
    reg_access(1'b1, 16'h0004, 32'd1, rdata, error);
    if (!error) fail("status write accepted");
    wait_table_ready();

    // Client to server, source port in range, then the reply direction
    client = 16'h9000 + 16'd2048 * 3 + 16'd17;
    send(tcp_frame(0, 0, 5, 32'h0A00_0001, 32'h0A00_0102, client, 16'd80, 32'h1000, 32'h0, 8'h02, 0, 5));
    send(tcp_frame(0, 0, 5, 32'h0A00_0102, 32'h0A00_0001, 16'd80, client, 32'h5000, 32'h1001, 8'h12, 0, 8));
    send(tcp_frame(0, 0, 5, 32'h0A00_0001, 32'h0A00_0102, client, 16'd80, 32'h1001, 32'h5001, 8'h18, 400, 5));

    // Tagged, options in the IPv4 header, FIN
    send(tcp_frame(1, 16'h2005, 6, 32'h0A00_0003, 32'h0A00_0104, 16'h9000 + 16'd5, 16'd443, 32'hFFFF_FFF0,
                   32'h77, 8'h11, 100, 5));

    // Outside the range on both ports
    send(tcp_frame(0, 0, 5, 32'h0A00_0001, 32'h0A00_0102, 16'd1234, 16'd80, 32'h1, 32'h2, 8'h10, 10, 5));
    send(tcp_frame(0, 0, 5, 32'h0A00_0001, 32'h0A00_0102, 16'h8FFF, 16'h1000, 32'h1, 32'h2, 8'h10, 10, 5));

    // Tuple mismatch, then a new generation of the same index learns afresh
    send(tcp_frame(0, 0, 5, 32'h0A00_0009, 32'h0A00_0102, client, 16'd80, 32'h1001, 32'h5001, 8'h10, 0, 5));
    send(tcp_frame(0, 0, 5, 32'h0A00_0009, 32'h0A00_0102, client + 16'd2048, 16'd80, 32'h9, 32'h0, 8'h02, 0, 5));

    // Non-IPv4, bad FCS, receive error, runt, oversize
    send(arp_frame());
    send(tcp_frame(0, 0, 5, 32'h0A00_0001, 32'h0A00_0102, client, 16'd80, 32'h1191, 32'h5001, 8'h10, 20, 5), 1'b1);
    send(tcp_frame(0, 0, 5, 32'h0A00_0001, 32'h0A00_0102, client, 16'd80, 32'h1191, 32'h5001, 8'h10, 20, 5), 1'b0, 1'b1);
    frame = arp_frame();
    frame = frame[0:39];
    send(frame);
    send(tcp_frame(0, 0, 5, 32'h0A00_0001, 32'h0A00_0102, 16'd1234, 16'd80, 32'h1, 32'h2, 8'h10, 1560, 5));

    // Fragment: bad preamble, no record
    put(8'h55, 1'b1, 1'b0);
    put(8'h12, 1'b1, 1'b0);
    put(8'h34, 1'b1, 1'b0);
    idle(12);
    fragments++;

    idle(200);
    if (expected_records.size() != 0) fail($sformatf("%0d records missing", expected_records.size()));
    if (expected_events.size() != 0) fail($sformatf("%0d events missing", expected_events.size()));

    // Engine FIFO full: each new event takes the output register over, so the
    // first two are dropped and the last one waits
    event_ready = 1'b0;
    send(tcp_frame(0, 0, 5, 32'h0A00_0001, 32'h0A00_0102, client, 16'd80, 32'h2000, 32'h5001, 8'h10, 0, 5),
         1'b0, 1'b0, 1'b1, 1'b1);
    send(tcp_frame(0, 0, 5, 32'h0A00_0001, 32'h0A00_0102, client, 16'd80, 32'h2000, 32'h5001, 8'h10, 0, 5),
         1'b0, 1'b0, 1'b1, 1'b1);
    send(tcp_frame(0, 0, 5, 32'h0A00_0001, 32'h0A00_0102, client, 16'd80, 32'h2000, 32'h5001, 8'h10, 0, 5));
    idle(20);
    event_ready = 1'b1;
    idle(200);
    if (expected_records.size() != 0) fail("records missing before the overflow test");

    event_meets_take(client);
    idle(200);

    // Capture FIFO overflow: 64 records in the FIFO, one in the output buffer
    capw_ready = 1'b0;
    for (int i = 0; i < 65; i++) send(arp_frame());
    for (int i = 0; i < 5; i++) send(arp_frame(), 1'b0, 1'b0, 1'b0);
    idle(100);
    capw_ready = 1'b1;
    for (int i = 0; i < 100 && expected_records.size() != 0; i++) idle(100);
    if (expected_records.size() != 0) fail($sformatf("%0d records missing after overflow", expected_records.size()));

    // The next record is preceded by the overflow report
    send(arp_frame(), 1'b0, 1'b0, 1'b1, 1'b0, 5);
    idle(200);
    if (expected_records.size() != 0) fail("overflow report or record missing");

    // Counters
    idle(50);
    reg_read_check(16'h0040, 32'(frames_sent), "frames");
    reg_read_check(16'h0044, 32'(bytes_sent), "bytes low");
    reg_read_check(16'h0048, 32'd0, "bytes high");
    reg_read_check(16'h004C, 32'(fcs_errors), "FCS errors");
    reg_read_check(16'h0050, 32'(runts), "runts");
    reg_read_check(16'h0054, 32'(oversize), "oversize");
    reg_read_check(16'h0058, 32'(vlans), "VLAN frames");
    reg_read_check(16'h005C, 32'(non_ipv4), "non-IPv4");
    reg_read_check(16'h0060, 32'(not_classified), "not classified");
    reg_read_check(16'h0064, 32'(mismatches), "tuple mismatches");
    reg_read_check(16'h0068, 32'(events_sent), "events");
    reg_read_check(16'h006C, 32'(event_drops), "event drops");
    reg_read_check(16'h0070, 32'(capture_drops), "capture drops");
    reg_read_check(16'h0074, 32'(fragments), "fragments");
    reg_read_check(16'h0078, 32'(code_errors), "code errors");
    if (mismatches != 1 || event_drops != 2 || capture_drops != 5) fail("scenario did not produce the intended cases");

    // Clearing
    reg_access(1'b1, 16'h0008, 32'd1, rdata, error);
    idle(40);
    reg_read_check(16'h0040, 32'd0, "frames after clear");

    if (requests_open != 0) fail($sformatf("%0d register requests without a response", requests_open));

    if (errors != 0) $fatal(1, "tb_rx_port: %0d errors", errors);
    $display("tb_rx_port: PASS, %0d records, %0d events", records_seen, events_sent);
    $finish;
  end

  initial begin
    #10ms;
    $fatal(1, "tb_rx_port: time-out");
  end

endmodule
