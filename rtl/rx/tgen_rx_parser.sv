// Receive parser. Fields of Ethernet (with one optional 802.1Q tag), IPv4 and
// TCP are picked from the byte stream by position counters, one byte per
// cycle, while the first 52 bytes are kept for the capture record. Those bytes
// restart at the IPv4 header when the EtherType is 0x0800, and the record then
// carries the IPv4 flag even if the header itself is malformed. In the cycle
// after the last byte the checks are registered, and in the cycle after that
// the record, the verdict, the receive event and the statistics pulses are
// all presented together for one cycle.
module tgen_rx_parser
  import tgen_pkg::*;
#(
  parameter logic [1:0] PORT = 2'd0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [15:0]  base,
  input  logic         table_clear,
  output logic         table_ready,

  input  logic         mac_rx_valid,
  input  logic [7:0]   mac_rx_data,
  input  logic         mac_rx_first,
  input  logic         mac_rx_last,
  input  logic         mac_rx_fcs_err,
  input  logic [47:0]  mac_rx_ts_first,
  // The receive event carries the low 32 bits of the last-byte time only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]  mac_rx_ts_last,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         record_valid,
  output logic [511:0] record,
  output logic         event_valid,
  output rx_event_t    rx_event,

  output logic [13:0]  frame_length,
  output logic         count_fcs_error,
  output logic         count_runt,
  output logic         count_oversize,
  output logic         count_vlan,
  output logic         count_non_ipv4,
  output logic         count_not_classified,
  output logic         count_mismatch
);

  localparam int CAPTURE_BYTES = 52;

  // Frame position
  logic [13:0] count;
  logic [4:0]  position;

  // Ethernet header
  logic [7:0]  type_outer_high, type_inner_high;
  logic [15:0] tci;
  logic        vlan, ethertype_ipv4;
  logic        l3_next, l3_first;

  assign l3_first = mac_rx_valid && l3_next;

  // IPv4 header
  logic        ipv4, header_ok, ip_valid, l3_active;
  logic [6:0]  l3_count, l4_start;
  logic [3:0]  ihl;
  logic [15:0] ip_total;
  logic [13:0] ip_fragment;
  logic [7:0]  protocol;
  logic [31:0] source_address, destination_address;

  assign header_ok = mac_rx_data[7:4] == 4'd4 && mac_rx_data[3:0] >= 4'd5;

  // TCP header
  logic        l4_next, l4_first, l4_active;
  logic [4:0]  l4_count;
  logic [15:0] source_port, destination_port;
  logic [31:0] sequence_number, acknowledgment_number;
  logic [3:0]  data_offset;
  logic [7:0]  tcp_flags;

  assign l4_first = mac_rx_valid && l4_next;

  // Derived lengths
  logic        ports_valid, length_step, end_step;
  logic [16:0] payload, ip_end;
  logic [31:0] sequence_end;

  // Capture bytes, written through a one-hot slot pointer
  logic [CAPTURE_BYTES-1:0][7:0] capture;
  logic [CAPTURE_BYTES-1:0]      capture_slot;
  logic                          capture_restart;

  assign capture_restart = mac_rx_first || (l3_first && ethertype_ipv4);

  // Frame end
  logic        done, finish;
  logic        fcs_error;
  logic [47:0] ts_first;
  logic [31:0] ts_last;

  // Header positions are flagged one byte ahead (l3_next, l4_next) so that
  // no byte waits on a position compare.
  always_ff @(posedge clk) begin
    ports_valid <= 1'b0;
    length_step <= 1'b0;
    end_step    <= 1'b0;
    done        <= 1'b0;
    finish      <= done;

    if (mac_rx_valid) begin
      if (mac_rx_first)           count <= 14'd1;
      else if (count != 14'h3FFF) count <= count + 14'd1;

      if (mac_rx_first)          position <= 5'd1;
      else if (position != 5'd31) position <= position + 5'd1;

      if (mac_rx_first) begin
        vlan      <= 1'b0;
        ipv4      <= 1'b0;
        ip_valid  <= 1'b0;
        l3_next   <= 1'b0;
        l4_next   <= 1'b0;
        l3_active <= 1'b0;
        l4_active <= 1'b0;
        tci       <= 16'd0;
        ts_first  <= mac_rx_ts_first;
      end

      // Ethernet
      if (!mac_rx_first) begin
        case (position)
          5'd12: type_outer_high <= mac_rx_data;
          5'd13: begin
            vlan            <= {type_outer_high, mac_rx_data} == 16'h8100;
            ethertype_ipv4  <= {type_outer_high, mac_rx_data} == 16'h0800;
            l3_next         <= {type_outer_high, mac_rx_data} != 16'h8100;
          end
          5'd14: if (vlan) tci[15:8] <= mac_rx_data;
          5'd15: if (vlan) tci[7:0]  <= mac_rx_data;
          5'd16: if (vlan) type_inner_high <= mac_rx_data;
          5'd17: if (vlan) begin
            ethertype_ipv4  <= {type_inner_high, mac_rx_data} == 16'h0800;
            l3_next         <= 1'b1;
          end
          default: ;
        endcase
      end

      // IPv4
      if (l3_first) begin
        l3_next   <= 1'b0;
        l3_active <= 1'b1;
        l3_count  <= 7'd1;
        ipv4      <= ethertype_ipv4;
        ip_valid  <= ethertype_ipv4 && header_ok;
        ihl       <= mac_rx_data[3:0];
        l4_start  <= {1'b0, mac_rx_data[3:0], 2'b00} - 7'd1;
      end else if (l3_active) begin
        if (l3_count != 7'd127) l3_count <= l3_count + 7'd1;
        case (l3_count)
          7'd2:  ip_total[15:8]    <= mac_rx_data;
          7'd3:  ip_total[7:0]     <= mac_rx_data;
          7'd6:  ip_fragment[13:8] <= mac_rx_data[5:0];
          7'd7:  ip_fragment[7:0]  <= mac_rx_data;
          7'd9:  protocol          <= mac_rx_data;
          7'd12, 7'd13, 7'd14, 7'd15: source_address      <= {source_address[23:0], mac_rx_data};
          7'd16, 7'd17, 7'd18, 7'd19: destination_address <= {destination_address[23:0], mac_rx_data};
          default: ;
        endcase
        if (ip_valid && l3_count == l4_start) l4_next <= 1'b1;
      end

      // TCP
      if (l4_first) begin
        l4_next     <= 1'b0;
        l4_active   <= 1'b1;
        l4_count    <= 5'd1;
        source_port <= {source_port[7:0], mac_rx_data};
      end else if (l4_active) begin
        if (l4_count != 5'd31) l4_count <= l4_count + 5'd1;
        case (l4_count)
          5'd1:        source_port      <= {source_port[7:0], mac_rx_data};
          5'd2, 5'd3:  destination_port <= {destination_port[7:0], mac_rx_data};
          5'd4, 5'd5, 5'd6, 5'd7:   sequence_number       <= {sequence_number[23:0], mac_rx_data};
          5'd8, 5'd9, 5'd10, 5'd11: acknowledgment_number <= {acknowledgment_number[23:0], mac_rx_data};
          5'd12: data_offset <= mac_rx_data[7:4];
          5'd13: tcp_flags   <= mac_rx_data;
          default: ;
        endcase
        ports_valid <= l4_count == 5'd3;
        length_step <= l4_count == 5'd13;
      end

      // Capture. The bytes beyond the first are cleared on a restart, which
      // maps onto the flops' synchronous reset and leaves the zero padding
      // of a short capture without logic.
      if (capture_restart) begin
        capture[0] <= mac_rx_data;
        for (int i = 1; i < CAPTURE_BYTES; i++) capture[i] <= 8'd0;
        capture_slot <= CAPTURE_BYTES'(2);
      end else begin
        for (int i = 0; i < CAPTURE_BYTES; i++) begin
          if (capture_slot[i]) capture[i] <= mac_rx_data;
        end
        capture_slot <= capture_slot << 1;
      end

      // Clear the layer flags here rather than at the next first byte, to
      // keep a stale header position from matching on that byte.
      if (mac_rx_last) begin
        l3_next   <= 1'b0;
        l4_next   <= 1'b0;
        l3_active <= 1'b0;
        l4_active <= 1'b0;
        done      <= 1'b1;
        fcs_error <= mac_rx_fcs_err;
        ts_last   <= mac_rx_ts_last[31:0];
      end
    end

    // Payload length and sequence end, one adder per cycle
    if (length_step) begin
      payload <= {1'b0, ip_total} - {11'd0, ihl, 2'b00} - {11'd0, data_offset, 2'b00};
      ip_end  <= {1'b0, ip_total} + (vlan ? 17'd18 : 17'd14);
    end
    end_step <= length_step;
    if (end_step) sequence_end <= sequence_number + {16'd0, payload[15:0]}
                                  + {31'd0, tcp_flags[TCP_SYN]} + {31'd0, tcp_flags[TCP_FIN]};

    if (rst) begin
      ports_valid <= 1'b0;
      length_step <= 1'b0;
      end_step    <= 1'b0;
      done        <= 1'b0;
      finish      <= 1'b0;
      l3_next     <= 1'b0;
      l4_next     <= 1'b0;
      l3_active   <= 1'b0;
      l4_active   <= 1'b0;
    end
  end

  // Verdict
  logic [14:0] total;
  logic        fragmented, candidate, candidate_held;
  logic        classified, mismatch;
  logic [10:0] flow;
  logic [3:0]  generation;

  assign total      = {1'b0, count} + 15'd4;
  assign fragmented = ip_fragment[13] || ip_fragment[12:0] != 13'd0;
  assign candidate  = ip_valid && protocol == 8'd6 && !fragmented && data_offset >= 4'd5
                      && !payload[16] && {3'd0, count} >= ip_end && !fcs_error;

  always_ff @(posedge clk) begin
    if (done) candidate_held <= candidate;
  end

  tgen_rx_classifier classifier (
    .clk                 (clk),
    .rst                 (rst),
    .base                (base),
    .clear               (table_clear),
    .ports_valid         (ports_valid),
    .source_port         (source_port),
    .destination_port    (destination_port),
    .source_address      (source_address),
    .destination_address (destination_address),
    .decide              (finish),
    .candidate           (candidate_held),
    .flow                (flow),
    .generation          (generation),
    .classified          (classified),
    .mismatch            (mismatch),
    .ready               (table_ready)
  );

  // Capture record
  logic [10:0] length_field;

  assign length_field = total > 15'd2047 ? 11'd2047 : total[10:0];

  always_comb begin
    record[31:0]  = ts_first[31:0];
    record[63:32] = {ipv4, vlan, fcs_error, PORT, length_field, ts_first[47:32]};
    record[95:64] = {classified, classified ? generation : 4'd0, classified ? flow : 11'd0, tci};
    record[511:96] = capture;
  end

  assign record_valid = finish;

  // Receive event
  assign event_valid = classified;

  always_comb begin
    rx_event.flow       = flow;
    rx_event.generation = generation;
    rx_event.syn        = tcp_flags[TCP_SYN];
    rx_event.fin        = tcp_flags[TCP_FIN];
    rx_event.ack_flag   = tcp_flags[TCP_ACK];
    rx_event.rst_flag   = tcp_flags[TCP_RST];
    rx_event.seq        = sequence_number;
    rx_event.seq_end    = sequence_end;
    rx_event.ack        = acknowledgment_number;
    rx_event.ts_last    = ts_last;
  end

  // Statistics pulses
  assign frame_length         = total > 15'h3FFF ? 14'h3FFF : total[13:0];
  assign count_fcs_error      = finish && fcs_error;
  assign count_runt           = finish && count < 14'd60;
  assign count_oversize       = finish && count > (vlan ? 14'd1518 : 14'd1514);
  assign count_vlan           = finish && vlan;
  assign count_non_ipv4       = finish && !ipv4;
  assign count_not_classified = finish && !classified;
  assign count_mismatch       = mismatch;

endmodule
