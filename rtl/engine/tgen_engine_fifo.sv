// Synchronous FIFO in distributed RAM with a registered head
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
  logic                  load, from_memory;

  // The head register refills from memory, or straight from a push when empty
  assign load        = (!valid || pop) && (stored != '0 || push);
  assign from_memory = stored != '0;
  assign count       = stored + (DEPTH_LOG2 + 1)'(valid);

  always_ff @(posedge clk) begin
    if (push && (from_memory || !load)) mem[write_pointer] <= push_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      valid         <= 1'b0;
      head          <= '0;
    end else begin
      if (push && (from_memory || !load)) write_pointer <= write_pointer + 1'b1;
      if (load && from_memory) begin
        read_pointer <= read_pointer + 1'b1;
        head         <= mem[read_pointer];
      end else if (load) begin
        head <= push_data;
      end
      stored <= stored + (DEPTH_LOG2 + 1)'(push && (from_memory || !load))
                       - (DEPTH_LOG2 + 1)'(load && from_memory);
      if (load)     valid <= 1'b1;
      else if (pop) valid <= 1'b0;
    end
  end

endmodule
