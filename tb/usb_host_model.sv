// 32-bit synchronous FIFO bridge chip and the host behind it
`timescale 1ps/1ps
module usb_host_model
  import tb_pkg::*;
(
  output logic        usb_clk,
  inout  wire  [31:0] usb_data,
  inout  wire  [3:0]  usb_be,
  output logic        rxf_n,
  output logic        txe_n,
  input  wire         rd_n,
  input  wire         wr_n,
  input  wire         oe_n,
  input  wire         siwu_n,
  input  wire         rst_n,

  input  logic [3:0]  phy_link,
  input  logic [3:0]  phy_plugged,
  input  logic        checks_on,
  input  int          err_fd,
  output logic        script_done,
  output longint      run_time,
  output longint      tx_reset_time,
  output int          errors
);

  // Assumed bridge pin figures at 100 MHz:
  //
  //   | figure                               | value          |
  //   |--------------------------------------|----------------|
  //   | OE_N, RD_N, WR_N, DATA, BE setup     | 1.0 ns min     |
  //   | OE_N, RD_N, WR_N, DATA, BE hold      | 1.0 ns min     |
  //   | RXF_N, TXE_N, DATA clock to output   | 1 to 7 ns      |
  //   | TXE_N high time                      | 2 cycles min   |
  //
  // The model drives its outputs +usb_tco_ps after the edge (6 ns unless set).
  // Zero-delay RTL changes its outputs in the same time step as the edge, so
  // only changes strictly after the edge count against hold.
  localparam longint HALF_PERIOD = 5000;
  localparam longint T_SETUP = 1000;
  localparam longint T_HOLD = 1000;
  localparam longint READ_TIMEOUT = 100000000;
  localparam longint STATUS_WINDOW = 20000000;
  localparam int     STATUS_PER_WINDOW = 21;
  localparam longint STATUS_IDLE_MAX = 100000000;
  localparam int     FILL_CHUNK = 1024;
  localparam int     QUEUE_LIMIT = 1024;
  localparam int     MAX_FILES = 64;
  localparam int     MESSAGE_LIMIT = 30;

  initial errors = 0;

  task automatic report(input string message);
    errors++;
    if (errors <= MESSAGE_LIMIT) begin
      $display("bridge: %s at %0d ps", message, $time);
      if (err_fd != 0) $fdisplay(err_fd, "bridge: %s at %0d ps", message, $time);
    end
  endtask

  // Run settings
  longint tco;
  bit     stalls_on;
  logic [31:0] random;
  string  case_dir;
  string  out_dir;
  longint host_stop;
  int     out_fd;

  initial begin
    int value;
    if (!$value$plusargs("usb_tco_ps=%d", value)) value = 6000;
    tco = longint'(value);
    if (!$value$plusargs("usb_stall=%d", value)) value = 1;
    stalls_on = (value != 0);
    if (!$value$plusargs("seed=%d", value)) value = 1;
    random = 32'h5BD1E995 ^ value;
    if (!$value$plusargs("host_reset_ns=%d", value)) value = 5000;
    host_stop = longint'(value) * 1000;
    if (!$value$plusargs("case=%s", case_dir)) case_dir = ".";
    if (!$value$plusargs("out=%s", out_dir)) out_dir = ".";
    out_fd = $fopen({out_dir, "/host_out.txt"}, "w");
    if (out_fd == 0) $display("bridge: cannot open %s/host_out.txt", out_dir);
  end

  // Bridge clock, stopped to reset the host domain
  bit clock_stopped;

  initial begin
    clock_stopped = 0;
    usb_clk = 0;
    forever begin
      #(HALF_PERIOD);
      usb_clk = clock_stopped ? 1'b0 : ~usb_clk;
    end
  end

  // Words toward the device, whole packets at a time. The run write and the
  // tx reset write are found again by their position in the word stream.
  logic [31:0] down_words [$];
  longint      words_queued;
  longint      words_taken;
  longint      run_word;
  longint      tx_reset_word;

  initial begin
    words_queued = 0;
    words_taken = 0;
    run_word = -1;
    run_time = -1;
    tx_reset_word = -1;
    tx_reset_time = -1;
  end

  task automatic queue_word(input logic [31:0] word);
    down_words.push_back(word);
    words_queued++;
  endtask

  task automatic send_packet(input logic [3:0] kind, input logic [1:0] channel, input logic [31:0] first,
                             input logic [31:0] second, input int length);
    queue_word({kind, channel, 10'd0, 16'(length)});
    if (length > 0) queue_word(first);
    if (length > 1) queue_word(second);
  endtask

  // Chip pins
  logic        drive_enable;
  logic [31:0] drive_data;
  int          stall_left;
  longint      control_change;
  longint      data_change;
  longint      busy_cycles;
  bit          txe_hold;

  assign usb_data = drive_enable ? drive_data : 32'bz;
  assign usb_be = drive_enable ? 4'hF : 4'bz;

  initial begin
    drive_enable = 0;
    drive_data = 0;
    rxf_n = 1;
    txe_n = 1;
    stall_left = 0;
    control_change = 0;
    data_change = 0;
    busy_cycles = 0;
    txe_hold = 0;
  end

  longint clock_edge;

  initial clock_edge = 0;

  always @(oe_n or rd_n or wr_n) begin
    if (checks_on && $time > clock_edge && $time - clock_edge < T_HOLD)
      report($sformatf("OE_N/RD_N/WR_N hold violated: %0d ps", $time - clock_edge));
    control_change = $time;
  end

  always @(usb_data or usb_be) begin
    if (!drive_enable) begin
      if (checks_on && !wr_n && $time > clock_edge && $time - clock_edge < T_HOLD)
        report($sformatf("DATA/BE hold violated: %0d ps", $time - clock_edge));
      data_change = $time;
    end
  end

  always @(posedge usb_clk) begin
    bit output_enable, read, write, chip_reset;
    logic [31:0] head;

    clock_edge = $time;
    output_enable = (oe_n === 1'b0);
    read = (rd_n === 1'b0);
    write = (wr_n === 1'b0);
    chip_reset = (rst_n !== 1'b1);
    if (checks_on) begin
      if (^{oe_n, rd_n, wr_n} === 1'bx) report("unknown OE_N/RD_N/WR_N");
      if ($time - control_change < T_SETUP)
        report($sformatf("OE_N/RD_N/WR_N setup violated: %0d ps", $time - control_change));
      if (output_enable && write) report("OE_N and WR_N low together");
    end

    // Host to device
    if (!rxf_n && output_enable && read) begin
      if (!drive_enable) report("RD_N low before the bridge drove the bus (OE_N must lead)");
      if (down_words.size() > 0) begin
        void'(down_words.pop_front());
        words_taken++;
        if (words_taken == run_word && run_time < 0) begin
          run_time = $time;
          $display("bridge: run write taken at %0d ps", $time);
        end
        if (words_taken == tx_reset_word) tx_reset_time = $time;
      end
      busy_cycles++;
    end

    // Device to host
    if (!txe_n && write) begin
      if (drive_enable) report("WR_N low while the bridge drives the data bus");
      if (checks_on && $time - data_change < T_SETUP)
        report($sformatf("DATA/BE setup violated: %0d ps", $time - data_change));
      if (usb_be !== 4'hF) report($sformatf("byte enables %b on a device write", usb_be));
      if (checks_on && $isunknown(usb_data)) report("unknown data on a device write");
      take_word(usb_data);
    end
    if (txe_n) busy_cycles++;

    // Throttle TXE_N now and then to stall the device
    random = xorshift32(random);
    if (stall_left > 0) stall_left--;
    else if (stalls_on && random[31:20] == 12'h000) stall_left = 2 + int'(random[5:0]);

    head = (down_words.size() > 0) ? down_words[0] : 32'd0;
    rxf_n <= #(tco) (down_words.size() == 0 || chip_reset);
    txe_n <= #(tco) (stall_left > 0 || txe_hold || chip_reset);
    drive_enable <= #(tco) (output_enable && !chip_reset);
    drive_data <= #(tco) head;
  end

  // Device packets
  logic [31:0] up_words [$];
  int          up_length;

  // Reads sent and not yet answered, oldest first. Responses come in the
  // order of the reads, so each one is matched against the head.
  logic [31:0] read_address [$];
  logic [31:0] read_expect [$];
  logic [31:0] read_mask [$];
  logic        read_checked [$];
  logic [31:0] read_value;
  logic [31:0] read_status;
  longint      read_packets;
  longint      packets_taken;
  logic [15:0] credit_seen [2];
  longint      credit_words [2];
  longint      sent_words [2];
  logic [31:0] device_status;
  longint      status_times [STATUS_PER_WINDOW + 1];
  int          status_count;
  longint      status_last;
  longint      status_busy;
  bit          status_late;

  task automatic reset_host_state();
    up_words.delete();
    packets_taken = 0;
    status_count = 0;
    status_last = $time;
    status_busy = busy_cycles;
    status_late = 0;
  endtask

  initial begin
    device_status = 0;
    for (int c = 0; c < 2; c++) begin
      credit_seen[c] = 0;
      credit_words[c] = 0;
      sent_words[c] = 0;
    end
    reset_host_state();
  end

  task automatic take_word(input logic [31:0] word);
    up_words.push_back(word);
    if (up_words.size() == 1) begin
      up_length = int'(word[15:0]);
      if (word[31:28] == 4'd2 ? (word[27] || word[24:16] != 0) : word[25:16] != 0)
        report($sformatf("packet header %08h has reserved bits set", word));
    end
    if (up_words.size() == up_length + 1) begin
      finish_packet();
      up_words.delete();
    end
  endtask

  // Drain blocks arrive cut into packets of at most 256 words, and bit 25 of
  // the header marks the last packet of a block
  localparam logic [31:0] BLOCK_MAGIC = 32'h4B424754;

  longint block_words [2];
  longint block_length [2];
  int     blocks_discarded [2];
  int     open_packets [2];

  // After a clk_mem reset the host drops a block that the reset cut, until a
  // block that began after the reset has ended whole
  bit     mem_cut [2];
  bit     began_after [2];

  initial begin
    for (int c = 0; c < 2; c++) begin
      block_words[c] = 0;
      block_length[c] = 0;
      blocks_discarded[c] = 0;
      open_packets[c] = 0;
      mem_cut[c] = 0;
      began_after[c] = 0;
    end
  end

  function automatic bit starts_block(input int channel);
    logic [31:0] word1;
    if (up_length < 2 || up_words[1] != BLOCK_MAGIC) return 0;
    word1 = up_words[2];
    return word1[7:0] == 8'd1 && word1[10] && word1[9] == 1'(channel);
  endfunction

  // A real driver drops a block whose last packet never came and takes the
  // new one, so one lost packet does not spoil every later block. Outside a
  // bridge reset the device must never cut a block short, which is an error.
  task automatic take_drain(input int channel, input bit block_ends);
    logic [31:0] word1;
    if (up_length == 0 || up_length > 256)
      report($sformatf("drain packet of %0d words", up_length));
    if (block_words[channel] != 0 && starts_block(channel)) begin
      if (mem_cut[channel])
        $display("bridge: block on channel %0d cut by the clk_mem reset after %0d words, dropped", channel,
                 block_words[channel]);
      else
        report($sformatf("drain block on channel %0d cut short after %0d words by a new block", channel,
                         block_words[channel]));
      blocks_discarded[channel]++;
      block_words[channel] = 0;
    end
    if (block_words[channel] == 0) begin
      if (up_length < 2) begin
        report("drain packet too short for a block header");
        return;
      end
      word1 = up_words[2];
      block_length[channel] = 16 * (longint'(word1[25:16]) + 1);
      if (mem_cut[channel]) began_after[channel] = 1;
    end
    if (!block_ends) open_packets[channel]++;
    block_words[channel] += longint'(up_length);
    if (!block_ends && up_length != 256)
      report($sformatf("drain packet of %0d words inside a block on channel %0d", up_length, channel));
    if (block_ends && block_words[channel] != block_length[channel])
      report($sformatf("drain block of %0d words on channel %0d, its header gives %0d", block_words[channel],
                       channel, block_length[channel]));
    if (!block_ends && block_words[channel] >= block_length[channel])
      report($sformatf("drain block on channel %0d runs past its %0d words", channel, block_length[channel]));
    if (block_ends) begin
      block_words[channel] = 0;
      if (began_after[channel]) begin
        mem_cut[channel] = 0;
        began_after[channel] = 0;
      end
    end
  endtask

  task automatic finish_packet();
    logic [3:0] kind;
    logic [15:0] granted;
    logic [31:0] header, credits;
    longint idle;
    header = up_words[0];
    kind = header[31:28];
    if (out_fd != 0) begin
      $fwrite(out_fd, "%08h", up_words[0]);
      for (int i = 1; i < up_words.size(); i++) $fwrite(out_fd, " %08h", up_words[i]);
      $fwrite(out_fd, "\n");
      $fflush(out_fd);
    end
    case (kind)
      4'd1: begin
        if (up_length != 3) report($sformatf("read response of %0d words", up_length));
        else if (read_address.size() == 0) report($sformatf("read response for %08h without a read", up_words[1]));
        else begin
          if (up_words[1] != read_address[0])
            report($sformatf("read response for %08h, expected %08h", up_words[1], read_address[0]));
          else if (read_checked[0] && up_words[3] != 0)
            report($sformatf("read of %08h returned status %0d", read_address[0], up_words[3]));
          else if (read_checked[0] && ((up_words[2] ^ read_expect[0]) & read_mask[0]) != 0)
            report($sformatf("read of %08h returned %08h, expected %08h mask %08h", read_address[0], up_words[2],
                             read_expect[0], read_mask[0]));
          read_value = up_words[2];
          read_status = up_words[3];
          read_packets = packets_taken;
          void'(read_address.pop_front());
          void'(read_expect.pop_front());
          void'(read_mask.pop_front());
          void'(read_checked.pop_front());
        end
      end
      4'd2: take_drain(int'(header[26]), header[25]);
      4'd3: begin
        if (up_length != 2) report($sformatf("status packet of %0d words", up_length));
        else begin
          for (int c = 0; c < 2; c++) begin
            credits = up_words[1];
            granted = credits[16 * c +: 16];
            credit_words[c] += 64 * longint'(16'(granted - credit_seen[c]));
            credit_seen[c] = granted;
          end
          device_status = up_words[2];
          // Rate and age of status packets, net of time the bridge was busy
          for (int i = STATUS_PER_WINDOW; i > 0; i--) status_times[i] = status_times[i - 1];
          status_times[0] = $time;
          status_count++;
          if (checks_on && status_count > STATUS_PER_WINDOW &&
              $time - status_times[STATUS_PER_WINDOW] < STATUS_WINDOW)
            report($sformatf("more than %0d status packets within %0d ns", STATUS_PER_WINDOW, STATUS_WINDOW / 1000));
          idle = ($time - status_last) - 2 * HALF_PERIOD * (busy_cycles - status_busy);
          if (checks_on && !status_late && idle > STATUS_IDLE_MAX)
            report($sformatf("status packet after %0d ns of idle bridge", idle / 1000));
          status_last = $time;
          status_busy = busy_cycles;
          status_late = 0;
        end
      end
      default: report($sformatf("packet of unknown type %0d", kind));
    endcase
    if (kind != 4'd3) busy_cycles += longint'(up_words.size());
    packets_taken++;
  endtask

  initial begin
    longint idle;
    forever begin
      #(1000000);
      idle = ($time - status_last) - 2 * HALF_PERIOD * (busy_cycles - status_busy);
      if (checks_on && !clock_stopped && !status_late && idle > STATUS_IDLE_MAX) begin
        report($sformatf("no status packet for %0d ns of idle bridge", idle / 1000));
        status_late = 1;
      end
      if (!checks_on) begin
        status_last = $time;
        status_busy = busy_cycles;
      end
    end
  end

  // Fill channels, sent only within the granted credits. Files are opened
  // when the script names them, since Icarus mishandles arrays of strings.
  int    fill_files [2 * MAX_FILES];
  int    fill_head [2];
  int    fill_tail [2];
  bit    fill_abort [2];

  initial begin
    for (int c = 0; c < 2; c++) begin
      fill_head[c] = 0;
      fill_tail[c] = 0;
      fill_abort[c] = 0;
    end
  end

  task automatic fill_loop(input int channel);
    int fd, code, count;
    logic [31:0] word;
    logic [31:0] chunk [FILL_CHUNK];
    bit done;
    forever begin
      while (fill_head[channel] == fill_tail[channel]) #(2 * HALF_PERIOD);
      fill_abort[channel] = 0;
      fd = fill_files[channel * MAX_FILES + fill_head[channel] % MAX_FILES];
      done = 0;
      while (!done) begin
        while (!fill_abort[channel] &&
               (credit_words[channel] - sent_words[channel] <= 0 || down_words.size() >= QUEUE_LIMIT))
          #(2 * HALF_PERIOD);
        if (fill_abort[channel]) break;
        count = 0;
        while (count < FILL_CHUNK && longint'(count) < credit_words[channel] - sent_words[channel]) begin
          code = $fscanf(fd, "%h", word);
          if (code != 1) begin
            if (!$feof(fd))
              report($sformatf("unparsed word in fill file %0d of channel %0d", fill_head[channel], channel));
            done = 1;
            break;
          end
          chunk[count] = word;
          count++;
        end
        if (count > 0) begin
          queue_word({4'd3, 2'(channel), 10'd0, 16'(count)});
          for (int i = 0; i < count; i++) queue_word(chunk[i]);
          sent_words[channel] += longint'(count);
        end
      end
      $fclose(fd);
      fill_head[channel]++;
    end
  endtask

  initial fill_loop(0);
  initial fill_loop(1);

  // Waits for the next drain packet of a block that does not end the block
  localparam longint DRAIN_WAIT_LIMIT = 1000000000;

  task automatic wait_open_packet(input int channel);
    int seen;
    longint start;
    seen = open_packets[channel];
    start = $time;
    while (open_packets[channel] == seen && $time - start < DRAIN_WAIT_LIMIT) #(2 * HALF_PERIOD);
    if (open_packets[channel] == seen)
      report($sformatf("no drain packet inside a block on channel %0d within %0d ns", channel,
                       DRAIN_WAIT_LIMIT / 1000));
  endtask

  task automatic mark_mem_reset();
    for (int c = 0; c < 2; c++) begin
      mem_cut[c] = 1;
      began_after[c] = 0;
    end
    if (out_fd != 0) begin
      $fwrite(out_fd, "mem_reset %0d\n", $time);
      $fflush(out_fd);
    end
  endtask

  // Host script
  function automatic int domain_bit(input string name);
    if (name == "tx") return 0;
    if (name == "mem") return 1;
    if (name == "gate") return 2;
    if (name == "rx0") return 3;
    if (name == "rx1") return 4;
    if (name == "rx2") return 5;
    if (name == "rx3") return 6;
    if (name == "host") return 31;
    return -1;
  endfunction

  function automatic bit links_seen();
    for (int p = 0; p < 4; p++)
      if (phy_plugged[p] && !(phy_link[p] && device_status[2 + p])) return 0;
    return 1;
  endfunction

  // A read goes out at once. The host may send more before the responses
  // come, as the bridge queues 32 requests (interface, Bridge protocol).
  task automatic queue_read(input logic [31:0] address, input bit checked, input logic [31:0] expected,
                            input logic [31:0] mask);
    read_address.push_back(address);
    read_checked.push_back(checked);
    read_expect.push_back(expected);
    read_mask.push_back(mask);
    send_packet(4'd2, 2'd0, address, 32'd0, 1);
  endtask

  // Waits for the response of every read sent, at most READ_TIMEOUT
  task automatic wait_reads();
    longint start;
    start = $time;
    while (read_address.size() > 0 && $time - start < READ_TIMEOUT) #(2 * HALF_PERIOD);
    while (read_address.size() > 0) begin
      report($sformatf("no response to the read of %08h", read_address[0]));
      void'(read_address.pop_front());
      void'(read_expect.pop_front());
      void'(read_mask.pop_front());
      void'(read_checked.pop_front());
    end
  endtask

  task automatic register_read(input logic [31:0] address, input bit checked, input logic [31:0] expected,
                               input logic [31:0] mask);
    queue_read(address, checked, expected, mask);
    wait_reads();
  endtask

  // PACKETS_OUT counts the headers of device-to-host packets and lags them
  // by two cycles, and the global unit samples it in the cycle after the
  // register master decodes the read, so headers sent from the decode cycle
  // on are not in the value. The response is queued three cycles after the
  // decode, and its header can leave two cycles later. Headers sent in
  // between are at most two: a status packet (three words) and a drain packet
  // started before the response was queued, or a drain packet and a status
  // packet that fell overdue during it. Every header in the value went out
  // before the response, so the value lies between the host's count of
  // packets taken since the bridge reset and two less than it.
  localparam logic [31:0] PACKETS_OUT = 32'h00000024;
  localparam longint      PACKETS_UNCOUNTED = 2;

  task automatic check_packets_out();
    read_status = 32'hFFFFFFFF;
    register_read(PACKETS_OUT, 1, 32'd0, 32'd0);
    if (read_status != 0) return;
    if (longint'(read_value) > read_packets || longint'(read_value) < read_packets - PACKETS_UNCOUNTED)
      report($sformatf("PACKETS_OUT reads %0d, but the host took %0d packets since the bridge reset before its response",
                       read_value, read_packets));
    else
      $display("bridge: PACKETS_OUT %0d, %0d packets taken before its response", read_value, read_packets);
  endtask

  // A rising arm restarts the device's cumulative credit counts at 32, and
  // status packets sent before that may still carry the old session's counts.
  // Once the memory session runs (the status register shows the mask bits),
  // the host reads the credit register and counts from its value, because the
  // status packet with the new count may already have gone by.
  localparam int ARM_POLLS = 200;

  task automatic wait_armed(input logic [31:0] address, input logic [31:0] mask, input logic [31:0] credits);
    int polls;
    polls = 0;
    read_value = 0;
    read_status = 0;
    while (polls < ARM_POLLS) begin
      register_read(address, 0, 32'd0, 32'd0);
      if (read_status == 0 && (read_value & mask) == mask) break;
      polls++;
      #(100 * 2 * HALF_PERIOD);
    end
    if (polls == ARM_POLLS) report($sformatf("register %08h never showed %08h after arm", address, mask));
    register_read(credits, 0, 32'd0, 32'd0);
    if (read_status != 0) report($sformatf("read of the credit register %08h returned status %0d", credits,
                                           read_status));
    for (int c = 0; c < 2; c++) begin
      credit_seen[c] = read_value[16 * c +: 16];
      credit_words[c] = 64 * longint'(credit_seen[c]);
      sent_words[c] = 0;
    end
  endtask

  // The marker line gives, per channel, the payload words of whole packets
  // that were dropped, followed by the words of a drain packet that the reset
  // cut short
  task automatic discard_blocks();
    logic [31:0] header;
    bit cut [2];
    header = (up_words.size() > 0) ? up_words[0] : 32'd0;
    for (int c = 0; c < 2; c++) begin
      cut[c] = up_words.size() > 1 && header[31:28] == 4'd2 && header[26] == 1'(c);
      if (block_words[c] != 0 || cut[c]) begin
        blocks_discarded[c]++;
        $display("bridge: reset drops a partly gathered block on channel %0d, %0d words in whole packets%s",
                 c, block_words[c], cut[c] ? " and a cut packet" : "");
      end
    end
    if (out_fd != 0) begin
      $fwrite(out_fd, "reset %0d %0d %0d", $time, block_words[0], block_words[1]);
      if (cut[0] || cut[1])
        for (int i = 0; i < up_words.size(); i++) $fwrite(out_fd, " %08h", up_words[i]);
      $fwrite(out_fd, "\n");
      $fflush(out_fd);
    end
  endtask

  // There is no soft-reset bit for the host domain, so the bridge clock is
  // held low instead (for +host_reset_ns unless the script gives a time) and
  // PLL_HOST loses lock. Words not yet taken by the device, partial packets
  // and running fills are dropped.
  //
  // The credit counts live in clk_mem and run on through the reset, so the
  // host keeps the last count it saw and its words sent, and the next status
  // packet grants only the difference. Dropped fill words stay counted as
  // sent, because those lost inside the device never return their credit.
  task automatic host_reset(input longint stop);
    clock_stopped = 1;
    $display("bridge: usb_clk stopped at %0d ps", $time);
    #(stop);
    words_taken += longint'(down_words.size());
    down_words.delete();

    // Drop partly gathered blocks and note them in the packet log
    discard_blocks();
    for (int c = 0; c < 2; c++) block_words[c] = 0;
    for (int c = 0; c < 2; c++) fill_abort[c] = 1;
    reset_host_state();
    clock_stopped = 0;
    #(4 * HALF_PERIOD);
    for (int c = 0; c < 2; c++) fill_abort[c] = 0;
  endtask

  // TXE_N held high for a time while the script goes on
  task automatic hold_txe(input longint span);
    txe_hold = 1;
    fork
      begin
        #(span);
        txe_hold = 0;
      end
    join_none
  endtask

  initial begin
    string line, keyword, arg1, arg2, arg3, extra, path;
    int fd, fill_fd, channel, line_number, domain;
    bit ended, ok;

    script_done = 0;
    ended = 0;
    line_number = 0;
    #1;
    fd = $fopen({case_dir, "/host_script.txt"}, "r");
    if (fd == 0) begin
      report({"cannot open ", case_dir, "/host_script.txt"});
      ended = 1;
    end
    while (!ended && !$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) break;
      line_number++;
      keyword = ""; arg1 = ""; arg2 = ""; arg3 = ""; extra = "";
      void'($sscanf(line, "%s %s %s %s %s", keyword, arg1, arg2, arg3, extra));
      if (keyword.len() == 0 || keyword[0] == "#") continue;
      if (extra.len() > 0 && extra[0] != "#") begin
        report($sformatf("host_script.txt line %0d has too many fields", line_number));
        continue;
      end
      if (arg1.len() > 0 && arg1[0] == "#") arg1 = "";
      if (arg2.len() > 0 && arg2[0] == "#") arg2 = "";
      if (arg3.len() > 0 && arg3[0] == "#") arg3 = "";
      ok = 1;
      if (keyword == "W") begin
        if (is_hex(arg1) && is_hex(arg2) && (arg3.len() == 0 || arg3 == "run")) begin
          send_packet(4'd1, 2'd0, arg1.atohex(), arg2.atohex(), 2);
          if (arg3 == "run" && run_word < 0) run_word = words_queued;
        end else ok = 0;
      end else if (keyword == "R") begin
        if (!is_hex(arg1) || !(arg2 == "-" || is_hex(arg2)) || !(arg3.len() == 0 || is_hex(arg3))) ok = 0;
        else register_read(arg1.atohex(), arg2 != "-", (arg2 == "-") ? 32'd0 : arg2.atohex(),
                           (arg3.len() == 0) ? 32'hFFFFFFFF : arg3.atohex());
      end else if (keyword == "RQ") begin
        if (!is_hex(arg1) || !(arg2 == "-" || is_hex(arg2)) || !(arg3.len() == 0 || is_hex(arg3))) ok = 0;
        else queue_read(arg1.atohex(), arg2 != "-", (arg2 == "-") ? 32'd0 : arg2.atohex(),
                        (arg3.len() == 0) ? 32'hFFFFFFFF : arg3.atohex());
      end else if (keyword == "RWAIT") begin
        if (arg1.len() == 0) wait_reads();
        else ok = 0;
      end else if (keyword == "RPACKETS") begin
        if (arg1.len() == 0) check_packets_out();
        else ok = 0;
      end else if (keyword == "F") begin
        if ((arg1 == "0" || arg1 == "1") && arg2.len() > 0 && arg3.len() == 0) begin
          channel = arg1.atoi();
          if (arg2[0] == "/") path = arg2;
          else path = {case_dir, "/", arg2};
          fill_fd = $fopen(path, "r");
          if (fill_fd == 0) report({"cannot open fill file ", path});
          else if (fill_tail[channel] - fill_head[channel] >= MAX_FILES) report("too many fill files queued");
          else begin
            fill_files[channel * MAX_FILES + fill_tail[channel] % MAX_FILES] = fill_fd;
            fill_tail[channel]++;
          end
        end else ok = 0;
      end else if (keyword == "WAIT") begin
        if (is_dec(arg1) && arg2.len() == 0) #(dec_value(arg1) * 1000);
        else ok = 0;
      end else if (keyword == "ARMED") begin
        if (is_hex(arg1) && is_hex(arg2) && is_hex(arg3)) wait_armed(arg1.atohex(), arg2.atohex(), arg3.atohex());
        else ok = 0;
      end else if (keyword == "HOLDTXE") begin
        if (is_dec(arg1) && arg2.len() == 0) begin
          txe_hold = 1;
          #(dec_value(arg1) * 1000);
          txe_hold = 0;
        end else if (is_dec(arg1) && arg2 == "nowait" && !txe_hold) begin
          hold_txe(dec_value(arg1) * 1000);
        end else ok = 0;
      end else if (keyword == "WAITDRAIN") begin
        if ((arg1 == "0" || arg1 == "1") && arg2.len() == 0) wait_open_packet(arg1.atoi());
        else ok = 0;
      end else if (keyword == "WAITLINK") begin
        if (arg1.len() == 0) begin
          while (!links_seen()) #(2 * HALF_PERIOD);
        end else ok = 0;
      end else if (keyword == "RESET") begin
        domain = domain_bit(arg1);
        if (domain < 0 || (arg2.len() != 0 && !(domain == 31 && is_dec(arg2)))) ok = 0;
        else if (domain == 31) host_reset((arg2.len() != 0) ? dec_value(arg2) * 1000 : host_stop);
        else begin
          send_packet(4'd1, 2'd0, 32'h0000000C, 32'd1 << domain, 2);
          if (domain == 0) tx_reset_word = words_queued;
          if (domain == 1) mark_mem_reset();
        end
      end else if (keyword == "END") begin
        ended = 1;
      end else begin
        ok = 0;
      end
      if (!ok) report($sformatf("host_script.txt line %0d not understood: %s", line_number, keyword));
    end
    if (fd != 0) $fclose(fd);
    if (!ended) report("host_script.txt has no END");
    // Reads queued with RQ and never waited for are answered by now
    wait_reads();

    // The script ends once every fill has been sent and the bridge has taken it
    while (fill_head[0] != fill_tail[0] || fill_head[1] != fill_tail[1] || down_words.size() > 0)
      #(2 * HALF_PERIOD);
    script_done = 1;
  end

  final begin
    if (blocks_discarded[0] + blocks_discarded[1] > 0)
      $display("bridge: %0d and %0d partly gathered drain blocks discarded on channels 0 and 1",
               blocks_discarded[0], blocks_discarded[1]);
    if (out_fd != 0) $fclose(out_fd);
  end

endmodule
