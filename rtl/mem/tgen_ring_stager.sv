// Record staging and line writes into one SDRAM ring
//
// Records arrive one 32-bit word per cycle and wait in an on-chip buffer. A line
// is written once its records are all staged, or earlier while flush is high, and
// a write that starts or ends inside a line masks the other records with DQM, so
// records already in the ring are never rewritten.
module tgen_ring_stager
  import tgen_mem_pkg::*;
#(
  parameter int STAGE_LOG2 = 5
) (
  input  logic                 clk,
  input  logic                 rst,

  // Ring
  input  logic [LINE_BITS-1:0] base_line,
  input  logic [RING_BITS-1:0] size,
  input  logic [RING_BITS-1:0] ring_read,
  input  logic                 restart,
  input  logic [RING_BITS-1:0] restart_position,
  output logic [RING_BITS-1:0] written,
  output logic                 ring_room,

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
  output logic [LINE_BITS-1:0] req_line,
  output logic [3:0]           req_mask,
  input  logic                 req_ready,
  input  logic                 pull,
  input  logic [5:0]           pull_word,
  output logic [31:0]          pull_data
);

  localparam int STAGE_RECORDS = 2 ** STAGE_LOG2;

  logic [STAGE_LOG2:0]   stage_write, stage_read, staged;
  logic [3:0]            in_word;
  logic [2:0]            count;
  logic [1:0]            first;
  logic                  advancing;
  logic [RING_BITS:0]    advance_sum;

  assign staged   = stage_write - stage_read;
  // The room flag is a cycle old, so it keeps one record in hand
  logic stage_room;

  always_ff @(posedge clk) stage_room <= staged < (STAGE_LOG2 + 1)'(STAGE_RECORDS - 1) && !rst;

  assign in_ready = in_word != 0 || stage_room;
  // Idle is a cycle old, which only makes a waiting client wait a cycle longer
  always_ff @(posedge clk) idle <= !busy && staged == 0 && in_word == 0 && !rst;

  // Staging buffer
  logic [STAGE_LOG2-1:0] pull_record;

  assign pull_record = stage_read[STAGE_LOG2-1:0] + STAGE_LOG2'(pull_word[5:4]) - STAGE_LOG2'(first);

  // The RAM output is registered once more, because the block RAM's own
  // clock-to-output time leaves no room for the arbiter's data select.
  logic [31:0] buffer_rdata;

  always_ff @(posedge clk) pull_data <= buffer_rdata;

  tgen_ram_sdp #(.WIDTH(32), .DEPTH_LOG2(STAGE_LOG2 + 4)) buffer (
    .wclk  (clk),
    .we    (in_valid && in_ready),
    .waddr ({stage_write[STAGE_LOG2-1:0], in_word}),
    .wdata (in_data),
    .rclk  (clk),
    .re    (pull),
    .raddr ({pull_record, pull_word[3:0]}),
    .rdata (buffer_rdata)
  );

  // Ring occupancy, staged and partly staged records included. The staged count
  // is delayed with the distance, so a finished line moves records from one to
  // the other in the same cycle and the sum never dips.
  logic [RING_BITS-1:0] difference, distance, used, size_limit;
  logic                 wrapped;
  logic [STAGE_LOG2+1:0] staged_delay [2];

  always_ff @(posedge clk) begin
    difference      <= written - ring_read;
    wrapped         <= written < ring_read;
    staged_delay[0] <= (STAGE_LOG2 + 2)'(staged) + (STAGE_LOG2 + 2)'(in_word != 0);
    distance        <= wrapped ? difference + size : difference;
    staged_delay[1] <= staged_delay[0];
    used            <= distance + RING_BITS'(staged_delay[1]);
    size_limit      <= size - 1'b1;
    ring_room       <= used < size_limit && !rst;
  end

  // Line choice
  logic [2:0] line_space;
  logic [2:0] take;

  always_comb begin
    line_space = 3'd4 - 3'(written[1:0]);
    take       = (staged >= (STAGE_LOG2 + 1)'(line_space)) ? line_space : 3'(staged);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_write  <= '0;
      stage_read   <= '0;
      in_word      <= '0;
      written      <= '0;
      busy         <= 1'b0;
      req_valid    <= 1'b0;
      req_line     <= '0;
      req_mask     <= '0;
      count        <= '0;
      first        <= '0;
      line_done    <= 1'b0;
      line_records <= '0;
      advancing    <= 1'b0;
      advance_sum  <= '0;
    end else begin
      line_done <= 1'b0;

      // Staging
      if (in_valid && in_ready) begin
        in_word <= in_word + 1'b1;
        if (in_word == 4'd15) stage_write <= stage_write + 1'b1;
      end

      // Start a line write
      if (enable && !busy && staged != 0 && (staged >= (STAGE_LOG2 + 1)'(line_space) || flush)) begin
        busy      <= 1'b1;
        req_valid <= 1'b1;
        req_line  <= ring_line(base_line, written);
        req_mask  <= line_mask(written[1:0], take);
        count     <= take;
        first     <= written[1:0];
      end

      if (req_valid && req_ready) req_valid <= 1'b0;

      // Line written once its last word is pulled, the pointer wraps a cycle later
      advancing <= 1'b0;
      if (pull && pull_word == 6'd63) begin
        advance_sum <= {1'b0, written} + (RING_BITS + 1)'(count);
        advancing   <= 1'b1;
      end

      if (advancing) begin
        busy         <= 1'b0;
        stage_read   <= stage_read + (STAGE_LOG2 + 1)'(count);
        written      <= advance_sum >= {1'b0, size} ? RING_BITS'(advance_sum - {1'b0, size})
                                                    : advance_sum[RING_BITS-1:0];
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
