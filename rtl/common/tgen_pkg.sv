// Shared formats and constants
// Constants that a given module does not use are expected here
/* verilator lint_off UNUSEDPARAM */
package tgen_pkg;

  // Record types
  localparam logic [1:0] REC_TCP      = 2'd0;
  localparam logic [1:0] REC_EXT      = 2'd1;
  localparam logic [1:0] REC_RAW      = 2'd2;
  localparam logic [1:0] REC_END      = 2'd3;

  // Descriptor word 0
  typedef struct packed {
    logic        await_ack;
    logic        gated;
    logic        flow_start;
    logic [3:0]  generation;
    logic [10:0] flow;
    logic [10:0] length;
    logic        last;
    logic [1:0]  rtype;
  } desc_word0_t;

  // Block header
  localparam logic [31:0] BLOCK_MAGIC   = 32'h4B42_4754;
  localparam logic [7:0]  BLOCK_VERSION = 8'd1;
  localparam int          BLOCK_MAX_RECORDS = 1023;

  // Capture and report records
  localparam logic [7:0] REPORT_TIMED_OUT  = 8'd1;
  localparam logic [7:0] REPORT_EVICTED    = 8'd2;
  localparam logic [7:0] REPORT_SUPERSEDED = 8'd3;
  localparam logic [7:0] REPORT_OVERFLOW   = 8'd4;
  localparam logic [7:0] REPORT_DISCARDED  = 8'd5;
  localparam logic [7:0] REPORT_LINK_DOWN  = 8'd6;
  localparam logic [7:0] REPORT_LINK_UP    = 8'd7;

  // Bridge packet types
  localparam logic [3:0] PKT_REG_WRITE = 4'd1;
  localparam logic [3:0] PKT_REG_READ  = 4'd2;
  localparam logic [3:0] PKT_FILL      = 4'd3;
  localparam logic [3:0] PKT_READ_RSP  = 4'd1;
  localparam logic [3:0] PKT_DRAIN     = 4'd2;
  localparam logic [3:0] PKT_STATUS    = 4'd3;

  // Register units
  localparam logic [7:0] UNIT_GLOBAL    = 8'h00;
  localparam logic [7:0] UNIT_MEM       = 8'h01;
  localparam logic [7:0] UNIT_GATE_A    = 8'h02;
  localparam logic [7:0] UNIT_GATE_B    = 8'h03;
  localparam logic [7:0] UNIT_TX0       = 8'h04;
  localparam logic [7:0] UNIT_RX0       = 8'h08;
  localparam logic [7:0] UNIT_TX_COMMON = 8'h0C;
  localparam logic [7:0] UNIT_FLASH     = 8'h0D;

  // Sizes
  localparam int FLOWS      = 2048;
  localparam int SLOTS      = 256;
  localparam int SLOT_WORDS = 16;
  localparam int RELEASE_SET_ENTRIES = 16;
  localparam int STREAM_QUEUE_RECORDS = 16;
  localparam int CAPTURE_FIFO_RECORDS = 64;
  localparam int MIN_GAP_BYTES = 12;

  // Cycles from MAC start to the first preamble byte at the TX pins
  localparam int TX_PIN_DELAY = 2;

  // Receive event, classifier to engine
  typedef struct packed {
    logic [10:0] flow;
    logic [3:0]  generation;
    logic        syn;
    logic        fin;
    logic        ack_flag;
    logic        rst_flag;
    logic [31:0] seq;
    logic [31:0] seq_end;
    logic [31:0] ack;
    logic [31:0] ts_last;
  } rx_event_t;

  // Record message, replay reader to engine
  typedef struct packed {
    logic [7:0]  slot;
    logic        ext;
    logic [7:0]  ext_slot;
    logic [31:0] word0;
    logic [31:0] gap;
    logic [31:0] awaited;
    logic [31:0] seq;
    logic [31:0] seq_end;
    logic [31:0] ack;
    logic [7:0]  tcp_flags;
    logic [15:0] ordinal;
  } rec_msg_t;

  // Hand-over, engine to scheduler
  typedef struct packed {
    logic [7:0]  slot;
    logic        ext;
    logic [7:0]  ext_slot;
    logic        release_set;
    logic        discard;
    logic [31:0] due;
    logic [31:0] ack_add;
  } handover_t;

  // Transmit report, scheduler to engine. The time is that of the frame's
  // last byte as the MAC's start counts it, TX_PIN_DELAY ticks before the pins.
  typedef struct packed {
    logic [7:0]  slot;
    logic [31:0] ts_end;
    logic        discarded;
  } tx_report_t;

  // Engine report, engine to capture ring
  typedef struct packed {
    logic [7:0]  kind;
    logic [1:0]  port;
    logic [10:0] flow;
    logic [3:0]  generation;
    logic [15:0] count;
  } report_t;

  // TCP flag bits as in the header
  localparam int TCP_FIN = 0;
  localparam int TCP_SYN = 1;
  localparam int TCP_RST = 2;
  localparam int TCP_PSH = 3;
  localparam int TCP_ACK = 4;

  // Serial number comparison, RFC 1982 style
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic serial_ge(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] diff;
    diff = a - b;
    return !diff[31];
  endfunction


  function automatic logic serial_gt(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] diff;
    diff = a - b;
    return !diff[31] && (diff != 32'd0);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

endpackage
/* verilator lint_on UNUSEDPARAM */
