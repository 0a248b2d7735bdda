// Register crossing: order, tags, time-outs and resets of either side
`timescale 1ns/1ps
module tb_reg_crossing #(
  parameter real UNIT_HALF = 5.555
);

  localparam int TIMEOUT_CYCLES = 178;

  logic clk_host = 0, clk_unit = 0;
  logic rst_host = 1, rst_unit = 1;

  always #5.0 clk_host = ~clk_host;
  always #(UNIT_HALF) clk_unit = ~clk_unit;

  logic        req_valid = 0, req_ready, req_write = 0;
  logic [3:0]  req_tag = 0, rsp_tag;
  logic [15:0] req_addr = 0;
  logic [31:0] req_wdata = 0, rsp_rdata;
  logic        rsp_valid, rsp_error, unit_in_reset;

  logic        reg_req_valid, reg_req_ready, reg_req_write;
  logic [15:0] reg_req_addr;
  logic [31:0] reg_req_wdata;
  logic        reg_rsp_valid = 0, reg_rsp_ready, reg_rsp_error = 0;
  logic [31:0] reg_rsp_rdata = 0;

  tgen_reg_crossing dut (
    .clk_host, .rst_host, .req_valid, .req_ready, .req_tag, .req_write, .req_addr, .req_wdata,
    .rsp_valid, .rsp_ready(1'b1), .rsp_tag, .rsp_rdata, .rsp_error, .unit_in_reset,
    .clk_unit, .rst_unit, .reg_req_valid, .reg_req_ready, .reg_req_write, .reg_req_addr,
    .reg_req_wdata, .reg_rsp_valid, .reg_rsp_ready, .reg_rsp_rdata, .reg_rsp_error
  );

  int errors = 0;

  task automatic fail(input string what);
    $display("FAIL at %0t: %s", $realtime, what);
    errors++;
  endtask

  // Bookkeeping by request number, which travels in wdata[31:16] and comes
  // back in rdata[31:16]
  localparam int REQUESTS = 65536;

  realtime performed_at [REQUESTS];
  int      performed_unit_epoch [REQUESTS];
  int      issued_host_epoch [REQUESTS];
  int      refused_unit_epoch [REQUESTS];
  int      unit_epoch = 0, host_epoch = 0;
  realtime host_reset_start = 0.0;

  initial begin
    for (int i = 0; i < REQUESTS; i++) begin
      performed_at[i] = -1.0;
      refused_unit_epoch[i] = -1;
    end
  end

  always @(posedge rst_unit) unit_epoch++;
  always @(posedge rst_host) begin
    host_epoch++;
    host_reset_start = $realtime;
  end

  // Unit model: sixteen 16-bit registers, a ready that comes and goes, and
  // answers in order after a delay. Slow answers outlast the host's time-out.
  logic [15:0] unit_regs [16];
  logic        allow = 0;
  bit          busy = 0;
  int          answer_delay_max = 4;
  bit          slow = 0;
  int          slow_cycles = 400;
  int          unit_cycle = 0;

  typedef struct {
    int          due;
    logic [31:0] rdata;
    logic        error;
  } answer_t;

  answer_t answers [$];
  int      open_answers = 0;

  assign reg_req_ready = !rst_unit && allow && !busy && open_answers < 8;

  always @(posedge clk_unit) begin
    unit_cycle++;
    allow <= ($urandom % 4) != 0;

    if (rst_unit) begin
      answers = {};
      reg_rsp_valid <= 1'b0;
      for (int i = 0; i < 16; i++) unit_regs[i] = '0;
    end else begin
      if (reg_rsp_valid && reg_rsp_ready) reg_rsp_valid <= 1'b0;

      if (reg_req_valid && reg_req_ready) begin
        answer_t     answer;
        int          number;
        logic [3:0]  index;
        number = int'(reg_req_wdata[31:16]);
        index  = reg_req_addr[5:2];
        if (performed_at[number] >= 0.0) fail($sformatf("request %0d performed twice", number));
        performed_at[number]         = $realtime;
        performed_unit_epoch[number] = unit_epoch;
        answer.error = reg_req_addr[15:6] != '0;
        answer.rdata = {16'(number), reg_req_write || answer.error ? 16'h0 : unit_regs[index]};
        if (reg_req_write && !answer.error) unit_regs[index] = reg_req_wdata[15:0];
        answer.due = unit_cycle + (slow ? slow_cycles : 1 + int'($urandom % answer_delay_max));
        answers.push_back(answer);
      end

      if ((!reg_rsp_valid || reg_rsp_ready) && answers.size() != 0 && answers[0].due <= unit_cycle) begin
        reg_rsp_valid <= 1'b1;
        reg_rsp_rdata <= answers[0].rdata;
        reg_rsp_error <= answers[0].error;
        answers.pop_front();
      end
    end
    open_answers = answers.size();
  end

  // Nothing reaches the unit while either side has been in reset for a
  // whole unit cycle
  logic host_was_in_reset = 1, unit_was_in_reset = 1;

  always @(posedge clk_unit) begin
    if ((host_was_in_reset || unit_was_in_reset) && reg_req_valid)
      fail("request offered to the unit during a reset");
    host_was_in_reset <= rst_host;
    unit_was_in_reset <= rst_unit;
  end

  logic host_reset_seen = 1;

  always @(posedge clk_host) begin
    if (host_reset_seen && rst_host && req_ready) fail("host side ready during its reset");
    host_reset_seen <= rst_host;
  end

  // Host master, one access at a time, as the bridge's register master
  typedef enum {IDLE, REQUEST, RESPONSE} master_t;

  master_t     state = IDLE;
  bit          start = 0, done = 0;
  bit          cmd_write;
  logic [15:0] cmd_addr;
  logic [15:0] cmd_value;
  int          cmd_number;
  int          status;
  logic [31:0] result;
  int          timer;
  int          latency;
  int          stale = 0;

  always @(posedge clk_host) begin
    if (rst_host) begin
      state     <= IDLE;
      req_valid <= 1'b0;
      req_tag   <= '0;
      done      <= 1'b0;
    end else begin
      if (rsp_valid && !(state == RESPONSE && rsp_tag == req_tag)) stale++;

      case (state)
        IDLE: if (start && !done) begin
          state     <= REQUEST;
          req_tag   <= req_tag + 1'b1;
          req_write <= cmd_write;
          req_addr  <= cmd_addr;
          req_wdata <= {16'(cmd_number), cmd_value};
          req_valid <= 1'b1;
          timer     <= 0;
          issued_host_epoch[cmd_number] = host_epoch;
        end

        REQUEST: begin
          timer <= timer + 1;
          if (unit_in_reset || timer == TIMEOUT_CYCLES - 1) begin
            req_valid <= 1'b0;
            status    <= unit_in_reset ? 1 : 3;
            latency   <= timer;
            state     <= IDLE;
            done      <= 1'b1;
          end else if (req_ready) begin
            req_valid <= 1'b0;
            state     <= RESPONSE;
          end
        end

        RESPONSE: begin
          timer <= timer + 1;
          if (rsp_valid && rsp_tag == req_tag) begin
            status  <= rsp_error ? 2 : 0;
            result  <= rsp_rdata;
            latency <= timer;
            state   <= IDLE;
            done    <= 1'b1;
          end else if (unit_in_reset || timer == TIMEOUT_CYCLES - 1) begin
            status  <= unit_in_reset ? 1 : 3;
            latency <= timer;
            state   <= IDLE;
            done    <= 1'b1;
          end
        end
      endcase
    end
  end

  int number_next = 1;

  // One access. A host reset during the access ends it with status -1.
  task automatic access(input bit write, input logic [15:0] addr, input logic [15:0] value,
                        output int got_status, output logic [15:0] got_value, output int got_number);
    int epoch;
    epoch = host_epoch;
    got_number = number_next++;
    cmd_write = write; cmd_addr = addr; cmd_value = value; cmd_number = got_number;
    start = 1;
    while (!done && host_epoch == epoch) @(posedge clk_host);
    start = 0;
    if (host_epoch != epoch) begin
      got_status = -1;
      got_value = 'x;
      return;
    end
    got_status = status;
    got_value = result[15:0];
    if (latency > 200) fail($sformatf("request %0d took %0d host cycles", got_number, latency));
    if (status == 0 || status == 2) begin
      if (int'(result[31:16]) != (got_number & 16'hFFFF))
        fail($sformatf("request %0d got the answer of request %0d", got_number, result[31:16]));
    end
    if (status == 1) refused_unit_epoch[got_number] = unit_epoch;
    @(posedge clk_host);
    done = 0;
  endtask

  // Host-side shadow of the unit's registers, with unknown entries after a
  // failed write
  logic [15:0] shadow [16];
  bit          known [16];

  task automatic forget_all(input bit zero);
    for (int i = 0; i < 16; i++) begin
      shadow[i] = '0;
      known[i]  = zero;
    end
  endtask

  // A unit reset returns its registers to zero
  always @(posedge rst_unit) forget_all(1'b0);

  task automatic checked(input bit write, input int index, input logic [15:0] value, input int expect_status);
    int          got;
    logic [15:0] got_value;
    int          number;
    access(write, 16'(index * 4), value, got, got_value, number);
    if (expect_status >= 0 && got != expect_status)
      fail($sformatf("request %0d to register %0d: status %0d, expected %0d", number, index, got, expect_status));
    if (got == 0 && write) begin
      shadow[index] = value;
      known[index]  = 1;
    end else if (got == 0 && !write) begin
      if (known[index] && got_value != shadow[index])
        fail($sformatf("register %0d reads %h, expected %h", index, got_value, shadow[index]));
      shadow[index] = got_value;
      known[index]  = 1;
    end else if (write) begin
      known[index] = 0;
    end
  endtask

  // With any_status set, status 1 and a cut by a host reset are accepted
  task automatic traffic(input int count, input bit any_status = 0);
    for (int i = 0; i < count; i++)
      checked(($urandom % 2) == 1, int'($urandom % 16), 16'($urandom), any_status ? -1 : 0);
  endtask

  task automatic release_unit();
    @(posedge clk_unit);
    #0.1 rst_unit = 0;
  endtask

  task automatic release_host();
    @(posedge clk_host);
    #0.1 rst_host = 0;
  endtask

  `include "tb_reg_crossing_tags.svh"

  int          got, number;
  logic [15:0] value;
  int          round_trip;

  initial begin
    forget_all(1);
    repeat (4) @(posedge clk_host);
    release_host();
    release_unit();
    repeat (10) @(posedge clk_host);

    // Ordinary traffic, and the round trip of a read with a prompt unit
    answer_delay_max = 1;
    checked(1'b0, 3, 16'h0, 0);
    round_trip = latency;
    $display("read round trip with a unit that answers in the next cycle: %0d host cycles from the offer",
             round_trip);
    answer_delay_max = 4;
    traffic(400);

    // A bad offset comes back with the error flag
    access(1'b0, 16'h0100, 16'h0, got, value, number);
    if (got != 2) fail($sformatf("bad offset: status %0d", got));

    // Slow answers time out, fill the tag queue and come back stale
    slow = 1;
    for (int i = 0; i < 6; i++) checked(1'b0, i, 16'h0, 3);
    slow = 0;
    repeat (3000) @(posedge clk_unit);
    if (stale < 4) fail($sformatf("only %0d stale answers after the slow ones", stale));
    traffic(50);

    fifth_behind_a_take();

    // Unit reset in mid-traffic. The access in flight gets status 1 or
    // completes before the reset, and nothing refused is performed later.
    fork
      traffic(60, 1);
      begin
        repeat (300) @(posedge clk_unit);
        #1.3 rst_unit = 1;
        repeat (30) @(posedge clk_unit);
        release_unit();
      end
    join
    forget_all(0);

    // Access offered while the unit is held: refused at once
    rst_unit = 1;
    repeat (5) @(posedge clk_host);
    checked(1'b1, 2, 16'hAAAA, 1);
    checked(1'b0, 2, 16'h0, 1);

    // Access in the first cycle after the unit's reset is seen to end
    release_unit();
    while (unit_in_reset) @(posedge clk_host);
    forget_all(1);
    checked(1'b0, 2, 16'h0, 0);
    checked(1'b1, 2, 16'h1234, 0);
    checked(1'b0, 2, 16'h0, 0);

    // A request parked in the request register when the host resets is
    // dropped, and the unit never performs it
    busy = 1;
    fork
      access(1'b1, 16'h0014, 16'hBEEF, got, value, number);
      begin
        repeat (40) @(posedge clk_host);
        #2.1 rst_host = 1;
      end
    join
    if (got != -1) fail("the parked access ended before the host reset");
    repeat (20) @(posedge clk_unit);
    busy = 0;
    repeat (30) @(posedge clk_host);
    release_host();
    known[5] = 0;

    // Access in the first cycle after the host's reset
    checked(1'b0, 5, 16'h0, 0);

    // An answer made while the host is in reset never reaches it
    answer_delay_max = 1;
    fork
      access(1'b0, 16'h0008, 16'h0, got, value, number);
      begin
        while (!(reg_req_valid && reg_req_ready)) @(posedge clk_unit);
        #1.7 rst_host = 1;
      end
    join
    repeat (60) @(posedge clk_host);
    release_host();
    stale = 0;
    checked(1'b0, 2, 16'h0, 0);
    traffic(20);
    if (stale != 0) fail($sformatf("%0d answers of requests before the host reset reached the host", stale));

    // Host reset in mid-traffic
    answer_delay_max = 4;
    fork
      traffic(80, 1);
      begin
        repeat (500) @(posedge clk_host);
        #3.3 rst_host = 1;
        repeat (20) @(posedge clk_host);
        release_host();
      end
    join
    forget_all(0);
    traffic(100);

    // Both sides reset together
    rst_host = 1;
    rst_unit = 1;
    repeat (10) @(posedge clk_host);
    release_unit();
    release_host();
    forget_all(1);
    traffic(50);

    // Nothing refused in a unit reset was performed after it, and nothing
    // sent before a host reset was performed after the request register had
    // time to empty
    for (int n = 1; n < number_next; n++) begin
      if (refused_unit_epoch[n] >= 0 && performed_at[n] >= 0.0
          && performed_unit_epoch[n] >= refused_unit_epoch[n])
        fail($sformatf("request %0d was refused in a unit reset and performed after it", n));
    end

    if (errors == 0) $display("PASS: %0d requests, read round trip %0d host cycles", number_next - 1, round_trip);
    else $display("FAIL: %0d errors", errors);
    $finish(errors != 0);
  end

  // Requests of an earlier host epoch are not performed once the host reset
  // has lasted two unit cycles
  always @(posedge clk_unit) begin
    if (reg_req_valid && reg_req_ready) begin
      int number;
      number = int'(reg_req_wdata[31:16]);
      if (issued_host_epoch[number] != host_epoch && $realtime - host_reset_start > 4.0 * UNIT_HALF)
        fail($sformatf("request %0d of an earlier host epoch performed after the host reset", number));
    end
  end

  initial begin
    #20ms;
    $display("FAIL: watchdog");
    $finish(1);
  end

endmodule
