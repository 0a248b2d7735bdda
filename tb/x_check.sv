// Unknown value monitor for one group of appliance outputs
`timescale 1ps/1ps
module x_check #(
  parameter int WIDTH = 1,
  parameter NAME = "output"
) (
  input  wire [WIDTH-1:0] value,
  input  logic            checks_on,
  input  int              err_fd,
  output int              errors
);

  bit unknown;

  initial begin
    errors = 0;
    unknown = 0;
  end

  // Count each stretch of unknown value once
  always @(value or checks_on) begin
    if (checks_on && $isunknown(value)) begin
      if (!unknown) begin
        errors++;
        if (errors <= 5) begin
          $display("pins: %0s is %b after reset at %0d ps", NAME, value, $time);
          if (err_fd != 0) $fdisplay(err_fd, "pins: %0s is %b after reset at %0d ps", NAME, value, $time);
        end
      end
      unknown = 1;
    end else begin
      unknown = 0;
    end
  end

endmodule
