// Counter crossing as a Gray-coded bus
//
// The source must change by at most one count per source cycle. The output is
// registered after the Gray-to-binary conversion, so it lags the source by
// LATENCY destination cycles plus the synchronizer's uncertainty of one count.
module tgen_gray_sync #(
  parameter int WIDTH = 48
) (
  input  logic             src_clk,
  input  logic [WIDTH-1:0] src_bin,
  input  logic             dst_clk,
  output logic [WIDTH-1:0] dst_bin
);

  logic [WIDTH-1:0] src_gray;

  always_ff @(posedge src_clk) src_gray <= src_bin ^ (src_bin >> 1);

  logic [WIDTH-1:0] dst_gray;

  tgen_sync #(.WIDTH(WIDTH), .STAGES(2)) gray_sync (
    .clk (dst_clk),
    .d   (src_gray),
    .q   (dst_gray)
  );

  logic [WIDTH-1:0] converted;

  always_comb begin
    converted[WIDTH-1] = dst_gray[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) converted[i] = converted[i+1] ^ dst_gray[i];
  end

  always_ff @(posedge dst_clk) dst_bin <= converted;

endmodule
