// Receive statistics counters in one EBR. Increments wait in small per-counter
// accumulators and are folded into the RAM by a read-modify-write sequencer,
// three cycles per counter. The byte counter spans two entries and carries from
// BYTES_LOW into BYTES_HIGH. After reset, and on clear, the sequencer writes
// every entry to zero before it serves anything else.
module tgen_rx_stats #(
  parameter int COUNTERS   = 16,
  parameter int BYTES_LOW  = 1,
  parameter int BYTES_HIGH = 2,
  localparam int INDEX_BITS = $clog2(COUNTERS)
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  clear,

  input  logic [COUNTERS-1:0]   increment,
  input  logic [13:0]           byte_count,

  input  logic                  read_request,
  input  logic [INDEX_BITS-1:0] read_index,
  output logic                  read_done,
  output logic [31:0]           read_data,
  output logic                  ready
);

  // Counter RAM
  (* ram_style = "block" *) logic [31:0] ram [COUNTERS];

  logic                  ram_we;
  logic [INDEX_BITS-1:0] ram_waddr, ram_raddr;
  logic [31:0]           ram_wdata, ram_rdata;
  logic                  ram_re;

  always_ff @(posedge clk) begin
    if (ram_we) ram[ram_waddr] <= ram_wdata;
    if (ram_re) ram_rdata <= ram[ram_raddr];
  end

  // Increments are registered on entry to keep the producers' paths short
  logic [COUNTERS-1:0] increment_held;
  logic [13:0]         byte_count_held;

  always_ff @(posedge clk) begin
    increment_held  <= increment;
    byte_count_held <= byte_count;
    if (rst) increment_held <= '0;
  end

  // Pending increments
  logic [COUNTERS-1:0][2:0] pending;
  logic [17:0] byte_pending;
  logic [COUNTERS-1:0] pending_any;

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      pending_any[i] <= (i == BYTES_LOW) ? byte_pending != '0 : pending[i] != '0;
    end
  end

  // Lowest pending counter, registered after the registered pending flags.
  // The choice is two cycles old when it is used, which is safe because the
  // sequencer spends at least three cycles on each counter that it takes.
  logic                  found;
  logic [INDEX_BITS-1:0] pick;

  always_ff @(posedge clk) begin
    found <= 1'b0;
    pick  <= '0;
    for (int i = COUNTERS - 1; i >= 0; i--) begin
      if (pending_any[i]) begin
        found <= 1'b1;
        pick  <= INDEX_BITS'(i);
      end
    end
  end

  // Sequencer
  typedef enum logic [2:0] {CLEARING, IDLE, REGISTER, LATCH, ADD} state_t;

  state_t                state;
  logic [INDEX_BITS-1:0] index;
  logic [17:0]           amount;
  logic                  take, read_start;
  logic                  carry;
  logic [32:0]           sum;
  logic [31:0]           value;

  // The requester drops its request only in the cycle after read_done, so a
  // request seen together with read_done is the one just answered.
  assign read_start = read_request && !read_done;
  assign take       = state == IDLE && !read_start && found;
  assign sum        = {1'b0, value} + 33'(amount);
  assign ready      = state != CLEARING;

  // The carry into BYTES_HIGH is registered, which keeps the 33-bit add out
  // of the accumulator update. It lands a cycle after the low word is
  // written, as an ordinary pending increment.
  always_ff @(posedge clk) begin
    carry <= state == ADD && index == INDEX_BITS'(BYTES_LOW) && sum[32];
    if (rst || clear) carry <= 1'b0;
  end

  always_comb begin
    ram_re    = 1'b0;
    ram_raddr = index;
    ram_we    = 1'b0;
    ram_waddr = index;
    ram_wdata = sum[31:0];

    case (state)
      CLEARING: begin
        ram_we    = 1'b1;
        ram_wdata = '0;
      end
      IDLE: begin
        ram_re    = 1'b1;
        ram_raddr = read_start ? read_index : pick;
      end
      ADD:      ram_we = 1'b1;
      default:  ;
    endcase
  end

  always_ff @(posedge clk) begin
    read_done <= 1'b0;

    case (state)
      CLEARING: begin
        index <= index + 1'b1;
        if (index == INDEX_BITS'(COUNTERS - 1)) state <= IDLE;
      end

      IDLE: begin
        if (read_start) begin
          index <= read_index;
          state <= REGISTER;
        end else if (found) begin
          index  <= pick;
          amount <= (pick == INDEX_BITS'(BYTES_LOW)) ? byte_pending : 18'(pending[pick]);
          state  <= LATCH;
        end
      end

      REGISTER: begin
        read_data <= ram_rdata;
        read_done <= 1'b1;
        state     <= IDLE;
      end

      // EBR output registered ahead of the adder
      LATCH: begin
        value <= ram_rdata;
        state <= ADD;
      end

      ADD:      state <= IDLE;
      default:  state <= IDLE;
    endcase

    if (rst || clear) begin
      state <= CLEARING;
      index <= '0;
    end
    if (rst) read_done <= 1'b0;
  end

  // Accumulators saturate, which only happens if the sequencer falls far behind
  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      logic [3:0] next;
      next = {1'b0, pending[i]};
      if (take && pick == INDEX_BITS'(i)) next = 4'd0;
      if (increment_held[i]) next = next + 4'd1;
      if (carry && i == BYTES_HIGH) next = next + 4'd1;
      pending[i] <= next[3] ? 3'd7 : next[2:0];
    end

    // The byte sum is formed on both outcomes of take, so take only
    // selects between them after the carry chain
    begin
      logic [17:0] added;
      logic [18:0] grown;
      added = increment_held[BYTES_LOW] ? 18'(byte_count_held) : 18'd0;
      grown = {1'b0, byte_pending} + {1'b0, added};
      if (take && pick == INDEX_BITS'(BYTES_LOW)) byte_pending <= added;
      else                                        byte_pending <= grown[18] ? '1 : grown[17:0];
    end

    if (rst || clear) begin
      for (int i = 0; i < COUNTERS; i++) pending[i] <= '0;
      byte_pending <= '0;
    end
  end

endmodule
