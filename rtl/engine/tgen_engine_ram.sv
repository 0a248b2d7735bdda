// Engine table RAM, one write and one registered read port, cleared at power-up
module tgen_engine_ram #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic                  clk,
  input  logic                  we,
  input  logic [DEPTH_LOG2-1:0] waddr,
  input  logic [WIDTH-1:0]      wdata,
  input  logic                  re,
  input  logic [DEPTH_LOG2-1:0] raddr,
  output logic [WIDTH-1:0]      rdata
);

  // The engine never uses a word read on the edge that writes its address,
  // so Yosys need not build the collision bypass (about 700 LUTs and 1,400
  // flip-flops over the engine's tables)
  (* no_rw_check *) logic [WIDTH-1:0] mem [2**DEPTH_LOG2];

  // The EBR powers up at zero, which the engine reads as free entries. The
  // simulation copy starts the same way so that four-state runs see no X.
`ifdef TGEN_SIM
  initial begin
    for (int i = 0; i < 2**DEPTH_LOG2; i++) mem[i] = '0;
    rdata = '0;
  end
`endif

  always_ff @(posedge clk) begin
    if (we) mem[waddr] <= wdata;
  end

  always_ff @(posedge clk) begin
    if (re) rdata <= mem[raddr];
  end

endmodule
