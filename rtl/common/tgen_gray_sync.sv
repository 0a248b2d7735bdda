// Counter crossing as a Gray-coded bus
//
// The source must change by at most one count per source cycle. One source
// register feeds every destination. The Gray decode is split over two
// registered steps (within bytes, then across bytes) to keep a 48-bit XOR
// chain out of one cycle, so each output lags the source by a fixed LATENCY
// of destination cycles plus the synchronizer's uncertainty of one count.
module tgen_gray_sync #(
  parameter int WIDTH        = 48,
  parameter int DESTINATIONS = 1
) (
  input  logic                                src_clk,
  input  logic [WIDTH-1:0]                    src_bin,
  input  logic [DESTINATIONS-1:0]             dst_clk,
  output logic [DESTINATIONS-1:0][WIDTH-1:0]  dst_bin
);

  localparam int GROUP  = 8;
  localparam int GROUPS = (WIDTH + GROUP - 1) / GROUP;

  logic [WIDTH-1:0] src_gray;

  always_ff @(posedge src_clk) src_gray <= src_bin ^ (src_bin >> 1);

`ifndef SYNTHESIS
  // Source step check. A step of more than one count changes several Gray
  // bits at once, and a destination can then decode any mix of old and new.
  // The module has no reset, so only an unknown source is exempt.
  logic [WIDTH-1:0] src_previous;
  logic             src_known;

  always @(posedge src_clk) begin : source_step
    logic [WIDTH-1:0] step;
    step = src_bin - src_previous;
    if (src_known && !$isunknown(src_bin) && step > WIDTH'(1) && step != '1)
      $error("%m: source moved from %0d to %0d in one source cycle", src_previous, src_bin);
    src_previous <= src_bin;
    src_known    <= !$isunknown(src_bin);
  end
`endif

  for (genvar d = 0; d < DESTINATIONS; d++) begin : destination
    logic [WIDTH-1:0] dst_gray;

    tgen_sync #(.WIDTH(WIDTH), .STAGES(2)) gray_sync (
      .clk (dst_clk[d]),
      .d   (src_gray),
      .q   (dst_gray)
    );

    // Decode within each byte, and each byte's parity
    logic [WIDTH-1:0]  local_prefix, local_next;
    logic [GROUPS-1:0] parity, parity_next;

    always_comb begin
      for (int g = 0; g < GROUPS; g++) begin
        logic running;
        running = 1'b0;
        for (int i = GROUP - 1; i >= 0; i--) begin
          if (g * GROUP + i < WIDTH) begin
            running = running ^ dst_gray[g * GROUP + i];
            local_next[g * GROUP + i] = running;
          end
        end
        parity_next[g] = running;
      end
    end

    always_ff @(posedge dst_clk[d]) begin
      local_prefix <= local_next;
      parity       <= parity_next;
    end

    // Fold in the parity of every higher byte
    logic [WIDTH-1:0] converted;

    always_comb begin
      for (int g = 0; g < GROUPS; g++) begin
        logic above;
        above = 1'b0;
        for (int h = 0; h < GROUPS; h++) if (h > g) above = above ^ parity[h];
        for (int i = 0; i < GROUP; i++) begin
          if (g * GROUP + i < WIDTH) converted[g * GROUP + i] = local_prefix[g * GROUP + i] ^ above;
        end
      end
    end

    logic [WIDTH-1:0] result;

    always_ff @(posedge dst_clk[d]) result <= converted;

    assign dst_bin[d] = result;
  end

endmodule
