// Host-to-device packet receiver.
// Every word from the bridge is taken in the cycle it arrives, because the read
// side must never stall. Fill words go straight to the channel's fill FIFO and
// are dropped and counted if it cannot take them. Register requests are queued
// for the register master, and packets of unknown type or size are skipped.
module tgen_host_receiver #(
  parameter int QUEUE_LOG2 = 5
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              rx_valid,
  input  logic [31:0]       rx_data,

  output logic [1:0]        fill_valid,
  output logic [1:0][31:0]  fill_data,
  input  logic [1:0]        fill_ready,

  output logic              request_valid,
  output logic              request_write,
  output logic [31:0]       request_addr,
  output logic [31:0]       request_wdata,
  input  logic              request_pop,

  output logic              count_packet,
  output logic              count_unknown,
  output logic              count_request_dropped,
  output logic [1:0]        count_fill_word,
  output logic [1:0]        count_fill_dropped
);

  import tgen_pkg::*;

  typedef enum logic [1:0] {KIND_WRITE, KIND_READ, KIND_FILL, KIND_SKIP} kind_t;

  logic        in_payload;
  kind_t       kind;
  logic [1:0]  fill_channel;
  logic [15:0] remaining;
  logic        second_word;
  logic [31:0] addr_hold;

  // Header decode
  logic [3:0]  head_type;
  logic [1:0]  head_channel;
  logic [15:0] head_length;
  kind_t       head_kind;

  assign head_type    = rx_data[31:28];
  assign head_channel = rx_data[27:26];
  assign head_length  = rx_data[15:0];

  always_comb begin
    if (head_type == PKT_REG_WRITE && head_length == 16'd2)     head_kind = KIND_WRITE;
    else if (head_type == PKT_REG_READ && head_length == 16'd1) head_kind = KIND_READ;
    else if (head_type == PKT_FILL && !head_channel[1])         head_kind = KIND_FILL;
    else                                                        head_kind = KIND_SKIP;
  end

  logic header_word, payload_word;

  assign header_word  = rx_valid && !in_payload;
  assign payload_word = rx_valid && in_payload;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_payload   <= 1'b0;
      kind         <= KIND_SKIP;
      fill_channel <= '0;
      remaining    <= '0;
      second_word  <= 1'b0;
    end else if (header_word) begin
      in_payload   <= head_length != 16'd0;
      kind         <= head_kind;
      fill_channel <= head_kind == KIND_FILL ? 2'b01 << head_channel[0] : 2'b00;
      remaining    <= head_length;
      second_word <= 1'b0;
    end else if (payload_word) begin
      in_payload  <= remaining != 16'd1;
      remaining   <= remaining - 1'b1;
      second_word <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (payload_word && !second_word) addr_hold <= rx_data;
  end

  assign count_packet  = header_word;
  assign count_unknown = header_word && head_kind == KIND_SKIP;

  // Fill output stages. The channel is decoded at the header, and the data
  // register loads whenever its slot is free, fill word or not, so that its
  // enable does not wait for the decode.
  logic [1:0] fill_word;

  for (genvar c = 0; c < 2; c++) begin : g_fill
    logic slot_free;

    assign fill_word[c] = payload_word && fill_channel[c];
    assign slot_free    = !fill_valid[c] || fill_ready[c];

    always_ff @(posedge clk) begin
      if (rst)                            fill_valid[c] <= 1'b0;
      else if (fill_word[c] && slot_free) fill_valid[c] <= 1'b1;
      else if (fill_ready[c])             fill_valid[c] <= 1'b0;

      if (slot_free) fill_data[c] <= rx_data;
    end

    assign count_fill_word[c]    = fill_word[c] && slot_free;
    assign count_fill_dropped[c] = fill_word[c] && !slot_free;
  end

  // Register request queue
  localparam int QUEUE_DEPTH = 2 ** QUEUE_LOG2;

  logic [64:0]         queue [QUEUE_DEPTH];
  logic [QUEUE_LOG2:0] queue_wptr, queue_rptr;
  logic                push, queue_full;
  logic [64:0]         push_entry;

  assign push       = payload_word && ((kind == KIND_WRITE && second_word) || kind == KIND_READ);
  assign push_entry = kind == KIND_WRITE ? {1'b1, addr_hold, rx_data} : {1'b0, rx_data, 32'd0};
  assign queue_full = (queue_wptr - queue_rptr) == (QUEUE_LOG2 + 1)'(QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (push && !queue_full) queue[queue_wptr[QUEUE_LOG2-1:0]] <= push_entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_wptr <= '0;
      queue_rptr <= '0;
    end else begin
      if (push && !queue_full) queue_wptr <= queue_wptr + 1'b1;
      if (request_pop && request_valid) queue_rptr <= queue_rptr + 1'b1;
    end
  end

  assign request_valid = queue_wptr != queue_rptr;
  assign {request_write, request_addr, request_wdata} = queue[queue_rptr[QUEUE_LOG2-1:0]];

  assign count_request_dropped = push && queue_full;

endmodule
