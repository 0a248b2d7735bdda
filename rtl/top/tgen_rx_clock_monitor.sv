// Receive clock presence, seen from clk_tx
module tgen_rx_clock_monitor (
  input  logic clk_tx,
  input  logic rst_tx_por,
  input  logic rx_clk,
  output logic present
);

  // Free-running divider in the receive domain, so no reset is needed there
  /* verilator lint_off PROCASSINIT */
  logic rx_toggle = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge rx_clk) rx_toggle <= ~rx_toggle;

  logic seen, seen_last;

  tgen_sync #(.WIDTH(1), .STAGES(2)) toggle_sync (.clk(clk_tx), .d(rx_toggle), .q(seen));

  // 64 cycles without an edge is well beyond any drift
  logic [6:0] idle;

  always_ff @(posedge clk_tx) begin
    seen_last <= seen;
    if (rst_tx_por) begin
      idle    <= '0;
      present <= 1'b0;
    end else if (seen != seen_last) begin
      idle    <= '0;
      present <= 1'b1;
    end else if (!idle[6]) begin
      idle <= idle + 1'b1;
    end else begin
      present <= 1'b0;
    end
  end

endmodule
