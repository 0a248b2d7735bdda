// Register unit 0x01, memory
//
// Offsets (bytes):
//   0x00 + 0x10*p  REPLAY_BASE[p]     rw  replay ring base, bits [26:8]
//   0x04 + 0x10*p  REPLAY_SIZE[p]     rw  replay ring size, bits [27:8], a power of two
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

  // Ring configuration
  output logic [LINE_BITS-1:0] replay_base  [4],
  output logic [RING_BITS-1:0] replay_mask  [4],
  output logic [LINE_BITS-1:0] capture_base [4],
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
  input  logic                 running
);

  // Counters live in LUT RAM indexed by offset[6:2]. Events wait in small
  // queued counts, and a sweep adds one queued count to its RAM word per
  // cycle, so a full pass takes SWEEP cycles and a read lags its events by at
  // most that. The host reads a second copy of the RAM, written alongside.
  localparam int SWEEP = 21;

  logic [SWEEP-1:0] events;
  logic [4:0]       queued [SWEEP];
  logic [4:0]       sweep, update_index;
  logic [4:0]       update_add;
  logic [31:0]      update_value;
  logic             clearing, update_clear;
  logic [31:0]      counters      [32];
  logic [31:0]      counters_host [32];
  logic [1:0]       fill_sticky;

  always_comb begin
    events        = '0;
    events[1:0]   = fill_block_done;
    events[3:2]   = fill_block_error;
    events[11:8]  = capture_dropped;
    events[15:12] = replay_record;
    events[19:16] = drain_block;
    events[20]    = refresh_strobe;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SWEEP; k++) begin
      if (rst) queued[k] <= '0;
      else if (sweep == 5'(k)) queued[k] <= 5'(events[k]);
      else queued[k] <= queued[k] + 5'(events[k]);
    end

    update_index <= sweep;
    update_add   <= queued[sweep];
    update_value <= counters[sweep];
    update_clear <= clearing;

    if (rst) begin
      sweep    <= '0;
      clearing <= 1'b1;
    end else begin
      sweep <= sweep == 5'(SWEEP - 1) ? 5'd0 : sweep + 1'b1;
      if (sweep == 5'(SWEEP - 1)) clearing <= 1'b0;
    end
  end

  // The first pass after reset writes the queued counts over whatever the RAM held
  always_ff @(posedge clk) begin
    counters[update_index]      <= (update_clear ? 32'd0 : update_value) + 32'(update_add);
    counters_host[update_index] <= (update_clear ? 32'd0 : update_value) + 32'(update_add);
  end

  // Size in lines from the line part of a ring mask, its lowest clear bit
  function automatic logic [19:0] mask_size(input logic [19:0] lines);
    return ~lines & {lines[18:0], 1'b1};
  endfunction

  // Register access. A read is answered a cycle after it is taken, because the
  // ring and counter selects are registered before the final one.
  logic [31:0] ring_value, counter_value;
  logic [31:0] ring_value_held, counter_value_held;
  logic        read_error, read_error_held, ring_held, pending, write_held;
  logic [1:0]  ring;

  assign ring          = reg_req_addr[5:4];
  assign reg_req_ready = !reg_rsp_valid && !pending && !clearing;

  always_comb begin
    ring_value = '0;
    case ({reg_req_addr[6], reg_req_addr[3:2]})
      3'b000: ring_value = {5'd0, replay_base[ring], 8'd0};
      3'b001: ring_value = {4'd0, mask_size(replay_mask[ring][RING_BITS-1:2]), 8'd0};
      3'b010: ring_value = {4'd0, replay_write[ring], 6'd0};
      3'b011: ring_value = {4'd0, replay_read[ring], 6'd0};
      3'b100: ring_value = {5'd0, capture_base[ring], 8'd0};
      3'b101: ring_value = {4'd0, mask_size(capture_mask[ring][RING_BITS-1:2]), 8'd0};
      3'b110: ring_value = {4'd0, capture_write[ring], 6'd0};
      default: ring_value = {4'd0, capture_read[ring], 6'd0};
    endcase

    counter_value = '0;
    read_error    = reg_req_addr[15:8] != 8'h00 || reg_req_addr[1:0] != 2'b00;
    if (reg_req_addr[7]) begin
      case (reg_req_addr[6:2])
        5'h00, 5'h01, 5'h02, 5'h03,
        5'h08, 5'h09, 5'h0A, 5'h0B, 5'h0C, 5'h0D, 5'h0E, 5'h0F,
        5'h10, 5'h11, 5'h12, 5'h13, 5'h14: counter_value = counters_host[reg_req_addr[6:2]];
        5'h04:   counter_value = {22'd0, running, sdram_ready, 6'd0, fill_sticky};
        5'h05:   counter_value = {credits[1], credits[0]};
        default: read_error = 1'b1;
      endcase
    end
  end

  // A ring size must be a power of two of at least two lines. Any other value is
  // refused with an error and the size stays as it was. A ring write is taken
  // into registers and applied in the next cycle, while the response waits.
  logic                 ring_config_write, size_write, size_good;
  logic [19:0]          size_lines;
  logic [2:0]           config_kind;
  logic [1:0]           config_ring;
  logic [LINE_BITS-1:0] config_base;
  logic [RING_BITS-1:0] config_mask;

  assign size_lines        = reg_req_wdata[27:8];
  assign size_good         = size_lines >= 20'd2 && (size_lines & (size_lines - 1'b1)) == 20'd0;
  assign size_write        = reg_req_write && reg_req_addr[15:7] == 9'd0 && reg_req_addr[3:0] == 4'h4;
  assign ring_config_write = reg_req_valid && reg_req_ready && reg_req_write
                             && reg_req_addr[15:7] == 9'd0 && reg_req_addr[3] == 1'b0
                             && reg_req_addr[1:0] == 2'b00 && (!size_write || size_good);

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int p = 0; p < 4; p++) begin
        replay_base[p]  <= LINE_BITS'(p * 32'h0001_0000);
        replay_mask[p]  <= RING_BITS'(32'h0003_FFFF);
        capture_base[p] <= LINE_BITS'(32'h0004_0000 + p * 32'h0001_0000);
        capture_mask[p] <= RING_BITS'(32'h0003_FFFF);
      end
      fill_sticky        <= '0;
      config_kind        <= '0;
      config_ring        <= '0;
      config_base        <= '0;
      config_mask        <= '0;
      pending            <= 1'b0;
      write_held         <= 1'b0;
      ring_held          <= 1'b0;
      read_error_held    <= 1'b0;
      ring_value_held    <= '0;
      counter_value_held <= '0;
      reg_rsp_valid      <= 1'b0;
      reg_rsp_rdata      <= '0;
      reg_rsp_error      <= 1'b0;
    end else begin
      fill_sticky <= fill_sticky | fill_block_error;

      if (reg_rsp_valid && reg_rsp_ready) reg_rsp_valid <= 1'b0;

      if (pending && config_kind[2]) begin
        case (config_kind[1:0])
          2'b00:   replay_base[config_ring]  <= config_base;
          2'b01:   replay_mask[config_ring]  <= config_mask;
          2'b10:   capture_base[config_ring] <= config_base;
          default: capture_mask[config_ring] <= config_mask;
        endcase
      end

      pending <= 1'b0;
      if (pending) begin
        reg_rsp_valid <= 1'b1;
        reg_rsp_error <= read_error_held;
        reg_rsp_rdata <= (write_held || read_error_held) ? 32'd0
                         : ring_held ? ring_value_held : counter_value_held;
      end

      if (reg_req_valid && reg_req_ready) begin
        pending            <= 1'b1;
        write_held         <= reg_req_write;
        ring_held          <= !reg_req_addr[7];
        read_error_held    <= read_error || (size_write && !size_good);
        ring_value_held    <= ring_value;
        counter_value_held <= counter_value;

        config_kind <= {ring_config_write, reg_req_addr[6], reg_req_addr[2]};
        config_ring <= ring;
        config_base <= reg_req_wdata[26:8];
        config_mask <= {size_lines - 1'b1, 2'b11};

        if (reg_req_write && reg_req_addr == 16'h0090) begin
          fill_sticky <= (fill_sticky & ~reg_req_wdata[1:0]) | fill_block_error;
        end
      end
    end
  end

endmodule
