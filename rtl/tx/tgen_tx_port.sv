// Transmit port: scheduler, frame builder, transmit reports and registers
//
// The scheduler picks the next record and commits it eleven cycles before its
// MAC start, the builder reads it from the pending store while the preamble
// leaves, and the report goes back to the engine once the start time is known
// and the slot has been read. Frames are discarded at their send times while
// the link is down, the port is disabled or the replay is stopped.
//
// Register map (unit 0x04 + port), byte offsets:
//   0x00 control: [0] enable, [1] VLAN insert
//   0x04 VLAN TCI [15:0]
//   0x08 destination MAC [31:0], 0x0C destination MAC [47:32]
//   0x10 source MAC [31:0], 0x14 source MAC [47:32]
//   0x18 status: [8:0] stream queue, [20:16] release set, [24] link up,
//        [25] run, [26] armed (read only)
//   0x1C wheel entries [8:0] (read only)
//   0x20 frames sent, 0x24 frames discarded, 0x28 release-set high-water,
//   0x2C wheel overflow (read only, a write clears)
module tgen_tx_port
  import tgen_pkg::handover_t, tgen_pkg::tx_report_t;
(
  input  logic        clk,
  input  logic        rst,
  // The port works on the low 33 bits, the rest is kept for a uniform bus
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0] ts,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        run,
  input  logic        armed,
  input  logic        session_abort,
  input  logic        link_up,

  input  logic        handover_valid,
  output logic        handover_ready,
  input  handover_t   handover,

  output logic        report_valid,
  input  logic        report_ready,
  output tx_report_t  report,
  output logic        stream_full,

  output logic        store_re,
  output logic [7:0]  store_rslot,
  output logic [3:0]  store_rword,
  input  logic [31:0] store_rdata,

  output logic        mac_tx_valid,
  output logic [7:0]  mac_tx_data,
  output logic        mac_tx_first,
  output logic        mac_tx_last,
  input  logic        mac_tx_ready,
  input  logic        mac_tx_start,
  input  logic        mac_tx_busy,

  input  logic        reg_req_valid,
  output logic        reg_req_ready,
  input  logic        reg_req_write,
  input  logic [15:0] reg_req_addr,
  input  logic [31:0] reg_req_wdata,
  output logic        reg_rsp_valid,
  input  logic        reg_rsp_ready,
  output logic [31:0] reg_rsp_rdata,
  output logic        reg_rsp_error
);

  logic [32:0] now;
  assign now = ts[32:0];

  // Port registers
  logic        enable, vlan_enable;
  logic [15:0] vlan_tci;
  logic [47:0] dst_mac, src_mac;
  logic [31:0] frames_sent, frames_discarded, wheel_overflow;
  logic [4:0]  release_high_water;

  // Run control
  logic run_q, restart, hold, transmit_ok;
  logic abort_seen, flush_due, flushing, builder_idle, commit;

  always_ff @(posedge clk) run_q <= rst ? 1'b0 : run;

  assign restart     = run && !run_q;
  assign hold        = (armed && !run) || flush_due;
  assign transmit_ok = run && link_up && enable;

  // Session abort. The scheduler stops committing, lets a frame already
  // committed leave whole, and is then held in reset until the abort ends,
  // which drops its lists and every hand-over that arrives meanwhile. The
  // three cycles cover a commit decided before the hold reached it.
  logic [1:0] flush_age;

  always_ff @(posedge clk) begin
    abort_seen <= !rst && session_abort;
    if (rst) begin
      flush_due <= 1'b0;
      flush_age <= '0;
      flushing  <= 1'b0;
    end else begin
      if (abort_seen) flush_due <= 1'b1;
      flush_age <= flush_due ? flush_age + 2'(flush_age != 2'd3) : 2'd0;
      if (flush_due && flush_age == 2'd3 && builder_idle && !commit) flushing <= 1'b1;
      if (flushing && !abort_seen) begin
        flushing  <= 1'b0;
        flush_due <= 1'b0;
      end
    end
  end

  // The pending store's block RAM output is registered here and nowhere
  // else, since its clock-to-output alone takes about half the cycle.
  logic [31:0] store_q;

  always_ff @(posedge clk) store_q <= store_rdata;

  // Scheduler
  logic        drop_push, drop_room;
  logic [7:0]  drop_slot;
  logic        fetch_re, fetch_grant;
  logic [7:0]  fetch_slot;
  logic        builder_reading;
  logic        info_valid, info_ext, launched;
  logic [7:0]  commit_slot, info_ext_slot;
  logic [31:0] info_ack_add;
  logic [32:0] launch_end;
  logic [8:0]  stream_entries, wheel_entries;
  logic [4:0]  release_entries;
  logic        overflow_insert;

  // The scheduler's reset is registered, so that the flush adds no logic
  // ahead of its fan-out. The scheduler enters and leaves reset one cycle
  // after the rest of the port, still before the hand-over FIFO's hold ends.
  logic schedule_rst;

  always_ff @(posedge clk) schedule_rst <= rst || flushing;

  tgen_tx_schedule schedule (
    .clk             (clk),
    .rst             (schedule_rst),
    .now             (now),
    .hold            (hold),
    .restart         (restart),
    .handover_valid  (handover_valid),
    .handover_ready  (handover_ready),
    .handover        (handover),
    .drop_push       (drop_push),
    .drop_slot       (drop_slot),
    .drop_room       (drop_room),
    .fetch_re        (fetch_re),
    .fetch_slot      (fetch_slot),
    .fetch_grant     (fetch_grant),
    .store_rdata     (store_q),
    .builder_idle    (builder_idle),
    .commit          (commit),
    .commit_slot     (commit_slot),
    .info_valid      (info_valid),
    .info_ack_add    (info_ack_add),
    .info_ext        (info_ext),
    .info_ext_slot   (info_ext_slot),
    .launched        (launched),
    .launch_end      (launch_end),
    .stream_entries  (stream_entries),
    .release_entries (release_entries),
    .wheel_entries   (wheel_entries),
    .overflow_insert (overflow_insert)
  );

  // Stream queue depth seen by the engine, which takes no new slot for the
  // port while the queue holds STREAM_QUEUE_RECORDS
  always_ff @(posedge clk) begin
    stream_full <= !rst && stream_entries >= 9'(tgen_pkg::STREAM_QUEUE_RECORDS);
  end

  // Records granted before the engine saw the queue full still join it. The
  // bound of 32 of them is what the checker's stream order rule assumes.
`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!rst && stream_entries > 9'(tgen_pkg::STREAM_QUEUE_RECORDS + 32))
      $error("stream queue holds %0d records", stream_entries);
  end
`endif

  // Builder
  logic        builder_re;
  logic [7:0]  builder_rslot;
  logic [3:0]  builder_rword;
  logic        builder_push, builder_report_due, report_room;
  tx_report_t  builder_report;

  tgen_tx_builder builder (
    .clk           (clk),
    .rst           (rst),
    .now           (now),
    .dst_mac       (dst_mac),
    .src_mac       (src_mac),
    .vlan_enable   (vlan_enable),
    .vlan_tci      (vlan_tci),
    .start         (commit),
    .start_slot    (commit_slot),
    .start_discard (!transmit_ok),
    .info_valid    (info_valid),
    .info_ack_add  (info_ack_add),
    .info_ext      (info_ext),
    .info_ext_slot (info_ext_slot),
    .idle          (builder_idle),
    .reading       (builder_reading),
    .store_re      (builder_re),
    .store_rslot   (builder_rslot),
    .store_rword   (builder_rword),
    .store_rdata   (store_q),
    .mac_tx_valid  (mac_tx_valid),
    .mac_tx_data   (mac_tx_data),
    .mac_tx_first  (mac_tx_first),
    .mac_tx_last   (mac_tx_last),
    .mac_tx_ready  (mac_tx_ready),
    .mac_tx_start  (mac_tx_start),
    .mac_tx_busy   (mac_tx_busy),
    .launched      (launched),
    .launch_end    (launch_end),
    .report_push   (builder_push),
    .report        (builder_report),
    .report_room   (report_room),
    .report_due    (builder_report_due)
  );

  // Pending store port, the builder first
  assign fetch_grant = fetch_re && !builder_reading;
  assign store_re    = builder_re || fetch_grant;
  assign store_rslot = builder_reading ? builder_rslot : fetch_slot;
  assign store_rword = builder_reading ? builder_rword : 4'd1;

  // Report FIFO. A hand-over discard is reported the cycle after it is taken,
  // and the builder's push waits for it, so one entry is written per cycle.
  localparam int REPORT_DEPTH = 4;

  tx_report_t  report_fifo [REPORT_DEPTH];
  logic [1:0]  report_rd, report_wr;
  logic [2:0]  report_count;
  logic        report_push, report_pop, report_free;
  logic        drop_pending;
  logic [7:0]  drop_pending_slot;
  logic [31:0] drop_pending_ts;
  tx_report_t  report_in;

  // Discards are rare, so their room flag is registered and conservative: an
  // empty FIFO leaves space for this discard and one builder report.
  always_ff @(posedge clk) begin
    drop_pending      <= !rst && drop_push;
    drop_pending_slot <= drop_slot;
    drop_pending_ts   <= now[31:0];
    drop_room         <= !rst && report_count == 3'd0 && !builder_report_due
                         && !drop_push && !drop_pending;
  end

  assign report_free  = report_count != 3'(REPORT_DEPTH);
  assign report_room  = report_free && !drop_pending;
  assign report_push  = builder_push || drop_pending;
  assign report_pop   = report_valid && report_ready;
  assign report_valid = report_count != 3'd0;
  assign report       = report_fifo[report_rd];

  always_comb begin
    report_in = builder_report;
    if (drop_pending) begin
      report_in.slot      = drop_pending_slot;
      report_in.ts_end    = drop_pending_ts;
      report_in.discarded = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      report_rd    <= '0;
      report_wr    <= '0;
      report_count <= '0;
    end else begin
      if (report_push) report_wr <= report_wr + 2'd1;
      if (report_pop) report_rd <= report_rd + 2'd1;
      report_count <= report_count + 3'(report_push) - 3'(report_pop);
    end
    if (report_push) report_fifo[report_wr] <= report_in;
  end

  // Register access in two steps. The request is decoded and copied in the
  // cycle it is taken, and the write and the answer follow a cycle later from
  // the copy, which keeps the crossing's request register off the register
  // enables and the read multiplexer.
  localparam int REGISTERS = 12;

  logic        access, in_map;
  logic [3:0]  reg_index, answer_index;
  logic        answer_due, answer_zero, write_access;
  logic [31:0] read_data, write_data;

  assign reg_req_ready = !reg_rsp_valid && !answer_due;
  assign access        = reg_req_valid && reg_req_ready;
  assign reg_index     = reg_req_addr[5:2];
  assign in_map        = reg_req_addr[15:6] == '0 && reg_req_addr[1:0] == 2'd0
                         && reg_index < 4'(REGISTERS);

  always_comb begin
    read_data = '0;
    unique case (answer_index)
      4'd0:    read_data = {30'd0, vlan_enable, enable};
      4'd1:    read_data = {16'd0, vlan_tci};
      4'd2:    read_data = dst_mac[31:0];
      4'd3:    read_data = {16'd0, dst_mac[47:32]};
      4'd4:    read_data = src_mac[31:0];
      4'd5:    read_data = {16'd0, src_mac[47:32]};
      4'd6:    read_data = {5'd0, armed, run, link_up, 3'd0, release_entries,
                            7'd0, stream_entries};
      4'd7:    read_data = {23'd0, wheel_entries};
      4'd8:    read_data = frames_sent;
      4'd9:    read_data = frames_discarded;
      4'd10:   read_data = {27'd0, release_high_water};
      4'd11:   read_data = wheel_overflow;
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_rsp_valid <= 1'b0;
      answer_due    <= 1'b0;
      write_access  <= 1'b0;
      enable        <= 1'b0;
      vlan_enable   <= 1'b0;
      vlan_tci      <= '0;
      dst_mac       <= '0;
      src_mac       <= '0;
    end else begin
      answer_due   <= access;
      write_access <= access && reg_req_write && in_map;
      if (access) begin
        answer_index  <= reg_index;
        answer_zero   <= reg_req_write || !in_map;
        write_data    <= reg_req_wdata;
        reg_rsp_error <= !in_map;
      end

      if (answer_due) begin
        reg_rsp_valid <= 1'b1;
        reg_rsp_rdata <= answer_zero ? 32'd0 : read_data;
      end else if (reg_rsp_ready) begin
        reg_rsp_valid <= 1'b0;
      end

      if (write_access) begin
        unique case (answer_index)
          4'd0:    {vlan_enable, enable} <= write_data[1:0];
          4'd1:    vlan_tci <= write_data[15:0];
          4'd2:    dst_mac[31:0] <= write_data;
          4'd3:    dst_mac[47:32] <= write_data[15:0];
          4'd4:    src_mac[31:0] <= write_data;
          4'd5:    src_mac[47:32] <= write_data[15:0];
          default: ;
        endcase
      end
    end
  end

  // Counters
  logic clear_sent, clear_discarded, clear_high_water, clear_overflow;

  assign clear_sent       = write_access && answer_index == 4'd8;
  assign clear_discarded  = write_access && answer_index == 4'd9;
  assign clear_high_water = write_access && answer_index == 4'd10;
  assign clear_overflow   = write_access && answer_index == 4'd11;

  // The frame counters count a cycle after the report, because the report
  // push comes from the builder, which can be placed far from them
  logic count_sent, count_discarded;

  always_ff @(posedge clk) begin
    count_sent      <= report_push && !report_in.discarded;
    count_discarded <= report_push && report_in.discarded;

    if (rst || clear_sent) frames_sent <= '0;
    else if (count_sent) frames_sent <= frames_sent + 32'd1;

    if (rst || clear_discarded) frames_discarded <= '0;
    else if (count_discarded) frames_discarded <= frames_discarded + 32'd1;

    if (rst || clear_high_water) release_high_water <= '0;
    else if (release_entries > release_high_water) release_high_water <= release_entries;

    if (rst || clear_overflow) wheel_overflow <= '0;
    else if (overflow_insert) wheel_overflow <= wheel_overflow + 32'd1;
  end

endmodule
