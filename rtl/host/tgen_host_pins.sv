// Synchronous 245-style FIFO bridge protocol at the pins, with every pin in a flop.
// The shared bus alternates between read bursts (OE_N, then RD_N a cycle later)
// and write bursts, and each direction keeps it until the other one has work.
// A word moves on each edge where RD_N and RXF_N, or WR_N and TXE_N, were both
// low, and a refused write word is sent again from a four-word skid ring.
module tgen_host_pins #(
  parameter int READ_BURST  = 512,
  parameter int WRITE_BURST = 512
) (
  input  logic        clk,
  input  logic        rst,

  output logic [31:0] usb_data_o,
  output logic [31:0] usb_data_oe,
  input  logic [31:0] usb_data_i,
  output logic [3:0]  usb_be_o,
  output logic [3:0]  usb_be_oe,
  input  logic [3:0]  usb_be_i,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,

  output logic        rx_valid,
  output logic [31:0] rx_data,
  output logic        rx_partial,

  input  logic        tx_valid,
  input  logic [31:0] tx_data,
  output logic        tx_ready,

  output logic        order_error
);

  // Input registers
  logic        rxf_q, txe_q;
  logic [31:0] data_q;
  logic [3:0]  be_q;

  always_ff @(posedge clk) begin
    rxf_q  <= usb_rxf_n;
    txe_q  <= usb_txe_n;
    data_q <= usb_data_i;
    be_q   <= usb_be_i;
  end

  // Skid ring
  logic [31:0] ring [4];
  logic [2:0]  fill_ptr, send_ptr, commit_ptr;
  logic        unsent;

  assign unsent   = send_ptr != fill_ptr;
  assign tx_ready = (fill_ptr - commit_ptr) != 3'd4;

  always_ff @(posedge clk) begin
    if (tx_valid && tx_ready) ring[fill_ptr[1:0]] <= tx_data;
  end

  // Write outcome, one edge after the bridge sampled the word
  logic wr_live, wr_dead, accept, reject;

  assign accept = wr_live && !txe_q;
  assign reject = wr_live && txe_q;

  // Bus direction
  typedef enum logic [2:0] {
    IDLE, READ_OE, READ, READ_STOP, READ_RELEASE, WRITE_DRIVE, WRITE, WRITE_STOP
  } state_t;

  state_t      state;
  logic [9:0]  burst;
  logic        prefer_read;
  logic        read_wanted, write_wanted;
  logic        read_done, write_done, present;

  assign read_wanted  = !rxf_q;
  assign write_wanted = unsent && !txe_q;
  assign read_done    = write_wanted && (rxf_q || burst >= 10'(READ_BURST - 1));
  assign write_done   = read_wanted && (burst >= 10'(WRITE_BURST - 1) || !unsent || txe_q);
  assign present      = state == WRITE && !write_done && !txe_q && unsent;

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= IDLE;
      burst       <= '0;
      prefer_read <= 1'b1;
      usb_oe_n    <= 1'b1;
      usb_rd_n    <= 1'b1;
      usb_wr_n    <= 1'b1;
      usb_data_oe <= '0;
      usb_be_oe   <= '0;
      fill_ptr    <= '0;
      send_ptr    <= '0;
      commit_ptr  <= '0;
      wr_live     <= 1'b0;
      wr_dead     <= 1'b0;
    end else begin
      if (tx_valid && tx_ready) fill_ptr <= fill_ptr + 1'b1;

      wr_live <= !usb_wr_n && !reject;
      wr_dead <= !usb_wr_n && reject;
      if (accept) commit_ptr <= commit_ptr + 1'b1;

      // The rejected word is the oldest unconfirmed one, so rewind to it
      if (reject)       send_ptr <= commit_ptr;
      else if (present) send_ptr <= send_ptr + 1'b1;

      usb_wr_n <= !present;
      if (state != READ && state != WRITE) burst <= '0;
      else if (burst != '1)                burst <= burst + 1'b1;

      case (state)
        IDLE: begin
          if (read_wanted && (prefer_read || !write_wanted)) begin
            state    <= READ_OE;
            usb_oe_n <= 1'b0;
          end else if (write_wanted) begin
            state       <= WRITE_DRIVE;
            usb_data_oe <= '1;
            usb_be_oe   <= '1;
          end
        end

        READ_OE: begin
          state    <= READ;
          usb_rd_n <= 1'b0;
        end

        READ: begin
          if (read_done) begin
            state       <= READ_STOP;
            usb_rd_n    <= 1'b1;
            prefer_read <= 1'b0;
          end
        end

        READ_STOP: begin
          state    <= READ_RELEASE;
          usb_oe_n <= 1'b1;
        end

        READ_RELEASE: state <= IDLE;

        WRITE_DRIVE: state <= WRITE;

        WRITE: begin
          if (write_done) begin
            state       <= WRITE_STOP;
            usb_data_oe <= '0;
            usb_be_oe   <= '0;
            prefer_read <= 1'b1;
          end
        end

        WRITE_STOP: state <= IDLE;

        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (present) usb_data_o <= ring[send_ptr[1:0]];
  end

  assign usb_be_o = 4'hF;

  // Received words
  logic rd_n_d;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_n_d   <= 1'b1;
      rx_valid <= 1'b0;
    end else begin
      rd_n_d   <= usb_rd_n;
      rx_valid <= !rd_n_d && !rxf_q;
    end
    rx_data    <= data_q;
    rx_partial <= be_q != 4'hF;
  end

  // A word taken after its predecessor was refused arrives out of order
  assign order_error = wr_dead && !txe_q;

endmodule
