// The PLLs stay a black box in the netlist, so the netlist simulation can use
// the RTL's own clock models in their place
module tgen_clocks (
  input  clk25,
  input  usb_clk,
  output clk_tx,
  output clk_tx90,
  output clk_mem,
  output clk_mem_out,
  output clk_host,
  output clk_gate,
  output lock_tx,
  output lock_mem,
  output lock_host,
  output lock_gate
);
endmodule
