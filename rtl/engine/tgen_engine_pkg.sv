// Gating engine tables, operations and helpers
package tgen_engine_pkg;

  import tgen_pkg::*;

  // Flow states
  localparam logic [1:0] FLOW_FREE = 2'd0;
  localparam logic [1:0] FLOW_OPEN = 2'd1;
  localparam logic [1:0] FLOW_HOLD = 2'd2;

  // One direction, named after the end that sends it
  typedef struct packed {
    logic        first_sent;
    logic        based;
    logic        learned;
    logic        pending;
    logic        done;
    logic        ack_valid;
    logic        sent_ack_valid;
    logic [3:0]  ack_count;
    logic [3:0]  sent_ack_count;
    logic [31:0] offset;
    logic [31:0] seq_progress;
    logic [31:0] ack_progress;
    logic [31:0] sent_seq;
    logic [31:0] sent_ack;
  } direction_t;

  // Parking list and release state of one port
  typedef struct packed {
    logic       parked;
    logic [7:0] head;
    logic [7:0] tail;
    logic       cursor_valid;
    logic [7:0] cursor;
    logic       cursor_ahead;
    logic       unsent;
    logic       running;
    logic       queued;
  } port_list_t;

  typedef struct packed {
    logic [3:0]       generation;
    logic [1:0]       state;
    logic             nosyn;
    logic             successor;
    logic [11:0]      timer;
    port_list_t [1:0] port;
    direction_t [1:0] dir;
  } flow_entry_t;

  // Slot contents that stay fixed from the decision to the free
  typedef struct packed {
    logic [1:0]  rtype;
    logic        last;
    logic [3:0]  generation;
    logic        flow_start;
    logic        gated;
    logic        await_ack;
    logic        ack_flag;
    logic        syn;
    logic [3:0]  ordinal;
    logic [31:0] awaited;
    logic [30:0] gap;
    logic        ext;
    logic [7:0]  ext_slot;
    logic [31:0] seq;
    logic [31:0] seq_end;
    logic [31:0] ack;
  } slot_info_t;

  // A parked record counts as read-ahead until it is stamped, handed over or
  // freed, or its peer has been sent
  typedef struct packed {
    logic        stamped;
    logic        ahead;
    logic [31:0] time_value;
  } stamp_t;

  // Loop operations
  typedef enum logic [3:0] {
    OP_RECEIVE = 4'd1,
    OP_DECIDE  = 4'd2,
    OP_REPORT  = 4'd3,
    OP_HEAD    = 4'd4,
    OP_WALK    = 4'd5,
    OP_SWEEP   = 4'd6,
    OP_EVICT   = 4'd7,
    OP_CLEAR   = 4'd8,
    OP_PEEK    = 4'd9,
    OP_CHECK   = 4'd10
  } op_kind_t;

  // Fields are shared between kinds (see the field comments)
  typedef struct packed {
    op_kind_t    kind;
    logic        port;
    logic [10:0] flow;
    logic [3:0]  generation;  // receive, walk, evict
    logic [7:0]  slot;        // decide, report
    logic [31:0] time_value;  // receive and walk: ts_last, report: ts_end, head: base
    logic [31:0] seq;         // receive
    logic [31:0] seq_end;     // receive, walk: sequence progress after the event
    logic [31:0] ack;         // receive, walk
    logic        ack_flag;    // receive, walk
    logic        syn;         // receive
    logic [3:0]  ack_count;   // walk
    logic        late;        // walk: check against progress, not the event; sweep: a read-ahead was full
    logic        then_head;   // walk: head step on head_port when the walk stops
    logic        head_port;   // walk
    logic        both;        // head and walk: then the other port too
    logic        unsent_seen; // head: its port had a record unsent when it was queued
    logic        then_check;  // head: a check step on head_port when the chain ends
    slot_info_t  info;        // decide
  } op_t;

  // Metadata of the slot that an operation reads
  typedef struct packed {
    slot_info_t info;
    stamp_t     stamp;
    logic [7:0] next;
  } meta_t;

  // Follow-up operation queued by the loop itself
  typedef struct packed {
    logic        walk;
    logic        check;
    logic        port;
    logic [10:0] flow;
    logic [3:0]  generation;
    logic [31:0] time_value;
    logic [31:0] seq_progress;
    logic [31:0] ack;
    logic        ack_flag;
    logic [3:0]  ack_count;
    logic        late;
    logic        then_head;
    logic        head_port;
    logic        both;
    logic        unsent_seen;
    logic        then_check;
  } follow_t;

  // Operation kinds one-hot, as stage 4 registers them
  localparam int KIND_RECEIVE = 0;
  localparam int KIND_DECIDE  = 1;
  localparam int KIND_REPORT  = 2;
  localparam int KIND_HEAD    = 3;
  localparam int KIND_WALK    = 4;
  localparam int KIND_SWEEP   = 5;
  localparam int KIND_EVICT   = 6;
  localparam int KIND_CLEAR   = 7;
  localparam int KIND_PEEK    = 8;
  localparam int KIND_CHECK   = 9;

  // Stage 4 results that depend on the entry alone
  typedef struct packed {
    logic [9:0]  kind;
    direction_t  received;
    logic [31:0] walk_progress;
    logic [3:0]  walk_count;
    logic        learned_now;
    logic        walk_active;
    logic        sender_ready;
    logic [31:0] ack_add;
    logic        cursor_is_head;
    logic        cursor_is_tail;
    logic        head_is_tail;
    logic        can_open;
    logic [31:0] proxy_offset;
    logic [31:0] proxy_progress;
    logic [11:0] timer_next;
    logic        timer_expired;
    // Decision, settled here because it needs no metadata
    logic [1:0]  decide_class;
    logic        decide_raw;
    logic        decide_record;
    logic        decide_opened;
    logic        decide_park;
    logic        decide_candidate;
    logic        decide_stamped;
    logic        decide_send;
    logic        decide_release;
    logic        decide_end_done;
    logic        decide_proxy;
    logic        decide_base;
    logic        decide_pending_clear;
    logic        decide_nosyn;
    logic        decide_successor;
    logic        decide_behind;
    logic [31:0] decide_ack_add;
  } prepared_t;

  // Counter increments, in register order
  localparam int COUNT_OPENED     = 0;
  localparam int COUNT_TIMED_OUT  = 1;
  localparam int COUNT_EVICTED    = 2;
  localparam int COUNT_SUPERSEDED = 3;
  localparam int COUNT_DISCARDED  = 4;
  localparam int COUNT_DROPPED    = 5;
  localparam int COUNT_HANDOVERS  = 6;

  // Stage 5 results: the compares on the metadata and the choices they make
  typedef struct packed {
    logic [31:0] due;
    logic [31:0] now_due;
    logic [31:0] report_base;
    logic        walk_examine;
    logic        walk_satisfied;
    logic        walk_advance;
    logic        walk_hand;
    logic        peer_sent;
    logic        cursor_waits;
    logic        decide_supersede;
    logic        head_open;
    logic        head_dead;
    logic        head_current;
    logic        head_hand;
    logic        head_again;
    logic        head_again_both;
    logic        head_other;
    logic        report_tcp;
    logic        report_first;
    logic        report_learn;
    logic        report_sent_seq;
    logic        report_sent_ack;
    logic        report_ack_repeat;
    logic        report_done;
    logic        report_both;
    logic        sweep_waits;
    logic        sweep_settle;
    logic        sweep_stalled;
  } decision_t;

  // The entry as stage 6 works on it, with the operation's port first
  typedef struct packed {
    logic [3:0]  generation;
    logic [1:0]  state;
    logic        nosyn;
    logic        successor;
    logic [11:0] timer;
    port_list_t  own_list;
    port_list_t  other_list;
    direction_t  own_dir;
    direction_t  sender_dir;
  } parts_t;

  // Everything one operation writes or sends
  typedef struct packed {
    logic        entry_write;
    flow_entry_t entry;
    logic        stamp_write;
    logic [8:0]  stamp_address;
    stamp_t      stamp;
    logic        next_write;
    logic [8:0]  next_address;
    logic [7:0]  next;
    logic        handover_valid;
    logic        handover_port;
    handover_t   handover;
    logic [1:0]  settled;
    logic        settled_port;
    logic [1:0]  free;
    logic        free_port;
    logic [7:0]  free_slot;
    logic [7:0]  free_ext_slot;
    logic        follow_valid;
    follow_t     follow;
    logic        report_valid;
    report_t     report;
    logic        evict_push;
    logic        evict_port;
    logic [3:0]  evict_generation;
    logic [6:0]  increment;
    logic        discard_note;
    logic        discard_port;
    logic [3:0]  discard_generation;
    logic        peek_capture;
  } result_t;

  // Serial comparison on 4-bit generations: 1 to 7 ahead is newer
  function automatic logic generation_newer(input logic [3:0] candidate, input logic [3:0] current);
    logic [3:0] ahead;
    ahead = candidate - current;
    return ahead != 4'd0 && !ahead[3];
  endfunction

  // Record classes for the entry's generation and state
  localparam logic [1:0] CLASS_DEAD    = 2'd0;
  localparam logic [1:0] CLASS_CURRENT = 2'd1;
  localparam logic [1:0] CLASS_NEWER   = 2'd2;

  // A free entry takes any generation whose record may open it
  function automatic logic [1:0] classify(input logic [1:0] state, input logic [3:0] entry_generation,
                                          input logic [3:0] record_generation, input logic opener);
    logic newer;
    newer = generation_newer(record_generation, entry_generation);
    case (state)
      FLOW_OPEN: begin
        if (record_generation == entry_generation) return CLASS_CURRENT;
        return newer ? CLASS_NEWER : CLASS_DEAD;
      end
      FLOW_HOLD: return newer ? CLASS_NEWER : CLASS_DEAD;
      default:   return opener ? CLASS_NEWER : CLASS_DEAD;
    endcase
  endfunction

  // a + b - c through one carry-save layer and one carry chain
  function automatic logic [31:0] add_sub(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [31:0] c_inverted, sum;
    logic [30:0] carry;
    c_inverted = ~c;
    sum   = a ^ b ^ c_inverted;
    carry = (a[30:0] & b[30:0]) | (a[30:0] & c_inverted[30:0]) | (b[30:0] & c_inverted[30:0]);
    return sum + {carry, 1'b1};
  endfunction

  // a - b - c, as the complement of ~a + b + c
  function automatic logic [31:0] sub_sub(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [31:0] a_inverted, sum;
    logic [30:0] carry;
    a_inverted = ~a;
    sum   = a_inverted ^ b ^ c;
    carry = (a_inverted[30:0] & b[30:0]) | (a_inverted[30:0] & c[30:0]) | (b[30:0] & c[30:0]);
    return ~(sum + {carry, 1'b0});
  endfunction

endpackage
