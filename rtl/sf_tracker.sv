// ----------------------------------------------------------------------------
// sf_tracker.sv  Address-matched transfer tracker
// ----------------------------------------------------------------------------

module sf_tracker
  import sf_pkg::*;
#(
  parameter int ENTRIES = TRACKER_ENTRIES,
  localparam int INDEX_W = $clog2(ENTRIES)
)(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // P1 compare of the new request
  input  logic [LINE_W-1:0]     compare_line,
  output logic                  match_found,
  output logic                  match_alive,
  output logic [INDEX_W-1:0]    match_index,

  // Replay candidate
  output logic                  replay_valid,
  output logic [INDEX_W-1:0]    replay_entry,
  output logic [LINE_W-1:0]     replay_line,
  output logic [CORE_W-1:0]     replay_core,
  output logic [1:0]            replay_op,
  output logic [TXN_W-1:0]      replay_txn,
  output logic                  replay_port,
  input  logic                  replay_issue,

  // Completions
  input  logic                  done_valid,
  input  logic [ENTRY_W-1:0]    done_entry,
  output logic                  freed,
  output logic [INDEX_W-1:0]    freed_index,
  output logic                  freed_in_set,
  output logic                  done_error,

  // P2 and P3 view
  input  logic [SET_W-1:0]      p2_set,
  input  logic                  p2_replay,
  input  logic [INDEX_W-1:0]    p2_entry,
  output logic [WAYS-1:0]       busy,
  output logic                  freed_in_p2_set,
  input  logic [SET_W-1:0]      p3_set,
  input  logic [INDEX_W-1:0]    p3_entry,
  output logic [INDEX_W-1:0]    spare_low,
  output logic [INDEX_W-1:0]    spare_high,

  // P3 updates
  input  logic                  p3_valid,
  input  logic                  own_alloc,
  input  logic                  own_update,
  input  logic [2:0]            own_state,
  input  logic                  own_way_valid,
  input  logic [WAY_W-1:0]      own_way,
  input  logic [LINE_W-1:0]     own_line,
  input  logic [CORE_W-1:0]     own_core,
  input  logic [1:0]            own_op,
  input  logic [TXN_W-1:0]      own_txn,
  input  logic                  own_port,
  input  logic                  link,
  input  logic [INDEX_W-1:0]    link_index,
  input  logic                  victim_alloc,
  input  logic [LINE_W-1:0]     victim_line,
  input  logic                  set_wake,
  input  logic                  broadcast_free,

  output logic                  empty
);

  localparam int GROUP_SIZE = 4;
  localparam int GROUPS     = (ENTRIES + GROUP_SIZE - 1) / GROUP_SIZE;
  localparam int PAYLOAD_W  = LINE_W + CORE_W + 2 + TXN_W + 1;

  logic [ENTRIES-1:0][2:0]           state;
  logic [ENTRIES-1:0]                tail;
  logic [ENTRIES-1:0][INDEX_W-1:0]   successor;
  logic [ENTRIES-1:0]                way_valid;
  logic [ENTRIES-1:0][WAY_W-1:0]     way;
  logic [ENTRIES-1:0][PAYLOAD_W-1:0] payload;

  logic [ENTRIES-1:0][LINE_W-1:0]    line;
  logic [ENTRIES-1:0][SET_W-1:0]     entry_set;
  logic [ENTRIES-1:0]                valid;
  logic [ENTRIES-1:0]                is_free;
  logic [ENTRIES-1:0]                is_ready;
  logic [ENTRIES-1:0]                freed_vector;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_view
    assign line[e]      = payload[e][PAYLOAD_W-1 -: LINE_W];
    assign entry_set[e] = line_set(line[e]);
    assign valid[e]     = (state[e] != ENTRY_FREE);
    assign is_free[e]   = (state[e] == ENTRY_FREE);
    assign is_ready[e]  = (state[e] == ENTRY_READY);
  end

  assign empty = &is_free;

  // ==========================================================================
  // P1 line compare
  // ==========================================================================

  logic [ENTRIES-1:0] line_match;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_compare
    assign line_match[e] = valid[e] & tail[e] & (line[e] == compare_line);
  end

  // At most one tail per line, so an OR of the indices is enough
  always_comb begin
    match_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (line_match[e]) begin
        match_index = match_index | INDEX_W'(e);
      end
    end
  end

  // A match on the entry that frees this cycle does not count as alive
  assign match_found = |line_match;
  assign match_alive = |(line_match & ~freed_vector);

  // ==========================================================================
  // Free entries for allocation
  // ==========================================================================

  // The lowest and the highest free entry, as one-hot vectors for the entry
  // enables and as indices for the handles
  logic [ENTRIES-1:0] lowest_free;
  logic [ENTRIES-1:0] highest_free;

  always_comb begin
    logic below;
    logic above;
    below = 1'b0;
    above = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      lowest_free[e] = is_free[e] & ~below;
      below          = below | is_free[e];
    end
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      highest_free[e] = is_free[e] & ~above;
      above           = above | is_free[e];
    end
    spare_low  = '0;
    spare_high = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (lowest_free[e]) begin
        spare_low = spare_low | INDEX_W'(e);
      end
      if (highest_free[e]) begin
        spare_high = spare_high | INDEX_W'(e);
      end
    end
  end

  // ==========================================================================
  // Busy ways of the P2 set
  // ==========================================================================

  // The pipe registers these for P3. A replay leaves its own record out,
  // otherwise a stale record could make it wait on a set that has an idle
  // way.
  logic [ENTRIES-1:0] in_p2_set;
  logic [ENTRIES-1:0] in_p3_set;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_set
    assign in_p2_set[e] = valid[e] & (entry_set[e] == p2_set);
    assign in_p3_set[e] = valid[e] & (entry_set[e] == p3_set);
  end

  always_comb begin
    busy = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (in_p2_set[e] && way_valid[e] && !(p2_replay && p2_entry == INDEX_W'(e))) begin
        busy[way[e]] = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Completions
  // ==========================================================================

  // A DONE is checked in its first cycle and frees its entry in the second,
  // so that no read of the entry lies in series with the update. A second
  // DONE of the same entry meanwhile is an error, and a link made behind the
  // entry in the first cycle is carried over.
  logic                 done_in_range;
  logic [INDEX_W-1:0]   done_index;
  logic                 done_accept;
  logic                 done_linked;
  logic                 freed_tail;
  logic [INDEX_W-1:0]   freed_successor;
  logic                 freed_way_valid;
  logic [WAY_W-1:0]     freed_way;
  logic [SET_W-1:0]     freed_set;

  assign done_in_range = (done_entry < ENTRY_W'(ENTRIES));
  assign done_index    = done_entry[INDEX_W-1:0];
  assign done_accept   = done_valid & done_in_range & (state[done_index] == ENTRY_ACTIVE)
                       & ~(freed & (freed_index == done_index));
  assign done_error    = done_valid & ~done_accept;
  assign done_linked   = link & (link_index == done_index);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed        <= 1'b0;
      freed_vector <= '0;
    end else begin
      freed        <= done_accept;
      freed_vector <= done_accept ? ENTRIES'(1) << done_index : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (done_accept) begin
      freed_index     <= done_index;
      freed_tail      <= tail[done_index] & ~done_linked;
      freed_successor <= done_linked ? spare_low : successor[done_index];
      freed_way_valid <= way_valid[done_index];
      freed_way       <= way[done_index];
      freed_set       <= entry_set[done_index];
    end
  end

  assign freed_in_set    = freed & (freed_set == p3_set);
  assign freed_in_p2_set = freed & (freed_set == p2_set);

  // ==========================================================================
  // P3 self release
  // ==========================================================================

  logic                 released;
  logic                 released_tail;
  logic [INDEX_W-1:0]   released_successor;

  assign released           = own_update & (own_state == ENTRY_FREE);
  assign released_tail      = tail[p3_entry];
  assign released_successor = successor[p3_entry];

  // ==========================================================================
  // Entry state
  // ==========================================================================

  logic [ENTRIES-1:0] own_hit;
  logic [ENTRIES-1:0] victim_hit;
  logic [ENTRIES-1:0] update_hit;
  logic [ENTRIES-1:0] issue_hit;
  logic [ENTRIES-1:0] free_hit;
  logic [ENTRIES-1:0] done_wake;
  logic [ENTRIES-1:0] release_wake;
  logic [ENTRIES-1:0] wait_wake;
  logic [ENTRIES-1:0] broadcast_pick;
  logic [ENTRIES-1:0] link_hit;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    assign own_hit[e]      = own_alloc & lowest_free[e];
    assign victim_hit[e]   = victim_alloc & highest_free[e];
    assign update_hit[e]   = own_update & (p3_entry == INDEX_W'(e));
    assign issue_hit[e]    = replay_issue & (replay_entry == INDEX_W'(e));
    assign free_hit[e]     = freed & (freed_index == INDEX_W'(e));
    assign done_wake[e]    = freed & ~freed_tail & (freed_successor == INDEX_W'(e))
                           & (state[e] == ENTRY_WAITING);
    assign release_wake[e] = released & ~released_tail & (released_successor == INDEX_W'(e))
                           & (state[e] == ENTRY_WAITING);
    assign wait_wake[e]    = ((state[e] == ENTRY_WAIT_SET)
                              & ((freed & (entry_set[e] == freed_set))
                              | ((set_wake | released) & in_p3_set[e])))
                           | broadcast_pick[e];
    assign link_hit[e]     = link & (link_index == INDEX_W'(e));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[e]     <= ENTRY_FREE;
        way_valid[e] <= 1'b0;
      end else if (own_hit[e]) begin
        state[e]     <= own_state;
        way_valid[e] <= own_way_valid;
      end else if (victim_hit[e]) begin
        state[e]     <= ENTRY_ACTIVE;
        way_valid[e] <= 1'b1;
      end else if (update_hit[e]) begin
        state[e]     <= own_state;
        way_valid[e] <= own_way_valid;
      end else if (issue_hit[e]) begin
        state[e] <= ENTRY_REPLAYING;
      end else if (free_hit[e]) begin
        state[e]     <= ENTRY_FREE;
        way_valid[e] <= 1'b0;
      end else if (done_wake[e]) begin
        state[e]     <= ENTRY_READY;
        way_valid[e] <= freed_way_valid;
      end else if (release_wake[e]) begin
        state[e]     <= ENTRY_READY;
        way_valid[e] <= own_way_valid;
      end else if (wait_wake[e]) begin
        state[e] <= ENTRY_READY;
      end
    end

    // A link can meet any wake-up of its target in the same cycle
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tail[e] <= 1'b1;
      end else if (own_hit[e] || victim_hit[e]) begin
        tail[e] <= 1'b1;
      end else if (link_hit[e]) begin
        tail[e] <= 1'b0;
      end
    end

    // Recorded way and wait order, read only where way_valid or tail says so
    always_ff @(posedge clk) begin
      if (own_hit[e] || victim_hit[e] || update_hit[e] || release_wake[e]) begin
        way[e] <= own_way;
      end else if (done_wake[e]) begin
        way[e] <= freed_way;
      end
      if (link_hit[e]) begin
        successor[e] <= spare_low;
      end
    end
  end

  // ==========================================================================
  // Payload, clock gated per group of entries
  // ==========================================================================

  logic [PAYLOAD_W-1:0] own_payload;
  logic [PAYLOAD_W-1:0] victim_payload;

  assign own_payload    = {own_line, own_core, own_op, own_txn, own_port};
  assign victim_payload = {victim_line, own_core, own_op, own_txn, own_port};

  // While P3 holds a lookup, both offered entries take a payload, the victim
  // line where a victim is allocated and the request otherwise. An offered
  // entry is free, so a payload that no allocation follows is never read.
  // This keeps the late decision off the clock gate enables.
  logic [ENTRIES-1:0] offered;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_offer
    assign offered[e] = p3_valid & (lowest_free[e] | highest_free[e]);
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int FIRST = g * GROUP_SIZE;
    localparam int LAST  = (FIRST + GROUP_SIZE < ENTRIES) ? FIRST + GROUP_SIZE : ENTRIES;

    logic group_clk;

    sf_clock_gate u_gate (
      .clk         (clk),
      .enable      (|offered[LAST-1:FIRST]),
      .test_enable (scan_en),
      .gclk        (group_clk)
    );

    for (genvar e = FIRST; e < LAST; e++) begin : g_member
      logic [PAYLOAD_W-1:0] stored;

      always_ff @(posedge group_clk) begin
        if (offered[e]) begin
          stored <= victim_hit[e] ? victim_payload : own_payload;
        end
      end

      assign payload[e] = stored;
    end
  end

  // ==========================================================================
  // Write misses waiting for the broadcast slot
  // ==========================================================================

  // While the slot is free, one waiting write miss is woken each cycle, in
  // turn, until one of them or a new write miss takes the slot. Waking all
  // of them at once would replay every one for a single slot.
  logic [ENTRIES-1:0] broadcast_waiting;
  logic [ENTRIES-1:0] broadcast_above;

  always_comb begin
    logic [ENTRIES-1:0] candidates;
    logic               seen;
    for (int e = 0; e < ENTRIES; e++) begin
      broadcast_waiting[e] = (state[e] == ENTRY_WAIT_BROADCAST);
    end
    candidates = (|(broadcast_waiting & broadcast_above)) ? (broadcast_waiting & broadcast_above)
                                                          : broadcast_waiting;
    seen       = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      broadcast_pick[e] = broadcast_free & candidates[e] & ~seen;
      seen              = seen | candidates[e];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      broadcast_above <= '0;
    end else if (|broadcast_pick) begin
      for (int e = 0; e < ENTRIES; e++) begin
        broadcast_above[e] <= |(broadcast_pick & ((ENTRIES'(1) << e) - 1'b1));
      end
    end
  end

  // ==========================================================================
  // Replay candidate
  // ==========================================================================

  // Round robin: the first ready entry above the last one taken, else the
  // first ready entry. ready_above marks the entries above the last one
  // taken.
  logic [ENTRIES-1:0]   ready_above;
  logic [ENTRIES-1:0]   ready_pick;
  logic [ENTRIES-1:0]   pick_above;
  logic                 ready_any;
  logic [INDEX_W-1:0]   pick_index;
  logic [PAYLOAD_W-1:0] pick_payload;

  always_comb begin
    logic [ENTRIES-1:0] candidates;
    logic               seen;
    candidates = (|(is_ready & ready_above)) ? (is_ready & ready_above) : is_ready;
    seen       = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      ready_pick[e] = candidates[e] & ~seen;
      pick_above[e] = seen;
      seen          = seen | candidates[e];
    end
    pick_index   = '0;
    pick_payload = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (ready_pick[e]) begin
        pick_index = pick_index | INDEX_W'(e);
      end
      pick_payload = pick_payload | ({PAYLOAD_W{ready_pick[e]}} & payload[e]);
    end
  end

  assign ready_any = |is_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid <= 1'b0;
      ready_above  <= '0;
    end else if (replay_issue) begin
      replay_valid <= 1'b0;
    end else if (!replay_valid && ready_any) begin
      replay_valid <= 1'b1;
      ready_above  <= pick_above;
    end
  end

  always_ff @(posedge clk) begin
    if (!replay_valid) begin
      replay_entry <= pick_index;
      {replay_line, replay_core, replay_op, replay_txn, replay_port} <= pick_payload;
    end
  end

endmodule
