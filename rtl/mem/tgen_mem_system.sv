// Memory system in clk_mem
//
// The SDRAM controller serves twelve clients through the arbiter: four capture
// ring writers, four replay readers, two fill engines and two drain engines.
// A rising arm waits until no transfer is in flight, clears every replay ring
// pointer and credit count, and then lets the clients run. The capture rings
// and drain engines start with the first session after a reset that the host
// arms from a stopped replay, and then keep running through later sessions,
// so records and abort reports not yet drained when the host re-arms are kept.
module tgen_mem_system
  import tgen_pkg::*;
  import tgen_mem_pkg::*;
#(
  parameter int SDRAM_INIT_CYCLES    = 13334,
  parameter int REFRESH_CYCLES       = 1000,
  parameter int READ_LATENCY         = 13,
  parameter int CAPTURE_FLUSH_CYCLES = 13333,
  parameter int DRAIN_FLUSH_CYCLES   = 133333
) (
  input  logic              clk,
  input  logic              clk_out,
  input  logic              rst,
  input  logic [47:0]       ts,
  input  logic              arm,
  input  logic              session_abort,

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
  output logic [1:0]        fill_error,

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
  logic [RING_BITS-3:0] client_offset [CLIENTS];
  logic [CLIENTS-1:0] client_port;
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
  logic [2:0]           base_ring;
  logic [LINE_BITS-1:0] ring_base;
  logic [RING_BITS-1:0] replay_mask   [4];
  logic [RING_BITS-1:0] capture_mask  [4];
  logic [RING_BITS-1:0] replay_write  [4];
  logic [RING_BITS-1:0] replay_read   [4];
  logic [RING_BITS-1:0] capture_write [4];
  logic [RING_BITS-1:0] capture_read  [4];
  logic [RING_BITS-1:0] capture_difference [4];

  // Session control
  logic       armed, run, starting, clear, quiescent, capture_run;
  logic [3:0] capture_busy, reader_busy;
  logic [1:0] fill_busy, drain_busy;

  tgen_sync #(.WIDTH(1), .STAGES(2)) arm_sync (.clk(clk), .d(arm && !session_abort), .q(armed));

  // Registered, because a session starts only from a stopped replay side and a
  // cycle later does no harm
  always_ff @(posedge clk) begin
    quiescent <= arbiter_idle && client_req == 0
                 && capture_busy == 0 && reader_busy == 0 && fill_busy == 0 && drain_busy == 0;
  end

  // The capture rings start with the first session that begins after the
  // session level has been seen low, taken before the abort gate, because the
  // abort lowers the gated level after every reset. The transmit side keeps
  // its arm through a clk_mem reset, so a session can resume at once with the
  // ring registers at their reset values, and records written then would land
  // outside the rings that the host programs before it arms again.
  logic capture_allowed;

  logic run_next, starting_next, clear_next, capture_run_next;

  always_comb begin
    run_next         = run;
    starting_next    = starting;
    clear_next       = 1'b0;
    capture_run_next = capture_run || (clear && capture_allowed);
    if (!armed) begin
      run_next      = 1'b0;
      starting_next = 1'b0;
    end else if (!run && !starting) begin
      starting_next = 1'b1;
    end else if (starting && quiescent && sdram_ready && !clear) begin
      clear_next    = 1'b1;
      run_next      = 1'b1;
      starting_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_allowed    <= 1'b0;
      capture_run        <= 1'b0;
      run                <= 1'b0;
      starting           <= 1'b0;
      clear              <= 1'b0;
    end else begin
      if (!arm) capture_allowed <= 1'b1;
      capture_run <= capture_run_next;
      run         <= run_next;
      starting    <= starting_next;
      clear       <= clear_next;
    end
  end

  // Copies of run and clear for the readers (0 to 3) and the fill engines (4,
  // 5), and of the capture run for the capture writers (0 to 3) and the drain
  // engines (4, 5). Each unit gets registers of its own placed beside it.
  // They are kept, because synthesis would merge equal registers again. The
  // restart copy is the clear with the domain reset in it, which a reader
  // takes as its reset and a fill engine for everything but its credits.
  logic [5:0] unit_run, unit_restart, capture_unit_run;
  logic [1:0] fill_clear;

  for (genvar u = 0; u < 6; u++) begin : g_session_copy
    logic run_copy, restart_copy, capture_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        run_copy     <= 1'b0;
        capture_copy <= 1'b0;
      end else begin
        run_copy     <= run_next;
        capture_copy <= capture_run_next;
      end
    end

    (* keep *)
    always_ff @(posedge clk or posedge rst) begin
      if (rst) restart_copy <= 1'b1;
      else restart_copy <= clear_next;
    end

    if (u >= 4) begin : g_fill_clear
      logic clear_copy;

      (* keep *)
      always_ff @(posedge clk) begin
        if (rst) clear_copy <= 1'b0;
        else clear_copy <= clear_next;
      end

      assign fill_clear[u - 4] = clear_copy;
    end

    assign unit_run[u]         = run_copy;
    assign unit_restart[u]     = restart_copy;
    assign capture_unit_run[u] = capture_copy;
  end

  // Shared cycle counter for the flush timers
  logic [11:0] cycle_count;

  always_ff @(posedge clk) begin
    if (rst) cycle_count <= '0;
    else cycle_count <= cycle_count + 1'b1;
  end

  // Controller. Write data is pulled WRITE_LEAD cycles ahead of the output stage.
  localparam int WRITE_LEAD = 5;

  logic sdram_rst;
  tgen_reset_copy sdram_reset_copy (.clk(clk), .arst(rst), .rst(sdram_rst));

  tgen_sdram_ctrl #(
    .INIT_CYCLES    (SDRAM_INIT_CYCLES),
    .REFRESH_CYCLES (REFRESH_CYCLES),
    .WRITE_LEAD     (WRITE_LEAD),
    .READ_LATENCY   (READ_LATENCY)
  ) ctrl (
    .clk            (clk),
    .clk_out        (clk_out),
    .rst            (sdram_rst),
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

  logic arbiter_rst;
  tgen_reset_copy arbiter_reset_copy (.clk(clk), .arst(rst), .rst(arbiter_rst));

  tgen_mem_arbiter arbiter (
    .clk            (clk),
    .rst            (arbiter_rst),
    .req_valid      (client_req),
    .replay_urgent  (replay_urgent),
    .req_offset     (client_offset),
    .req_port       (client_port),
    .req_mask       (client_mask),
    .base_ring      (base_ring),
    .ring_base      (ring_base),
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

  // Only the fill and drain engines choose between two rings
  assign client_port[CLIENT_FILL-1:0] = '0;

  // Write data of the writers, none from the readers
  logic [31:0] capture_pull_data [4];
  logic [31:0] fill_pull_data    [2];

  always_comb begin
    for (int c = 0; c < CLIENTS; c++) client_data[c] = '0;
    for (int p = 0; p < 4; p++) client_data[CLIENT_CAPTURE + p] = capture_pull_data[p];
    for (int k = 0; k < 2; k++) client_data[CLIENT_FILL + k] = fill_pull_data[k];
  end

  // Capture ring writers and reports of the pair
  logic [3:0] capture_dropped;
  logic [3:0] port_report_valid, port_report_ready;

  always_comb begin
    for (int p = 0; p < 4; p++) port_report_valid[p] = report_valid[p / 2] && report[p / 2].port[0] == p[0];
    for (int k = 0; k < 2; k++) report_ready[k] = port_report_ready[report[k].port[0] ? 2 * k + 1 : 2 * k];
  end

  for (genvar p = 0; p < 4; p++) begin : g_capture
    logic writer_rst;
    tgen_reset_copy writer_reset_copy (.clk(clk), .arst(rst), .rst(writer_rst));

    tgen_capture_ring_writer #(
      .FLUSH_CYCLES (CAPTURE_FLUSH_CYCLES)
    ) writer (
      .clk            (clk),
      .rst            (writer_rst),
      .run            (capture_unit_run[p]),
      .clear          (1'b0),
      .cycle_count    (cycle_count),
      .ts             (ts),
      .capw_valid     (capw_valid[p]),
      .capw_data      (capw_data[p]),
      .capw_last      (capw_last[p]),
      .capw_ready     (capw_ready[p]),
      .report_valid   (port_report_valid[p]),
      .report         (report[p / 2]),
      .report_ready   (port_report_ready[p]),
      .mask           (capture_mask[p]),
      .ring_read      (capture_read[p]),
      .written        (capture_write[p]),
      .difference     (capture_difference[p]),
      .record_dropped (capture_dropped[p]),
      .busy           (capture_busy[p]),
      .req_valid      (client_req[CLIENT_CAPTURE + p]),
      .req_offset     (client_offset[CLIENT_CAPTURE + p]),
      .req_mask       (client_mask[CLIENT_CAPTURE + p]),
      .req_ready      (client_ready[CLIENT_CAPTURE + p]),
      .pull           (client_pull[CLIENT_CAPTURE + p]),
      .pull_word      (pull_word),
      .pull_data      (capture_pull_data[p])
    );
  end

  // Replay readers
  logic [3:0] record_sent;

  for (genvar p = 0; p < 4; p++) begin : g_reader
    logic reader_abort;

    tgen_reset_copy abort_copy (.clk(clk), .arst(session_abort), .rst(reader_abort));

    tgen_replay_reader reader (
      .clk           (clk),
      .rst           (unit_restart[p]),
      .run           (unit_run[p]),
      .clear         (1'b0),
      .abort         (reader_abort),
      .mask          (replay_mask[p]),
      .committed     (replay_write[p]),
      .read_position (replay_read[p]),
      .req_valid     (client_req[CLIENT_REPLAY + p]),
      .req_urgent    (replay_urgent[p]),
      .req_offset    (client_offset[CLIENT_REPLAY + p]),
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

  // Block CRCs of the fill and drain engines on one merged stream. A read word
  // is registered once, and a fill word is held back until it lies the same
  // READ_LATENCY + 1 cycles behind its burst slot, so the two never arrive in
  // the same cycle. Words outside the line's record mask are skipped.
  localparam int FILL_DELAY = READ_LATENCY + 1 - WRITE_LEAD;

  logic [1:0]  fill_crc_restart, drain_crc_restart;
  logic [31:0] block_crc [4];
  logic [31:0] fill_crc [2];
  logic [31:0] drain_crc [2];
  logic [WRITE_LEAD-1:0] fill_word_used;
  logic [WRITE_LEAD-1:0] fill_word_client;
  logic        drain_word_used, drain_word_engine;
  logic [31:0] drain_word_data;

  logic        fill_late_valid  [FILL_DELAY];
  logic        fill_late_client [FILL_DELAY];
  logic [31:0] fill_late_data   [FILL_DELAY];

  always_ff @(posedge clk) begin
    fill_word_used[0]   <= ctrl_pull && ctrl_pull_tag[3:1] == 3'(CLIENT_FILL / 2)
                           && client_mask[CLIENT_FILL + int'(ctrl_pull_tag[0])][ctrl_pull_word[5:4]];
    fill_word_client[0] <= ctrl_pull_tag[0];
    fill_word_used[WRITE_LEAD-1:1]   <= fill_word_used[WRITE_LEAD-2:0];
    fill_word_client[WRITE_LEAD-1:1] <= fill_word_client[WRITE_LEAD-2:0];

    fill_late_valid[0]  <= fill_word_used[WRITE_LEAD-1] && !rst;
    fill_late_client[0] <= fill_word_client[WRITE_LEAD-1];
    fill_late_data[0]   <= fill_word_used[WRITE_LEAD-1] ? ctrl_wr_data : 32'd0;
    for (int s = 1; s < FILL_DELAY; s++) begin
      fill_late_valid[s]  <= fill_late_valid[s-1] && !rst;
      fill_late_client[s] <= fill_late_client[s-1];
      fill_late_data[s]   <= fill_late_data[s-1];
    end
  end

  always_ff @(posedge clk) begin
    drain_word_used   <= ctrl_rd_valid && ctrl_rd_tag[3:1] == 3'(CLIENT_DRAIN / 2)
                         && client_mask[CLIENT_DRAIN + int'(ctrl_rd_tag[0])][ctrl_rd_word[5:4]] && !rst;
    drain_word_engine <= ctrl_rd_tag[0];
    drain_word_data   <= ctrl_rd_data;
  end

  logic        crc_valid;
  logic [1:0]  crc_engine;
  logic [31:0] crc_data;

  assign crc_valid  = fill_late_valid[FILL_DELAY-1] || drain_word_used;
  assign crc_engine = drain_word_used ? {1'b1, drain_word_engine} : {1'b0, fill_late_client[FILL_DELAY-1]};
  assign crc_data   = fill_late_data[FILL_DELAY-1] | (drain_word_used ? drain_word_data : 32'd0);

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!rst && fill_late_valid[FILL_DELAY-1] && drain_word_used) $error("fill and drain words meet at the CRC");
  end
`endif

  logic crc_rst;
  tgen_reset_copy crc_reset_copy (.clk(clk), .arst(rst), .rst(crc_rst));

  tgen_stream_crc #(.ENGINES(4)) block_stream_crc (
    .clk       (clk),
    .rst       (crc_rst),
    .restart   ({drain_crc_restart, fill_crc_restart}),
    .in_valid  (crc_valid),
    .in_engine (crc_engine),
    .in_data   (crc_data),
    .crc       (block_crc)
  );

  assign fill_crc[0]  = block_crc[0];
  assign fill_crc[1]  = block_crc[1];
  assign drain_crc[0] = block_crc[2];
  assign drain_crc[1] = block_crc[3];

  // Fill and drain engines per pair
  logic [1:0]  fill_done, block_error;
  logic [1:0]  drain_sent [2];
  logic [15:0] credits [2];

  for (genvar k = 0; k < 2; k++) begin : g_pair
    logic [RING_BITS-1:0] pair_replay_mask   [2];
    logic [RING_BITS-1:0] pair_replay_read   [2];
    logic [RING_BITS-1:0] pair_replay_write  [2];
    logic [RING_BITS-1:0] pair_capture_mask  [2];
    logic [RING_BITS-1:0] pair_capture_difference [2];
    logic [RING_BITS-1:0] pair_capture_read  [2];

    always_comb begin
      for (int b = 0; b < 2; b++) begin
        pair_replay_mask[b]   = replay_mask[2 * k + b];
        pair_replay_read[b]   = replay_read[2 * k + b];
        pair_capture_mask[b]  = capture_mask[2 * k + b];
        pair_capture_difference[b] = capture_difference[2 * k + b];
      end
    end

    assign replay_write[2 * k]     = pair_replay_write[0];
    assign replay_write[2 * k + 1] = pair_replay_write[1];
    assign capture_read[2 * k]     = pair_capture_read[0];
    assign capture_read[2 * k + 1] = pair_capture_read[1];

    logic fill_rst;
    tgen_reset_copy fill_reset_copy (.clk(clk), .arst(rst), .rst(fill_rst));

    // The CRC of a block's last word is final READ_LATENCY + 4 cycles after its
    // pull and the stager is idle four cycles after it, so the fill engine
    // waits READ_LATENCY + 2 cycles more, with two to spare
    tgen_fill_engine #(.CHANNEL(k[0]), .CRC_WAIT(READ_LATENCY + 2)) fill (
      .clk         (clk),
      .rst         (fill_rst),
      .run         (unit_run[4 + k]),
      .clear       (fill_clear[k]),
      .restart     (unit_restart[4 + k]),
      .fill_valid  (fill_valid[k]),
      .fill_data   (fill_data[k]),
      .fill_ready  (fill_ready[k]),
      .mask        (pair_replay_mask),
      .ring_read   (pair_replay_read),
      .committed   (pair_replay_write),
      .crc_restart (fill_crc_restart[k]),
      .crc         (fill_crc[k]),
      .credits     (credits[k]),
      .block_done  (fill_done[k]),
      .block_error (block_error[k]),
      .busy        (fill_busy[k]),
      .req_valid   (client_req[CLIENT_FILL + k]),
      .req_offset  (client_offset[CLIENT_FILL + k]),
      .req_port    (client_port[CLIENT_FILL + k]),
      .req_mask    (client_mask[CLIENT_FILL + k]),
      .req_ready   (client_ready[CLIENT_FILL + k]),
      .pull        (client_pull[CLIENT_FILL + k]),
      .pull_word   (pull_word),
      .pull_data   (fill_pull_data[k])
    );

    assign fill_credits[k] = credits[k];

    logic drain_rst;
    tgen_reset_copy drain_reset_copy (.clk(clk), .arst(rst), .rst(drain_rst));

    tgen_drain_engine #(
      .CHANNEL      (k[0]),
      .FLUSH_CYCLES (DRAIN_FLUSH_CYCLES)
    ) drain (
      .clk           (clk),
      .rst           (drain_rst),
      .run           (capture_unit_run[4 + k]),
      .clear         (1'b0),
      .cycle_count   (cycle_count),
      .mask          (pair_capture_mask),
      .difference    (pair_capture_difference),
      .read_position (pair_capture_read),
      .req_valid     (client_req[CLIENT_DRAIN + k]),
      .req_offset    (client_offset[CLIENT_DRAIN + k]),
      .req_port      (client_port[CLIENT_DRAIN + k]),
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

  logic regs_rst;
  tgen_reset_copy regs_reset_copy (.clk(clk), .arst(rst), .rst(regs_rst));

  tgen_mem_regs regs (
    .clk              (clk),
    .rst              (regs_rst),
    .reg_req_valid    (reg_req_valid),
    .reg_req_ready    (reg_req_ready),
    .reg_req_write    (reg_req_write),
    .reg_req_addr     (reg_req_addr),
    .reg_req_wdata    (reg_req_wdata),
    .reg_rsp_valid    (reg_rsp_valid),
    .reg_rsp_ready    (reg_rsp_ready),
    .reg_rsp_rdata    (reg_rsp_rdata),
    .reg_rsp_error    (reg_rsp_error),
    .base_ring        (base_ring),
    .ring_base        (ring_base),
    .replay_mask      (replay_mask),
    .capture_mask     (capture_mask),
    .replay_write     (replay_write),
    .replay_read      (replay_read),
    .capture_write    (capture_write),
    .capture_read     (capture_read),
    .fill_block_done  (fill_done),
    .fill_block_error (block_error),
    .capture_dropped  (capture_dropped),
    .replay_record    (record_sent),
    .drain_block      ({drain_sent[1], drain_sent[0]}),
    .refresh_strobe   (refresh_strobe),
    .credits          (credits),
    .sdram_ready      (sdram_ready),
    .running          (run),
    .fill_error       (fill_error)
  );

endmodule
