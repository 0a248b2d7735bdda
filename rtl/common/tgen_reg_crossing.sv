// Register request and response crossing between clk_host and a unit's domain.
// Requests and responses travel through one-entry asynchronous FIFOs, because
// the register master has only one access open at a time, and neither side
// accepts a transfer while the other side is in reset. The request tag is kept
// on the unit side and returned with the response, which lets the bridge drop
// an answer that arrives after its time-out.
module tgen_reg_crossing (
  input  logic        clk_host,
  input  logic        rst_host,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [3:0]  req_tag,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [3:0]  rsp_tag,
  output logic [31:0] rsp_rdata,
  output logic        rsp_error,
  output logic        unit_in_reset,

  input  logic        clk_unit,
  input  logic        rst_unit,
  output logic        reg_req_valid,
  input  logic        reg_req_ready,
  output logic        reg_req_write,
  output logic [15:0] reg_req_addr,
  output logic [31:0] reg_req_wdata,
  input  logic        reg_rsp_valid,
  output logic        reg_rsp_ready,
  input  logic [31:0] reg_rsp_rdata,
  input  logic        reg_rsp_error
);

  // Unit reset seen from the host
  tgen_reset_sync #(.STAGES(2)) unit_reset_sync (.clk(clk_host), .arst(rst_unit), .rst(unit_in_reset));

  // Requests
  logic       req_fifo_valid, req_fifo_ready;
  logic [3:0] unit_tag;

  tgen_async_single #(.WIDTH(53)) request_fifo (
    .wr_clk   (clk_host),
    .wr_rst   (rst_host),
    .wr_valid (req_valid),
    .wr_data  ({req_tag, req_write, req_addr, req_wdata}),
    .wr_ready (req_ready),
    .rd_clk   (clk_unit),
    .rd_rst   (rst_unit),
    .rd_valid (req_fifo_valid),
    .rd_data  ({unit_tag, reg_req_write, reg_req_addr, reg_req_wdata}),
    .rd_ready (req_fifo_ready)
  );

  // Tags of accepted requests, in order. A request that timed out can still
  // be open in the unit when the next one arrives.
  logic [3:0] tag_queue [4];
  logic [2:0] tag_head, tag_tail;
  logic       tag_full, tag_push, tag_pop;

  assign reg_req_valid  = req_fifo_valid && !tag_full;
  assign req_fifo_ready = reg_req_ready && !tag_full;

  // Responses
  logic rsp_fifo_ready;

  // A unit answers only requests it has taken, so the tag queue is never
  // empty when a response arrives
  assign reg_rsp_ready = rsp_fifo_ready;

  assign tag_push = reg_req_valid && reg_req_ready;
  assign tag_pop  = reg_rsp_valid && reg_rsp_ready;

  // Full is registered from the next pointers, which keeps the subtraction
  // out of the unit's request decode
  always_ff @(posedge clk_unit) begin
    if (rst_unit) begin
      tag_head <= '0;
      tag_tail <= '0;
      tag_full <= 1'b0;
    end else begin
      if (tag_push) begin
        tag_queue[tag_tail[1:0]] <= unit_tag;
        tag_tail <= tag_tail + 1'b1;
      end
      if (tag_pop) tag_head <= tag_head + 1'b1;
      tag_full <= 3'(tag_tail + 3'(tag_push) - tag_head - 3'(tag_pop)) == 3'd4;
    end
  end

  tgen_async_single #(.WIDTH(37)) response_fifo (
    .wr_clk   (clk_unit),
    .wr_rst   (rst_unit),
    .wr_valid (reg_rsp_valid),
    .wr_data  ({tag_queue[tag_head[1:0]], reg_rsp_rdata, reg_rsp_error}),
    .wr_ready (rsp_fifo_ready),
    .rd_clk   (clk_host),
    .rd_rst   (rst_host),
    .rd_valid (rsp_valid),
    .rd_data  ({rsp_tag, rsp_rdata, rsp_error}),
    .rd_ready (rsp_ready)
  );

endmodule
