// Fill engine of one port pair
//
// The engine parses replay blocks from the channel's word stream and writes their
// records into the replay ring of the block's port, beyond the committed write
// pointer. Only when the last line is written and the CRC matches is the pointer
// moved on, so the reader never sees a record of a bad block. A credit is returned
// for every 256 bytes taken from the channel, once the words are in SDRAM.
module tgen_fill_engine
  import tgen_pkg::*;
  import tgen_mem_pkg::*;
#(
  parameter logic CHANNEL = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 run,
  input  logic                 clear,

  // Fill words
  input  logic                 fill_valid,
  input  logic [31:0]          fill_data,
  output logic                 fill_ready,

  // Replay rings of the pair
  input  logic [LINE_BITS-1:0] base_line [2],
  input  logic [RING_BITS-1:0] size      [2],
  input  logic [RING_BITS-1:0] ring_read [2],
  output logic [RING_BITS-1:0] committed [2],

  output logic [15:0]          credits,
  output logic                 block_done,
  output logic                 block_error,
  output logic                 busy,

  // SDRAM client
  output logic                 req_valid,
  output logic [LINE_BITS-1:0] req_line,
  output logic [3:0]           req_mask,
  input  logic                 req_ready,
  input  logic                 pull,
  input  logic [5:0]           pull_word,
  output logic [31:0]          pull_data
);

  typedef enum logic [1:0] {HEADER, RECORDS, FINISH, SKIP} state_t;

  state_t      state;
  logic [3:0]  header_word;
  logic        hunting;
  logic        header_good;
  logic        port;
  logic [9:0]  record_count;
  logic [31:0] block_sequence;
  logic [31:0] block_crc;
  logic [31:0] expected [2];
  logic [13:0] words_left;
  logic [31:0] crc;
  logic        crc_good, sequence_good;

  // Both compares settle for several cycles before they are used
  always_ff @(posedge clk) begin
    crc_good      <= ~crc == block_crc;
    sequence_good <= block_sequence == expected[port];
  end

  // Stager on the ring of the block's port
  logic                 stage_valid, stage_ready, stage_room, stage_idle, stage_busy;
  logic                 stage_flush, stage_restart;
  logic                 line_done;
  logic [2:0]           line_records;
  logic [RING_BITS-1:0] stage_written;

  tgen_ring_stager #(.STAGE_LOG2(5)) stager (
    .clk              (clk),
    .rst              (rst || clear),
    .base_line        (base_line[port]),
    .size             (size[port]),
    .ring_read        (ring_read[port]),
    .restart          (stage_restart),
    .restart_position (committed[port]),
    .written          (stage_written),
    .ring_room        (stage_room),
    .in_valid         (stage_valid),
    .in_data          (fill_data),
    .in_ready         (stage_ready),
    .enable           (run),
    .flush            (stage_flush),
    .idle             (stage_idle),
    .busy             (stage_busy),
    .line_done        (line_done),
    .line_records     (line_records),
    .req_valid        (req_valid),
    .req_line         (req_line),
    .req_mask         (req_mask),
    .req_ready        (req_ready),
    .pull             (pull),
    .pull_word        (pull_word),
    .pull_data        (pull_data)
  );

  assign busy = stage_busy;

  // Records pass to the stager a whole record at a time while the ring has room
  logic record_start, pass;

  assign record_start = words_left[3:0] == 4'd0;
  assign pass         = run && state == RECORDS && stage_ready && (!record_start || stage_room);
  assign stage_valid  = fill_valid && pass;
  assign fill_ready   = !run || state == HEADER || state == SKIP || pass;
  assign stage_flush  = state == FINISH;

  // Header checks
  logic [31:0] word;
  logic        take;
  logic        word1_good;

  assign word       = fill_data;
  assign take       = fill_valid && fill_ready;
  assign word1_good = word[7:0] == BLOCK_VERSION && word[9] == CHANNEL && !word[10];

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      state          <= HEADER;
      header_word    <= '0;
      hunting        <= 1'b0;
      header_good    <= 1'b0;
      port           <= 1'b0;
      record_count   <= '0;
      block_sequence <= '0;
      block_crc      <= '0;
      expected[0]    <= '0;
      expected[1]    <= '0;
      words_left     <= '0;
      crc            <= CRC_INIT;
      committed[0]   <= '0;
      committed[1]   <= '0;
      stage_restart  <= 1'b0;
      block_done     <= 1'b0;
      block_error    <= 1'b0;
    end else begin
      stage_restart <= 1'b0;
      block_done    <= 1'b0;
      block_error   <= 1'b0;

      if (run) begin
        case (state)
          HEADER: if (take) begin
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
              end
              4'd2: block_sequence <= word;
              4'd3: block_crc <= word;
              4'd15: begin
                crc        <= CRC_INIT;
                words_left <= {record_count, 4'd0};
                if (!header_good) begin
                  block_error <= 1'b1;
                  hunting     <= 1'b1;
                end else begin
                  expected[port] <= block_sequence + 1'b1;
                  if (!sequence_good) begin
                    block_error <= 1'b1;
                    if (record_count != 0) state <= SKIP;
                  end else if (record_count != 0) begin
                    stage_restart <= 1'b1;
                    state         <= RECORDS;
                  end else begin
                    block_done <= block_crc == 32'h0000_0000;
                    block_error <= block_crc != 32'h0000_0000;
                  end
                end
              end
              default: ;
            endcase
          end

          RECORDS: if (stage_valid && stage_ready) begin
            crc        <= crc32_word(crc, word);
            words_left <= words_left - 1'b1;
            if (words_left == 14'd1) state <= FINISH;
          end

          FINISH: if (stage_idle) begin
            if (crc_good) begin
              committed[port] <= stage_written;
              block_done      <= 1'b1;
            end else begin
              block_error     <= 1'b1;
              stage_restart   <= 1'b1;
            end
            state <= HEADER;
          end

          SKIP: if (take) begin
            words_left <= words_left - 1'b1;
            if (words_left == 14'd1) state <= HEADER;
          end

          default: state <= HEADER;
        endcase
      end
    end
  end

  // Credits for words settled: header and dropped words at once, records once written
  logic [7:0] settled;
  logic       settle_word;

  assign settle_word = take && !(run && state == RECORDS);

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= '0;
      settled <= '0;
    end else if (clear) begin
      credits <= 16'd32;
      settled <= '0;
    end else begin
      if (settled >= 8'd64) begin
        credits <= credits + 1'b1;
        settled <= settled - 8'd64 + 8'(settle_word) + (line_done ? {1'b0, line_records, 4'd0} : 8'd0);
      end else begin
        settled <= settled + 8'(settle_word) + (line_done ? {1'b0, line_records, 4'd0} : 8'd0);
      end
    end
  end

endmodule
