// Register request and response crossing between clk_host and a unit's domain.
// Requests and responses travel through one-entry asynchronous FIFOs, because
// the register master has only one access open at a time, and neither side
// accepts a transfer while the other side is in reset. On the unit side a
// request register and a response holding register sit between the FIFOs and
// the unit, so the unit sees only flops and its handshake reaches no FIFO or
// tag state in the same cycle. The request tag is kept on the unit side and
// returned with the response, which lets the bridge drop a late answer.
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

  // Either reset seen from the unit side, released with the FIFOs' own holds
  logic unit_hold;

  tgen_reset_sync #(.STAGES(2)) unit_hold_sync (.clk(clk_unit), .arst(rst_host | rst_unit), .rst(unit_hold));

  // Requests
  logic        req_fifo_valid, req_fifo_ready;
  logic        fifo_write;
  logic [15:0] fifo_addr;
  logic [31:0] fifo_wdata;
  logic [3:0]  fifo_tag;

  tgen_async_single #(.WIDTH(53)) request_fifo (
    .wr_clk   (clk_host),
    .wr_rst   (rst_host),
    .wr_valid (req_valid),
    .wr_data  ({req_tag, req_write, req_addr, req_wdata}),
    .wr_ready (req_ready),
    .rd_clk   (clk_unit),
    .rd_rst   (rst_unit),
    .rd_valid (req_fifo_valid),
    .rd_data  ({fifo_tag, fifo_write, fifo_addr, fifo_wdata}),
    .rd_ready (req_fifo_ready)
  );

  // Tags of requests that the unit has taken, in order. A request that timed
  // out can still be open in the unit when the next one arrives.
  logic [3:0] tag_queue [4];
  logic [2:0] tag_head, tag_tail;
  logic       tag_full, tag_push, tag_pop;

  // Request register. It is loaded only while empty, with no take still to
  // be pushed and room in the tag queue, so every decision here is made from
  // flops. A take is pushed a cycle late, which is why the register is not
  // loaded again in that cycle. The hold empties the register on the next
  // edge, and a take in that edge is still pushed, because the unit answers it.
  logic       request_taken;
  logic [3:0] request_tag;

  assign req_fifo_ready = !unit_hold && !reg_req_valid && !request_taken && !tag_full;

  always_ff @(posedge clk_unit) begin
    if (unit_hold)                             reg_req_valid <= 1'b0;
    else if (req_fifo_valid && req_fifo_ready) reg_req_valid <= 1'b1;
    else if (reg_req_ready)                    reg_req_valid <= 1'b0;

    request_taken <= !rst_unit && reg_req_valid && reg_req_ready;
  end

  always_ff @(posedge clk_unit) begin
    if (req_fifo_valid && req_fifo_ready) begin
      request_tag   <= fifo_tag;
      reg_req_write <= fifo_write;
      reg_req_addr  <= fifo_addr;
      reg_req_wdata <= fifo_wdata;
    end
  end

  // Response holding register. While either side is in reset the response
  // FIFO takes nothing, so an answer is dropped here with its tag rather than
  // delivered to a host that has forgotten the request.
  logic        answer_valid, answer_error, answer_leaves;
  logic [31:0] answer_rdata;
  logic        rsp_fifo_ready;

  assign reg_rsp_ready = !answer_valid;
  assign answer_leaves = answer_valid && (rsp_fifo_ready || unit_hold);

  always_ff @(posedge clk_unit) begin
    if (rst_unit) begin
      answer_valid <= 1'b0;
    end else begin
      if (reg_rsp_valid && !answer_valid) answer_valid <= 1'b1;
      else if (answer_leaves)             answer_valid <= 1'b0;
    end
    if (reg_rsp_valid && !answer_valid) begin
      answer_rdata <= reg_rsp_rdata;
      answer_error <= reg_rsp_error;
    end
  end

  // The tag queue follows the unit, whose open requests survive a host reset.
  // A unit answers only requests it has taken, so the queue is never empty
  // when an answer leaves.
  assign tag_push = request_taken;
  assign tag_pop  = answer_leaves;

  // Full is registered from the next pointers
  always_ff @(posedge clk_unit) begin
    if (rst_unit) begin
      tag_head <= '0;
      tag_tail <= '0;
      tag_full <= 1'b0;
    end else begin
      if (tag_push) begin
        tag_queue[tag_tail[1:0]] <= request_tag;
        tag_tail <= tag_tail + 1'b1;
      end
      if (tag_pop) tag_head <= tag_head + 1'b1;
      tag_full <= 3'(tag_tail + 3'(tag_push) - tag_head - 3'(tag_pop)) == 3'd4;
    end
  end

  tgen_async_single #(.WIDTH(37)) response_fifo (
    .wr_clk   (clk_unit),
    .wr_rst   (rst_unit),
    .wr_valid (answer_valid && !unit_hold),
    .wr_data  ({tag_queue[tag_head[1:0]], answer_rdata, answer_error}),
    .wr_ready (rsp_fifo_ready),
    .rd_clk   (clk_host),
    .rd_rst   (rst_host),
    .rd_valid (rsp_valid),
    .rd_data  ({rsp_tag, rsp_rdata, rsp_error}),
    .rd_ready (rsp_ready)
  );

endmodule
