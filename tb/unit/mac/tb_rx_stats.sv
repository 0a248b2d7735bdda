// Receive statistics: counts under random increments, and the byte counter
// carrying from the low into the high word
`timescale 1ns / 1ps

module tb_rx_stats;

  localparam int COUNTERS   = 16;
  localparam int BYTES_LOW  = 1;
  localparam int BYTES_HIGH = 2;

  logic clk = 1'b0, rst = 1'b1, clear = 1'b0;

  always #4 clk = ~clk;

  logic [COUNTERS-1:0] increment = '0;
  logic [13:0]         byte_count = '0;
  logic                read_request = 1'b0;
  logic [3:0]          read_index = '0;
  logic                read_done, ready;
  logic [31:0]         read_data;

  tgen_rx_stats #(.COUNTERS(COUNTERS), .BYTES_LOW(BYTES_LOW), .BYTES_HIGH(BYTES_HIGH)) dut (
    .clk, .rst, .clear, .increment, .byte_count,
    .read_request, .read_index, .read_done, .read_data, .ready
  );

  longint unsigned expected [COUNTERS];
  longint unsigned bytes_total;
  int errors = 0;

  task automatic read_counter(input int index, output logic [31:0] value);
    @(negedge clk);
    read_request = 1'b1;
    read_index   = 4'(index);
    do @(negedge clk); while (!read_done);
    value = read_data;
    read_request = 1'b0;
  endtask

  task automatic check_all(input string phase);
    logic [31:0] value;
    repeat (200) @(posedge clk);
    for (int i = 0; i < COUNTERS; i++) begin
      longint unsigned want;
      if (i == BYTES_LOW)       want = bytes_total & 64'hFFFF_FFFF;
      else if (i == BYTES_HIGH) want = bytes_total >> 32;
      else                      want = expected[i];
      read_counter(i, value);
      if (64'(value) != want) begin
        $display("FAIL: %s counter %0d reads %0d, expected %0d", phase, i, value, want);
        errors++;
      end
    end
  endtask

  // One counter increment every few cycles, as frames would bring them
  task automatic pulse(input int index, input int bytes);
    @(negedge clk);
    increment[index] = 1'b1;
    byte_count       = 14'(bytes);
    @(negedge clk);
    increment = '0;
    if (index == BYTES_LOW) bytes_total += 64'(bytes);
    else                    expected[index]++;
  endtask

  initial begin
    foreach (expected[i]) expected[i] = 0;
    bytes_total = 0;
    repeat (4) @(posedge clk);
    rst = 1'b0;
    wait (ready);

    // Random increments and reads in between
    for (int n = 0; n < 4000; n++) begin
      int index;
      index = $urandom_range(COUNTERS - 1);
      if (index == BYTES_HIGH) index = BYTES_LOW;
      pulse(index, $urandom_range(16383));
      repeat ($urandom_range(6)) @(posedge clk);
    end
    check_all("random");

    // Byte counter across 2^32
    while (bytes_total < 64'h1_0000_8000) begin
      pulse(BYTES_LOW, 16000 + $urandom_range(383));
      repeat (2) @(posedge clk);
    end
    check_all("carry");

    if (errors == 0) $display("PASS: counters and byte carry");
    $finish(errors != 0);
  end

endmodule
