// Register bus master. It serves one request from the receiver queue at a time,
// so accesses are never reordered, and handles units 0x00 and 0x0D locally and
// 0x01..0x0C through their crossings. A remote request ends early if its unit
// is in reset, or after TIMEOUT_CYCLES, and responses with a stale tag are dropped.
module tgen_host_reg_master #(
  parameter int TIMEOUT_CYCLES = 178
) (
  input  logic               clk,
  input  logic               rst,

  input  logic               request_valid,
  input  logic               request_write,
  input  logic [31:0]        request_addr,
  input  logic [31:0]        request_wdata,
  output logic               request_pop,

  output logic [12:1]        reg_req_valid,
  input  logic [12:1]        reg_req_ready,
  output logic [12:1][3:0]   reg_req_tag,
  output logic [12:1]        reg_req_write,
  output logic [12:1][15:0]  reg_req_addr,
  output logic [12:1][31:0]  reg_req_wdata,
  input  logic [12:1]        reg_rsp_valid,
  output logic [12:1]        reg_rsp_ready,
  input  logic [12:1][3:0]   reg_rsp_tag,
  input  logic [12:1][31:0]  reg_rsp_rdata,
  input  logic [12:1]        reg_rsp_error,
  input  logic [12:1]        unit_in_reset,

  output logic               local_global_valid,
  output logic               local_flash_valid,
  output logic               local_write,
  output logic [15:0]        local_addr,
  output logic [31:0]        local_wdata,
  input  logic               local_global_done,
  input  logic [31:0]        local_global_rdata,
  input  logic               local_global_error,
  input  logic               local_flash_done,
  input  logic [31:0]        local_flash_rdata,
  input  logic               local_flash_error,

  input  logic               response_space,
  output logic               response_push,
  output logic [31:0]        response_addr,
  output logic [31:0]        response_data,
  output logic [1:0]         response_status,

  output logic               count_timeout,
  output logic               count_stale
);

  import tgen_pkg::*;

  localparam logic [1:0] STATUS_OK       = 2'd0;
  localparam logic [1:0] STATUS_IN_RESET = 2'd1;
  localparam logic [1:0] STATUS_NO_UNIT  = 2'd2;
  localparam logic [1:0] STATUS_TIMEOUT  = 2'd3;

  typedef enum logic [2:0] {IDLE, DECODE, LOCAL, REMOTE_REQ, REMOTE_RSP, DONE} state_t;

  state_t      state;
  logic        write;
  logic [31:0] addr, wdata, rdata;
  logic [1:0]  status;
  logic [3:0]  tag;
  logic [7:0]  timer;
  logic        expired;

  logic [7:0]  addr_unit;

  assign addr_unit   = addr[23:16];
  assign expired     = timer == 8'(TIMEOUT_CYCLES - 1);
  assign request_pop = state == IDLE && request_valid && response_space;

  // Selected crossing, as a one-hot mask to keep the compares parallel
  logic [12:1] select, tag_equal, taken;
  logic        sel_in_reset, sel_req_ready, sel_match;

  always_comb begin
    for (int u = 1; u <= 12; u++) tag_equal[u] = reg_rsp_tag[u] == tag;
  end

  assign taken         = state == REMOTE_RSP ? reg_rsp_valid & tag_equal & select : '0;
  assign sel_in_reset  = |(unit_in_reset & select);
  assign sel_req_ready = |(reg_req_ready & reg_req_valid);
  assign sel_match     = |taken;

  logic [31:0] selected_rdata;

  always_comb begin
    selected_rdata = '0;
    for (int u = 1; u <= 12; u++) selected_rdata |= select[u] ? reg_rsp_rdata[u] : 32'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state              <= IDLE;
      reg_req_valid      <= '0;
      local_global_valid <= 1'b0;
      local_flash_valid  <= 1'b0;
      tag                <= '0;
      timer              <= '0;
      select             <= '0;
    end else begin
      local_global_valid <= 1'b0;
      local_flash_valid  <= 1'b0;

      if (state == REMOTE_REQ || state == REMOTE_RSP) timer <= timer + 1'b1;
      else                                            timer <= '0;

      case (state)
        IDLE: begin
          if (request_pop) state <= DECODE;
        end

        DECODE: begin
          if (addr_unit == UNIT_GLOBAL) begin
            state              <= LOCAL;
            local_global_valid <= 1'b1;
          end else if (addr_unit == UNIT_FLASH) begin
            state             <= LOCAL;
            local_flash_valid <= 1'b1;
          end else if (addr_unit < UNIT_FLASH) begin
            state <= REMOTE_REQ;
            for (int u = 1; u <= 12; u++) select[u] <= addr_unit[3:0] == 4'(u);
            tag   <= tag + 1'b1;
          end else begin
            state  <= DONE;
            rdata  <= '0;
            status <= STATUS_NO_UNIT;
          end
        end

        LOCAL: begin
          if (local_global_done) begin
            state  <= DONE;
            rdata  <= local_global_rdata;
            status <= local_global_error ? STATUS_NO_UNIT : STATUS_OK;
          end else if (local_flash_done) begin
            state  <= DONE;
            rdata  <= local_flash_rdata;
            status <= local_flash_error ? STATUS_NO_UNIT : STATUS_OK;
          end
        end

        // The request is withdrawn if the unit goes into reset or the time-out
        // runs out before the crossing took it. The crossing is a FIFO that only
        // writes on valid and ready, so withdrawing is harmless there.
        REMOTE_REQ: begin
          reg_req_valid <= select;
          if (sel_in_reset || expired) begin
            state               <= DONE;
            reg_req_valid <= '0;
            rdata               <= '0;
            status              <= sel_in_reset ? STATUS_IN_RESET : STATUS_TIMEOUT;
          end else if (sel_req_ready) begin
            state               <= REMOTE_RSP;
            reg_req_valid <= '0;
          end
        end

        REMOTE_RSP: begin
          if (sel_match) begin
            state  <= DONE;
            rdata  <= selected_rdata;
            status <= |(reg_rsp_error & select) ? STATUS_NO_UNIT : STATUS_OK;
          end else if (sel_in_reset || expired) begin
            state  <= DONE;
            rdata  <= '0;
            status <= sel_in_reset ? STATUS_IN_RESET : STATUS_TIMEOUT;
          end
        end

        DONE: state <= IDLE;

        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (request_pop) begin
      write <= request_write;
      addr  <= request_addr;
      wdata <= request_wdata;
    end
  end

  // Crossing requests, shared by every unit
  always_comb begin
    for (int u = 1; u <= 12; u++) begin
      reg_req_tag[u]   = tag;
      reg_req_write[u] = write;
      reg_req_addr[u]  = addr[15:0];
      reg_req_wdata[u] = wdata;
    end
  end

  assign reg_rsp_ready = '1;

  // Local units
  assign local_write = write;
  assign local_addr  = addr[15:0];
  assign local_wdata = wdata;

  // Responses
  assign response_push   = state == DONE && !write;
  assign response_addr   = addr;
  assign response_data   = rdata;
  assign response_status = status;

  assign count_timeout = (state == REMOTE_REQ || state == REMOTE_RSP) && expired && !sel_in_reset
                         && !(state == REMOTE_RSP && sel_match);

  // Stale responses, from any unit
  assign count_stale = |(reg_rsp_valid & ~taken);

endmodule
