// Gating engine registers: settings, counters and the flow-table peek
module tgen_engine_regs
  import tgen_engine_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        reg_req_valid,
  output logic        reg_req_ready,
  input  logic        reg_req_write,
  input  logic [15:0] reg_req_addr,
  input  logic [31:0] reg_req_wdata,
  output logic        reg_rsp_valid,
  input  logic        reg_rsp_ready,
  output logic [31:0] reg_rsp_rdata,
  output logic        reg_rsp_error,

  output logic [11:0] timeout,
  output logic [8:0]  read_ahead_limit,

  // Counter increments, in register order from "opened"
  input  logic [6:0]  increment,

  output logic        peek_pending,
  output logic [10:0] peek_flow,
  input  logic        peek_taken,
  input  logic        peek_capture,
  input  flow_entry_t peek_entry,

  input  logic [1:0][8:0] free_count,
  input  logic [1:0][8:0] read_ahead,
  input  logic        clearing
);

  localparam int COUNTERS = 7;

  logic [31:0] counter [COUNTERS];
  logic        peek_done;
  flow_entry_t peek_data;

  logic take, write, read;
  logic [13:0] word;

  assign reg_req_ready = !rst && (!reg_rsp_valid || reg_rsp_ready);
  assign take  = reg_req_valid && reg_req_ready;
  assign write = take && reg_req_write;
  assign read  = take && !reg_req_write;
  assign word  = reg_req_addr[15:2];

  // Counters, a host write wins over the increment of its cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < COUNTERS; i++) counter[i] <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (write && word == 14'(2 + i)) counter[i] <= reg_req_wdata;
        else if (increment[i])           counter[i] <= counter[i] + 32'd1;
      end
    end
  end

  // Settings and peek
  always_ff @(posedge clk) begin
    if (rst) begin
      timeout          <= 12'd100;
      read_ahead_limit <= 9'd96;
      peek_pending     <= 1'b0;
      peek_done        <= 1'b0;
      peek_flow        <= '0;
      peek_data        <= '0;
    end else begin
      if (write && word == 14'd0) timeout <= reg_req_wdata[11:0];
      if (write && word == 14'd1) read_ahead_limit <= (reg_req_wdata > 32'd256) ? 9'd256 : reg_req_wdata[8:0];

      if (write && word == 14'd12) begin
        peek_flow    <= reg_req_wdata[10:0];
        peek_pending <= 1'b1;
        peek_done    <= 1'b0;
      end else if (peek_taken) begin
        peek_pending <= 1'b0;
      end

      if (peek_capture) begin
        peek_data <= peek_entry;
        peek_done <= 1'b1;
      end
    end
  end

  // Read data
  logic [31:0] rdata;
  logic        known, read_only;

  assign read_only = word == 14'd9 || word == 14'd10 || word == 14'd11 || (word >= 14'd13 && word <= 14'd24);

  always_comb begin
    known = 1'b1;
    rdata = '0;
    case (word)
      14'd0:  rdata = {20'd0, timeout};
      14'd1:  rdata = {23'd0, read_ahead_limit};
      14'd2, 14'd3, 14'd4, 14'd5, 14'd6, 14'd7, 14'd8: rdata = counter[word[2:0] - 3'd2];
      14'd9:  rdata = {7'd0, free_count[1], 7'd0, free_count[0]};
      14'd10: rdata = {7'd0, read_ahead[1], 7'd0, read_ahead[0]};
      14'd11: rdata = {31'd0, clearing};
      14'd12: rdata = {21'd0, peek_flow};
      14'd13: rdata = {12'd0,
                       peek_data.dir[1].pending, peek_data.dir[0].pending,
                       peek_data.port[1].unsent, peek_data.port[0].unsent,
                       peek_data.port[1].parked, peek_data.port[0].parked,
                       peek_data.port[1].running, peek_data.port[0].running,
                       peek_data.dir[1].done, peek_data.dir[0].done,
                       peek_data.dir[1].learned, peek_data.dir[0].learned,
                       peek_data.nosyn, peek_data.generation, peek_data.state, peek_done};
      14'd14: rdata = peek_data.dir[0].offset;
      14'd15: rdata = peek_data.dir[1].offset;
      14'd16: rdata = peek_data.dir[0].seq_progress;
      14'd17: rdata = peek_data.dir[1].seq_progress;
      14'd18: rdata = peek_data.dir[0].ack_progress;
      14'd19: rdata = peek_data.dir[1].ack_progress;
      14'd20: rdata = peek_data.dir[0].sent_seq;
      14'd21: rdata = peek_data.dir[1].sent_seq;
      14'd22: rdata = peek_data.dir[0].sent_ack;
      14'd23: rdata = peek_data.dir[1].sent_ack;
      14'd24: rdata = {19'd0, peek_data.successor, peek_data.timer};
      default: known = 1'b0;
    endcase
  end

  // Every request gets one response
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_rsp_valid <= 1'b0;
      reg_rsp_rdata <= '0;
      reg_rsp_error <= 1'b0;
    end else begin
      if (take) begin
        reg_rsp_valid <= 1'b1;
        reg_rsp_rdata <= read ? rdata : 32'd0;
        reg_rsp_error <= !known || reg_req_addr[1:0] != 2'b00 || (reg_req_write && read_only);
      end else if (reg_rsp_ready) begin
        reg_rsp_valid <= 1'b0;
      end
    end
  end

endmodule
