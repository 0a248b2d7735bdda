// Reset synchronizer, asynchronous assert and synchronous release
module tgen_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic arst,
  output logic rst
);

  (* async_reg = "true" *) logic [STAGES-1:0] chain;

  // Keep every instance apart. Synthesis would otherwise merge all
  // synchronizers of one domain and source into a single chain whose last
  // flop drives every FIFO of that domain.
  (* keep *)
  always_ff @(posedge clk or posedge arst) begin
    if (arst) chain <= '1;
    else      chain <= {chain[STAGES-2:0], 1'b0};
  end

  assign rst = chain[STAGES-1];

endmodule

// Registered copy of a domain reset for one unit. It asserts with the domain
// reset and releases one cycle after it.
module tgen_reset_copy (
  input  logic clk,
  input  logic arst,
  output logic rst
);

  // Kept for the same reason as above, so that each unit has its own tree
  (* keep *)
  always_ff @(posedge clk or posedge arst) begin
    if (arst) rst <= 1'b1;
    else      rst <= 1'b0;
  end

endmodule
