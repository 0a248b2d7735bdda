// Unit testbench for the transmit port and the transmit common unit

module tb_tx_port;
  import tgen_pkg::*;

  logic clk = 1'b0;
  logic clk_mem = 1'b0;
  logic rst = 1'b1;

  always #4 clk = ~clk;
  always #3.75 clk_mem = ~clk_mem;

  // Common unit
  logic [47:0] ts;
  logic        run, armed;
  logic [3:0]  phy_reset;
  logic [1:0]  mdc, mdio_out, mdio_oe, mdio_in;

  logic        c_req_valid = 1'b0, c_req_ready, c_req_write = 1'b0;
  logic [15:0] c_req_addr = '0;
  logic [31:0] c_req_wdata = '0;
  logic        c_rsp_valid, c_rsp_error;
  logic [31:0] c_rsp_rdata;

  tgen_tx_common common (
    .clk(clk), .rst(rst), .rst_por(rst), .ts(ts), .run(run), .armed(armed), .phy_reset(phy_reset),
    .mdc(mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe), .mdio_in(mdio_in),
    .reg_req_valid(c_req_valid), .reg_req_ready(c_req_ready), .reg_req_write(c_req_write),
    .reg_req_addr(c_req_addr), .reg_req_wdata(c_req_wdata), .reg_rsp_valid(c_rsp_valid),
    .reg_rsp_ready(1'b1), .reg_rsp_rdata(c_rsp_rdata), .reg_rsp_error(c_rsp_error)
  );

  tb_tx_mdio_phy #(.ADDRESS(5'd1)) phy_left (
    .mdc(mdc[0]), .mdio_out(mdio_out[0]), .mdio_oe(mdio_oe[0]), .mdio_in(mdio_in[0]));
  tb_tx_mdio_phy #(.ADDRESS(5'd2)) phy_right (
    .mdc(mdc[1]), .mdio_out(mdio_out[1]), .mdio_oe(mdio_oe[1]), .mdio_in(mdio_in[1]));

  // Pending store
  logic        st_we = 1'b0;
  logic [7:0]  st_wslot = '0;
  logic [3:0]  st_wword = '0;
  logic [31:0] st_wdata = '0;
  logic        st_re;
  logic [7:0]  st_rslot;
  logic [3:0]  st_rword;
  logic [31:0] st_rdata;

  tgen_pending_store store (
    .clk_mem(clk_mem), .we(st_we), .wslot(st_wslot), .wword(st_wword), .wdata(st_wdata),
    .clk_tx(clk), .re(st_re), .rslot(st_rslot), .rword(st_rword), .rdata(st_rdata)
  );

  // Port under test
  logic        link_up = 1'b1;
  logic        session_abort = 1'b0;
  logic        ho_valid = 1'b0, ho_ready;
  handover_t   ho = '0;
  logic        rep_valid, rep_ready = 1'b1;
  tx_report_t  rep;
  logic        stream_full;

  logic        mac_valid, mac_first, mac_last, mac_ready, mac_start, mac_busy;
  logic [7:0]  mac_data;

  logic        p_req_valid = 1'b0, p_req_ready, p_req_write = 1'b0;
  logic [15:0] p_req_addr = '0;
  logic [31:0] p_req_wdata = '0;
  logic        p_rsp_valid, p_rsp_error;
  logic [31:0] p_rsp_rdata;

  tgen_tx_port dut (
    .clk(clk), .rst(rst), .ts(ts), .run(run), .armed(armed && !session_abort),
    .session_abort(session_abort), .link_up(link_up),
    .handover_valid(ho_valid), .handover_ready(ho_ready), .handover(ho),
    .report_valid(rep_valid), .report_ready(rep_ready), .report(rep), .stream_full(stream_full),
    .store_re(st_re), .store_rslot(st_rslot), .store_rword(st_rword), .store_rdata(st_rdata),
    .mac_tx_valid(mac_valid), .mac_tx_data(mac_data), .mac_tx_first(mac_first),
    .mac_tx_last(mac_last), .mac_tx_ready(mac_ready), .mac_tx_start(mac_start),
    .mac_tx_busy(mac_busy),
    .reg_req_valid(p_req_valid), .reg_req_ready(p_req_ready), .reg_req_write(p_req_write),
    .reg_req_addr(p_req_addr), .reg_req_wdata(p_req_wdata), .reg_rsp_valid(p_rsp_valid),
    .reg_rsp_ready(1'b1), .reg_rsp_rdata(p_rsp_rdata), .reg_rsp_error(p_rsp_error)
  );

  tb_tx_mac mac (
    .clk(clk), .rst(rst), .ts(ts), .valid(mac_valid), .data(mac_data), .first(mac_first),
    .last(mac_last), .ready(mac_ready), .start(mac_start), .busy(mac_busy)
  );

  // Scoreboard
  int          errors = 0;
  logic [31:0] rec [256][16];
  logic [7:0]  expect_data [256][1600];
  int          expect_len [256];
  longint      sent_start [256];

  logic [47:0] dst_mac = 48'h02_00_5E_10_00_02;
  logic [47:0] src_mac = 48'h02_00_5E_10_00_01;
  logic        vlan_on = 1'b0;
  logic [15:0] vlan_tci = 16'h0000;

  int          reports = 0;
  logic [7:0]  report_slot [4096];
  logic [31:0] report_ts [4096];
  logic        report_discarded [4096];
  longint      report_arrival [4096];

  int          handovers = 0;
  longint      handover_time [4096];

  longint      run_time = 0;
  logic        run_q = 1'b0;

  always @(posedge clk) begin
    if (rep_valid && rep_ready) begin
      report_slot[reports]      = rep.slot;
      report_ts[reports]        = rep.ts_end;
      report_discarded[reports] = rep.discarded;
      report_arrival[reports]   = longint'(ts);
      reports++;
    end
    if (ho_valid && ho_ready) begin
      handover_time[handovers] = longint'(ts);
      handovers++;
    end
    if (run && !run_q) run_time = longint'(ts);
    run_q <= run;
  end

  // Edges of the stream queue level
  int          full_rises = 0, full_falls = 0;
  longint      full_rise_time, full_fall_time;
  logic        stream_full_q = 1'b0;

  always @(posedge clk) begin
    if (stream_full && !stream_full_q) begin
      full_rises++;
      full_rise_time = longint'(ts);
    end
    if (!stream_full && stream_full_q) begin
      full_falls++;
      full_fall_time = longint'(ts);
    end
    stream_full_q <= stream_full;
  end

  task automatic fail(input string what);
    $display("ERROR at ts %0d: %s", ts, what);
    errors++;
  endtask

  // Record construction
  function automatic void put_bytes(input int slot, input logic [63:0][7:0] b);
    for (int w = 0; w < 16; w++) rec[slot][w] = {b[4*w+3], b[4*w+2], b[4*w+1], b[4*w]};
  endfunction

  function automatic void make_tcp(input int slot, input int length, input int gap,
                                   input int data_offset, input logic [7:0] flags,
                                   input logic [31:0] seq, input logic [31:0] ack,
                                   input int total_length);
    logic [63:0][7:0] b;
    logic [31:0] word0;
    for (int i = 0; i < 64; i++) b[i] = 8'(8'hA0 + i);
    word0 = {1'b0, 1'b0, 1'b0, 4'd0, 11'(slot), 11'(length), 1'b0, REC_TCP};
    {b[3], b[2], b[1], b[0]} = word0;
    {b[7], b[6], b[5], b[4]} = 32'(gap);
    {b[11], b[10], b[9], b[8]} = 32'h0;
    b[12] = 8'h45; b[13] = 8'h00; b[14] = 8'(total_length >> 8); b[15] = 8'(total_length);
    b[16] = 8'h1C; b[17] = 8'(slot); b[18] = 8'h40; b[19] = 8'h00;
    b[20] = 8'h40; b[21] = 8'h06; b[22] = 8'hDE; b[23] = 8'hAD;
    b[24] = 8'd10; b[25] = 8'd1; b[26] = 8'd2; b[27] = 8'd3;
    b[28] = 8'd10; b[29] = 8'd9; b[30] = 8'd8; b[31] = 8'(slot);
    b[32] = 8'h9C; b[33] = 8'h40; b[34] = 8'h00; b[35] = 8'h50;
    {b[36], b[37], b[38], b[39]} = seq;
    {b[40], b[41], b[42], b[43]} = ack;
    b[44] = 8'(data_offset << 4); b[45] = flags;
    b[46] = 8'hFA; b[47] = 8'hF0;
    b[48] = 8'hBE; b[49] = 8'hEF;
    b[50] = 8'h00; b[51] = 8'h00;
    put_bytes(slot, b);
  endfunction

  function automatic void make_ext(input int slot, input int main_slot);
    logic [63:0][7:0] b;
    for (int i = 0; i < 64; i++) b[i] = 8'(8'h30 + i);
    {b[3], b[2], b[1], b[0]} = {7'd0, 11'(main_slot), rec[main_slot][0][13:3], 1'b0, REC_EXT};
    put_bytes(slot, b);
  endfunction

  function automatic void make_raw(input int slot, input int length, input int gap);
    logic [63:0][7:0] b;
    for (int i = 0; i < 64; i++) b[i] = 8'(8'h11 * i + slot);
    {b[3], b[2], b[1], b[0]} = {7'd0, 11'(slot), 11'(length), 1'b0, REC_RAW};
    {b[7], b[6], b[5], b[4]} = 32'(gap);
    put_bytes(slot, b);
  endfunction

  function automatic logic [7:0] rbyte(input int slot, input int i);
    return rec[slot][i / 4][8 * (i % 4) +: 8];
  endfunction

  function automatic logic [15:0] fold(input logic [31:0] sum);
    logic [31:0] s;
    s = sum;
    while (s[31:16] != 0) s = {16'd0, s[15:0]} + {16'd0, s[31:16]};
    return ~s[15:0];
  endfunction

  // Reference frame, built from the record the way the wire should show it
  function automatic void compute_expected(input int slot, input bit ext, input int ext_slot,
                                           input logic [31:0] ack_add);
    logic [7:0]  frame [1600];
    logic [7:0]  ip [20];
    logic [7:0]  tcp [84];
    logic [31:0] sum, ack;
    int n, length, data_offset, tcp_bytes, total, tcp_length;

    length = int'(rec[slot][0][13:3]);
    n = 0;
    for (int i = 0; i < 1600; i++) frame[i] = 8'h00;
    if (rec[slot][0][1:0] == REC_RAW) begin
      for (int i = 0; i < 52; i++) frame[i] = rbyte(slot, 12 + i);
      n = 52;
    end else begin
      for (int i = 0; i < 6; i++) frame[n++] = dst_mac[47 - 8*i -: 8];
      for (int i = 0; i < 6; i++) frame[n++] = src_mac[47 - 8*i -: 8];
      if (vlan_on) begin
        frame[n++] = 8'h81; frame[n++] = 8'h00;
        frame[n++] = vlan_tci[15:8]; frame[n++] = vlan_tci[7:0];
      end
      frame[n++] = 8'h08; frame[n++] = 8'h00;
      for (int i = 0; i < 20; i++) ip[i] = rbyte(slot, 12 + i);
      for (int i = 0; i < 32; i++) tcp[i] = rbyte(slot, 32 + i);
      for (int i = 32; i < 84; i++) tcp[i] = ext ? rbyte(ext_slot, 12 + i - 32) : 8'h00;
      data_offset = int'(tcp[12][7:4]);
      tcp_bytes = 4 * data_offset;
      if (tcp[13][4]) begin
        ack = {tcp[8], tcp[9], tcp[10], tcp[11]} + ack_add;
        {tcp[8], tcp[9], tcp[10], tcp[11]} = ack;
      end
      ip[10] = 8'h00; ip[11] = 8'h00;
      sum = 0;
      for (int i = 0; i < 20; i += 2) sum += {16'd0, ip[i], ip[i+1]};
      {ip[10], ip[11]} = fold(sum);
      tcp[16] = 8'h00; tcp[17] = 8'h00;
      tcp_length = int'({ip[2], ip[3]}) - 20;
      sum = {16'd0, ip[12], ip[13]} + {16'd0, ip[14], ip[15]} + {16'd0, ip[16], ip[17]}
            + {16'd0, ip[18], ip[19]} + {24'd0, ip[9]} + 32'(tcp_length & 16'hFFFF);
      for (int i = 0; i < tcp_bytes; i += 2) sum += {16'd0, tcp[i], tcp[i+1]};
      {tcp[16], tcp[17]} = fold(sum);
      for (int i = 0; i < 20; i++) frame[n++] = ip[i];
      for (int i = 0; i < tcp_bytes; i++) frame[n++] = tcp[i];
    end
    total = length - 4;
    if (total < n) total = n;
    if (total < 60) total = 60;
    for (int i = 0; i < total; i++) expect_data[slot][i] = frame[i];
    expect_len[slot] = total;
  endfunction

  function automatic int gap_of(input int slot);
    int gap;
    gap = int'(rec[slot][1]);
    return gap < 12 ? 12 : gap;
  endfunction

  // Bus tasks
  task automatic store_record(input int slot);
    for (int w = 0; w < 16; w++) begin
      @(posedge clk_mem); #0.5;
      st_we = 1'b1; st_wslot = 8'(slot); st_wword = 4'(w); st_wdata = rec[slot][w];
    end
    @(posedge clk_mem); #0.5;
    st_we = 1'b0;
  endtask

  task automatic give(input int slot, input bit release_set, input logic [31:0] due,
                      input logic [31:0] ack_add, input bit ext = 1'b0, input int ext_slot = 0,
                      input bit discard = 1'b0);
    if (!discard) compute_expected(slot, ext, ext_slot, ack_add);
    @(posedge clk); #1;
    ho.slot = 8'(slot); ho.ext = ext; ho.ext_slot = 8'(ext_slot);
    ho.release_set = release_set; ho.discard = discard; ho.due = due; ho.ack_add = ack_add;
    ho_valid = 1'b1;
    @(negedge clk);
    while (!ho_ready) @(negedge clk);
    @(posedge clk); #1;
    ho_valid = 1'b0;
  endtask

  task automatic reg_access(input bit unit_common, input bit write, input logic [15:0] addr,
                            input logic [31:0] wdata, output logic [31:0] rdata,
                            output logic error);
    @(posedge clk); #1;
    if (unit_common) begin
      c_req_valid = 1'b1; c_req_write = write; c_req_addr = addr; c_req_wdata = wdata;
      @(negedge clk);
      while (!c_req_ready) @(negedge clk);
      @(posedge clk); #1;
      c_req_valid = 1'b0;
      while (!c_rsp_valid) @(negedge clk);
      rdata = c_rsp_rdata; error = c_rsp_error;
    end else begin
      p_req_valid = 1'b1; p_req_write = write; p_req_addr = addr; p_req_wdata = wdata;
      @(negedge clk);
      while (!p_req_ready) @(negedge clk);
      @(posedge clk); #1;
      p_req_valid = 1'b0;
      while (!p_rsp_valid) @(negedge clk);
      rdata = p_rsp_rdata; error = p_rsp_error;
    end
  endtask

  task automatic port_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused_data;
    logic error;
    reg_access(1'b0, 1'b1, addr, data, unused_data, error);
    if (error) fail($sformatf("port write to %h refused", addr));
  endtask

  task automatic port_read(input logic [15:0] addr, output logic [31:0] data);
    logic error;
    reg_access(1'b0, 1'b0, addr, 32'd0, data, error);
    if (error) fail($sformatf("port read of %h refused", addr));
  endtask

  task automatic common_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused_data;
    logic error;
    reg_access(1'b1, 1'b1, addr, data, unused_data, error);
    if (error) fail($sformatf("common write to %h refused", addr));
  endtask

  task automatic common_read(input logic [15:0] addr, output logic [31:0] data);
    logic error;
    reg_access(1'b1, 1'b0, addr, 32'd0, data, error);
    if (error) fail($sformatf("common read of %h refused", addr));
  endtask

  task automatic wait_reports(input int count, input longint limit);
    longint deadline;
    deadline = longint'(ts) + limit;
    while (reports < count && longint'(ts) < deadline) @(posedge clk);
    if (reports < count) fail($sformatf("only %0d of %0d reports", reports, count));
    // A report comes before its frame has left, so let the MAC finish and
    // its monitor log the frame
    while (mac_busy || mac_valid) @(posedge clk);
    @(posedge clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Checks a sent frame against its reference and notes its start time. A
  // report's time is its frame's last FCS byte in the MAC's count, 7 + 4
  // ticks past the start and the bytes before the FCS.
  task automatic check_report(input int index, input int slot, input bit discarded);
    int frame;
    if (report_slot[index] != 8'(slot))
      fail($sformatf("report %0d for slot %0d, expected %0d", index, report_slot[index], slot));
    if (report_discarded[index] != discarded)
      fail($sformatf("report %0d discarded %0b", index, report_discarded[index]));
    if (discarded) begin
      sent_start[slot] = longint'(report_ts[index]) - 11 - expect_len[slot];
      return;
    end
    frame = -1;
    for (int f = 0; f < mac.frames; f++)
      if (32'(mac.frame_start[f] + 11 + mac.frame_bytes[f]) == report_ts[index]) frame = f;
    if (frame < 0) begin
      fail($sformatf("no frame ends at the reported time of slot %0d", slot));
      return;
    end
    sent_start[slot] = mac.frame_start[frame];
    if (mac.frame_bytes[frame] != expect_len[slot]) begin
      fail($sformatf("slot %0d: %0d bytes, expected %0d", slot, mac.frame_bytes[frame],
                     expect_len[slot]));
    end else begin
      for (int i = 0; i < expect_len[slot]; i++)
        if (mac.frame_data[frame][i] != expect_data[slot][i]) begin
          fail($sformatf("slot %0d byte %0d: %h, expected %h", slot, i,
                         mac.frame_data[frame][i], expect_data[slot][i]));
          break;
        end
    end
  endtask

  task automatic check_start(input int slot, input longint expected, input string what);
    if (sent_start[slot] != expected)
      fail($sformatf("%s: slot %0d starts at %0d, expected %0d (%0d off)", what, slot,
                     sent_start[slot], expected, sent_start[slot] - expected));
  endtask

  // TCP header of a sent frame, taken from the wire alone: bytes 32 onward
  // of a header without extension are zero, and the checksum holds
  task automatic check_long_header(input int index, input int slot);
    int frame, data_offset, ip_total, tcp_length;
    logic [31:0] sum;
    logic [7:0]  high, low, recorded;
    frame = -1;
    for (int f = 0; f < mac.frames; f++)
      if (32'(mac.frame_start[f] + 11 + mac.frame_bytes[f]) == report_ts[index]) frame = f;
    if (frame < 0) begin
      fail($sformatf("slot %0d: no frame to check its TCP header", slot));
      return;
    end
    recorded    = rbyte(slot, 44);
    data_offset = int'(mac.frame_data[frame][46][7:4]);
    if (data_offset != int'(recorded[7:4]))
      fail($sformatf("slot %0d: data offset %0d sent, %0d recorded", slot, data_offset, recorded[7:4]));
    for (int i = 32; i < 4 * data_offset; i++)
      if (mac.frame_data[frame][34 + i] !== 8'h00) begin
        fail($sformatf("slot %0d: TCP header byte %0d of %0d is %h without an extension, expected 00",
                       slot, i, 4 * data_offset, mac.frame_data[frame][34 + i]));
        break;
      end
    ip_total   = int'({mac.frame_data[frame][16], mac.frame_data[frame][17]});
    tcp_length = ip_total - 20;
    sum = 32'(tcp_length) + 32'd6;
    for (int i = 26; i < 34; i += 2) sum += {16'd0, mac.frame_data[frame][i], mac.frame_data[frame][i + 1]};
    for (int i = 0; i < tcp_length; i += 2) begin
      high = 34 + i < mac.frame_bytes[frame] ? mac.frame_data[frame][34 + i] : 8'h00;
      low  = i + 1 < tcp_length && 35 + i < mac.frame_bytes[frame] ? mac.frame_data[frame][35 + i] : 8'h00;
      sum += {16'd0, high, low};
    end
    if (fold(sum) !== 16'h0000)
      fail($sformatf("slot %0d: TCP checksum %h of the frame as sent does not verify (sum %h)", slot,
                     {mac.frame_data[frame][50], mac.frame_data[frame][51]}, ~fold(sum)));
  endtask

  function automatic longint end_of(input int slot);
    return sent_start[slot] + 8 + expect_len[slot] + 4;
  endfunction

  // Watchdog
  initial begin
    #40ms;
    $display("ERROR watchdog");
    $fatal(1, "FAIL");
  end

  // Tests
  logic [31:0] value;
  logic        value_error;
  int          first;
  longint      base, latency;
  int          order [20];
  int          queued;
  longint      sixteenth_time;

  initial begin
    repeat (10) @(posedge clk);
    #1 rst = 1'b0;
    wait_cycles(300);

    port_write(16'h0008, dst_mac[31:0]);
    port_write(16'h000C, {16'd0, dst_mac[47:32]});
    port_write(16'h0010, src_mac[31:0]);
    port_write(16'h0014, {16'd0, src_mac[47:32]});
    port_write(16'h0000, 32'h1);

    // Stream gaps and contents
    $display("test stream");
    make_tcp(0, 64, 40, 5, 8'h18, 32'h0100_0000, 32'h0200_0000, 46);
    make_tcp(1, 64, 12, 5, 8'h10, 32'h0100_0006, 32'h0200_0000, 46);
    make_tcp(2, 64, 12, 5, 8'h10, 32'h0100_000C, 32'h0200_0000, 46);
    make_tcp(3, 64, 5, 5, 8'h10, 32'h0100_0012, 32'h0200_0000, 46);
    make_tcp(4, 70, 13, 8, 8'h10, 32'h0100_0018, 32'h0200_0000, 52);
    make_tcp(5, 1518, 100, 8, 8'h18, 32'h0100_001E, 32'h0200_0000, 1500);
    make_raw(6, 64, 12);
    make_raw(7, 200, 1000);
    make_tcp(8, 512, 0, 8, 8'h08, 32'h0100_0600, 32'h0200_0000, 494);
    make_tcp(9, 64, 5000, 5, 8'h11, 32'h0100_0800, 32'h0200_0000, 46);
    make_tcp(10, 100, 12, 8, 8'h10, 32'h0100_0900, 32'hFFFF_FFF0, 82);
    make_tcp(11, 64, 12, 5, 8'h14, 32'h0100_0A00, 32'h0200_0000, 46);
    for (int s = 0; s < 12; s++) store_record(s);
    common_read(16'h000C, value);
    common_write(16'h0004, value + 32'd3000);
    common_write(16'h0008, 32'd0);
    common_write(16'h0000, 32'h1);
    common_read(16'h0000, value);
    if (value[1:0] != 2'b01) fail("not armed after arm");
    first = reports;
    for (int s = 0; s < 12; s++) give(s, 1'b0, 32'd0, s == 10 ? 32'h20 : 32'h1111_0000 * s + 7);
    wait_reports(first + 12, 100000);
    common_read(16'h0000, value);
    if (value[1:0] != 2'b10) fail("not running after the start time");
    for (int s = 0; s < 12; s++) check_report(first + s, s, 1'b0);
    check_start(0, run_time + gap_of(0), "first stream gap");
    for (int s = 1; s < 12; s++) check_start(s, end_of(s - 1) + gap_of(s), "stream gap");
    port_read(16'h0020, value);
    if (value != 32'd12) fail($sformatf("frames sent %0d", value));

    // Releases in due order, one already due, a tie with the stream head
    $display("test release order");
    for (int s = 20; s < 28; s++) begin
      make_tcp(s, 64, 300, 5, 8'h10, 32'h0300_0000 + 32'(s), 32'h0400_0000, 46);
      store_record(s);
    end
    base = longint'(ts) + 200;
    first = reports;
    give(20, 1'b1, 32'(base + 3000), 32'h5);
    give(21, 1'b1, 32'(base + 1000), 32'h5);
    give(22, 1'b1, 32'(base + 2000), 32'h5);
    give(23, 1'b1, 32'(base + 1500), 32'h5);
    wait_reports(first + 4, 20000);
    check_report(first + 0, 21, 1'b0);
    check_report(first + 1, 23, 1'b0);
    check_report(first + 2, 22, 1'b0);
    check_report(first + 3, 20, 1'b0);
    check_start(21, base + 1000 + 1 - TX_PIN_DELAY, "release");
    check_start(23, base + 1500 + 1 - TX_PIN_DELAY, "release");
    check_start(22, base + 2000 + 1 - TX_PIN_DELAY, "release");
    check_start(20, base + 3000 + 1 - TX_PIN_DELAY, "release");

    wait_cycles(500);
    first = reports;
    give(24, 1'b1, 32'(longint'(ts) - 100), 32'h0);
    wait_reports(first + 1, 2000);
    check_report(first, 24, 1'b0);
    latency = sent_start[24] - handover_time[handovers - 1];
    $display("release already due: MAC start %0d cycles after the hand-over, first preamble byte at the pins after %0d",
             latency, latency + TX_PIN_DELAY);
    if (latency > 16) fail("an already due release took too long");

    // The stream head and a release due at the same start time
    first = reports;
    base = end_of(24);
    give(25, 1'b0, 32'd0, 32'h0);
    give(26, 1'b1, 32'(base + 300 - 1 + TX_PIN_DELAY), 32'h0);
    wait_reports(first + 2, 5000);
    check_report(first, 26, 1'b0);
    check_report(first + 1, 25, 1'b0);
    check_start(26, base + 300, "release tied with the stream head");
    check_start(25, end_of(26) + 300, "stream head after the tied release");

    // Far releases, beyond the wheel
    $display("test far releases");
    port_write(16'h002C, 32'd0);
    for (int s = 30; s < 33; s++) begin
      make_tcp(s, 128, 12, 8, 8'h10, 32'h0500_0000 + 32'(s), 32'h0600_0000, 110);
      store_record(s);
    end
    base = longint'(ts);
    first = reports;
    give(30, 1'b1, 32'(base + 100000), 32'h0);
    give(31, 1'b1, 32'(base + 40000), 32'h0);
    give(32, 1'b1, 32'(base + 10000), 32'h0);
    wait_cycles(10);
    port_read(16'h001C, value);
    if (value != 32'd3) fail($sformatf("wheel holds %0d, expected 3", value));
    port_read(16'h002C, value);
    if (value != 32'd2) fail($sformatf("wheel overflow %0d, expected 2", value));
    wait_reports(first + 3, 120000);
    check_report(first + 0, 32, 1'b0);
    check_report(first + 1, 31, 1'b0);
    check_report(first + 2, 30, 1'b0);
    check_start(32, base + 10000 + 1 - TX_PIN_DELAY, "release in the wheel");
    check_start(31, base + 40000 + 1 - TX_PIN_DELAY, "release in the overflow list");
    check_start(30, base + 100000 + 1 - TX_PIN_DELAY, "release in the overflow list");

    // A release due just beyond the wheel span, handed over right after a
    // turn's revisit. The next revisit must come early enough that a long
    // overflow list walked ahead of it cannot make it late.
    $display("test overflow revisit near miss");
    for (int s = 130; s < 191; s++) begin
      make_tcp(s, 64, 12, 5, 8'h10, 32'h0F00_0000 + 32'(s), 32'h0F80_0000, 46);
      store_record(s);
    end
    while (dut.schedule.boundary[13:0] != 14'd0) @(posedge clk);
    base = longint'(dut.schedule.boundary);
    first = reports;
    give(130, 1'b1, 32'(base + 16384 + 16 + 1), 32'h0);
    for (int i = 0; i < 60; i++) give(131 + i, 1'b1, 32'(base + 40000 + 300 * i + 1), 32'h0);
    wait_reports(first + 61, 70000);
    check_report(first, 130, 1'b0);
    check_start(130, base + 16384 + 16, "release due just beyond the wheel span");
    for (int i = 0; i < 60; i++) begin
      check_report(first + 1 + i, 131 + i, 1'b0);
      check_start(131 + i, base + 40000 + 300 * i, "release behind the near miss");
    end

    // Twenty releases held far ahead, then a late one due soon
    $display("test held releases and a late one");
    for (int s = 40; s < 61; s++) begin
      make_tcp(s, 64, 12, 5, 8'h10, 32'h0700_0000 + 32'(s), 32'h0800_0000, 46);
      store_record(s);
    end
    base = longint'(ts) + 100;
    first = reports;
    for (int i = 0; i < 20; i++) give(40 + i, 1'b1, 32'(base + 20000 + 300 * i), 32'h0);
    wait_cycles(40);
    port_read(16'h001C, value);
    if (value != 32'd20) fail($sformatf("wheel holds %0d, expected 20", value));
    latency = longint'(ts) + 400;
    give(60, 1'b1, 32'(latency), 32'h0);
    wait_reports(first + 21, 40000);
    check_report(first, 60, 1'b0);
    check_start(60, latency + 1 - TX_PIN_DELAY, "late release behind twenty held ones");
    for (int i = 0; i < 20; i++) begin
      check_report(first + 1 + i, 40 + i, 1'b0);
      check_start(40 + i, base + 20000 + 300 * i + 1 - TX_PIN_DELAY, "held release");
    end

    // Twenty releases due together: due order, back to back at the minimum gap
    $display("test releases due together");
    port_write(16'h0028, 32'd0);
    for (int s = 70; s < 90; s++) begin
      make_tcp(s, 64, 12, 5, 8'h10, 32'h0900_0000 + 32'(s), 32'h0A00_0000, 46);
      store_record(s);
    end
    base = longint'(ts) + 3000;
    first = reports;
    for (int i = 0; i < 20; i++) give(70 + i, 1'b1, 32'(base + i), 32'h0);
    wait_reports(first + 20, 20000);
    for (int i = 0; i < 20; i++) check_report(first + i, 70 + i, 1'b0);
    check_start(70, base + 1 - TX_PIN_DELAY, "first of twenty releases");
    for (int i = 1; i < 20; i++) check_start(70 + i, end_of(69 + i) + 12, "release at the minimum gap");
    port_read(16'h0028, value);
    if (value != 32'd16) fail($sformatf("release-set high-water %0d, expected 16", value));

    // SYN with its extension, a short header with junk behind it, VLAN
    $display("test header extension and VLAN");
    make_tcp(100, 98, 50, 15, 8'h12, 32'h0B00_0000, 32'h0C00_0000, 80);
    make_ext(101, 100);
    make_tcp(102, 64, 12, 5, 8'h10, 32'h0B00_0001, 32'h0C00_0001, 46);
    make_tcp(103, 78, 12, 10, 8'h02, 32'h0B00_0100, 32'h0, 60);
    make_ext(104, 103);
    for (int s = 100; s < 105; s++) store_record(s);
    first = reports;
    give(100, 1'b0, 32'd0, 32'hDEAD_BEEF, 1'b1, 101);
    give(102, 1'b0, 32'd0, 32'h0000_0100);
    give(103, 1'b0, 32'd0, 32'h1234_5678, 1'b1, 104);
    wait_reports(first + 3, 5000);
    check_report(first + 0, 100, 1'b0);
    check_report(first + 1, 102, 1'b0);
    check_report(first + 2, 103, 1'b0);
    check_start(102, end_of(100) + 12, "stream after an extended SYN");
    check_start(103, end_of(102) + 12, "stream");

    vlan_on = 1'b1;
    vlan_tci = 16'h2345;
    port_write(16'h0004, {16'd0, vlan_tci});
    port_write(16'h0000, 32'h3);
    make_tcp(105, 1522, 12, 8, 8'h10, 32'h0B00_0200, 32'h0C00_0200, 1500);
    make_tcp(106, 68, 12, 5, 8'h10, 32'h0B00_0300, 32'h0C00_0300, 46);
    make_raw(107, 64, 12);
    for (int s = 105; s < 108; s++) store_record(s);
    first = reports;
    give(105, 1'b0, 32'd0, 32'h10);
    give(106, 1'b0, 32'd0, 32'h10);
    give(107, 1'b0, 32'd0, 32'h10);
    wait_reports(first + 3, 10000);
    check_report(first + 0, 105, 1'b0);
    check_report(first + 1, 106, 1'b0);
    check_report(first + 2, 107, 1'b0);
    check_start(106, end_of(105) + 12, "stream with VLAN");
    vlan_on = 1'b0;
    port_write(16'h0000, 32'h1);

    // Headers longer than 32 bytes without an extension, behind a SYN whose
    // extension leaves its bytes in the builder
    $display("test long headers without extension");
    make_tcp(230, 98, 12, 15, 8'h02, 32'h1200_0000, 32'h0, 80);
    make_ext(231, 230);
    for (int d = 9; d <= 15; d++)
      make_tcp(232 + d - 9, d == 12 ? 600 : 18 + 4 * d + 4, 12, d, d % 2 ? 8'h10 : 8'h18,
               32'h1200_0001 + 32'(d), 32'h1300_0000 + 32'(d), d == 12 ? 582 : 20 + 4 * d + (d % 2 ? 0 : 10));
    for (int s = 230; s < 239; s++) store_record(s);
    first = reports;
    give(230, 1'b0, 32'd0, 32'h0, 1'b1, 231);
    for (int s = 232; s < 239; s++) give(s, 1'b0, 32'd0, 32'h0101_0000 * (s - 231));
    wait_reports(first + 8, 10000);
    check_report(first, 230, 1'b0);
    for (int s = 232; s < 239; s++) begin
      check_report(first + s - 231, s, 1'b0);
      check_long_header(first + s - 231, s);
    end

    // Link down: discarded at the send times
    $display("test link down");
    link_up = 1'b0;
    port_write(16'h0024, 32'd0);
    make_tcp(110, 64, 100, 5, 8'h10, 32'h0D00_0000, 32'h0, 46);
    make_tcp(111, 128, 200, 5, 8'h10, 32'h0D00_0001, 32'h0, 110);
    make_tcp(112, 64, 12, 5, 8'h10, 32'h0D00_0002, 32'h0, 46);
    for (int s = 110; s < 113; s++) store_record(s);
    begin
      int frames_before;
      frames_before = mac.frames;
      first = reports;
      give(110, 1'b0, 32'd0, 32'h0);
      give(111, 1'b0, 32'd0, 32'h0);
      base = longint'(ts) + 3000;
      give(112, 1'b1, 32'(base), 32'h0);
      wait_reports(first + 3, 10000);
      check_report(first + 0, 110, 1'b1);
      check_report(first + 1, 111, 1'b1);
      check_report(first + 2, 112, 1'b1);
      check_start(111, end_of(110) + 200, "discarded stream keeps its schedule");
      check_start(112, base + 1 - TX_PIN_DELAY, "discarded release at its send time");
      if (mac.frames != frames_before) fail("a frame left while the link was down");
    end
    port_read(16'h0024, value);
    if (value != 32'd3) fail($sformatf("frames discarded %0d", value));
    link_up = 1'b1;

    // Hand-over discard comes back at once
    $display("test hand-over discard");
    first = reports;
    give(120, 1'b0, 32'd0, 32'h0, 1'b0, 0, 1'b1);
    wait_reports(first + 1, 100);
    check_report(first, 120, 1'b1);
    if (report_arrival[first] - handover_time[handovers - 1] > 4) fail("discard report late");

    // Counters after discards handed over back to back
    $display("test counters");
    port_write(16'h0020, 32'd0);
    port_write(16'h0024, 32'd0);
    first = reports;
    for (int i = 0; i < 6; i++) give(123 + i, 1'b0, 32'd0, 32'h0, 1'b0, 0, 1'b1);
    wait_reports(first + 6, 200);
    for (int i = 0; i < 6; i++) check_report(first + i, 123 + i, 1'b1);
    port_read(16'h0024, value);
    if (value != 32'd6) fail($sformatf("frames discarded %0d after six discards", value));
    port_read(16'h0020, value);
    if (value != 32'd0) fail($sformatf("frames sent %0d after a clear", value));

    // Stop discards at the send time, a new start sends again
    $display("test stop and restart");
    common_write(16'h0000, 32'h2);
    make_tcp(121, 64, 100, 5, 8'h10, 32'h0E00_0000, 32'h0, 46);
    make_tcp(122, 64, 50, 5, 8'h10, 32'h0E00_0001, 32'h0, 46);
    store_record(121);
    store_record(122);
    first = reports;
    give(121, 1'b0, 32'd0, 32'h0);
    wait_reports(first + 1, 2000);
    check_report(first, 121, 1'b1);
    common_read(16'h000C, value);
    common_write(16'h0004, value + 32'd400);
    common_write(16'h0000, 32'h1);
    give(122, 1'b0, 32'd0, 32'h0);
    wait_reports(first + 2, 2000);
    check_report(first + 1, 122, 1'b0);
    check_start(122, run_time + 50, "first gap after a restart");

    // Stream queue bound. Record 200 leaves first and 201 then waits at the
    // head for its gap, outside the queue, so each later hand-over adds one
    // queued record. Nothing leaves during the fill because the gap is long.
    $display("test stream queue bound");
    for (int s = 200; s < 221; s++) begin
      make_tcp(s, 64, 1000, 5, 8'h10, 32'h1000_0000 + 32'(s), 32'h1100_0000, 46);
      store_record(s);
    end
    first = reports;
    give(200, 1'b0, 32'd0, 32'h0);
    wait_reports(first + 1, 3000);
    full_rises = 0;
    full_falls = 0;
    give(201, 1'b0, 32'd0, 32'h0);
    for (int s = 202; s < 221; s++) begin
      give(s, 1'b0, 32'd0, 32'h0);
      queued = s - 201;
      if (queued == STREAM_QUEUE_RECORDS) sixteenth_time = handover_time[handovers - 1];
      wait_cycles(8);
      if (stream_full !== (queued >= STREAM_QUEUE_RECORDS))
        fail($sformatf("stream_full %b with %0d records queued", stream_full, queued));
      if (queued == STREAM_QUEUE_RECORDS - 1 || queued == STREAM_QUEUE_RECORDS) begin
        port_read(16'h0018, value);
        if (value[8:0] != 9'(queued))
          fail($sformatf("status shows %0d queued, expected %0d", value[8:0], queued));
      end
    end
    if (reports != first + 1 || mac_valid || mac_busy) fail("a frame left while the stream queue filled");
    if (full_rises != 1)
      fail($sformatf("stream_full rose %0d times while the queue filled", full_rises));
    else if (full_rise_time <= sixteenth_time || full_rise_time > sixteenth_time + 8)
      fail($sformatf("stream_full rose %0d cycles after the 16th record was queued",
                     full_rise_time - sixteenth_time));

    // Frames 201 to 203 leave with the flag still high. The commit of 204
    // brings 205 to the head and leaves 15 queued.
    wait_reports(first + 21, 40000);
    for (int s = 200; s < 221; s++) check_report(first + s - 200, s, 1'b0);
    for (int s = 201; s < 221; s++) check_start(s, end_of(s - 1) + 1000, "stream gap past the queue bound");
    if (full_rises != 1 || full_falls != 1)
      fail($sformatf("stream_full rose %0d and fell %0d times, expected once each", full_rises, full_falls));
    else if (full_fall_time < sent_start[204] - 12 || full_fall_time > sent_start[204] + 12)
      fail($sformatf("stream_full fell %0d cycles from the start of frame 204",
                     full_fall_time - sent_start[204]));
    $display("stream_full rose %0d cycles after the 16th queued record, fell %0d cycles from the start of frame 204",
             full_rise_time - sixteenth_time, full_fall_time - sent_start[204]);

    // Session abort during a long frame: that frame leaves whole, and the
    // stream records, the release and a hand-over taken during the abort are
    // dropped. The next hand-over after the abort leaves normally.
    $display("test session abort");
    make_tcp(140, 1518, 12, 8, 8'h18, 32'h0F00_0000, 32'h0, 1500);
    make_tcp(141, 64, 100, 5, 8'h10, 32'h0F00_05DC, 32'h0, 46);
    make_raw(142, 64, 12);
    make_tcp(143, 64, 40, 5, 8'h10, 32'h0F00_0600, 32'h0, 46);
    make_raw(144, 128, 12);
    make_raw(145, 64, 30);
    for (int s = 140; s < 146; s++) store_record(s);
    begin
      int frames_before;
      logic [31:0] status;
      frames_before = mac.frames;
      first = reports;
      give(140, 1'b0, 32'd0, 32'h0);
      give(141, 1'b0, 32'd0, 32'h0);
      give(142, 1'b0, 32'd0, 32'h0);
      give(143, 1'b1, 32'(longint'(ts) + 2500), 32'h0);
      wait_reports(first + 1, 2000);
      @(posedge clk); #1;
      session_abort = 1'b1;
      give(144, 1'b0, 32'd0, 32'h0);
      repeat (20) @(posedge clk);
      #1;
      session_abort = 1'b0;
      wait_cycles(4000);
      check_report(first, 140, 1'b0);
      if (reports != first + 1) fail($sformatf("%0d reports after the abort, expected none", reports - first - 1));
      if (mac.frames != frames_before + 1) fail($sformatf("%0d frames left after the abort", mac.frames - frames_before - 1));
      port_read(16'h0018, status);
      if (status[8:0] != 9'd0 || status[20:16] != 5'd0) fail($sformatf("queues not empty after the abort: %h", status));
      port_read(16'h001C, status);
      if (status[8:0] != 9'd0) fail($sformatf("wheel holds %0d after the abort", status[8:0]));
      give(145, 1'b0, 32'd0, 32'h0);
      wait_reports(first + 2, 2000);
      check_report(first + 1, 145, 1'b0);
    end

    // Registers and MDIO
    $display("test registers and MDIO");
    reg_access(1'b0, 1'b0, 16'h0040, 32'd0, value, value_error);
    if (!value_error || value != 32'd0) fail("unknown port offset accepted");
    reg_access(1'b1, 1'b0, 16'h0044, 32'd0, value, value_error);
    if (!value_error) fail("unknown common offset accepted");
    port_read(16'h0008, value);
    if (value != dst_mac[31:0]) fail("destination MAC readback");
    port_read(16'h0014, value);
    if (value != {16'd0, src_mac[47:32]}) fail("source MAC readback");
    begin
      logic [31:0] low, high, again;
      common_read(16'h000C, low);
      common_read(16'h0010, high);
      common_read(16'h000C, again);
      if (again - low > 32'd100 || high != 32'd0) fail("timestamp latch");
    end
    common_write(16'h0014, 32'h5);
    if (phy_reset != 4'h5) fail("PHY reset register");
    common_write(16'h0020, {5'd0, 1'b0, 5'd1, 5'd4, 16'hABCD});
    common_write(16'h0028, {5'd0, 1'b1, 5'd2, 5'd3, 16'h0});
    do common_read(16'h0024, value); while (value[16]);
    do common_read(16'h002C, value); while (value[16]);
    if (phy_left.registers[4] != 16'hABCD) fail("MDIO write");
    if (value[15:0] != 16'h1003) fail($sformatf("MDIO read %h", value[15:0]));
    common_write(16'h0020, {5'd0, 1'b1, 5'd1, 5'd4, 16'h0});
    do common_read(16'h0024, value); while (value[16]);
    if (value[15:0] != 16'hABCD) fail($sformatf("MDIO read back %h", value[15:0]));
    if (phy_left.shortest_period < 400.0) fail($sformatf("MDC period %0t", phy_left.shortest_period));
    $display("MDC period %0.1f ns", phy_left.shortest_period);

    errors += mac.errors + phy_left.errors + phy_right.errors;
    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
