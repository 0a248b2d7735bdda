// Port scheduler with stream queue, timing wheel and release set
//
// Ungated records wait in the stream queue and leave once their gap has run
// after the previous frame. Satisfied records wait in a timing wheel of 256
// buckets of 64 ticks keyed by their start time, or in an overflow list when
// they are due beyond the wheel, and move into the 16-entry release set only
// when their bucket comes within the horizon. The set's earliest entry leaves
// as soon as the wire is free, ahead of a stream head that is due no earlier.
// All list and queue memory sits in two block RAMs owned by one sequencer.
module tgen_tx_schedule
  import tgen_pkg::handover_t, tgen_pkg::RELEASE_SET_ENTRIES, tgen_pkg::TX_PIN_DELAY,
         tgen_pkg::MIN_GAP_BYTES;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [35:0] now,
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
  input  logic [35:0] launch_end,

  output logic [8:0]  stream_entries,
  output logic [4:0]  release_entries,
  output logic [8:0]  wheel_entries,
  output logic        overflow_insert
);

  localparam int          SET_SIZE    = RELEASE_SET_ENTRIES;
  localparam int          BUCKET_LOG2 = 6;
  localparam logic [31:0] SPAN        = 32'd16384;
  localparam logic [31:0] HORIZON     = 32'd160;
  localparam logic [31:0] START_SHIFT = 32'(1 - TX_PIN_DELAY);
  // Commit runs this many cycles ahead of the MAC start pulse
  localparam logic [35:0] LEAD        = 36'd10;

  // Link RAM regions
  localparam logic [1:0] REGION_NEXT  = 2'd0;
  localparam logic [1:0] REGION_HEAD  = 2'd1;
  localparam logic [1:0] REGION_QUEUE = 2'd2;

  function automatic logic before36(input logic [35:0] a, input logic [35:0] b);
    return $signed(a - b) < 36'sd0;
  endfunction

  // Slot RAM: row 0 {ext_slot[3:0], ack_add}, row 1 {ext_slot[7:4], start}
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
    WALK_READ, WALK_WAIT, WALK, POP_READ, POP_WAIT, POP
  } state_t;

  typedef enum logic [1:0] {PLACE_PAST, PLACE_BUCKET, PLACE_OVERFLOW} place_t;

  (* fsm_encoding = "one-hot" *) state_t state;
  logic [7:0]  init_index;
  logic [31:0] boundary;
  logic        detach_due;

  logic        late_valid, overflow_valid, walk_valid, revisit;
  logic [7:0]  late_head, late_tail, overflow_head, walk_slot;
  logic [7:0]  old_tail, detach_first;

  logic [7:0]  insert_slot;
  logic [3:0]  insert_ext_high, insert_ext_low;
  logic [31:0] insert_ack_add;
  logic [31:0] insert_start;
  logic        insert_new;
  place_t      insert_place;
  logic [7:0]  bucket_last;

  logic [7:0]  queue_read, queue_write;
  logic [8:0]  queue_count;
  logic        head_loaded, stream_valid, fetch_wait;
  logic [7:0]  stream_slot;
  logic [31:0] stream_gap;

  logic [4:0]  set_count, set_count_next;
  logic        set_room, queue_filled, queue_full;
  logic [8:0]  queue_count_next;
  logic [8:0]  wheel_count;

  logic        set_insert;
  logic [7:0]  set_insert_slot;
  logic [31:0] set_insert_start;

  logic        commit_release, commit_stream;
  logic        remove;
  logic [3:0]  remove_index;
  logic        commit_q1, commit_q2, commit_q3;
  logic [7:0]  committed_slot;

  logic [35:0] ts_ahead;
  logic [31:0] now32;
  assign now32 = now[31:0];

  always_ff @(posedge clk) ts_ahead <= now + LEAD;

  // Bucket and horizon checks. A bucket is detached once its start is no
  // more than HORIZON ticks ahead. horizon_end is a cycle old when used,
  // hence the second tick.
  logic [31:0] horizon_end;
  logic [31:0] place_delta;

  always_ff @(posedge clk) horizon_end <= now32 + HORIZON + 32'd2;

  // Cleared while the boundary steps, so a stale flag never detaches twice
  always_ff @(posedge clk) begin
    detach_due <= state != DETACH && $signed(boundary - horizon_end) < 32'sd0;
  end

  // Registered a cycle ahead of CLASSIFY. A walked record's start lands in
  // insert_start only at the end of WALK, so that state takes it from the RAM.
  always_ff @(posedge clk) place_delta <= (state == WALK ? slot_q[31:0] : insert_start) - boundary;

  // Sequencer choices in IDLE, highest first, each a flat product of
  // registered terms to keep the arbitration shallow
  logic ebr_free, feed_ok, walk_ok, pop_ok, take_handover, take_discard;
  logic choose_detach, choose_feed, choose_pop, choose_revisit, choose_walk;
  logic idle_free, handover_ok, revisit_ok;

  // The build reads the slot RAM in the second and third cycles after a commit
  always_ff @(posedge clk) ebr_free <= !rst && !commit && !commit_q1;

  assign feed_ok  = late_valid && set_room && ebr_free;
  assign walk_ok  = walk_valid && ebr_free;
  assign pop_ok   = !head_loaded && queue_filled;

  // Hand-over holding register, so the choice below starts from flops
  logic      held_valid;
  handover_t held;

  assign handover_ready = !held_valid;

  always_ff @(posedge clk) begin
    if (rst) held_valid <= 1'b0;
    else if (handover_valid && handover_ready) held_valid <= 1'b1;
    else if (take_handover || take_discard) held_valid <= 1'b0;
    if (handover_valid && handover_ready) held <= handover;
  end

  assign idle_free   = state == IDLE && !detach_due && !feed_ok;
  assign handover_ok = held_valid && !held.discard && (held.release_set || !queue_full);
  assign revisit_ok  = revisit && !walk_valid;

  assign choose_detach  = state == IDLE && detach_due;
  assign choose_feed    = state == IDLE && !detach_due && feed_ok;
  assign take_handover  = idle_free && handover_ok;
  assign choose_pop     = idle_free && !handover_ok && pop_ok;
  assign choose_revisit = idle_free && !handover_ok && !pop_ok && revisit_ok;
  assign choose_walk    = idle_free && !handover_ok && !pop_ok && !revisit_ok && walk_ok;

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
    set_insert       = 1'b0;
    set_insert_slot  = insert_slot;
    set_insert_start = insert_start;

    unique case (state)
      INIT: begin
        link_we    = 1'b1;
        link_waddr = {REGION_HEAD, init_index};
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
          link_waddr = {REGION_QUEUE, queue_write};
          link_wdata = {9'd0, insert_slot};
        end
      end

      HANDOVER_ROW1: begin
        slot_we    = 1'b1;
        slot_waddr = {1'b1, insert_slot};
        slot_wdata = {insert_ext_high, insert_start};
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
        link_waddr = {REGION_HEAD, insert_start[BUCKET_LOG2+7:BUCKET_LOG2]};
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

      FEED: begin
        set_insert       = 1'b1;
        set_insert_slot  = insert_slot;
        set_insert_start = slot_q[31:0];
      end

      default: ;
    endcase
  end

  // Read requests, set up in the cycle before the read so the RAM address
  // comes straight from flops. The addresses follow the wanted operations
  // rather than the final choice, since an address without its enable is
  // harmless, and only the enables wait for the choice.
  logic       in_span;
  logic [9:0] idle_link_addr;

  assign in_span = !place_delta[31] && place_delta < SPAN;

  always_comb begin
    if (detach_due) idle_link_addr = {REGION_HEAD, boundary[BUCKET_LOG2+7:BUCKET_LOG2]};
    else if (feed_ok) idle_link_addr = {REGION_NEXT, late_head};
    else if (pop_ok) idle_link_addr = {REGION_QUEUE, queue_read};
    else idle_link_addr = {REGION_NEXT, walk_slot};
  end

  always_ff @(posedge clk) begin
    link_re <= !rst && (choose_detach || choose_feed || choose_walk || choose_pop
                        || (state == CLASSIFY && in_span));
    if (state == CLASSIFY) link_raddr <= {REGION_HEAD, insert_start[BUCKET_LOG2+7:BUCKET_LOG2]};
    else link_raddr <= idle_link_addr;

    // The build reads row 0 and then row 1 of the committed slot
    slot_re <= !rst && (commit_q1 || commit_q2 || choose_feed || choose_walk);
    if (commit_q1 || commit_q2) slot_raddr <= {commit_q2, committed_slot};
    else slot_raddr <= {1'b1, late_valid && set_room && !detach_due ? late_head : walk_slot};
  end

  // Sequencer
  logic [31:0] next_boundary;
  assign next_boundary = boundary + (32'd1 << BUCKET_LOG2);

  always_ff @(posedge clk) begin
    overflow_insert <= 1'b0;

    if (rst) begin
      state          <= INIT;
      init_index     <= '0;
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
    end else begin
      unique case (state)
        INIT: begin
          init_index <= init_index + 8'd1;
          if (init_index == 8'd255) begin
            state    <= IDLE;
            boundary <= {now32[31:BUCKET_LOG2], {BUCKET_LOG2{1'b0}}};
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
            insert_start    <= held.due + START_SHIFT;
            insert_ack_add  <= held.ack_add;
            insert_ext_low  <= held.ext ? held.ext_slot[3:0] : held.slot[3:0];
            insert_ext_high <= held.ext ? held.ext_slot[7:4] : held.slot[7:4];
            insert_new      <= held.release_set;
            state           <= HANDOVER_ROW0;
          end else if (choose_pop) begin
            state <= POP_READ;
          end else if (choose_revisit) begin
            walk_slot      <= overflow_head;
            walk_valid     <= overflow_valid;
            overflow_valid <= 1'b0;
            revisit        <= 1'b0;
          end else if (choose_walk) begin
            insert_slot <= walk_slot;
            state       <= WALK_READ;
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
          if (!insert_new) queue_write <= queue_write + 8'd1;
          state <= HANDOVER_ROW1;
        end

        HANDOVER_ROW1: state <= state_t'(insert_new ? CLASSIFY : IDLE);

        CLASSIFY: begin
          if (place_delta[31]) insert_place <= PLACE_PAST;
          else if (place_delta < SPAN) insert_place <= PLACE_BUCKET;
          else insert_place <= PLACE_OVERFLOW;
          state <= ACT;
        end

        ACT: begin
          state <= IDLE;
          unique case (insert_place)
            PLACE_PAST: begin
              if (set_room) begin
                if (!insert_new) wheel_count <= wheel_count - 9'd1;
              end else begin
                if (insert_new) wheel_count <= wheel_count + 9'd1;
                late_tail  <= insert_slot;
                late_valid <= 1'b1;
                if (!late_valid) late_head <= insert_slot;
              end
            end
            PLACE_BUCKET: begin
              if (insert_new) wheel_count <= wheel_count + 9'd1;
              state <= BUCKET_WAIT;
            end
            default: begin
              if (insert_new) begin
                wheel_count     <= wheel_count + 9'd1;
                overflow_insert <= 1'b1;
              end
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
          late_head   <= next_slot;
          late_valid  <= next_valid;
          wheel_count <= wheel_count - 9'd1;
          state       <= IDLE;
        end

        WALK: begin
          walk_slot    <= next_slot;
          walk_valid   <= next_valid;
          insert_start <= slot_q[31:0];
          insert_new   <= 1'b0;
          state        <= CLASSIFY;
        end

        POP: begin
          queue_read  <= queue_read + 8'd1;
          head_loaded <= 1'b1;
          state       <= IDLE;
        end

        default: state <= IDLE;
      endcase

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

  assign set_take       = choose_feed || (state == ACT && insert_place == PLACE_PAST && set_room);
  assign set_count_up   = set_count + 5'd1;
  assign set_count_down = set_count - 5'd1;

  always_comb begin
    set_count_next = set_count;
    if (set_take && !remove) set_count_next = set_count_up;
    if (!set_take && remove) set_count_next = set_count_down;

    // Pushes and pops are separate sequencer states, never in one cycle
    queue_count_next = queue_count;
    if (queue_push) queue_count_next = queue_count + 9'd1;
    if (queue_pop) queue_count_next = queue_count - 9'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      set_count    <= '0;
      set_room     <= 1'b1;
      queue_count  <= '0;
      queue_filled <= 1'b0;
      queue_full   <= 1'b0;
    end else begin
      set_count    <= set_count_next;
      if (set_take && !remove) set_room <= set_count < 5'(SET_SIZE - 1);
      else if (!set_take && remove) set_room <= 1'b1;
      else set_room <= set_count < 5'(SET_SIZE);
      queue_count  <= queue_count_next;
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

  logic        fetch_clamp;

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
      stream_gap   <= store_rdata < 32'(MIN_GAP_BYTES) ? 32'(MIN_GAP_BYTES) : store_rdata;
    end else if (fetch_wait) begin
      fetch_wait  <= 1'b0;
      fetch_clamp <= 1'b1;
    end else if (fetch_re && fetch_grant) begin
      fetch_wait <= 1'b1;
    end
  end

  // Release set entries. Slot and start sit in distributed RAM, which is
  // written by insertions and read only by the scan below.
  logic [SET_SIZE-1:0] entry_valid;
  logic [43:0]         entry_ram [SET_SIZE];
  logic [7:0]          entry_slot;
  logic [35:0]         entry_start;

  // Insertion: start time widened to 36 bits, then a free entry
  logic        stage1_valid, stage2_valid;
  logic [7:0]  stage1_slot, stage2_slot;
  logic [31:0] stage1_start;
  logic [35:0] stage2_start;
  logic [3:0]  stage2_index;

  logic        widen_ahead, widen_wrapped;
  // Only the borrow and sign of the difference are needed
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0] widen_delta;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]  widen_high;
  logic [3:0]  free_index;
  logic [SET_SIZE-1:0] taken;

  always_comb begin
    // One subtraction gives both the serial and the unsigned order
    widen_delta   = {1'b0, stage1_start} - {1'b0, now32};
    widen_ahead   = !widen_delta[31];
    widen_wrapped = widen_delta[32];
    widen_high    = now[35:32];
    if (widen_ahead && widen_wrapped) widen_high = now[35:32] + 4'd1;
    else if (!widen_ahead && !widen_wrapped) widen_high = now[35:32] - 4'd1;

    taken = entry_valid;
    if (stage2_valid) taken[stage2_index] = 1'b1;
    free_index = '0;
    for (int i = SET_SIZE - 1; i >= 0; i--) if (!taken[i]) free_index = 4'(i);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= set_insert;
      stage2_valid <= stage1_valid;
    end
    stage1_slot  <= set_insert_slot;
    stage1_start <= set_insert_start;
    stage2_slot  <= stage1_slot;
    stage2_start <= {widen_high, stage1_start};
    stage2_index <= free_index;
  end

  // Earliest entry: a background scan keeps the minimum, insertions merge
  // into it, and a removal forces a fresh scan of all 16 entries. Every
  // compare result is registered before it moves the minimum, so the scan
  // takes two cycles an entry (load and apply, then compare) and an
  // insertion merges a cycle after its compare. A merge that may have moved
  // the pass minimum sends the loaded candidate back to its compare.
  // Insertions come from FEED and ACT, at least four cycles apart, so an
  // insertion's compare never meets the merge of the one before.
  logic        best_known, best_exists;
  logic [3:0]  best_index;
  logic [7:0]  best_slot;
  logic [35:0] best_start;

  logic        pass_valid;
  logic [3:0]  pass_index, scan_index;
  logic [7:0]  pass_slot;
  logic [35:0] pass_start;

  logic        candidate_loaded, candidate_valid, candidate_compare, candidate_wins;
  logic [3:0]  candidate_index;
  logic [7:0]  candidate_slot;
  logic [35:0] candidate_start;

  logic        stage3_valid, insert_beats_best, insert_beats_pass;
  logic [3:0]  stage3_index;
  logic [7:0]  stage3_slot;
  logic [35:0] stage3_start;

  always_ff @(posedge clk) if (stage2_valid) entry_ram[stage2_index] <= {stage2_slot, stage2_start};

  assign {entry_slot, entry_start} = entry_ram[scan_index];

  always_ff @(posedge clk) begin
    stage3_index      <= stage2_index;
    stage3_slot       <= stage2_slot;
    stage3_start      <= stage2_start;
    insert_beats_best <= !best_exists || before36(stage2_start, best_start);
    insert_beats_pass <= !pass_valid || before36(stage2_start, pass_start);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid       <= '0;
      best_known        <= 1'b0;
      best_exists       <= 1'b0;
      pass_valid        <= 1'b0;
      scan_index        <= '0;
      candidate_loaded  <= 1'b0;
      candidate_compare <= 1'b0;
      stage3_valid      <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid && !remove;

      if (stage2_valid) entry_valid[stage2_index] <= 1'b1;

      if (remove) begin
        entry_valid[remove_index] <= 1'b0;
        best_known        <= 1'b0;
        pass_valid        <= 1'b0;
        scan_index        <= '0;
        candidate_loaded  <= 1'b0;
        candidate_compare <= 1'b0;
      end else if (stage2_valid) begin
        // scan holds while the compares run
      end else if (stage3_valid) begin
        if (best_known && insert_beats_best) begin
          best_exists <= 1'b1;
          best_index  <= stage3_index;
          best_slot   <= stage3_slot;
          best_start  <= stage3_start;
        end
        if (insert_beats_pass) begin
          pass_valid        <= 1'b1;
          pass_index        <= stage3_index;
          pass_slot         <= stage3_slot;
          pass_start        <= stage3_start;
          candidate_compare <= candidate_loaded;
        end
      end else if (candidate_compare) begin
        candidate_wins    <= candidate_valid
                             && (!pass_valid || before36(candidate_start, pass_start));
        candidate_compare <= 1'b0;
      end else begin
        if (candidate_loaded && candidate_index == 4'(SET_SIZE - 1)) begin
          pass_valid <= 1'b0;
          if (!best_known) begin
            best_known  <= 1'b1;
            best_exists <= pass_valid || candidate_wins;
            best_index  <= candidate_wins ? candidate_index : pass_index;
            best_slot   <= candidate_wins ? candidate_slot : pass_slot;
            best_start  <= candidate_wins ? candidate_start : pass_start;
          end
        end else if (candidate_loaded && candidate_wins) begin
          pass_valid <= 1'b1;
          pass_index <= candidate_index;
          pass_slot  <= candidate_slot;
          pass_start <= candidate_start;
        end

        candidate_loaded  <= 1'b1;
        candidate_compare <= 1'b1;
        candidate_index   <= scan_index;
        candidate_valid   <= entry_valid[scan_index];
        candidate_slot    <= entry_slot;
        candidate_start   <= entry_start;
        scan_index        <= scan_index + 4'd1;
      end
    end
  end

  // Previous frame end and the wire's earliest free time
  logic [35:0] prev_end, free_at;
  logic        prev_pending;
  logic [1:0]  settle;
  logic [2:0]  idle_age;

  assign idle_age = 3'((now - prev_end) >> 33);

  always_ff @(posedge clk) begin
    if (rst) begin
      prev_end     <= now;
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
        prev_end <= now;
        settle   <= 2'd3;
      end else if (!idle_age[2] && idle_age[1:0] != 2'd0) begin
        // Keep an idle port's last end within reach of the serial compare
        prev_end <= now - (36'd1 << 33);
      end
    end
    free_at <= prev_end + 36'(MIN_GAP_BYTES);
  end

  // Decision pipeline
  logic        release_valid1, release_valid2, stream_valid1, stream_valid2;
  logic [35:0] release_at, stream_at;
  logic [3:0]  release_index1, release_index2;
  logic [7:0]  release_slot1, release_slot2;
  logic        release_go, release_first, stream_go;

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

    release_at     <= before36(best_start, free_at) ? free_at : best_start;
    release_index1 <= best_index;
    release_slot1  <= best_slot;
    stream_at      <= prev_end + {4'd0, stream_gap};

    release_go     <= !before36(ts_ahead, release_at);
    stream_go      <= !before36(ts_ahead, stream_at);
    release_first  <= !stream_valid1 || !before36(stream_at, release_at);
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
                        && release_valid2 && release_go && release_first;
  assign want_stream  = may_commit && !commit && !commit_q1 && !restart
                        && stream_valid2 && stream_go && !(release_valid2 && release_first);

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
