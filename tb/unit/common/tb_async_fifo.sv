// Async FIFO: order, back-pressure and a reset on each side mid-stream.
// SINGLE selects the one-entry FIFO.
`timescale 1ns/1ps
module tb_async_fifo #(
  parameter bit SINGLE = 1'b0
);

  logic wr_clk = 0, rd_clk = 0;
  logic wr_rst = 1, rd_rst = 1;
  logic wr_valid = 0, rd_ready = 0;
  logic [15:0] wr_data;
  logic wr_ready, rd_valid;
  logic [15:0] rd_data;
  logic [4:0] wr_free, rd_count;

  always #4.0 wr_clk = ~wr_clk;
  always #5.55 rd_clk = ~rd_clk;

  if (SINGLE) begin : g_single
    tgen_async_single #(.WIDTH(16)) dut (
      .wr_clk, .wr_rst, .wr_valid, .wr_data, .wr_ready,
      .rd_clk, .rd_rst, .rd_valid, .rd_data, .rd_ready
    );
  end else begin : g_ring
    tgen_async_fifo #(.WIDTH(16), .DEPTH_LOG2(4)) dut (
      .wr_clk, .wr_rst, .wr_valid, .wr_data, .wr_ready, .wr_free,
      .rd_clk, .rd_rst, .rd_valid, .rd_data, .rd_ready, .rd_count
    );
  end

  int errors = 0;
  int received = 0;
  logic [15:0] expected = 0;
  logic [15:0] next_value = 0;
  bit checking = 1;
  bit baseline = 0;

  // Writer
  always @(posedge wr_clk) begin
    if (wr_valid && wr_ready) begin
      next_value <= next_value + 1;
    end
    if (!(wr_valid && !wr_ready)) begin
      wr_valid <= ($urandom % 4) != 0;
    end
  end
  assign wr_data = next_value;

  // Reader
  always @(posedge rd_clk) begin
    rd_ready <= ($urandom % 3) != 0;
    if (rd_valid && rd_ready) begin
      if (checking && !baseline && rd_data !== expected) begin
        $display("FAIL: read %0d, expected %0d", rd_data, expected);
        errors++;
      end
      expected <= rd_data + 1;
      baseline <= 1'b0;
      received++;
    end
  end

  // No transfer may be accepted while either side is held
  logic wr_held = 1, rd_held = 1;
  always @(posedge wr_clk) wr_held <= wr_rst || rd_rst;
  always @(posedge rd_clk) rd_held <= wr_rst || rd_rst;

  always @(posedge wr_clk) if (wr_held && (wr_rst || rd_rst) && wr_ready) begin
    $display("FAIL: write side ready during a reset"); errors++;
  end
  always @(posedge rd_clk) if (rd_held && (wr_rst || rd_rst) && rd_valid) begin
    $display("FAIL: read side valid during a reset"); errors++;
  end

  initial begin
    repeat (5) @(posedge rd_clk);
    wr_rst = 0; rd_rst = 0;
    repeat (3000) @(posedge wr_clk);

    // Read-side reset: the FIFO empties, writing resumes after it
    checking = 0;
    @(posedge rd_clk) rd_rst = 1;
    repeat (4) @(posedge rd_clk);
    rd_rst = 0;
    baseline = 1;
    checking = 1;
    repeat (3000) @(posedge wr_clk);

    // Write-side reset
    checking = 0;
    @(posedge wr_clk) wr_rst = 1;
    repeat (4) @(posedge wr_clk);
    wr_rst = 0;
    baseline = 1;
    checking = 1;
    repeat (3000) @(posedge wr_clk);

    // One word per round trip of about three cycles on each side
    if (received < (SINGLE ? 800 : 2000)) begin
      $display("FAIL: only %0d words received", received); errors++;
    end
    if (errors == 0) $display("PASS: %0d words in order", received);
    else $display("FAIL: %0d errors", errors);
    $finish(errors != 0);
  end

endmodule
