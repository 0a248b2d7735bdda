// Gray bus: every output follows the source counter within the stated lag,
// and a bus with one late bit decodes wrong values only when the source jumps
`timescale 1ns/1ps
module tb_gray_sync #(
  parameter bit JUMP = 1'b0
);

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

  // Skewed bus. Bit 5 of a 16-bit bus reaches its first flop 4 ns after the
  // other bits, which the bound of one source period (7.5 ns) allows.
  // Destination edges fall 1, 3.5 and 6 ns after source edges in turn, so
  // every other source edge is sampled while the bus is still skewed.
  logic        skew_src_clk = 1'b0, skew_dst_clk = 1'b0;
  logic [15:0] skew_count = '0, skew_previous = '0, skew_seen;
  logic        late_bit = 1'b0;

  always #3.75 skew_src_clk = ~skew_src_clk;

  initial begin
    #4.75;
    forever #5 skew_dst_clk = ~skew_dst_clk;
  end

  tgen_gray_sync #(.WIDTH(16)) skewed (
    .src_clk (skew_src_clk),
    .src_bin (skew_count),
    .dst_clk (skew_dst_clk),
    .dst_bin (skew_seen)
  );

  // The bus is formed in a process of its own, because Verilator evaluates a
  // force expression that reads the source register a source cycle late
  logic [15:0] skewed_bus = '0;

  always @(skewed.src_gray[5]) late_bit <= #4 skewed.src_gray[5];
  always @(skewed.src_gray or late_bit) skewed_bus = {skewed.src_gray[15:6], late_bit, skewed.src_gray[4:0]};

  initial force skewed.destination[0].gray_sync.d = skewed_bus;

  // Source. One-count steps go up to 36 and down to 27 and back, so that
  // they cross 31 and 32 at every phase. Jumps go between 0 and 32. Each
  // value is held for 13 to 16 source cycles, longer than the bus lag, and
  // the random hold moves the changes through every phase.
  localparam int SKEW_CHANGES = 160;
  localparam int HOLD         = 13;

  bit skew_done = 1'b0;

  initial begin
    logic [15:0] next;
    bit          rising;
    rising = 1'b1;
    repeat (5) @(posedge skew_src_clk);
    for (int i = 0; i < SKEW_CHANGES; i++) begin
      if (JUMP) next = skew_count == 16'd0 ? 16'd32 : 16'd0;
      else begin
        if (rising && skew_count == 16'd36) rising = 1'b0;
        if (!rising && skew_count == 16'd27) rising = 1'b1;
        next = rising ? skew_count + 16'd1 : skew_count - 16'd1;
      end
      skew_previous = skew_count;
      skew_count   <= next;
      repeat ($urandom_range(HOLD + 3, HOLD)) @(posedge skew_src_clk);
    end
    skew_done = 1'b1;
  end

  // Every output is the value before the latest change or the latest one
  int skew_samples = 0, mid_skew_samples = 0, wrong_decodes = 0;
  bit decoded_31 = 1'b0, decoded_63 = 1'b0;

  always @(posedge skew_dst_clk) begin
    if (skewed.destination[0].gray_sync.d != skewed.src_gray) mid_skew_samples++;
    #0.1;
    skew_samples++;
    if (skew_seen != skew_previous && skew_seen != skew_count) begin
      wrong_decodes++;
      if (skew_seen == 16'd31) decoded_31 = 1'b1;
      if (skew_seen == 16'd63) decoded_63 = 1'b1;
      $display("%s: skewed bus decoded %0d between %0d and %0d", JUMP ? "JUMP" : "FAIL", skew_seen,
               skew_previous, skew_count);
      if (!JUMP) errors++;
    end
  end

  initial begin
    repeat (20) @(posedge dst_clk[0]);
    repeat (20001) @(posedge dst_clk[0]);
    wait (skew_done);
    #1;
    if (mid_skew_samples == 0) begin
      $display("FAIL: no destination edge sampled the skewed bus while its bits differed");
      errors++;
    end
    if (JUMP && !(decoded_31 && decoded_63)) begin
      $display("FAIL: the skewed jumps never decoded as 31 and 63 (%0d wrong values)", wrong_decodes);
      errors++;
    end
    if (errors == 0 && JUMP)
      $display("PASS: jumps between 0 and 32 with bit 5 late decoded %0d wrong values, 31 and 63 among them",
               wrong_decodes);
    else if (errors == 0)
      $display("PASS: Gray bus within %0d counts across the 2^48 wrap, %0d one-count steps with bit 5 late decoded right (%0d of %0d samples mid-skew)",
               LAG_MAX, SKEW_CHANGES, mid_skew_samples, skew_samples);
    $finish(errors != 0);
  end

endmodule
