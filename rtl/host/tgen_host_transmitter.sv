// Device-to-host packet transmitter.
// Drain blocks are cut into packets of at most DRAIN_PACKET_WORDS words, and each
// packet is gathered whole in one of two buffer slots before its header goes out,
// so a slow drain stream never holds the bus in mid-packet. At each packet boundary
// an overdue status packet goes first, then a read response, then a status packet
// for a credit or error change, then a gathered drain packet.
module tgen_host_transmitter #(
  parameter int STATUS_MIN_CYCLES    = 110,
  parameter int STATUS_PERIOD_CYCLES = 8500,
  parameter int DRAIN_PACKET_WORDS   = 256
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              response_push,
  input  logic [31:0]       response_addr,
  input  logic [31:0]       response_data,
  input  logic [1:0]        response_status,
  output logic              response_space,

  input  logic [1:0][15:0]  credit_count,
  input  logic [1:0]        credit_known,
  input  logic [31:0]       status_bits,

  input  logic [1:0]        drain_valid,
  input  logic [1:0][31:0]  drain_data,
  input  logic [1:0]        drain_last,
  output logic [1:0]        drain_ready,
  input  logic              mem_in_reset,

  output logic              tx_valid,
  output logic [31:0]       tx_data,
  input  logic              tx_ready,

  output logic              count_packet,
  output logic [1:0]        count_drain_block,
  output logic [1:0]        count_drain_framing
);

  import tgen_pkg::*;

  localparam int SLOT_LOG2   = $clog2(DRAIN_PACKET_WORDS);
  localparam int LENGTH_BITS = SLOT_LOG2 + 1;

  // Read response queue
  logic [65:0] responses [4];
  logic [2:0]  response_wptr, response_rptr;
  logic        response_ready;
  logic [65:0] response_head;
  logic        response_pop;

  assign response_space = (response_wptr - response_rptr) != 3'd4;
  assign response_ready = response_wptr != response_rptr;
  assign response_head  = responses[response_rptr[1:0]];

  always_ff @(posedge clk) begin
    if (response_push) responses[response_wptr[1:0]] <= {response_status, response_addr, response_data};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      response_wptr <= '0;
      response_rptr <= '0;
    end else begin
      if (response_push) response_wptr <= response_wptr + 1'b1;
      if (response_pop)  response_rptr <= response_rptr + 1'b1;
    end
  end

  // Status schedule. The fill error and request dropped flags of the status
  // word bring a packet when they change, as the credit counts do.
  localparam logic [31:0] STATUS_EVENTS = 32'h0000_0403;

  logic [13:0]      status_age;
  logic [1:0][15:0] sent_credit;
  logic [31:0]      sent_events;
  logic             status_late, status_overdue, status_due, status_start, status_change;

  // No status packet goes out until both credit counts have come across
  // since reset, because a count that the host takes for cumulative must
  // never step back
  assign status_change  = credit_count != sent_credit || (status_bits & STATUS_EVENTS) != sent_events;
  assign status_late    = status_age >= 14'(STATUS_PERIOD_CYCLES);
  assign status_overdue = status_late && credit_known == 2'b11;
  assign status_due     = status_overdue
                          || (status_age >= 14'(STATUS_MIN_CYCLES) && status_change && credit_known == 2'b11);

  always_ff @(posedge clk) begin
    if (rst)               status_age <= 14'(STATUS_PERIOD_CYCLES);
    else if (status_start) status_age <= '0;
    else if (!status_late) status_age <= status_age + 1'b1;
  end

  // Packet buffer, two slots
  logic                 buffer_we;
  logic [SLOT_LOG2:0]   buffer_waddr, buffer_raddr;
  logic [31:0]          buffer_wdata, buffer_rdata;

  tgen_ram_sdp #(.WIDTH(32), .DEPTH_LOG2(SLOT_LOG2 + 1)) buffer (
    .wclk  (clk),
    .we    (buffer_we),
    .waddr (buffer_waddr),
    .wdata (buffer_wdata),
    .rclk  (clk),
    .re    (1'b1),
    .raddr (buffer_raddr),
    .rdata (buffer_rdata)
  );

  logic [1:0]                  slot_full;
  logic [1:0][LENGTH_BITS-1:0] slot_length;
  logic [1:0]                  slot_end;
  logic [1:0]                  slot_channel;

  // A clk_mem reset cuts the block being gathered. Its partial packet and
  // every gathered packet not yet started are dropped, so that no packet of
  // the cut block leaves after a read response that follows the reset. The
  // packet being sent, if any, goes out whole.
  logic sending, send_slot;

  // Gather side
  typedef enum logic [1:0] {GATHER_IDLE, GATHER_TAKE, GATHER_PAD, GATHER_DISCARD} gather_t;

  gather_t                gather;
  logic                   gather_channel, last_channel;
  logic                   gather_slot;
  logic [SLOT_LOG2-1:0]   packet_count;
  logic [1:0]             block_stage;
  logic [14:0]            block_left;
  logic                   drain_take, word_last;
  logic [31:0]            word;

  assign word      = drain_data[gather_channel];
  assign word_last = drain_last[gather_channel];

  always_comb begin
    case (gather)
      GATHER_TAKE:    drain_take = drain_valid[gather_channel] && !slot_full[gather_slot];
      GATHER_DISCARD: drain_take = drain_valid[gather_channel];
      default:        drain_take = 1'b0;
    endcase
    if (mem_in_reset) drain_take = 1'b0;
  end

  always_comb begin
    drain_ready                 = '0;
    drain_ready[gather_channel] = drain_take;
  end

  // Block stage 0 is the magic word, 1 the word with the record count, and 2 the
  // rest, which block_left counts down. A lone word marked last cannot carry a
  // block header, so it is dropped and never reaches a packet.
  logic lone_word, write_word, block_end, packet_end;

  assign lone_word  = gather == GATHER_TAKE && drain_take && word_last && block_stage == 2'd0;
  assign write_word = (gather == GATHER_TAKE && drain_take && !lone_word)
                   || (gather == GATHER_PAD && !slot_full[gather_slot] && !mem_in_reset);
  assign block_end  = block_stage == 2'd2 && block_left == 15'd1;
  assign packet_end = block_end || packet_count == SLOT_LOG2'(DRAIN_PACKET_WORDS - 1);

  assign buffer_we    = write_word;
  assign buffer_waddr = {gather_slot, packet_count};
  assign buffer_wdata = gather == GATHER_PAD ? 32'd0 : word;

  always_ff @(posedge clk) begin
    if (rst) begin
      gather         <= GATHER_IDLE;
      gather_channel <= 1'b0;
      last_channel   <= 1'b1;
      gather_slot    <= 1'b0;
      packet_count   <= '0;
      block_stage    <= '0;
    end else begin
      case (gather)
        GATHER_IDLE: begin
          block_stage  <= '0;
          packet_count <= '0;
          if (|drain_valid) begin
            gather         <= GATHER_TAKE;
            gather_channel <= drain_valid[!last_channel] ? !last_channel : last_channel;
            last_channel   <= drain_valid[!last_channel] ? !last_channel : last_channel;
          end
        end

        GATHER_TAKE, GATHER_PAD: begin
          if (lone_word) gather <= GATHER_IDLE;

          if (write_word) begin
            // A block of n records is 16 (n + 1) words, so 16 n + 14 follow the count word
            if (block_stage != 2'd2) block_stage <= block_stage + 2'd1;
            if (block_stage == 2'd1) block_left <= {1'b0, word[25:16], 4'd14};
            else                     block_left <= block_left - 15'd1;

            if (packet_end) begin
              packet_count <= '0;
              gather_slot  <= !gather_slot;
            end else begin
              packet_count <= packet_count + 1'b1;
            end

            if (block_end && gather == GATHER_TAKE && !word_last) gather <= GATHER_DISCARD;
            else if (block_end)                                   gather <= GATHER_IDLE;
            else if (gather == GATHER_TAKE && word_last)          gather <= GATHER_PAD;
          end
        end

        GATHER_DISCARD: if (drain_take && word_last) gather <= GATHER_IDLE;

        default: gather <= GATHER_IDLE;
      endcase

      // The next packet goes into the slot after the one being sent
      if (mem_in_reset) begin
        gather       <= GATHER_IDLE;
        packet_count <= '0;
        block_stage  <= '0;
        gather_slot  <= sending ? !send_slot : send_slot;
      end
    end
  end

  // Framing errors: lone last word, last before the block end, or no last at it
  logic framing;

  assign framing = lone_word
                || (gather == GATHER_TAKE && write_word && word_last && !block_end)
                || (gather == GATHER_TAKE && write_word && block_end && !word_last);

  // Packet sequencer
  typedef enum logic [3:0] {
    IDLE, RSP_HEADER, RSP_ADDR, RSP_DATA, RSP_STATUS, STATUS_HEADER, STATUS_CREDIT,
    STATUS_BITS, DRAIN_HEADER, DRAIN_BODY
  } state_t;

  state_t               state;
  logic [SLOT_LOG2-1:0] read_index;
  logic [31:0]          status_snapshot;
  logic                 can_emit, emit, body_last;
  logic [31:0]          emit_word;

  assign can_emit  = !tx_valid || tx_ready;
  assign sending   = state == DRAIN_HEADER || state == DRAIN_BODY;
  assign body_last = LENGTH_BITS'(read_index) == slot_length[send_slot] - 1'b1;

  always_comb begin
    emit      = 1'b0;
    emit_word = '0;
    case (state)
      RSP_HEADER:    begin emit = can_emit; emit_word = {PKT_READ_RSP, 12'd0, 16'd3}; end
      RSP_ADDR:      begin emit = can_emit; emit_word = response_head[63:32]; end
      RSP_DATA:      begin emit = can_emit; emit_word = response_head[31:0]; end
      RSP_STATUS:    begin emit = can_emit; emit_word = {30'd0, response_head[65:64]}; end
      STATUS_HEADER: begin emit = can_emit; emit_word = {PKT_STATUS, 12'd0, 16'd2}; end
      STATUS_CREDIT: begin emit = can_emit; emit_word = {sent_credit[1], sent_credit[0]}; end
      STATUS_BITS:   begin emit = can_emit; emit_word = status_snapshot; end
      DRAIN_HEADER:  begin
        emit      = can_emit;
        emit_word = {PKT_DRAIN, 1'b0, slot_channel[send_slot], slot_end[send_slot], 9'd0,
                     16'(slot_length[send_slot])};
      end
      DRAIN_BODY:    begin emit = can_emit; emit_word = buffer_rdata; end
      default:       begin emit = 1'b0; emit_word = '0; end
    endcase
  end

  // The RAM read runs one word ahead, so buffer_rdata always holds the word at read_index
  assign buffer_raddr = {send_slot, state == DRAIN_BODY && emit ? read_index + 1'b1 : read_index};

  assign response_pop = state == RSP_STATUS && can_emit;
  assign status_start = state == STATUS_HEADER && can_emit;
  assign count_packet = emit && (state == RSP_HEADER || state == STATUS_HEADER || state == DRAIN_HEADER);

  always_ff @(posedge clk) begin
    if (rst)              tx_valid <= 1'b0;
    else if (emit)        tx_valid <= 1'b1;
    else if (tx_ready)    tx_valid <= 1'b0;

    if (emit) tx_data <= emit_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= IDLE;
      send_slot   <= 1'b0;
      read_index  <= '0;
      sent_credit <= '0;
      sent_events <= '0;
    end else begin
      case (state)
        IDLE: begin
          read_index <= '0;
          if (response_ready && !status_overdue) begin
            state <= RSP_HEADER;
          end else if (status_due) begin
            state           <= STATUS_HEADER;
            sent_credit     <= credit_count;
            sent_events     <= status_bits & STATUS_EVENTS;
            status_snapshot <= status_bits;
          end else if (slot_full[send_slot] && !mem_in_reset) begin
            state <= DRAIN_HEADER;
          end
        end

        RSP_HEADER:    if (emit) state <= RSP_ADDR;
        RSP_ADDR:      if (emit) state <= RSP_DATA;
        RSP_DATA:      if (emit) state <= RSP_STATUS;
        RSP_STATUS:    if (emit) state <= IDLE;
        STATUS_HEADER: if (emit) state <= STATUS_CREDIT;
        STATUS_CREDIT: if (emit) state <= STATUS_BITS;
        STATUS_BITS:   if (emit) state <= IDLE;
        DRAIN_HEADER:  if (emit) state <= DRAIN_BODY;

        DRAIN_BODY: begin
          if (emit) begin
            read_index <= read_index + 1'b1;
            if (body_last) begin
              state     <= IDLE;
              send_slot <= !send_slot;
            end
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Slot hand-over between the two sides
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_full <= '0;
    end else begin
      if (mem_in_reset) slot_full <= sending ? slot_full & (2'b01 << send_slot) : 2'b00;
      if (write_word && packet_end) slot_full[gather_slot] <= 1'b1;
      if (state == DRAIN_BODY && emit && body_last) slot_full[send_slot] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_word && packet_end) begin
      slot_length[gather_slot]  <= LENGTH_BITS'(packet_count) + 1'b1;
      slot_end[gather_slot]     <= block_end;
      slot_channel[gather_slot] <= gather_channel;
    end
  end

  // Counters
  always_comb begin
    count_drain_block                          = '0;
    count_drain_framing                        = '0;
    count_drain_block[slot_channel[send_slot]] = state == DRAIN_HEADER && emit && slot_end[send_slot];
    count_drain_framing[gather_channel]        = framing;
  end

endmodule
