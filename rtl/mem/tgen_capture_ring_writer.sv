// Capture ring writer of one port
//
// Capture records from the receive side and report records built from engine
// reports are staged and written into the port's capture ring, reports only
// between records. A record or report that finds the ring full waits, so the
// capture FIFO behind it fills and makes its overflow report. Only a record
// that arrives before the ring has started is dropped and counted. A partly
// filled line is written after FLUSH_CYCLES, so a quiet port still reaches
// the drain engine in time.
module tgen_capture_ring_writer
  import tgen_pkg::*;
  import tgen_mem_pkg::*;
#(
  parameter int FLUSH_CYCLES = 13333
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 run,
  input  logic                 clear,
  // A timer uses only the low bits of its tick
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]          cycle_count,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [47:0]          ts,

  // Capture records
  input  logic                 capw_valid,
  input  logic [31:0]          capw_data,
  input  logic                 capw_last,
  output logic                 capw_ready,

  // Engine reports for this port
  input  logic                 report_valid,
  input  report_t              report,
  output logic                 report_ready,

  // Capture ring
  input  logic [RING_BITS-1:0] mask,
  input  logic [RING_BITS-1:0] ring_read,
  output logic [RING_BITS-1:0] written,
  output logic [RING_BITS-1:0] difference,

  output logic                 record_dropped,
  output logic                 busy,

  // SDRAM client
  output logic                 req_valid,
  output logic [RING_BITS-3:0] req_offset,
  output logic [3:0]           req_mask,
  input  logic                 req_ready,
  input  logic                 pull,
  input  logic [5:0]           pull_word,
  output logic [31:0]          pull_data
);

  typedef enum logic [1:0] {IDLE, RECORD, DROP, REPORT} state_t;

  state_t      state;
  logic [3:0]  report_word;
  logic [31:0] report_data;
  report_t     held;
  logic [15:0] held_ts_high;

  // Stager
  logic        stage_valid, stage_ready, stage_room, stage_idle, stage_busy, stage_flush;
  logic [31:0] stage_data;
  logic        line_done;

  /* verilator lint_off PINCONNECTEMPTY */
  tgen_ring_stager #(.STAGE_LOG2(5)) stager (
    .clk              (clk),
    .rst              (rst || clear),
    .mask             (mask),
    .ring_read        (ring_read),
    .restart          (1'b0),
    .restart_position ('0),
    .written          (written),
    .difference       (difference),
    .ring_room        (stage_room),
    .record_space     (),
    .in_valid         (stage_valid),
    .in_data          (stage_data),
    .in_ready         (stage_ready),
    .enable           (run),
    .flush            (stage_flush),
    .idle             (stage_idle),
    .busy             (stage_busy),
    .line_done        (line_done),
    .line_records     (),
    .req_valid        (req_valid),
    .req_offset       (req_offset),
    .req_mask         (req_mask),
    .req_ready        (req_ready),
    .pull             (pull),
    .pull_word        (pull_word),
    .pull_data        (pull_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign busy = stage_busy;

  // Report record words, each registered a word ahead, so only the record
  // select stands between the register and the staging RAM
  always_ff @(posedge clk) begin
    if (state == IDLE && report_valid) report_data <= ts[31:0];
    else if (state == REPORT && stage_ready) begin
      case (report_word)
        4'd0:    report_data <= {3'b000, held.port, 11'd0, held_ts_high};
        4'd1:    report_data <= {1'b1, held.generation, held.flow, 16'd0};
        4'd2:    report_data <= {held.count, 8'd0, held.kind};
        default: report_data <= 32'd0;
      endcase
    end
  end

  assign stage_valid  = (state == RECORD && capw_valid) || state == REPORT;
  assign stage_data   = state == REPORT ? report_data : capw_data;

  // Room for a report, registered to keep the ring compare off the report
  // handshake. It is a cycle older than stage_room, which is safe because a
  // record or report spends 16 cycles out of IDLE after each take.
  logic report_room;

  always_ff @(posedge clk) report_room <= !rst && run && stage_room && !clear;

  assign capw_ready   = (state == RECORD && stage_ready) || state == DROP;
  assign report_ready = state == IDLE && report_valid && report_room;

  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= IDLE;
      report_word    <= '0;
      held           <= '0;
      held_ts_high   <= '0;
      record_dropped <= 1'b0;
    end else begin
      record_dropped <= 1'b0;

      case (state)
        // Reports go first, but only between records. Before the first arm they
        // wait in the engine's queue, so the reports of an aborted session are
        // kept. With the ring full both wait here.
        IDLE: begin
          if (report_valid) begin
            held         <= report;
            held_ts_high <= ts[47:32];
            report_word  <= '0;
          end

          if (report_valid && report_room) begin
            state <= REPORT;
          end else if (report_valid && run) begin
            state <= IDLE;
          end else if (capw_valid && (!run || clear)) begin
            state          <= DROP;
            record_dropped <= 1'b1;
          end else if (capw_valid && stage_room) begin
            state <= RECORD;
          end
        end

        RECORD: if (capw_valid && capw_ready && capw_last) state <= IDLE;

        DROP: if (capw_valid && capw_last) state <= IDLE;

        REPORT: if (stage_ready) begin
          report_word <= report_word + 1'b1;
          if (report_word == 4'd15) state <= IDLE;
        end

        default: state <= IDLE;
      endcase

      // A clear empties the stager, so a record or report half staged is dropped with it
      if (clear && state == REPORT) state <= IDLE;
      if (clear && state == RECORD && !(capw_valid && capw_last)) state <= DROP;
    end
  end

  // Partial line flush, timed in ticks of 2^FLUSH_SHIFT cycles of the shared
  // cycle counter
  localparam int FLUSH_SHIFT = FLUSH_CYCLES >= 256 ? $clog2(FLUSH_CYCLES) - 7 : 0;
  localparam int FLUSH_TICKS = (FLUSH_CYCLES + 2 ** FLUSH_SHIFT - 1) / 2 ** FLUSH_SHIFT + 1;
  localparam int WAIT_BITS   = $clog2(FLUSH_TICKS + 1);

  logic                 tick;
  logic [WAIT_BITS-1:0] wait_ticks;

  if (FLUSH_SHIFT == 0) begin : g_every_cycle
    assign tick = 1'b1;
  end else begin : g_tick
    always_ff @(posedge clk) tick <= &cycle_count[FLUSH_SHIFT-1:0];
  end

  always_ff @(posedge clk) begin
    if (rst || clear || stage_idle || line_done) wait_ticks <= '0;
    else if (tick && wait_ticks != WAIT_BITS'(FLUSH_TICKS)) wait_ticks <= wait_ticks + 1'b1;
  end

  assign stage_flush = wait_ticks == WAIT_BITS'(FLUSH_TICKS);

endmodule
