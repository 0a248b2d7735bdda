// Drain stream realignment after a bridge or memory reset. The memory side
// can be stopped in the middle of a capture block while clk_host is in reset
// and then goes on with the rest of it, so after a reset we drop words until
// a block header starts, and the host loses the interrupted block instead of
// receiving a malformed one. A memory reset also resets us, which drops the
// word held here from the block that the reset cut.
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

  logic aligned, block_start, is_magic, take;

  // Every word is taken whenever the output register is free, and a word
  // that does not pass is simply not marked valid. The magic compare then
  // ends in the output register instead of in the transmitter's gather logic.
  assign is_magic = in_data == BLOCK_MAGIC;
  assign in_ready = !out_valid || out_ready;
  assign take     = in_valid && in_ready;

  // A block header can only follow a block's last word
  always_ff @(posedge clk) begin
    if (rst) begin
      aligned     <= 1'b0;
      block_start <= 1'b1;
      out_valid   <= 1'b0;
    end else begin
      if (take) begin
        if (!aligned && block_start && is_magic) aligned <= 1'b1;
        block_start <= in_last;
      end

      if (take)           out_valid <= aligned || (block_start && is_magic);
      else if (out_ready) out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      out_data <= in_data;
      out_last <= in_last;
    end
  end

endmodule
