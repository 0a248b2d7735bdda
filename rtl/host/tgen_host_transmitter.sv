// Device-to-host packet transmitter.
// At each packet boundary it picks a read response first, then a due status
// packet, then a drain block from the two channels in turn. A drain packet's
// length is taken from the record count in the block header's second word, so
// the first two words are held before the header goes out. If the drain stream
// marks `last` on another word than the length says, the packet is padded with
// zeros or the excess words are discarded, and a framing error is counted.
module tgen_host_transmitter #(
  parameter int STATUS_MIN_CYCLES    = 110,
  parameter int STATUS_PERIOD_CYCLES = 5000
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              response_push,
  input  logic [31:0]       response_addr,
  input  logic [31:0]       response_data,
  input  logic [1:0]        response_status,
  output logic              response_space,

  input  logic [1:0][15:0]  credit_count,
  input  logic [31:0]       status_bits,

  input  logic [1:0]        drain_valid,
  input  logic [1:0][31:0]  drain_data,
  input  logic [1:0]        drain_last,
  output logic [1:0]        drain_ready,

  output logic              tx_valid,
  output logic [31:0]       tx_data,
  input  logic              tx_ready,

  output logic              count_packet,
  output logic [1:0]        count_drain_block,
  output logic [1:0]        count_drain_framing
);

  import tgen_pkg::*;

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

  // Status schedule
  logic [13:0]      status_age;
  logic [1:0][15:0] sent_credit;
  logic             status_due, status_start;

  assign status_due = status_age >= 14'(STATUS_PERIOD_CYCLES)
                   || (status_age >= 14'(STATUS_MIN_CYCLES) && credit_count != sent_credit);

  always_ff @(posedge clk) begin
    if (rst)                                        status_age <= 14'(STATUS_PERIOD_CYCLES);
    else if (status_start)                          status_age <= '0;
    else if (status_age < 14'(STATUS_PERIOD_CYCLES)) status_age <= status_age + 1'b1;
  end

  // Packet sequencer
  typedef enum logic [3:0] {
    IDLE, RSP_HEADER, RSP_ADDR, RSP_DATA, RSP_STATUS, STATUS_HEADER, STATUS_CREDIT,
    STATUS_BITS, DRAIN_FIRST, DRAIN_SECOND, DRAIN_HEADER, DRAIN_MAGIC, DRAIN_COUNT,
    DRAIN_BODY, DRAIN_PAD, DRAIN_DISCARD
  } state_t;

  state_t      state;
  logic        channel, last_channel;
  logic [31:0] first_word, second_word;
  logic        second_last;
  logic [15:0] remaining;
  logic [31:0] status_snapshot;
  logic        can_emit, emit;
  logic [31:0] emit_word;

  assign can_emit = !tx_valid || tx_ready;

  // Channel choice, alternating when both have a block waiting
  logic pick_valid, pick_channel;

  always_comb begin
    pick_valid   = |drain_valid;
    pick_channel = drain_valid[!last_channel] ? !last_channel : last_channel;
  end

  logic        drain_take;
  logic        drain_word_last;
  logic [31:0] drain_word;

  assign drain_word      = drain_data[channel];
  assign drain_word_last = drain_last[channel];

  always_comb begin
    drain_take = 1'b0;
    case (state)
      DRAIN_FIRST, DRAIN_SECOND, DRAIN_DISCARD: drain_take = drain_valid[channel];
      DRAIN_BODY:                               drain_take = drain_valid[channel] && can_emit;
      default:                                  drain_take = 1'b0;
    endcase
  end

  always_comb begin
    drain_ready          = '0;
    drain_ready[channel] = drain_take;
  end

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
      DRAIN_HEADER:  begin emit = can_emit; emit_word = {PKT_DRAIN, 1'b0, channel, 10'd0, remaining}; end
      DRAIN_MAGIC:   begin emit = can_emit; emit_word = first_word; end
      DRAIN_COUNT:   begin emit = can_emit; emit_word = second_word; end
      DRAIN_BODY:    begin emit = drain_take; emit_word = drain_word; end
      DRAIN_PAD:     begin emit = can_emit; emit_word = '0; end
      default:       begin emit = 1'b0; emit_word = '0; end
    endcase
  end

  assign response_pop = state == RSP_STATUS && can_emit;
  assign status_start = state == STATUS_HEADER && can_emit;
  assign count_packet = emit && (state == RSP_HEADER || state == STATUS_HEADER || state == DRAIN_HEADER);

  always_ff @(posedge clk) begin
    if (rst)              tx_valid <= 1'b0;
    else if (emit)        tx_valid <= 1'b1;
    else if (tx_ready)    tx_valid <= 1'b0;

    if (emit) tx_data <= emit_word;
  end

  logic framing;

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= IDLE;
      channel      <= 1'b0;
      last_channel <= 1'b1;
      sent_credit  <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (response_ready) state <= RSP_HEADER;
          else if (status_due) begin
            state           <= STATUS_HEADER;
            sent_credit     <= credit_count;
            status_snapshot <= status_bits;
          end else if (pick_valid) begin
            state        <= DRAIN_FIRST;
            channel      <= pick_channel;
            last_channel <= pick_channel;
          end
        end

        RSP_HEADER:    if (emit) state <= RSP_ADDR;
        RSP_ADDR:      if (emit) state <= RSP_DATA;
        RSP_DATA:      if (emit) state <= RSP_STATUS;
        RSP_STATUS:    if (emit) state <= IDLE;
        STATUS_HEADER: if (emit) state <= STATUS_CREDIT;
        STATUS_CREDIT: if (emit) state <= STATUS_BITS;
        STATUS_BITS:   if (emit) state <= IDLE;

        // A lone word marked last cannot carry a block header, so it is dropped
        DRAIN_FIRST: begin
          if (drain_take) begin
            first_word <= drain_word;
            if (drain_word_last) state <= IDLE;
            else                 state <= DRAIN_SECOND;
          end
        end

        DRAIN_SECOND: begin
          if (drain_take) begin
            second_word <= drain_word;
            second_last <= drain_word_last;
            remaining   <= {2'b00, drain_word[25:16] + 10'd1, 4'd0};
            state       <= DRAIN_HEADER;
          end
        end

        DRAIN_HEADER: if (emit) state <= DRAIN_MAGIC;
        DRAIN_MAGIC:  if (emit) state <= DRAIN_COUNT;

        DRAIN_COUNT: begin
          if (emit) begin
            remaining <= remaining - 16'd2;
            if (second_last) state <= DRAIN_PAD;
            else             state <= DRAIN_BODY;
          end
        end

        DRAIN_BODY: begin
          if (drain_take) begin
            remaining <= remaining - 1'b1;
            if (remaining == 16'd1 && drain_word_last) state <= IDLE;
            else if (remaining == 16'd1)               state <= DRAIN_DISCARD;
            else if (drain_word_last)                  state <= DRAIN_PAD;
          end
        end

        DRAIN_PAD: begin
          if (emit) begin
            remaining <= remaining - 1'b1;
            if (remaining == 16'd1) state <= IDLE;
          end
        end

        DRAIN_DISCARD: if (drain_take && drain_word_last) state <= IDLE;

        default: state <= IDLE;
      endcase
    end
  end

  // Drain accounting
  always_comb begin
    framing = 1'b0;
    case (state)
      DRAIN_FIRST:  framing = drain_take && drain_word_last;
      DRAIN_COUNT:  framing = emit && second_last;
      DRAIN_BODY:   framing = drain_take && (remaining == 16'd1) != drain_word_last;
      default:      framing = 1'b0;
    endcase
  end

  always_comb begin
    count_drain_block = '0;
    count_drain_framing = '0;
    count_drain_block[channel]   = (state == DRAIN_HEADER) && emit;
    count_drain_framing[channel] = framing;
  end

endmodule
