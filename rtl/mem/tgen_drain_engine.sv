// Drain engine of one port pair
//
// The loader picks a port whose capture ring holds a full block, or any records
// that have waited FLUSH_CYCLES, and reads up to 16 records into a 32-record
// buffer. Their CRC is taken from the SDRAM read stream. The sender then puts out
// the block header and the records. Loading the next block overlaps sending the
// current one.
module tgen_drain_engine
  import tgen_pkg::*;
  import tgen_mem_pkg::*;
#(
  parameter logic CHANNEL      = 1'b0,
  parameter int   FLUSH_CYCLES = 133333
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 run,
  input  logic                 clear,
  // A timer uses only the low bits of its tick
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]          cycle_count,
  /* verilator lint_on UNUSEDSIGNAL */

  // Capture rings of the pair
  input  logic [RING_BITS-1:0] mask          [2],
  input  logic [RING_BITS-1:0] difference    [2],
  output logic [RING_BITS-1:0] read_position [2],

  // SDRAM client
  output logic                 req_valid,
  output logic [RING_BITS-3:0] req_offset,
  output logic                 req_port,
  output logic [3:0]           req_mask,
  input  logic                 req_ready,
  input  logic                 read_in_valid,
  input  logic [5:0]           read_in_word,
  input  logic [31:0]          read_in_data,

  // CRC of the records read, from the read stream
  output logic                 crc_restart,
  input  logic [31:0]          crc,

  // Capture blocks
  output logic                 drain_valid,
  output logic [31:0]          drain_data,
  output logic                 drain_last,
  input  logic                 drain_ready,

  output logic [1:0]           block_sent,
  output logic                 busy
);

  // Ages count ticks of 2^AGE_SHIFT cycles of the shared cycle counter, so a
  // port is flushed between FLUSH_CYCLES and two ticks later
  localparam int AGE_SHIFT = FLUSH_CYCLES >= 256 ? $clog2(FLUSH_CYCLES) - 7 : 0;
  localparam int AGE_TICKS = (FLUSH_CYCLES + 2 ** AGE_SHIFT - 1) / 2 ** AGE_SHIFT + 1;
  localparam int AGE_BITS  = $clog2(AGE_TICKS + 2);

  logic tick;

  if (AGE_SHIFT == 0) begin : g_every_cycle
    assign tick = 1'b1;
  end else begin : g_tick
    always_ff @(posedge clk) tick <= &cycle_count[AGE_SHIFT-1:0];
  end

  // Buffer of 32 records
  logic [5:0]  buffer_write, buffer_read;
  logic [5:0]  buffered;
  logic        buffer_re;
  logic [8:0]  buffer_raddr;
  logic [31:0] buffer_rdata;

  logic [1:0]  fetch_first;
  logic [2:0]  fetch_count;
  logic [1:0]  data_record;
  logic        data_used;

  // Read data is registered here first, the buffer RAM's write port is far away
  logic        read_valid;
  logic [5:0]  read_word;
  logic [31:0] read_data;

  always_ff @(posedge clk) begin
    read_valid <= read_in_valid && !rst;
    read_word  <= read_in_word;
    read_data  <= read_in_data;
  end

  assign buffered    = buffer_write - buffer_read;
  assign data_record = read_word[5:4];
  assign data_used   = read_valid && data_record >= fetch_first
                       && {1'b0, data_record} < 3'(fetch_first) + fetch_count;

  // Buffer RAM. The sender reads only whole blocks and the loader writes only
  // free records, so a read never meets a write of the same word and the RAM
  // is built without collision logic.
  (* no_rw_check *) logic [31:0] buffer [512];

  always_ff @(posedge clk) begin
    if (data_used) buffer[{buffer_write[4:0] + 5'(data_record) - 5'(fetch_first), read_word[3:0]}] <= read_data;
  end

  always_ff @(posedge clk) if (buffer_re) buffer_rdata <= buffer[buffer_raddr];

  // Records waiting per port, three cycles late, and how long they have waited
  logic [4:0]           available [2];
  logic [AGE_BITS-1:0]  age [2];
  logic [1:0]           aged, age_clear, age_full;
  logic [1:0]           eligible;
  logic                 block_start;
  logic                 start_port;
  logic [2:0]           settle;
  logic                 block_room;
  logic                 advancing;

  // The writer's difference of the ring pointers is a cycle old, and two more
  // stages mask and clamp it
  logic [RING_BITS-1:0] distance [2];

  always_ff @(posedge clk) begin
    for (int q = 0; q < 2; q++) begin
      distance[q]  <= difference[q] & mask[q];
      available[q] <= distance[q] >= RING_BITS'(DRAIN_BLOCK_RECORDS) ? 5'(DRAIN_BLOCK_RECORDS) : 5'(distance[q]);
    end
  end

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      eligible[q] = available[q] == 5'(DRAIN_BLOCK_RECORDS)
                    || (available[q] != 0 && aged[q]);
    end
  end

  // Loader
  typedef enum logic [1:0] {CHOOSE, REQUEST, LOAD, DONE} load_state_t;

  load_state_t          load_state;
  logic                 load_port;
  logic                 last_port;
  logic [4:0]           load_left;
  logic [4:0]           load_total;
  logic [RING_BITS-1:0] position;
  logic [1:0]           prepare_step;
  logic [2:0]           line_space, take, take_held;
  logic [31:0]          sequence_number [2];

  // Finished block waiting for the sender
  logic        ready_valid;
  logic        ready_port;
  logic [4:0]  ready_count;
  logic [31:0] ready_crc;
  logic [31:0] ready_sequence;
  logic        ready_take;

  // Ages. An age restarts a cycle after its port runs empty or is loaded, and
  // a reset reaches it the same way, which keeps the loader's wide reset off
  // the counters. The full flag is a cycle old, so an age can pass the limit
  // by one tick.
  always_ff @(posedge clk) begin
    for (int q = 0; q < 2; q++) begin
      age_clear[q] <= rst || clear || available[q] == 0 || (load_state == REQUEST && load_port == q[0]);
      age_full[q]  <= age[q] >= AGE_BITS'(AGE_TICKS);
      aged[q]      <= age_full[q] && !age_clear[q];
      if (age_clear[q]) age[q] <= '0;
      else if (tick && !age_full[q]) age[q] <= age[q] + 1'b1;
    end
  end

  assign req_port    = load_port;
  assign line_space  = 3'd4 - 3'(position[1:0]);
  assign take        = (load_left >= 5'(line_space)) ? line_space : 3'(load_left);
  assign start_port  = (eligible == 2'b11) ? !last_port : eligible[1];
  assign block_start = run && load_state == CHOOSE && settle == 0 && eligible != 0 && block_room;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      load_state       <= CHOOSE;
      load_port        <= 1'b0;
      last_port        <= 1'b1;
      load_left        <= '0;
      load_total       <= '0;
      crc_restart      <= 1'b0;
      fetch_first      <= '0;
      fetch_count      <= '0;
      buffer_write     <= '0;
      read_position[0] <= '0;
      read_position[1] <= '0;
      sequence_number[0] <= '0;
      sequence_number[1] <= '0;
      req_valid        <= 1'b0;
      req_offset       <= '0;
      req_mask         <= '0;
      ready_valid      <= 1'b0;
      ready_port       <= 1'b0;
      ready_count      <= '0;
      ready_crc        <= '0;
      ready_sequence   <= '0;
      settle           <= '0;
      block_room       <= 1'b0;
      advancing        <= 1'b0;
      prepare_step     <= '0;
      take_held        <= '0;
    end else begin
      crc_restart <= 1'b0;
      position    <= read_position[load_port];
      if (settle != 0) settle <= settle - 1'b1;

      // Only the loader fills the buffer, so a room flag a cycle old is safe
      block_room <= buffered <= 6'(32 - DRAIN_BLOCK_RECORDS);

      if (ready_take) ready_valid <= 1'b0;

      case (load_state)
        CHOOSE: if (block_start) begin
          load_port  <= start_port;
          last_port  <= start_port;
          load_left  <= available[start_port];
          load_total <= available[start_port];
          crc_restart <= 1'b1;
          load_state <= REQUEST;
        end

        // The read position of the port is registered in the first cycle and
        // the records of the line in the second
        REQUEST: begin
          prepare_step <= prepare_step + 1'b1;
          take_held    <= take;
          if (prepare_step == 2'd2) begin
            prepare_step <= '0;
            fetch_first  <= position[1:0];
            fetch_count  <= take_held;
            req_valid    <= 1'b1;
            req_offset   <= position[RING_BITS-1:2];
            req_mask     <= line_mask(position[1:0], take_held);
            load_state   <= LOAD;
          end
        end

        LOAD: begin
          if (req_valid && req_ready) req_valid <= 1'b0;
          advancing <= 1'b0;
          if (read_valid && read_word == 6'd63) begin
            buffer_write <= buffer_write + 6'(fetch_count);
            advancing    <= 1'b1;
          end
          if (advancing) begin
            read_position[load_port] <= ring_step(position, fetch_count, mask[load_port]);
            load_left                <= load_left - 5'(fetch_count);
            settle                   <= 3'd4;
            if (load_left == 5'(fetch_count)) load_state <= DONE;
            else load_state <= REQUEST;
          end
        end

        // The CRC of the last word is three cycles behind it, well within the settle time
        DONE: if (!ready_valid && settle == 0) begin
          ready_valid                <= 1'b1;
          ready_port                 <= load_port;
          ready_count                <= load_total;
          ready_crc                  <= ~crc;
          ready_sequence             <= sequence_number[load_port];
          sequence_number[load_port] <= sequence_number[load_port] + 1'b1;
          load_state                 <= CHOOSE;
        end

        default: load_state <= CHOOSE;
      endcase
    end
  end

  // Sender. Words pass from the buffer RAM to a word register and then to the
  // output register, so nothing but a register follows the block RAM's slow
  // output. Each stage moves when the one after it is free.
  typedef enum logic [1:0] {SEND_IDLE, SEND_HEADER, SEND_RECORDS} send_state_t;

  send_state_t send_state;
  logic [3:0]  header_word;
  logic        send_port;
  logic [4:0]  send_count;
  logic [31:0] send_crc, send_sequence;
  logic [8:0]  fetch_index;
  logic [8:0]  load_index;
  logic [8:0]  send_words, last_index;
  logic        last_word;
  logic        fetched, word_valid;
  logic [31:0] word_data;
  logic        out_free, word_moves, fetched_moves;
  logic [31:0] header_data;

  assign ready_take = send_state == SEND_IDLE && ready_valid;
  assign send_words = {send_count, 4'd0};

  always_comb begin
    case (header_word)
      4'd0:    header_data = BLOCK_MAGIC;
      4'd1:    header_data = {6'd0, 5'd0, send_count, 5'd0, 1'b1, CHANNEL, send_port, BLOCK_VERSION};
      4'd2:    header_data = send_sequence;
      4'd3:    header_data = send_crc;
      default: header_data = '0;
    endcase
  end

  assign out_free      = !drain_valid || drain_ready;
  assign word_moves    = word_valid && out_free;
  assign fetched_moves = fetched && (!word_valid || word_moves);
  assign buffer_re     = send_state == SEND_RECORDS && fetch_index != send_words && (!fetched || fetched_moves);
  assign buffer_raddr  = {buffer_read[4:0] + fetch_index[8:4], fetch_index[3:0]};

  assign busy = req_valid || load_state == LOAD || send_state != SEND_IDLE || drain_valid;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      send_state    <= SEND_IDLE;
      header_word   <= '0;
      send_port     <= 1'b0;
      send_count    <= '0;
      send_crc      <= '0;
      send_sequence <= '0;
      fetch_index   <= '0;
      load_index    <= '0;
      last_index    <= '0;
      last_word     <= 1'b0;
      fetched       <= 1'b0;
      word_valid    <= 1'b0;
      word_data     <= '0;
      buffer_read   <= '0;
      block_sent    <= '0;
      drain_valid   <= 1'b0;
      drain_data    <= '0;
      drain_last    <= 1'b0;
    end else begin
      block_sent <= '0;
      if (drain_valid && drain_ready) drain_valid <= 1'b0;

      case (send_state)
        SEND_IDLE: if (ready_valid) begin
          send_port     <= ready_port;
          send_count    <= ready_count;
          send_crc      <= ready_crc;
          send_sequence <= ready_sequence;
          header_word   <= '0;
          send_state    <= SEND_HEADER;
        end

        SEND_HEADER: if (out_free) begin
          drain_valid <= 1'b1;
          drain_data  <= header_data;
          drain_last  <= 1'b0;
          header_word <= header_word + 1'b1;
          if (header_word == 4'd15) begin
            fetch_index <= '0;
            load_index  <= '0;
            last_index  <= send_words - 1'b1;
            last_word   <= 1'b0;
            fetched     <= 1'b0;
            word_valid  <= 1'b0;
            send_state  <= SEND_RECORDS;
          end
        end

        SEND_RECORDS: begin
          if (buffer_re) fetch_index <= fetch_index + 1'b1;
          if (buffer_re) fetched <= 1'b1;
          else if (fetched_moves) fetched <= 1'b0;

          if (fetched_moves) begin
            word_valid <= 1'b1;
            word_data  <= buffer_rdata;
          end else if (word_moves) begin
            word_valid <= 1'b0;
          end

          if (word_moves) begin
            drain_valid <= 1'b1;
            drain_data  <= word_data;
            // The last-word flag is compared a word ahead, to keep it off the enables
            drain_last  <= last_word;
            load_index  <= load_index + 1'b1;
            last_word   <= load_index + 1'b1 == last_index;
            if (last_word) begin
              buffer_read           <= buffer_read + 6'(send_count);
              block_sent[send_port] <= 1'b1;
              send_state            <= SEND_IDLE;
            end
          end
        end

        default: send_state <= SEND_IDLE;
      endcase
    end
  end

endmodule
