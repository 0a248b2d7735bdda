// Device under test between the two ports of one pair
`timescale 1ps/1ps
module dut_model
  import tb_pkg::*;
#(
  parameter int PAIR = 0
) (
  input  int err_fd,

  input  logic [FRAME_BITS-1:0] even_frame,
  input  int                    even_length,
  input  longint                even_first,
  input  longint                even_last,
  input  int                    even_count,
  output logic [FRAME_BITS-1:0] to_even_frame,
  output int                    to_even_length,
  output int                    to_even_count,

  input  logic [FRAME_BITS-1:0] odd_frame,
  input  int                    odd_length,
  input  longint                odd_first,
  input  longint                odd_last,
  input  int                    odd_count,
  output logic [FRAME_BITS-1:0] to_odd_frame,
  output int                    to_odd_length,
  output int                    to_odd_count,

  output int errors,
  output int forwarded,
  output int dropped
);

  localparam int SLOTS = 256;
  localparam int MAX_RULES = 64;
  localparam longint POLL = 8000;
  localparam longint DEFAULT_LATENCY = 2000000;
  localparam longint FORWARD_MIN = 16000;

  initial errors = 0;

  task automatic report(input string message);
    errors++;
    $display("dut%0d: %s at %0d ps", PAIR, message, $time);
    if (err_fd != 0) $fdisplay(err_fd, "dut%0d: %s at %0d ps", PAIR, message, $time);
  endtask

  // Channel settings, index by direction (0 = sent by the even port)
  longint      latency [2];
  logic [31:0] seq_delta [2];
  int          drop_direction [MAX_RULES];
  int          drop_index [MAX_RULES];
  int          drop_count;
  int          hold_direction [MAX_RULES];
  int          hold_index [MAX_RULES];
  longint      hold_time [MAX_RULES];
  int          hold_count;
  int          copy_direction [MAX_RULES];
  int          copy_index [MAX_RULES];
  int          copy_count;
  bit          proxy_on;
  int          proxy_client;
  logic [31:0] proxy_isn;

  initial begin
    string case_dir, line, keyword, arg1, arg2, arg3, arg4, extra;
    int fd, line_number, port, pair, direction;
    bit ok;

    latency[0] = DEFAULT_LATENCY;
    latency[1] = DEFAULT_LATENCY;
    seq_delta[0] = 0;
    seq_delta[1] = 0;
    drop_count = 0;
    hold_count = 0;
    copy_count = 0;
    proxy_on = 0;
    proxy_client = 0;
    proxy_isn = 0;
    line_number = 0;
    #1;
    if (!$value$plusargs("case=%s", case_dir)) begin
      report("no +case given");
    end else begin
      fd = $fopen({case_dir, "/dut.txt"}, "r");
      if (fd == 0) report({"cannot open ", case_dir, "/dut.txt"});
      else begin
        while (!$feof(fd)) begin
          line = "";
          if ($fgets(line, fd) == 0) break;
          line_number++;
          keyword = ""; arg1 = ""; arg2 = ""; arg3 = ""; arg4 = ""; extra = "";
          void'($sscanf(line, "%s %s %s %s %s %s", keyword, arg1, arg2, arg3, arg4, extra));
          if (keyword.len() == 0 || keyword[0] == "#") continue;
          if (extra.len() > 0 && extra[0] != "#") begin
            if (PAIR == 0) report($sformatf("dut.txt line %0d has too many fields", line_number));
            continue;
          end
          ok = 0;
          pair = is_dec(arg1) ? int'(dec_value(arg1)) : -1;
          direction = is_dec(arg2) ? int'(dec_value(arg2)) : -1;
          port = pair;
          if (keyword == "synproxy") begin
            ok = pair >= 0 && pair <= 1 && direction >= 0 && direction <= 1 && is_hex(arg3) && arg4.len() == 0;
            if (ok && pair == PAIR && !proxy_on) begin
              proxy_on = 1;
              proxy_client = direction;
              proxy_isn = arg3.atohex();
            end
          end else if (keyword == "latency" || keyword == "seqdelta" || keyword == "drop" || keyword == "hold"
                       || keyword == "duplicate") begin
            if (pair < 0 || pair > 1 || direction < 0 || direction > 1) ok = 0;
            else if (keyword == "latency") ok = is_dec(arg3) && arg4.len() == 0;
            else if (keyword == "seqdelta") ok = is_hex(arg3) && arg4.len() == 0;
            else if (keyword == "drop" || keyword == "duplicate") ok = is_dec(arg3) && arg4.len() == 0;
            else ok = is_dec(arg3) && is_dec(arg4);
            if (ok && pair == PAIR) begin
              if (keyword == "latency") latency[direction] = dec_value(arg3) * 1000;
              else if (keyword == "seqdelta") seq_delta[direction] = arg3.atohex();
              else if (keyword == "drop" && drop_count < MAX_RULES) begin
                drop_direction[drop_count] = direction;
                drop_index[drop_count] = int'(dec_value(arg3));
                drop_count++;
              end else if (keyword == "hold" && hold_count < MAX_RULES) begin
                hold_direction[hold_count] = direction;
                hold_index[hold_count] = int'(dec_value(arg3));
                hold_time[hold_count] = dec_value(arg4) * 1000;
                hold_count++;
              end else if (keyword == "duplicate" && copy_count < MAX_RULES) begin
                copy_direction[copy_count] = direction;
                copy_index[copy_count] = int'(dec_value(arg3));
                copy_count++;
              end else begin
                report($sformatf("dut.txt line %0d exceeds %0d rules", line_number, MAX_RULES));
              end
            end
          end else if (keyword == "cable" || keyword == "rxstop") begin
            ok = port >= 0 && port <= 3 && is_dec(arg2) && is_dec(arg3) && arg4.len() == 0 &&
                 dec_value(arg2) <= dec_value(arg3);
          end else if (keyword == "ppm") begin
            ok = port >= 0 && port <= 3 && is_dec(arg2) && arg3.len() == 0;
          end
          if (!ok && PAIR == 0) report($sformatf("dut.txt line %0d not understood: %s", line_number, keyword));
        end
        $fclose(fd);
      end
    end
  end

  // Sequence translation with incremental checksum update
  function automatic logic [15:0] ones_add(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[15:0] + {15'd0, sum[16]};
  endfunction

  function automatic logic [15:0] checksum_update(input logic [15:0] checksum, input logic [31:0] old_value,
                                                   input logic [31:0] new_value);
    logic [15:0] sum;
    sum = ~checksum;
    sum = ones_add(sum, ~old_value[31:16]);
    sum = ones_add(sum, ~old_value[15:0]);
    sum = ones_add(sum, new_value[31:16]);
    sum = ones_add(sum, new_value[15:0]);
    return ~sum;
  endfunction

  function automatic logic [FRAME_BITS-1:0] translate(input logic [FRAME_BITS-1:0] frame, input int length,
                                                     input int direction);
    return shift_numbers(frame, length, seq_delta[direction], seq_delta[direction ^ 1]);
  endfunction

  function automatic logic [FRAME_BITS-1:0] shift_numbers(input logic [FRAME_BITS-1:0] frame, input int length,
                                                         input logic [31:0] seq_add, input logic [31:0] ack_sub);
    logic [FRAME_BITS-1:0] result;
    int ip, tcp, header_length;
    logic [15:0] ethertype, checksum;
    logic [31:0] seq, ack, new_seq, new_ack, crc;
    logic [7:0] flags;

    result = frame;
    ip = 14;
    ethertype = {frame[8 * 12 +: 8], frame[8 * 13 +: 8]};
    if (ethertype == 16'h8100) begin
      ip = 18;
      ethertype = {frame[8 * 16 +: 8], frame[8 * 17 +: 8]};
    end
    header_length = 4 * frame[8 * ip +: 4];
    if (ethertype == 16'h0800 && frame[8 * ip + 4 +: 4] == 4'd4 && header_length >= 20 &&
        frame[8 * (ip + 9) +: 8] == 8'd6 && {frame[8 * (ip + 6) +: 5], frame[8 * (ip + 7) +: 8]} == 13'd0 &&
        ip + header_length + 20 <= length - 4) begin
      tcp = ip + header_length;
      for (int k = 0; k < 4; k++) begin
        seq[31 - 8 * k -: 8] = frame[8 * (tcp + 4 + k) +: 8];
        ack[31 - 8 * k -: 8] = frame[8 * (tcp + 8 + k) +: 8];
      end
      flags = frame[8 * (tcp + 13) +: 8];
      checksum = {frame[8 * (tcp + 16) +: 8], frame[8 * (tcp + 17) +: 8]};
      new_seq = seq + seq_add;
      new_ack = flags[4] ? ack - ack_sub : ack;
      checksum = checksum_update(checksum, seq, new_seq);
      checksum = checksum_update(checksum, ack, new_ack);
      for (int k = 0; k < 4; k++) begin
        result[8 * (tcp + 4 + k) +: 8] = new_seq[31 - 8 * k -: 8];
        result[8 * (tcp + 8 + k) +: 8] = new_ack[31 - 8 * k -: 8];
      end
      result[8 * (tcp + 16) +: 8] = checksum[15:8];
      result[8 * (tcp + 17) +: 8] = checksum[7:0];
      crc = 32'hFFFFFFFF;
      for (int i = 0; i < length - 4; i++) crc = crc32_step(crc, result[8 * i +: 8]);
      result[8 * (length - 4) +: 32] = ~crc;
    end
    return result;
  endfunction

  function automatic bit fcs_good(input logic [FRAME_BITS-1:0] frame, input int length);
    logic [31:0] crc;
    if (length < 5) return 0;
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < length - 4; i++) crc = crc32_step(crc, frame[8 * i +: 8]);
    return frame[8 * (length - 4) +: 32] === ~crc;
  endfunction

  // Frames in flight, per direction
  logic [FRAME_BITS-1:0] slot_frame [2][SLOTS];
  int     slot_length [2][SLOTS];
  longint slot_due [2][SLOTS];
  longint slot_order [2][SLOTS];
  bit     slot_used [2][SLOTS];
  int     used [2];
  int     frame_index [2];
  int     next_slot [2];
  longint arrivals;

  initial begin
    for (int d = 0; d < 2; d++) begin
      for (int s = 0; s < SLOTS; s++) slot_used[d][s] = 0;
      used[d] = 0;
      frame_index[d] = 0;
      next_slot[d] = -1;
    end
    arrivals = 0;
    forwarded = 0;
    dropped = 0;
    to_even_count = 0;
    to_odd_count = 0;
    to_even_length = 0;
    to_odd_length = 0;
  end

  // Latency runs from first preamble byte in to first preamble byte out, but
  // a frame never leaves before it has fully arrived and its FCS is redone.
  task automatic accept(input int direction, input logic [FRAME_BITS-1:0] frame, input int length,
                        input longint first_byte, input longint last_byte);
    int index;
    longint extra, due;
    bit taken;
    index = frame_index[direction];
    frame_index[direction]++;
    for (int r = 0; r < drop_count; r++) begin
      if (drop_direction[r] == direction && drop_index[r] == index) begin
        dropped++;
        $display("dut%0d: dropped frame %0d of direction %0d at %0d ps", PAIR, index, direction, $time);
        return;
      end
    end
    if (!fcs_good(frame, length)) begin
      dropped++;
      return;
    end
    extra = 0;
    for (int r = 0; r < hold_count; r++)
      if (hold_direction[r] == direction && hold_index[r] == index) extra += hold_time[r];
    due = first_byte + latency[direction] + extra;
    if (due < last_byte + FORWARD_MIN) due = last_byte + FORWARD_MIN;
    if (proxy_on) begin
      proxy_takes(direction, frame, length, due, taken);
      if (taken) return;
    end
    enqueue(direction, translate(frame, length, direction), length, due);

    // A copy has the same due time and leaves right behind the original
    for (int r = 0; r < copy_count; r++) begin
      if (copy_direction[r] == direction && copy_index[r] == index) begin
        $display("dut%0d: frame %0d of direction %0d sent twice", PAIR, index, direction);
        enqueue(direction, translate(frame, length, direction), length, due);
      end
    end
  endtask

  // Queue a frame for the port that the direction sends to
  task automatic enqueue(input int direction, input logic [FRAME_BITS-1:0] frame, input int length,
                         input longint due);
    int slot;
    slot = -1;
    for (int s = 0; s < SLOTS && slot < 0; s++)
      if (!slot_used[direction][s]) slot = s;
    if (slot < 0) begin
      report($sformatf("more than %0d frames in flight in direction %0d", SLOTS, direction));
      return;
    end
    slot_frame[direction][slot] = frame;
    slot_length[direction][slot] = length;
    slot_due[direction][slot] = due;
    slot_order[direction][slot] = arrivals;
    slot_used[direction][slot] = 1;
    used[direction]++;
    arrivals++;
    if (next_slot[direction] < 0 || slot_due[direction][slot] < slot_due[direction][next_slot[direction]])
      next_slot[direction] = slot;
  endtask

  // SYN proxy on the client direction. It answers a client's SYN itself,
  // passes the SYN on to the server once the client's next segment arrives,
  // holds the client's segments until the server's SYN-ACK, and from then on
  // shifts the server's sequence numbers onto the proxy's own.
  localparam int PROXY_ANSWERED = 1;
  localparam int PROXY_CONNECTING = 2;
  localparam int PROXY_OPEN = 3;
  localparam int MAX_HELD = 64;
  localparam int MAX_CONNECTIONS = 64;

  // A connection is found by its client and server ports
  logic [31:0]           proxy_key [MAX_CONNECTIONS];
  int                    proxy_stage [MAX_CONNECTIONS];
  logic [FRAME_BITS-1:0] proxy_syn [MAX_CONNECTIONS];
  int                    proxy_syn_length [MAX_CONNECTIONS];
  logic [31:0]           proxy_shift [MAX_CONNECTIONS];
  int                    connections;
  logic [FRAME_BITS-1:0] held_frame [MAX_HELD];
  int                    held_length [MAX_HELD];
  int                    held_connection [MAX_HELD];
  int                    held_count;

  initial begin
    connections = 0;
    held_count = 0;
  end

  function automatic int find_connection(input logic [31:0] key);
    for (int c = 0; c < connections; c++)
      if (proxy_key[c] == key) return c;
    return -1;
  endfunction

  task automatic tcp_fields(input logic [FRAME_BITS-1:0] frame, input int length, output bit is_tcp, output int ip,
                            output logic [15:0] source, output logic [15:0] destination,
                            output logic [31:0] seq, output logic [7:0] flags);
    int header_length;
    logic [15:0] ethertype;
    is_tcp = 0;
    ip = 14;
    ethertype = {frame[8 * 12 +: 8], frame[8 * 13 +: 8]};
    if (ethertype == 16'h8100) begin
      ip = 18;
      ethertype = {frame[8 * 16 +: 8], frame[8 * 17 +: 8]};
    end
    header_length = 4 * frame[8 * ip +: 4];
    if (!(ethertype == 16'h0800 && frame[8 * ip + 4 +: 4] == 4'd4 && header_length == 20 &&
          frame[8 * (ip + 9) +: 8] == 8'd6 && ip + 40 <= length - 4))
      return;
    source = {frame[8 * (ip + 20) +: 8], frame[8 * (ip + 21) +: 8]};
    destination = {frame[8 * (ip + 22) +: 8], frame[8 * (ip + 23) +: 8]};
    for (int k = 0; k < 4; k++) seq[31 - 8 * k -: 8] = frame[8 * (ip + 24 + k) +: 8];
    flags = frame[8 * (ip + 33) +: 8];
    is_tcp = 1;
  endtask

  function automatic logic [15:0] ones_sum(input logic [FRAME_BITS-1:0] frame, input int start, input int count,
                                           input logic [15:0] sum);
    for (int i = 0; i < count; i += 2)
      sum = ones_add(sum, {frame[8 * (start + i) +: 8], (i + 1 < count) ? frame[8 * (start + i + 1) +: 8] : 8'd0});
    return sum;
  endfunction

  // The proxy's SYN-ACK: addresses and ports swapped, MSS 1460, 64 bytes
  task automatic proxy_synack(input logic [FRAME_BITS-1:0] syn, input int ip, input logic [31:0] isn,
                              output logic [FRAME_BITS-1:0] frame, output int length);
    logic [31:0] ack, crc;
    logic [15:0] sum;
    int tcp;
    // Only the first 64 bytes are sent
    frame = syn;
    for (int i = 0; i < 64; i++) frame[8 * i +: 8] = 8'd0;
    for (int i = 0; i < 6; i++) begin
      frame[8 * i +: 8] = syn[8 * (6 + i) +: 8];
      frame[8 * (6 + i) +: 8] = syn[8 * i +: 8];
    end
    for (int i = 12; i < ip + 20; i++) frame[8 * i +: 8] = syn[8 * i +: 8];
    frame[8 * (ip + 2) +: 8] = 8'd0;
    frame[8 * (ip + 3) +: 8] = 8'd44;
    frame[8 * (ip + 4) +: 16] = 16'd0;
    frame[8 * (ip + 10) +: 16] = 16'd0;
    for (int i = 0; i < 4; i++) begin
      frame[8 * (ip + 12 + i) +: 8] = syn[8 * (ip + 16 + i) +: 8];
      frame[8 * (ip + 16 + i) +: 8] = syn[8 * (ip + 12 + i) +: 8];
    end
    sum = ~ones_sum(frame, ip, 20, 16'd0);
    frame[8 * (ip + 10) +: 8] = sum[15:8];
    frame[8 * (ip + 11) +: 8] = sum[7:0];

    tcp = ip + 20;
    for (int i = 0; i < 2; i++) begin
      frame[8 * (tcp + i) +: 8] = syn[8 * (tcp + 2 + i) +: 8];
      frame[8 * (tcp + 2 + i) +: 8] = syn[8 * (tcp + i) +: 8];
    end
    for (int k = 0; k < 4; k++) ack[31 - 8 * k -: 8] = syn[8 * (tcp + 4 + k) +: 8];
    ack = ack + 1;
    for (int k = 0; k < 4; k++) begin
      frame[8 * (tcp + 4 + k) +: 8] = isn[31 - 8 * k -: 8];
      frame[8 * (tcp + 8 + k) +: 8] = ack[31 - 8 * k -: 8];
    end
    frame[8 * (tcp + 12) +: 8] = 8'h60;
    frame[8 * (tcp + 13) +: 8] = 8'h12;
    frame[8 * (tcp + 14) +: 8] = 8'hFA;
    frame[8 * (tcp + 15) +: 8] = 8'hF0;
    frame[8 * (tcp + 20) +: 32] = {8'hB4, 8'h05, 8'h04, 8'h02};

    // Pseudo header, then the 24 TCP bytes
    sum = ones_sum(frame, ip + 12, 8, 16'd0);
    sum = ones_add(sum, 16'd6);
    sum = ones_add(sum, 16'd24);
    sum = ~ones_sum(frame, tcp, 24, sum);
    frame[8 * (tcp + 16) +: 8] = sum[15:8];
    frame[8 * (tcp + 17) +: 8] = sum[7:0];

    length = (tcp + 24 > 60 ? tcp + 24 : 60) + 4;
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < length - 4; i++) crc = crc32_step(crc, frame[8 * i +: 8]);
    frame[8 * (length - 4) +: 32] = ~crc;
  endtask

  task automatic proxy_takes(input int direction, input logic [FRAME_BITS-1:0] frame, input int length,
                             input longint due, output bit taken);
    int ip, synack_length, kept, c;
    bit is_tcp;
    logic [15:0] source, destination;
    logic [31:0] seq, key;
    logic [7:0] flags;
    logic [FRAME_BITS-1:0] synack;

    taken = 0;
    tcp_fields(frame, length, is_tcp, ip, source, destination, seq, flags);
    if (!is_tcp) return;
    key = (direction == proxy_client) ? {source, destination} : {destination, source};
    c = find_connection(key);

    if (direction == proxy_client) begin
      if (c < 0) begin
        if ((flags & 8'h12) != 8'h02) return;
        if (connections == MAX_CONNECTIONS) begin
          report("SYN proxy tracks too many connections");
          return;
        end
        c = connections;
        connections++;
        proxy_key[c] = key;
        proxy_stage[c] = PROXY_ANSWERED;
        proxy_syn[c] = frame;
        proxy_syn_length[c] = length;
        proxy_shift[c] = 0;
        proxy_synack(frame, ip, proxy_isn, synack, synack_length);
        enqueue(direction ^ 1, synack, synack_length, due);
        taken = 1;
        return;
      end
      if (proxy_stage[c] == PROXY_ANSWERED) begin
        proxy_stage[c] = PROXY_CONNECTING;
        enqueue(direction, proxy_syn[c], proxy_syn_length[c], due);
      end
      if (proxy_stage[c] == PROXY_CONNECTING) begin
        if (held_count == MAX_HELD) report("SYN proxy holds too many segments");
        else begin
          held_frame[held_count] = frame;
          held_length[held_count] = length;
          held_connection[held_count] = c;
          held_count++;
        end
        taken = 1;
        return;
      end
      enqueue(direction, shift_numbers(frame, length, 32'd0, proxy_shift[c]), length, due);
      taken = 1;
      return;
    end

    if (c < 0) return;
    if (proxy_stage[c] == PROXY_CONNECTING && flags[1]) begin
      proxy_shift[c] = proxy_isn - seq;
      proxy_stage[c] = PROXY_OPEN;
      kept = 0;
      for (int i = 0; i < held_count; i++) begin
        if (held_connection[i] == c) begin
          enqueue(direction ^ 1, shift_numbers(held_frame[i], held_length[i], 32'd0, proxy_shift[c]),
                  held_length[i], due);
        end else begin
          held_frame[kept] = held_frame[i];
          held_length[kept] = held_length[i];
          held_connection[kept] = held_connection[i];
          kept++;
        end
      end
      held_count = kept;
    end else if (proxy_stage[c] == PROXY_OPEN) begin
      enqueue(direction, shift_numbers(frame, length, proxy_shift[c], 32'd0), length, due);
    end
    taken = 1;
  endtask

  int even_seen, odd_seen;
  initial begin
    even_seen = 0;
    odd_seen = 0;
  end

  always @(even_count) begin
    if (even_count != even_seen) begin
      even_seen = even_count;
      accept(0, even_frame, even_length, even_first, even_last);
    end
  end

  always @(odd_count) begin
    if (odd_count != odd_seen) begin
      odd_seen = odd_count;
      accept(1, odd_frame, odd_length, odd_first, odd_last);
    end
  end

  // Release frames in due order, sent from the even port to the odd one and back
  function automatic int earliest(input int direction);
    int best;
    best = -1;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_used[direction][s] &&
          (best < 0 || slot_due[direction][s] < slot_due[direction][best] ||
           (slot_due[direction][s] == slot_due[direction][best] &&
            slot_order[direction][s] < slot_order[direction][best])))
        best = s;
    end
    return best;
  endfunction

  task automatic release_loop(input int direction);
    int best;
    longint step;
    forever begin
      best = next_slot[direction];
      if (best >= 0 && slot_due[direction][best] <= $time) begin
        if (direction == 0) begin
          to_odd_frame = slot_frame[direction][best];
          to_odd_length = slot_length[direction][best];
          to_odd_count++;
        end else begin
          to_even_frame = slot_frame[direction][best];
          to_even_length = slot_length[direction][best];
          to_even_count++;
        end
        slot_used[direction][best] = 0;
        used[direction]--;
        forwarded++;
        next_slot[direction] = earliest(direction);
        // Space hand-overs by 1 ps so that the PHY sees every count change
        #1;
      end else begin
        step = POLL;
        if (best >= 0 && slot_due[direction][best] - $time < step) step = slot_due[direction][best] - $time;
        #(step);
      end
    end
  endtask

  initial release_loop(0);
  initial release_loop(1);

endmodule
