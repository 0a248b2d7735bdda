// Gigabit MAC receive. After the preamble and SFD every byte runs through a
// four-byte delay line and one more hold register, so the FCS never reaches
// the parser and the last frame byte leaves in the cycle after RX_DV falls,
// together with the FCS verdict. Pin times are the rx-domain timestamp plus
// TS_RX_LAG (the Gray crossing) less PIN_LATENCY (the RGMII input pipeline).
module tgen_mac_rx #(
  parameter int TS_RX_LAG   = 4,
  parameter int PIN_LATENCY = 3
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [47:0] ts,

  input  logic        rx_dv,
  input  logic        rx_er,
  input  logic [7:0]  rx_data,

  output logic        mac_rx_valid,
  output logic [7:0]  mac_rx_data,
  output logic        mac_rx_first,
  output logic        mac_rx_last,
  output logic        mac_rx_fcs_err,
  output logic [47:0] mac_rx_ts_first,
  output logic [47:0] mac_rx_ts_last,

  output logic        fragment,
  output logic        code_error
);

  import tgen_crc_pkg::*;

  localparam logic [47:0] PIN_OFFSET = 48'(TS_RX_LAG - PIN_LATENCY);

  // Register value after a frame and its own FCS have been shifted in
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;

  typedef enum logic [1:0] {IDLE, PREAMBLE, DATA, DISCARD} state_t;

  state_t      state;
  logic [3:0][7:0] line;
  logic [2:0]  line_count;
  logic        hold_valid;
  logic [7:0]  hold_data;
  logic        hold_first;
  logic        sent_any;
  logic [31:0] crc;
  logic        errored;
  logic [47:0] pin_time;
  logic [47:0] first_time;

  assign pin_time = ts + PIN_OFFSET;

  always_ff @(posedge clk) begin
    mac_rx_valid <= 1'b0;
    mac_rx_first <= 1'b0;
    mac_rx_last  <= 1'b0;
    fragment     <= 1'b0;
    code_error   <= 1'b0;

    case (state)
      IDLE: begin
        if (rx_dv) begin
          first_time <= pin_time;
          if (rx_data == 8'hD5)      state <= DATA;
          else if (rx_data == 8'h55) state <= PREAMBLE;
          else                       state <= DISCARD;
        end
        line_count <= 3'd0;
        hold_valid <= 1'b0;
        sent_any   <= 1'b0;
        crc        <= CRC_INIT;
        errored    <= rx_dv && rx_er;
      end

      PREAMBLE: begin
        if (!rx_dv) begin
          fragment <= 1'b1;
          state    <= IDLE;
        end else if (rx_data == 8'hD5) begin
          state <= DATA;
        end else if (rx_data != 8'h55) begin
          state <= DISCARD;
        end
        if (rx_er) errored <= 1'b1;
      end

      DATA: begin
        if (rx_dv) begin
          crc           <= crc32_byte(crc, rx_data);
          line[0]       <= rx_data;
          for (int i = 1; i < 4; i++) line[i] <= line[i-1];
          if (line_count != 3'd4) line_count <= line_count + 3'd1;
          if (rx_er) errored <= 1'b1;

          // The oldest byte of a full line is frame data, but whether it is
          // the last one is known only next cycle.
          hold_valid <= line_count == 3'd4;
          hold_data  <= line[3];
          hold_first <= !sent_any;
          if (line_count == 3'd4) sent_any <= 1'b1;

          mac_rx_ts_last <= pin_time;
        end else begin
          state <= IDLE;
          if (!hold_valid) fragment <= 1'b1;
          code_error <= errored;
        end

        if (hold_valid) begin
          mac_rx_valid   <= 1'b1;
          mac_rx_data    <= hold_data;
          mac_rx_first   <= hold_first;
          mac_rx_last    <= !rx_dv;
          mac_rx_fcs_err <= errored || crc != CRC_RESIDUE;
          if (hold_first) mac_rx_ts_first <= first_time;
        end
      end

      DISCARD: begin
        if (!rx_dv) begin
          fragment <= 1'b1;
          state    <= IDLE;
        end
      end

      default: state <= IDLE;
    endcase

    if (rst) begin
      state        <= IDLE;
      hold_valid   <= 1'b0;
      mac_rx_valid <= 1'b0;
      mac_rx_first <= 1'b0;
      mac_rx_last  <= 1'b0;
      fragment     <= 1'b0;
      code_error   <= 1'b0;
    end
  end

endmodule
