// ----------------------------------------------------------------------------
// sf_ref_model.sv  Transaction-level reference model and scoreboard
// ----------------------------------------------------------------------------

package sf_ref_model;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================

  localparam int SLICES    = 8;
  localparam int WAYS      = 8;
  localparam int CORES     = 64;
  localparam int NO_ENTRY  = 63;
  localparam int COUNTERS  = 6;

  localparam logic [3:0] OP_READ    = 4'd0;
  localparam logic [3:0] OP_WRITE   = 4'd1;
  localparam logic [3:0] OP_RELEASE = 4'd2;

  localparam logic [2:0] MEM_READ     = 3'd0;
  localparam logic [2:0] SNOOP_SHARED = 3'd1;
  localparam logic [2:0] SNOOP_UNIQUE = 3'd2;
  localparam logic [2:0] BCAST_INV    = 3'd3;
  localparam logic [2:0] GRANT        = 3'd4;
  localparam logic [2:0] BACK_INV     = 3'd5;
  localparam logic [2:0] WRITEBACK    = 3'd6;
  localparam logic [2:0] NONE         = 3'd7;

  localparam logic [2:0] CMP_DONE    = 3'd0;
  localparam logic [2:0] CMP_INV_ACK = 3'd1;

  localparam int LOOKUPS           = 0;
  localparam int HITS              = 1;
  localparam int MISSES            = 2;
  localparam int EVICTIONS         = 3;
  localparam int ECC_CORRECTED     = 4;
  localparam int ECC_UNCORRECTABLE = 5;

  localparam longint UNBOUNDED = 64'h7fff_ffff_ffff_ffff;

  typedef struct packed {
    logic [45:0] line;
    logic [5:0]  core;
    logic [3:0]  opcode;
    logic [7:0]  txn;
  } request_word_t;

  typedef struct packed {
    logic [45:0] line;
    logic [5:0]  target;
    logic [2:0]  kind;
    logic [7:0]  txn;
    logic [8:0]  handle;
  } decision_word_t;

  typedef struct packed {
    logic [2:0] kind;
    logic [8:0] handle;
    logic [5:0] core;
    logic [5:0] status;
  } completion_word_t;

  // Lookup outcomes of the outcome table
  typedef enum int {
    OUT_MEM_READ,
    OUT_NONE,
    OUT_SNOOP_SHARED,
    OUT_SNOOP_UNIQUE,
    OUT_WRITE_MISS,
    OUT_WRITEBACK
  } outcome_e;

  // ==========================================================================
  // Address and name functions
  // ==========================================================================

  function automatic int slice_of(logic [45:0] line);
    return int'(line[2:0] ^ line[14:12] ^ line[23:21]);
  endfunction

  function automatic int set_of(logic [45:0] line);
    return int'(line[11:3]);
  endfunction

  // Line of a chosen slice and set
  function automatic logic [45:0] make_line(logic [45:0] random_bits, int slice, int set);
    logic [45:0] line;
    line        = random_bits;
    line[11:3]  = 9'(set);
    line[2:0]   = 3'(slice) ^ line[14:12] ^ line[23:21];
    return line;
  endfunction

  function automatic string kind_name(logic [2:0] kind);
    case (kind)
      MEM_READ:     return "MEM_READ";
      SNOOP_SHARED: return "SNOOP_SHARED";
      SNOOP_UNIQUE: return "SNOOP_UNIQUE";
      BCAST_INV:    return "BCAST_INV";
      GRANT:        return "GRANT";
      BACK_INV:     return "BACK_INV";
      WRITEBACK:    return "WRITEBACK";
      default:      return "NONE";
    endcase
  endfunction

  function automatic string opcode_name(logic [3:0] opcode);
    case (opcode)
      OP_READ:    return "READ";
      OP_WRITE:   return "WRITE";
      OP_RELEASE: return "RELEASE";
      default:    return $sformatf("RESERVED%0d", opcode);
    endcase
  endfunction

  function automatic bit takes_entry(outcome_e outcome);
    return outcome inside {OUT_SNOOP_SHARED, OUT_SNOOP_UNIQUE, OUT_WRITE_MISS, OUT_WRITEBACK};
  endfunction

  function automatic bit outcome_matches(outcome_e outcome, logic [2:0] kind);
    case (outcome)
      OUT_MEM_READ:     return kind == MEM_READ;
      OUT_NONE:         return kind == NONE;
      OUT_SNOOP_SHARED: return kind == SNOOP_SHARED;
      OUT_SNOOP_UNIQUE: return kind == SNOOP_UNIQUE;
      OUT_WRITEBACK:    return kind == WRITEBACK;
      default:          return kind == BCAST_INV || kind == BACK_INV;
    endcase
  endfunction

  function automatic string outcome_name(outcome_e outcome);
    case (outcome)
      OUT_MEM_READ:     return "MEM_READ";
      OUT_NONE:         return "NONE";
      OUT_SNOOP_SHARED: return "SNOOP_SHARED";
      OUT_SNOOP_UNIQUE: return "SNOOP_UNIQUE";
      OUT_WRITEBACK:    return "WRITEBACK";
      default:          return "BCAST_INV or BACK_INV";
    endcase
  endfunction

  // Outcome table for one tag state
  function automatic outcome_e lookup_outcome(logic [3:0] opcode, int core, bit tracked, int owner);
    case (opcode)
      OP_READ: begin
        if (!tracked)          return OUT_MEM_READ;
        else if (owner == core) return OUT_NONE;
        else                   return OUT_SNOOP_SHARED;
      end
      OP_WRITE: begin
        if (!tracked)          return OUT_WRITE_MISS;
        else if (owner == core) return OUT_NONE;
        else                   return OUT_SNOOP_UNIQUE;
      end
      OP_RELEASE: begin
        if (tracked && owner == core) return OUT_WRITEBACK;
        else                         return OUT_NONE;
      end
      default: return OUT_NONE;
    endcase
  endfunction

  // ==========================================================================
  // Model state
  // ==========================================================================

  // One accepted request
  class sf_request;
    int             id = 0;
    int             port = 0;
    request_word_t  word;
    int             slice = 0;
    int             set = 0;
    longint         accepted = 0;
    longint         order = 0;
    longint         frees_at_accept = 0;
    longint         grants_at_accept = 0;
    bit             looked_up = 0;
    bit             held_candidate = 0;
    bit             held_known = 0;
    longint         passed_by = -1;
    logic [2:0]     pending[$];
    int             line_entry = -1;
    logic [45:0]    victim_choices[$];
    longint         first_decision = 0;
  endclass

  // Live tracker entry
  class sf_entry;
    int          id = 0;
    int          slice = 0;
    int          number = -1;
    logic [45:0] line = '0;
    int          set = 0;
    int          slot = -1;
    int          request_id = 0;
  endclass

  // Line state and history
  class sf_line;
    logic [45:0] address = '0;
    bit          tracked = 0;
    int          owner = 0;
    int          slot = -1;
    int          holder = -1;
    int          waiting = 0;
    bit          old_tracked[$];
    int          old_owner[$];
    longint      old_replaced[$];
  endclass

  // Ways of one set
  // The model's slots are not the block's way numbers, which the ports never show.
  class sf_set;
    bit          valid[WAYS] = '{default: '0};
    logic [45:0] line[WAYS] = '{default: '0};
    int          busy[WAYS] = '{default: '0};
    bit          loose = 0;
    int          undecided = 0;
    int          undecided_writes = 0;
    int          pending_victims = 0;
    longint      frees = 0;
  endclass

  // Broadcast slot use
  class sf_slot;
    bit     active = 0;
    int     request_id = 0;
    bit     acked[CORES] = '{default: '0};
    int     acks = 0;
    longint last_ack = 0;
    bit     granted = 0;
    bit     use_bit = 0;
    bit     use_known = 0;
  endclass

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  class sf_scoreboard;

    int            tracker_entries = 32;
    int            errors = 0;
    bit            verbose = 0;
    bit            counting = 1'b1;

    sf_line        lines[longint unsigned];
    sf_set         sets[int];
    sf_entry       entries[int];
    sf_entry       named[int];
    int            hidden[SLICES] = '{default: '0};
    longint        grants[SLICES] = '{default: '0};
    sf_slot        slots[SLICES];
    sf_request     outstanding[int];
    sf_request     by_id[int];
    sf_request     order_queue[$];
    int            retired[$];

    longint        count_lo[SLICES][COUNTERS];
    longint        count_hi[SLICES][COUNTERS];
    longint        proto_lo = 0;
    longint        proto_hi = 0;

    int            next_id = 0;
    longint        next_order = 0;
    longint        decisions[8] = '{default: '0};
    longint        lookups_checked = 0;
    longint        loose_choices = 0;
    longint        passes = 0;
    int            highest_entry[SLICES] = '{default: -1};

    function new();
      foreach (slots[s]) slots[s] = new();
      clear_counters();
    endfunction

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------

    function void fail(string message);
      errors++;
      $display("BENCH FAIL: model: %s", message);
    endfunction

    function string request_text(sf_request r);
      return $sformatf("port %0d txn %0d %s line %h core %0d (slice %0d set %0d, accepted cycle %0d)",
                       r.port, r.word.txn, opcode_name(r.word.opcode), r.word.line, r.word.core,
                       r.slice, r.set, r.accepted);
    endfunction

    function string decision_text(decision_word_t d);
      return $sformatf("%s line %h target %0d txn %0d handle %0d/%0d",
                       kind_name(d.kind), d.line, d.target, d.txn, d.handle[8:6], d.handle[5:0]);
    endfunction

    // ------------------------------------------------------------------------
    // State access
    // ------------------------------------------------------------------------

    function sf_line line_state(logic [45:0] address);
      longint unsigned key = 64'(address);
      if (!lines.exists(key)) begin
        sf_line fresh = new();
        fresh.address = address;
        lines[key] = fresh;
      end
      return lines[key];
    endfunction

    function sf_set set_state(int slice, int set);
      int key = slice * 512 + set;
      if (!sets.exists(key)) begin
        sf_set fresh = new();
        sets[key] = fresh;
      end
      return sets[key];
    endfunction

    function int owner_of(logic [45:0] address);
      sf_line state = line_state(address);
      return state.tracked ? state.owner : -1;
    endfunction

    function bit line_busy(logic [45:0] address);
      sf_line state = line_state(address);
      return state.holder >= 0 || state.waiting > 0;
    endfunction

    function int live_entries(int slice);
      int count = hidden[slice];
      foreach (named[key]) if (key / 64 == slice) count++;
      return count;
    endfunction

    function int invalid_ways(int slice, int set);
      sf_set state = set_state(slice, set);
      int count = 0;
      for (int w = 0; w < WAYS; w++) if (!state.valid[w]) count++;
      return count;
    endfunction

    // Requests whose order against others in the set decides their outcome are
    // kept apart, because the model sees decisions, not the slice's lookup order.
    function bit set_guard_ok(logic [45:0] address, logic [3:0] opcode);
      sf_set state  = set_state(slice_of(address), set_of(address));
      int    writes = state.undecided_writes + state.pending_victims + (opcode == OP_WRITE ? 1 : 0);
      if (writes == 0) return 1'b1;
      if (state.pending_victims == 0 && invalid_ways(slice_of(address), set_of(address)) >= writes) return 1'b1;
      return state.undecided == 0 && state.pending_victims == 0;
    endfunction

    function bit idle();
      if (outstanding.size() != 0) return 1'b0;
      if (entries.size() != 0) return 1'b0;
      foreach (slots[s]) if (slots[s].active && !slots[s].granted) return 1'b0;
      return 1'b1;
    endfunction

    function string idle_text();
      string text = $sformatf("%0d requests outstanding, %0d live entries", outstanding.size(), entries.size());
      foreach (slots[s]) begin
        if (slots[s].active && !slots[s].granted) begin
          text = {text, $sformatf(", slot %0d has %0d acknowledgments and no GRANT", s, slots[s].acks)};
        end
      end
      foreach (outstanding[key]) begin
        text = {text, "\n    waiting: ", request_text(outstanding[key])};
      end
      return text;
    endfunction

    // ------------------------------------------------------------------------
    // Reset and BIST
    // ------------------------------------------------------------------------

    function void reset();
      lines.delete();
      sets.delete();
      entries.delete();
      named.delete();
      outstanding.delete();
      by_id.delete();
      order_queue.delete();
      retired.delete();
      foreach (hidden[s]) begin
        hidden[s] = 0;
        grants[s] = 0;
      end
      foreach (slots[s]) slots[s] = new();
      clear_counters();
      proto_lo = 0;
      proto_hi = 0;
    endfunction

    // BIST rewrites every way of the slice as invalid
    function void bist_done(int slice);
      foreach (lines[key]) begin
        if (slice_of(lines[key].address) == slice && lines[key].tracked) begin
          fail($sformatf("BIST ran on slice %0d while line %h was tracked", slice, lines[key].address));
        end
      end
      foreach (sets[key]) begin
        if (key / 512 == slice) sets.delete(key);
      end
    endfunction

    function void clear_counters();
      foreach (count_lo[s, c]) begin
        count_lo[s][c] = 0;
        count_hi[s][c] = 0;
      end
    endfunction

    function void count(int slice, int counter, longint low, longint high);
      if (!counting) return;
      count_lo[slice][counter] += low;
      if (count_hi[slice][counter] != UNBOUNDED) count_hi[slice][counter] += high;
    endfunction

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------

    function void accept(int port, request_word_t word, longint cycle);
      sf_request r;
      sf_line    state;
      sf_set     set;
      int        key = port * 256 + int'(word.txn);
      if (outstanding.exists(key)) begin
        fail($sformatf("txn %0d on port %0d accepted again while outstanding", word.txn, port));
        return;
      end
      r = new();
      r.id       = next_id++;
      r.port     = port;
      r.word     = word;
      r.slice    = slice_of(word.line);
      r.set      = set_of(word.line);
      r.accepted = cycle;
      r.order    = next_order++;
      state      = line_state(word.line);
      set        = set_state(r.slice, r.set);
      r.held_candidate  = state.holder >= 0 || state.waiting > 0;
      r.frees_at_accept  = set.frees;
      r.grants_at_accept = grants[r.slice];
      state.waiting++;
      set.undecided++;
      if (word.opcode == OP_WRITE) set.undecided_writes++;
      outstanding[key] = r;
      by_id[r.id]      = r;
      order_queue.push_back(r);
      if (verbose) $display("[%0d] accept %s", cycle, request_text(r));
    endfunction

    // Known held lookup
    function void mark_held(int port, logic [7:0] txn);
      int key = port * 256 + int'(txn);
      if (outstanding.exists(key)) outstanding[key].held_known = 1'b1;
    endfunction

    function void retire(sf_request r);
      int key = r.port * 256 + int'(r.word.txn);
      outstanding.delete(key);
      by_id.delete(r.id);
      foreach (order_queue[i]) begin
        if (order_queue[i] == r) begin
          order_queue.delete(i);
          break;
        end
      end
      retired.push_back(key);
    endfunction

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    function bit entry_number_ok(int slice, int number, string what);
      if (number != NO_ENTRY && number > highest_entry[slice]) highest_entry[slice] = number;
      if (number == NO_ENTRY || number >= tracker_entries) begin
        fail($sformatf("%s names entry %0d of slice %0d, outside 0 to %0d", what, number, slice, tracker_entries - 1));
        return 1'b0;
      end
      if (named.exists(slice * 64 + number)) begin
        fail($sformatf("%s names entry %0d of slice %0d, which is still live for line %h", what, number, slice,
                       named[slice * 64 + number].line));
        return 1'b0;
      end
      return 1'b1;
    endfunction

    function sf_entry new_entry(sf_request r, int number, logic [45:0] line, int slot);
      sf_entry e     = new();
      sf_line  state = line_state(line);
      sf_set   set   = set_state(r.slice, set_of(line));
      e.id         = next_id++;
      e.slice      = r.slice;
      e.number     = number;
      e.line       = line;
      e.set        = set_of(line);
      e.slot       = slot;
      e.request_id = r.id;
      entries[e.id] = e;
      if (number >= 0) named[r.slice * 64 + number] = e;
      else             hidden[r.slice]++;
      if (slot >= 0) set.busy[slot]++;
      if (state.holder >= 0) fail($sformatf("line %h gets a second live entry", line));
      state.holder = e.id;
      if (live_entries(r.slice) > tracker_entries) begin
        fail($sformatf("slice %0d holds %0d live entries, more than %0d", r.slice, live_entries(r.slice),
                       tracker_entries));
      end
      return e;
    endfunction

    function void free_entry(sf_entry e);
      sf_set  set   = set_state(e.slice, e.set);
      sf_line state = line_state(e.line);
      bit     still_busy = 1'b0;
      if (e.slot >= 0) set.busy[e.slot]--;
      if (state.holder == e.id) state.holder = -1;
      if (e.number >= 0) named.delete(e.slice * 64 + e.number);
      entries.delete(e.id);
      set.frees++;
      for (int w = 0; w < WAYS; w++) if (set.busy[w] != 0) still_busy = 1'b1;
      if (!still_busy) set.loose = 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Tag state changes
    // ------------------------------------------------------------------------

    function void new_version(sf_line state, bit tracked, int owner, longint cycle);
      state.old_tracked.push_back(state.tracked);
      state.old_owner.push_back(state.owner);
      state.old_replaced.push_back(cycle);
      if (state.old_tracked.size() > 6) begin
        void'(state.old_tracked.pop_front());
        void'(state.old_owner.pop_front());
        void'(state.old_replaced.pop_front());
      end
      state.tracked = tracked;
      state.owner   = owner;
    endfunction

    function void clear_way(sf_request r, sf_line state, longint cycle);
      sf_set set = set_state(r.slice, r.set);
      if (state.slot >= 0) set.valid[state.slot] = 1'b0;
      state.slot = -1;
      new_version(state, 1'b0, 0, cycle);
    endfunction

    // An uncorrectable error clears the way before the lookup
    function void lose_line(logic [45:0] address, longint cycle);
      sf_line state = line_state(address);
      sf_set  set   = set_state(slice_of(address), set_of(address));
      if (state.slot >= 0) set.valid[state.slot] = 1'b0;
      state.slot = -1;
      new_version(state, 1'b0, 0, cycle);
    endfunction

    // ------------------------------------------------------------------------
    // Decisions
    // ------------------------------------------------------------------------

    function bit check_fields(decision_word_t d, logic [45:0] line, int target, logic [2:0] kind,
                              sf_request r, int handle_slice, int handle_entry, string what);
      string problems = "";
      if (d.line != line)                   problems = {problems, $sformatf(" line %h (expected %h)", d.line, line)};
      if (int'(d.target) != target)         problems = {problems, $sformatf(" target_core %0d (expected %0d)", d.target, target)};
      if (d.kind != kind)                   problems = {problems, $sformatf(" kind %s (expected %s)", kind_name(d.kind), kind_name(kind))};
      if (d.txn != r.word.txn)              problems = {problems, $sformatf(" txn_id %0d (expected %0d)", d.txn, r.word.txn)};
      if (int'(d.handle[8:6]) != handle_slice) problems = {problems, $sformatf(" handle slice %0d (expected %0d)", d.handle[8:6], handle_slice)};
      if (handle_entry >= 0 && int'(d.handle[5:0]) != handle_entry) begin
        problems = {problems, $sformatf(" handle entry %0d (expected %0d)", d.handle[5:0], handle_entry)};
      end
      if (problems != "") begin
        fail($sformatf("%s for %s: wrong%s", what, request_text(r), problems));
        return 1'b0;
      end
      return 1'b1;
    endfunction

    function void decision(int port, decision_word_t d, longint cycle);
      int        key = port * 256 + int'(d.txn);
      sf_request r;
      decisions[d.kind]++;
      if (!outstanding.exists(key)) begin
        fail($sformatf("decision %s on port %0d at cycle %0d answers no outstanding request", decision_text(d), port, cycle));
        return;
      end
      r = outstanding[key];
      if (verbose) $display("[%0d] decision port %0d %s", cycle, port, decision_text(d));
      if (!r.looked_up) lookup(r, d, cycle);
      else              follow_up(r, d, cycle);
      if (r.looked_up && r.pending.size() == 0) retire(r);
    endfunction

    // First decision, the lookup
    function void lookup(sf_request r, decision_word_t d, longint cycle);
      sf_line   state = line_state(r.word.line);
      sf_set    set   = set_state(r.slice, r.set);
      int       core  = int'(r.word.core);
      bit       cand_tracked[$];
      int       cand_owner[$];
      bit       cand_current[$];
      int       chosen = -1;
      outcome_e outcome;
      longint   replays = 0;

      // Within a port, decisions for one line leave in request order
      // Only a BCAST_INV may pass, and only an earlier request that is then
      // decided without an entry (MEM_READ or NONE).
      foreach (order_queue[i]) begin
        sf_request other = order_queue[i];
        if (other.port == r.port && other.word.line == r.word.line && other.order < r.order && !other.looked_up) begin
          if (d.kind == BCAST_INV && r.word.opcode == OP_WRITE) begin
            other.passed_by = r.word.txn;
            passes++;
          end else begin
            fail($sformatf("decision %s at cycle %0d overtook the earlier %s on its port", decision_text(d), cycle,
                           request_text(other)));
          end
        end
      end
      if (r.passed_by >= 0 && !(d.kind inside {MEM_READ, NONE})) begin
        fail($sformatf("%s was passed by the BCAST_INV of txn %0d, so it must be decided without an entry, but got %s",
                       request_text(r), r.passed_by, decision_text(d)));
      end

      r.looked_up      = 1'b1;
      r.first_decision = cycle;
      state.waiting--;
      set.undecided--;
      if (r.word.opcode == OP_WRITE) set.undecided_writes--;
      lookups_checked++;

      // Lookup count bounds
      // A write may be looked up again each time its slice's broadcast slot
      // frees, which lies between the last acknowledgment and the GRANT.
      replays = set.frees - r.frees_at_accept;
      if (r.word.opcode == OP_WRITE) replays += grants[r.slice] - r.grants_at_accept;
      count(r.slice, LOOKUPS, 1 + (r.held_known ? 1 : 0), 1 + (r.held_candidate ? 2 : 0) + replays);

      // Reserved opcodes
      if (!(r.word.opcode inside {OP_READ, OP_WRITE, OP_RELEASE})) begin
        void'(check_fields(d, r.word.line, core, NONE, r, r.slice, NO_ENTRY, "reserved opcode"));
        proto_lo += 1;
        proto_hi += 1 + (r.held_candidate ? 1 : 0);
        count(r.slice, HITS, 0, 1);
        count(r.slice, MISSES, 0, 1 + replays);
        return;
      end

      // Tag states the lookup may have seen
      // The current state counts unless the line is held. Earlier states count
      // for outcomes without an entry, if they were replaced after acceptance.
      if (state.holder < 0) begin
        cand_tracked.push_back(state.tracked);
        cand_owner.push_back(state.owner);
        cand_current.push_back(1'b1);
      end
      for (int i = state.old_tracked.size() - 1; i >= 0; i--) begin
        if (state.old_replaced[i] > r.accepted) begin
          cand_tracked.push_back(state.old_tracked[i]);
          cand_owner.push_back(state.old_owner[i]);
          cand_current.push_back(1'b0);
        end
      end
      foreach (cand_tracked[i]) begin
        outcome_e candidate = lookup_outcome(r.word.opcode, core, cand_tracked[i], cand_owner[i]);
        if (!cand_current[i] && takes_entry(candidate)) continue;
        if (outcome_matches(candidate, d.kind)) begin
          chosen  = i;
          outcome = candidate;
          break;
        end
      end
      if (chosen < 0) begin
        outcome_e expected = lookup_outcome(r.word.opcode, core, state.tracked, state.owner);
        if (state.holder >= 0 && cand_tracked.size() == 0) begin
          fail($sformatf("%s decided as %s at cycle %0d while entry %0d of its line is still open; it must wait",
                         request_text(r), decision_text(d), cycle, entries[state.holder].number));
        end else begin
          fail($sformatf("%s decided as %s at cycle %0d; the line is %s, so %s was expected",
                         request_text(r), decision_text(d), cycle,
                         state.tracked ? $sformatf("tracked by core %0d", state.owner) : "not tracked",
                         outcome_name(expected)));
        end
        return;
      end

      // Hit and miss counts follow the tag state that was seen
      if (cand_tracked[chosen]) count(r.slice, HITS, 1, 1);
      else                      count(r.slice, MISSES, 1, 1);
      if (r.word.opcode == OP_WRITE) count(r.slice, MISSES, 0, replays);

      case (outcome)
        OUT_MEM_READ: begin
          void'(check_fields(d, r.word.line, core, MEM_READ, r, r.slice, NO_ENTRY, "read miss"));
        end
        OUT_NONE: begin
          void'(check_fields(d, r.word.line, core, NONE, r, r.slice, NO_ENTRY, "no-action lookup"));
        end
        OUT_SNOOP_SHARED, OUT_SNOOP_UNIQUE, OUT_WRITEBACK: begin
          logic [2:0] kind   = outcome == OUT_SNOOP_SHARED ? SNOOP_SHARED :
                               outcome == OUT_SNOOP_UNIQUE ? SNOOP_UNIQUE : WRITEBACK;
          int         target = outcome == OUT_WRITEBACK ? core : state.owner;
          if (check_fields(d, r.word.line, target, kind, r, r.slice, -1, "hit") &&
              entry_number_ok(r.slice, int'(d.handle[5:0]), kind_name(kind))) begin
            void'(new_entry(r, int'(d.handle[5:0]), r.word.line, state.slot));
            if (outcome == OUT_SNOOP_UNIQUE) new_version(state, 1'b1, core, cycle);
            else                             clear_way(r, state, cycle);
          end
        end
        default: begin
          write_miss(r, d, cycle);
        end
      endcase
    endfunction

    // Write miss
    function void write_miss(sf_request r, decision_word_t d, longint cycle);
      sf_line  state = line_state(r.word.line);
      sf_set   set   = set_state(r.slice, r.set);
      int      core  = int'(r.word.core);
      int      free_idle = -1;
      int      free_busy = -1;
      sf_entry line_entry;

      for (int w = 0; w < WAYS; w++) begin
        if (!set.valid[w] && set.busy[w] == 0 && free_idle < 0) free_idle = w;
        if (!set.valid[w] && set.busy[w] != 0 && free_busy < 0) free_busy = w;
      end

      // Invalid way: BCAST_INV now, GRANT later
      if (free_idle >= 0 || free_busy >= 0) begin
        int slot = free_idle >= 0 ? free_idle : free_busy;
        if (d.kind == BACK_INV) begin
          fail($sformatf("%s evicts line %h although its set has an invalid way", request_text(r), d.line));
          return;
        end
        if (free_idle >= 0 && free_busy >= 0) begin
          set.loose = 1'b1;
          loose_choices++;
        end
        if (!start_broadcast(r, d, cycle)) return;
        set.valid[slot] = 1'b1;
        set.line[slot]  = r.word.line;
        state.slot      = slot;
        new_version(state, 1'b1, core, cycle);
        line_entry   = new_entry(r, -1, r.word.line, slot);
        r.line_entry = line_entry.id;
        r.pending.push_back(GRANT);
        return;
      end

      // Full set: a victim among idle ways, or a wait
      begin
        logic [45:0] idle_lines[$];
        for (int w = 0; w < WAYS; w++) begin
          if (set.valid[w] && (set.busy[w] == 0 || (set.loose && line_state(set.line[w]).holder < 0))) begin
            idle_lines.push_back(set.line[w]);
          end
        end
        if (idle_lines.size() == 0) begin
          fail($sformatf("%s decided as %s while every way of its full set is busy; it must wait on the set",
                         request_text(r), decision_text(d)));
          return;
        end
        state.slot = -1;
        new_version(state, 1'b1, core, cycle);
        line_entry   = new_entry(r, -1, r.word.line, -1);
        r.line_entry = line_entry.id;
        r.victim_choices = idle_lines;
        set.pending_victims++;
        if (d.kind == BACK_INV) begin
          r.pending.push_back(BCAST_INV);
          r.pending.push_back(GRANT);
          evict(r, d, cycle);
        end else begin
          if (!start_broadcast(r, d, cycle)) return;
          r.pending.push_back(BACK_INV);
          r.pending.push_back(GRANT);
        end
      end
    endfunction

    // Eviction
    function void evict(sf_request r, decision_word_t d, longint cycle);
      sf_set   set = set_state(r.slice, r.set);
      sf_line  victim;
      sf_entry line_entry = entries.exists(r.line_entry) ? entries[r.line_entry] : null;
      int      slot = -1;
      bit      allowed = 1'b0;
      foreach (r.victim_choices[i]) if (r.victim_choices[i] == d.line) allowed = 1'b1;
      for (int w = 0; w < WAYS; w++) if (set.valid[w] && set.line[w] == d.line) slot = w;
      if (!allowed || slot < 0) begin
        fail($sformatf("%s evicts line %h, which is not an idle way of its set", request_text(r), d.line));
        return;
      end
      victim = line_state(d.line);
      if (!check_fields(d, d.line, victim.owner, BACK_INV, r, r.slice, -1, "eviction")) return;
      if (!entry_number_ok(r.slice, int'(d.handle[5:0]), "BACK_INV")) return;
      void'(new_entry(r, int'(d.handle[5:0]), d.line, slot));
      victim.slot = -1;
      new_version(victim, 1'b0, 0, cycle);
      set.line[slot] = r.word.line;
      line_state(r.word.line).slot = slot;
      if (line_entry != null) begin
        line_entry.slot = slot;
        set.busy[slot]++;
      end
      set.pending_victims--;
      count(r.slice, EVICTIONS, 1, 1);
    endfunction

    function bit start_broadcast(sf_request r, decision_word_t d, longint cycle);
      sf_slot slot = slots[r.slice];
      // handle[5:0] is {5'b11111, u}, and u toggles with every use of the
      // slot. Its value at the first use after reset is not specified.
      bit     use_bit = slot.use_known ? !slot.use_bit : d.handle[0];
      if (!check_fields(d, r.word.line, int'(r.word.core), BCAST_INV, r, r.slice, NO_ENTRY - 1 + int'(use_bit),
                        "broadcast")) return 1'b0;
      if (slot.active && slot.acks < CORES) begin
        fail($sformatf("BCAST_INV for %s reuses slot %0d, which has only %0d acknowledgments",
                       request_text(r), r.slice, slot.acks));
        return 1'b0;
      end
      if (slot.active && !slot.granted) begin
        fail($sformatf("BCAST_INV for %s reuses slot %0d before its GRANT has left", request_text(r), r.slice));
        return 1'b0;
      end
      slot.active     = 1'b1;
      slot.use_bit    = use_bit;
      slot.use_known  = 1'b1;
      slot.request_id = r.id;
      slot.acks       = 0;
      slot.granted    = 1'b0;
      foreach (slot.acked[c]) slot.acked[c] = 1'b0;
      return 1'b1;
    endfunction

    // Later decisions
    function void follow_up(sf_request r, decision_word_t d, longint cycle);
      int index = -1;
      foreach (r.pending[i]) if (r.pending[i] == d.kind && index < 0) index = i;
      if (index < 0) begin
        fail($sformatf("%s gets an unexpected further decision %s at cycle %0d", request_text(r), decision_text(d), cycle));
        return;
      end
      r.pending.delete(index);
      case (d.kind)
        BCAST_INV: void'(start_broadcast(r, d, cycle));
        BACK_INV:  evict(r, d, cycle);
        GRANT:     grant(r, d, cycle);
        default:   fail($sformatf("%s gets %s after its lookup", request_text(r), decision_text(d)));
      endcase
    endfunction

    function void grant(sf_request r, decision_word_t d, longint cycle);
      sf_slot  slot = slots[r.slice];
      sf_entry line_entry;
      if (r.pending.size() != 0) begin
        fail($sformatf("GRANT for %s leaves before its %s", request_text(r), kind_name(r.pending[0])));
      end
      if (!slot.active || slot.request_id != r.id) begin
        fail($sformatf("GRANT for %s without its broadcast", request_text(r)));
        return;
      end
      if (slot.acks != CORES || cycle <= slot.last_ack) begin
        fail($sformatf("GRANT for %s at cycle %0d with %0d of 64 acknowledgments delivered",
                       request_text(r), cycle, slot.acks));
      end
      slot.granted = 1'b1;
      grants[r.slice]++;
      if (!check_fields(d, r.word.line, int'(r.word.core), GRANT, r, r.slice, -1, "grant")) return;
      if (!entry_number_ok(r.slice, int'(d.handle[5:0]), "GRANT")) return;
      if (!entries.exists(r.line_entry)) return;
      line_entry = entries[r.line_entry];
      line_entry.number = int'(d.handle[5:0]);
      named[r.slice * 64 + line_entry.number] = line_entry;
      hidden[r.slice]--;
    endfunction

    // ------------------------------------------------------------------------
    // Completions
    // ------------------------------------------------------------------------

    function void completion(completion_word_t c, longint cycle);
      int slice = int'(c.handle[8:6]);
      if (verbose && c.kind != CMP_INV_ACK) begin
        $display("[%0d] completion kind %0d handle %0d/%0d", cycle, c.kind, c.handle[8:6], c.handle[5:0]);
      end
      case (c.kind)
        CMP_DONE: begin
          int key = slice * 64 + int'(c.handle[5:0]);
          if (named.exists(key)) begin
            free_entry(named[key]);
          end else begin
            proto_lo++;
            proto_hi++;
          end
        end
        CMP_INV_ACK: begin
          sf_slot slot = slots[slice];
          if (!slot.active || c.handle[0] != slot.use_bit) begin
            proto_lo++;
            proto_hi++;
          end else if (slot.acked[c.core]) begin
            proto_lo++;
            proto_hi++;
          end else begin
            slot.acked[c.core] = 1'b1;
            slot.acks++;
            slot.last_ack = cycle;
            if (slot.acks == CORES) grants[slice]++;
          end
        end
        default: begin
          proto_lo++;
          proto_hi++;
        end
      endcase
    endfunction

    function void counter_bounds(int slice, int counter, output longint low, output longint high);
      low  = count_lo[slice][counter];
      high = count_hi[slice][counter];
    endfunction

    // Counters left free
    function void leave_free(int slice, int counter);
      count_hi[slice][counter] = UNBOUNDED;
    endfunction

  endclass

endpackage
