// Memory system in clk_mem
//
// The SDRAM controller serves twelve clients through the arbiter: four capture
// ring writers, four replay readers, two fill engines and two drain engines.
// A rising arm waits until no transfer is in flight, clears every replay ring
// pointer and credit count, and then lets the clients run. The capture rings
// and drain engines start with the first session after a reset and then keep
// running through later sessions, so records and abort reports not yet
// drained when the host re-arms are kept.
module tgen_mem_system
  import tgen_pkg::*;
  import tgen_mem_pkg::*;
#(
  parameter int SDRAM_INIT_CYCLES    = 13334,
  parameter int REFRESH_CYCLES       = 1000,
  parameter int READ_LATENCY         = 11,
  parameter int CAPTURE_FLUSH_CYCLES = 13333,
  parameter int DRAIN_FLUSH_CYCLES   = 133333
) (
  input  logic              clk,
  input  logic              clk_out,
  input  logic              rst,
  input  logic [47:0]       ts,
  input  logic              arm,

  // Free slots from the engines
  input  logic [3:0]        slot_valid,
  input  logic [3:0][7:0]   slot,
  output logic [3:0]        slot_ready,

  // Record messages to the engines
  output logic [3:0]        rec_valid,
  output rec_msg_t [3:0]    rec_msg,
  input  logic [3:0]        rec_ready,

  // Pending store write ports
  output logic [3:0]        store_we,
  output logic [3:0][7:0]   store_slot,
  output logic [3:0][3:0]   store_word,
  output logic [3:0][31:0]  store_data,

  // Capture records
  input  logic [3:0]        capw_valid,
  input  logic [3:0][31:0]  capw_data,
  input  logic [3:0]        capw_last,
  output logic [3:0]        capw_ready,

  // Engine reports per pair
  input  logic [1:0]        report_valid,
  input  report_t [1:0]     report,
  output logic [1:0]        report_ready,

  // Fill channels
  input  logic [1:0]        fill_valid,
  input  logic [1:0][31:0]  fill_data,
  output logic [1:0]        fill_ready,
  output logic [1:0][15:0]  fill_credits,

  // Drain channels
  output logic [1:0]        drain_valid,
  output logic [1:0][31:0]  drain_data,
  output logic [1:0]        drain_last,
  input  logic [1:0]        drain_ready,

  // Register unit 0x01
  input  logic              reg_req_valid,
  output logic              reg_req_ready,
  input  logic              reg_req_write,
  input  logic [15:0]       reg_req_addr,
  input  logic [31:0]       reg_req_wdata,
  output logic              reg_rsp_valid,
  input  logic              reg_rsp_ready,
  output logic [31:0]       reg_rsp_rdata,
  output logic              reg_rsp_error,

  // SDRAM pins
  output logic              sdram_clk,
  output logic              sdram_cke,
  output logic              sdram_cs_n,
  output logic              sdram_ras_n,
  output logic              sdram_cas_n,
  output logic              sdram_we_n,
  output logic [1:0]        sdram_ba,
  output logic [12:0]       sdram_a,
  output logic [3:0]        sdram_dqm,
  output logic [31:0]       sdram_dq_o,
  output logic [31:0]       sdram_dq_oe,
  input  logic [31:0]       sdram_dq_i
);

  // Arbiter client ports
  logic [CLIENTS-1:0] client_req, client_ready, client_pull, client_read;
  logic [3:0]         replay_urgent;
  logic [18:0]        client_line [CLIENTS];
  logic [3:0]         client_mask [CLIENTS];
  logic [31:0]        client_data [CLIENTS];
  logic [5:0]         pull_word, read_word;
  logic [31:0]        read_data;
  logic               arbiter_idle;

  // Controller side
  logic        ctrl_valid, ctrl_ready, ctrl_write;
  logic [18:0] ctrl_line;
  logic [3:0]  ctrl_mask, ctrl_tag;
  logic        ctrl_pull, ctrl_wr_done, ctrl_rd_valid, ctrl_rd_done;
  logic [3:0]  ctrl_pull_tag, ctrl_rd_tag;
  logic [5:0]  ctrl_pull_word, ctrl_rd_word;
  logic [31:0] ctrl_wr_data, ctrl_rd_data;
  logic        sdram_ready, refresh_strobe;

  // Ring configuration and pointers
  logic [LINE_BITS-1:0] replay_base   [4];
  logic [RING_BITS-1:0] replay_mask   [4];
  logic [LINE_BITS-1:0] capture_base  [4];
  logic [RING_BITS-1:0] capture_mask  [4];
  logic [RING_BITS-1:0] replay_write  [4];
  logic [RING_BITS-1:0] replay_read   [4];
  logic [RING_BITS-1:0] capture_write [4];
  logic [RING_BITS-1:0] capture_read  [4];

  // Session control
  logic       armed, run, starting, clear, quiescent, capture_run;
  logic [3:0] capture_busy, reader_busy;
  logic [1:0] fill_busy, drain_busy;

  tgen_sync #(.WIDTH(1), .STAGES(2)) arm_sync (.clk(clk), .d(arm), .q(armed));

  assign quiescent = arbiter_idle && client_req == 0
                     && capture_busy == 0 && reader_busy == 0 && fill_busy == 0 && drain_busy == 0;

  always_ff @(posedge clk) begin
    if (rst) capture_run <= 1'b0;
    else if (run) capture_run <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      run      <= 1'b0;
      starting <= 1'b0;
      clear    <= 1'b0;
    end else begin
      clear <= 1'b0;
      if (!armed) begin
        run      <= 1'b0;
        starting <= 1'b0;
      end else if (!run && !starting) begin
        starting <= 1'b1;
      end else if (starting && quiescent && sdram_ready && !clear) begin
        clear    <= 1'b1;
        run      <= 1'b1;
        starting <= 1'b0;
      end
    end
  end

  // Controller
  tgen_sdram_ctrl #(
    .INIT_CYCLES    (SDRAM_INIT_CYCLES),
    .REFRESH_CYCLES (REFRESH_CYCLES),
    .READ_LATENCY   (READ_LATENCY)
  ) ctrl (
    .clk            (clk),
    .clk_out        (clk_out),
    .rst            (rst),
    .req_valid      (ctrl_valid),
    .req_ready      (ctrl_ready),
    .req_write      (ctrl_write),
    .req_line       (ctrl_line),
    .req_mask       (ctrl_mask),
    .req_tag        (ctrl_tag),
    .wr_pull        (ctrl_pull),
    .wr_tag         (ctrl_pull_tag),
    .wr_word        (ctrl_pull_word),
    .wr_done        (ctrl_wr_done),
    .wr_data        (ctrl_wr_data),
    .rd_valid       (ctrl_rd_valid),
    .rd_tag         (ctrl_rd_tag),
    .rd_word        (ctrl_rd_word),
    .rd_done        (ctrl_rd_done),
    .rd_data        (ctrl_rd_data),
    .init_done      (sdram_ready),
    .refresh_strobe (refresh_strobe),
    .sdram_clk      (sdram_clk),
    .sdram_cke      (sdram_cke),
    .sdram_cs_n     (sdram_cs_n),
    .sdram_ras_n    (sdram_ras_n),
    .sdram_cas_n    (sdram_cas_n),
    .sdram_we_n     (sdram_we_n),
    .sdram_ba       (sdram_ba),
    .sdram_a        (sdram_a),
    .sdram_dqm      (sdram_dqm),
    .sdram_dq_o     (sdram_dq_o),
    .sdram_dq_oe    (sdram_dq_oe),
    .sdram_dq_i     (sdram_dq_i)
  );

  tgen_mem_arbiter arbiter (
    .clk            (clk),
    .rst            (rst),
    .req_valid      (client_req),
    .replay_urgent  (replay_urgent),
    .req_line       (client_line),
    .req_mask       (client_mask),
    .req_ready      (client_ready),
    .pull           (client_pull),
    .pull_word      (pull_word),
    .pull_data      (client_data),
    .read_valid     (client_read),
    .read_word      (read_word),
    .read_data      (read_data),
    .ctrl_valid     (ctrl_valid),
    .ctrl_ready     (ctrl_ready),
    .ctrl_write     (ctrl_write),
    .ctrl_line      (ctrl_line),
    .ctrl_mask      (ctrl_mask),
    .ctrl_tag       (ctrl_tag),
    .ctrl_pull      (ctrl_pull),
    .ctrl_pull_tag  (ctrl_pull_tag),
    .ctrl_pull_word (ctrl_pull_word),
    .ctrl_wr_done   (ctrl_wr_done),
    .ctrl_wr_data   (ctrl_wr_data),
    .ctrl_rd_valid  (ctrl_rd_valid),
    .ctrl_rd_tag    (ctrl_rd_tag),
    .ctrl_rd_word   (ctrl_rd_word),
    .ctrl_rd_done   (ctrl_rd_done),
    .ctrl_rd_data   (ctrl_rd_data),
    .idle           (arbiter_idle)
  );

  // Readers supply no write data
  always_comb begin
    for (int c = CLIENT_REPLAY; c < CLIENT_REPLAY + 4; c++) client_data[c] = '0;
    for (int c = CLIENT_DRAIN; c < CLIENT_DRAIN + 2; c++) client_data[c] = '0;
  end

  // Capture ring writers and reports of the pair
  logic [3:0] capture_dropped;
  logic [3:0] port_report_valid, port_report_ready;

  always_comb begin
    for (int p = 0; p < 4; p++) port_report_valid[p] = report_valid[p / 2] && report[p / 2].port[0] == p[0];
    for (int k = 0; k < 2; k++) report_ready[k] = port_report_ready[report[k].port[0] ? 2 * k + 1 : 2 * k];
  end

  for (genvar p = 0; p < 4; p++) begin : g_capture
    tgen_capture_ring_writer #(
      .FLUSH_CYCLES (CAPTURE_FLUSH_CYCLES)
    ) writer (
      .clk            (clk),
      .rst            (rst),
      .run            (capture_run),
      .clear          (1'b0),
      .ts             (ts),
      .capw_valid     (capw_valid[p]),
      .capw_data      (capw_data[p]),
      .capw_last      (capw_last[p]),
      .capw_ready     (capw_ready[p]),
      .report_valid   (port_report_valid[p]),
      .report         (report[p / 2]),
      .report_ready   (port_report_ready[p]),
      .base_line      (capture_base[p]),
      .mask           (capture_mask[p]),
      .ring_read      (capture_read[p]),
      .written        (capture_write[p]),
      .record_dropped (capture_dropped[p]),
      .busy           (capture_busy[p]),
      .req_valid      (client_req[CLIENT_CAPTURE + p]),
      .req_line       (client_line[CLIENT_CAPTURE + p]),
      .req_mask       (client_mask[CLIENT_CAPTURE + p]),
      .req_ready      (client_ready[CLIENT_CAPTURE + p]),
      .pull           (client_pull[CLIENT_CAPTURE + p]),
      .pull_word      (pull_word),
      .pull_data      (client_data[CLIENT_CAPTURE + p])
    );
  end

  // Replay readers
  logic [3:0] record_sent;

  for (genvar p = 0; p < 4; p++) begin : g_reader
    tgen_replay_reader reader (
      .clk           (clk),
      .rst           (rst),
      .run           (run),
      .clear         (clear),
      .base_line     (replay_base[p]),
      .mask          (replay_mask[p]),
      .committed     (replay_write[p]),
      .read_position (replay_read[p]),
      .req_valid     (client_req[CLIENT_REPLAY + p]),
      .req_urgent    (replay_urgent[p]),
      .req_line      (client_line[CLIENT_REPLAY + p]),
      .req_mask      (client_mask[CLIENT_REPLAY + p]),
      .req_ready     (client_ready[CLIENT_REPLAY + p]),
      .read_valid    (client_read[CLIENT_REPLAY + p]),
      .read_word     (read_word),
      .read_data     (read_data),
      .slot_valid    (slot_valid[p]),
      .slot          (slot[p]),
      .slot_ready    (slot_ready[p]),
      .store_we      (store_we[p]),
      .store_slot    (store_slot[p]),
      .store_word    (store_word[p]),
      .store_data    (store_data[p]),
      .msg_valid     (rec_valid[p]),
      .msg           (rec_msg[p]),
      .msg_ready     (rec_ready[p]),
      .record_sent   (record_sent[p]),
      .busy          (reader_busy[p])
    );
  end

  // Block CRCs on the shared streams. A fill word counts when the write stream
  // carries it to SDRAM, three cycles after its pull, and a drain word when the
  // read stream returns it. Words outside the line's record mask are skipped.
  logic [1:0]  fill_crc_restart, drain_crc_restart;
  logic [31:0] fill_crc [2];
  logic [31:0] drain_crc [2];
  logic [2:0]  fill_word_used;
  logic [2:0]  fill_word_client;
  logic        drain_word_used;

  always_ff @(posedge clk) begin
    fill_word_used[0]   <= ctrl_pull && ctrl_pull_tag[3:1] == 3'(CLIENT_FILL / 2)
                           && client_mask[CLIENT_FILL + int'(ctrl_pull_tag[0])][ctrl_pull_word[5:4]];
    fill_word_client[0] <= ctrl_pull_tag[0];
    fill_word_used[2:1]   <= fill_word_used[1:0];
    fill_word_client[2:1] <= fill_word_client[1:0];
  end

  assign drain_word_used = ctrl_rd_valid && ctrl_rd_tag[3:1] == 3'(CLIENT_DRAIN / 2)
                           && client_mask[CLIENT_DRAIN + int'(ctrl_rd_tag[0])][ctrl_rd_word[5:4]];

  tgen_stream_crc #(.ENGINES(2)) fill_stream_crc (
    .clk       (clk),
    .restart   (fill_crc_restart),
    .in_valid  (fill_word_used[2]),
    .in_engine (fill_word_client[2]),
    .in_data   (ctrl_wr_data),
    .crc       (fill_crc)
  );

  tgen_stream_crc #(.ENGINES(2)) drain_stream_crc (
    .clk       (clk),
    .restart   (drain_crc_restart),
    .in_valid  (drain_word_used),
    .in_engine (ctrl_rd_tag[0]),
    .in_data   (ctrl_rd_data),
    .crc       (drain_crc)
  );

  // Fill and drain engines per pair
  logic [1:0]  fill_done, fill_error;
  logic [1:0]  drain_sent [2];
  logic [15:0] credits [2];

  for (genvar k = 0; k < 2; k++) begin : g_pair
    logic [LINE_BITS-1:0] pair_replay_base   [2];
    logic [RING_BITS-1:0] pair_replay_mask   [2];
    logic [RING_BITS-1:0] pair_replay_read   [2];
    logic [RING_BITS-1:0] pair_replay_write  [2];
    logic [LINE_BITS-1:0] pair_capture_base  [2];
    logic [RING_BITS-1:0] pair_capture_mask  [2];
    logic [RING_BITS-1:0] pair_capture_write [2];
    logic [RING_BITS-1:0] pair_capture_read  [2];

    always_comb begin
      for (int b = 0; b < 2; b++) begin
        pair_replay_base[b]   = replay_base[2 * k + b];
        pair_replay_mask[b]   = replay_mask[2 * k + b];
        pair_replay_read[b]   = replay_read[2 * k + b];
        pair_capture_base[b]  = capture_base[2 * k + b];
        pair_capture_mask[b]  = capture_mask[2 * k + b];
        pair_capture_write[b] = capture_write[2 * k + b];
      end
    end

    assign replay_write[2 * k]     = pair_replay_write[0];
    assign replay_write[2 * k + 1] = pair_replay_write[1];
    assign capture_read[2 * k]     = pair_capture_read[0];
    assign capture_read[2 * k + 1] = pair_capture_read[1];

    tgen_fill_engine #(.CHANNEL(k[0])) fill (
      .clk         (clk),
      .rst         (rst),
      .run         (run),
      .clear       (clear),
      .fill_valid  (fill_valid[k]),
      .fill_data   (fill_data[k]),
      .fill_ready  (fill_ready[k]),
      .base_line   (pair_replay_base),
      .mask        (pair_replay_mask),
      .ring_read   (pair_replay_read),
      .committed   (pair_replay_write),
      .crc_restart (fill_crc_restart[k]),
      .crc         (fill_crc[k]),
      .credits     (credits[k]),
      .block_done  (fill_done[k]),
      .block_error (fill_error[k]),
      .busy        (fill_busy[k]),
      .req_valid   (client_req[CLIENT_FILL + k]),
      .req_line    (client_line[CLIENT_FILL + k]),
      .req_mask    (client_mask[CLIENT_FILL + k]),
      .req_ready   (client_ready[CLIENT_FILL + k]),
      .pull        (client_pull[CLIENT_FILL + k]),
      .pull_word   (pull_word),
      .pull_data   (client_data[CLIENT_FILL + k])
    );

    assign fill_credits[k] = credits[k];

    tgen_drain_engine #(
      .CHANNEL      (k[0]),
      .FLUSH_CYCLES (DRAIN_FLUSH_CYCLES)
    ) drain (
      .clk           (clk),
      .rst           (rst),
      .run           (capture_run),
      .clear         (1'b0),
      .base_line     (pair_capture_base),
      .mask          (pair_capture_mask),
      .written       (pair_capture_write),
      .read_position (pair_capture_read),
      .req_valid     (client_req[CLIENT_DRAIN + k]),
      .req_line      (client_line[CLIENT_DRAIN + k]),
      .req_mask      (client_mask[CLIENT_DRAIN + k]),
      .req_ready     (client_ready[CLIENT_DRAIN + k]),
      .read_in_valid (client_read[CLIENT_DRAIN + k]),
      .read_in_word  (read_word),
      .read_in_data  (read_data),
      .crc_restart   (drain_crc_restart[k]),
      .crc           (drain_crc[k]),
      .drain_valid   (drain_valid[k]),
      .drain_data    (drain_data[k]),
      .drain_last    (drain_last[k]),
      .drain_ready   (drain_ready[k]),
      .block_sent    (drain_sent[k]),
      .busy          (drain_busy[k])
    );
  end

  // Unused pulls and reads of the other client kinds
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CLIENTS-1:0] unused_strobes;
  assign unused_strobes = client_pull & 12'b1100_1111_0000 | client_read & 12'b0011_0000_1111;
  /* verilator lint_on UNUSEDSIGNAL */

  tgen_mem_regs regs (
    .clk              (clk),
    .rst              (rst),
    .reg_req_valid    (reg_req_valid),
    .reg_req_ready    (reg_req_ready),
    .reg_req_write    (reg_req_write),
    .reg_req_addr     (reg_req_addr),
    .reg_req_wdata    (reg_req_wdata),
    .reg_rsp_valid    (reg_rsp_valid),
    .reg_rsp_ready    (reg_rsp_ready),
    .reg_rsp_rdata    (reg_rsp_rdata),
    .reg_rsp_error    (reg_rsp_error),
    .replay_base      (replay_base),
    .replay_mask      (replay_mask),
    .capture_base     (capture_base),
    .capture_mask     (capture_mask),
    .replay_write     (replay_write),
    .replay_read      (replay_read),
    .capture_write    (capture_write),
    .capture_read     (capture_read),
    .fill_block_done  (fill_done),
    .fill_block_error (fill_error),
    .capture_dropped  (capture_dropped),
    .replay_record    (record_sent),
    .drain_block      ({drain_sent[1], drain_sent[0]}),
    .refresh_strobe   (refresh_strobe),
    .credits          (credits),
    .sdram_ready      (sdram_ready),
    .running          (run)
  );

endmodule
