// Gray bus: every output follows the source counter within the stated lag
`timescale 1ns/1ps
module tb_gray_sync;

  logic src_clk = 0;
  logic [1:0] dst_clk = 0;
  logic [47:0] count = 48'hFFFF_FFFF_F000;
  logic [1:0][47:0] seen;
  int errors = 0;

  always #4.0 src_clk = ~src_clk;
  always #5.3 dst_clk[0] = ~dst_clk[0];
  always #3.9 dst_clk[1] = ~dst_clk[1];

  always @(posedge src_clk) count <= count + 1;

  tgen_gray_sync #(.WIDTH(48), .DESTINATIONS(2)) dut (.src_clk, .src_bin(count), .dst_clk, .dst_bin(seen));

  // Source cycles of lag: source register, two synchronizer stages and two
  // decode stages at the slower destination clock, plus one count
  localparam int LAG_MAX = 9;

  for (genvar d = 0; d < 2; d++) begin : g_check
    initial begin
      repeat (20) @(posedge dst_clk[d]);
      repeat (20000) begin
        @(posedge dst_clk[d]);
        #0.1;
        if (48'(count - seen[d]) > 48'(LAG_MAX)) begin
          $display("FAIL: destination %0d, source %h, output %h", d, count, seen[d]);
          errors++;
        end
      end
    end
  end

  initial begin
    repeat (20) @(posedge dst_clk[0]);
    repeat (20001) @(posedge dst_clk[0]);
    #1;
    if (errors == 0) $display("PASS: Gray bus within %0d counts across the 2^48 wrap", LAG_MAX);
    $finish(errors != 0);
  end

endmodule
