// SDR SDRAM controller for two x16 parts on a 32-bit bus, CL3, burst length 8
//
// Every transfer moves one 256-byte line as eight bursts of eight words to one
// bank row, and the last burst carries auto precharge, so no row stays open.
// A line's bank is its low two address bits, so consecutive lines rotate over the
// banks and the next line's ACTIVE is issued during the current line's bursts.
// Write data is pulled from the client WRITE_LEAD cycles ahead of the output
// stage, and read data returns READ_LATENCY cycles after its READ leaves the
// command register.
module tgen_sdram_ctrl #(
  parameter int INIT_CYCLES    = 13334,
  parameter int REFRESH_CYCLES = 1000,
  parameter int T_RCD          = 2,
  parameter int T_RP           = 2,
  parameter int T_RRD          = 2,
  parameter int T_WR           = 2,
  parameter int T_RFC          = 10,
  parameter int T_MRD          = 2,
  parameter int READ_TO_WRITE  = 13,
  parameter int WRITE_LEAD     = 5,
  parameter int READ_LATENCY   = WRITE_LEAD + 8
) (
  input  logic        clk,
  input  logic        clk_out,
  input  logic        rst,

  // Transfer requests
  input  logic        req_valid,
  output logic        req_ready,
  input  logic        req_write,
  input  logic [18:0] req_line,
  input  logic [3:0]  req_mask,
  input  logic [3:0]  req_tag,

  // Write data, wr_data WRITE_LEAD cycles after wr_pull
  output logic        wr_pull,
  output logic [3:0]  wr_tag,
  output logic [5:0]  wr_word,
  output logic        wr_done,
  input  logic [31:0] wr_data,

  // Read data
  output logic        rd_valid,
  output logic [3:0]  rd_tag,
  output logic [5:0]  rd_word,
  output logic        rd_done,
  output logic [31:0] rd_data,

  output logic        init_done,
  output logic        refresh_strobe,

  // Pins
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  output logic [31:0] sdram_dq_o,
  output logic [31:0] sdram_dq_oe,
  input  logic [31:0] sdram_dq_i
);

  // Commands as {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] CMD_NOP       = 4'b0111;
  localparam logic [3:0] CMD_ACTIVE    = 4'b0011;
  localparam logic [3:0] CMD_READ      = 4'b0101;
  localparam logic [3:0] CMD_WRITE     = 4'b0100;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH   = 4'b0001;
  localparam logic [3:0] CMD_MODE      = 4'b0000;
  localparam logic [3:0] CMD_INHIBIT   = 4'b1111;

  // Burst length 8, sequential, CL3, burst writes
  localparam logic [12:0] MODE_WORD = 13'h0033;

  localparam int READ_RECOVERY  = 8 + T_RP;
  localparam int WRITE_RECOVERY = 7 + T_WR + T_RP;

  // Power-up sequence
  typedef enum logic [2:0] {
    INIT_WAIT, INIT_PRECHARGE, INIT_REFRESH_1, INIT_REFRESH_2, INIT_MODE, INIT_SETTLE, RUNNING
  } init_state_t;

  init_state_t init_state;
  logic [15:0] init_timer;
  logic        init_zero;

  // Bank and command timers
  logic [3:0] bank_open;
  logic [3:0] bank_timer [4];
  logic [1:0] rrd_timer;
  logic [3:0] rfc_timer;
  logic [2:0] column_gap;
  logic [3:0] read_gap;

  // Refresh request
  logic [10:0] refresh_timer;
  logic        refresh_pending;

  // Next transfer, accepted and waiting for or past its ACTIVE
  logic        next_valid, next_write, next_active;
  logic [1:0]  next_bank;
  logic [12:0] next_row;
  logic [3:0]  next_column;
  logic [3:0]  next_mask, next_tag;
  logic [1:0]  next_rcd;

  // Current transfer in its column phase
  logic        current_busy, current_write;
  logic [2:0]  current_beat;
  logic        current_last;
  logic [1:0]  current_bank;
  logic [3:0]  current_column;
  logic [3:0]  current_mask, current_tag;

  assign init_done = init_state == RUNNING;
  assign req_ready = init_done && !next_valid;

  // Command choice. The all-banks-idle flag is registered for the refresh,
  // which is late by a cycle at most. An ACTIVE in the cycle it is taken
  // clears it, and no other command opens a bank.
  logic banks_idle;
  logic issue_continue, issue_start, issue_column, issue_active, issue_refresh;

  always_ff @(posedge clk) begin
    banks_idle <= !issue_active;
    for (int b = 0; b < 4; b++) if (bank_open[b] || bank_timer[b] != 0) banks_idle <= 1'b0;
  end

  // Zero flags of the command timers, registered with them so that no compare
  // sits in the command choice
  logic column_gap_zero, read_gap_zero, next_rcd_zero, rfc_zero;

  // The ACTIVE is decided a cycle ahead from the timers as they will be, and
  // only a continuing line or a refresh that has fallen due holds it back.
  // Nothing but an ACTIVE can close the window in between.
  logic active_due;

  // A line is accepted only after the power-up sequence and a refresh falls
  // due only after it, so the column and refresh choices need no init flag
  assign issue_continue = current_busy && column_gap_zero;
  assign issue_start    = !current_busy && next_valid && next_active && next_rcd_zero
                          && column_gap_zero && (!next_write || read_gap_zero);
  assign issue_column   = issue_continue || issue_start;
  // An ACTIVE is for a next line that is not active yet and a start for one
  // that is, so an ACTIVE only gives way to a continuing line. A refresh waits
  // for an idle controller and cannot meet a column command.
  assign issue_active   = active_due && !issue_continue && !refresh_pending;
  assign issue_refresh  = refresh_pending && !current_busy
                          && !(next_valid && next_active) && banks_idle && rfc_zero;

  // Column command fields
  logic        column_write, column_last;
  logic [1:0]  column_bank;
  logic [3:0]  column_line, column_mask, column_tag;
  logic [2:0]  column_beat;

  always_comb begin
    if (issue_start) begin
      column_write = next_write;
      column_bank  = next_bank;
      column_line  = next_column;
      column_mask  = next_mask;
      column_tag   = next_tag;
      column_beat  = 3'd0;
    end else begin
      column_write = current_write;
      column_bank  = current_bank;
      column_line  = current_column;
      column_mask  = current_mask;
      column_tag   = current_tag;
      column_beat  = current_beat;
    end
    column_last = !issue_start && current_last;
  end

  // Timer zero flags
  always_ff @(posedge clk) begin
    if (rst) begin
      column_gap_zero <= 1'b1;
      read_gap_zero   <= 1'b1;
      next_rcd_zero   <= 1'b1;
      rfc_zero        <= 1'b1;
      active_due      <= 1'b0;
    end else begin
      column_gap_zero <= !issue_column && column_gap <= 3'd1;
      read_gap_zero   <= (issue_column && !column_write) ? READ_TO_WRITE == 1 : read_gap <= 4'd1;
      next_rcd_zero   <= issue_active ? T_RCD == 1 : next_rcd <= 2'd1;
      rfc_zero        <= issue_refresh ? T_RFC == 1 : rfc_timer <= 4'd1;
      active_due      <= init_done && next_valid && !next_active && !issue_active && !refresh_pending
                         && !bank_open[next_bank] && bank_timer[next_bank] <= 4'd1
                         && rrd_timer <= 2'd1 && rfc_timer <= 4'd1;
    end
  end

  // Command register
  logic [3:0]  command;
  logic [1:0]  command_ba;
  logic [12:0] command_a;
  logic        command_cke;
  logic [3:0]  command_dqm;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_state      <= INIT_WAIT;
      init_timer      <= 16'(INIT_CYCLES);
      init_zero       <= INIT_CYCLES == 0;
      command         <= CMD_INHIBIT;
      command_ba      <= '0;
      command_a       <= '0;
      command_cke     <= 1'b0;
      command_dqm     <= 4'hF;
      bank_open       <= '0;
      for (int b = 0; b < 4; b++) bank_timer[b] <= '0;
      rrd_timer       <= '0;
      rfc_timer       <= '0;
      column_gap      <= '0;
      read_gap        <= '0;
      refresh_timer   <= 11'(REFRESH_CYCLES - 1);
      refresh_pending <= 1'b0;
      refresh_strobe  <= 1'b0;
      next_valid      <= 1'b0;
      next_active     <= 1'b0;
      next_write      <= 1'b0;
      next_bank       <= '0;
      next_row        <= '0;
      next_column     <= '0;
      next_mask       <= '0;
      next_tag        <= '0;
      next_rcd        <= '0;
      current_busy    <= 1'b0;
      current_write   <= 1'b0;
      current_beat    <= '0;
      current_last    <= 1'b0;
      current_bank    <= '0;
      current_column  <= '0;
      current_mask    <= '0;
      current_tag     <= '0;
    end else begin
      command        <= CMD_NOP;
      command_cke    <= 1'b1;
      refresh_strobe <= 1'b0;

      // Timers
      for (int b = 0; b < 4; b++) if (bank_timer[b] != 0) bank_timer[b] <= bank_timer[b] - 1'b1;
      if (rrd_timer != 0)  rrd_timer  <= rrd_timer - 1'b1;
      if (rfc_timer != 0)  rfc_timer  <= rfc_timer - 1'b1;
      if (column_gap != 0) column_gap <= column_gap - 1'b1;
      if (read_gap != 0)   read_gap   <= read_gap - 1'b1;
      if (next_rcd != 0)   next_rcd   <= next_rcd - 1'b1;

      // Power-up sequence. The zero flag follows the timer, so no compare sits
      // ahead of the command register.
      if (init_timer != 0) init_timer <= init_timer - 1'b1;
      init_zero <= init_timer <= 16'd1;

      case (init_state)
        INIT_WAIT: if (init_zero) begin
          command      <= CMD_PRECHARGE;
          command_a    <= 13'h0400;
          init_timer   <= 16'(T_RP - 1);
          init_zero    <= T_RP - 1 == 0;
          init_state   <= INIT_PRECHARGE;
        end
        INIT_PRECHARGE: if (init_zero) begin
          command      <= CMD_REFRESH;
          init_timer   <= 16'(T_RFC - 1);
          init_zero    <= T_RFC - 1 == 0;
          init_state   <= INIT_REFRESH_1;
        end
        INIT_REFRESH_1: if (init_zero) begin
          command      <= CMD_REFRESH;
          init_timer   <= 16'(T_RFC - 1);
          init_zero    <= T_RFC - 1 == 0;
          init_state   <= INIT_REFRESH_2;
        end
        INIT_REFRESH_2: if (init_zero) begin
          command      <= CMD_MODE;
          command_ba   <= 2'b00;
          command_a    <= MODE_WORD;
          init_timer   <= 16'(T_MRD - 1);
          init_zero    <= T_MRD - 1 == 0;
          init_state   <= INIT_MODE;
        end
        INIT_MODE: if (init_zero) begin
          command_dqm  <= 4'h0;
          init_state   <= INIT_SETTLE;
        end
        INIT_SETTLE: init_state <= RUNNING;
        default: ;
      endcase

      // Refresh interval
      if (init_done) begin
        if (refresh_timer == 0) begin
          refresh_timer   <= 11'(REFRESH_CYCLES - 1);
          refresh_pending <= 1'b1;
        end else begin
          refresh_timer <= refresh_timer - 1'b1;
        end
      end

      // Accept a request
      if (req_valid && req_ready) begin
        next_valid  <= 1'b1;
        next_active <= 1'b0;
        next_write  <= req_write;
        next_bank   <= req_line[1:0];
        next_column <= req_line[5:2];
        next_row    <= req_line[18:6];
        next_mask   <= req_mask;
        next_tag    <= req_tag;
      end

      // ACTIVE for the next line
      if (issue_active) begin
        command              <= CMD_ACTIVE;
        command_ba           <= next_bank;
        command_a            <= next_row;
        next_active          <= 1'b1;
        next_rcd             <= 2'(T_RCD - 1);
        rrd_timer            <= 2'(T_RRD - 1);
        bank_open[next_bank] <= 1'b1;
      end

      // AUTO REFRESH with every bank idle
      if (issue_refresh) begin
        command         <= CMD_REFRESH;
        rfc_timer       <= 4'(T_RFC - 1);
        refresh_pending <= 1'b0;
        refresh_strobe  <= 1'b1;
      end

      // READ or WRITE, auto precharge on the last burst
      if (issue_column) begin
        command    <= column_write ? CMD_WRITE : CMD_READ;
        command_ba <= column_bank;
        command_a  <= {2'b00, column_last, column_line, column_beat, 3'b000};
        column_gap <= 3'd7;
        if (!column_write) read_gap <= 4'(READ_TO_WRITE - 1);

        if (issue_start) begin
          next_valid     <= 1'b0;
          current_busy   <= 1'b1;
          current_write  <= next_write;
          current_bank   <= next_bank;
          current_column <= next_column;
          current_mask   <= next_mask;
          current_tag    <= next_tag;
        end
        current_beat <= column_beat + 1'b1;
        current_last <= column_beat == 3'd6;
      end

      // A start is never the last burst, so the line closing is the current one
      if (issue_continue && current_last) begin
        current_busy             <= 1'b0;
        bank_open[current_bank]  <= 1'b0;
        bank_timer[current_bank] <= current_write ? 4'(WRITE_RECOVERY - 1) : 4'(READ_RECOVERY - 1);
      end
    end
  end

  // Burst sequencer, one word per cycle for eight cycles after a column command
  logic       burst_valid, burst_write;
  logic [5:0] burst_word;
  logic [3:0] burst_tag, burst_mask;
  logic [2:0] burst_left;
  logic       burst_final;

  always_ff @(posedge clk) begin
    if (rst) begin
      burst_valid <= 1'b0;
      burst_write <= 1'b0;
      burst_word  <= '0;
      burst_tag   <= '0;
      burst_mask  <= '0;
      burst_left  <= '0;
      burst_final <= 1'b0;
    end else if (issue_column) begin
      burst_valid <= 1'b1;
      burst_write <= column_write;
      burst_word  <= {column_beat, 3'b000};
      burst_tag   <= column_tag;
      burst_mask  <= column_mask;
      burst_left  <= 3'd7;
      burst_final <= 1'b0;
    end else if (burst_valid) begin
      burst_word  <= burst_word + 1'b1;
      burst_left  <= burst_left - 1'b1;
      burst_final <= burst_word == 6'd62;
      if (burst_left == 0) burst_valid <= 1'b0;
    end
  end

  assign wr_pull = burst_valid && burst_write;
  assign wr_tag  = burst_tag;
  assign wr_word = burst_word;
  assign wr_done = wr_pull && burst_final;

  // Command and write data pipeline to the I/O registers
  localparam int PIPE = WRITE_LEAD;

  logic [3:0]  command_pipe  [PIPE];
  logic [1:0]  ba_pipe       [PIPE];
  logic [12:0] a_pipe        [PIPE];
  logic        cke_pipe      [PIPE];
  logic [3:0]  dqm_idle_pipe [PIPE];
  logic        data_flag     [PIPE];
  logic        data_masked   [PIPE];

  always_ff @(posedge clk) begin
    command_pipe[0]  <= command;
    ba_pipe[0]       <= command_ba;
    a_pipe[0]        <= command_a;
    cke_pipe[0]      <= command_cke;
    dqm_idle_pipe[0] <= command_dqm;
    data_flag[0]     <= wr_pull;
    data_masked[0]   <= !burst_mask[burst_word[5:4]];
    for (int s = 1; s < PIPE; s++) begin
      command_pipe[s]  <= command_pipe[s-1];
      ba_pipe[s]       <= ba_pipe[s-1];
      a_pipe[s]        <= a_pipe[s-1];
      cke_pipe[s]      <= cke_pipe[s-1];
      dqm_idle_pipe[s] <= dqm_idle_pipe[s-1];
      data_flag[s]     <= data_flag[s-1];
      data_masked[s]   <= data_masked[s-1];
    end
    if (rst) begin
      for (int s = 0; s < PIPE; s++) begin
        command_pipe[s]  <= CMD_INHIBIT;
        cke_pipe[s]      <= 1'b0;
        dqm_idle_pipe[s] <= 4'hF;
        data_flag[s]     <= 1'b0;
      end
    end
  end

  // Output stage beside the I/O registers, with the write word that arrives now
  logic [3:0]  out_command;
  logic [1:0]  out_ba;
  logic [12:0] out_a;
  logic        out_cke;
  logic [3:0]  out_dqm;
  logic [31:0] out_dq;
  logic        out_flag;

  always_ff @(posedge clk) begin
    out_command <= command_pipe[PIPE-1];
    out_ba      <= ba_pipe[PIPE-1];
    out_a       <= a_pipe[PIPE-1];
    out_cke     <= cke_pipe[PIPE-1];
    out_dqm     <= dqm_idle_pipe[PIPE-1] | {4{data_flag[PIPE-1] && data_masked[PIPE-1]}};
    out_dq      <= wr_data;
    out_flag    <= data_flag[PIPE-1];
    if (rst) begin
      out_command <= CMD_INHIBIT;
      out_cke     <= 1'b0;
      out_dqm     <= 4'hF;
      out_flag    <= 1'b0;
    end
  end

  // I/O registers
  tgen_oddr clock_out (.clk(clk_out), .d_rise(1'b1), .d_fall(1'b0), .q(sdram_clk));

  tgen_oddr cke_out   (.clk(clk), .d_rise(out_cke),        .d_fall(out_cke),        .q(sdram_cke));
  tgen_oddr cs_out    (.clk(clk), .d_rise(out_command[3]), .d_fall(out_command[3]), .q(sdram_cs_n));
  tgen_oddr ras_out   (.clk(clk), .d_rise(out_command[2]), .d_fall(out_command[2]), .q(sdram_ras_n));
  tgen_oddr cas_out   (.clk(clk), .d_rise(out_command[1]), .d_fall(out_command[1]), .q(sdram_cas_n));
  tgen_oddr we_out    (.clk(clk), .d_rise(out_command[0]), .d_fall(out_command[0]), .q(sdram_we_n));

  for (genvar i = 0; i < 2; i++) begin : g_ba
    tgen_oddr ba_out (.clk(clk), .d_rise(out_ba[i]), .d_fall(out_ba[i]), .q(sdram_ba[i]));
  end

  for (genvar i = 0; i < 13; i++) begin : g_a
    tgen_oddr a_out (.clk(clk), .d_rise(out_a[i]), .d_fall(out_a[i]), .q(sdram_a[i]));
  end

  for (genvar i = 0; i < 4; i++) begin : g_dqm
    tgen_oddr dqm_out (.clk(clk), .d_rise(out_dqm[i]), .d_fall(out_dqm[i]), .q(sdram_dqm[i]));
  end

  logic [31:0] capture_rise;

  for (genvar i = 0; i < 32; i++) begin : g_dq
    tgen_oddr dq_out (.clk(clk), .d_rise(out_dq[i]), .d_fall(out_dq[i]), .q(sdram_dq_o[i]));
    /* verilator lint_off PINCONNECTEMPTY */
    tgen_iddr dq_in (.clk(clk), .d(sdram_dq_i[i]), .q_rise(capture_rise[i]), .q_fall());
    /* verilator lint_on PINCONNECTEMPTY */
  end

  // Output enables stay in the fabric, one register per bit for placement.
  // They rise one cycle ahead of the first word, so the slower enable path has settled.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) sdram_dq_oe[i] <= data_flag[PIPE-1] || out_flag;
    if (rst) sdram_dq_oe <= '0;
  end

  // Read return, timed from the READ in the command register
  logic        return_valid [READ_LATENCY];
  logic        return_final [READ_LATENCY];
  logic [3:0]  return_tag   [READ_LATENCY];
  logic [5:0]  return_word  [READ_LATENCY];

  always_ff @(posedge clk) begin
    return_valid[0] <= burst_valid && !burst_write;
    return_final[0] <= burst_final;
    return_tag[0]   <= burst_tag;
    return_word[0]  <= burst_word;
    for (int s = 1; s < READ_LATENCY; s++) begin
      return_valid[s] <= return_valid[s-1];
      return_final[s] <= return_final[s-1];
      return_tag[s]   <= return_tag[s-1];
      return_word[s]  <= return_word[s-1];
    end
    rd_data <= capture_rise;
    if (rst) for (int s = 0; s < READ_LATENCY; s++) return_valid[s] <= 1'b0;
  end

  assign rd_valid = return_valid[READ_LATENCY-1];
  assign rd_tag   = return_tag[READ_LATENCY-1];
  assign rd_word  = return_word[READ_LATENCY-1];
  assign rd_done  = rd_valid && return_final[READ_LATENCY-1];

endmodule
