// Four-state run of tgen_mem_system: no unknown control output after reset
`timescale 1ns/1ps
module tb_mem_x;
  import tgen_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #3.75 clk = !clk;

  // Inputs
  logic [47:0]      ts = '0;
  logic             arm = 1'b0;
  logic [3:0]       capw_valid = '0;
  logic [3:0][31:0] capw_data = '0;
  logic [3:0]       capw_last = '0;
  logic [1:0]       report_valid = '0;
  report_t [1:0]    report = '0;
  logic             reg_req_valid = 1'b0;
  logic             reg_req_write = 1'b0;
  logic [15:0]      reg_req_addr = '0;
  logic [31:0]      reg_req_wdata = '0;

  // Outputs
  logic [3:0]       slot_ready, rec_valid, store_we, capw_ready;
  rec_msg_t [3:0]   rec_msg;
  logic [3:0][7:0]  store_slot;
  logic [3:0][3:0]  store_word;
  logic [3:0][31:0] store_data;
  logic [1:0]       report_ready, fill_ready, drain_valid, drain_last;
  logic [1:0][15:0] fill_credits;
  logic [1:0]       fill_error;
  logic [1:0][31:0] drain_data;
  logic             reg_req_ready, reg_rsp_valid, reg_rsp_error;
  logic [31:0]      reg_rsp_rdata;
  logic             sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]       sdram_ba;
  logic [12:0]      sdram_a;
  logic [3:0]       sdram_dqm;
  logic [31:0]      sdram_dq_o, sdram_dq_oe;

  tgen_mem_system #(
    .SDRAM_INIT_CYCLES    (200),
    .CAPTURE_FLUSH_CYCLES (400),
    .DRAIN_FLUSH_CYCLES   (2000)
  ) dut (
    .clk           (clk),
    .clk_out       (clk),
    .rst           (rst),
    .ts            (ts),
    .arm           (arm),
    .session_abort (1'b0),
    .slot_valid    (4'hF),
    .slot          ({8'd3, 8'd2, 8'd1, 8'd0}),
    .slot_ready    (slot_ready),
    .rec_valid     (rec_valid),
    .rec_msg       (rec_msg),
    .rec_ready     (4'hF),
    .store_we      (store_we),
    .store_slot    (store_slot),
    .store_word    (store_word),
    .store_data    (store_data),
    .capw_valid    (capw_valid),
    .capw_data     (capw_data),
    .capw_last     (capw_last),
    .capw_ready    (capw_ready),
    .report_valid  (report_valid),
    .report        (report),
    .report_ready  (report_ready),
    .fill_valid    (2'b00),
    .fill_data     ('0),
    .fill_ready    (fill_ready),
    .fill_credits  (fill_credits),
    .fill_error    (fill_error),
    .drain_valid   (drain_valid),
    .drain_data    (drain_data),
    .drain_last    (drain_last),
    .drain_ready   (2'b11),
    .reg_req_valid (reg_req_valid),
    .reg_req_ready (reg_req_ready),
    .reg_req_write (reg_req_write),
    .reg_req_addr  (reg_req_addr),
    .reg_req_wdata (reg_req_wdata),
    .reg_rsp_valid (reg_rsp_valid),
    .reg_rsp_ready (1'b1),
    .reg_rsp_rdata (reg_rsp_rdata),
    .reg_rsp_error (reg_rsp_error),
    .sdram_clk     (sdram_clk),
    .sdram_cke     (sdram_cke),
    .sdram_cs_n    (sdram_cs_n),
    .sdram_ras_n   (sdram_ras_n),
    .sdram_cas_n   (sdram_cas_n),
    .sdram_we_n    (sdram_we_n),
    .sdram_ba      (sdram_ba),
    .sdram_a       (sdram_a),
    .sdram_dqm     (sdram_dqm),
    .sdram_dq_o    (sdram_dq_o),
    .sdram_dq_oe   (sdram_dq_oe),
    .sdram_dq_i    (32'h0000_0000)
  );

  always @(posedge clk) ts <= ts + 1'b1;

  // Control outputs, checked in every cycle from two cycles after reset
  int  errors = 0;
  int  cycles = 0;
  int  drain_words = 0;
  logic checking = 1'b0;

  always @(posedge clk) begin
    if (checking) begin
      cycles <= cycles + 1;
      // An XOR over the bits is unknown if any bit is. Icarus gets $isunknown
      // wrong on a concatenation with a packed array in it.
      if ((^{slot_ready, rec_valid, store_we, capw_ready, report_ready, fill_ready, drain_valid,
             fill_credits, fill_error, reg_req_ready, reg_rsp_valid, sdram_cke, sdram_cs_n, sdram_ras_n,
             sdram_cas_n, sdram_we_n, sdram_dqm, sdram_dq_oe}) === 1'bx) begin
        errors <= errors + 1;
        if (errors < 10) $display("unknown control output at %0t ns", $time);
      end
      if (drain_valid[0] && (^{drain_data[0], drain_last[0]}) === 1'bx) begin
        errors <= errors + 1;
        if (errors < 10) $display("unknown drain word at %0t ns", $time);
      end
      if (drain_valid[0]) drain_words <= drain_words + 1;
    end
  end

  task automatic reg_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    @(negedge clk);
    reg_req_valid = 1'b1;
    reg_req_write = write;
    reg_req_addr  = addr;
    reg_req_wdata = wdata;
    do @(posedge clk); while (!reg_req_ready);
    @(negedge clk);
    reg_req_valid = 1'b0;
    while (!reg_rsp_valid) @(negedge clk);
    rdata = reg_rsp_rdata;
  endtask

  task automatic check(input logic good, input string message);
    if (!good) begin
      errors = errors + 1;
      $display("FAIL: %s", message);
    end
  endtask

  logic [31:0] value;

  initial begin
    repeat (10) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    repeat (2) @(posedge clk);
    checking = 1'b1;

    // Registers after reset
    reg_access(1'b0, 16'h0044, 32'd0, value);
    check(value === 32'h0100_0000, $sformatf("capture size of port 0 after reset: %h", value));
    reg_access(1'b0, 16'h0050, 32'd0, value);
    check(value === 32'h0500_0000, $sformatf("capture base of port 1 after reset: %h", value));
    reg_access(1'b1, 16'h0044, 32'h0000_0800, value);
    do reg_access(1'b0, 16'h0090, 32'd0, value); while (value[8] !== 1'b1);

    // Arm, then one capture record and one report on port 0
    arm = 1'b1;
    do reg_access(1'b0, 16'h0090, 32'd0, value); while (value[9] !== 1'b1);
    @(negedge clk);
    report[0] = '0;
    report[0].kind = REPORT_TIMED_OUT;
    report_valid[0] = 1'b1;
    #1;
    while (!report_ready[0]) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    report_valid[0] = 1'b0;
    for (int w = 0; w < 16; w++) begin
      capw_valid[0] = 1'b1;
      capw_data[0]  = 32'h1000_0000 + w;
      capw_last[0]  = w == 15;
      while (!capw_ready[0]) @(negedge clk);
      @(negedge clk);
    end
    capw_valid[0] = 1'b0;
    capw_last[0]  = 1'b0;

    // The partial line is flushed and the block drained after the drain flush time
    repeat (6000) @(posedge clk);
    reg_access(1'b0, 16'h0048, 32'd0, value);
    check(value === 32'h0000_0080, $sformatf("capture write pointer of port 0: %h", value));
    reg_access(1'b0, 16'h00C0, 32'd0, value);
    check(value === 32'd1, $sformatf("drain blocks of port 0: %h", value));
    check(drain_words == 48, $sformatf("drain words of channel 0: %0d", drain_words));

    $display("%0d cycles checked, %0d drain words", cycles, drain_words);
    if (errors == 0) $display("PASS tb_mem_x");
    else $display("FAIL tb_mem_x: %0d errors", errors);
    $finish;
  end

endmodule
