// Synchronous FIFO in distributed RAM with a registered head
//
// Every entry passes through the RAM, so a push into an empty FIFO shows at
// the head two cycles later and the head register needs no second source.
module tgen_engine_fifo #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                push,
  input  logic [WIDTH-1:0]    push_data,
  input  logic                pop,
  output logic                valid,
  output logic [WIDTH-1:0]    head,
  output logic [DEPTH_LOG2:0] count
);

  (* ram_style = "distributed" *) logic [WIDTH-1:0] mem [2**DEPTH_LOG2];
  logic [DEPTH_LOG2-1:0] write_pointer, read_pointer;
  logic [DEPTH_LOG2:0]   stored;
  logic                  from_memory;

  assign from_memory = (!valid || pop) && stored != '0;
  assign count       = stored + (DEPTH_LOG2 + 1)'(valid);

  always_ff @(posedge clk) begin
    if (push) mem[write_pointer] <= push_data;
  end

  always_ff @(posedge clk) begin
    if (rst)              head <= '0;
    else if (from_memory) head <= mem[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      valid         <= 1'b0;
    end else begin
      if (push)        write_pointer <= write_pointer + 1'b1;
      if (from_memory) read_pointer  <= read_pointer + 1'b1;
      stored <= stored + (DEPTH_LOG2 + 1)'(push) - (DEPTH_LOG2 + 1)'(from_memory);
      if (from_memory) valid <= 1'b1;
      else if (pop) valid <= 1'b0;
    end
  end

endmodule
