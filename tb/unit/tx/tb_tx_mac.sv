// Transmit MAC with a monitor on its byte output, for the port testbench
module tb_tx_mac (
  input  logic        clk,
  input  logic        rst,
  input  logic [47:0] ts,
  input  logic        valid,
  input  logic [7:0]  data,
  input  logic        first,
  input  logic        last,
  output logic        ready,
  output logic        start,
  output logic        busy
);

  import tgen_crc_pkg::*;

  localparam int PREAMBLE = 8;
  localparam int FCS      = 4;
  localparam int MIN_GAP  = 12;

  logic       tx_en, tx_er;
  logic [7:0] tx_data;

  tgen_mac_tx core (
    .clk             (clk),
    .rst             (rst),
    .mac_tx_valid    (valid),
    .mac_tx_data     (data),
    .mac_tx_first    (first),
    .mac_tx_last     (last),
    .mac_tx_ready    (ready),
    .mac_tx_start    (start),
    .mac_tx_busy     (busy),
    .tx_en           (tx_en),
    .tx_er           (tx_er),
    .tx_data         (tx_data),
    .stats_clear     (1'b0),
    .stats_frames    (),
    .stats_bytes     (),
    .stats_underruns ()
  );

  int errors = 0;

  // Frame log read by the testbench. A frame starts in the cycle of the start
  // pulse, when the first preamble byte is in the MAC's output register.
  int          frames = 0;
  longint      frame_start [4096];
  int          frame_bytes [4096];
  logic [7:0]  frame_data  [4096][1600];

  longint      last_end = -1000;
  logic [7:0]  wire_bytes [1700];
  int          count = 0;
  logic        tx_en_q = 1'b0;

  task automatic check_frame();
    logic [31:0] crc;
    int          bytes;
    bytes = count - PREAMBLE - FCS;
    for (int i = 0; i < PREAMBLE - 1; i++)
      if (wire_bytes[i] != 8'h55) begin
        $display("ERROR mac: preamble byte %0d of frame %0d is %h", i, frames, wire_bytes[i]);
        errors++;
      end
    if (wire_bytes[PREAMBLE - 1] != 8'hD5) begin
      $display("ERROR mac: no SFD in frame %0d", frames);
      errors++;
    end
    crc = CRC_INIT;
    for (int i = 0; i < bytes; i++) begin
      frame_data[frames][i] = wire_bytes[PREAMBLE + i];
      crc = crc32_byte(crc, wire_bytes[PREAMBLE + i]);
    end
    crc = ~crc;
    for (int i = 0; i < FCS; i++)
      if (wire_bytes[PREAMBLE + bytes + i] != crc[8*i +: 8]) begin
        $display("ERROR mac: FCS byte %0d of frame %0d", i, frames);
        errors++;
      end
    frame_bytes[frames] = bytes;
    last_end = frame_start[frames] + longint'(count);
    frames++;
  endtask

  always @(posedge clk) begin
    if (start) begin
      frame_start[frames] = longint'(ts);
      if (longint'(ts) - last_end < MIN_GAP) begin
        $display("ERROR mac: frame %0d starts %0d byte times after the previous one",
                 frames, longint'(ts) - last_end);
        errors++;
      end
    end

    if (tx_er) begin
      $display("ERROR mac: bubble in frame %0d", frames);
      errors++;
    end

    if (ready && !busy) begin
      $display("ERROR mac: byte without first while idle");
      errors++;
    end

    if (tx_en) begin
      if (!tx_en_q) count = 0;
      wire_bytes[count] = tx_data;
      count++;
    end else if (tx_en_q && !tx_er) begin
      check_frame();
    end
    tx_en_q <= tx_en;
  end

endmodule
