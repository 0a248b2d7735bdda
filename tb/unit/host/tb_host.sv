// Unit testbench of tgen_host_bridge with a FIFO bridge chip model
`timescale 1ns / 1ps

module tb_host;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // DUT ports
  logic [31:0]       usb_data_o, usb_data_oe, usb_data_i;
  logic [3:0]        usb_be_o, usb_be_oe, usb_be_i;
  logic              usb_rxf_n, usb_txe_n;
  logic              usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n, usb_rst_n;
  logic              usb_wakeup_n_o, usb_wakeup_n_oe;
  logic [1:0]        fill_valid, fill_ready;
  logic [1:0][31:0]  fill_data;
  logic [1:0]        drain_valid = '0, drain_last = '0, drain_ready;
  logic [1:0][31:0]  drain_data = '0;
  logic [12:1]       reg_req_valid, reg_req_ready, reg_req_write;
  logic [12:1][3:0]  reg_req_tag;
  logic [12:1][15:0] reg_req_addr;
  logic [12:1][31:0] reg_req_wdata;
  logic [12:1]       reg_rsp_valid = '0, reg_rsp_ready, reg_rsp_error = '0;
  logic [12:1][3:0]  reg_rsp_tag = '0;
  logic [12:1][31:0] reg_rsp_rdata = '0;
  logic [12:1]       unit_in_reset;
  logic [1:0][15:0]  credit_count = '0;
  logic [1:0]        credit_known = 2'b11;
  logic [1:0]        fill_error = 2'b00;
  logic [3:0]        rx_link_up = 4'b0101;
  logic [3:0]        rx_clock_present = 4'b1111;
  logic [3:0]        pll_locked = 4'b1111;
  logic [6:0]        soft_reset;
  logic              flash_sck, flash_cs_n, flash_mosi, flash_wp_n, flash_hold_n;
  logic              flash_miso = 1'b0;

  tgen_host_bridge dut (.*, .usb_wakeup_n_i(1'b1));

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(input string msg);
    errors++;
    $display("%0t ERROR %s", $time, msg);
  endfunction

  // Bridge chip model
  logic [31:0] h2d [$];
  logic        drive = 1'b0;
  logic [31:0] bus_word = '0;
  logic        rxf_n_r = 1'b1, txe_n_r = 1'b0;
  int          rx_stall = 0, tx_stall = 0;
  int          rx_stall_percent = 0, tx_stall_percent = 0;
  realtime     last_h2d_time = 0;

  assign usb_rxf_n = rxf_n_r;
  assign usb_txe_n = txe_n_r;
  assign usb_data_i = drive ? bus_word : 32'hBAAD_F00D;
  assign usb_be_i   = drive ? 4'hF : 4'h0;

  always @(posedge clk) begin
    if (!rst) begin
      if (!usb_rd_n && !rxf_n_r) begin
        if (!drive) fail("read transfer without OE_N");
        if (h2d.size() == 0) fail("read transfer from an empty bridge");
        else begin
          void'(h2d.pop_front());
          last_h2d_time = $realtime;
        end
      end

      if (!usb_wr_n && !txe_n_r) begin
        if (usb_data_oe != '1 || usb_be_oe != 4'hF || usb_be_o != 4'hF) fail("write without bus drive");
        host_receive(usb_data_o);
      end

      if (!usb_wr_n && !usb_oe_n) fail("WR_N and OE_N low together");
      if (!usb_rd_n && usb_oe_n)  fail("RD_N low without OE_N");
    end

    drive <= !usb_oe_n;

    if (rx_stall > 0)                            rx_stall--;
    else if ($urandom_range(99) < rx_stall_percent) rx_stall = $urandom_range(6, 1);

    // TXE_N stays high for at least two cycles once it rises
    if (tx_stall > 0)                            tx_stall--;
    else if ($urandom_range(99) < tx_stall_percent) tx_stall = $urandom_range(16, 2);

    rxf_n_r  <= h2d.size() == 0 || rx_stall > 0;
    bus_word <= h2d.size() != 0 ? h2d[0] : 32'hDEAD_BEEF;
    txe_n_r  <= tx_stall > 0;
  end

  always @(negedge clk) begin
    if (drive && usb_data_oe != '0) fail("bus contention");
  end

  // Data enable on two cycles
  // The bridge timing budget gives the enable path of usb_data two cycles,
  // which holds only while the bridge drives neither in the cycle before the
  // enable changes, nor in the cycle of the change, nor in the next one.
  logic [31:0] data_oe_last = '0;
  logic        data_oe_changed = 1'b0;
  logic        drive_last = 1'b0;

  always @(posedge clk) begin
    data_oe_last    <= usb_data_oe;
    data_oe_changed <= usb_data_oe != data_oe_last;
    drive_last      <= drive;
  end

  always @(negedge clk) begin
    if (!rst && ((usb_data_oe != data_oe_last && (drive || drive_last)) || (data_oe_changed && drive)))
      fail("bridge drives within a cycle of a change of the data enable");
  end

  // Host side packet parser
  typedef struct {
    logic [31:0] addr;
    logic [31:0] data;
    logic [31:0] status;
    realtime     time_at;
  } response_t;

  response_t   responses [$];
  realtime     status_times [$];
  logic [31:0] status_credit [$];
  logic [31:0] status_word [$];
  localparam int DRAIN_PACKET_LIMIT = 256;
  localparam int STREAM_WORDS       = 65536;

  logic [31:0] drain_rx [2][STREAM_WORDS];
  int          drain_rx_count [2] = '{0, 0};
  int          drain_rx_length [2][64];
  int          drain_rx_blocks [2] = '{0, 0};
  int          drain_rx_packets [2] = '{0, 0};
  int          drain_block_words [2] = '{0, 0};
  int          drain_block_target [2] = '{0, 0};
  int          drain_packet_max = 0;
  int          status_inside_block = 0;

  logic [31:0] packet [$];
  int          packet_length = -1;

  function automatic void host_receive(input logic [31:0] word);
    packet.push_back(word);
    if (packet.size() == 1) packet_length = int'(word[15:0]);
    if (packet.size() == packet_length + 1) begin
      case (packet[0][31:28])
        4'd1: begin
          response_t r;
          if (packet_length != 3) fail("read response length");
          r.addr = packet[1];
          r.data = packet[2];
          r.status = packet[3];
          r.time_at = $realtime;
          responses.push_back(r);
        end
        4'd2: begin
          int c = int'(packet[0][26]);
          if (packet_length == 0 || packet_length > DRAIN_PACKET_LIMIT)
            fail($sformatf("drain packet of %0d words, limit %0d", packet_length, DRAIN_PACKET_LIMIT));
          if (packet[0][27] || packet[0][24:16] != '0) fail($sformatf("drain header %08x", packet[0]));
          if (packet_length > drain_packet_max) drain_packet_max = packet_length;
          drain_rx_packets[c]++;

          // Blocks are rebuilt from their packets and end on the block-end bit
          for (int i = 1; i <= packet_length; i++) begin
            if (drain_block_words[c] == 1) drain_block_target[c] = 16 * (int'(packet[i][25:16]) + 1);
            drain_block_words[c]++;
            drain_rx[c][drain_rx_count[c]++] = packet[i];
          end
          if (drain_block_words[c] >= 2 && drain_block_words[c] > drain_block_target[c])
            fail($sformatf("drain ch%0d block runs to %0d words, header says %0d", c, drain_block_words[c],
                           drain_block_target[c]));
          if (packet[0][25]) begin
            if (drain_block_words[c] != drain_block_target[c])
              fail($sformatf("drain ch%0d block ends at %0d words, header says %0d", c, drain_block_words[c],
                             drain_block_target[c]));
            drain_rx_length[c][drain_rx_blocks[c]++] = drain_block_words[c];
            drain_block_words[c] = 0;
          end
        end
        4'd3: begin
          if (packet_length != 2) fail("status length");
          if (drain_block_words[0] != 0 || drain_block_words[1] != 0) status_inside_block++;
          status_times.push_back($realtime);
          status_credit.push_back(packet[1]);
          status_word.push_back(packet[2]);
        end
        default: fail($sformatf("unknown packet header %08x", packet[0]));
      endcase
      packet.delete();
      packet_length = -1;
    end
  endfunction

  // Register units behind the crossings
  localparam int MODE_NORMAL = 0;
  localparam int MODE_NEVER  = 1;
  localparam int MODE_LATE   = 2;

  logic [31:0] unit_regs [13][16];
  longint      unit_due [13][16];
  logic [3:0]  unit_tag [13][16];
  logic [31:0] unit_data [13][16];
  logic        unit_error [13][16];
  int          unit_head [13], unit_tail [13];
  int          unit_mode [13];
  int          unit_latency [13];
  logic [12:1] force_reset = '0;

  always_comb begin
    for (int u = 1; u <= 12; u++) begin
      unit_in_reset[u] = force_reset[u];
      if (u == 1)                      unit_in_reset[u] |= soft_reset[1];
      if (u == 2 || u == 3)            unit_in_reset[u] |= soft_reset[2];
      if ((u >= 4 && u <= 7) || u == 12) unit_in_reset[u] |= soft_reset[0];
      if (u >= 8 && u <= 11)           unit_in_reset[u] |= soft_reset[u - 5];
    end
  end

  assign reg_req_ready = ~unit_in_reset;

  initial begin
    for (int u = 0; u < 13; u++) begin
      unit_mode[u] = MODE_NORMAL;
      unit_latency[u] = 4 + u;
      unit_head[u] = 0;
      unit_tail[u] = 0;
      for (int r = 0; r < 16; r++) unit_regs[u][r] = 32'h0100_0000 * u + r;
    end
  end

  always @(posedge clk) begin
    for (int u = 1; u <= 12; u++) begin
      if (reg_rsp_valid[u] && reg_rsp_ready[u]) unit_head[u]++;

      if (!rst && reg_req_valid[u] && reg_req_ready[u]) begin
        int   t;
        logic bad;
        t = unit_tail[u] % 16;
        bad = reg_req_addr[u] >= 16'h0040 || reg_req_addr[u][1:0] != 2'b00;
        unit_tag[u][t] = reg_req_tag[u];
        unit_error[u][t] = bad;
        unit_data[u][t] = bad ? 32'd0 : unit_mode[u] == MODE_LATE ? 32'hBAD0_BAD0
                                      : unit_regs[u][reg_req_addr[u][5:2]];
        if (reg_req_write[u] && !bad) unit_regs[u][reg_req_addr[u][5:2]] = reg_req_wdata[u];
        unit_due[u][t] = cycle + longint'(unit_mode[u] == MODE_LATE ? 300 : unit_latency[u]);
        if (unit_mode[u] != MODE_NEVER) unit_tail[u]++;
      end

      if (unit_in_reset[u]) unit_head[u] = unit_tail[u];

      begin
        int h;
        h = unit_head[u] % 16;
        reg_rsp_valid[u] <= unit_head[u] != unit_tail[u] && unit_due[u][h] <= cycle + 1;
        reg_rsp_tag[u]   <= unit_tag[u][h];
        reg_rsp_rdata[u] <= unit_data[u][h];
        reg_rsp_error[u] <= unit_error[u][h];
      end
    end
  end

  // Fill FIFO sinks
  logic [31:0] fill_rx [2][STREAM_WORDS];
  int          fill_rx_count [2] = '{0, 0};
  logic [1:0]  fill_block = '0;

  assign fill_ready = ~fill_block;

  always @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (!rst && fill_valid[c] && fill_ready[c]) fill_rx[c][fill_rx_count[c]++] = fill_data[c];
    end
  end

  // Drain FIFO sources
  logic [31:0] drain_tx [2][STREAM_WORDS];
  logic        drain_tx_last [2][STREAM_WORDS];
  int          drain_tx_head [2] = '{0, 0}, drain_tx_tail [2] = '{0, 0};
  logic [31:0] drain_expect [2][STREAM_WORDS];
  int          drain_expect_count [2] = '{0, 0};
  int          drain_expect_length [2][64];
  int          drain_expect_blocks [2] = '{0, 0};

  always @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (!rst && drain_valid[c] && drain_ready[c]) drain_tx_head[c]++;
      if (!(drain_valid[c] && !drain_ready[c])) begin
        drain_valid[c] <= drain_tx_head[c] != drain_tx_tail[c] && $urandom_range(3) != 0;
        drain_data[c]  <= drain_tx[c][drain_tx_head[c]];
        drain_last[c]  <= drain_tx_last[c][drain_tx_head[c]];
      end
    end
  end

  task automatic drain_block(input int c, input int records, input int early_last, input int extra = 0);
    int words = 16 + 16 * records;
    for (int i = 0; i < words + extra; i++) begin
      logic [31:0] w;
      w = i == 0 ? 32'h4B42_4754 : i == 1 ? {6'd0, 10'(records), 16'h0001} : $urandom;
      if (early_last == 0 || i < early_last) begin
        drain_tx[c][drain_tx_tail[c]] = w;
        drain_tx_last[c][drain_tx_tail[c]] = early_last != 0 ? i == early_last - 1 : i == words + extra - 1;
        drain_tx_tail[c]++;
      end
      if (i < words) drain_expect[c][drain_expect_count[c]++] = early_last == 0 || i < early_last ? w : 32'd0;
    end
    drain_expect_length[c][drain_expect_blocks[c]++] = words;
  endtask

  task automatic check_drain();
    for (int c = 0; c < 2; c++) begin
      if (drain_rx_blocks[c] != drain_expect_blocks[c] || drain_rx_count[c] != drain_expect_count[c])
        fail($sformatf("drain ch%0d: %0d blocks of %0d words, want %0d of %0d", c, drain_rx_blocks[c],
                       drain_rx_count[c], drain_expect_blocks[c], drain_expect_count[c]));
      for (int i = 0; i < drain_expect_blocks[c]; i++)
        if (drain_rx_length[c][i] != drain_expect_length[c][i]) fail($sformatf("drain ch%0d block %0d length", c, i));
      for (int i = 0; i < drain_expect_count[c]; i++)
        if (drain_rx[c][i] != drain_expect[c][i]) begin
          fail($sformatf("drain ch%0d word %0d: %08x, want %08x", c, i, drain_rx[c][i], drain_expect[c][i]));
          break;
        end
    end
  endtask

  task automatic wait_drain(input int c);
    for (int guard = 0; guard < 400000 && drain_rx_count[c] != drain_expect_count[c]; guard++) @(posedge clk);
  endtask

  // SPI flash model, mode 0
  logic [7:0]  flash_id [5] = '{8'hA5, 8'h5A, 8'h3C, 8'hC3, 8'h0F};
  logic [7:0]  flash_seen [$];
  logic [7:0]  flash_in, flash_out;
  int          flash_bit = 0, flash_byte = 0;

  always @(negedge flash_cs_n) begin
    flash_bit = 0;
    flash_byte = 0;
    flash_out = 8'h00;
    flash_miso = 1'b0;
  end

  always @(posedge flash_sck) begin
    if (!flash_cs_n) begin
      flash_in = {flash_in[6:0], flash_mosi};
      flash_bit++;
      if (flash_bit == 8) begin
        flash_seen.push_back(flash_in);
        flash_bit = 0;
        flash_out = flash_byte < 5 ? flash_id[flash_byte] : 8'hFF;
        flash_byte++;
      end
    end
  end

  always @(negedge flash_sck) begin
    if (!flash_cs_n) begin
      flash_miso = flash_out[7];
      flash_out = {flash_out[6:0], 1'b0};
    end
  end

  // Host requests
  task automatic send_write(input logic [31:0] addr, input logic [31:0] data);
    h2d.push_back({4'd1, 12'd0, 16'd2});
    h2d.push_back(addr);
    h2d.push_back(data);
  endtask

  task automatic send_read(input logic [31:0] addr);
    h2d.push_back({4'd2, 12'd0, 16'd1});
    h2d.push_back(addr);
  endtask

  task automatic wait_response(output response_t r);
    int guard = 0;
    while (responses.size() == 0 && guard < 100000) begin
      @(posedge clk);
      guard++;
    end
    if (responses.size() == 0) begin
      fail("no read response");
      r.addr = '1;
      r.data = '1;
      r.status = '1;
      r.time_at = $realtime;
    end else begin
      r = responses.pop_front();
    end
  endtask

  task automatic read_expect(input logic [31:0] addr, input logic [31:0] data, input logic [31:0] status);
    response_t r;
    send_read(addr);
    wait_response(r);
    if (r.addr != addr || r.status != status || (status == 0 && r.data != data))
      fail($sformatf("read %08x: got data %08x status %0d, want %08x status %0d",
                     addr, r.data, r.status, data, status));
  endtask

  task automatic read_value(input logic [31:0] addr, output logic [31:0] data);
    response_t r;
    send_read(addr);
    wait_response(r);
    if (r.status != 0) fail($sformatf("read %08x status %0d", addr, r.status));
    data = r.data;
  endtask

  task automatic wait_idle();
    while (h2d.size() != 0) @(posedge clk);
  endtask

  // The pins can delay a status header by up to one read burst, so the
  // minimum spacing is checked where the header enters the transmit path.
  realtime status_starts [$];

  always @(posedge clk) begin
    if (!rst && dut.transmitter.status_start) status_starts.push_back($realtime);
  end

  // No status packet may start before both credit counts are known
  always @(posedge clk) begin
    if (!rst && dut.transmitter.status_start && credit_known != 2'b11)
      fail($sformatf("status packet started with credit_known %b", credit_known));
  end

  // Words sent ahead of a due status packet: the packet in progress and up to
  // four queued read responses
  localparam int STATUS_WAIT_LIMIT = DRAIN_PACKET_LIMIT + 1 + 4 * 4;

  int status_wait = -1, status_wait_max = 0;

  always @(posedge clk) begin
    if (rst) begin
      status_wait = -1;
    end else if (dut.transmitter.status_start) begin
      if (status_wait > status_wait_max) status_wait_max = status_wait;
      if (status_wait > STATUS_WAIT_LIMIT)
        fail($sformatf("status packet waited behind %0d words, limit %0d", status_wait, STATUS_WAIT_LIMIT));
      status_wait = -1;
    end else if (dut.transmitter.status_due) begin
      if (status_wait < 0) status_wait = 0;
      if (dut.transmitter.emit) status_wait++;
    end
  end

  // Soft reset pulse length
  realtime soft_rise = 0, soft_width = 0;

  always @(posedge soft_reset[1]) soft_rise = $realtime;
  always @(negedge soft_reset[1]) soft_width = $realtime - soft_rise;

  `include "tb_host_status.svh"

  // Test sequence
  logic [31:0] value;
  response_t   rsp;
  realtime     t_sent;
  logic [31:0] fill_expect [2][STREAM_WORDS];
  int          fill_expect_count [2] = '{0, 0};

  initial begin
    repeat (10) @(posedge clk);
    rst <= 1'b0;
    repeat (20) @(posedge clk);

    // Identity and scratch
    rx_stall_percent = 5;
    tx_stall_percent = 10;
    read_expect(32'h0000_0000, 32'h5447_454E, 0);
    read_expect(32'h0000_0004, 32'h0000_0001, 0);
    send_write(32'h0000_0008, 32'hCAFE_F00D);
    read_expect(32'h0000_0008, 32'hCAFE_F00D, 0);
    read_expect(32'h0000_0010, {15'd0, 1'b1, 4'hF, 4'hF, 1'b0, 7'd0}, 0);
    read_expect(32'h0000_0100, 32'd0, 2);
    read_expect(32'h0020_0000, 32'd0, 2);

    // Writes and reads to the units behind the crossings, in order
    for (int u = 1; u <= 12; u++) send_write({8'd0, 8'(u), 16'h0010}, 32'hA000_0000 + u);
    for (int u = 1; u <= 12; u++) send_write({8'd0, 8'(u), 16'h0010}, 32'hB000_0000 + u);
    for (int u = 1; u <= 12; u++) read_expect({8'd0, 8'(u), 16'h0010}, 32'hB000_0000 + u, 0);
    read_expect(32'h0003_0020, 32'h0300_0008, 0);
    read_expect(32'h0003_0080, 32'd0, 2);
    $display("%0t register access done", $time);

    // Unit in reset answers at once with status 1
    force_reset[5] = 1'b1;
    wait_idle();
    send_read(32'h0005_0000);
    wait_idle();
    t_sent = last_h2d_time;
    wait_response(rsp);
    if (rsp.status != 1) fail($sformatf("in-reset read status %0d", rsp.status));
    if (rsp.time_at - t_sent > 2000.0) fail($sformatf("in-reset read took %0t", rsp.time_at - t_sent));
    $display("%0t in-reset read answered after %0.0f ns", $time, rsp.time_at - t_sent);
    force_reset[5] = 1'b0;

    // Unit that never answers times out
    tx_stall_percent = 0;
    unit_mode[6] = MODE_NEVER;
    wait_idle();
    send_read(32'h0006_0004);
    wait_idle();
    t_sent = last_h2d_time;
    wait_response(rsp);
    if (rsp.status != 3) fail($sformatf("time-out read status %0d", rsp.status));
    if (rsp.time_at - t_sent > 2000.0 || rsp.time_at - t_sent < 1800.0)
      fail($sformatf("time-out read took %0.0f ns", rsp.time_at - t_sent));
    $display("%0t time-out read answered after %0.0f ns", $time, rsp.time_at - t_sent);
    unit_mode[6] = MODE_NORMAL;
    read_expect(32'h0000_0034, 32'd1, 0);

    // A late answer is dropped while the next request waits
    tx_stall_percent = 10;
    unit_mode[7] = MODE_LATE;
    read_expect(32'h0007_0000, 32'd0, 3);
    unit_mode[7] = MODE_NORMAL;
    unit_latency[7] = 150;
    read_expect(32'h0007_0004, 32'h0700_0001, 0);
    unit_latency[7] = 10;
    read_expect(32'h0000_003C, 32'd1, 0);
    $display("%0t late response done", $time);

    // Fill data on both channels, interleaved with register traffic
    for (int p = 0; p < 12; p++) begin
      int c, n;
      c = p % 2;
      n = $urandom_range(600, 1);
      h2d.push_back({4'd3, 2'(c), 10'd0, 16'(n)});
      for (int i = 0; i < n; i++) begin
        logic [31:0] w;
        w = $urandom;
        h2d.push_back(w);
        fill_expect[c][fill_expect_count[c]++] = w;
      end
      if (p % 3 == 0) send_write(32'h0000_0008, p);
    end
    read_expect(32'h0000_0008, 32'd9, 0);
    for (int c = 0; c < 2; c++) begin
      if (fill_rx_count[c] != fill_expect_count[c])
        fail($sformatf("fill ch%0d: %0d words, want %0d", c, fill_rx_count[c], fill_expect_count[c]));
        for (int i = 0; i < fill_expect_count[c]; i++)
          if (fill_rx[c][i] != fill_expect[c][i]) begin
            fail($sformatf("fill ch%0d word %0d %08x %08x %08x", c, i, fill_rx[c][i], fill_expect[c][i], fill_expect[c][i+1]));
            break;
          end
    end
    $display("%0t fill done: %0d and %0d words", $time, fill_rx_count[0], fill_rx_count[1]);

    // A blocked fill FIFO loses the excess, and the read side keeps going
    fill_block[1] = 1'b1;
    h2d.push_back({4'd3, 2'd1, 10'd0, 16'd10});
    for (int i = 0; i < 10; i++) h2d.push_back(32'h5100_0000 + i);
    h2d.push_back({4'd3, 2'd0, 10'd0, 16'd4});
    for (int i = 0; i < 4; i++) h2d.push_back(32'h5000_0000 + i);
    read_expect(32'h0000_002C, 32'd9, 0);
    fill_block[1] = 1'b0;
    repeat (2) @(posedge clk);
    if (fill_rx[1][fill_rx_count[1] - 1] != 32'h5100_0000) fail("held fill word");
    if (fill_rx[0][fill_rx_count[0] - 1] != 32'h5000_0003) fail("fill ch0 after the drop");
    read_expect(32'h0000_0014, 32'h0000_0002, 0);
    send_write(32'h0000_0014, 32'h7F);
    read_expect(32'h0000_0014, 32'h0000_0000, 0);

    // Unknown packet is skipped
    h2d.push_back({4'd7, 12'd0, 16'd5});
    for (int i = 0; i < 5; i++) h2d.push_back(32'h2000_0000);
    read_expect(32'h0000_0030, 32'd1, 0);

    // Drain blocks on both channels under TXE_N throttling, with register reads
    tx_stall_percent = 25;
    drain_block(0, 0, 0);
    drain_block(1, 3, 0);
    drain_block(0, 20, 0);
    drain_block(1, 1, 0);
    drain_block(0, 2, 0);
    drain_block(1, 40, 0);
    for (int i = 0; i < 8; i++) read_expect(32'h0000_0008, 32'd9, 0);
    while (drain_tx_head[0] != drain_tx_tail[0] || drain_tx_head[1] != drain_tx_tail[1]) @(posedge clk);
    repeat (200) @(posedge clk);

    // Early last is padded to the header's length
    drain_block(1, 2, 20);
    wait_drain(1);
    tx_stall_percent = 10;

    check_drain();
    read_expect(32'h0000_0014, 32'h0000_0020, 0);
    read_expect(32'h0000_0048, 32'd3, 0);
    read_expect(32'h0000_004C, 32'd4, 0);
    $display("%0t drain done", $time);

    // Full blocks span drain packets, and status packets go between them. The
    // host keeps the read side busy with fill data, so every write burst competes
    // with read bursts. Credits change every 4 us for the first 600 us, and after
    // that only the periodic status packets remain.
    begin
      realtime gap_max;
      int      status_before, first_status, fill_base;

      send_write(32'h0000_0014, 32'h7F);
      wait_idle();
      status_before = status_inside_block;
      first_status = status_times.size();
      fill_base = fill_rx_count[0];
      fill_expect_count[0] = fill_base;
      rx_stall_percent = 0;
      tx_stall_percent = 0;
      drain_block(0, 1023, 0);
      drain_block(1, 1023, 0);
      drain_block(1, 40, 100);
      drain_block(0, 1023, 0);
      drain_block(1, 1, 0, 37);
      drain_block(1, 1023, 0);
      for (int p = 0; p < 40; p++) begin
        h2d.push_back({4'd3, 2'd0, 10'd0, 16'd1000});
        for (int i = 0; i < 1000; i++) begin
          logic [31:0] w;
          w = $urandom;
          h2d.push_back(w);
          fill_expect[0][fill_expect_count[0]++] = w;
        end
      end
      fork
        begin
          for (int i = 1; drain_rx_count[0] != drain_expect_count[0] || drain_rx_count[1] != drain_expect_count[1];
               i++) begin
            if (i < 150) credit_count[0] = credit_count[0] + 16'd1;
            if (i < 150 && i % 3 == 0) credit_count[1] = credit_count[1] + 16'd1;
            if (i == 300) tx_stall_percent = 10;
            repeat (400) @(posedge clk);
          end
        end
        begin
          wait_drain(0);
          wait_drain(1);
        end
      join
      wait_idle();
      repeat (500) @(posedge clk);
      tx_stall_percent = 10;
      rx_stall_percent = 5;

      check_drain();
      if (fill_rx_count[0] != fill_expect_count[0]) fail($sformatf("fill ch0: %0d words, want %0d", fill_rx_count[0],
                                                                    fill_expect_count[0]));
      for (int i = fill_base; i < fill_expect_count[0]; i++)
        if (fill_rx[0][i] != fill_expect[0][i]) begin
          fail($sformatf("fill ch0 word %0d: %08x, want %08x", i, fill_rx[0][i], fill_expect[0][i]));
          break;
        end
      gap_max = 0;
      for (int i = first_status + 1; i < status_times.size(); i++)
        if (status_times[i] - status_times[i-1] > gap_max) gap_max = status_times[i] - status_times[i-1];
      if (gap_max > 100000.0) fail($sformatf("status gap of %0.0f ns under drain load", gap_max));
      if (status_inside_block - status_before < 20)
        fail($sformatf("%0d status packets inside drain blocks", status_inside_block - status_before));
      read_expect(32'h0000_0014, 32'h0000_0020, 0);
      read_expect(32'h0000_0048, 32'd5, 0);
      read_expect(32'h0000_004C, 32'd8, 0);
      $display("%0t full blocks done: %0d and %0d drain packets, longest %0d words, %0d status packets inside blocks, longest status gap %0.0f ns, longest status wait %0d words",
               $time, drain_rx_packets[0], drain_rx_packets[1], drain_packet_max, status_inside_block - status_before,
               gap_max, status_wait_max);
    end

    // Credit changes bring status packets, at most one per microsecond
    begin
      int status_before;
      status_before = status_credit.size();
      for (int i = 1; i <= 20; i++) begin
        credit_count[0] = 16'(i);
        credit_count[1] = 16'(3 * i);
        repeat (30) @(posedge clk);
      end
      repeat (300) @(posedge clk);
      if (status_credit.size() - status_before < 4 || status_credit.size() - status_before > 8)
        fail($sformatf("%0d status packets for 20 credit changes", status_credit.size() - status_before));
      if (status_credit[$] != {16'd60, 16'd20}) fail($sformatf("last credit word %08x", status_credit[$]));
      if (status_word[$] != 32'h0000_0014) fail($sformatf("status word %08x", status_word[$]));
    end

    status_on_fill_error();
    status_on_request_drop();

    // Soft reset pulse of the mem domain
    send_write(32'h0000_000C, 32'h0000_0082);
    read_expect(32'h0000_0010, {15'd0, 1'b1, 4'hF, 4'hF, 1'b0, 7'b0000010}, 0);
    repeat (200) @(posedge clk);
    if (soft_width < 1000.0) fail($sformatf("soft reset pulse %0.0f ns", soft_width));
    read_expect(32'h0000_0010, {15'd0, 1'b1, 4'hF, 4'hF, 1'b0, 7'd0}, 0);
    read_expect(32'h0001_0010, 32'hB000_0001, 0);
    $display("%0t soft reset pulse %0.0f ns", $time, soft_width);

    // Flash identification through the byte and word registers
    send_write(32'h000D_0000, 32'h0000_0101);
    send_write(32'h000D_0004, 32'h0000_009F);
    send_write(32'h000D_0008, 32'h0000_0000);
    read_expect(32'h000D_0008, 32'hC33C_5AA5, 0);
    send_write(32'h000D_0000, 32'h0000_0000);
    send_write(32'h000D_0000, 32'h0000_0001);
    send_write(32'h000D_0004, 32'h0000_0003);
    send_write(32'h000D_0004, 32'h0000_0055);
    read_expect(32'h000D_0004, 32'h0000_00A5, 0);
    send_write(32'h000D_0000, 32'h0000_0000);
    read_expect(32'h000D_000C, 32'h0000_0000, 0);
    wait_idle();
    if (flash_seen.size() != 7 || flash_seen[0] != 8'h9F || flash_seen[5] != 8'h03 || flash_seen[6] != 8'h55)
      fail($sformatf("flash saw %p", flash_seen));
    if (!flash_cs_n) fail("flash still selected");
    $display("%0t flash done", $time);

    // Quiet time for the periodic status packets
    repeat (12000) @(posedge clk);

    for (int i = 1; i < status_times.size(); i++)
      if (status_times[i] - status_times[i-1] > 100000.0)
        fail($sformatf("status packets at %0.0f and %0.0f ns", status_times[i-1], status_times[i]));
    for (int i = 1; i < status_starts.size(); i++)
      if (status_starts[i] - status_starts[i-1] < 1000.0)
        fail($sformatf("status packets started at %0.0f and %0.0f ns", status_starts[i-1], status_starts[i]));
    if (status_times.size() == 0 || status_times[0] > 2000.0) fail("no status packet after reset");
    if (status_starts.size() != status_times.size()) fail("status packets started and received differ");

    read_expect(32'h0000_0014, 32'h0000_0020, 0);
    if (responses.size() != 0) fail("unexpected read responses");
    if (h2d.size() != 0) fail("bridge not drained");
    $display("%0t %0d status packets", $time, status_times.size());

    status_after_bridge_reset();

    if (errors == 0) $display("PASS");
    else             $display("FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #10ms;
    $display("FAIL time limit");
    $finish;
  end

endmodule
