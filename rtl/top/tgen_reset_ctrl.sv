// Per-domain resets, asserted asynchronously and released in their own clock.
// A reset of clk_tx, clk_mem or clk_gate aborts the replay session, so each of
// those domains also gets the session abort, held until all three are out of
// reset.
module tgen_reset_ctrl (
  input  logic       clk_tx,
  input  logic       clk_mem,
  input  logic       clk_gate,
  input  logic       clk_host,
  input  logic [3:0] rx_clk,
  input  logic       lock_tx,
  input  logic       lock_mem,
  input  logic       lock_gate,
  input  logic       lock_host,
  input  logic [6:0] soft_reset,
  input  logic [3:0] rx_present,
  output logic       rst_tx_por,
  output logic       rst_tx,
  output logic       rst_mem,
  output logic       rst_gate,
  output logic       rst_host,
  output logic [3:0] rst_rx,
  output logic       abort_tx,
  output logic       abort_mem,
  output logic       abort_gate
);

  // Power-on and soft resets
  tgen_reset_sync tx_por_sync   (.clk(clk_tx),   .arst(!lock_tx),                   .rst(rst_tx_por));
  tgen_reset_sync tx_sync       (.clk(clk_tx),   .arst(!lock_tx   || soft_reset[0]), .rst(rst_tx));
  tgen_reset_sync mem_sync      (.clk(clk_mem),  .arst(!lock_mem  || soft_reset[1]), .rst(rst_mem));
  tgen_reset_sync gate_sync     (.clk(clk_gate), .arst(!lock_gate || soft_reset[2]), .rst(rst_gate));
  tgen_reset_sync host_sync     (.clk(clk_host), .arst(!lock_host),                  .rst(rst_host));

  // Receive paths, also held while their clock is absent
  for (genvar port = 0; port < 4; port++) begin : rx
    tgen_reset_sync rx_sync (
      .clk  (rx_clk[port]),
      .arst (!lock_tx || soft_reset[3 + port] || !rx_present[port]),
      .rst  (rst_rx[port])
    );
  end

  // Session abort
  logic session_down;

  assign session_down = rst_tx || rst_mem || rst_gate;

  tgen_reset_sync abort_tx_sync   (.clk(clk_tx),   .arst(session_down), .rst(abort_tx));
  tgen_reset_sync abort_mem_sync  (.clk(clk_mem),  .arst(session_down), .rst(abort_mem));
  tgen_reset_sync abort_gate_sync (.clk(clk_gate), .arst(session_down), .rst(abort_gate));

endmodule
