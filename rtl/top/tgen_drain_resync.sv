// Drain stream realignment after a bridge reset. The memory side can be
// stopped in the middle of a capture block while clk_host is in reset and
// then goes on with the rest of it, so after a reset we drop words until a
// block header starts, and the host loses the interrupted block instead of
// receiving a malformed one.
module tgen_drain_resync
  import tgen_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic        in_last,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic        out_last
);

  logic aligned, block_start;

  // A block header can only follow a block's last word
  always_ff @(posedge clk) begin
    if (rst) begin
      aligned     <= 1'b0;
      block_start <= 1'b1;
    end else if (in_valid && in_ready) begin
      if (!aligned && block_start && in_data == BLOCK_MAGIC) aligned <= 1'b1;
      block_start <= in_last;
    end
  end

  logic pass;

  assign pass      = aligned || (block_start && in_data == BLOCK_MAGIC);
  assign out_valid = in_valid && pass;
  assign in_ready  = pass ? out_ready : 1'b1;
  assign out_data  = in_data;
  assign out_last  = in_last;

endmodule
