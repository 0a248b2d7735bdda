// Replay reader of one port
//
// The reader keeps up to 32 records of the port's replay ring on chip, fetched a
// line at a time up to the committed write pointer. For each record it takes a free
// slot, copies the 16 words into the pending store, and then sends the record
// message. A SYN with a data offset above 8 waits for the record behind it, and
// a header extension found there takes a second slot before the message leaves.
module tgen_replay_reader
  import tgen_pkg::*;
  import tgen_mem_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 run,
  input  logic                 clear,
  input  logic                 abort,

  // Replay ring
  input  logic [RING_BITS-1:0] mask,
  input  logic [RING_BITS-1:0] committed,
  output logic [RING_BITS-1:0] read_position,

  // SDRAM client
  output logic                 req_valid,
  output logic                 req_urgent,
  output logic [RING_BITS-3:0] req_offset,
  output logic [3:0]           req_mask,
  input  logic                 req_ready,
  input  logic                 read_valid,
  input  logic [5:0]           read_word,
  input  logic [31:0]          read_data,

  // Free slots
  input  logic                 slot_valid,
  input  logic [7:0]           slot,
  output logic                 slot_ready,

  // Pending store write port
  output logic                 store_we,
  output logic [7:0]           store_slot,
  output logic [3:0]           store_word,
  output logic [31:0]          store_data,

  // Record message
  output logic                 msg_valid,
  output rec_msg_t             msg,
  input  logic                 msg_ready,

  output logic                 record_sent,
  output logic                 busy
);

  // On-chip buffer of 32 records
  logic [5:0]  buffer_write, buffer_read, buffered;
  logic [4:0]  buffer_raddr_record;
  logic [3:0]  buffer_raddr_word;
  logic        buffer_re;
  logic [31:0] buffer_rdata, word;

  // The count is a cycle late, which only delays a copy or fetch. It is
  // cleared with the pointers, because a stale count after a restart would
  // start a copy from the empty buffer and replay the old records in it.
  always_ff @(posedge clk) buffered <= (rst || clear) ? 6'd0 : buffer_write - buffer_read;

  // Fetch of one line
  logic                 fetch_busy;
  logic [1:0]           fetch_first;
  logic [2:0]           fetch_count;
  logic [2:0]           available;
  logic [2:0]           settle;
  logic                 fetch_room;
  logic                 advancing;
  logic [1:0]           data_record;
  logic                 data_used;

  assign busy = fetch_busy;

  // Records ready from the read position to the end of its line, two cycles
  // late. A fetch takes all of them.
  tgen_ring_count ready_count (
    .clk    (clk),
    .ahead  (committed),
    .behind (read_position),
    .count  (available)
  );

  // Words of the fetched records
  assign data_record = read_word[5:4];
  assign data_used   = read_valid && data_record >= fetch_first
                       && {1'b0, data_record} < 3'(fetch_first) + fetch_count;

  // Buffer RAM. A read never meets a write of the same word, because only
  // whole records are read and a fetch writes only free ones, so the RAM is
  // built without collision logic.
  (* no_rw_check *) logic [31:0] buffer [512];

  always_ff @(posedge clk) begin
    if (data_used) buffer[{buffer_write[4:0] + 5'(data_record) - 5'(fetch_first), read_word[3:0]}] <= read_data;
  end

  always_ff @(posedge clk) if (buffer_re) buffer_rdata <= buffer[{buffer_raddr_record, buffer_raddr_word}];

  // The RAM output is registered before any use, for the block RAM's slow output
  always_ff @(posedge clk) word <= buffer_rdata;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      fetch_busy    <= 1'b0;
      fetch_first   <= '0;
      fetch_count   <= '0;
      buffer_write  <= '0;
      read_position <= '0;
      req_valid     <= 1'b0;
      req_urgent    <= 1'b0;
      req_offset    <= '0;
      req_mask      <= '0;
      settle        <= 3'd4;
      fetch_room    <= 1'b0;
      advancing     <= 1'b0;
    end else begin
      // A fetch waits until the record count has seen the last pointer move,
      // and after a restart until it has seen both pointers cleared
      if (settle != 0) settle <= settle - 1'b1;

      // Start a fetch
      if (run && !fetch_busy && settle == 0 && available != 0 && fetch_room) begin
        fetch_busy  <= 1'b1;
        fetch_first <= read_position[1:0];
        fetch_count <= available;
        req_valid   <= 1'b1;
        req_offset  <= read_position[RING_BITS-1:2];
        req_mask    <= line_mask(read_position[1:0], available);
      end

      // Request, urgency and buffer room
      if (req_valid && req_ready) req_valid <= 1'b0;
      req_urgent <= buffered < 6'd4;
      fetch_room <= buffered <= 6'd28;

      // Line received
      advancing <= 1'b0;
      if (read_valid && read_word == 6'd63) begin
        buffer_write <= buffer_write + 6'(fetch_count);
        advancing    <= 1'b1;
      end

      if (advancing) begin
        fetch_busy    <= 1'b0;
        settle        <= 3'd4;
        read_position <= ring_step(read_position, fetch_count, mask);
      end
    end
  end

  // Record copy and message
  typedef enum logic [3:0] {IDLE, TAKE_SLOT, COPY, CHECK, PEEK_WAIT, PEEK, TAKE_EXT, COPY_EXT, SEND} state_t;

  state_t      state;
  logic [4:0]  copy_count;
  logic        copy_valid, copy_issued;
  logic [3:0]  copy_word, issued_word;
  logic        copy_ext, issued_ext;
  logic [7:0]  main_slot, ext_slot;
  logic        has_ext;
  logic [31:0] word0, gap, awaited, seq_word, ack_word, tcp_word;
  // Acknowledgment ordinal, carried in the recorded IPv4 header checksum
  logic [15:0] ordinal;
  logic [15:0] total_length;

  assign slot_ready = state == TAKE_SLOT || state == TAKE_EXT;

  // Buffer reads of the copy and of the look at the next record
  always_comb begin
    buffer_re           = 1'b0;
    buffer_raddr_record = buffer_read[4:0];
    buffer_raddr_word   = copy_count[3:0];
    case (state)
      COPY:     buffer_re = !copy_count[4];
      CHECK:    begin
        buffer_re           = 1'b1;
        buffer_raddr_record = buffer_read[4:0] + 5'd1;
        buffer_raddr_word   = 4'd0;
      end
      COPY_EXT: begin
        buffer_re           = !copy_count[4];
        buffer_raddr_record = buffer_read[4:0] + 5'd1;
      end
      default: ;
    endcase
  end

  // Store writes, two cycles behind the buffer reads
  always_ff @(posedge clk) begin
    if (rst || clear || abort) begin
      copy_issued <= 1'b0;
      issued_word <= '0;
      issued_ext  <= 1'b0;
      copy_valid  <= 1'b0;
      copy_word   <= '0;
      copy_ext    <= 1'b0;
    end else begin
      copy_issued <= (state == COPY || state == COPY_EXT) && !copy_count[4];
      issued_word <= copy_count[3:0];
      issued_ext  <= state == COPY_EXT;
      copy_valid  <= copy_issued;
      copy_word   <= issued_word;
      copy_ext    <= issued_ext;
    end
  end

  assign store_we   = copy_valid;
  assign store_slot = copy_ext ? ext_slot : main_slot;
  assign store_word = copy_word;
  assign store_data = word;

  logic tcp, long_syn;

  assign tcp = word0[1:0] == REC_TCP;
  always_ff @(posedge clk) long_syn <= tcp_word[8 + TCP_SYN] && tcp_word[7:4] > 4'd8;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      state       <= IDLE;
      copy_count  <= '0;
      main_slot   <= '0;
      ext_slot    <= '0;
      has_ext     <= 1'b0;
      buffer_read <= '0;
      word0       <= '0;
      gap         <= '0;
      awaited     <= '0;
      total_length <= '0;
      seq_word    <= '0;
      ordinal     <= '0;
      ack_word    <= '0;
      tcp_word    <= '0;
    end else begin
      // Fields of the main record as its words go by, TCP fields zero for other types
      if (copy_valid && !copy_ext) begin
        case (copy_word)
          4'd0:  word0    <= word;
          4'd1:  gap      <= word;
          4'd2:  awaited  <= word;
          4'd3:  total_length <= {word[23:16], word[31:24]};
          4'd5:  ordinal  <= {word[23:16], word[31:24]};
          4'd9:  seq_word <= tcp ? word : 32'd0;
          4'd10: ack_word <= tcp ? word : 32'd0;
          4'd11: tcp_word <= tcp ? word : 32'd0;
          default: ;
        endcase
      end

      // Copy sequence. A session abort drops the record being copied and
      // its slots, because the engine rebuilds its free list with them. The
      // reader restarts before the next session, so the buffer is left as it is.
      if (abort) begin
        state      <= IDLE;
        copy_count <= '0;
        main_slot  <= '0;
        ext_slot   <= '0;
        has_ext    <= 1'b0;
      end else case (state)
        IDLE: if (run && buffered != 0) state <= TAKE_SLOT;

        TAKE_SLOT: if (slot_valid) begin
          main_slot  <= slot;
          ext_slot   <= '0;
          has_ext    <= 1'b0;
          copy_count <= '0;
          state      <= COPY;
        end

        COPY: begin
          if (!copy_count[4]) copy_count <= copy_count + 1'b1;
          // The last store write and field capture land two cycles after the last read
          else if (!copy_issued && !copy_valid) state <= CHECK;
        end

        // Only a SYN with a data offset above 8 can have an extension behind
        // it. Its flag is registered from the TCP word, which settles at least
        // four cycles before CHECK.
        CHECK: begin
          if (!long_syn) begin
            buffer_read <= buffer_read + 1'b1;
            state       <= SEND;
          end else if (buffered >= 6'd2) begin
            state <= PEEK_WAIT;
          end
        end

        PEEK_WAIT: state <= PEEK;

        PEEK: begin
          if (word[1:0] == REC_EXT) begin
            state <= TAKE_EXT;
          end else begin
            buffer_read <= buffer_read + 1'b1;
            state       <= SEND;
          end
        end

        TAKE_EXT: if (slot_valid) begin
          ext_slot   <= slot;
          has_ext    <= 1'b1;
          copy_count <= '0;
          state      <= COPY_EXT;
        end

        COPY_EXT: begin
          if (!copy_count[4]) copy_count <= copy_count + 1'b1;
          else if (!copy_issued && !copy_valid) begin
            buffer_read <= buffer_read + 6'd2;
            state       <= SEND;
          end
        end

        SEND: if (msg_ready) state <= IDLE;

        default: state <= IDLE;
      endcase
    end
  end

  // Message fields, registered from the captured words while the copy finishes.
  // The TCP word is captured four cycles before the copy ends, which covers the
  // three stages of the sequence end.
  logic [6:0]  header_bytes;
  logic [16:0] advance;
  logic [31:0] seq, seq_end;

  assign seq = {seq_word[7:0], seq_word[15:8], seq_word[23:16], seq_word[31:24]};

  always_ff @(posedge clk) begin
    header_bytes <= 7'd20 + {1'b0, tcp_word[7:4], 2'b00} - 7'(tcp_word[8 + TCP_SYN]) - 7'(tcp_word[8 + TCP_FIN]);
    advance      <= {1'b0, total_length} - 17'(header_bytes);
    seq_end      <= tcp ? seq + 32'(advance) : 32'd0;
  end

  always_comb begin
    msg           = '0;
    msg.slot      = main_slot;
    msg.ext       = has_ext;
    msg.ext_slot  = ext_slot;
    msg.word0     = word0;
    msg.gap       = gap;
    msg.awaited   = awaited;
    msg.ordinal   = ordinal;
    msg.seq       = seq;
    msg.seq_end   = seq_end;
    msg.ack       = {ack_word[7:0], ack_word[15:8], ack_word[23:16], ack_word[31:24]};
    msg.tcp_flags = tcp_word[15:8];
  end

  assign msg_valid   = state == SEND;
  assign record_sent = msg_valid && msg_ready;

endmodule
