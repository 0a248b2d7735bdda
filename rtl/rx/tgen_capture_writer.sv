// Capture FIFO of 64 records between rx_clk and clk_mem. The write side holds
// one record from the parser and copies it into the RAM a word per cycle,
// then advances a Gray-coded record pointer, so the read side only ever sees
// whole records. A record that finds no room is dropped and counted, and the
// next record written is preceded by a capture-overflow report with the count.
// The read side copies a record into a small buffer before it offers it, so
// a reset of the write side in mid-transfer cannot cut a record short.
module tgen_capture_writer
  import tgen_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         record_valid,
  input  logic [511:0] record,
  output logic         drop,

  input  logic         clk_mem,
  input  logic         rst_mem,
  output logic         capw_valid,
  output logic [31:0]  capw_data,
  output logic         capw_last,
  input  logic         capw_ready
);

  localparam int SLOT_BITS = 6;

  // Either reset empties the FIFO on both sides. The write side ORs a local
  // copy of its reset, so that synthesis cannot merge the two ORs into one
  // LUT that is placed by the memory system.
  logic write_hold, read_hold, write_rst;

  tgen_reset_copy write_copy (.clk(clk), .arst(rst), .rst(write_rst));

  tgen_reset_sync #(.STAGES(2)) write_reset (.clk(clk),     .arst(write_rst | rst_mem), .rst(write_hold));
  tgen_reset_sync #(.STAGES(2)) read_reset  (.clk(clk_mem), .arst(rst | rst_mem), .rst(read_hold));

  // Record RAM
  logic                   ram_we, ram_re;
  logic [SLOT_BITS+3:0]   ram_waddr, ram_raddr;
  logic [31:0]            ram_wdata, ram_rdata;

  tgen_ram_sdp #(.WIDTH(32), .DEPTH_LOG2(SLOT_BITS + 4)) ram (
    .wclk  (clk),
    .we    (ram_we),
    .waddr (ram_waddr),
    .wdata (ram_wdata),
    .rclk  (clk_mem),
    .re    (ram_re),
    .raddr (ram_raddr),
    .rdata (ram_rdata)
  );

  function automatic logic [SLOT_BITS:0] to_gray(input logic [SLOT_BITS:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [SLOT_BITS:0] from_gray(input logic [SLOT_BITS:0] g);
    logic [SLOT_BITS:0] b;
    b[SLOT_BITS] = g[SLOT_BITS];
    for (int i = SLOT_BITS - 1; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  // Write side
  logic [SLOT_BITS:0] write_pointer, write_gray, read_gray_sync, read_pointer_sync, used;
  logic [SLOT_BITS:0] read_gray;

  tgen_sync #(.WIDTH(SLOT_BITS + 1)) read_pointer_crossing (.clk(clk), .d(read_gray), .q(read_gray_sync));

  // Room is judged from registered pointers through the room flag below, a
  // cycle after the write pointer moves. That is safe because the read side
  // only frees space, and a record that arrives while another is written is
  // lost, so the next held record is judged a cycle after the write ends at
  // the earliest.
  logic room_ok;

  always_ff @(posedge clk) begin
    read_pointer_sync <= from_gray(read_gray_sync);
  end

  assign used = write_pointer - read_pointer_sync;

  typedef enum logic [1:0] {WRITE_IDLE, WRITE_REPORT, WRITE_RECORD} write_state_t;

  write_state_t write_state;
  logic         held;
  logic [511:0] held_record;
  logic [3:0]   word;
  logic [15:0]  drops, report_count;
  logic         take, refuse;

  // Decide on the held record from flops. The room flag and the drop pulse
  // are registered below, after the count they depend on.
  assign take   = write_state == WRITE_IDLE && held && room_ok;
  assign refuse = write_state == WRITE_IDLE && held && !room_ok;

  // A new record while one is held, or while the FIFO is in reset, is lost
  logic arrival_lost;

  assign arrival_lost = record_valid && (held || write_hold);

  always_ff @(posedge clk or posedge write_hold) begin
    if (write_hold) begin
      write_state   <= WRITE_IDLE;
      write_pointer <= '0;
      held          <= 1'b0;
      word          <= '0;
    end else begin
      if (record_valid && !held) held <= 1'b1;

      case (write_state)
        WRITE_IDLE: begin
          word <= '0;
          if (take && drops != 16'd0) write_state <= WRITE_REPORT;
          else if (take)              write_state <= WRITE_RECORD;
          if (refuse) held <= 1'b0;
        end

        WRITE_REPORT, WRITE_RECORD: begin
          word <= word + 4'd1;
          if (word == 4'd15) begin
            write_pointer <= write_pointer + 1'b1;
            if (write_state == WRITE_REPORT) begin
              write_state <= WRITE_RECORD;
            end else begin
              write_state <= WRITE_IDLE;
              held        <= 1'b0;
            end
          end
        end

        default: write_state <= WRITE_IDLE;
      endcase
    end
  end

  // Shifting a word per write keeps the word multiplexer off the RAM input
  always_ff @(posedge clk) begin
    if (record_valid && !held)            held_record <= record;
    else if (write_state == WRITE_RECORD) held_record <= held_record >> 32;
  end

  // Drops since the last report, saturating
  always_ff @(posedge clk) begin
    if (take && drops != 16'd0) begin
      report_count <= drops;
      drops        <= {15'd0, drop};
    end else if (drop && drops != 16'hFFFF) begin
      drops <= drops + 16'd1;
    end
    if (rst) drops <= '0;
  end

  // Room for the held record, and for a report ahead of it when drops are
  // waiting. The drop pulse is registered on its way to the count, and a
  // pulse in flight already asks for room for the report, so no decision
  // sees a count that lacks a drop made before it.
  always_ff @(posedge clk) begin
    room_ok <= (drops == 16'd0 && !drop) ? used <= 7'd63 : used <= 7'd62;
    drop    <= !rst && (arrival_lost || refuse);
  end

  // The Gray pointer follows the binary one a cycle late, in step with the
  // registered RAM write below, so the read side never sees a record before
  // its last word is in the RAM
  always_ff @(posedge clk or posedge write_hold) begin
    if (write_hold) write_gray <= '0;
    else            write_gray <= to_gray(write_pointer);
  end

  // Report record words 0 to 3, the rest zero. The report goes out before
  // the record, while the held record has not shifted yet.
  logic [31:0] report_word;

  always_comb begin
    case (word)
      4'd0:    report_word = held_record[31:0];
      4'd1:    report_word = {3'd0, held_record[60:59], 11'd0, held_record[47:32]};
      4'd2:    report_word = 32'h8000_0000;
      4'd3:    report_word = {report_count, 8'd0, REPORT_OVERFLOW};
      default: report_word = 32'd0;
    endcase
  end

  // RAM write port, registered
  always_ff @(posedge clk) begin
    ram_we    <= write_state != WRITE_IDLE;
    ram_waddr <= {write_pointer[SLOT_BITS-1:0], word};
    ram_wdata <= write_state == WRITE_REPORT ? report_word : held_record[31:0];
  end

  // Read side fetch into the output buffer
  logic [SLOT_BITS:0] read_pointer, write_gray_sync, write_pointer_sync;
  logic               fetching, fetch_data, store_data, buffer_full;
  logic [3:0]         fetch_word, fetch_data_word, store_word;
  logic [31:0]        store_value;

  tgen_sync #(.WIDTH(SLOT_BITS + 1)) write_pointer_crossing (.clk(clk_mem), .d(write_gray), .q(write_gray_sync));

  assign write_pointer_sync = from_gray(write_gray_sync);
  assign ram_re             = fetching;
  assign ram_raddr          = {read_pointer[SLOT_BITS-1:0], fetch_word};

  logic        buffer_taken;
  logic        out_valid;

  always_ff @(posedge clk_mem or posedge read_hold) begin
    if (read_hold) begin
      read_pointer <= '0;
      read_gray    <= '0;
      fetching     <= 1'b0;
      fetch_data      <= 1'b0;
      store_data      <= 1'b0;
      fetch_word      <= '0;
      fetch_data_word <= '0;
      store_word      <= '0;
      buffer_full  <= 1'b0;
    end else begin
      // Wait for the output too, because a write-side reset clears
      // buffer_full while a record may still be leaving the buffer.
      if (!fetching && !fetch_data && !store_data && !buffer_full && !out_valid
          && write_pointer_sync != read_pointer) begin
        fetching   <= 1'b1;
        fetch_word <= '0;
      end else if (fetching) begin
        fetch_word <= fetch_word + 4'd1;
        if (fetch_word == 4'd15) fetching <= 1'b0;
      end

      // The EBR output is registered once more before the buffer write
      fetch_data      <= fetching;
      fetch_data_word <= fetch_word;
      store_data      <= fetch_data;
      store_word      <= fetch_data_word;

      if (store_data && store_word == 4'd15) begin
        buffer_full  <= 1'b1;
        read_pointer <= read_pointer + 1'b1;
        read_gray    <= to_gray(read_pointer + 1'b1);
      end
      if (buffer_taken) buffer_full <= 1'b0;
    end
  end

  // Output buffer, reset only by the memory side
  logic [31:0] buffer [16];
  logic [3:0]  out_word;

  always_ff @(posedge clk_mem) begin
    store_value <= ram_rdata;
    if (store_data) buffer[store_word] <= store_value;
  end

  always_ff @(posedge clk_mem) begin
    if (buffer_full && !out_valid) begin
      out_valid <= 1'b1;
      out_word  <= '0;
    end else if (out_valid && capw_ready) begin
      out_word <= out_word + 4'd1;
      if (out_word == 4'd15) out_valid <= 1'b0;
    end
    if (rst_mem) begin
      out_valid <= 1'b0;
      out_word  <= '0;
    end
  end

  assign buffer_taken = out_valid && capw_ready && out_word == 4'd15;
  assign capw_valid   = out_valid;
  assign capw_data    = buffer[out_word];
  assign capw_last    = out_word == 4'd15;

endmodule
