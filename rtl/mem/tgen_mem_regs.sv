// Register unit 0x01, memory
//
// Offsets (bytes):
//   0x00 + 0x10*p  REPLAY_BASE[p]     rw  replay ring base, bits [26:8]
//   0x04 + 0x10*p  REPLAY_SIZE[p]     rw  replay ring size, bits [27:8], a power of two up to 16 MB
//   0x08 + 0x10*p  REPLAY_WRITE[p]    ro  committed write pointer, byte offset
//   0x0C + 0x10*p  REPLAY_READ[p]     ro  read pointer, byte offset
//   0x40 + 0x10*p  CAPTURE_BASE[p]    rw
//   0x44 + 0x10*p  CAPTURE_SIZE[p]    rw
//   0x48 + 0x10*p  CAPTURE_WRITE[p]   ro
//   0x4C + 0x10*p  CAPTURE_READ[p]    ro
//   0x80, 0x84     FILL_BLOCKS[c]     ro  blocks accepted
//   0x88, 0x8C     FILL_ERRORS[c]     ro  blocks dropped
//   0x90           STATUS             [1:0] fill error (w1c), [8] SDRAM ready, [9] running
//   0x94           CREDITS            ro  {channel 1, channel 0}
//   0xA0 + 4*p     CAPTURE_DROPPED[p] ro
//   0xB0 + 4*p     REPLAY_RECORDS[p]  ro  record messages sent
//   0xC0 + 4*p     DRAIN_BLOCKS[p]    ro  capture blocks sent
//   0xD0           REFRESH_COUNT      ro
module tgen_mem_regs
  import tgen_mem_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 reg_req_valid,
  output logic                 reg_req_ready,
  input  logic                 reg_req_write,
  input  logic [15:0]          reg_req_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  // Only the bits of the base, size and status fields are stored
  input  logic [31:0]          reg_req_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 reg_rsp_valid,
  input  logic                 reg_rsp_ready,
  output logic [31:0]          reg_rsp_rdata,
  output logic                 reg_rsp_error,

  // Ring configuration, the base of ring {capture, port} read without a clock
  input  logic [2:0]           base_ring,
  output logic [LINE_BITS-1:0] ring_base,
  output logic [RING_BITS-1:0] replay_mask  [4],
  output logic [RING_BITS-1:0] capture_mask [4],

  // Ring pointers
  input  logic [RING_BITS-1:0] replay_write  [4],
  input  logic [RING_BITS-1:0] replay_read   [4],
  input  logic [RING_BITS-1:0] capture_write [4],
  input  logic [RING_BITS-1:0] capture_read  [4],

  // Events and status
  input  logic [1:0]           fill_block_done,
  input  logic [1:0]           fill_block_error,
  input  logic [3:0]           capture_dropped,
  input  logic [3:0]           replay_record,
  input  logic [3:0]           drain_block,
  input  logic                 refresh_strobe,
  input  logic [15:0]          credits [2],
  input  logic                 sdram_ready,
  input  logic                 running,
  output logic [1:0]           fill_error
);

  // Counters live in LUT RAM indexed by offset[6:2]. Events wait in small
  // queued counts, and a sweep adds one queued count to its RAM word per
  // cycle, so a full pass takes SWEEP cycles and a read lags its events by at
  // most that. A host read of a counter borrows the RAM's read port for one
  // cycle, and the sweep waits in that cycle.
  localparam int SWEEP = 21;

  // Capture drops can come in every cycle, and a pass with host reads takes up
  // to 32 cycles, so they keep six bits. Every other event is at least 16
  // cycles apart and keeps two.
  localparam logic [SWEEP-1:0] WIDE_EVENTS = 21'h00_0F00;

  logic [SWEEP-1:0] events;
  logic [5:0]       queued [SWEEP];
  logic [4:0]       sweep, update_index, counter_raddr;
  logic [5:0]       update_add;
  logic [31:0]      update_value, counter_rdata;
  logic             clearing, update_write, sweep_hold;
  logic [31:0]      counters [32];
  logic [1:0]       fill_sticky;

  assign fill_error = fill_sticky;

  // A request is taken into registers and decoded in the next cycle. A ring
  // write lands in the cycle after that, and the response leaves a cycle later.
  logic        take, decoding, pending, answer;
  logic        request_write, request_ring, request_size;
  logic [15:0] request_addr;
  logic [19:0] request_lines;
  logic [1:0]  request_clear;
  logic        write_held, ring_held, pointer_held, read_error_held;
  logic [1:0]  kind_held;
  logic [31:0] value_held, ring_value_held, counter_value_held;

  always_comb begin
    events        = '0;
    events[1:0]   = fill_block_done;
    events[3:2]   = fill_block_error;
    events[11:8]  = capture_dropped;
    events[15:12] = replay_record;
    events[19:16] = drain_block;
    events[20]    = refresh_strobe;
  end

  assign counter_raddr = sweep_hold ? request_addr[6:2] : sweep;
  assign counter_rdata = counters[counter_raddr];

  always_ff @(posedge clk) begin
    for (int k = 0; k < SWEEP; k++) begin
      if (rst) queued[k] <= '0;
      else if (sweep == 5'(k) && !sweep_hold) queued[k] <= 6'(events[k]);
      else queued[k] <= (queued[k] + 6'(events[k])) & (WIDE_EVENTS[k] ? 6'h3F : 6'h03);
    end

    update_index <= sweep;
    update_add   <= queued[sweep];
    update_value <= clearing ? 32'd0 : counter_rdata;
    update_write <= !sweep_hold;

    if (rst) begin
      sweep    <= '0;
      clearing <= 1'b1;
    end else if (!sweep_hold) begin
      sweep <= sweep == 5'(SWEEP - 1) ? 5'd0 : sweep + 1'b1;
      if (sweep == 5'(SWEEP - 1)) clearing <= 1'b0;
    end
  end

  // The first pass after reset writes the queued counts over whatever the RAM held
  always_ff @(posedge clk) begin
    if (update_write) counters[update_index] <= update_value + 32'(update_add);
  end

  // Ring bases and sizes as written, for reads, in LUT RAM indexed by
  // {offset[6], offset[5:4], offset[2]}. The clearing pass writes the reset values.
  logic [19:0] shadow [16];
  logic [3:0]  shadow_waddr, shadow_raddr;
  logic [19:0] shadow_wdata, shadow_default;
  logic        shadow_we;

  always_comb begin
    if (sweep[0]) shadow_default = 20'h1_0000;
    else shadow_default = {1'b0, sweep[3], sweep[2:1], 16'd0};
  end

  // Ring pointers of a read, by {capture, read side} and ring
  logic [RING_BITS-1:0] pointers [4][4];
  logic [RING_BITS-1:0] pointer_pick [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pointers[0][p] = replay_write[p];
      pointers[1][p] = replay_read[p];
      pointers[2][p] = capture_write[p];
      pointers[3][p] = capture_read[p];
    end
  end

  // Request decode, from the registers of the taken request
  logic [1:0] ring;
  logic       read_error;

  assign take         = reg_req_valid && reg_req_ready;
  assign ring         = request_addr[5:4];
  assign shadow_raddr = {request_addr[6], ring, request_addr[2]};

  always_comb begin
    read_error = request_addr[15:8] != 8'h00 || request_addr[1:0] != 2'b00;
    if (request_addr[7]) begin
      case (request_addr[6:2])
        5'h00, 5'h01, 5'h02, 5'h03, 5'h04, 5'h05,
        5'h08, 5'h09, 5'h0A, 5'h0B, 5'h0C, 5'h0D, 5'h0E, 5'h0F,
        5'h10, 5'h11, 5'h12, 5'h13, 5'h14: ;
        default: read_error = 1'b1;
      endcase
    end
  end

  // A ring size must be a power of two from two lines to 16 MB. Any other value
  // is refused with an error and the size stays as it was. The single set bit
  // is found by groups of four rather than by a subtraction, which would put a
  // carry chain ahead of the error flag.
  function automatic logic single_bit(input logic [15:0] value);
    logic [3:0] any, many;
    for (int g = 0; g < 4; g++) begin
      any[g]  = value[4*g +: 4] != 4'd0;
      many[g] = (value[4*g +: 4] & (value[4*g +: 4] - 4'd1)) != 4'd0;
    end
    return any != 4'd0 && many == 4'd0 && (any & (any - 4'd1)) == 4'd0;
  endfunction

  logic                 config_write, size_good;
  logic [14:0]          size_less;
  logic                 config_held, config_capture, config_size;
  logic [1:0]           config_ring;
  logic [19:0]          config_data;
  logic [RING_BITS-1:0] config_mask;

  assign size_less    = request_lines[15:1] - 1'b1;
  assign size_good    = request_lines[19:17] == 3'd0 && !request_lines[0] && single_bit(request_lines[16:1]);
  assign config_write = request_ring && (!request_size || size_good);

  assign shadow_we    = clearing ? !sweep[4] : config_held;
  assign shadow_waddr = clearing ? sweep[3:0] : shadow_raddr;
  assign shadow_wdata = clearing ? shadow_default : config_data;

  // The arbiter reads the bases from a copy of their half of the shadow
  logic [LINE_BITS-1:0] bases [8];

  always_ff @(posedge clk) begin
    if (shadow_we) shadow[shadow_waddr] <= shadow_wdata;
    if (shadow_we && !shadow_waddr[0]) bases[shadow_waddr[3:1]] <= shadow_wdata[LINE_BITS-1:0];
  end

  assign ring_base = bases[base_ring];

  // Ready is a register of its own. It falls with every request taken and
  // rises when the response is taken or the clearing pass ends.
  always_ff @(posedge clk) begin
    if (rst) reg_req_ready <= 1'b0;
    else if (take) reg_req_ready <= 1'b0;
    else if (clearing ? sweep == 5'(SWEEP - 1) : reg_rsp_valid && reg_rsp_ready) reg_req_ready <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      request_write <= reg_req_write;
      request_addr  <= reg_req_addr;
      // Ring writes are told apart from the address as it is taken
      request_ring  <= reg_req_write && reg_req_addr[15:7] == 9'd0 && reg_req_addr[3] == 1'b0
                       && reg_req_addr[1:0] == 2'b00;
      request_size  <= reg_req_write && reg_req_addr[15:7] == 9'd0 && reg_req_addr[3:0] == 4'h4;
      request_lines <= reg_req_wdata[27:8];
      request_clear <= reg_req_wdata[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int p = 0; p < 4; p++) begin
        replay_mask[p]  <= '1;
        capture_mask[p] <= '1;
        pointer_pick[p] <= '0;
      end
      fill_sticky     <= '0;
      config_held     <= 1'b0;
      config_capture  <= 1'b0;
      config_size     <= 1'b0;
      config_ring     <= '0;
      config_data     <= '0;
      config_mask     <= '0;
      decoding        <= 1'b0;
      pending         <= 1'b0;
      answer          <= 1'b0;
      sweep_hold      <= 1'b0;
      write_held      <= 1'b0;
      ring_held       <= 1'b0;
      pointer_held    <= 1'b0;
      kind_held       <= '0;
      read_error_held <= 1'b0;
      value_held      <= '0;
      ring_value_held <= '0;
      counter_value_held <= '0;
      reg_rsp_valid   <= 1'b0;
      reg_rsp_rdata   <= '0;
      reg_rsp_error   <= 1'b0;
    end else begin
      fill_sticky <= fill_sticky | fill_block_error;

      if (reg_rsp_valid && reg_rsp_ready) reg_rsp_valid <= 1'b0;

      decoding   <= take;
      pending    <= decoding;
      answer     <= pending;
      sweep_hold <= decoding && request_addr[7] && !request_write;

      // Decode
      if (decoding) begin
        write_held      <= request_write;
        ring_held       <= !request_addr[7] || request_addr[6:3] == 4'h2;
        pointer_held    <= !request_addr[7] && request_addr[3];
        kind_held       <= {request_addr[6], request_addr[2]};
        read_error_held <= read_error || (request_size && !size_good);
        for (int k = 0; k < 4; k++) pointer_pick[k] <= pointers[k][ring];
        if (request_addr[7] && request_addr[2]) value_held <= {credits[1], credits[0]};
        else if (request_addr[7]) value_held <= {22'd0, running, sdram_ready, 6'd0, fill_sticky};
        else value_held <= {4'd0, shadow[shadow_raddr], 8'd0};

        config_held    <= config_write;
        config_capture <= request_addr[6];
        config_size    <= request_addr[2];
        config_ring    <= ring;
        config_data    <= request_addr[2] ? request_lines : {1'b0, request_lines[18:0]};
        config_mask    <= {size_less, 3'b111};

        if (request_write && request_addr == 16'h0090) begin
          fill_sticky <= (fill_sticky & ~request_clear) | fill_block_error;
        end
      end

      // Ring write and read value
      if (pending) begin
        config_held <= 1'b0;
        if (config_held && config_size) begin
          if (config_capture) capture_mask[config_ring] <= config_mask;
          else replay_mask[config_ring] <= config_mask;
        end
        if (pointer_held) ring_value_held <= {8'd0, pointer_pick[kind_held], 6'd0};
        else ring_value_held <= value_held;
      end

      // Response
      counter_value_held <= counter_rdata;
      if (answer) begin
        reg_rsp_valid <= 1'b1;
        reg_rsp_error <= read_error_held;
        if (write_held || read_error_held) reg_rsp_rdata <= '0;
        else if (ring_held) reg_rsp_rdata <= ring_value_held;
        else reg_rsp_rdata <= counter_value_held;
      end
    end
  end

endmodule
