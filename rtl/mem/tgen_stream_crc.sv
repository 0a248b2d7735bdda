// CRC-32 of the record words of several engines on one merged SDRAM data stream
//
// One word step serves every engine, and each engine keeps its own state
// register. The step reads a working copy when the word belongs to the engine
// of the word before, and otherwise a copy of that engine's state taken a
// cycle ahead, so no engine select sits inside the loop. Each output bit is the
// XOR of a constant row of the step matrix.
module tgen_stream_crc
  import tgen_mem_pkg::*;
#(
  parameter int ENGINES = 4
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic [ENGINES-1:0]         restart,
  input  logic                       in_valid,
  input  logic [$clog2(ENGINES)-1:0] in_engine,
  input  logic [31:0]                in_data,
  output logic [31:0]                crc [ENGINES]
);

  localparam int ENGINE_BITS = $clog2(ENGINES);

  // Input bits that reach output bit i in one word step
  function automatic logic [31:0] step_row(input logic [4:0] i);
    logic [31:0] row, column;
    row = '0;
    for (int j = 0; j < 32; j++) begin
      column = crc32_word(32'd0, 32'd1 << j);
      row    = row | (32'(column[i]) << j);
    end
    return row;
  endfunction

  // Next word, then the word in the step
  logic                   next_valid, step_valid;
  logic [ENGINE_BITS-1:0] next_engine, step_engine;
  logic [31:0]            next_data, step_data;

  always_ff @(posedge clk) begin
    next_valid  <= in_valid && !rst;
    next_engine <= in_engine;
    next_data   <= in_data;
    step_valid  <= next_valid && !rst;
    step_engine <= next_engine;
    step_data   <= next_data;
  end

  // Bits of a row from its n-th set bit on, at most four of them
  function automatic logic [31:0] row_group(input logic [31:0] row, input int first);
    logic [31:0] group;
    int          seen;
    group = '0;
    seen  = 0;
    for (int j = 0; j < 32; j++) begin
      if (row[j]) begin
        if (seen >= first && seen < first + 4) group[j] = 1'b1;
        seen++;
      end
    end
    return group;
  endfunction

  function automatic int row_weight(input logic [31:0] row);
    int weight;
    weight = 0;
    for (int j = 0; j < 32; j++) weight += int'(row[j]);
    return weight;
  endfunction

  // Working copy and the state taken ahead. The joined state and the groups of
  // four are kept as LUT levels of their own, because synthesis otherwise
  // builds the loop five or six LUTs deep. A row has at most 17 bits, so the
  // loop is four LUTs deep.
  logic                   work_valid;
  logic                   use_work;
  logic [ENGINE_BITS-1:0] work_engine;
  logic [31:0]            work, ahead, result;
  (* keep *) logic [31:0] state;

  assign state = (use_work ? work : ahead) ^ step_data;

  for (genvar i = 0; i < 32; i++) begin : g_bit
    localparam logic [31:0] ROW    = step_row(5'(i));
    localparam int          GROUPS = (row_weight(ROW) + 3) / 4;

    (* keep *) logic [GROUPS-1:0] group;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      localparam logic [31:0] MEMBERS = row_group(ROW, 4 * g);
      assign group[g] = ^(state & MEMBERS);
    end

    assign result[i] = ^group;
  end

  always_ff @(posedge clk) begin
    ahead    <= crc[next_engine];
    use_work <= step_valid ? step_engine == next_engine : work_valid && work_engine == next_engine;

    if (step_valid) begin
      work        <= result;
      work_engine <= step_engine;
      work_valid  <= 1'b1;
    end
    if (restart[work_engine] || rst) work_valid <= 1'b0;

    for (int e = 0; e < ENGINES; e++) begin
      if (restart[e]) crc[e] <= CRC_INIT;
      else if (step_valid && step_engine == ENGINE_BITS'(e)) crc[e] <= result;
    end
  end

endmodule
