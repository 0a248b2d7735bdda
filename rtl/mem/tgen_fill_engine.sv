// Fill engine of one port pair
//
// The engine parses replay blocks from the channel's word stream and writes their
// records into the replay ring of the block's port, beyond the committed write
// pointer. The CRC is taken from the SDRAM write stream, and only when the last
// line is written, the CRC matches and no record has a gap above 2^31 - 1 is
// the pointer moved on, so the reader never sees a record of a bad block. A
// credit returns for every 256 bytes that leave the fill buffer (header words
// when taken, records once written, dropped words when dropped), but never
// while a block waits for room in its ring.
module tgen_fill_engine
  import tgen_pkg::*;
  import tgen_mem_pkg::*;
#(
  parameter logic CHANNEL  = 1'b0,
  parameter int   CRC_WAIT = 15
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 run,
  input  logic                 clear,
  // The domain reset or the clear, one register that the system provides
  input  logic                 restart,

  // Fill words
  input  logic                 fill_valid,
  input  logic [31:0]          fill_data,
  output logic                 fill_ready,

  // Replay rings of the pair
  input  logic [RING_BITS-1:0] mask      [2],
  input  logic [RING_BITS-1:0] ring_read [2],
  output logic [RING_BITS-1:0] committed [2],

  // CRC of the records written, from the write stream
  output logic                 crc_restart,
  input  logic [31:0]          crc,

  output logic [15:0]          credits,
  output logic                 block_done,
  output logic                 block_error,
  output logic                 busy,

  // SDRAM client
  output logic                 req_valid,
  output logic [RING_BITS-3:0] req_offset,
  output logic                 req_port,
  output logic [3:0]           req_mask,
  input  logic                 req_ready,
  input  logic                 pull,
  input  logic [5:0]           pull_word,
  output logic [31:0]          pull_data
);

  typedef enum logic [2:0] {HEADER, RECORDS, FINISH, CHECK, SKIP} state_t;

  state_t      state;
  logic [3:0]  header_word;
  logic        hunting;
  logic        header_good;
  logic        port;
  logic [9:0]  record_count;
  logic        record_empty;
  logic [31:0] block_sequence;
  logic [31:0] block_crc;
  logic [31:0] expected [2];
  logic        sequence_take;
  logic [13:0] words_left;
  logic        last_word, record_end;
  logic        record_start;
  logic [4:0]  check_wait;
  logic        check_zero;
  logic        crc_good, crc_zero, sequence_good;
  logic        gap_bad;

  // The compares settle for several cycles before they are used
  always_ff @(posedge clk) begin
    crc_good      <= ~crc == block_crc;
    crc_zero      <= block_crc == 32'h0000_0000;
    sequence_good <= block_sequence == expected[port];
  end

  // Ring of the block's port. The port is known twelve words before the stager
  // restarts, so the selects are registered to keep them off the ring arithmetic.
  logic [RING_BITS-1:0] port_mask, port_read, port_committed;

  always_ff @(posedge clk) begin
    port_mask      <= mask[port];
    port_read      <= ring_read[port];
    port_committed <= committed[port];
  end

  // Stager on the ring of the block's port
  logic                 stage_valid, stage_room, stage_space, stage_idle, stage_busy;
  logic                 stage_flush, stage_restart;
  logic                 line_done;
  logic [2:0]           line_records;
  logic [RING_BITS-1:0] stage_written;

  tgen_ring_stager #(.STAGE_LOG2(5), .WRITER_SPACE(1'b1)) stager (
    .clk              (clk),
    .rst              (restart),
    .mask             (port_mask),
    .ring_read        (port_read),
    .restart          (stage_restart),
    .restart_position (port_committed),
    .written          (stage_written),
    /* verilator lint_off PINCONNECTEMPTY */
    .difference       (),
    /* verilator lint_on PINCONNECTEMPTY */
    .ring_room        (stage_room),
    .record_space     (stage_space),
    .in_valid         (stage_valid),
    .in_data          (fill_data),
    /* verilator lint_off PINCONNECTEMPTY */
    .in_ready         (),
    /* verilator lint_on PINCONNECTEMPTY */
    .enable           (run),
    .flush            (stage_flush),
    .idle             (stage_idle),
    .busy             (stage_busy),
    .line_done        (line_done),
    .line_records     (line_records),
    .req_valid        (req_valid),
    .req_offset       (req_offset),
    .req_mask         (req_mask),
    .req_ready        (req_ready),
    .pull             (pull),
    .pull_word        (pull_word),
    .pull_data        (pull_data)
  );

  assign busy        = stage_busy;
  assign crc_restart = stage_restart;
  assign req_port    = port;

  // Records pass to the stager a whole record at a time while both the stager and
  // the ring have room. The stager takes every word offered, so the pass is
  // decided a cycle ahead into a register of its own, which keeps the flags off
  // the wide enable. The space flag is then two cycles old, which still leaves
  // room for the record because a record takes 16 cycles and the flag keeps
  // one record in hand. The first word of a block waits a cycle for the pass.
  logic record_open, in_records, pass;

  assign record_open = stage_space && stage_room;

  always_ff @(posedge clk) begin
    if (restart) pass <= 1'b0;
    else if (stage_valid) pass <= !last_word && (!record_end || record_open);
    else pass <= in_records && (!record_start || record_open);
  end

  assign stage_valid  = fill_valid && pass && run;
  assign fill_ready   = !run || state == HEADER || state == SKIP || pass;
  assign stage_flush  = state == FINISH;

  // Header checks
  logic [31:0] word;
  logic        pass_through;
  logic        word1_good;

  // Header words 2 and 3 are taken a cycle late from a register of their own,
  // which keeps the header word decode off their wide enable
  logic        header_take, header_crc;
  logic [31:0] header_held;

  assign word       = fill_data;
  assign word1_good = word[7:0] == BLOCK_VERSION && word[9] == CHANNEL && !word[10];

  // Words outside a block's records are always taken. This is kept apart from
  // fill_ready, so the header registers do not wait on the record path.
  assign pass_through = fill_valid && (state == HEADER || state == SKIP);

  always_ff @(posedge clk) begin
    header_take <= run && pass_through && state == HEADER && header_word[3:1] == 3'd1;
    header_crc  <= header_word[0];
    header_held <= word;
    if (header_take && header_crc) block_crc <= header_held;
    if (header_take && !header_crc) block_sequence <= header_held;
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      state          <= HEADER;
      header_word    <= '0;
      hunting        <= 1'b0;
      header_good    <= 1'b0;
      port           <= 1'b0;
      record_count   <= '0;
      record_empty   <= 1'b1;
      expected[0]    <= '0;
      expected[1]    <= '0;
      sequence_take  <= 1'b0;
      words_left     <= '0;
      last_word      <= 1'b0;
      record_end     <= 1'b0;
      record_start   <= 1'b0;
      in_records     <= 1'b0;
      check_wait     <= '0;
      check_zero     <= 1'b0;
      committed[0]   <= '0;
      committed[1]   <= '0;
      gap_bad        <= 1'b0;
      stage_restart  <= 1'b0;
      block_done     <= 1'b0;
      block_error    <= 1'b0;
    end else begin
      stage_restart <= 1'b0;
      block_done    <= 1'b0;
      block_error   <= 1'b0;

      // The next sequence number of the port is stored a cycle after the
      // header's last word, which keeps the header decode off its enable
      sequence_take <= 1'b0;
      if (sequence_take) expected[port] <= block_sequence + 1'b1;

      if (run) begin
        case (state)
          HEADER: if (pass_through) begin
            header_word <= header_word + 1'b1;
            case (header_word)
              4'd0: if (word != BLOCK_MAGIC) begin
                // Hunt for the next magic word and count the loss once
                header_word <= 4'd0;
                hunting     <= 1'b1;
                if (!hunting) block_error <= 1'b1;
              end else begin
                hunting <= 1'b0;
              end
              4'd1: begin
                header_good  <= word1_good;
                port         <= word[8];
                record_count <= word[25:16];
                record_empty <= word[25:16] == 10'd0;
              end
              4'd15: begin
                words_left <= {record_count, 4'd0};
                last_word  <= 1'b0;
                record_end <= 1'b0;
                gap_bad    <= 1'b0;
                if (!header_good) begin
                  block_error <= 1'b1;
                  hunting     <= 1'b1;
                end else begin
                  sequence_take <= 1'b1;
                  if (!sequence_good) begin
                    block_error <= 1'b1;
                    if (!record_empty) state <= SKIP;
                  end else if (!record_empty) begin
                    record_start  <= 1'b1;
                    stage_restart <= 1'b1;
                    state         <= RECORDS;
                    in_records    <= 1'b1;
                  end else begin
                    block_done  <= crc_zero;
                    block_error <= !crc_zero;
                  end
                end
              end
              default: ;
            endcase
          end

          // Words of the records, below
          RECORDS: ;

          // The last word's CRC step ends CRC_WAIT cycles after the stager goes idle
          FINISH: if (stage_idle) begin
            check_wait <= 5'(CRC_WAIT);
            check_zero <= CRC_WAIT == 0;
            state      <= CHECK;
          end

          // The zero flag follows the wait a cycle ahead, off the commit enable
          CHECK: if (!check_zero) begin
            check_wait <= check_wait - 1'b1;
            check_zero <= check_wait == 5'd1;
          end else begin
            if (crc_good && !gap_bad) begin
              committed[port] <= stage_written;
              block_done      <= 1'b1;
            end else begin
              block_error     <= 1'b1;
              stage_restart   <= 1'b1;
            end
            state <= HEADER;
          end

          SKIP: if (pass_through) begin
            words_left <= words_left - 1'b1;
            last_word  <= words_left == 14'd2;
            if (last_word) state <= HEADER;
          end

          default: state <= HEADER;
        endcase

        // Word 1 of a record is its gap, which the engine compares modulo 2^32
        if (stage_valid && words_left[3:0] == 4'hF && fill_data[31]) gap_bad <= 1'b1;

        // The next word starts a record when this one ends the last. The last
        // and record end flags are compared a word ahead.
        if (stage_valid) begin
          words_left   <= words_left - 1'b1;
          last_word    <= words_left == 14'd2;
          record_end   <= words_left[3:0] == 4'd2;
          record_start <= record_end;
          if (last_word) begin
            state      <= FINISH;
            in_records <= 1'b0;
          end
        end
      end
    end
  end

  // Words that have left the fill buffer and not yet been returned as a credit.
  // Header and dropped words leave when taken, records once their line is written.
  // The count can build up while a block waits for ring room, so it is kept wide
  // enough for the whole fill buffer and the stager. The words and the credit
  // decision are registered, so a credit can return at most every other cycle.
  logic [11:0] settled;
  logic [6:0]  leaving;
  logic        credit_due, ring_blocked;

  assign ring_blocked = (state == RECORDS || state == FINISH) && !stage_room;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits    <= '0;
      settled    <= '0;
      leaving    <= '0;
      credit_due <= 1'b0;
    end else if (clear) begin
      credits    <= 16'd32;
      settled    <= '0;
      leaving    <= '0;
      credit_due <= 1'b0;
    end else begin
      leaving    <= 7'(fill_valid && (!run || state == HEADER || state == SKIP))
                    + (line_done ? {line_records, 4'd0} : 7'd0);
      credit_due <= settled >= 12'd64 && !ring_blocked && !credit_due;
      credits    <= credits + 16'(credit_due);
      settled    <= settled + 12'(leaving) - (credit_due ? 12'd64 : 12'd0);
    end
  end

endmodule
