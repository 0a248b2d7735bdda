// Pending-queue record storage, 256 slots of 16 words
module tgen_pending_store (
  input  logic        clk_mem,
  input  logic        we,
  input  logic [7:0]  wslot,
  input  logic [3:0]  wword,
  input  logic [31:0] wdata,
  input  logic        clk_tx,
  input  logic        re,
  input  logic [7:0]  rslot,
  input  logic [3:0]  rword,
  output logic [31:0] rdata
);

  tgen_ram_sdp #(.WIDTH(32), .DEPTH_LOG2(12)) store (
    .wclk  (clk_mem),
    .we    (we),
    .waddr ({wslot, wword}),
    .wdata (wdata),
    .rclk  (clk_tx),
    .re    (re),
    .raddr ({rslot, rword}),
    .rdata (rdata)
  );

endmodule
