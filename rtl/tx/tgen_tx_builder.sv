// Frame builder for one port
//
// A committed slot is read from the pending store while its own preamble is
// leaving, one word per cycle, into a small word buffer. The header bytes go
// out from that buffer behind the MAC header from the port registers, and the
// rewritten acknowledgment and both checksums are patched in as the bytes
// pass, since they sit late enough in the header to be ready by then. Store
// data arrives already registered by the port.
module tgen_tx_builder
  import tgen_pkg::tx_report_t, tgen_pkg::REC_RAW, tgen_pkg::TX_PIN_DELAY;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [32:0] now,

  input  logic [47:0] dst_mac,
  input  logic [47:0] src_mac,
  input  logic        vlan_enable,
  input  logic [15:0] vlan_tci,

  input  logic        start,
  input  logic [7:0]  start_slot,
  input  logic        start_discard,
  input  logic        info_valid,
  input  logic [31:0] info_ack_add,
  input  logic        info_ext,
  input  logic [7:0]  info_ext_slot,
  output logic        idle,
  output logic        reading,

  output logic        store_re,
  output logic [7:0]  store_rslot,
  output logic [3:0]  store_rword,
  input  logic [31:0] store_rdata,

  output logic        mac_tx_valid,
  output logic [7:0]  mac_tx_data,
  output logic        mac_tx_first,
  output logic        mac_tx_last,
  input  logic        mac_tx_ready,
  input  logic        mac_tx_start,
  input  logic        mac_tx_busy,

  output logic        launched,
  output logic [32:0] launch_end,

  output logic        report_push,
  output tx_report_t  report,
  input  logic        report_room,
  output logic        report_due
);

  localparam int RECORD_READS = 14;
  localparam int ALL_READS    = 27;

  // Frame state
  logic        active, discard, ext, vlan;
  logic [7:0]  slot, ext_slot;
  logic [31:0] ack_add;
  logic [4:0]  cycle;

  logic [1:0]  rtype;
  logic [10:0] length;
  logic [3:0]  data_offset;
  logic        ack_flag;
  logic [11:0] frame_length;
  logic        raw;

  assign raw = rtype == REC_RAW;

  // Read sequence: word 3, word 0, word 11, words 4..10, 12..15, extension 3..15
  logic       read_active;
  logic [4:0] read_pos;
  logic       read_last;

  function automatic logic [3:0] pos_word(input logic [4:0] pos);
    if (pos == 5'd0) return 4'd3;
    if (pos == 5'd1) return 4'd0;
    if (pos == 5'd2) return 4'd11;
    if (pos <= 5'd9) return 4'(pos + 5'd1);
    if (pos <= 5'd13) return 4'(pos + 5'd2);
    return 4'(pos - 5'd11);
  endfunction

  assign store_re    = read_active;
  assign store_rslot = read_pos < 5'(RECORD_READS) ? slot : ext_slot;
  assign store_rword = pos_word(read_pos);
  assign read_last   = read_pos == 5'(ALL_READS - 1)
                       || (read_pos == 5'(RECORD_READS - 1) && (raw || !ext));
  assign reading     = read_active;

  // Word buffer, IP and TCP header as one byte string
  logic [31:0] buffer [32];
  logic        tag_valid;
  logic [4:0]  tag_pos;
  logic [4:0]  buffer_index, buffer_waddr;
  logic        buffer_we;

  always_comb begin
    if (tag_pos == 5'd0) buffer_index = 5'd0;
    else if (tag_pos == 5'd2) buffer_index = 5'd8;
    else if (tag_pos <= 5'd9) buffer_index = tag_pos - 5'd2;
    else buffer_index = tag_pos - 5'd1;
  end

  always_ff @(posedge clk) begin
    buffer_we    <= !rst && tag_valid && tag_pos != 5'd1;
    buffer_waddr <= buffer_index;
    if (buffer_we) buffer[buffer_waddr] <= store_rdata;
  end

  // Checksum parts
  logic        part_valid;
  logic [31:0] part_word;
  logic        part_descriptor, part_tcp_word3;
  logic [15:0] part_low, part_high;
  logic [16:0] ip_part, tcp_part;
  logic [19:0] ip_acc;
  logic [21:0] tcp_acc;
  logic [31:0] new_ack;
  logic [8:0]  fold_line;

  assign part_word = store_rdata;
  assign part_low  = {part_word[7:0], part_word[15:8]};
  assign part_high = {part_word[23:16], part_word[31:24]};

  // Each word's share of the sums, classified a cycle ahead. The first five
  // TCP words always belong to the header, later ones only below the offset.
  logic ip_full, ip_low, tcp_full, tcp_high, tcp_length, tcp_protocol, ack_word;
  logic [4:0] tag_tcp_word;

  assign tag_tcp_word = tag_pos - 5'd6;

  always_ff @(posedge clk) begin
    ip_full      <= tag_pos == 5'd0 || tag_pos == 5'd3 || tag_pos == 5'd5 || tag_pos == 5'd6;
    ip_low       <= tag_pos == 5'd4;
    tcp_length   <= tag_pos == 5'd0;
    tcp_protocol <= tag_pos == 5'd4;
    ack_word     <= tag_pos == 5'd9;
    tcp_high     <= tag_pos == 5'd10;
    tcp_full     <= tag_pos == 5'd2 || tag_pos == 5'd5 || tag_pos == 5'd6 || tag_pos == 5'd7
                    || tag_pos == 5'd8
                    || (tag_pos >= 5'd11 && tag_tcp_word < {1'b0, data_offset});
  end

  logic [16:0] pair_sum;
  assign pair_sum = part_low + part_high;

  // Parts, then the acknowledgment and two folds after the last word
  always_ff @(posedge clk) begin
    ip_part  <= '0;
    tcp_part <= '0;
    if (part_valid) begin
      if (ip_full) ip_part <= pair_sum;
      else if (ip_low) ip_part <= {1'b0, part_low};
      if (tcp_full) tcp_part <= pair_sum;
      else if (tcp_high || tcp_length) tcp_part <= {1'b0, part_high};
      else if (tcp_protocol) tcp_part <= {9'd0, part_word[15:8]};
    end
    if (fold_line[2]) tcp_part <= {1'b0, new_ack[31:16]};
    if (fold_line[3]) tcp_part <= {1'b0, new_ack[15:0]};
    if (fold_line[5] || fold_line[7]) begin
      ip_part  <= 17'(ip_acc[19:16]);
      tcp_part <= 17'(tcp_acc[21:16]);
    end

    if (part_valid && ack_word) new_ack <= {part_low, part_high} + ack_add;
  end

  // After the last word the rewritten acknowledgment joins the TCP sum as two
  // more parts, and each sum is then folded twice through its own adder by
  // feeding its high bits back as a part. The TCP length is the IPv4 total
  // length less 20, so the sum starts at -20 in ones' complement and takes the
  // total length as it is. Parts are zero outside their cycles, so the sums
  // run freely.
  logic        fold_step;
  logic [15:0] ip_checksum, tcp_checksum;

  assign fold_step = fold_line[6] || fold_line[8];

  always_ff @(posedge clk) begin
    if (start) begin
      ip_acc  <= '0;
      tcp_acc <= 22'h00FFEB;
    end else begin
      ip_acc  <= (fold_step ? 20'(ip_acc[15:0]) : ip_acc) + 20'(ip_part);
      tcp_acc <= (fold_step ? 22'(tcp_acc[15:0]) : tcp_acc) + 22'(tcp_part);
    end
  end

  assign ip_checksum  = ~ip_acc[15:0];
  assign tcp_checksum = ~tcp_acc[15:0];

  // Read pipeline control
  logic reads_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      tag_valid   <= 1'b0;
      part_valid  <= 1'b0;
      fold_line   <= '0;
      reads_done  <= 1'b0;
    end else begin
      tag_valid  <= read_active;
      part_valid <= tag_valid;
      fold_line  <= {fold_line[7:0], 1'b0};

      if (start) begin
        read_active <= 1'b1;
        reads_done  <= 1'b0;
      end else if (read_active && read_last) begin
        read_active <= 1'b0;
        fold_line[0] <= 1'b1;
      end

      if (fold_line[6]) reads_done <= 1'b1;
    end

    if (start) read_pos <= '0;
    else if (read_active) read_pos <= read_pos + 5'd1;

    tag_pos         <= read_pos;
    part_descriptor <= tag_valid && tag_pos == 5'd1;
    part_tcp_word3  <= tag_valid && tag_pos == 5'd2;
  end

  // Descriptor fields
  always_ff @(posedge clk) begin
    if (part_descriptor) begin
      rtype  <= part_word[1:0];
      length <= part_word[13:3];
    end
    if (part_tcp_word3) begin
      data_offset <= part_word[7:4];
      ack_flag    <= part_word[12];
    end
  end

  // Frame length with FCS, never shorter than the header or 64 bytes. Counting
  // the FCS here spares a subtraction from the recorded length.
  logic [6:0]  header_fcs;
  logic        recorded_longer, header_longer;
  logic [11:0] frame_last, frame_span;

  always_ff @(posedge clk) begin
    header_fcs      <= raw ? 7'd56 : (vlan ? 7'd42 : 7'd38) + {1'b0, data_offset, 2'b00};
    recorded_longer <= length > 11'd64;
    header_longer   <= header_fcs > 7'd64 && {4'd0, header_fcs} > length;

    if (start) begin
      frame_length <= '1;
      frame_last  <= '1;
    end else begin
      if (cycle == 5'd7)
        frame_length <= header_longer ? {5'd0, header_fcs}
                        : recorded_longer ? {1'b0, length} : 12'd64;
      if (cycle == 5'd8) frame_last <= frame_length - 12'd5;
    end
    frame_span <= frame_length + 12'(7 - TX_PIN_DELAY);
  end

  // Frame control
  logic launch_done, reported, emit_done, awaiting_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      cycle  <= '0;
    end else begin
      if (start) begin
        active <= 1'b1;
        cycle  <= '0;
      end else if (active && cycle != 5'd31) begin
        cycle <= cycle + 5'd1;
      end
      if (active && reported && (discard || emit_done)) active <= 1'b0;
    end

    if (start) begin
      slot    <= start_slot;
      discard <= start_discard;
      vlan    <= vlan_enable;
    end
    if (info_valid) begin
      ext      <= info_ext;
      ext_slot <= info_ext_slot;
    end

    // A segment without ACK keeps its acknowledgment. The offset is cleared
    // once both it and the flag are in, before the acknowledgment word, so
    // the add needs no gate.
    if (cycle == 5'd8 && !ack_flag) ack_add <= '0;
    else if (info_valid) ack_add <= info_ack_add;
  end

  assign idle = !active;

  // Emission, two stages: byte select, then the MAC output register. The
  // zones of the byte index move with it, so no compare sits on the path.
  logic        a_valid, a_zero, a_const, a_first, a_last;
  logic [7:0]  a_byte;
  logic [31:0] a_word;
  logic [1:0]  a_lane;
  logic [11:0] emit_index, payload_index, payload_next, ip_tcp_last;
  logic        mac_zone, header_zone, raw_zone, blank_zone, first_pending;
  logic        emit_go, b_load, a_load;

  logic        sel_zero, sel_const;
  logic [7:0]  sel_byte;
  logic [4:0]  sel_word;
  logic [1:0]  sel_lane;

  always_ff @(posedge clk) ip_tcp_last <= 12'd19 + {6'd0, data_offset, 2'b00};

  // MAC header byte of the current index, picked a step ahead by a one-hot
  // token that marks the next index, so the select is a shallow AND-OR
  localparam int MAC_HEADER_MAX = 18;

  logic [MAC_HEADER_MAX-1:0] header_token;
  logic [7:0]                header_byte, header_next;

  always_comb begin
    header_next = '0;
    for (int i = 0; i < 6; i++) begin
      if (header_token[i]) header_next |= dst_mac[47-8*i -: 8];
      if (header_token[6+i]) header_next |= src_mac[47-8*i -: 8];
    end
    if (header_token[12]) header_next |= vlan ? 8'h81 : 8'h08;
    if (header_token[14]) header_next |= vlan_tci[15:8];
    if (header_token[15]) header_next |= vlan_tci[7:0];
    if (header_token[16]) header_next |= 8'h08;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      header_byte  <= dst_mac[47:40];
      header_token <= MAC_HEADER_MAX'(2);
    end else if (a_load) begin
      header_byte  <= header_next;
      header_token <= header_token << 1;
    end
  end

  // Patch code of the next index, registered a step ahead
  logic [3:0] patch_q;

  function automatic logic [3:0] patch_at(input logic [6:0] index);
    unique case (index)
      7'd10:   return 4'd1;
      7'd11:   return 4'd2;
      7'd28:   return 4'd3;
      7'd29:   return 4'd4;
      7'd30:   return 4'd5;
      7'd31:   return 4'd6;
      7'd36:   return 4'd7;
      7'd37:   return 4'd8;
      default: return 4'd0;
    endcase
  endfunction

  always_comb begin
    unique case (patch_q)
      4'd1:    sel_byte = ip_checksum[15:8];
      4'd2:    sel_byte = ip_checksum[7:0];
      4'd3:    sel_byte = new_ack[31:24];
      4'd4:    sel_byte = new_ack[23:16];
      4'd5:    sel_byte = new_ack[15:8];
      4'd6:    sel_byte = new_ack[7:0];
      4'd7:    sel_byte = tcp_checksum[15:8];
      4'd8:    sel_byte = tcp_checksum[7:0];
      default: sel_byte = header_byte;
    endcase
    if (mac_zone) sel_byte = header_byte;
  end

  // The record type lands a cycle after the first byte is chosen, so that
  // byte carries both the MAC header byte and raw byte 0, and the output
  // stage picks one by the type.
  always_comb begin
    sel_zero  = 1'b0;
    sel_const = 1'b0;
    sel_word  = payload_index[6:2];
    sel_lane  = payload_index[1:0];
    if (first_pending) begin
      sel_word  = 5'd0;
      sel_lane  = 2'd0;
      sel_const = 1'b1;
    end else if (raw) begin
      sel_word = emit_index[6:2];
      sel_lane = emit_index[1:0];
      sel_zero = !raw_zone;
    end else if (mac_zone) begin
      sel_const = 1'b1;
    end else if (header_zone) begin
      sel_const = patch_q != 4'd0;
      sel_zero  = blank_zone;
    end else begin
      sel_zero = 1'b1;
    end
  end

  // Emission starts in cycle 3 of the frame, registered to keep it off the
  // load enable's path
  always_ff @(posedge clk) emit_go <= !rst && !start && active && !discard && cycle == 5'd2;

  // The MAC's outputs are registered here before any logic, because the MAC
  // sits by its pins. Its ready already leads by the cycle that this costs.
  logic ready_seen, start_seen, busy_seen;

  always_ff @(posedge clk) begin
    ready_seen <= !rst && mac_tx_ready;
    start_seen <= !rst && mac_tx_start;
    busy_seen  <= !rst && mac_tx_busy;
  end

  assign b_load  = (!mac_tx_valid || ready_seen) && a_valid && !(a_first && busy_seen);
  assign a_load  = emit_go || (b_load && !a_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid      <= 1'b0;
      mac_tx_valid <= 1'b0;
      emit_done    <= 1'b0;
    end else begin
      if (start) emit_done <= 1'b0;

      if (a_load) a_valid <= 1'b1;
      else if (b_load) a_valid <= 1'b0;

      if (b_load) mac_tx_valid <= 1'b1;
      else if (ready_seen) mac_tx_valid <= 1'b0;

      if (mac_tx_valid && ready_seen && mac_tx_last) emit_done <= 1'b1;
    end

    if (start) patch_q <= '0;
    else if (a_load) patch_q <= patch_at(payload_next[6:0]);

    if (start) begin
      emit_index    <= '0;
      payload_index <= vlan_enable ? -12'd18 : -12'd14;
      payload_next  <= vlan_enable ? -12'd17 : -12'd13;
      mac_zone      <= 1'b1;
      header_zone   <= 1'b0;
      raw_zone      <= 1'b1;
      blank_zone    <= 1'b0;
      first_pending <= 1'b1;
    end else if (a_load) begin
      emit_index    <= emit_index + 12'd1;
      payload_index <= payload_next;
      payload_next  <= payload_next + 12'd1;
      first_pending <= 1'b0;
      if (payload_index == 12'hFFF) mac_zone <= 1'b0;
      if (payload_index == 12'hFFF) header_zone <= 1'b1;
      else if (payload_index == ip_tcp_last) header_zone <= 1'b0;
      if (emit_index == 12'd51) raw_zone <= 1'b0;
      // Without an extension the record holds TCP bytes 0 to 31 only, and
      // the bytes behind them up to the data offset go out as zeros
      if (payload_index == 12'd51) blank_zone <= !ext;
    end

    if (a_load) begin
      a_zero  <= sel_zero;
      a_const <= sel_const;
      a_byte  <= sel_byte;
      a_word  <= buffer[sel_word];
      a_lane  <= sel_lane;
      a_first <= emit_go;
      a_last  <= emit_index == frame_last;
    end

    if (b_load) begin
      mac_tx_first <= a_first;
      mac_tx_last  <= a_last;
      if (a_zero) mac_tx_data <= 8'h00;
      else if (a_const && !raw) mac_tx_data <= a_byte;
      else mac_tx_data <= a_word[8*a_lane +: 8];
    end
  end

  // Start time, taken as the pin time TX_PIN_DELAY cycles after the MAC's
  // start, then the launch to the scheduler and the transmit report's time
  // once the frame span is known.
  // launch_end is the time of the frame's last byte, counted like the MAC's
  // start: eight ticks of preamble and SFD and the frame length, less one. A
  // discard starts virtually in the cycle in which the MAC would have started,
  // and passes a register like the MAC's start does.
  localparam int SEEN_TO_PIN = TX_PIN_DELAY - 1;

  logic                   virtual_start, virtual_seen, real_start, launch_wait, pin_known;
  logic [SEEN_TO_PIN-1:0] pin_line;
  logic [32:0]            pin_time;

  assign virtual_start = active && discard && cycle == 5'd7 && !launch_wait && !launch_done;
  assign real_start    = awaiting_start && start_seen;
  assign launched      = launch_wait && pin_known && cycle >= 5'd9;
  assign launch_end    = pin_time + 33'(frame_span);

  always_ff @(posedge clk) virtual_seen <= !rst && virtual_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      launch_wait    <= 1'b0;
      launch_done    <= 1'b0;
      awaiting_start <= 1'b0;
      reported       <= 1'b0;
      pin_line       <= '0;
      pin_known      <= 1'b0;
    end else begin
      if (start) begin
        launch_done <= 1'b0;
        reported    <= 1'b0;
        pin_known   <= 1'b0;
      end
      if (b_load && a_first) awaiting_start <= 1'b1;
      if (virtual_seen || real_start) begin
        launch_wait    <= 1'b1;
        awaiting_start <= 1'b0;
      end
      pin_line <= SEEN_TO_PIN'({pin_line, virtual_seen || real_start});
      if (pin_line[SEEN_TO_PIN-1]) pin_known <= 1'b1;
      if (launched) begin
        launch_wait <= 1'b0;
        launch_done <= 1'b1;
      end
      if (report_push) reported <= 1'b1;
    end
    if (pin_line[SEEN_TO_PIN-1]) pin_time <= now;
  end

  assign report_due  = active && launch_done && reads_done && !reported;
  assign report_push = active && launch_done && reads_done && !reported && report_room;

  assign report.slot      = slot;
  assign report.ts_end    = launch_end[31:0];
  assign report.discarded = discard;

endmodule
