// Link down and up reports of a pair's two ports, merged into the engine's
// report stream ahead of the capture rings. Engine reports go first. A port is
// reported when its link state differs from the last one reported, so a short
// drop that ends before it is served is not reported.
module tgen_link_reporter
  import tgen_pkg::*;
#(
  parameter int PAIR = 0
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       session,
  input  logic [1:0] link_up,

  input  logic       engine_valid,
  output logic       engine_ready,
  input  report_t    engine_report,

  output logic       report_valid,
  input  logic       report_ready,
  output report_t    report
);

  logic [1:0] reported, pending;
  logic       pick;

  assign pending = link_up ^ reported;

  always_ff @(posedge clk) begin
    if (rst || !session) begin
      reported <= link_up;
    end else if (!engine_valid && report_valid && report_ready) begin
      reported[pick] <= link_up[pick];
    end
  end

  assign pick = !pending[0];

  always_comb begin
    engine_ready = report_ready;
    report_valid = engine_valid || (pending != 2'b00);
    report       = engine_report;

    if (!engine_valid) begin
      report            = '0;
      report.kind       = link_up[pick] ? REPORT_LINK_UP : REPORT_LINK_DOWN;
      report.port       = 2'(2 * PAIR) + 2'(pick);
    end
  end

endmodule
