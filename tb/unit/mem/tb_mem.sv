`timescale 1ns / 1ps

// Unit testbench of tgen_mem_system
module tb_mem #(
  parameter int READ_LATENCY = 13
);
  import tgen_pkg::*;
  import tgen_mem_pkg::*;

  // Board traces only, the I/O wrappers model the FPGA pad delays
  localparam real BOARD_OUT = 0.75;
  localparam real BOARD_IN  = 0.75;
  localparam real CLOCK_OUT_DELAY = 2.4375;

  // Clocks and reset
  logic clk = 1'b0;
  logic clk_out = 1'b0;
  logic rst = 1'b1;

  always #3.75 clk = ~clk;
  always @(clk) clk_out <= #(CLOCK_OUT_DELAY) clk;

  logic [47:0] ts = '0;
  always @(posedge clk) ts <= ts + 1'b1;

  logic arm = 1'b0;
  logic session_abort = 1'b0;

  // Engine side
  logic [3:0]       slot_valid, slot_ready;
  logic [3:0][7:0]  slot;
  logic [3:0]       rec_valid, rec_ready;
  rec_msg_t [3:0]   rec_msg;
  logic [3:0]       store_we;
  logic [3:0][7:0]  store_slot;
  logic [3:0][3:0]  store_word;
  logic [3:0][31:0] store_data;

  // Capture side
  logic [3:0]       capw_valid, capw_last, capw_ready;
  logic [3:0][31:0] capw_data;
  logic [1:0]       report_valid, report_ready;
  report_t [1:0]    report;

  // Host side
  logic [1:0]       fill_valid, fill_ready;
  logic [1:0][31:0] fill_data;
  logic [1:0][15:0] fill_credits;
  logic [1:0]       fill_error;
  logic [1:0]       drain_valid, drain_last, drain_ready;
  logic [1:0][31:0] drain_data;

  logic        reg_req_valid = 1'b0, reg_req_ready, reg_req_write = 1'b0;
  logic [15:0] reg_req_addr = '0;
  logic [31:0] reg_req_wdata = '0;
  logic        reg_rsp_valid, reg_rsp_ready, reg_rsp_error;
  logic [31:0] reg_rsp_rdata;

  // SDRAM pins
  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0]  sdram_dqm;
  logic [31:0] sdram_dq_o, sdram_dq_oe, sdram_dq_i;

  tgen_mem_system #(
    .SDRAM_INIT_CYCLES    (200),
    .READ_LATENCY         (READ_LATENCY),
    .CAPTURE_FLUSH_CYCLES (400),
    .DRAIN_FLUSH_CYCLES   (4000)
  ) dut (.*);

  // Board delays in both directions
  logic [57:0] pins_fpga, pins_sdram;
  logic [31:0] model_dq, model_dq_at_fpga;
  logic        model_driven, model_driven_at_fpga;

  assign pins_fpga = {sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
                      sdram_ba, sdram_a, sdram_dqm, sdram_dq_o, sdram_dq_oe[0]};

  always @(pins_fpga) pins_sdram <= #(BOARD_OUT) pins_fpga;
  always @(model_dq or model_driven) begin
    model_dq_at_fpga     <= #(BOARD_IN) model_dq;
    model_driven_at_fpga <= #(BOARD_IN) model_driven;
  end

  assign sdram_dq_i = sdram_dq_oe[0] ? sdram_dq_o : (model_driven_at_fpga ? model_dq_at_fpga : 32'hzzzz_zzzz);

  tb_sdram_model #(.T_INIT(1000.0)) sdram (
    .clk           (pins_sdram[57]),
    .cke           (pins_sdram[56]),
    .cs_n          (pins_sdram[55]),
    .ras_n         (pins_sdram[54]),
    .cas_n         (pins_sdram[53]),
    .we_n          (pins_sdram[52]),
    .ba            (pins_sdram[51:50]),
    .a             (pins_sdram[49:37]),
    .dqm           (pins_sdram[36:33]),
    .dq_in         (pins_sdram[32:1]),
    .dq_in_driven  (pins_sdram[0]),
    .dq_out        (model_dq),
    .dq_out_driven (model_driven)
  );

  int errors = 0;
  int messages_checked = 0;
  int messages_expected = 0;
  int captures_checked = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("%0t FAIL: %s", $realtime, what);
    end
  endtask

  // Random stalls
  function automatic bit chance(input int percent);
    return ($urandom % 100) < percent;
  endfunction

  // Free slots, handed out in order per port
  logic [7:0] slot_next [4];

  initial for (int p = 0; p < 4; p++) slot_next[p] = 8'(p * 16);

  logic [3:0] slot_hold = '0;

  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (slot_valid[p] && slot_ready[p]) slot_next[p] <= slot_next[p] + 1'b1;
      slot_valid[p] <= !chance(20) && !slot_hold[p];
    end
  end

  always_comb for (int p = 0; p < 4; p++) slot[p] = slot_next[p];

  // Pending store model
  logic [31:0] store [4][256][16];

  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) if (store_we[p]) store[p][store_slot[p]][store_word[p]] <= store_data[p];
  end

  // Record messages
  rec_msg_t messages [4][$];

  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (rec_valid[p] && rec_ready[p]) messages[p].push_back(rec_msg[p]);
      rec_ready[p] <= !chance(30);
    end
  end

  // With many records in flight, slots are reused before the end of a test, so
  // each message is checked against the store as soon as it arrives
  bit live_check = 1'b0;

  always @(negedge clk) if (live_check) for (int p = 0; p < 4; p++) check_messages(p);

  // Fill words, sent in order from the queue
  logic [31:0] fill_queue [2][$];
  int          fill_index [2];

  initial begin
    fill_valid = '0;
    fill_data  = '0;
    fill_index[0] = 0;
    fill_index[1] = 0;
  end

  // Capture records and reports
  logic [31:0] capture_queue [4][$];
  report_t     report_queue [2][$];

  // Drain output
  logic [31:0] drain_words [2][$];
  logic [31:0] drain_blocks [2][$][$];

  always @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (drain_valid[c] && drain_ready[c]) drain_words[c].push_back(drain_data[c]);
      drain_ready[c] <= !chance(25);
    end
  end

  // Register access
  assign reg_rsp_ready = 1'b1;

  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    // Drive and sample on the falling edge, clear of the rising edge updates
    @(negedge clk);
    reg_req_valid = 1'b1;
    reg_req_write = write;
    reg_req_addr  = addr;
    reg_req_wdata = wdata;
    while (!reg_req_ready) @(negedge clk);
    @(negedge clk);
    reg_req_valid = 1'b0;
    while (!reg_rsp_valid) @(negedge clk);
    rdata = reg_rsp_rdata;
    error = reg_rsp_error;
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        error;
    reg_access(1'b1, addr, wdata, rdata, error);
    check(!error, $sformatf("write to %h answered with an error", addr));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] rdata);
    logic error;
    reg_access(1'b0, addr, '0, rdata, error);
    check(!error, $sformatf("read of %h answered with an error", addr));
  endtask

  // Byte-wise CRC-32, written apart from the RTL's word-wide function
  function automatic logic [31:0] crc_bytes(input logic [31:0] crc, input logic [31:0] word);
    for (int b = 0; b < 4; b++) begin
      crc = crc ^ {24'd0, word[8*b +: 8]};
      for (int i = 0; i < 8; i++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return crc;
  endfunction

  typedef logic [15:0][31:0] record_t;

  function automatic record_t tcp_record(input int flow, input logic [7:0] flags, input logic [31:0] seq,
                                         input logic [31:0] ack, input int payload, input int data_offset);
    logic [7:0] bytes [64];
    record_t    r;
    int         total;
    total = 20 + data_offset * 4 + payload;
    for (int i = 0; i < 64; i++) bytes[i] = 8'(i * 7 + flow);
    {bytes[3], bytes[2], bytes[1], bytes[0]} = {1'b0, 1'b1, 1'b0, 4'd1, 11'(flow), 11'(total + 18), 1'b0, REC_TCP};
    {bytes[7], bytes[6], bytes[5], bytes[4]} = 32'(1000 + flow);
    {bytes[11], bytes[10], bytes[9], bytes[8]} = 32'(flow * 3);
    bytes[12] = 8'h45;
    bytes[14] = 8'(total >> 8);
    bytes[15] = 8'(total);
    {bytes[36], bytes[37], bytes[38], bytes[39]} = seq;
    {bytes[40], bytes[41], bytes[42], bytes[43]} = ack;
    bytes[44] = 8'(data_offset << 4);
    bytes[45] = flags;
    for (int w = 0; w < 16; w++) r[w] = {bytes[4*w+3], bytes[4*w+2], bytes[4*w+1], bytes[4*w]};
    return r;
  endfunction

  function automatic record_t typed_record(input logic [1:0] kind, input int flow);
    record_t r;
    for (int w = 0; w < 16; w++) r[w] = 32'(flow * 65536 + w * 17 + 5);
    r[0] = {7'd0, 11'(flow), 11'd64, 1'b0, kind};
    return r;
  endfunction

  // Expected record messages per port
  typedef struct {
    record_t    main;
    record_t    extension;
    bit         has_ext;
    logic [31:0] seq, seq_end, ack;
    logic [7:0]  flags;
  } expect_t;

  expect_t expected [4][$];

  function automatic expect_t expect_of(input record_t r);
    expect_t e;
    int      total, offset;
    e.main    = r;
    e.has_ext = 1'b0;
    e.seq     = '0;
    e.seq_end = '0;
    e.ack     = '0;
    e.flags   = '0;
    if (r[0][1:0] == REC_TCP) begin
      total   = int'({r[3][23:16], r[3][31:24]});
      offset  = int'(r[11][7:4]);
      e.seq   = {r[9][7:0], r[9][15:8], r[9][23:16], r[9][31:24]};
      e.ack   = {r[10][7:0], r[10][15:8], r[10][23:16], r[10][31:24]};
      e.flags = r[11][15:8];
      e.seq_end = e.seq + 32'(total - 20 - offset * 4) + 32'(e.flags[TCP_SYN]) + 32'(e.flags[TCP_FIN]);
    end
    return e;
  endfunction

  // Block of records, pushed to a fill queue, optionally with a bad CRC
  bit paced = 1'b0;

  longint paced_words [2];

  task automatic send_word(input int channel, input logic [31:0] word);
    if (paced) begin
      host_queue[channel].push_back(word);
      paced_words[channel]++;
    end else begin
      fill_queue[channel].push_back(word);
    end
  endtask

  task automatic send_block(input int channel, input int port, input int sequence_number,
                            input record_t records [$], input bit bad_crc, input bit expect_records);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    foreach (records[i]) for (int w = 0; w < 16; w++) crc = crc_bytes(crc, records[i][w]);
    crc = ~crc ^ (bad_crc ? 32'h0000_0100 : 32'h0);
    send_word(channel, BLOCK_MAGIC);
    send_word(channel, {6'd0, 10'(records.size()), 5'd0, 1'b0, 2'(port), BLOCK_VERSION});
    send_word(channel, 32'(sequence_number));
    send_word(channel, crc);
    for (int w = 4; w < 16; w++) send_word(channel, '0);
    foreach (records[i]) for (int w = 0; w < 16; w++) send_word(channel, records[i][w]);

    if (expect_records) begin
      int i;
      i = 0;
      while (i < records.size()) begin
        expect_t e;
        e = expect_of(records[i]);
        if (records[i][0][1:0] == REC_TCP && e.flags[TCP_SYN] && i + 1 < records.size()
            && records[i+1][0][1:0] == REC_EXT) begin
          e.has_ext   = 1'b1;
          e.extension = records[i+1];
          i++;
        end
        expected[port].push_back(e);
        messages_expected++;
        i++;
      end
    end
  endtask

  // Host words that wait for credits. A word moves into the fill queue only
  // within the credits granted, and the queue stands for the 8 KB fill buffer,
  // so it must never hold more than 2048 words.
  logic [31:0] host_queue [2][$];
  longint      host_sent [2];
  longint      credit_total [2];
  logic [15:0] credit_seen [2];
  int          buffer_peak [2];

  task automatic credit_restart();
    for (int c = 0; c < 2; c++) begin
      host_queue[c].delete();
      host_sent[c]    = 0;
      credit_total[c] = 32;
      credit_seen[c]  = 16'd32;
      buffer_peak[c]  = 0;
      paced_words[c]  = 0;
    end
  endtask

  initial credit_restart();

  always @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      int buffered;
      credit_total[c] += longint'(16'(fill_credits[c] - credit_seen[c]));
      credit_seen[c]   = fill_credits[c];
      if (host_queue[c].size() != 0 && host_sent[c] < credit_total[c] * 64 && !chance(10)) begin
        fill_queue[c].push_back(host_queue[c].pop_front());
        host_sent[c]++;
      end
      buffered = fill_queue[c].size() - fill_index[c];
      if (buffered > buffer_peak[c]) buffer_peak[c] = buffered;
      if (buffered > 2048) check(1'b0, $sformatf("channel %0d: %0d words in the fill buffer", c, buffered));
    end
  end

  // Fill driver
  always @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (!fill_valid[c] || fill_ready[c]) begin
        if (fill_valid[c] && fill_ready[c]) fill_index[c] = fill_index[c] + 1;
        if (fill_index[c] < fill_queue[c].size() && !chance(15)) begin
          fill_valid[c] <= 1'b1;
          fill_data[c]  <= fill_queue[c][fill_index[c]];
        end else begin
          fill_valid[c] <= 1'b0;
        end
      end
    end
  end

  // Capture driver
  int capture_index [4];
  logic [31:0] capture_source [4][$];

  initial for (int p = 0; p < 4; p++) capture_index[p] = 0;

  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!capw_valid[p] || capw_ready[p]) begin
        if (capw_valid[p] && capw_ready[p]) capture_index[p] = capture_index[p] + 1;
        if (capture_index[p] < capture_source[p].size() && !chance(10)) begin
          capw_valid[p] <= 1'b1;
          capw_data[p]  <= capture_source[p][capture_index[p]];
          capw_last[p]  <= capture_index[p] % 16 == 15;
        end else begin
          capw_valid[p] <= 1'b0;
        end
      end
    end
  end

  initial begin
    capw_valid = '0;
    capw_last  = '0;
    capw_data  = '0;
  end

  // Report driver
  int report_index [2];
  report_t report_source [2][$];

  initial begin
    report_valid = '0;
    report = '0;
    report_index[0] = 0;
    report_index[1] = 0;
  end

  always @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (!report_valid[k] || report_ready[k]) begin
        if (report_valid[k] && report_ready[k]) report_index[k] = report_index[k] + 1;
        if (report_index[k] < report_source[k].size()) begin
          report_valid[k] <= 1'b1;
          report[k]       <= report_source[k][report_index[k]];
        end else begin
          report_valid[k] <= 1'b0;
        end
      end
    end
  end

  function automatic record_t capture_record(input int port, input int number);
    record_t r;
    for (int w = 0; w < 16; w++) r[w] = 32'(port * 32'h0100_0000 + number * 256 + w);
    r[1][28:27] = 2'(port);
    r[1][26:16] = 11'd100;
    return r;
  endfunction

  // Expected capture records per port, in ring order, and reports apart from them
  record_t capture_expected [4][$];
  report_t report_expected [4][$];

  task automatic push_capture(input int port, input int number);
    record_t r;
    r = capture_record(port, number);
    for (int w = 0; w < 16; w++) capture_source[port].push_back(r[w]);
  endtask

  // Message check against the expected records and the pending store
  task automatic check_messages(input int port);
    while (messages[port].size() != 0) begin
      rec_msg_t m;
      expect_t  e;
      m = messages[port].pop_front();
      if (expected[port].size() == 0) begin
        check(1'b0, $sformatf("port %0d: message for slot %0d not expected", port, m.slot));
        continue;
      end
      e = expected[port].pop_front();
      messages_checked++;
      check(m.word0 == e.main[0], $sformatf("port %0d slot %0d: word0 %h, expected %h", port, m.slot, m.word0, e.main[0]));
      check(m.gap == e.main[1] && m.awaited == e.main[2], $sformatf("port %0d slot %0d: gap or awaited", port, m.slot));
      check(m.seq == e.seq && m.seq_end == e.seq_end && m.ack == e.ack && m.tcp_flags == e.flags,
            $sformatf("port %0d slot %0d: seq %h end %h ack %h flags %h, expected %h %h %h %h", port, m.slot,
                      m.seq, m.seq_end, m.ack, m.tcp_flags, e.seq, e.seq_end, e.ack, e.flags));
      check(m.ext == e.has_ext, $sformatf("port %0d slot %0d: ext %0d", port, m.slot, m.ext));
      for (int w = 0; w < 16; w++) begin
        check(store[port][m.slot][w] == e.main[w], $sformatf("port %0d slot %0d word %0d in the store", port, m.slot, w));
        if (e.has_ext) check(store[port][m.ext_slot][w] == e.extension[w],
                             $sformatf("port %0d ext slot %0d word %0d in the store", port, m.ext_slot, w));
      end
    end
  endtask

  // Capture block check
  int drain_sequence [4];

  initial for (int p = 0; p < 4; p++) drain_sequence[p] = 0;

  task automatic check_drain(input int channel, output int blocks);
    blocks = 0;
    while (drain_words[channel].size() >= 16) begin
      int          count, port;
      logic [31:0] header [16];
      logic [31:0] crc;
      for (int w = 0; w < 16; w++) header[w] = drain_words[channel][w];
      count = int'(header[1][25:16]);
      port  = int'(header[1][9:8]);
      if (drain_words[channel].size() < 16 + count * 16) break;
      for (int w = 0; w < 16; w++) void'(drain_words[channel].pop_front());
      blocks++;
      check(header[0] == BLOCK_MAGIC, "capture block magic");
      check(header[1][7:0] == BLOCK_VERSION && header[1][10] == 1'b1 && port / 2 == channel,
            $sformatf("capture block word 1 %h", header[1]));
      check(header[2] == 32'(drain_sequence[port]),
            $sformatf("port %0d block sequence %0d, expected %0d", port, header[2], drain_sequence[port]));
      drain_sequence[port]++;
      crc = 32'hFFFF_FFFF;
      for (int r = 0; r < count; r++) begin
        record_t got, want;
        for (int w = 0; w < 16; w++) begin
          got[w] = drain_words[channel].pop_front();
          crc = crc_bytes(crc, got[w]);
        end
        if (got[1][26:16] == 11'd0) begin
          report_t rep;
          if (report_expected[port].size() == 0) begin
            check(1'b0, $sformatf("port %0d: report record not expected", port));
          end else begin
            rep = report_expected[port].pop_front();
            captures_checked++;
            check(got[1][28:27] == rep.port && got[2] == {1'b1, rep.generation, rep.flow, 16'd0}
                  && got[3] == {rep.count, 8'd0, rep.kind} && got[15:4] == '0,
                  $sformatf("port %0d report record %h %h %h", port, got[1], got[2], got[3]));
          end
        end else if (capture_expected[port].size() == 0) begin
          check(1'b0, $sformatf("port %0d: capture record not expected", port));
        end else begin
          want = capture_expected[port].pop_front();
          captures_checked++;
          check(got == want, $sformatf("port %0d capture record %0d: word0 %h, expected %h", port, r, got[0], want[0]));
        end
      end
      check(~crc == header[3], $sformatf("port %0d capture block CRC %h, computed %h", port, header[3], ~crc));
    end
  endtask

  // Every expected message of a port has been seen
  task automatic wait_drained(input int port, input int limit);
    int waited;
    waited = 0;
    while (expected[port].size() != 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(expected[port].size() == 0, $sformatf("port %0d: %0d messages missing", port, expected[port].size()));
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_messages(input int port, input int count, input int limit);
    int waited;
    waited = 0;
    while (messages[port].size() < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(messages[port].size() >= count, $sformatf("port %0d: %0d of %0d messages", port, messages[port].size(), count));
  endtask

  `include "tb_mem_fill_errors.svh"
  `include "tb_mem_capture_start.svh"
  `include "tb_mem_syn_last.svh"

  // Stimulus
  initial begin
    logic [31:0] value;
    record_t     block [$];
    logic        error;
    int          blocks, fill_words;
    logic [31:0] captured_before, ring_read_position, read_value, capture_start;
    longint      credit_before;
    int          room_records;

    // CRC reference vector, "12345678"
    check(~crc_bytes(crc_bytes(32'hFFFF_FFFF, 32'h3433_3231), 32'h3837_3635) == 32'h9AE0_DAAF, "testbench CRC");
    check(~crc32_word(crc32_word(CRC_INIT, 32'h3433_3231), 32'h3837_3635) == 32'h9AE0_DAAF, "RTL CRC function");

    wait_cycles(20);
    rst = 1'b0;

    do reg_read(16'h0090, value); while (!value[8]);

    // A small capture ring on port 1, which records must wait for
    reg_write(16'h0054, 32'h0000_0200);
    reg_read(16'h0054, value);
    check(value == 32'h0000_0200, "capture size of port 1");
    reg_read(16'h0040, value);
    check(value == 32'h0400_0000, "capture base of port 0 after reset");
    reg_read(16'h0030, value);
    check(value == 32'h0300_0000, "replay base of port 3 after reset");
    reg_access(1'b0, 16'h0100, '0, value, error);
    check(error && value == 0, "unknown offset answers with an error");

    arm = 1'b1;
    do reg_read(16'h0090, value); while (!value[9]);
    reg_read(16'h0094, value);
    check(value == {16'd32, 16'd32}, $sformatf("credits after arm %h", value));

    // Block with a SYN and its extension, data, raw and end of stream records
    $display("%0t fill of port 0", $realtime);
    block = {};
    block.push_back(tcp_record(1, 8'h02, 32'h1000_0000, 32'h0, 0, 12));
    block.push_back(typed_record(REC_EXT, 1));
    block.push_back(tcp_record(1, 8'h10, 32'h1000_0001, 32'h2000_0001, 100, 8));
    block.push_back(tcp_record(2, 8'h11, 32'hFFFF_FFF0, 32'h5, 300, 5));
    block.push_back(typed_record(REC_RAW, 3));
    block.push_back(typed_record(REC_END, 0));
    send_block(0, 0, 0, block, 1'b0, 1'b1);

    // Port 1, then port 0 again starting inside a line
    block = {};
    for (int i = 0; i < 5; i++) block.push_back(tcp_record(10 + i, 8'h18, 32'(i * 1000), 32'(i), 10 * i, 5 + i % 4));
    send_block(0, 1, 0, block, 1'b0, 1'b1);
    block = {};
    block.push_back(tcp_record(20, 8'h12, 32'h7000_0000, 32'h1, 0, 8));
    block.push_back(tcp_record(20, 8'h10, 32'h7000_0001, 32'h2, 1, 5));
    block.push_back(tcp_record(21, 8'h02, 32'h7100_0000, 32'h0, 0, 10));
    block.push_back(typed_record(REC_EXT, 21));
    send_block(0, 0, 1, block, 1'b0, 1'b1);

    wait_messages(0, 8, 20000);
    wait_messages(1, 5, 20000);
    wait_cycles(50);
    check_messages(0);
    check_messages(1);

    // A bad CRC, then garbage, then a good block
    $display("%0t bad fill blocks", $realtime);
    block = {};
    for (int i = 0; i < 4; i++) block.push_back(tcp_record(30 + i, 8'h10, 32'(i), 32'(i), 4, 5));
    send_block(0, 0, 2, block, 1'b1, 1'b0);
    for (int i = 0; i < 5; i++) fill_queue[0].push_back(32'hDEAD_0000 + 32'(i));
    block = {};
    for (int i = 0; i < 2; i++) block.push_back(tcp_record(40 + i, 8'h10, 32'(i), 32'(i), 4, 5));
    send_block(0, 0, 3, block, 1'b0, 1'b1);
    wait_messages(0, 2, 20000);
    wait_cycles(200);
    check_messages(0);
    check(expected[0].size() == 0, "records left over on port 0");
    reg_read(16'h0088, value);
    check(value == 2, $sformatf("fill errors of channel 0: %0d", value));
    reg_read(16'h0080, value);
    check(value == 4, $sformatf("fill blocks of channel 0: %0d", value));
    reg_read(16'h0090, value);
    check(value[1:0] == 2'b01, $sformatf("fill error status %h", value));
    reg_write(16'h0090, 32'h1);
    reg_read(16'h0090, value);
    check(value[1:0] == 2'b00, "fill error status cleared");

    // Pointers of port 0, 6 + 4 + 2 good records in the ring
    reg_read(16'h0008, value);
    check(value == 12 * 64, $sformatf("replay write pointer of port 0: %h", value));
    reg_read(16'h000C, value);
    check(value == 12 * 64, $sformatf("replay read pointer of port 0: %h", value));

    // Credits of channel 0 once every word is settled
    fill_words = fill_queue[0].size();
    reg_read(16'h0094, value);
    check(value[15:0] == 16'(32 + fill_words / 64), $sformatf("credits of channel 0: %0d for %0d words", value[15:0], fill_words));

    fill_error_kinds();

    // Channel 1 to port 2, nine records
    $display("%0t fill of port 2", $realtime);
    block = {};
    for (int i = 0; i < 9; i++) block.push_back(tcp_record(50 + i, 8'h10, 32'(i * 77), 32'(i), i, 5));
    send_block(1, 2, 0, block, 1'b0, 1'b1);
    block = {};
    block.push_back(tcp_record(60, 8'h10, 32'd9, 32'd9, 9, 5));
    send_block(1, 3, 0, block, 1'b0, 1'b1);
    wait_messages(2, 9, 20000);
    wait_messages(3, 1, 20000);
    wait_cycles(50);
    check_messages(2);
    check_messages(3);

    // Capture records and a report
    $display("%0t capture", $realtime);
    for (int i = 0; i < 20; i++) begin
      push_capture(2, i);
      capture_expected[2].push_back(capture_record(2, i));
    end
    report_source[1].push_back('{kind: REPORT_TIMED_OUT, port: 2'd3, flow: 11'd5, generation: 4'd2, count: 16'd0});
    report_expected[3].push_back(report_source[1][0]);
    for (int i = 0; i < 3; i++) begin
      push_capture(3, i);
      capture_expected[3].push_back(capture_record(3, i));
    end
    for (int i = 0; i < 5; i++) begin
      push_capture(0, i);
      capture_expected[0].push_back(capture_record(0, i));
    end
    for (int i = 0; i < 12; i++) begin
      push_capture(1, i);
      capture_expected[1].push_back(capture_record(1, i));
    end

    // Port 1's ring holds 7 records, so the other 5 wait for the drain
    wait_cycles(14000);
    check_drain(0, blocks);
    check(blocks == 3, $sformatf("channel 0 sent %0d blocks", blocks));
    check_drain(1, blocks);
    check(blocks == 3, $sformatf("channel 1 sent %0d blocks", blocks));
    check(report_expected[3].size() == 0, "report record of port 3 missing");
    for (int p = 0; p < 4; p++) check(capture_expected[p].size() == 0,
                                      $sformatf("port %0d: %0d capture records missing", p, capture_expected[p].size()));
    reg_read(16'h00A4, value);
    check(value == 0, $sformatf("capture records dropped on port 1: %0d", value));
    reg_read(16'h00C8, value);
    check(value == 2, $sformatf("capture blocks of port 2: %0d", value));
    reg_read(16'h0068, value);
    check(value == 20 * 64, $sformatf("capture write pointer of port 2: %h", value));


    // Disarm, refused ring sizes and smaller rings for the tests below
    $display("%0t disarm and re-arm", $realtime);
    arm = 1'b0;
    do reg_read(16'h0090, value); while (value[9]);
    reg_access(1'b1, 16'h0034, 32'h0000_0300, value, error);
    check(error, "a ring size of three lines is refused");
    reg_access(1'b1, 16'h0034, 32'h0000_0100, value, error);
    check(error, "a ring size of one line is refused");
    reg_read(16'h0034, value);
    check(value == 32'h0100_0000, $sformatf("replay size of port 3 after refused writes: %h", value));
    reg_write(16'h0034, 32'h0000_0200);
    for (int p = 0; p < 3; p++) reg_write(16'(16'h0004 + 16 * p), 32'h0002_0000);
    reg_write(16'h0044, 32'h0000_0800);
    reg_read(16'h0024, value);
    check(value == 32'h0002_0000, $sformatf("replay size of port 2: %h", value));

    arm = 1'b1;
    do reg_read(16'h0090, value); while (!value[9]);
    // A re-arm clears the replay rings only; capture rings and drain block
    // numbers run on from the first session
    for (int p = 0; p < 4; p++) begin
      reg_read(16'(16'h0008 + 16 * p), value);
      check(value == 0, $sformatf("replay ring of port %0d: write pointer %h after re-arm", p, value));
      reg_read(16'(16'h000C + 16 * p), value);
      check(value == 0, $sformatf("replay ring of port %0d: read pointer %h after re-arm", p, value));
      reg_read(16'(16'h0048 + 16 * p), value);
      reg_read(16'(16'h004C + 16 * p), read_value);
      check(value == read_value, $sformatf("capture ring of port %0d not drained across the re-arm: %h, %h",
                                           p, value, read_value));
    end
    reg_read(16'h0094, value);
    check(value == {16'd32, 16'd32}, $sformatf("credits after re-arm %h", value));
    credit_restart();
    paced      = 1'b1;
    live_check = 1'b1;

    // Replay ring of port 3 holds seven records, so ten blocks of five wrap it
    // six times, with a SYN and its extension in every block
    $display("%0t replay ring wrap-around", $realtime);
    for (int b = 0; b < 10; b++) begin
      block = {};
      block.push_back(tcp_record(100 + b, 8'h10, 32'(b * 5000), 32'(b), b, 5));
      block.push_back(tcp_record(200 + b, 8'h02, 32'(b * 5000 + 1), 32'h0, 0, 12));
      block.push_back(typed_record(REC_EXT, 200 + b));
      block.push_back(tcp_record(300 + b, 8'h18, 32'(b * 5000 + 2), 32'(b + 7), 3 * b, 8));
      block.push_back(typed_record(REC_RAW, 400 + b));
      send_block(1, 3, b, block, 1'b0, 1'b1);
    end
    wait_drained(3, 200000);
    reg_read(16'h0038, value);
    check(value == 32'(50 % 8 * 64), $sformatf("replay write pointer of port 3 after wrapping: %h", value));

    // Capture ring of port 0 holds 31 records, 80 records in rounds of 8 wrap it
    $display("%0t capture ring wrap-around", $realtime);
    reg_read(16'h00A0, value);
    captured_before = value;
    reg_read(16'h0048, capture_start);
    for (int round = 0; round < 10; round++) begin
      for (int i = 0; i < 8; i++) begin
        push_capture(0, 100 + 8 * round + i);
        capture_expected[0].push_back(capture_record(0, 100 + 8 * round + i));
      end
      wait_cycles(1500);
    end
    wait_cycles(8000);
    check_drain(0, blocks);
    check(capture_expected[0].size() == 0, $sformatf("port 0: %0d capture records missing after wrapping",
                                                     capture_expected[0].size()));
    reg_read(16'h00A0, value);
    check(value == captured_before, "capture records dropped on port 0 while wrapping");
    reg_read(16'h0048, value);
    check(value == (capture_start + 32'(80 * 64)) % 32'(32 * 64),
          $sformatf("capture write pointer of port 0 after wrapping: %h from %h", value, capture_start));

    // Full-size blocks of 1,023 records, 256 credits each. Port 0 gets no slots
    // at first, so its third block finds the ring full and must wait for room.
    $display("%0t credits over full-size blocks", $realtime);
    slot_hold[0] = 1'b1;
    for (int b = 0; b < 5; b++) begin
      block = {};
      for (int i = 0; i < BLOCK_MAX_RECORDS; i++)
        block.push_back(tcp_record((b * 400 + i) % 2048, 8'h10, 32'(b * 32'h0100_0000 + i * 1460), 32'(i), i % 1400, 5 + i % 4));
      send_block(0, b % 2, b / 2, block, 1'b0, 1'b1);
    end
    for (int b = 0; b < 5; b++) begin
      block = {};
      for (int i = 0; i < BLOCK_MAX_RECORDS; i++)
        block.push_back(tcp_record((b * 300 + i) % 2048, 8'h18, 32'(i * 700), 32'(b + i), i % 900, 8));
      // Blocks 1 and 3 are dropped, one for its CRC and one for its sequence number
      send_block(1, 2, b == 3 ? 5 : b == 4 ? 6 : b, block, b == 1, b != 1 && b != 3);
    end

    // Wait for the third block of port 0 to stall on ring room
    do begin
      credit_before = credit_total[0];
      wait_cycles(3000);
    end while (credit_total[0] != credit_before);
    reg_read(16'h0008, value);
    reg_read(16'h000C, ring_read_position);
    check(value == 32'(2 * BLOCK_MAX_RECORDS * 64), $sformatf("port 0 stalled with write pointer %h", value));
    room_records = 2047 - int'((value - ring_read_position) / 64);
    $display("%0t port 0 stalled: room for %0d records, %0d credits granted", $realtime, room_records,
             credit_total[0]);

    // All but the last few of the records that fitted have been written by now.
    // Their credits must be held while the ring is full.
    check(credit_total[0] < 32 + (4 * 16384 + 16 + (room_records - 4) * 16) / 64,
          $sformatf("%0d credits returned while the ring of port 0 was full", credit_total[0]));
    wait_cycles(2000);
    check(credit_total[0] == credit_before, "a credit was returned while the ring was full");
    slot_hold[0] = 1'b0;

    for (int p = 0; p < 3; p++) wait_drained(p, 600000);
    for (int waited = 0; (host_queue[0].size() != 0 || host_queue[1].size() != 0) && waited < 100000; waited += 100)
      wait_cycles(100);
    check(host_queue[0].size() == 0 && host_queue[1].size() == 0,
          $sformatf("%0d and %0d fill words still wait for credits", host_queue[0].size(), host_queue[1].size()));
    wait_cycles(2000);
    for (int c = 0; c < 2; c++) begin
      check(paced_words[c] % 64 == 0 && credit_total[c] == 32 + paced_words[c] / 64,
            $sformatf("channel %0d: %0d credits for %0d words, %0d expected", c, credit_total[c], paced_words[c],
                      32 + paced_words[c] / 64));
      $display("channel %0d: %0d words, %0d credits, fill buffer peak %0d words", c, paced_words[c],
               credit_total[c], buffer_peak[c]);
    end
    reg_read(16'h0094, value);
    check(value == {16'(32 + paced_words[1] / 64), 16'(32 + paced_words[0] / 64)}, $sformatf("CREDITS register %h", value));
    reg_read(16'h0008, value);
    check(value == 32'(3 * BLOCK_MAX_RECORDS % 2048 * 64), $sformatf("replay write pointer of port 0: %h", value));
    reg_read(16'h000C, value);
    check(value == 32'(3 * BLOCK_MAX_RECORDS % 2048 * 64), $sformatf("replay read pointer of port 0: %h", value));
    reg_read(16'h008C, value);
    check(value == 2, $sformatf("fill errors of channel 1 after re-arm: %0d", value));

    // Refresh kept running
    reg_read(16'h00D0, value);
    check(value == 32'(sdram.refreshes - 2), $sformatf("refresh count %0d, model saw %0d", value, sdram.refreshes));
    check(sdram.refreshes > 10, "refreshes seen");
    check(sdram.errors == 0, $sformatf("%0d SDRAM model errors", sdram.errors));

    $display("%0d record messages, %0d capture records, %0d refreshes, %0d reads and %0d writes of bursts checked",
             messages_checked, captures_checked, sdram.refreshes, sdram.reads, sdram.writes);
    check(messages_checked == messages_expected && messages_checked == 25 + FILL_ERROR_MESSAGES + 40 + 2 * 3069 + 2046
          && captures_checked == 41 + 80, "number of records checked");

    // Re-arm while port 1's reader holds records that wait for a slot. They
    // go with the old ring, so no message may follow for them, and a block
    // written after the re-arm is read normally.
    $display("%0t re-arm with records waiting for a slot", $realtime);
    arm = 1'b0;
    do reg_read(16'h0090, value); while (value[9]);
    arm = 1'b1;
    do reg_read(16'h0090, value); while (!value[9]);
    credit_restart();
    slot_hold[1] = 1'b1;
    block = {};
    for (int i = 0; i < 12; i++) block.push_back(typed_record(REC_RAW, 500 + i));
    send_block(0, 1, 0, block, 1'b0, 1'b1);
    do reg_read(16'h0018, value); while (value != 32'(12 * 64));
    wait_cycles(2000);
    check(expected[1].size() == 12, $sformatf("port 1: %0d messages before the re-arm", 12 - expected[1].size()));
    arm = 1'b0;
    do reg_read(16'h0090, value); while (value[9]);
    arm = 1'b1;
    do reg_read(16'h0090, value); while (!value[9]);
    credit_restart();
    messages_expected -= expected[1].size();
    expected[1].delete();
    slot_hold[1] = 1'b0;
    wait_cycles(4000);
    block = {};
    for (int i = 0; i < 3; i++) block.push_back(typed_record(REC_RAW, 520 + i));
    send_block(0, 1, 0, block, 1'b0, 1'b1);
    wait_drained(1, 20000);

    syn_last_record();
    capture_after_reset();
    if (errors == 0) $display("PASS tb_mem");
    else $display("FAIL tb_mem: %0d errors", errors);
    $finish;
  end

  initial begin
    #60ms;
    $display("FAIL tb_mem: time-out");
    $finish;
  end

endmodule
