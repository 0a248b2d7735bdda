// CRC-32 of the record words of several engines on one shared SDRAM data stream
//
// The word step of the CRC is linear, so the data part is computed a cycle
// ahead of the state part and the two are joined in the last stage. Each output
// bit is written as the XOR of a constant row of the step matrix. Every engine
// has its own state tree, because a select ahead of a shared tree let synthesis
// build six LUT levels.
module tgen_stream_crc
  import tgen_mem_pkg::*;
#(
  parameter int ENGINES = 2
) (
  input  logic                       clk,
  input  logic [ENGINES-1:0]         restart,
  input  logic                       in_valid,
  input  logic [$clog2(ENGINES)-1:0] in_engine,
  input  logic [31:0]                in_data,
  output logic [31:0]                crc [ENGINES]
);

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

  // Input register, data part, then state part
  logic                       word_valid, part_valid;
  logic [$clog2(ENGINES)-1:0] word_engine, part_engine;
  logic [31:0]                word, data_part;

  always_ff @(posedge clk) begin
    word_valid  <= in_valid;
    word_engine <= in_engine;
    word        <= in_data;
    part_valid  <= word_valid;
    part_engine <= word_engine;
  end

  logic [31:0] next [ENGINES];

  for (genvar i = 0; i < 32; i++) begin : g_bit
    localparam logic [31:0] ROW = step_row(5'(i));

    always_ff @(posedge clk) data_part[i] <= ^(word & ROW);

    for (genvar e = 0; e < ENGINES; e++) begin : g_engine
      assign next[e][i] = ^(crc[e] & ROW) ^ data_part[i];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (restart[e]) crc[e] <= CRC_INIT;
      else if (part_valid && part_engine == e[$clog2(ENGINES)-1:0]) crc[e] <= next[e];
    end
  end

endmodule
