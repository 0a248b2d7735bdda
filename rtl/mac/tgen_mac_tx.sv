// Gigabit MAC transmit. A frame starts when the builder offers its first byte:
// the MAC pulses start, sends seven preamble bytes and the SFD, then takes one
// frame byte per cycle and appends the FCS. Every input passes a register
// first and every output is a flop, because the builder can sit far from the
// MAC. A byte offered in the cycle after mac_tx_ready was high is taken, so
// ready rises two cycles before the first frame byte is needed and falls once
// the last byte has arrived. The output byte register holds the first
// preamble byte in the start cycle, and tgen_rgmii_tx adds its own register
// and the ODDR, so the byte is at the pins TX_PIN_DELAY (2) cycles after start.
module tgen_mac_tx (
  input  logic        clk,
  input  logic        rst,

  input  logic        mac_tx_valid,
  input  logic [7:0]  mac_tx_data,
  input  logic        mac_tx_first,
  input  logic        mac_tx_last,
  output logic        mac_tx_ready,
  output logic        mac_tx_start,
  output logic        mac_tx_busy,

  output logic        tx_en,
  output logic        tx_er,
  output logic [7:0]  tx_data,

  input  logic        stats_clear,
  output logic [31:0] stats_frames,
  output logic [47:0] stats_bytes,
  output logic [15:0] stats_underruns
);

  import tgen_crc_pkg::*;

  typedef enum logic [1:0] {IDLE, PREAMBLE, DATA, FCS} state_t;

  state_t      state;
  logic [2:0]  count;
  logic [31:0] crc;
  logic [13:0] length;
  logic        frame_done;
  logic        underrun;

  // Input register
  logic       in_valid, in_first, in_last;
  logic [7:0] in_data;

  always_ff @(posedge clk) begin
    in_valid <= !rst && mac_tx_valid;
    in_first <= mac_tx_first;
    in_last  <= mac_tx_last;
    in_data  <= mac_tx_data;
  end

  assign mac_tx_busy = tx_en;

  always_ff @(posedge clk) begin
    mac_tx_start <= 1'b0;
    tx_er        <= 1'b0;
    frame_done   <= 1'b0;
    underrun     <= 1'b0;

    case (state)
      // A byte offered without first while idle is taken and thrown away,
      // so a builder fault cannot hang the port
      IDLE: begin
        tx_en        <= 1'b0;
        mac_tx_ready <= in_valid && !in_first;
        if (in_valid && in_first) begin
          state        <= PREAMBLE;
          count        <= 3'd0;
          tx_en        <= 1'b1;
          tx_data      <= 8'h55;
          mac_tx_start <= 1'b1;
        end
      end

      PREAMBLE: begin
        count <= count + 3'd1;
        if (count == 3'd4) mac_tx_ready <= 1'b1;
        if (count == 3'd6) begin
          tx_data <= 8'hD5;
          crc     <= CRC_INIT;
          length  <= 14'd4;
          state   <= DATA;
        end else begin
          tx_data <= 8'h55;
        end
      end

      DATA: begin
        if (in_valid) begin
          tx_data <= in_data;
          crc     <= crc32_byte(crc, in_data);
          if (length != 14'h3FFF) length <= length + 14'd1;
          if (in_last) begin
            mac_tx_ready <= 1'b0;
            count        <= 3'd0;
            state        <= FCS;
          end
        end else begin
          // Builder ran dry: mark the byte as an error and end the frame
          tx_data      <= 8'h00;
          tx_er        <= 1'b1;
          mac_tx_ready <= 1'b0;
          underrun     <= 1'b1;
          state        <= IDLE;
        end
      end

      FCS: begin
        count <= count + 3'd1;
        case (count[1:0])
          2'd0:    tx_data <= ~crc[7:0];
          2'd1:    tx_data <= ~crc[15:8];
          2'd2:    tx_data <= ~crc[23:16];
          default: tx_data <= ~crc[31:24];
        endcase
        if (count[1:0] == 2'd3) begin
          frame_done <= 1'b1;
          state      <= IDLE;
        end
      end

      default: state <= IDLE;
    endcase

    if (rst) begin
      state        <= IDLE;
      tx_en        <= 1'b0;
      tx_er        <= 1'b0;
      tx_data      <= 8'h00;
      mac_tx_ready <= 1'b0;
      mac_tx_start <= 1'b0;
      frame_done   <= 1'b0;
      underrun     <= 1'b0;
    end
  end

  // Statistics
  always_ff @(posedge clk) begin
    if (frame_done) begin
      stats_frames <= stats_frames + 32'd1;
      stats_bytes  <= stats_bytes + 48'(length);
    end
    if (underrun && stats_underruns != 16'hFFFF) stats_underruns <= stats_underruns + 16'd1;

    if (rst || stats_clear) begin
      stats_frames    <= '0;
      stats_bytes     <= '0;
      stats_underruns <= '0;
    end
  end

endmodule
