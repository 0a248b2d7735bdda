// RGMII receive pins and in-band link status. RXD and RX_CTL are delayed by
// about 2 ns and captured on both edges of RXC. Outside a frame (RX_DV and
// RX_ER low) the PHY sends link, speed and duplex on RXD, which gives link_up
// for a full-duplex gigabit link. One byte leaves per cycle, three cycles after
// its low nibble was at the pins (two with LOW_ON_FALL clear).
module tgen_rgmii_rx #(
  parameter int DELAY_STEPS = 80,
  // The 2 ns data delay moves the low nibble of an edge-aligned PHY onto the
  // falling edge of RXC, with the high nibble on the rising edge that follows.
  // Clear this for a board whose clock path delay restores the usual pairing.
  parameter bit LOW_ON_FALL = 1'b1
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,

  output logic       rx_dv,
  output logic       rx_er,
  output logic [7:0] rx_data,

  output logic       link_up,
  output logic       link,
  output logic [1:0] link_speed,
  output logic       link_duplex
);

  // Input delay and DDR capture
  logic [4:0] pins, pins_delayed, rise, fall;

  assign pins = {rgmii_rx_ctl, rgmii_rxd};

  for (genvar i = 0; i < 5; i++) begin : g_pin
    tgen_delay #(.STEPS(DELAY_STEPS)) delay (.a(pins[i]), .z(pins_delayed[i]));

    tgen_iddr capture (
      .clk    (clk),
      .d      (pins_delayed[i]),
      .q_rise (rise[i]),
      .q_fall (fall[i])
    );
  end

  // Nibble pairing
  logic [4:0] fall_prev, low, high;

  always_ff @(posedge clk) fall_prev <= fall;

  assign low  = LOW_ON_FALL ? fall_prev : rise;
  assign high = LOW_ON_FALL ? rise      : fall;

  always_ff @(posedge clk) begin
    rx_data <= {high[3:0], low[3:0]};
    rx_dv   <= low[4];
    rx_er   <= low[4] ^ high[4];
  end

  // In-band status, taken only when both nibbles agree. The port gives this
  // its own reset, which a soft reset of the port leaves alone.
  always_ff @(posedge clk) begin
    if (!rx_dv && !rx_er && rx_data[7:4] == rx_data[3:0]) begin
      link        <= rx_data[0];
      link_speed  <= rx_data[2:1];
      link_duplex <= rx_data[3];
    end
    link_up <= link && link_speed == 2'b10 && link_duplex;

    if (rst) begin
      link        <= 1'b0;
      link_speed  <= 2'b00;
      link_duplex <= 1'b0;
      link_up     <= 1'b0;
    end
  end

endmodule
