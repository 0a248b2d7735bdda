// CRC-32 of the record words of several engines on one merged SDRAM data stream
//
// One word step serves every engine, and each engine keeps its own state
// register. The step register holds the state of the word in the step already
// XORed with its data. Its next value is the step's result when the next word
// follows one of its own engine, and otherwise the next word's engine state,
// each XORed with the next word's data, so no engine select and no data XOR
// sits inside the loop. Each output bit is the XOR of a constant row of the
// step matrix, and the loop is three LUTs deep.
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

  // Bits of a row from its n-th set bit on, at most four of them
  function automatic logic [32:0] row_group(input logic [32:0] row, input int first);
    logic [32:0] group;
    int          seen;
    group = '0;
    seen  = 0;
    for (int j = 0; j < 33; j++) begin
      if (row[j]) begin
        if (seen >= first && seen < first + 4) group[j] = 1'b1;
        seen++;
      end
    end
    return group;
  endfunction

  function automatic int row_weight(input logic [32:0] row);
    int weight;
    weight = 0;
    for (int j = 0; j < 33; j++) weight += int'(row[j]);
    return weight;
  endfunction

  // Next word, and whether it follows a word of its own engine in the step
  logic                   next_valid, follows;
  logic [ENGINE_BITS-1:0] next_engine;
  logic [31:0]            next_data;

  always_ff @(posedge clk) begin
    next_valid  <= in_valid && !rst;
    next_engine <= in_engine;
    next_data   <= in_data;
    follows     <= in_valid && next_valid && in_engine == next_engine;
  end

  // Step. A row has at most 17 bits, so with the next word's data bit it has
  // at most five groups of four, which two LUT levels fold into two signals.
  // The groups and the folded pair are kept as LUT levels of their own,
  // because synthesis otherwise builds the loop deeper.
  logic                   step_valid;
  logic [ENGINE_BITS-1:0] step_engine;
  logic [31:0]            step, continued, product, alternative;

  assign alternative = crc[next_engine] ^ next_data;

  for (genvar i = 0; i < 32; i++) begin : g_bit
    localparam logic [32:0] ROW    = {1'b1, step_row(5'(i))};
    localparam int          GROUPS = (row_weight(ROW) + 3) / 4;

    (* keep *) logic [GROUPS-1:0] group;
    (* keep *) logic [1:0]        folded;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      localparam logic [32:0] MEMBERS = row_group(ROW, 4 * g);
      assign group[g] = ^({next_data[i], step} & MEMBERS);
    end

    if (GROUPS > 4) begin : g_two
      assign folded = {group[4], ^group[3:0]};
    end else begin : g_one
      assign folded = {1'b0, ^group};
    end

    assign continued[i] = ^folded;
    assign product[i]   = ^folded ^ next_data[i];
  end

  always_ff @(posedge clk) begin
    step_valid  <= next_valid && !rst;
    step_engine <= next_engine;
    step        <= follows ? continued : alternative;

    for (int e = 0; e < ENGINES; e++) begin
      if (restart[e]) crc[e] <= CRC_INIT;
      else if (step_valid && step_engine == ENGINE_BITS'(e)) crc[e] <= product;
    end
  end

endmodule
