// Record staging and line writes into one SDRAM ring
//
// Records arrive one 32-bit word per cycle and wait in an on-chip buffer. A line
// is written once its records are all staged, or earlier while flush is high, and
// a write that starts or ends inside a line masks the other records with DQM, so
// records already in the ring are never rewritten.
module tgen_ring_stager
  import tgen_mem_pkg::*;
#(
  parameter int STAGE_LOG2  = 5,
  // The writer checks record_space itself and every word it offers is taken
  parameter bit WRITER_SPACE = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst,

  // Ring
  input  logic [RING_BITS-1:0] mask,
  input  logic [RING_BITS-1:0] ring_read,
  input  logic                 restart,
  input  logic [RING_BITS-1:0] restart_position,
  output logic [RING_BITS-1:0] written,
  output logic [RING_BITS-1:0] difference,
  output logic                 ring_room,
  output logic                 record_space,

  // Record words
  input  logic                 in_valid,
  input  logic [31:0]          in_data,
  output logic                 in_ready,
  input  logic                 enable,
  input  logic                 flush,
  output logic                 idle,
  output logic                 busy,
  output logic                 line_done,
  output logic [2:0]           line_records,

  // SDRAM client
  output logic                 req_valid,
  output logic [RING_BITS-3:0] req_offset,
  output logic [3:0]           req_mask,
  input  logic                 req_ready,
  input  logic                 pull,
  input  logic [5:0]           pull_word,
  output logic [31:0]          pull_data
);

  localparam int STAGE_RECORDS = 2 ** STAGE_LOG2;

  logic [STAGE_LOG2:0]   stage_write, stage_read, staged;
  logic [3:0]            in_word;
  logic                  in_middle, in_last;
  logic [2:0]            count;
  logic                  advancing;

  assign staged   = stage_write - stage_read;
  // The space flag is a cycle old, so it keeps one record in hand
  always_ff @(posedge clk) record_space <= staged < (STAGE_LOG2 + 1)'(STAGE_RECORDS - 1) && !rst;

  assign in_ready = in_middle || record_space || WRITER_SPACE;
  // Idle is a cycle old, which only makes a waiting client wait a cycle longer
  always_ff @(posedge clk) idle <= !busy && staged == 0 && !in_middle && !rst;

  // Staging buffer. The record of a pulled word is counted here from the line
  // start, so the controller's word count reaches the RAM address directly.
  logic [STAGE_LOG2-1:0] pull_record;

  // The RAM output is zero outside its pull, through the block RAM's own
  // read reset, so the arbiter merges the writers with an OR. It passes two
  // registers on its way out. The block RAM's clock-to-output time leaves room
  // for no more than a short route to the first, which has no other load and
  // is placed beside the RAM.
  logic [31:0] buffer_rdata, buffer_word;

  always_ff @(posedge clk) begin
    buffer_word <= buffer_rdata;
    pull_data   <= buffer_word;
  end

  // Buffer RAM without collision logic. Only a record outside the line's mask
  // can be read while it is written, and DQM keeps that word off the SDRAM.
  (* no_rw_check *) logic [31:0] buffer [2 ** (STAGE_LOG2 + 4)];

  always_ff @(posedge clk) begin
    if (in_valid && in_ready) buffer[{stage_write[STAGE_LOG2-1:0], in_word}] <= in_data;
  end

  always_ff @(posedge clk) begin
    if (pull) buffer_rdata <= buffer[{pull_record, pull_word[3:0]}];
    else buffer_rdata <= 32'd0;
  end

  // Ring room, staged and partly staged records included. The staged count
  // follows the difference stage for stage, so a finished line moves records
  // from one to the other in the same cycle and the sum never dips. The
  // difference is also the reading side's record count.
  logic [RING_BITS-1:0]  free;
  logic [STAGE_LOG2+1:0] staged_delay, staged_free;

  always_ff @(posedge clk) begin
    difference   <= written - ring_read;
    staged_delay <= (STAGE_LOG2 + 2)'(staged) + (STAGE_LOG2 + 2)'(in_middle);
    free         <= ~difference & mask;
    staged_free  <= staged_delay;
    ring_room    <= (free[RING_BITS-1:STAGE_LOG2+2] != 0 || free[STAGE_LOG2+1:0] > staged_free) && !rst;
  end

  // Line choice, registered a cycle ahead of the line start. The staged count is
  // a cycle old, which is safe while records only arrive, so the choice waits a
  // cycle after a line or a restart has moved the read side.
  logic [STAGE_LOG2:0] staged_last;
  logic [2:0]          line_space, take, start_take;
  logic                settling, start;

  assign line_space = 3'd4 - 3'(written[1:0]);
  assign take       = (staged_last >= (STAGE_LOG2 + 1)'(line_space)) ? line_space : 3'(staged_last);

  always_ff @(posedge clk) begin
    staged_last <= staged;
    settling    <= busy || restart;
    start_take  <= take;
    start       <= enable && !busy && !start && !settling && !restart && staged_last != 0
                   && (staged_last >= (STAGE_LOG2 + 1)'(line_space) || flush) && !rst;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_write  <= '0;
      stage_read   <= '0;
      in_word      <= '0;
      in_middle    <= 1'b0;
      in_last      <= 1'b0;
      written      <= '0;
      busy         <= 1'b0;
      req_valid    <= 1'b0;
      req_offset   <= '0;
      req_mask     <= '0;
      count        <= '0;
      pull_record  <= '0;
      line_done    <= 1'b0;
      line_records <= '0;
      advancing    <= 1'b0;
    end else begin
      line_done <= 1'b0;

      // Staging, with the word flags compared a word ahead
      if (in_valid && in_ready) begin
        in_word   <= in_word + 1'b1;
        in_middle <= !in_last;
        in_last   <= in_word == 4'd14;
        if (in_last) stage_write <= stage_write + 1'b1;
      end

      // Start a line write
      if (start) begin
        busy        <= 1'b1;
        req_valid   <= 1'b1;
        req_offset  <= written[RING_BITS-1:2];
        req_mask    <= line_mask(written[1:0], start_take);
        count       <= start_take;
        pull_record <= stage_read[STAGE_LOG2-1:0] - STAGE_LOG2'(written[1:0]);
      end

      if (req_valid && req_ready) req_valid <= 1'b0;
      if (pull && pull_word[3:0] == 4'hF) pull_record <= pull_record + 1'b1;

      // Line written once its last word is pulled
      advancing <= pull && pull_word == 6'd63;

      if (advancing) begin
        busy         <= 1'b0;
        stage_read   <= stage_read + (STAGE_LOG2 + 1)'(count);
        written      <= ring_step(written, count, mask);
        line_done    <= 1'b1;
        line_records <= count;
      end

      if (restart) begin
        written    <= restart_position;
        stage_read <= stage_write;
      end
    end
  end

endmodule
