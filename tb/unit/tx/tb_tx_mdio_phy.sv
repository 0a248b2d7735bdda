// Clause 22 PHY model for the MDIO master
module tb_tx_mdio_phy #(
  parameter logic [4:0] ADDRESS = 5'd1
) (
  input  logic mdc,
  input  logic mdio_out,
  input  logic mdio_oe,
  output logic mdio_in
);

  logic [15:0] registers [32];
  logic [63:0] shift = '0;
  int          ones = 0;
  int          position = -1;
  logic        reading = 1'b0;
  logic [15:0] read_value;
  logic        drive = 1'b0;
  logic        drive_bit = 1'b1;
  realtime     last_rise = 0;
  realtime     shortest_period = 1e9;
  int          writes = 0;
  int          errors = 0;

  assign mdio_in = drive ? drive_bit : (mdio_oe ? mdio_out : 1'b1);

  initial for (int i = 0; i < 32; i++) registers[i] = 16'h1000 + 16'(i);

  always @(posedge mdc) begin
    if (last_rise != 0 && $realtime - last_rise < shortest_period)
      shortest_period = $realtime - last_rise;
    last_rise = $realtime;

    if (reading) begin
      // Counted from the last register address bit
      position++;
      if (position == 1) begin
        drive     <= #20 1'b1;
        drive_bit <= #20 1'b0;
      end else if (position >= 2 && position <= 17) begin
        drive_bit <= #20 read_value[17 - position];
      end else if (position == 18) begin
        drive   <= #20 1'b0;
        reading = 1'b0;
        ones    = 0;
        position = -1;
      end
    end else if (position < 0) begin
      if (mdio_in && mdio_oe) ones++;
      else if (!mdio_in && mdio_oe && ones >= 32) begin
        position = 0;
        shift = '0;
      end else ones = 0;
    end else begin
      shift = {shift[62:0], mdio_in};
      position++;
      // Start, operation, PHY and register make 13 bits after the first start bit
      if (position == 13 && shift[11:10] == 2'b10) begin
        if (shift[9:5] == ADDRESS) begin
          reading    = 1'b1;
          read_value = registers[shift[4:0]];
          position   = 0;
        end else begin
          position = -1;
          ones = 0;
        end
      end else if (position == 31) begin
        if (shift[30] != 1'b1 || shift[29:28] != 2'b01) begin
          $display("ERROR phy: bad write frame %h", shift[30:0]);
          errors++;
        end else if (shift[27:23] == ADDRESS) begin
          if (shift[17:16] != 2'b10) begin
            $display("ERROR phy: bad write turnaround");
            errors++;
          end
          registers[shift[22:18]] = shift[15:0];
          writes++;
        end
        position = -1;
        ones = 0;
      end
    end
  end

endmodule
