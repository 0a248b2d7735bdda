// Asynchronous FIFO with Gray pointers and a first-word fall-through output.
// Each side takes the other side's reset through a synchronizer with
// asynchronous assertion, so both sides are held empty and not ready until
// both are out of reset, and a reset on either side empties the FIFO.
// The RAM read is registered, so the output holds two words beyond DEPTH.
module tgen_async_fifo #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst,
  input  logic                  wr_valid,
  input  logic [WIDTH-1:0]      wr_data,
  output logic                  wr_ready,
  output logic [DEPTH_LOG2:0]   wr_free,

  input  logic                  rd_clk,
  input  logic                  rd_rst,
  output logic                  rd_valid,
  output logic [WIDTH-1:0]      rd_data,
  input  logic                  rd_ready,
  output logic [DEPTH_LOG2:0]   rd_count
);

  localparam int DEPTH = 2 ** DEPTH_LOG2;

  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [DEPTH_LOG2:0] from_gray(input logic [DEPTH_LOG2:0] g);
    logic [DEPTH_LOG2:0] b;
    b[DEPTH_LOG2] = g[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  // Cross resets
  logic wr_hold, rd_hold;

  tgen_reset_sync #(.STAGES(2)) rd_reset_in_wr (.clk(wr_clk), .arst(rd_rst | wr_rst), .rst(wr_hold));
  tgen_reset_sync #(.STAGES(2)) wr_reset_in_rd (.clk(rd_clk), .arst(wr_rst | rd_rst), .rst(rd_hold));

  logic [WIDTH-1:0] mem [DEPTH];

  logic [DEPTH_LOG2:0] wptr, wptr_gray, rptr_gray_w, rptr_w;
  logic [DEPTH_LOG2:0] rptr, rptr_gray, wptr_gray_r, wptr_r, avail;

  // Write side

  // Pointer synchronizers are cleared with the hold, so no stale pointer
  // survives a reset of the other side
  (* async_reg = "true" *) logic [DEPTH_LOG2:0] rptr_gray_meta;

  always_ff @(posedge wr_clk or posedge wr_hold) begin
    if (wr_hold) begin
      rptr_gray_meta <= '0;
      rptr_gray_w    <= '0;
    end else begin
      rptr_gray_meta <= rptr_gray;
      rptr_gray_w    <= rptr_gray_meta;
    end
  end

  // The converted pointer is registered to keep the Gray decode off the
  // full check. It lags by one more cycle, which only makes the FIFO look
  // fuller than it is.
  always_ff @(posedge wr_clk or posedge wr_hold) begin
    if (wr_hold) rptr_w <= '0;
    else         rptr_w <= from_gray(rptr_gray_w);
  end

  assign wr_free = wr_hold ? '0 : (DEPTH_LOG2 + 1)'(DEPTH) - (wptr - rptr_w);

  // Full is compared a cycle ahead, for the pointer as it is and as it will
  // be after a write, so wr_ready is one gate behind flops. The compare
  // uses the read pointer of the cycle before, which again only makes the
  // FIFO look fuller.
  logic [DEPTH_LOG2:0] full_mark;
  logic                full_if_held, full_if_written, wrote;

  assign full_mark = {~rptr_w[DEPTH_LOG2], rptr_w[DEPTH_LOG2-1:0]};

  always_ff @(posedge wr_clk or posedge wr_hold) begin
    if (wr_hold) begin
      full_if_held    <= 1'b0;
      full_if_written <= 1'b0;
      wrote           <= 1'b0;
    end else begin
      full_if_held    <= wptr == full_mark;
      full_if_written <= wptr + 1'b1 == full_mark;
      wrote           <= wr_valid && wr_ready;
    end
  end

  assign wr_ready = !wr_hold && !(wrote ? full_if_written : full_if_held);

  always_ff @(posedge wr_clk) begin
    if (wr_valid && wr_ready) mem[wptr[DEPTH_LOG2-1:0]] <= wr_data;
  end

  always_ff @(posedge wr_clk or posedge wr_hold) begin
    if (wr_hold) begin
      wptr      <= '0;
      wptr_gray <= '0;
    end else if (wr_valid && wr_ready) begin
      wptr      <= wptr + 1'b1;
      wptr_gray <= to_gray(wptr + 1'b1);
    end
  end

  // Read side
  logic                stage_valid;
  logic [WIDTH-1:0]    stage_data;

  (* async_reg = "true" *) logic [DEPTH_LOG2:0] wptr_gray_meta;

  always_ff @(posedge rd_clk or posedge rd_hold) begin
    if (rd_hold) begin
      wptr_gray_meta <= '0;
      wptr_gray_r    <= '0;
    end else begin
      wptr_gray_meta <= wptr_gray;
      wptr_gray_r    <= wptr_gray_meta;
    end
  end

  always_ff @(posedge rd_clk or posedge rd_hold) begin
    if (rd_hold) wptr_r <= '0;
    else         wptr_r <= from_gray(wptr_gray_r);
  end

  assign avail = wptr_r - rptr;

  logic out_free, stage_to_out, stage_free, fetch;

  assign out_free     = !rd_valid || rd_ready;
  assign stage_to_out = stage_valid && out_free;
  assign stage_free   = !stage_valid || stage_to_out;
  assign fetch        = !rd_hold && wptr_r != rptr && stage_free;

  always_ff @(posedge rd_clk) begin
    if (fetch) stage_data <= mem[rptr[DEPTH_LOG2-1:0]];
    if (stage_to_out) rd_data <= stage_data;
  end

  always_ff @(posedge rd_clk or posedge rd_hold) begin
    if (rd_hold) begin
      rptr        <= '0;
      rptr_gray   <= '0;
      stage_valid <= 1'b0;
      rd_valid    <= 1'b0;
    end else begin
      if (fetch) begin
        rptr      <= rptr + 1'b1;
        rptr_gray <= to_gray(rptr + 1'b1);
      end

      if (fetch)             stage_valid <= 1'b1;
      else if (stage_to_out) stage_valid <= 1'b0;

      if (stage_to_out)  rd_valid <= 1'b1;
      else if (rd_ready) rd_valid <= 1'b0;
    end
  end

  assign rd_count = avail + (DEPTH_LOG2 + 1)'(stage_valid) + (DEPTH_LOG2 + 1)'(rd_valid);

endmodule

// Asynchronous FIFO of one entry, for crossings that carry one transfer at a
// time. The entry is a write-side register that the read side copies into its
// output register once the one-bit write pointer has passed its synchronizer,
// so the crossing needs neither distributed RAM nor a read multiplexer. The
// reset rule is that of tgen_async_fifo.
module tgen_async_single #(
  parameter int WIDTH = 32
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,

  input  logic             rd_clk,
  input  logic             rd_rst,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_ready
);

  // Cross resets
  logic wr_hold, rd_hold;

  tgen_reset_sync #(.STAGES(2)) rd_reset_in_wr (.clk(wr_clk), .arst(rd_rst | wr_rst), .rst(wr_hold));
  tgen_reset_sync #(.STAGES(2)) wr_reset_in_rd (.clk(rd_clk), .arst(wr_rst | rd_rst), .rst(rd_hold));

  // A one-bit pointer is its own Gray code, so the synchronizers carry the
  // names of the FIFO's pointer stages
  logic wptr, rptr;

  // Write side
  logic [WIDTH-1:0] entry;
  logic             rptr_w;

  (* async_reg = "true" *) logic rptr_gray_meta;

  assign wr_ready = !wr_hold && wptr == rptr_w;

  always_ff @(posedge wr_clk or posedge wr_hold) begin
    if (wr_hold) begin
      rptr_gray_meta <= 1'b0;
      rptr_w         <= 1'b0;
      wptr           <= 1'b0;
    end else begin
      rptr_gray_meta <= rptr;
      rptr_w         <= rptr_gray_meta;
      if (wr_valid && wr_ready) wptr <= !wptr;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_valid && wr_ready) entry <= wr_data;
  end

  // Read side
  logic wptr_r, fetch;

  (* async_reg = "true" *) logic wptr_gray_meta;

  assign fetch = !rd_hold && wptr_r != rptr && (!rd_valid || rd_ready);

  always_ff @(posedge rd_clk or posedge rd_hold) begin
    if (rd_hold) begin
      wptr_gray_meta <= 1'b0;
      wptr_r         <= 1'b0;
      rptr           <= 1'b0;
      rd_valid       <= 1'b0;
    end else begin
      wptr_gray_meta <= wptr;
      wptr_r         <= wptr_gray_meta;
      if (fetch) rptr <= !rptr;

      if (fetch)         rd_valid <= 1'b1;
      else if (rd_ready) rd_valid <= 1'b0;
    end
  end

  // The entry has been stable for at least one read cycle when it is taken
  always_ff @(posedge rd_clk) begin
    if (fetch) rd_data <= entry;
  end

endmodule
