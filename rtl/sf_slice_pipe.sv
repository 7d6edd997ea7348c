// ----------------------------------------------------------------------------
// sf_slice_pipe.sv  Slice lookup pipeline P1 to P4
// ----------------------------------------------------------------------------

module sf_slice_pipe
  import sf_pkg::*;
#(
  parameter int ENTRIES = TRACKER_ENTRIES,
  localparam int INDEX_W = $clog2(ENTRIES)
)(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [SLICE_W-1:0]            slice_id,

  // P0 registers
  input  logic                          p0_valid,
  input  logic                          p0_port,
  input  logic [REQ_W-1:0]              p0_data,
  input  logic [1:0]                    p0_dec_credit,
  input  logic                          p0_bc_credit,

  // Output register values
  output logic                          next_req_credit,
  output logic [1:0]                    next_dec_valid,
  output logic [1:0][DEC_W-1:0]         next_dec_data,
  output logic                          next_bc_valid,
  output logic [BC_W-1:0]               next_bc_data,
  output logic [EVT_W-1:0]              next_evt,
  output logic [SET_W-1:0]              next_err_set,
  output logic [WAY_W-1:0]              next_err_way,

  // Memory BIST handshake
  input  logic                          hold,
  input  logic                          macros_ready,
  output logic                          idle,

  // Tag array
  output logic [1:0]                    fn_ce,
  output logic [1:0]                    fn_we,
  output logic [1:0][7:0]               fn_addr,
  output logic [1:0][1:0]               fn_wsel,
  output logic [1:0][WORD_W-1:0]        fn_wdata,
  input  logic [1:0][BANK_W-1:0]        rd_data,

  // Tracker
  output logic [LINE_W-1:0]             compare_line,
  input  logic                          match_found,
  input  logic                          match_alive,
  input  logic [INDEX_W-1:0]            match_index,
  input  logic                          replay_valid,
  input  logic [INDEX_W-1:0]            replay_entry,
  input  logic [LINE_W-1:0]             replay_line,
  input  logic [CORE_W-1:0]             replay_core,
  input  logic [1:0]                    replay_op,
  input  logic [TXN_W-1:0]              replay_txn,
  input  logic                          replay_port,
  output logic                          replay_issue,
  input  logic                          freed,
  input  logic [INDEX_W-1:0]            freed_index,
  input  logic                          freed_in_set,
  input  logic                          done_error,
  output logic [SET_W-1:0]              p2_set,
  output logic                          p2_replay,
  output logic [INDEX_W-1:0]            p2_entry,
  input  logic [WAYS-1:0]               busy,
  input  logic                          freed_in_p2_set,
  output logic [SET_W-1:0]              p3_set,
  output logic [INDEX_W-1:0]            p3_entry,
  output logic                          p3_valid,
  input  logic [INDEX_W-1:0]            spare_low,
  input  logic [INDEX_W-1:0]            spare_high,
  output logic                          own_alloc,
  output logic                          own_update,
  output logic [2:0]                    own_state,
  output logic                          own_way_valid,
  output logic [WAY_W-1:0]              own_way,
  output logic [LINE_W-1:0]             own_line,
  output logic [CORE_W-1:0]             own_core,
  output logic [1:0]                    own_op,
  output logic [TXN_W-1:0]              own_txn,
  output logic                          own_port,
  output logic                          link,
  output logic [INDEX_W-1:0]            link_index,
  output logic                          victim_alloc,
  output logic [LINE_W-1:0]             victim_line,
  output logic                          set_wake,
  output logic                          broadcast_free,
  input  logic                          tracker_empty,

  // Way compare
  output logic                          wm_load,
  output logic                          wm_fix,
  output logic [BANK_W-1:0]             wm_read_data,
  output logic [TAG_W-1:0]              wm_tag,
  output logic [WAY_W-1:0]              victim_pointer,
  output logic [WAYS-1:0]               p3_busy,
  input  logic [WAYS-1:0][WAY_DATA_W-1:0] way_data,
  input  logic [WAYS-1:0][CHECK_W-1:0]  way_check,
  input  logic [WAYS-1:0]               way_correctable,
  input  logic [WAYS-1:0]               way_uncorrectable,
  input  logic [WAYS-1:0]               way_fixed,
  output logic [CORE_W-1:0]             requester,
  input  logic                          hit,
  input  logic [WAYS-1:0]               hit_select,
  input  logic [CORE_W-1:0]             hit_owner,
  input  logic                          owner_is_requester,
  input  logic                          free_found,
  input  logic [WAYS-1:0]               free_select,
  input  logic                          idle_found,
  input  logic [WAYS-1:0]               idle_select,
  input  logic [TAG_W-1:0]              idle_tag,
  input  logic [CORE_W-1:0]             idle_owner
);

  // ==========================================================================
  // Codes
  // ==========================================================================

  localparam logic [1:0] CLASS_READ     = 2'd0;
  localparam logic [1:0] CLASS_WRITE    = 2'd1;
  localparam logic [1:0] CLASS_RELEASE  = 2'd2;
  localparam logic [1:0] CLASS_RESERVED = 2'd3;

  localparam int ITEM_W    = 1 + LINE_W + CORE_W + 2 + TXN_W;
  localparam int SPARE_W   = $clog2(ENTRIES + 1);
  localparam int WQ_W      = $clog2(WRITE_QUEUE_DEPTH + 1);
  localparam int DQ_W      = $clog2(DEC_QUEUE_DEPTH + 1);
  localparam int INQ_W     = $clog2(REQ_QUEUE_DEPTH + 1);

  // ==========================================================================
  // Input queue
  // ==========================================================================

  logic [1:0]                        p0_class;
  logic [ITEM_W-1:0]                 p0_item;
  logic [REQ_QUEUE_DEPTH-1:0]        inq_valid;
  logic [REQ_QUEUE_DEPTH-1:0][ITEM_W-1:0] inq_item;
  logic [INQ_W-1:0]                  inq_count;
  logic                              head_valid;
  logic [ITEM_W-1:0]                 head_item;
  logic                              head_port;
  logic [LINE_W-1:0]                 head_line;
  logic [SET_W-1:0]                  head_set;
  logic                              go_new;
  logic                              go_replay;
  logic                              inq_pop;
  logic                              inq_push;
  logic [INQ_W-1:0]                  inq_shifted;

  always_comb begin
    case (p0_data[11:8])
      OP_READ:    p0_class = CLASS_READ;
      OP_WRITE:   p0_class = CLASS_WRITE;
      OP_RELEASE: p0_class = CLASS_RELEASE;
      default:    p0_class = CLASS_RESERVED;
    endcase
  end

  assign p0_item = {p0_port, p0_data[63:18], p0_data[17:12], p0_class, p0_data[7:0]};

  // Oldest first: the queue head, else the request just registered
  assign head_valid = inq_valid[0] | p0_valid;
  assign head_item  = inq_valid[0] ? inq_item[0] : p0_item;
  assign head_port  = head_item[ITEM_W-1];
  assign head_line  = head_item[ITEM_W-2 -: LINE_W];
  assign head_set   = line_set(head_line);

  assign inq_pop     = go_new & inq_valid[0];
  assign inq_push    = p0_valid & ~(go_new & ~inq_valid[0]);
  assign inq_shifted = inq_count - INQ_W'(inq_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inq_valid <= '0;
      inq_count <= '0;
    end else begin
      for (int i = 0; i < REQ_QUEUE_DEPTH; i++) begin
        if (inq_push && inq_shifted == INQ_W'(i)) begin
          inq_valid[i] <= 1'b1;
        end else if (inq_pop) begin
          inq_valid[i] <= (i + 1 < REQ_QUEUE_DEPTH) ? inq_valid[(i + 1) % REQ_QUEUE_DEPTH] : 1'b0;
        end
      end
      inq_count <= inq_shifted + INQ_W'(inq_push);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < REQ_QUEUE_DEPTH; i++) begin
      if (inq_push && inq_shifted == INQ_W'(i)) begin
        inq_item[i] <= p0_item;
      end else if (inq_pop && i + 1 < REQ_QUEUE_DEPTH) begin
        inq_item[i] <= inq_item[(i + 1) % REQ_QUEUE_DEPTH];
      end
    end
  end

  assign next_req_credit = go_new;

  // ==========================================================================
  // Pipeline registers
  // ==========================================================================

  // P1/P2
  logic                 q2_valid;
  logic                 q2_replay;
  logic [INDEX_W-1:0]   q2_entry;
  logic                 q2_port;
  logic [LINE_W-1:0]    q2_line;
  logic [CORE_W-1:0]    q2_core;
  logic [1:0]           q2_op;
  logic [TXN_W-1:0]     q2_txn;
  logic                 q2_held;
  logic [INDEX_W-1:0]   q2_link;
  logic                 q2_link_ok;
  logic                 q2_bank;

  // P2/P3
  logic                 q3_valid;
  logic                 q3_replay;
  logic [INDEX_W-1:0]   q3_entry;
  logic                 q3_port;
  logic [LINE_W-1:0]    q3_line;
  logic [CORE_W-1:0]    q3_core;
  logic [1:0]           q3_op;
  logic [TXN_W-1:0]     q3_txn;
  logic                 q3_held;
  logic [INDEX_W-1:0]   q3_link;
  logic                 q3_link_ok;
  logic [CHECK_W-1:0]   q3_owner_check;
  logic [WAYS-1:0]      q3_busy;
  logic                 q3_set_freed;

  logic                 stall;
  logic [SET_W-1:0]     q2_set;

  assign q2_set    = line_set(q2_line);
  assign p2_set    = q2_set;
  assign p2_replay = q2_replay;
  assign p2_entry  = q2_entry;
  assign p3_set    = line_set(q3_line);
  assign p3_entry  = q3_entry;
  assign p3_valid  = q3_valid;
  assign p3_busy   = q3_busy;

  // A correctable error holds P1 and P2 for one cycle while the way register
  // takes the repaired ways. No macro is enabled in that cycle, so the macro
  // outputs that P2 still needs stay put.
  assign stall = q3_valid & |way_correctable;

  // ==========================================================================
  // P1: reservations
  // ==========================================================================

  logic [SPARE_W-1:0]   entries_spare;
  logic [WQ_W-1:0]      writes_spare;
  logic [1:0][DQ_W-1:0] decisions_spare;
  logic                 broadcast_spare;

  logic                 replay_reserved;
  logic                 new_reserved;

  assign replay_reserved = (entries_spare >= SPARE_W'(1))
                         & (writes_spare != '0)
                         & (decisions_spare[replay_port] != '0);

  assign new_reserved    = (entries_spare >= SPARE_W'(2))
                         & (writes_spare != '0)
                         & (decisions_spare[head_port] != '0);

  // ==========================================================================
  // P1: set conflicts and issue
  // ==========================================================================

  logic                 wq_head_valid;
  logic [SET_W-1:0]     wq_head_set;
  logic [1:0]           wq_head_pair;
  logic [WORD_W-1:0]    wq_head_word;
  logic                 wq_backlog;
  logic                 wq_empty;
  logic                 wq_conflict_replay;
  logic                 wq_conflict_new;
  logic                 wq_push;
  logic [1:0]           wq_push_pair;
  logic [1:0][WAY_BITS-1:0] wq_push_ways;
  logic                 write_go;

  logic [SET_W-1:0]     replay_set;
  logic                 replay_conflict;
  logic                 new_conflict;
  logic                 replay_bank_taken;
  logic                 new_bank_taken;
  logic                 issue_ok;
  logic                 lookup;
  logic [SET_W-1:0]     lookup_set;
  logic                 lookup_bank;

  assign replay_set = line_set(replay_line);

  assign replay_conflict = (q2_valid & (q2_set == replay_set))
                         | (q3_valid & (p3_set == replay_set))
                         | wq_conflict_replay;
  assign new_conflict    = (q2_valid & (q2_set == head_set))
                         | (q3_valid & (p3_set == head_set))
                         | wq_conflict_new;

  // Two or more queued writes take their bank for the oldest write
  assign replay_bank_taken = wq_backlog & (replay_set[8] == wq_head_set[8]);
  assign new_bank_taken    = wq_backlog & (head_set[8] == wq_head_set[8]);

  assign issue_ok  = macros_ready & ~stall;
  assign go_replay = replay_valid & issue_ok & ~replay_conflict & ~replay_bank_taken & replay_reserved;
  assign go_new    = ~go_replay & head_valid & issue_ok & ~hold & ~new_conflict & ~new_bank_taken
                   & new_reserved;

  assign lookup       = go_replay | go_new;
  assign lookup_set   = go_replay ? replay_set : head_set;
  assign lookup_bank  = lookup_set[8];
  assign replay_issue = go_replay;
  assign compare_line = head_line;

  assign write_go = wq_head_valid & issue_ok & ~(lookup & (lookup_bank == wq_head_set[8]));

  // ==========================================================================
  // P1: macro access
  // ==========================================================================

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      fn_ce[b]    = (lookup & (lookup_bank == b[0])) | (write_go & (wq_head_set[8] == b[0]));
      fn_we[b]    = write_go & (wq_head_set[8] == b[0]);
      fn_addr[b]  = (lookup & (lookup_bank == b[0])) ? lookup_set[7:0] : wq_head_set[7:0];
      fn_wsel[b]  = wq_head_pair;
      fn_wdata[b] = wq_head_word;
    end
  end

  // ==========================================================================
  // P1/P2 register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q2_valid <= 1'b0;
    end else if (!stall) begin
      q2_valid <= lookup;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      if (lookup) begin
        q2_replay  <= go_replay;
        q2_entry   <= replay_entry;
        q2_held    <= match_found;
        q2_link    <= match_index;
        q2_link_ok <= match_alive;
        q2_bank    <= lookup_bank;
        if (go_replay) begin
          {q2_port, q2_line, q2_core, q2_op, q2_txn}
            <= {replay_port, replay_line, replay_core, replay_op, replay_txn};
        end else begin
          {q2_port, q2_line, q2_core, q2_op, q2_txn} <= head_item;
        end
      end
    end else begin
      q2_link_ok <= q2_link_ok & ~(freed & (freed_index == q2_link));
    end
  end

  // ==========================================================================
  // P2: read data to the way compare
  // ==========================================================================

  // q2_bank copies set bit 8 so that the wide read multiplexer has a select
  // of its own, apart from the set compares.
  assign wm_load      = ~stall & q2_valid;
  assign wm_fix       = stall;
  assign wm_read_data = rd_data[q2_bank];
  assign wm_tag       = stall ? line_tag(q3_line) : line_tag(q2_line);

  // ==========================================================================
  // P2/P3 register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q3_valid <= 1'b0;
    end else if (!stall) begin
      q3_valid <= q2_valid;
    end
  end

  // The check bits of the new way word and the busy ways are taken in P2,
  // off the P3 path. A DONE in the set after that only makes a way idle, and
  // q3_set_freed keeps a write miss from waiting on a wake-up already gone.
  always_ff @(posedge clk) begin
    if (!stall) begin
      if (q2_valid) begin
        q3_busy        <= busy;
        q3_set_freed   <= freed_in_p2_set;
        q3_replay      <= q2_replay;
        q3_entry       <= q2_entry;
        q3_port        <= q2_port;
        q3_line        <= q2_line;
        q3_core        <= q2_core;
        q3_op          <= q2_op;
        q3_txn         <= q2_txn;
        q3_held        <= q2_held & ~q2_replay;
        q3_link        <= q2_link;
        q3_link_ok     <= q2_link_ok & ~(freed & (freed_index == q2_link));
        q3_owner_check <= secded_encode({1'b1, q2_core, line_tag(q2_line)});
      end
    end else begin
      q3_link_ok   <= q3_link_ok & ~(freed & (freed_index == q3_link));
      q3_set_freed <= q3_set_freed | freed_in_set;
    end
  end

  // ==========================================================================
  // P3: outcome of the lookup
  // ==========================================================================

  logic                 decide;
  logic                 link_alive;
  logic                 same_owner;
  logic                 is_read;
  logic                 is_write;
  logic                 is_release;
  logic                 is_reserved;
  logic                 read_miss;
  logic                 read_snoop;
  logic                 write_snoop;
  logic                 write_alloc;
  logic                 write_evict;
  logic                 write_wait;
  logic                 write_wait_bc;
  logic                 release_owner;
  logic                 decided;
  logic                 needs_entry;
  logic                 tag_update;
  logic                 update_clear;
  logic [WAYS-1:0]      update_select;
  logic [WAY_W-1:0]     update_way;
  logic                 errors_seen;
  logic [WAY_W-1:0]     error_way;
  logic [INDEX_W-1:0]   own_index;
  logic [1:0]           entries_reserved;
  logic [1:0]           entries_used;
  logic                 dec_out;
  logic [KIND_W-1:0]    dec_kind;
  logic [CORE_W-1:0]    dec_target;
  logic [LINE_W-1:0]    dec_line;
  logic [ENTRY_W-1:0]   dec_entry;
  logic                 bc_out;

  assign decide     = q3_valid & ~stall;
  assign link_alive = q3_link_ok & ~(freed & (freed_index == q3_link));
  assign requester  = q3_core;
  assign same_owner = owner_is_requester;

  assign is_read     = (q3_op == CLASS_READ);
  assign is_write    = (q3_op == CLASS_WRITE);
  assign is_release  = (q3_op == CLASS_RELEASE);
  assign is_reserved = (q3_op == CLASS_RESERVED);

  // Outcome table, for a lookup that is not held behind another entry
  assign read_miss     = ~q3_held & is_read & ~hit;
  assign read_snoop    = ~q3_held & is_read & hit & ~same_owner;
  assign write_snoop   = ~q3_held & is_write & hit & ~same_owner;
  assign write_alloc   = ~q3_held & is_write & ~hit & free_found & broadcast_spare;
  assign write_evict   = ~q3_held & is_write & ~hit & ~free_found & idle_found & broadcast_spare;
  assign write_wait    = ~q3_held & is_write & ~hit & ~free_found & ~idle_found;
  assign write_wait_bc = ~q3_held & is_write & ~hit & (free_found | idle_found) & ~broadcast_spare;
  assign release_owner = ~q3_held & is_release & hit & same_owner;

  assign decided      = ~q3_held & ~write_wait & ~write_wait_bc;
  assign needs_entry  = q3_held | read_snoop | write_snoop | write_alloc | write_evict | write_wait
                      | write_wait_bc | release_owner;
  assign tag_update   = read_snoop | write_snoop | write_alloc | write_evict | release_owner;
  assign update_clear = read_snoop | release_owner;
  assign update_select = hit ? hit_select : (free_found ? free_select : idle_select);

  always_comb begin
    update_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      update_way = update_way | ({WAY_W{update_select[w]}} & WAY_W'(w));
    end
  end

  // Own entry
  always_comb begin
    if (q3_held) begin
      own_state = link_alive ? ENTRY_WAITING : ENTRY_READY;
    end else if (write_wait) begin
      own_state = (q3_set_freed | freed_in_set) ? ENTRY_READY : ENTRY_WAIT_SET;
    end else if (write_wait_bc) begin
      own_state = ENTRY_WAIT_BROADCAST;
    end else if (needs_entry) begin
      own_state = ENTRY_ACTIVE;
    end else begin
      own_state = ENTRY_FREE;
    end
  end

  assign own_index     = q3_replay ? q3_entry : spare_low;
  assign own_way       = update_way;
  assign own_way_valid = q3_held ? (~link_alive & hit) : (hit | write_alloc | write_evict);
  assign own_alloc     = decide & ~q3_replay & needs_entry;
  assign own_update    = decide & q3_replay;
  assign own_line      = q3_line;
  assign own_core      = q3_core;
  assign own_op        = q3_op;
  assign own_txn       = q3_txn;
  assign own_port      = q3_port;
  assign link          = decide & q3_held & link_alive;
  assign link_index    = q3_link;
  assign victim_alloc  = decide & write_evict;
  assign victim_line   = tag_line(idle_tag, p3_set);

  assign entries_reserved = q3_replay ? 2'd1 : 2'd2;
  assign entries_used     = 2'(own_alloc) + 2'(victim_alloc);

  // ==========================================================================
  // P3: tag word for the write queue
  // ==========================================================================

  logic [WAYS-1:0]            error_vector;
  logic [WAYS-1:0]            error_first;
  logic [WAYS-1:0]            error_select;
  logic [WAYS-1:0]            update_write;
  logic [3:0]                 pair_select;
  logic [1:0]                 write_pair;
  logic [1:0][WAY_BITS-1:0] write_half;
  logic [WAY_BITS-1:0]      owner_half;

  assign error_vector = way_uncorrectable | way_fixed;
  assign errors_seen  = |error_vector;

  // The error reported is the first uncorrectable way, else the first
  // corrected one
  always_comb begin
    logic error_seen;
    logic loss_seen;
    error_seen = 1'b0;
    loss_seen  = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      error_first[w]  = error_vector[w] & ~error_seen;
      error_select[w] = way_uncorrectable[w] & ~loss_seen;
      error_seen      = error_seen | error_vector[w];
      loss_seen       = loss_seen | way_uncorrectable[w];
    end
    if (!loss_seen) begin
      error_select = error_first;
    end
    error_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      error_way = error_way | ({WAY_W{error_select[w]}} & WAY_W'(w));
    end
  end

  // A lookup writes one word. Without a tag update it writes back the word
  // of its first faulty way, so a soft error is scrubbed and an uncorrectable
  // way is cleared.
  assign update_write = {WAYS{tag_update}} & update_select;
  assign owner_half   = {q3_owner_check, 1'b1, q3_core, line_tag(q3_line)};

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pair_select[p] = tag_update ? |update_select[2*p +: 2] : |error_select[2*p +: 2];
    end
    write_pair = '0;
    write_half = '0;
    for (int p = 0; p < 4; p++) begin
      write_pair = write_pair | ({2{pair_select[p]}} & 2'(p));
      for (int k = 0; k < 2; k++) begin
        logic [WAY_BITS-1:0] half;
        if (update_write[2*p+k]) begin
          half = update_clear ? '0 : owner_half;
        end else if (way_uncorrectable[2*p+k]) begin
          half = '0;
        end else begin
          half = {way_check[2*p+k], way_data[2*p+k]};
        end
        write_half[k] = write_half[k] | ({WAY_BITS{pair_select[p]}} & half);
      end
    end
  end

  assign wq_push      = decide & (tag_update | errors_seen);
  assign wq_push_pair = write_pair;
  assign wq_push_ways = write_half;
  assign set_wake       = wq_push;
  assign broadcast_free = broadcast_spare;

  sf_slice_wq u_wq (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .offer           (q3_valid),
    .push            (wq_push),
    .push_set        (p3_set),
    .push_pair       (wq_push_pair),
    .push_ways       (wq_push_ways),
    .pop             (write_go),
    .head_valid      (wq_head_valid),
    .head_set        (wq_head_set),
    .head_pair       (wq_head_pair),
    .head_word       (wq_head_word),
    .backlog         (wq_backlog),
    .empty           (wq_empty),
    .probe_replay    (replay_set),
    .probe_new       (head_set),
    .conflict_replay (wq_conflict_replay),
    .conflict_new    (wq_conflict_new)
  );

  // ==========================================================================
  // P3: decision and broadcast request
  // ==========================================================================

  assign dec_out = decided & ~write_alloc;
  assign bc_out  = write_alloc | write_evict;

  always_comb begin
    dec_kind   = KIND_NONE;
    dec_target = q3_core;
    dec_line   = q3_line;
    dec_entry  = NO_ENTRY;
    if (read_miss) begin
      dec_kind = KIND_MEM_READ;
    end else if (read_snoop) begin
      dec_kind   = KIND_SNOOP_SHARED;
      dec_target = hit_owner;
      dec_entry  = ENTRY_W'(own_index);
    end else if (write_snoop) begin
      dec_kind   = KIND_SNOOP_UNIQUE;
      dec_target = hit_owner;
      dec_entry  = ENTRY_W'(own_index);
    end else if (write_evict) begin
      dec_kind   = KIND_BACK_INV;
      dec_target = idle_owner;
      dec_line   = victim_line;
      dec_entry  = ENTRY_W'(spare_high);
    end else if (release_owner) begin
      dec_kind   = KIND_WRITEBACK;
      dec_entry  = ENTRY_W'(own_index);
    end
  end

  // ==========================================================================
  // P3 register
  // ==========================================================================

  logic                 p3_dec_valid;
  logic                 p3_dec_port;
  logic [DEC_W-1:0]     p3_dec_data;
  logic                 p3_bc_valid;
  logic [BC_W-1:0]      p3_bc_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_dec_valid <= 1'b0;
      p3_bc_valid  <= 1'b0;
    end else begin
      p3_dec_valid <= decide & dec_out;
      p3_bc_valid  <= decide & bc_out;
    end
  end

  always_ff @(posedge clk) begin
    if (decide && dec_out) begin
      p3_dec_port <= q3_port;
      p3_dec_data <= {dec_line, dec_target, dec_kind, q3_txn, slice_id, dec_entry};
    end
    if (decide && bc_out) begin
      p3_bc_data <= {q3_port, q3_line, q3_core, q3_txn, ENTRY_W'(own_index)};
    end
  end

  assign next_bc_valid = p3_bc_valid;
  assign next_bc_data  = p3_bc_data;

  // ==========================================================================
  // P4: decision queues
  // ==========================================================================

  logic [1:0] dec_sent;

  for (genvar p = 0; p < 2; p++) begin : g_port
    sf_slice_decq u_decq (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (p3_dec_valid & (p3_dec_port == p[0])),
      .push_data (p3_dec_data),
      .credit    (p0_dec_credit[p]),
      .send      (dec_sent[p]),
      .send_data (next_dec_data[p])
    );
  end

  assign next_dec_valid = dec_sent;

  // ==========================================================================
  // Reservation counters
  // ==========================================================================

  logic [SPARE_W-1:0] entries_taken;
  logic [SPARE_W-1:0] entries_back;
  logic               released;
  logic               write_back;
  logic [1:0]         decision_back;
  logic [1:0]         decision_taken;
  logic               lookup_port;

  assign released     = own_update & (own_state == ENTRY_FREE);
  assign write_back   = decide & ~wq_push;
  assign lookup_port  = go_replay ? replay_port : head_port;

  for (genvar p = 0; p < 2; p++) begin : g_decision_count
    assign decision_taken[p] = lookup & (lookup_port == p[0]);
    assign decision_back[p]  = decide & ~dec_out & (q3_port == p[0]);
  end

  assign entries_taken = go_replay ? SPARE_W'(1) : (go_new ? SPARE_W'(2) : SPARE_W'(0));
  assign entries_back  = (decide ? SPARE_W'(entries_reserved - entries_used) : SPARE_W'(0))
                       + SPARE_W'(freed)
                       + SPARE_W'(released);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entries_spare   <= SPARE_W'(ENTRIES);
      writes_spare    <= WQ_W'(WRITE_QUEUE_DEPTH);
      decisions_spare <= {2{DQ_W'(DEC_QUEUE_DEPTH)}};
      broadcast_spare <= 1'b1;
    end else begin
      entries_spare <= entries_spare - entries_taken + entries_back;
      writes_spare  <= writes_spare - WQ_W'(lookup) + WQ_W'(write_back) + WQ_W'(write_go);
      for (int p = 0; p < 2; p++) begin
        decisions_spare[p] <= decisions_spare[p] - DQ_W'(decision_taken[p]) + DQ_W'(decision_back[p])
                            + DQ_W'(dec_sent[p]);
      end
      // The slice's one broadcast slot is taken by the write miss in P3 that
      // sends the request
      if (decide && bc_out) begin
        broadcast_spare <= 1'b0;
      end else if (p0_bc_credit) begin
        broadcast_spare <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  logic reserved_decided;

  assign reserved_decided = decide & decided & is_reserved;

  always_comb begin
    next_evt                      = '0;
    next_evt[EVT_LOOKUP]          = decide;
    next_evt[EVT_HIT]             = decide & decided & hit;
    next_evt[EVT_MISS]            = decide & decided & ~hit;
    next_evt[EVT_EVICTION]        = decide & write_evict;
    next_evt[EVT_ECC_CORRECTED]   = decide & |way_fixed;
    next_evt[EVT_ECC_UNCORRECTED] = decide & |way_uncorrectable;
    next_evt[EVT_PROTOCOL_ERROR]  = reserved_decided;
    next_evt[EVT_DONE_ERROR]      = done_error;
  end

  assign next_err_set = p3_set;
  assign next_err_way = error_way;

  // ==========================================================================
  // Victim pointer and idle
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_pointer <= '0;
      idle           <= 1'b0;
    end else begin
      if (victim_alloc) begin
        victim_pointer <= victim_pointer + 1'b1;
      end
      idle <= tracker_empty & wq_empty & ~q2_valid & ~q3_valid & ~lookup;
    end
  end

endmodule
