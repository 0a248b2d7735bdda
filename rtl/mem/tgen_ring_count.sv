// Records between two ring positions, registered in three stages and clamped
module tgen_ring_count
  import tgen_mem_pkg::*;
#(
  parameter int CLAMP = 16
) (
  input  logic                           clk,
  input  logic [RING_BITS-1:0]           ahead,
  input  logic [RING_BITS-1:0]           behind,
  input  logic [RING_BITS-1:0]           mask,
  output logic [$clog2(CLAMP + 1)-1:0]   count
);

  logic [RING_BITS-1:0] difference, distance;

  always_ff @(posedge clk) begin
    difference <= ahead - behind;
    distance   <= difference & mask;
    count      <= distance >= RING_BITS'(CLAMP) ? ($clog2(CLAMP + 1))'(CLAMP) : ($clog2(CLAMP + 1))'(distance);
  end

endmodule
