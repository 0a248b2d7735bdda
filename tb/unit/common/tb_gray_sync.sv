// Gray bus: the output follows the source counter within the stated lag
`timescale 1ns/1ps
module tb_gray_sync;

  logic src_clk = 0, dst_clk = 0;
  logic [47:0] count = 48'hFFFF_FFFF_F000;
  logic [47:0] seen;
  int errors = 0;

  always #4.0 src_clk = ~src_clk;
  always #5.3 dst_clk = ~dst_clk;

  always @(posedge src_clk) count <= count + 1;

  tgen_gray_sync #(.WIDTH(48)) dut (.src_clk, .src_bin(count), .dst_clk, .dst_bin(seen));

  // Source cycles of lag: source register, two synchronizer stages and two
  // decode stages at the slower destination clock, plus one count
  localparam int LAG_MAX = 9;

  initial begin
    repeat (20) @(posedge dst_clk);
    repeat (20000) begin
      @(posedge dst_clk);
      #0.1;
      if (48'(count - seen) > 48'(LAG_MAX)) begin
        $display("FAIL: source %h, output %h", count, seen);
        errors++;
      end
    end
    if (errors == 0) $display("PASS: Gray bus within %0d counts across the 2^48 wrap", LAG_MAX);
    $finish(errors != 0);
  end

endmodule
