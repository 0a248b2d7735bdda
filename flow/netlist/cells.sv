// I/O cells of the netlist, simulated with the RTL's own I/O models
/* verilator lint_off DECLFILENAME */
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic SCLK,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic RST,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic D0,
  input  logic D1,
  output logic Q
);
  tgen_oddr model (.clk(SCLK), .d_rise(D0), .d_fall(D1), .q(Q));
endmodule

module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic RST,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic Q0,
  output logic Q1
);
  tgen_iddr model (.clk(SCLK), .d(D), .q_rise(Q0), .q_fall(Q1));
endmodule

module DELAYG #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  logic A,
  output logic Z
);
  tgen_delay #(.STEPS(DEL_VALUE)) model (.a(A), .z(Z));
endmodule

// The configuration clock pin is not modelled by the testbench
module USRMCLK (
  /* verilator lint_off UNUSEDSIGNAL */
  input logic USRMCLKI,
  input logic USRMCLKTS
  /* verilator lint_on UNUSEDSIGNAL */
);
endmodule

// Tristate drivers of the bidirectional pins, left as Yosys internal cells
module \$_TBUF_ (
  input  logic A,
  input  logic E,
  output tri   Y
);
  assign Y = E ? A : 1'bz;
endmodule

// Block RAM of the netlist. The Yosys cell library declares DP16KD only as a
// black box, which leaves every RAM output undriven, so the netlist build
// leaves that declaration out and takes this model instead. It covers what
// synth_ecp5 maps to: equal port widths of 1 to 36 bits, no output register,
// chip selects tied to their decode and an all-zero initial content. Any
// other setting stops the simulation, because a wrong model would only show
// up as a design fault.
module DP16KD #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter string REGMODE_A = "NOREG",
  parameter string REGMODE_B = "NOREG",
  parameter string RESETMODE = "SYNC",
  parameter string ASYNC_RESET_RELEASE = "SYNC",
  parameter string CSDECODE_A = "0b000",
  parameter string CSDECODE_B = "0b000",
  parameter string WRITEMODE_A = "NORMAL",
  parameter string WRITEMODE_B = "NORMAL",
  parameter string CLKAMUX = "CLKA",
  parameter string CLKBMUX = "CLKB",
  parameter string GSR = "ENABLED",
  parameter string INIT_DATA = "STATIC",
  parameter [319:0] INITVAL_00 = '0, INITVAL_01 = '0, INITVAL_02 = '0, INITVAL_03 = '0,
  parameter [319:0] INITVAL_04 = '0, INITVAL_05 = '0, INITVAL_06 = '0, INITVAL_07 = '0,
  parameter [319:0] INITVAL_08 = '0, INITVAL_09 = '0, INITVAL_0A = '0, INITVAL_0B = '0,
  parameter [319:0] INITVAL_0C = '0, INITVAL_0D = '0, INITVAL_0E = '0, INITVAL_0F = '0,
  parameter [319:0] INITVAL_10 = '0, INITVAL_11 = '0, INITVAL_12 = '0, INITVAL_13 = '0,
  parameter [319:0] INITVAL_14 = '0, INITVAL_15 = '0, INITVAL_16 = '0, INITVAL_17 = '0,
  parameter [319:0] INITVAL_18 = '0, INITVAL_19 = '0, INITVAL_1A = '0, INITVAL_1B = '0,
  parameter [319:0] INITVAL_1C = '0, INITVAL_1D = '0, INITVAL_1E = '0, INITVAL_1F = '0,
  parameter [319:0] INITVAL_20 = '0, INITVAL_21 = '0, INITVAL_22 = '0, INITVAL_23 = '0,
  parameter [319:0] INITVAL_24 = '0, INITVAL_25 = '0, INITVAL_26 = '0, INITVAL_27 = '0,
  parameter [319:0] INITVAL_28 = '0, INITVAL_29 = '0, INITVAL_2A = '0, INITVAL_2B = '0,
  parameter [319:0] INITVAL_2C = '0, INITVAL_2D = '0, INITVAL_2E = '0, INITVAL_2F = '0,
  parameter [319:0] INITVAL_30 = '0, INITVAL_31 = '0, INITVAL_32 = '0, INITVAL_33 = '0,
  parameter [319:0] INITVAL_34 = '0, INITVAL_35 = '0, INITVAL_36 = '0, INITVAL_37 = '0,
  parameter [319:0] INITVAL_38 = '0, INITVAL_39 = '0, INITVAL_3A = '0, INITVAL_3B = '0,
  parameter [319:0] INITVAL_3C = '0, INITVAL_3D = '0, INITVAL_3E = '0, INITVAL_3F = '0
) (
  input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  logic DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
  input  logic ADA4, ADA3, ADA2, ADA1, ADA0,
  input  logic CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output logic DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  logic DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
  input  logic ADB4, ADB3, ADB2, ADB1, ADB0,
  input  logic CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output logic DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // Word width and address bits of one port. At 18 bits the two lowest
  // address bits are byte enables, at 36 bits the four lowest.
  localparam int WIDTH = DATA_WIDTH_A;
  localparam int LOW = WIDTH == 36 ? 5 : WIDTH == 18 ? 4 : WIDTH == 9 ? 3 : WIDTH == 4 ? 2 : WIDTH == 2 ? 1 : 0;
  localparam int DEPTH = 2 ** (14 - LOW);
  localparam int BYTES = WIDTH >= 18 ? WIDTH / 9 : 1;

  // Settings outside the model
  initial begin
    if (DATA_WIDTH_A != DATA_WIDTH_B || !(WIDTH inside {1, 2, 4, 9, 18, 36}))
      $fatal(1, "DP16KD %m: port widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
      $fatal(1, "DP16KD %m: output registers are not modelled");
    if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
      $fatal(1, "DP16KD %m: chip-select decode other than 0b000 is not modelled");
    if (!(CLKAMUX inside {"CLKA", "INV"}) || !(CLKBMUX inside {"CLKB", "INV"}))
      $fatal(1, "DP16KD %m: clock selection %s / %s is not modelled", CLKAMUX, CLKBMUX);
    if (|(INITVAL_00 | INITVAL_01 | INITVAL_02 | INITVAL_03 | INITVAL_04 | INITVAL_05 | INITVAL_06 | INITVAL_07 |
        INITVAL_08 | INITVAL_09 | INITVAL_0A | INITVAL_0B | INITVAL_0C | INITVAL_0D | INITVAL_0E | INITVAL_0F |
        INITVAL_10 | INITVAL_11 | INITVAL_12 | INITVAL_13 | INITVAL_14 | INITVAL_15 | INITVAL_16 | INITVAL_17 |
        INITVAL_18 | INITVAL_19 | INITVAL_1A | INITVAL_1B | INITVAL_1C | INITVAL_1D | INITVAL_1E | INITVAL_1F |
        INITVAL_20 | INITVAL_21 | INITVAL_22 | INITVAL_23 | INITVAL_24 | INITVAL_25 | INITVAL_26 | INITVAL_27 |
        INITVAL_28 | INITVAL_29 | INITVAL_2A | INITVAL_2B | INITVAL_2C | INITVAL_2D | INITVAL_2E | INITVAL_2F |
        INITVAL_30 | INITVAL_31 | INITVAL_32 | INITVAL_33 | INITVAL_34 | INITVAL_35 | INITVAL_36 | INITVAL_37 |
        INITVAL_38 | INITVAL_39 | INITVAL_3A | INITVAL_3B | INITVAL_3C | INITVAL_3D | INITVAL_3E | INITVAL_3F))
      $fatal(1, "DP16KD %m: initial contents are not modelled");
  end

  logic [17:0] di_a, di_b, do_a, do_b;
  logic [13:0] ad_a, ad_b;
  logic        clk_a, clk_b, select_a, select_b;

  assign di_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  assign di_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  assign ad_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  assign ad_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = do_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = do_b;
  assign clk_a    = CLKAMUX == "INV" ? !CLKA : CLKA;
  assign clk_b    = CLKBMUX == "INV" ? !CLKB : CLKB;
  assign select_a = {CSA2, CSA1, CSA0} == 3'b000;
  assign select_b = {CSB2, CSB1, CSB0} == 3'b000;

  // Both ports write the array, each in its own clock
  /* verilator lint_off MULTIDRIVEN */
  logic [WIDTH-1:0] mem [DEPTH];
  /* verilator lint_on MULTIDRIVEN */

  initial for (int i = 0; i < DEPTH; i++) mem[i] = '0;

  // Byte enables of a write
  function automatic logic [BYTES-1:0] enables(input logic [13:0] ad);
    if (WIDTH == 36) return BYTES'(ad[3:0]);
    if (WIDTH == 18) return BYTES'(ad[1:0]);
    return '1;
  endfunction

  function automatic logic [WIDTH-1:0] merged(input logic [WIDTH-1:0] old, input logic [WIDTH-1:0] data,
                                              input logic [BYTES-1:0] enable);
    logic [WIDTH-1:0] result;
    result = old;
    for (int b = 0; b < BYTES; b++)
      if (enable[b]) result[b * (WIDTH / BYTES) +: WIDTH / BYTES] = data[b * (WIDTH / BYTES) +: WIDTH / BYTES];
    return result;
  endfunction

  // At 36 bits port A only writes, with DIB as the upper half, and port B
  // only reads, onto DOA and DOB
  logic [35:0] write_a, read_b;
  logic [17:0] out_a, out_b;

  assign write_a = WIDTH == 36 ? {di_b, di_a} : 36'(di_a[WIDTH-1:0]);

  always @(posedge clk_a) begin
    if (CEA && select_a) begin
      if (WEA) begin
        if (WRITEMODE_A == "WRITETHROUGH") out_a <= 18'(write_a[WIDTH-1:0]);
        else if (WRITEMODE_A == "READBEFOREWRITE") out_a <= 18'(mem[ad_a[13:LOW]]);
        mem[ad_a[13:LOW]] <= merged(mem[ad_a[13:LOW]], write_a[WIDTH-1:0], enables(ad_a));
      end else begin
        out_a <= 18'(mem[ad_a[13:LOW]]);
      end
    end
    if (RESETMODE == "SYNC" && RSTA) out_a <= '0;
  end

  always @(posedge clk_b) begin
    if (CEB && select_b) begin
      if (WEB && WIDTH != 36) begin
        if (WRITEMODE_B == "WRITETHROUGH") read_b <= 36'(di_b[WIDTH-1:0]);
        else if (WRITEMODE_B == "READBEFOREWRITE") read_b <= 36'(mem[ad_b[13:LOW]]);
        mem[ad_b[13:LOW]] <= merged(mem[ad_b[13:LOW]], di_b[WIDTH-1:0], enables(ad_b));
      end else begin
        read_b <= 36'(mem[ad_b[13:LOW]]);
      end
    end
    if (RESETMODE == "SYNC" && RSTB) read_b <= '0;
  end

  // Output latches clear with their port's reset, at once in the ASYNC mode
  logic reset_a, reset_b;

  assign reset_a = RESETMODE == "ASYNC" && RSTA;
  assign reset_b = RESETMODE == "ASYNC" && RSTB;
  assign out_b   = read_b[17:0];

  always_comb begin
    if (WIDTH == 36) begin
      do_a = reset_b ? '0 : read_b[17:0];
      do_b = reset_b ? '0 : read_b[35:18];
    end else begin
      do_a = reset_a ? '0 : out_a;
      do_b = reset_b ? '0 : out_b;
    end
  end

endmodule
