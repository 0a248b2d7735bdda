// Clause 22 MDIO master with MDC as a registered output
module tgen_tx_mdio #(
  parameter int HALF_PERIOD = 26
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        command_valid,
  input  logic        command_read,
  input  logic [4:0]  command_phy,
  input  logic [4:0]  command_register,
  input  logic [15:0] command_data,
  output logic        busy,
  output logic [15:0] read_data,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in
);

  localparam int FRAME_BITS = 64;

  logic mdio_sampled;

  tgen_sync #(.WIDTH(1), .STAGES(2)) mdio_sync (.clk(clk), .d(mdio_in), .q(mdio_sampled));

  logic [63:0] frame;
  logic [6:0]  bit_index;
  logic [5:0]  divider;
  logic        read_op;

  // Bits 46 and 47 are the turnaround, 48..63 the data
  logic phy_drives;
  assign phy_drives = read_op && bit_index >= 7'd46;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy      <= 1'b0;
      mdc       <= 1'b0;
      mdio_out  <= 1'b1;
      mdio_oe   <= 1'b0;
      divider   <= '0;
      bit_index <= '0;
    end else if (!busy) begin
      mdc     <= 1'b0;
      mdio_oe <= 1'b0;
      if (command_valid) begin
        busy      <= 1'b1;
        read_op   <= command_read;
        bit_index <= '0;
        divider   <= '0;
        frame     <= {32'hFFFF_FFFF, 2'b01, command_read ? 2'b10 : 2'b01,
                      command_phy, command_register,
                      command_read ? 2'b11 : 2'b10, command_data};
      end
    end else begin
      divider <= divider + 6'd1;

      // Low half: present the next bit
      if (divider == 6'd0) begin
        mdc      <= 1'b0;
        mdio_out <= frame[63];
        mdio_oe  <= !phy_drives && bit_index != 7'(FRAME_BITS);
      end

      // Rising edge: the PHY samples, and we sample what it drives
      if (divider == 6'(HALF_PERIOD)) begin
        mdc <= bit_index != 7'(FRAME_BITS);
        if (read_op && bit_index >= 7'd48 && bit_index < 7'(FRAME_BITS))
          read_data <= {read_data[14:0], mdio_sampled};
      end

      if (divider == 6'(2 * HALF_PERIOD - 1)) begin
        divider <= '0;
        frame   <= {frame[62:0], 1'b1};
        if (bit_index == 7'(FRAME_BITS)) busy <= 1'b0;
        else bit_index <= bit_index + 7'd1;
      end
    end
  end

endmodule
