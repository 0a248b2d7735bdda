// Port scheduler with stream queue, timing wheel and release set
//
// Ungated records wait in the stream queue and leave once their gap has run
// after the previous frame. Satisfied records wait in a timing wheel of 256
// buckets of 64 ticks keyed by their due time, or in an overflow list when
// they are due beyond the wheel, and move into the 16-entry release set only
// when their bucket comes within the horizon. The set's earliest entry leaves
// once it is due and the wire is free, ahead of the stream head. All list and
// queue memory sits in two block RAMs owned by one sequencer.
module tgen_tx_schedule
  import tgen_pkg::handover_t, tgen_pkg::RELEASE_SET_ENTRIES, tgen_pkg::MIN_GAP_BYTES;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [32:0] now,
  input  logic        hold,
  input  logic        restart,

  input  logic        handover_valid,
  output logic        handover_ready,
  input  handover_t   handover,

  output logic        drop_push,
  output logic [7:0]  drop_slot,
  input  logic        drop_room,

  output logic        fetch_re,
  output logic [7:0]  fetch_slot,
  input  logic        fetch_grant,
  input  logic [31:0] store_rdata,

  input  logic        builder_idle,
  output logic        commit,
  output logic [7:0]  commit_slot,
  output logic        info_valid,
  output logic [31:0] info_ack_add,
  output logic        info_ext,
  output logic [7:0]  info_ext_slot,
  input  logic        launched,
  input  logic [32:0] launch_end,

  output logic [8:0]  stream_entries,
  output logic [4:0]  release_entries,
  output logic [8:0]  wheel_entries,
  output logic        overflow_insert
);

  localparam int          SET_SIZE    = RELEASE_SET_ENTRIES;
  localparam int          BUCKET_LOG2 = 6;
  localparam int          HORIZON     = 160;
  // Commit runs this many cycles ahead of the MAC start pulse. The MAC's
  // input register takes one of them.
  localparam logic [32:0] LEAD        = 33'd11;

  // Link RAM regions
  localparam logic [1:0] REGION_NEXT  = 2'd0;
  localparam logic [1:0] REGION_HEAD  = 2'd1;
  localparam logic [1:0] REGION_QUEUE = 2'd2;

  function automatic logic before32(input logic [31:0] a, input logic [31:0] b);
    return $signed(a - b) < 32'sd0;
  endfunction

  // Slot RAM: row 0 {ext_slot[3:0], ack_add}, row 1 {ext_slot[7:4], due}
  logic        slot_we, slot_re;
  logic [8:0]  slot_waddr, slot_raddr;
  logic [35:0] slot_wdata, slot_rdata;

  tgen_ram_sdp #(.WIDTH(36), .DEPTH_LOG2(9)) slot_ram (
    .wclk(clk), .we(slot_we), .waddr(slot_waddr), .wdata(slot_wdata),
    .rclk(clk), .re(slot_re), .raddr(slot_raddr), .rdata(slot_rdata)
  );

  // Link RAM: next pointers, bucket heads and tails, stream queue
  logic        link_we, link_re;
  logic [9:0]  link_waddr, link_raddr;
  logic [16:0] link_wdata, link_rdata;

  // Writes land a cycle late, which no read in the sequences depends on
  logic        link_we_q;
  logic [9:0]  link_waddr_q;
  logic [16:0] link_wdata_q;

  always_ff @(posedge clk) begin
    link_we_q    <= !rst && link_we;
    link_waddr_q <= link_waddr;
    link_wdata_q <= link_wdata;
  end

  tgen_ram_sdp #(.WIDTH(17), .DEPTH_LOG2(10)) link_ram (
    .wclk(clk), .we(link_we_q), .waddr(link_waddr_q), .wdata(link_wdata_q),
    .rclk(clk), .re(link_re), .raddr(link_raddr), .rdata(link_rdata)
  );

  // Both RAM outputs are registered before any logic, since the block RAM's
  // clock-to-output alone takes most of a cycle at the target clock.
  logic [35:0] slot_q;
  logic [16:0] link_q;

  always_ff @(posedge clk) begin
    slot_q <= slot_rdata;
    link_q <= link_rdata;
  end

  logic        next_valid;
  logic [7:0]  next_slot;
  logic        head_valid;
  logic [7:0]  head_first, head_last;

  assign next_valid = link_q[8];
  assign next_slot  = link_q[7:0];
  assign head_valid = link_q[16];
  assign head_first = link_q[15:8];
  assign head_last  = link_q[7:0];

  // Sequencer state
  typedef enum logic [4:0] {
    INIT, IDLE, HANDOVER_ROW0, HANDOVER_ROW1, CLASSIFY, ACT, BUCKET_WAIT, BUCKET_HEAD,
    BUCKET_LINK, DETACH_READ, DETACH_WAIT, DETACH, DETACH_LINK, FEED_READ, FEED_WAIT, FEED,
    FEED_PUT, WALK_READ, WALK_WAIT, WALK, WALK_HOLD, POP_READ, POP_WAIT, POP
  } state_t;

  typedef enum logic [1:0] {PLACE_PAST, PLACE_BUCKET, PLACE_OVERFLOW} place_t;

  (* fsm_encoding = "one-hot" *) state_t state;
  logic [31:0] boundary;
  logic        detach_due;

  logic        late_valid, overflow_valid, walk_valid, revisit;
  logic [7:0]  late_head, late_tail, overflow_head, walk_slot;
  logic [7:0]  old_tail, detach_first;

  logic [7:0]  insert_slot;
  logic [3:0]  insert_ext_high, insert_ext_low;
  logic [31:0] insert_ack_add;
  logic [31:0] insert_due;
  logic        insert_new, insert_direct;
  place_t      insert_place;
  logic [7:0]  bucket_last;

  logic [8:0]  queue_read, queue_write;
  logic [8:0]  queue_count;
  logic        head_loaded, stream_valid, fetch_wait;
  logic [7:0]  stream_slot;
  logic [31:0] stream_gap;

  logic [4:0]  set_count, set_count_next;
  logic        set_room, queue_filled, queue_full;
  logic [8:0]  wheel_count;

  logic        set_insert;

  logic        commit_release, commit_stream;
  logic        remove;
  logic [3:0]  remove_index;
  logic        commit_q1, commit_q2, commit_q3;
  logic [7:0]  committed_slot;

  logic [32:0] now_q;
  always_ff @(posedge clk) now_q <= now;

  // Bucket and horizon checks. A bucket is detached once its first due time
  // is no more than HORIZON + 1 ticks ahead of now_q, which is a tick old and
  // a cycle older again when the flag is used. Bucket numbers are compared,
  // and the part of the horizon below a bucket becomes a carry from the low
  // bits of now_q. HORIZON + 1 must stay below three buckets and must not be
  // a whole number of buckets.
  localparam int HORIZON_WHOLE = (HORIZON + 1) >> BUCKET_LOG2;
  localparam logic [BUCKET_LOG2-1:0] HORIZON_CARRY_FROM =
    BUCKET_LOG2'((1 << BUCKET_LOG2) - (HORIZON + 1) % (1 << BUCKET_LOG2));

  logic [31-BUCKET_LOG2:0] horizon_gap, place_delta;
  logic [2:0]              horizon_last;

  assign horizon_gap  = boundary[31:BUCKET_LOG2] - now_q[31:BUCKET_LOG2];
  assign horizon_last = 3'(HORIZON_WHOLE) + 3'(now_q[BUCKET_LOG2-1:0] >= HORIZON_CARRY_FROM);

  // Cleared while the boundary steps, so a stale flag never detaches twice
  always_ff @(posedge clk) begin
    detach_due <= state != DETACH
                  && (horizon_gap[31-BUCKET_LOG2]
                      || (horizon_gap[30-BUCKET_LOG2:2] == '0
                          && {1'b0, horizon_gap[1:0]} <= horizon_last));
  end

  // Distance in buckets, registered a cycle ahead of CLASSIFY
  always_ff @(posedge clk) place_delta <= insert_due[31:BUCKET_LOG2] - boundary[31:BUCKET_LOG2];

  // Sequencer choices in IDLE, highest first, each a flat product of
  // registered terms to keep the arbitration shallow
  logic ebr_free, feed_ok, walk_ok, pop_ok, take_handover, take_discard, take_direct;
  logic choose_detach, choose_feed, choose_pop, choose_walk, take_revisit;
  logic idle_free, handover_ok;

  // The build reads the slot RAM in the second and third cycles after a commit
  always_ff @(posedge clk) ebr_free <= !rst && !commit && !commit_q1;

  assign feed_ok  = late_valid && set_room && ebr_free;
  assign walk_ok  = walk_valid && ebr_free;
  assign pop_ok   = !head_loaded && queue_filled;

  // Hand-over holding register, so the choice below starts from flops
  logic      held_valid, held_past;
  handover_t held;

  logic [31-BUCKET_LOG2:0] arrival_delta;

  assign handover_ready = !held_valid;
  assign arrival_delta  = handover.due[31:BUCKET_LOG2] - boundary[31:BUCKET_LOG2];

  // A release already due before the current bucket skips the wheel. The
  // boundary only moves on, so the flag stays true until the take.
  always_ff @(posedge clk) begin
    if (rst) held_valid <= 1'b0;
    else if (handover_valid && handover_ready) held_valid <= 1'b1;
    else if (take_handover || take_discard) held_valid <= 1'b0;
    if (handover_valid && handover_ready) begin
      held      <= handover;
      held_past <= handover.release_set && !handover.discard && state != INIT
                   && arrival_delta[31-BUCKET_LOG2];
    end
  end

  assign idle_free   = state == IDLE && !detach_due && !feed_ok;
  assign handover_ok = held_valid && !held.discard && (held.release_set || !queue_full);

  assign choose_detach  = state == IDLE && detach_due;
  assign choose_feed    = state == IDLE && !detach_due && feed_ok;
  assign take_handover  = idle_free && handover_ok;
  assign choose_pop     = idle_free && !handover_ok && pop_ok;
  assign choose_walk    = idle_free && !handover_ok && !pop_ok && walk_ok;

  // A past-due release goes into the set as it is taken, while the slot RAM
  // rows are still written behind it. The comparator holds one insertion, so
  // the previous one must have been loaded. The product repeats the terms of
  // take_handover from flops, since it feeds the set count.
  logic added_valid;

  assign take_direct = state == IDLE && !detach_due && !feed_ok && held_valid && held_past
                       && set_room && !added_valid;

  // A revisit touches no RAM and needs no walk in progress, so it goes along
  // with any choice and stays off the priority chain
  assign take_revisit = state == IDLE && revisit && !walk_valid;

  // A discard needs no list memory, so it is taken in any state
  assign take_discard = held_valid && held.discard && drop_room;
  assign drop_push    = take_discard;
  assign drop_slot    = held.slot;

  // RAM ports
  always_comb begin
    slot_we    = 1'b0;
    slot_waddr = '0;
    slot_wdata = '0;
    link_we    = 1'b0;
    link_waddr = '0;
    link_wdata = '0;
    set_insert = take_direct;

    unique case (state)
      INIT: begin
        link_we    = 1'b1;
        link_waddr = {REGION_HEAD, boundary[BUCKET_LOG2+7:BUCKET_LOG2]};
      end

      HANDOVER_ROW0: begin
        slot_we    = 1'b1;
        slot_waddr = {1'b0, insert_slot};
        slot_wdata = {insert_ext_low, insert_ack_add};
        link_we    = 1'b1;
        if (insert_new) begin
          link_waddr = {REGION_NEXT, insert_slot};
          link_wdata = '0;
        end else begin
          link_waddr = {REGION_QUEUE, queue_write[7:0]};
          link_wdata = {9'd0, insert_slot};
        end
      end

      HANDOVER_ROW1: begin
        slot_we    = 1'b1;
        slot_waddr = {1'b1, insert_slot};
        slot_wdata = {insert_ext_high, insert_due};
      end

      CLASSIFY: begin
        // A walked record is cut loose before it joins another list
        if (!insert_new) begin
          link_we    = 1'b1;
          link_waddr = {REGION_NEXT, insert_slot};
          link_wdata = '0;
        end
      end

      ACT: begin
        unique case (insert_place)
          PLACE_PAST: begin
            if (set_room) begin
              set_insert = 1'b1;
            end else if (late_valid) begin
              link_we    = 1'b1;
              link_waddr = {REGION_NEXT, late_tail};
              link_wdata = {8'd0, 1'b1, insert_slot};
            end
          end
          PLACE_BUCKET: ;
          default: begin
            link_we    = 1'b1;
            link_waddr = {REGION_NEXT, insert_slot};
            link_wdata = {8'd0, overflow_valid, overflow_head};
          end
        endcase
      end

      BUCKET_HEAD: begin
        link_we    = 1'b1;
        link_waddr = {REGION_HEAD, insert_due[BUCKET_LOG2+7:BUCKET_LOG2]};
        link_wdata = {1'b1, head_valid ? head_first : insert_slot, insert_slot};
      end

      BUCKET_LINK: begin
        link_we    = 1'b1;
        link_waddr = {REGION_NEXT, bucket_last};
        link_wdata = {8'd0, 1'b1, insert_slot};
      end

      DETACH: begin
        link_we    = 1'b1;
        link_waddr = {REGION_HEAD, boundary[BUCKET_LOG2+7:BUCKET_LOG2]};
        link_wdata = '0;
      end

      DETACH_LINK: begin
        link_we    = 1'b1;
        link_waddr = {REGION_NEXT, old_tail};
        link_wdata = {8'd0, 1'b1, detach_first};
      end

      FEED_PUT: set_insert = 1'b1;

      default: ;
    endcase
  end

  // Read requests, set up in the cycle before the read so the RAM address
  // comes straight from flops. The addresses follow the wanted operations
  // rather than the final choice, since an address without its enable is
  // harmless, and only the enables wait for the choice.
  logic       in_span;
  logic [9:0] idle_link_addr;

  assign in_span = place_delta[31-BUCKET_LOG2:8] == '0;

  always_comb begin
    if (detach_due) idle_link_addr = {REGION_HEAD, boundary[BUCKET_LOG2+7:BUCKET_LOG2]};
    else if (feed_ok) idle_link_addr = {REGION_NEXT, late_head};
    else if (pop_ok) idle_link_addr = {REGION_QUEUE, queue_read[7:0]};
    else idle_link_addr = {REGION_NEXT, walk_slot};
  end

  always_ff @(posedge clk) begin
    link_re <= !rst && (choose_detach || choose_feed || choose_walk || choose_pop
                        || (state == CLASSIFY && in_span));
    if (state == CLASSIFY) link_raddr <= {REGION_HEAD, insert_due[BUCKET_LOG2+7:BUCKET_LOG2]};
    else link_raddr <= idle_link_addr;

    // The build reads row 0 and then row 1 of the committed slot
    slot_re <= !rst && (commit_q1 || commit_q2 || choose_feed || choose_walk);
    if (commit_q1 || commit_q2) slot_raddr <= {commit_q2, committed_slot};
    else slot_raddr <= {1'b1, late_valid && set_room && !detach_due ? late_head : walk_slot};
  end

  // Wheel occupancy. A hand-over that does not go straight into the set
  // joins, and a walked or fed record that goes into the set leaves.
  logic wheel_join, wheel_leave;

  assign wheel_join  = state == ACT && insert_new && !(insert_place == PLACE_PAST && set_room);
  assign wheel_leave = state == FEED
                       || (state == ACT && !insert_new && insert_place == PLACE_PAST && set_room);

  // Sequencer
  logic [31:0] next_boundary;
  assign next_boundary = boundary + (32'd1 << BUCKET_LOG2);

  always_ff @(posedge clk) begin
    overflow_insert <= 1'b0;

    if (rst) begin
      state          <= INIT;
      boundary       <= '0;
      late_valid     <= 1'b0;
      overflow_valid <= 1'b0;
      walk_valid     <= 1'b0;
      revisit        <= 1'b0;
      queue_read     <= '0;
      queue_write    <= '0;
      head_loaded    <= 1'b0;
      wheel_count    <= '0;
      insert_new     <= 1'b0;
      insert_direct  <= 1'b0;
    end else begin
      unique case (state)
        // The boundary counts through the heads while they are cleared
        INIT: begin
          boundary <= next_boundary;
          if (boundary[BUCKET_LOG2+7:BUCKET_LOG2] == 8'd255) begin
            state    <= IDLE;
            boundary <= {now[31:BUCKET_LOG2], {BUCKET_LOG2{1'b0}}};
          end
        end

        IDLE: begin
          if (choose_detach) begin
            state <= DETACH_READ;
          end else if (choose_feed) begin
            insert_slot <= late_head;
            state       <= FEED_READ;
          end else if (take_handover) begin
            insert_slot     <= held.slot;
            insert_due      <= held.due;
            insert_ack_add  <= held.ack_add;
            insert_ext_low  <= held.ext ? held.ext_slot[3:0] : held.slot[3:0];
            insert_ext_high <= held.ext ? held.ext_slot[7:4] : held.slot[7:4];
            insert_new      <= held.release_set;
            insert_direct   <= take_direct;
            state           <= HANDOVER_ROW0;
          end else if (choose_pop) begin
            state <= POP_READ;
          end else if (choose_walk) begin
            insert_slot <= walk_slot;
            state       <= WALK_READ;
          end

          if (take_revisit) begin
            walk_slot      <= overflow_head;
            walk_valid     <= overflow_valid;
            overflow_valid <= 1'b0;
            revisit        <= 1'b0;
          end
        end

        DETACH_READ: state <= DETACH_WAIT;
        DETACH_WAIT: state <= DETACH;
        FEED_READ:   state <= FEED_WAIT;
        FEED_WAIT:   state <= FEED;
        WALK_READ:   state <= WALK_WAIT;
        WALK_WAIT:   state <= WALK;
        POP_READ:    state <= POP_WAIT;
        POP_WAIT:    state <= POP;
        BUCKET_WAIT: state <= BUCKET_HEAD;

        HANDOVER_ROW0: begin
          if (!insert_new) queue_write <= queue_write + 9'd1;
          state <= HANDOVER_ROW1;
        end

        HANDOVER_ROW1: state <= state_t'(insert_new && !insert_direct ? CLASSIFY : IDLE);

        CLASSIFY: begin
          if (place_delta[31-BUCKET_LOG2]) insert_place <= PLACE_PAST;
          else if (in_span) insert_place <= PLACE_BUCKET;
          else insert_place <= PLACE_OVERFLOW;
          state <= ACT;
        end

        ACT: begin
          state <= IDLE;
          unique case (insert_place)
            PLACE_PAST: begin
              if (!set_room) begin
                late_tail  <= insert_slot;
                late_valid <= 1'b1;
                if (!late_valid) late_head <= insert_slot;
              end
            end
            PLACE_BUCKET: begin
              state <= BUCKET_WAIT;
            end
            default: begin
              if (insert_new) overflow_insert <= 1'b1;
              overflow_head  <= insert_slot;
              overflow_valid <= 1'b1;
            end
          endcase
        end

        BUCKET_HEAD: begin
          bucket_last  <= head_last;
          state        <= state_t'(head_valid ? BUCKET_LINK : IDLE);
        end

        BUCKET_LINK: state <= IDLE;

        DETACH: begin
          boundary <= next_boundary;
          if (next_boundary[BUCKET_LOG2+6:BUCKET_LOG2] == 7'd0) revisit <= 1'b1;
          state <= IDLE;
          if (head_valid) begin
            late_tail  <= head_last;
            late_valid <= 1'b1;
            if (late_valid) begin
              old_tail <= late_tail;
              state    <= DETACH_LINK;
            end else begin
              late_head <= head_first;
            end
          end
        end

        DETACH_LINK: state <= IDLE;

        FEED: begin
          late_head  <= next_slot;
          late_valid <= next_valid;
          insert_due <= slot_q[31:0];
          state      <= FEED_PUT;
        end

        FEED_PUT: state <= IDLE;

        WALK: begin
          walk_slot  <= next_slot;
          walk_valid <= next_valid;
          insert_due <= slot_q[31:0];
          insert_new <= 1'b0;
          state      <= WALK_HOLD;
        end

        WALK_HOLD: state <= CLASSIFY;

        POP: begin
          queue_read  <= queue_read + 9'd1;
          head_loaded <= 1'b1;
          state       <= IDLE;
        end

        default: state <= IDLE;
      endcase

      if (wheel_join || wheel_leave) wheel_count <= wheel_count + (wheel_leave ? 9'h1FF : 9'd1);

      if (commit_stream) head_loaded <= 1'b0;
    end
  end

  always_ff @(posedge clk) if (state == DETACH) detach_first <= head_first;

  // Occupancy, with the flags registered from the next counts
  logic queue_push, queue_pop;
  logic set_take;

  assign queue_push = state == HANDOVER_ROW0 && !insert_new;
  assign queue_pop  = state == POP;
  logic [4:0] set_count_up, set_count_down;

  assign set_take       = choose_feed || take_direct
                          || (state == ACT && insert_place == PLACE_PAST && set_room);
  assign set_count_up   = set_count + 5'd1;
  assign set_count_down = set_count - 5'd1;

  always_comb begin
    set_count_next = set_count;
    if (set_take && !remove) set_count_next = set_count_up;
    if (!set_take && remove) set_count_next = set_count_down;
  end

  // Pushes and pops are separate sequencer states, never in one cycle
  assign queue_count = queue_write - queue_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      set_count    <= '0;
      set_room     <= 1'b1;
      queue_filled <= 1'b0;
      queue_full   <= 1'b0;
    end else begin
      set_count    <= set_count_next;
      if (set_take && !remove) set_room <= set_count < 5'(SET_SIZE - 1);
      else if (!set_take && remove) set_room <= 1'b1;
      else set_room <= set_count < 5'(SET_SIZE);
      if (queue_push) begin
        queue_filled <= 1'b1;
        queue_full   <= queue_count == 9'd255;
      end else if (queue_pop) begin
        queue_filled <= queue_count != 9'd1;
        queue_full   <= 1'b0;
      end
    end
  end

  // Stream head and its gap
  always_ff @(posedge clk) begin
    if (state == POP) stream_slot <= link_q[7:0];
  end

  logic        fetch_clamp, gap_short;

  assign gap_short = store_rdata[31:4] == '0 && store_rdata[3:0] < 4'(MIN_GAP_BYTES);

  assign fetch_re   = head_loaded && !stream_valid && !fetch_wait && !fetch_clamp;
  assign fetch_slot = stream_slot;

  always_ff @(posedge clk) begin
    if (rst || commit_stream) begin
      stream_valid <= 1'b0;
      fetch_wait   <= 1'b0;
      fetch_clamp  <= 1'b0;
    end else if (fetch_clamp) begin
      fetch_clamp  <= 1'b0;
      stream_valid <= 1'b1;
      // A gap below the minimum has only its low four bits to raise
      stream_gap   <= {store_rdata[31:4], gap_short ? 4'(MIN_GAP_BYTES) : store_rdata[3:0]};
    end else if (fetch_wait) begin
      fetch_wait  <= 1'b0;
      fetch_clamp <= 1'b1;
    end else if (fetch_re && fetch_grant) begin
      fetch_wait <= 1'b1;
    end
  end


  // Release set. Entries sit in distributed RAM, written by insertions and
  // read by the scan. One comparator keeps the earliest entry: an insertion is
  // compared with it directly, and a removal clears it and starts a scan of
  // all 16 entries. A candidate is loaded in one cycle and compared in the
  // next, and a win moves the minimum while the next candidate loads, so no
  // compare sees a stale minimum. A full scan takes 32 cycles, well inside the
  // 84 cycles of the shortest frame.
  logic [SET_SIZE-1:0] entry_valid;
  logic [39:0]         entry_ram [SET_SIZE];
  logic [3:0]          free_index;

  always_comb begin
    free_index = '0;
    for (int i = SET_SIZE - 1; i >= 0; i--) if (!entry_valid[i]) free_index = 4'(i);
  end

  // Insertion, written in the cycle that the sequencer offers it and compared
  // from the RAM. Insertions from FEED_PUT and ACT come at least four cycles
  // apart, and a direct take waits until the comparator has loaded the one
  // before it, so one waits at most.
  logic [3:0] added_index;

  always_ff @(posedge clk) begin
    if (set_insert) begin
      entry_ram[free_index] <= take_direct ? {held.slot, held.due} : {insert_slot, insert_due};
      added_index           <= free_index;
    end
  end

  // Comparator
  logic        best_known, best_exists;
  logic [3:0]  best_index;
  logic [7:0]  best_slot;
  logic [31:0] best_due;

  logic        compare, apply, cand_valid, cand_scan, cand_wins;
  logic [3:0]  cand_index;
  logic [7:0]  cand_slot;
  logic [31:0] cand_due;
  logic [4:0]  scan_index;
  logic [3:0]  cand_address;
  logic        load_added, load_scan;

  // An insertion takes the comparator even from a scan candidate in its
  // compare cycle, which is then loaded again later.
  assign load_added = added_valid && (!compare || cand_scan) && !remove;
  assign load_scan  = !added_valid && !compare && !best_known && !scan_index[4] && !remove;
  assign cand_address = added_valid ? added_index : scan_index[3:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      added_valid <= 1'b0;
      entry_valid <= '0;
      best_known  <= 1'b0;
      best_exists <= 1'b0;
      compare     <= 1'b0;
      apply       <= 1'b0;
      scan_index  <= '0;
    end else begin
      if (set_insert) added_valid <= 1'b1;
      else if (load_added) added_valid <= 1'b0;

      if (set_insert) entry_valid[free_index] <= 1'b1;

      if (remove) begin
        // A scan candidate is met again by the fresh scan, while an insertion
        // still in the comparator is compared again with the emptied minimum
        entry_valid[remove_index] <= 1'b0;
        best_known  <= 1'b0;
        best_exists <= 1'b0;
        scan_index  <= '0;
        apply       <= 1'b0;
        compare     <= !cand_scan && (compare || apply);
      end else begin
        if (apply && cand_wins) begin
          best_exists <= 1'b1;
          best_index  <= cand_index;
          best_slot   <= cand_slot;
          best_due    <= cand_due;
        end
        if (apply && cand_scan && scan_index[4]) best_known <= 1'b1;

        apply <= compare && !load_added;
        if (compare && !load_added) begin
          compare   <= 1'b0;
          cand_wins <= cand_valid && (!best_exists || before32(cand_due, best_due));
          if (cand_scan) scan_index <= scan_index + 5'd1;
        end

        if (load_added || load_scan) compare <= 1'b1;
      end
    end

    if (load_added || load_scan) begin
      cand_valid <= entry_valid[cand_address];
      cand_scan  <= load_scan;
      cand_index <= cand_address;
      {cand_slot, cand_due} <= entry_ram[cand_address];
    end
  end

  // Last byte of the previous frame and the wire's earliest free time. Wire
  // times are 33 bits wide, so an idle port's end can be held 2^31 ticks back,
  // which no gap reaches, and still be compared serially. A restart counts as
  // a frame whose last byte left in the tick before it.
  logic [32:0] prev_end, prev_q;
  logic [32:0] wire_wait;
  logic        prev_pending, idle_long;
  logic [1:0]  settle;

  // Decisions look AHEAD ticks past now_q. The wire is free once that point
  // has passed the frame's end, prev_end + 1, plus MIN_GAP_BYTES, and with
  // AHEAD one above MIN_GAP_BYTES this is a compare of prev_end with now_q.
  localparam int AHEAD = 32'(LEAD) + 2;

  always_ff @(posedge clk) prev_q <= prev_end;

  always_ff @(posedge clk) begin
    wire_wait <= prev_q - now_q;
    idle_long <= wire_wait[32:31] == 2'b10;

    if (rst) begin
      prev_end     <= now_q;
      prev_pending <= 1'b0;
      settle       <= 2'd3;
    end else begin
      if (settle != 2'd0) settle <= settle - 2'd1;

      if (commit) begin
        prev_pending <= 1'b1;
      end else if (launched) begin
        prev_pending <= 1'b0;
        prev_end     <= launch_end;
        settle       <= 2'd3;
      end else if (restart) begin
        prev_end <= now_q;
        settle   <= 2'd3;
      end else if (idle_long) begin
        prev_end <= {now_q[32:31] - 2'd1, now_q[30:0]};
      end
    end
  end

  // Decision pipeline. A due release goes ahead of the stream head.
  logic        release_valid1, release_valid2, stream_valid1, stream_valid2;
  logic        release_due1, release_go, stream_go;
  logic [3:0]  release_index1, release_index2;
  logic [7:0]  release_slot1, release_slot2;
  logic [31:0] release_wait;
  logic [32:0] stream_wait;

  // Waits of the earliest release and of the stream head. The stream head
  // waits its gap beyond the wire's free time, which wire_wait gives a cycle
  // late and from the last byte rather than the end, so its limit is
  // AHEAD - 1, which is MIN_GAP_BYTES.
  assign release_wait = best_due - now_q[31:0];
  assign stream_wait  = wire_wait + {1'b0, stream_gap};

  always_ff @(posedge clk) begin
    if (rst || commit) begin
      release_valid1 <= 1'b0;
      release_valid2 <= 1'b0;
      stream_valid1  <= 1'b0;
      stream_valid2  <= 1'b0;
    end else begin
      release_valid1 <= best_known && best_exists && !remove;
      release_valid2 <= release_valid1;
      stream_valid1  <= stream_valid;
      stream_valid2  <= stream_valid1;
    end

    release_due1   <= release_wait[31]
                      || (release_wait[30:4] == '0 && release_wait[3:0] <= 4'(AHEAD));
    release_index1 <= best_index;
    release_slot1  <= best_slot;

    release_go     <= release_due1 && wire_wait[32];
    stream_go      <= stream_wait[32]
                      || (stream_wait[31:4] == '0 && stream_wait[3:0] < 4'(MIN_GAP_BYTES));
    release_index2 <= release_index1;
    release_slot2  <= release_slot1;
  end

  // Commit, decided one cycle ahead. The enable terms are registered a cycle
  // late, so a commit also blocks the cycle after it.
  logic may_commit, want_release, want_stream;

  always_ff @(posedge clk) begin
    may_commit <= !rst && builder_idle && !hold && !restart && !prev_pending && settle == 2'd0
                  && state != INIT;
  end

  assign want_release = may_commit && !commit && !commit_q1 && !restart
                        && release_valid2 && release_go;
  assign want_stream  = may_commit && !commit && !commit_q1 && !restart
                        && stream_valid2 && stream_go && !(release_valid2 && release_go);

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_release <= 1'b0;
      commit_stream  <= 1'b0;
    end else begin
      commit_release <= want_release;
      commit_stream  <= want_stream;
    end
    commit_slot  <= want_release ? release_slot2 : stream_slot;
    remove_index <= release_index2;
  end

  assign commit = commit_release || commit_stream;
  assign remove = commit_release;

  // Slot information for the builder
  logic commit_q4, commit_q5;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_q1  <= 1'b0;
      commit_q2  <= 1'b0;
      commit_q3  <= 1'b0;
      commit_q4  <= 1'b0;
      commit_q5  <= 1'b0;
      info_valid <= 1'b0;
    end else begin
      commit_q1  <= commit;
      commit_q2  <= commit_q1;
      commit_q3  <= commit_q2;
      commit_q4  <= commit_q3;
      commit_q5  <= commit_q4;
      info_valid <= commit_q5;
    end
    if (commit) committed_slot <= commit_slot;
    if (commit_q4) begin
      info_ack_add       <= slot_q[31:0];
      info_ext_slot[3:0] <= slot_q[35:32];
    end
    if (commit_q5) begin
      info_ext_slot[7:4] <= slot_q[35:32];
      info_ext           <= {slot_q[35:32], info_ext_slot[3:0]} != committed_slot;
    end
  end

  assign stream_entries  = queue_count;
  assign release_entries = set_count;
  assign wheel_entries   = wheel_count;

endmodule
