// Flow classifier. A TCP port in [base, base + 32768) carries the generation
// in its top four bits and the flow index below, counted from the base, and
// the source port is tried before the destination port. Each flow index has
// a tuple table entry with the generation and a 5-bit hash of the addresses
// and the other port, learned from the first good segment of a generation.
// A later segment of that generation with another hash is a mismatch.
module tgen_rx_classifier (
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] base,
  input  logic        clear,

  input  logic        ports_valid,
  input  logic [15:0] source_port,
  input  logic [15:0] destination_port,
  input  logic [31:0] source_address,
  input  logic [31:0] destination_address,

  input  logic        decide,
  input  logic        candidate,

  output logic [10:0] flow,
  output logic [3:0]  generation,
  output logic        classified,
  output logic        mismatch,
  output logic        ready
);

  // Port decode
  logic [16:0] source_offset, destination_offset;
  logic        source_hit, destination_hit;

  assign source_offset      = {1'b0, source_port} - {1'b0, base};
  assign destination_offset = {1'b0, destination_port} - {1'b0, base};
  assign source_hit         = source_offset[16:15] == 2'b00;
  assign destination_hit    = destination_offset[16:15] == 2'b00;

  logic        lookup, in_range;
  logic [15:0] other_port;

  always_ff @(posedge clk) begin
    lookup <= ports_valid;
    if (ports_valid) begin
      in_range   <= source_hit || destination_hit;
      flow       <= source_hit ? source_offset[10:0]  : destination_offset[10:0];
      generation <= source_hit ? source_offset[14:11] : destination_offset[14:11];
      other_port <= source_hit ? destination_port : source_port;
    end
    if (rst) lookup <= 1'b0;
  end

  // Tuple hash, never zero because zero marks an empty entry. The addresses
  // are folded with an xor, so both directions of a flow give one hash.
  logic [31:0] address_mix;
  logic [15:0] fold;
  logic [4:0]  hash_raw, hash;

  assign address_mix = source_address ^ destination_address;
  assign fold        = address_mix[31:16] ^ address_mix[15:0] ^ {other_port[7:0], other_port[15:8]};
  assign hash_raw    = fold[4:0] ^ fold[9:5] ^ fold[14:10] ^ {4'd0, fold[15]};

  always_ff @(posedge clk) begin
    if (lookup) hash <= (hash_raw == 5'd0) ? 5'd1 : hash_raw;
  end

  // Tuple table, generation over hash
  logic        table_we;
  logic [10:0] table_waddr;
  logic [8:0]  table_wdata, entry;

  tgen_ram_sdp #(.WIDTH(9), .DEPTH_LOG2(11)) tuple_table (
    .wclk  (clk),
    .we    (table_we),
    .waddr (table_waddr),
    .wdata (table_wdata),
    .rclk  (clk),
    .re    (lookup),
    .raddr (flow),
    .rdata (entry)
  );

  // Clearing sweep after reset and on request
  logic [10:0] sweep_index;

  always_ff @(posedge clk) begin
    if (!ready) begin
      sweep_index <= sweep_index + 11'd1;
      if (sweep_index == 11'd2047) ready <= 1'b1;
    end
    if (rst || clear) begin
      ready       <= 1'b0;
      sweep_index <= '0;
    end
  end

  // Entry compare, registered twice because the EBR output is slow and
  // the verdict has many cycles to wait for the end of the frame anyway
  logic       entry_load, compare_load;
  logic [8:0] entry_held;
  logic       fresh, match, eligible;

  always_ff @(posedge clk) begin
    entry_load   <= lookup;
    compare_load <= entry_load;
    if (entry_load) entry_held <= entry;
    if (compare_load) begin
      fresh <= entry_held[4:0] == 5'd0 || entry_held[8:5] != generation;
      match <= entry_held[4:0] == hash;
    end
    if (rst) begin
      entry_load   <= 1'b0;
      compare_load <= 1'b0;
    end
  end

  assign eligible   = decide && candidate && in_range && ready;
  assign classified = eligible && (fresh || match);
  assign mismatch   = eligible && !fresh && !match;

  assign table_we    = !ready || (classified && fresh);
  assign table_waddr = ready ? flow : sweep_index;
  assign table_wdata = ready ? {generation, hash} : 9'd0;

endmodule
