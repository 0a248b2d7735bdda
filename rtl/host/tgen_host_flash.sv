// Configuration flash access unit 0x0D, a byte-wise SPI master in mode 0
//
//   0x00 CONTROL  RW  [0] select (flash_cs_n low), [1] write protect (flash_wp_n low),
//                     [11:8] divider, SCK half period = divider + 1 cycles; reset 0x00000100
//   0x04 DATA     RW  write: shift wdata[7:0] out; read: last byte received
//   0x08 WORD     RW  write: shift four bytes, wdata[7:0] first; read: last four bytes, first in [7:0]
//   0x0C STATUS   RO  [0] busy
// Every access except STATUS waits until the shifter is idle.
module tgen_host_flash (
  input  logic        clk,
  input  logic        rst,

  input  logic        valid,
  input  logic        write,
  input  logic [15:0] addr,
  input  logic [31:0] wdata,
  output logic        done,
  output logic [31:0] rdata,
  output logic        error,

  output logic        flash_sck,
  output logic        flash_cs_n,
  output logic        flash_mosi,
  output logic        flash_wp_n,
  output logic        flash_hold_n,
  input  logic        flash_miso
);

  logic        select, protect;
  logic [3:0]  divider;

  logic        busy;
  logic [31:0] tx_shift;
  logic [31:0] rx_word;
  logic [6:0]  rx_byte;
  logic [4:0]  bits_left;
  logic [3:0]  half_timer;
  logic        sck_high;
  logic        sample, sample_late, miso_q;
  logic        shifting;

  assign shifting = busy || sample || sample_late;

  // Pending access, held until the shifter is idle. Its address is decoded
  // as it is taken, which keeps the compare off the shifter's enables.
  logic        pending, pending_write;
  logic [15:0] pending_addr;
  logic [31:0] pending_wdata;
  logic        pending_control, pending_byte, pending_word, pending_status;
  logic        serve;

  assign serve = pending && (!shifting || pending_status);

  always_ff @(posedge clk) begin
    if (rst)        pending <= 1'b0;
    else if (valid) pending <= 1'b1;
    else if (serve) pending <= 1'b0;

    if (valid) begin
      pending_write   <= write;
      pending_addr    <= addr;
      pending_wdata   <= wdata;
      pending_control <= addr == 16'h0000;
      pending_byte    <= addr == 16'h0004;
      pending_word    <= addr == 16'h0008;
      pending_status  <= addr == 16'h000C;
    end
  end

  logic start_byte, start_word;

  assign start_byte = serve && pending_write && pending_byte;
  assign start_word = serve && pending_write && pending_word;

  // Registers
  always_ff @(posedge clk) begin
    if (rst) begin
      select  <= 1'b0;
      protect <= 1'b0;
      divider <= 4'd1;
      done    <= 1'b0;
    end else begin
      done <= serve;
      if (serve && pending_write && pending_control) begin
        select  <= pending_wdata[0];
        protect <= pending_wdata[1];
        divider <= pending_wdata[11:8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (serve) begin
      error <= 1'b0;
      rdata <= '0;
      case (pending_addr)
        16'h0000: rdata <= {20'd0, divider, 6'd0, protect, select};
        16'h0004: rdata <= {24'd0, rx_word[31:24]};
        16'h0008: rdata <= rx_word;
        16'h000C: rdata <= {31'd0, shifting};
        default:  error <= 1'b1;
      endcase
    end
  end

  // Shifter. MISO is taken just before the SCK pin falls at the end of each
  // bit, which gives the flash a full SCK period from its own falling edge.
  always_ff @(posedge clk) begin
    miso_q <= flash_miso;

    if (rst) begin
      busy        <= 1'b0;
      sck_high    <= 1'b0;
      sample      <= 1'b0;
      sample_late <= 1'b0;
      bits_left  <= '0;
      half_timer <= '0;
      tx_shift   <= '0;
    end else begin
      sample      <= 1'b0;
      sample_late <= sample;

      if (start_byte || start_word) begin
        busy       <= 1'b1;
        sck_high   <= 1'b0;
        half_timer <= divider;
        bits_left  <= start_word ? 5'd31 : 5'd7;
        tx_shift   <= start_word ? {pending_wdata[7:0], pending_wdata[15:8], pending_wdata[23:16],
                                    pending_wdata[31:24]}
                                 : {pending_wdata[7:0], 24'd0};
      end else if (busy) begin
        if (half_timer != '0) begin
          half_timer <= half_timer - 1'b1;
        end else begin
          half_timer <= divider;
          sck_high   <= !sck_high;
          if (sck_high) begin
            sample    <= 1'b1;
            tx_shift  <= {tx_shift[30:0], 1'b0};
            bits_left <= bits_left - 1'b1;
            if (bits_left == '0) busy <= 1'b0;
          end
        end
      end

      if (sample_late) begin
        rx_byte <= {rx_byte[5:0], miso_q};
        if (bits_left[2:0] == 3'd7) rx_word <= {rx_byte[6:0], miso_q, rx_word[31:8]};
      end
    end
  end

  // Pins
  always_ff @(posedge clk) begin
    if (rst) begin
      flash_cs_n <= 1'b1;
      flash_wp_n <= 1'b1;
      flash_sck  <= 1'b0;
    end else begin
      flash_cs_n <= !select;
      flash_wp_n <= !protect;
      flash_sck  <= sck_high;
    end
    flash_mosi <= tx_shift[31];
  end

  assign flash_hold_n = 1'b1;

endmodule
