`timescale 1ns / 1ps

// Behavioural SDR SDRAM pair for the unit testbench, CL3, burst length 8
//
// The model sees the pins after the board delay, checks the power-up sequence,
// the bank and refresh timing and bus contention, and drives read data with the
// assumed access and hold times. Every violation is printed and counted.
module tb_sdram_model #(
  parameter real T_CK       = 7.5,
  parameter real T_AC       = 5.4,
  parameter real T_OH       = 2.7,
  parameter real T_RCD      = 15.0,
  parameter real T_RP       = 15.0,
  parameter real T_RC       = 60.0,
  parameter real T_RAS      = 42.0,
  parameter real T_RRD      = 14.0,
  parameter real T_WR       = 14.0,
  parameter real T_RFC      = 70.0,
  parameter real T_INIT     = 1000.0,
  parameter real REFRESH_GAP_MAX = 15625.0
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [3:0]  dqm,
  input  logic [31:0] dq_in,
  input  logic        dq_in_driven,
  output logic [31:0] dq_out,
  output logic        dq_out_driven
);

  localparam real SLACK = 0.01;

  int errors = 0;
  int refreshes = 0;
  int reads = 0;
  int writes = 0;
  int activates = 0;

  logic [31:0] memory [bit [24:0]];

  // Bank state
  bit    open [4];
  int    row  [4];
  real   activated [4];
  real   precharged [4];
  real   last_activate = -1.0e9;
  real   last_refresh = -1.0e9;
  real   last_column = -1.0e9;
  real   first_clock = -1.0;
  real   mode_time = -1.0e9;

  // Power-up progress: 0 wait, 1 precharged, 2 and 3 refreshes, 4 mode set
  int    init_step = 0;

  // Bursts
  int    read_left = 0;
  int    read_bank, read_row, read_column;
  int    read_delay = 0;
  int    write_left = 0;
  int    write_bank, write_row, write_column;

  task automatic fail(input string what);
    errors++;
    $display("%0t sdram model: %s", $realtime, what);
  endtask

  function automatic bit [24:0] address(input int bank, input int row_number, input int column);
    return {row_number[12:0], bank[1:0], column[9:0]};
  endfunction

  initial begin
    for (int b = 0; b < 4; b++) begin
      open[b]       = 1'b0;
      precharged[b] = -1.0e9;
      activated[b]  = -1.0e9;
      row[b]        = 0;
    end
    dq_out        = 'z;
    dq_out_driven = 1'b0;
  end

  // Contention
  always @(dq_in_driven or dq_out_driven) begin
    if (dq_in_driven && dq_out_driven) fail("DQ driven from both sides");
  end

  logic [3:0] command;
  assign command = {cs_n, ras_n, cas_n, we_n};

  // Read data for the next edge, queued CL - 1 edges after the READ
  logic [31:0] next_data;
  bit          next_valid;
  bit [31:0]   pipe_data  [4];
  bit          pipe_valid [4];

  initial for (int i = 0; i < 4; i++) pipe_valid[i] = 1'b0;

  always @(posedge clk) begin
    real now;
    now = $realtime;
    if (first_clock < 0) first_clock = now;

    // Read burst words shift towards the pins
    for (int i = 0; i < 3; i++) begin
      pipe_valid[i] = pipe_valid[i+1];
      pipe_data[i]  = pipe_data[i+1];
    end
    pipe_valid[3] = 1'b0;


    // Commands count once CKE is high, the pins are undefined before that
    if ($isunknown({cke, command}) || !cke) begin
      if (init_step > 0) fail("unknown command or CKE low");
    end else if (command[3] == 1'b0) begin
      case (command[2:0])
        3'b111: ;

        // ACTIVE
        3'b011: begin
          activates++;
          if (init_step < 4) fail("ACTIVE before the mode register is set");
          if (now - mode_time < 2 * T_CK - SLACK) fail("tMRD");
          if (open[ba]) fail($sformatf("ACTIVE to open bank %0d", ba));
          if (now - precharged[ba] < T_RP - SLACK) fail($sformatf("tRP bank %0d", ba));
          if (now - activated[ba] < T_RC - SLACK) fail($sformatf("tRC bank %0d", ba));
          if (now - last_activate < T_RRD - SLACK) fail("tRRD");
          if (now - last_refresh < T_RFC - SLACK) fail("tRFC before ACTIVE");
          open[ba]      = 1'b1;
          row[ba]       = int'(a);
          activated[ba] = now;
          last_activate = now;
        end

        // READ and WRITE
        3'b101, 3'b100: begin
          bit is_write;
          is_write = command[0] == 1'b0;
          if (!open[ba]) fail($sformatf("column command to closed bank %0d", ba));
          if (now - activated[ba] < T_RCD - SLACK) fail($sformatf("tRCD bank %0d", ba));
          if (now - last_column < 8 * T_CK - SLACK) fail("burst interrupted");
          if (a[2:0] != 3'b000) fail("burst not aligned");
          last_column = now;
          if (is_write) begin
            writes++;
            if (read_left > 0 || pipe_valid[1] || pipe_valid[2] || pipe_valid[3]) fail("WRITE during read data");
            write_left   = 8;
            write_bank   = ba;
            write_row    = row[ba];
            write_column = int'(a[9:0]);
          end else begin
            reads++;
            read_left   = 8;
            read_bank   = ba;
            read_row    = row[ba];
            read_column = int'(a[9:0]);
          end
          if (a[10]) begin
            open[ba] = 1'b0;
            precharged[ba] = is_write ? now + 7 * T_CK + T_WR : now + 8 * T_CK;
            if (precharged[ba] - activated[ba] < T_RAS - SLACK) fail("tRAS");
          end
        end

        // PRECHARGE
        3'b010: begin
          if (a[10]) begin
            for (int b = 0; b < 4; b++) begin
              open[b] = 1'b0;
              precharged[b] = now;
            end
            if (init_step == 0) begin
              if (now - first_clock < T_INIT - SLACK) fail("power-up wait too short");
              init_step = 1;
            end
          end else begin
            open[ba] = 1'b0;
            precharged[ba] = now;
          end
        end

        // AUTO REFRESH
        3'b001: begin
          for (int b = 0; b < 4; b++) begin
            if (open[b]) fail($sformatf("REFRESH with bank %0d open", b));
            if (now - precharged[b] < T_RP - SLACK) fail($sformatf("tRP before REFRESH, bank %0d", b));
          end
          if (now - last_refresh < T_RFC - SLACK) fail("tRFC");
          if (init_step == 0) fail("REFRESH before PRECHARGE ALL");
          if (init_step == 4 && refreshes > 2 && now - last_refresh > REFRESH_GAP_MAX)
            fail($sformatf("refresh gap %0.1f ns", now - last_refresh));
          if (init_step == 1 || init_step == 2) init_step++;
          refreshes++;
          last_refresh = now;
        end

        // LOAD MODE REGISTER
        3'b000: begin
          if (init_step != 3) fail("mode register set out of sequence");
          if (a != 13'h0033 || ba != 2'b00) fail($sformatf("mode word %h", a));
          for (int b = 0; b < 4; b++) if (open[b]) fail("mode register set with a bank open");
          if (now - last_refresh < T_RFC - SLACK) fail("tRFC before mode register set");
          init_step = 4;
          mode_time = now;
        end

        default: fail("BURST TERMINATE not expected");
      endcase
    end

    // Write burst words, the WRITE edge included
    if (write_left > 0) begin
      logic [31:0] old_word, new_word;
      bit [24:0] where;
      where = address(write_bank, write_row, write_column);
      old_word = memory.exists(where) ? memory[where] : 32'h0;
      for (int i = 0; i < 4; i++) new_word[8*i +: 8] = dqm[i] ? old_word[8*i +: 8] : dq_in[8*i +: 8];
      if (!dq_in_driven) fail("write data not driven");
      if ($isunknown(dq_in) && dqm != 4'hF) fail("write data unknown");
      memory[where] = new_word;
      write_column = (write_column & ~7) | ((write_column + 1) & 7);
      write_left--;
    end

    // Read burst words, the READ edge included, reach the pins CL edges later
    if (read_left > 0) begin
      bit [24:0] where;
      where = address(read_bank, read_row, read_column);
      pipe_valid[3] = 1'b1;
      pipe_data[3]  = memory.exists(where) ? memory[where] : 32'h0;
      read_column = (read_column & ~7) | ((read_column + 1) & 7);
      read_left--;
    end

    // Data for the next edge: hold, then unknown, then the new word
    next_valid = pipe_valid[1];
    next_data  = pipe_data[1];
    if (dq_out_driven || next_valid) begin
      #(T_OH);
      dq_out = 'x;
      dq_out_driven = 1'b1;
      #(T_AC - T_OH);
      if (next_valid) dq_out = next_data;
      else begin
        dq_out = 'z;
        dq_out_driven = 1'b0;
      end
    end
  end

endmodule
