// MAC transmit model for the port testbench
module tb_tx_mac (
  input  logic        clk,
  input  logic [47:0] ts,
  input  logic        valid,
  input  logic [7:0]  data,
  input  logic        first,
  input  logic        last,
  output logic        ready,
  output logic        start,
  output logic        busy
);

  localparam int PREAMBLE = 8;
  localparam int FCS      = 4;
  localparam int MIN_GAP  = 12;

  typedef enum logic [1:0] {IDLE, PREAMBLE_OUT, DATA_OUT, TAIL} state_t;

  state_t state = IDLE;
  int     count = 0;
  int     bytes = 0;
  int     errors = 0;

  // Frame log read by the testbench
  int          frames = 0;
  longint      frame_start [4096];
  int          frame_bytes [4096];
  logic [7:0]  frame_data  [4096][1600];

  longint      last_end = -1000;

  initial begin
    start = 1'b0;
    busy  = 1'b0;
  end

  assign ready = (state == PREAMBLE_OUT && count == PREAMBLE - 1) || state == DATA_OUT;

  always @(posedge clk) begin
    start <= 1'b0;

    if (start) begin
      frame_start[frames] = longint'(ts);
      if (longint'(ts) - last_end < MIN_GAP) begin
        $display("ERROR mac: frame %0d starts %0d byte times after the previous one",
                 frames, longint'(ts) - last_end);
        errors++;
      end
    end

    unique case (state)
      IDLE: begin
        if (valid && !first) begin
          $display("ERROR mac: valid without first while idle");
          errors++;
        end
        if (valid && first) begin
          state <= PREAMBLE_OUT;
          count <= 0;
          bytes <= 0;
          start <= 1'b1;
          busy  <= 1'b1;
        end
      end

      PREAMBLE_OUT, DATA_OUT: begin
        count <= count + 1;
        if (ready) begin
          if (!valid) begin
            $display("ERROR mac: bubble at byte %0d of frame %0d", bytes, frames);
            errors++;
          end else begin
            if (first != (bytes == 0)) begin
              $display("ERROR mac: first flag wrong at byte %0d", bytes);
              errors++;
            end
            frame_data[frames][bytes] = data;
            bytes <= bytes + 1;
            state <= DATA_OUT;
            if (last) begin
              frame_bytes[frames] = bytes + 1;
              last_end = frame_start[frames] + PREAMBLE + bytes + 1 + FCS;
              frames++;
              state <= TAIL;
              count <= 0;
            end
          end
        end
      end

      TAIL: begin
        count <= count + 1;
        if (count == FCS) begin
          state <= IDLE;
          busy  <= 1'b0;
        end
      end

      default: state <= IDLE;
    endcase
  end

endmodule
