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

  logic        peek_done;
  flow_entry_t peek_data;

  logic take, write, read;
  logic [13:0] word;
  logic        counter_word, counter_turn;

  // Request register. The decode, the counter RAM and the settings start
  // from these flops, which are placed with this unit, because the
  // crossing's own flops can sit far away.
  logic        request_valid, request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic [2:0]  request_counter;

  assign reg_req_ready = !rst && (!request_valid || take);

  always_ff @(posedge clk) begin
    if (rst)                request_valid <= 1'b0;
    else if (reg_req_ready) request_valid <= reg_req_valid;
    if (reg_req_valid && reg_req_ready) begin
      request_write   <= reg_req_write;
      request_addr    <= reg_req_addr;
      request_wdata   <= reg_req_wdata;
      counter_word    <= reg_req_addr[15:2] >= 14'd2 && reg_req_addr[15:2] <= 14'd8;
      request_counter <= reg_req_addr[4:2] - 3'd2;
    end
  end

  // A counter access waits for that counter's turn of the shared adder. A
  // request is taken only into an empty response register, which keeps the
  // crossing's ready off the counter RAM's write path.
  assign take  = request_valid && !reg_rsp_valid && (!counter_word || counter_turn);
  assign write = take && request_write;
  assign read  = take && !request_write;
  assign word  = request_addr[15:2];

  // Counters in distributed RAM. One adder visits each counter every seven
  // cycles and adds what arrived since its last visit. A host write replaces
  // the sum, and a counter visited for the first time after reset starts at 0.
  // A visit reads in one cycle and adds and writes back in the next, so the
  // RAM's read and the carry chain sit in different cycles. The two
  // addresses never meet, because the visits rotate over seven counters.
  logic [31:0]         counter [COUNTERS];
  logic [2:0]          visit, write_visit;
  logic [COUNTERS-1:0] unset;
  logic [COUNTERS-1:0][3:0] arrived;
  logic [31:0]         visited, counted;
  logic [3:0]          visit_arrived;

  assign counter_turn = request_counter == write_visit;
  assign counted      = visited + 32'(visit_arrived);

  always_ff @(posedge clk) begin
    counter[write_visit] <= (write && counter_word) ? request_wdata : counted;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      visit         <= '0;
      write_visit   <= '0;
      visited       <= '0;
      visit_arrived <= '0;
      unset         <= '1;
      arrived       <= '0;
    end else begin
      visit         <= (visit == 3'(COUNTERS - 1)) ? 3'd0 : visit + 3'd1;
      write_visit   <= visit;
      visited       <= unset[visit] ? 32'd0 : counter[visit];
      visit_arrived <= arrived[visit];
      unset[visit]  <= 1'b0;
      for (int i = 0; i < COUNTERS; i++)
        arrived[i] <= ((3'(i) == visit) ? 4'd0 : arrived[i]) + 4'(increment[i]);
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
      if (write && word == 14'd0) timeout <= request_wdata[11:0];
      // A SYN with a header extension holds its slot while the reader waits for
      // the second one, so a limit below 2 would stop the port for good
      if (write && word == 14'd1)
        read_ahead_limit <= (request_wdata > 32'd256) ? 9'd256 : (request_wdata < 32'd2) ? 9'd2 : request_wdata[8:0];

      if (write && word == 14'd12) begin
        peek_flow    <= request_wdata[10:0];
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

  // Read words
  logic [31:0] free_word, ahead_word, state_word, timer_word;
  logic [9:0][31:0] peek_word;
  logic [4:0]  peek_index;

  assign peek_index = word[4:0] - 5'd14;

  assign free_word  = {7'd0, free_count[1], 7'd0, free_count[0]};
  assign ahead_word = {7'd0, read_ahead[1], 7'd0, read_ahead[0]};
  assign state_word = {8'd0,
                       peek_data.dir[1].based, peek_data.dir[0].based,
                       peek_data.port[1].queued, peek_data.port[0].queued,
                       peek_data.dir[1].pending, peek_data.dir[0].pending,
                       peek_data.port[1].unsent, peek_data.port[0].unsent,
                       peek_data.port[1].parked, peek_data.port[0].parked,
                       peek_data.port[1].running, peek_data.port[0].running,
                       peek_data.dir[1].done, peek_data.dir[0].done,
                       peek_data.dir[1].learned, peek_data.dir[0].learned,
                       peek_data.nosyn, peek_data.generation, peek_data.state, peek_done};
  assign timer_word = {19'd0, peek_data.successor, peek_data.timer};
  assign peek_word  = {peek_data.dir[1].sent_ack, peek_data.dir[0].sent_ack,
                       peek_data.dir[1].sent_seq, peek_data.dir[0].sent_seq,
                       peek_data.dir[1].ack_progress, peek_data.dir[0].ack_progress,
                       peek_data.dir[1].seq_progress, peek_data.dir[0].seq_progress,
                       peek_data.dir[1].offset, peek_data.dir[0].offset};

  always_comb begin
    known = 1'b1;
    rdata = '0;
    case (word)
      14'd0:  rdata = {20'd0, timeout};
      14'd1:  rdata = {23'd0, read_ahead_limit};
      14'd2, 14'd3, 14'd4, 14'd5, 14'd6, 14'd7, 14'd8: rdata = counted;
      14'd9:  rdata = free_word;
      14'd10: rdata = ahead_word;
      14'd11: rdata = {31'd0, clearing};
      14'd12: rdata = {21'd0, peek_flow};
      14'd13: rdata = state_word;
      14'd14, 14'd15, 14'd16, 14'd17, 14'd18, 14'd19, 14'd20, 14'd21, 14'd22, 14'd23:
              rdata = peek_word[peek_index];
      14'd24: rdata = timer_word;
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
        reg_rsp_error <= !known || request_addr[1:0] != 2'b00 || (request_write && read_only);
      end else if (reg_rsp_ready) begin
        reg_rsp_valid <= 1'b0;
      end
    end
  end

endmodule
