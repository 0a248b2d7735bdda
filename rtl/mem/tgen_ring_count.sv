// Records ready from a ring position to the end of its line, registered in two stages
module tgen_ring_count
  import tgen_mem_pkg::*;
(
  input  logic                 clk,
  input  logic [RING_BITS-1:0] ahead,
  input  logic [RING_BITS-1:0] behind,
  output logic [2:0]           count
);

  // Positions are held masked, so two positions in one line agree in every
  // bit above the record index. A position ahead in the same line but below
  // the other one has gone round a nearly full ring.
  logic       other_line;
  logic [1:0] ahead_record, behind_record;

  always_ff @(posedge clk) begin
    other_line    <= ahead[RING_BITS-1:2] != behind[RING_BITS-1:2];
    ahead_record  <= ahead[1:0];
    behind_record <= behind[1:0];
    if (other_line || ahead_record < behind_record) count <= 3'd4 - 3'(behind_record);
    else count <= 3'(ahead_record - behind_record);
  end

endmodule
