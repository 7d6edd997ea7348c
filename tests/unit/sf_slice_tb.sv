// ----------------------------------------------------------------------------
// sf_slice_tb.sv  Self-checking bench of one slice
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module sf_slice_tb #(
  parameter int ENTRIES = sf_pkg::TRACKER_ENTRIES
);

  import sf_pkg::*;

  // ==========================================================================
  // Clock, reset and the slice
  // ==========================================================================

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          tck = 1'b0;
  logic          trst_n = 1'b1;
  logic [575:0]  lane_in = '0;
  logic [575:0]  lane_out;
  logic [7:0]    scan_out;
  logic          req_valid = 1'b0;
  logic          req_port = 1'b0;
  logic [63:0]   req_data = '0;
  logic          req_credit;
  logic [1:0]    dec_valid;
  logic [1:0][71:0] dec_data;
  logic [1:0]    dec_credit = '0;
  logic          bc_valid;
  logic [66:0]   bc_data;
  logic          bc_credit = 1'b0;
  logic          cmp_valid = 1'b0;
  logic [5:0]    cmp_entry = '0;
  logic          ready;
  logic          bist_active;
  logic [7:0]    evt;
  logic [8:0]    err_set;
  logic [2:0]    err_way;
  logic          ijtag_sel = 1'b0;
  logic          ijtag_reset = 1'b0;
  logic          ijtag_capture = 1'b0;
  logic          ijtag_shift = 1'b0;
  logic          ijtag_update = 1'b0;
  logic          ijtag_lock = 1'b0;
  logic          ijtag_si = 1'b0;
  logic          ijtag_so;
  logic          tck_run = 1'b0;

  always #0.5 clk = ~clk;
  always #10 if (tck_run) tck = ~tck;

  sf_slice #(
    .TRACKER_ENTRIES (ENTRIES)
  ) u_dut (
    .clk (clk), .rst_n (rst_n), .tck (tck), .trst_n (trst_n), .slice_id (3'd0),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in ('0), .scan_out (scan_out),
    .lane_in (lane_in), .lane_out (lane_out),
    .req_valid (req_valid), .req_port (req_port), .req_data (req_data), .req_credit (req_credit),
    .dec0_valid (dec_valid[0]), .dec1_valid (dec_valid[1]),
    .dec0_data (dec_data[0]), .dec1_data (dec_data[1]),
    .dec0_credit (dec_credit[0]), .dec1_credit (dec_credit[1]),
    .bc_valid (bc_valid), .bc_data (bc_data), .bc_credit (bc_credit),
    .cmp_valid (cmp_valid), .cmp_entry (cmp_entry),
    .ready (ready), .bist_active (bist_active), .evt (evt), .err_set (err_set), .err_way (err_way),
    .ijtag_sel (ijtag_sel), .ijtag_reset (ijtag_reset), .ijtag_capture (ijtag_capture),
    .ijtag_shift (ijtag_shift), .ijtag_update (ijtag_update), .ijtag_lock (ijtag_lock),
    .ijtag_si (ijtag_si), .ijtag_so (ijtag_so)
  );

  int unsigned cycle = 0;
  int          errors = 0;

  int unsigned req_seen = 0;

  always @(posedge clk) begin
    if (req_valid) req_seen <= cycle;
    cycle <= cycle + 1;
  end

  function automatic void fail(input string text);
    $display("[%0d] ERROR %s", cycle, text);
    errors++;
  endfunction

  // ==========================================================================
  // Requests and their reference outcome
  // ==========================================================================

  typedef struct {
    logic [45:0] line;
    logic [5:0]  core;
    logic [3:0]  opcode;
    logic        port;
    int unsigned sent;
  } request_t;

  request_t       outstanding [int];           // by txn
  int             line_queue  [logic [45:0]][$]; // txn in arrival order
  logic [6:0]     owner       [logic [45:0]];  // bit 6: valid
  logic [45:0]    entry_line  [int];           // outstanding tracker entries
  int             line_entries [logic [45:0]];
  int unsigned    credits = 0;
  bit             txn_used [256];
  int unsigned    decided = 0;
  int unsigned    sent_count = 0;

  // Slice 0 holds a line when line[2:0] ^ line[14:12] ^ line[23:21] is zero
  function automatic logic [45:0] make_line(input int unsigned tag, input int unsigned set);
    logic [33:0] high;
    high = 34'(tag * 4099 + 7);
    return {high, 9'(set), high[2:0] ^ high[11:9]};
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      credits = 6;
    end else if (req_credit) begin
      credits++;
    end
  end

  task automatic send(input logic [45:0] line, input logic [5:0] core, input logic [3:0] opcode,
                      input logic port);
    int txn;
    while (credits == 0 || !ready) @(negedge clk);
    do txn = $urandom_range(255); while (txn_used[txn]);
    txn_used[txn] = 1'b1;
    outstanding[txn] = '{line, core, opcode, port, cycle};
    line_queue[line].push_back(txn);
    credits--;
    req_valid <= 1'b1;
    req_port  <= port;
    req_data  <= {line, core, opcode, 8'(txn)};
    sent_count++;
    @(negedge clk);
    req_valid <= 1'b0;
  endtask

  // ==========================================================================
  // Completions, decision credits and the broadcast slot
  // ==========================================================================

  int unsigned done_at   [int];   // entry -> cycle to send DONE
  int unsigned credit_at [2][$];
  int unsigned bc_back_at = 0;
  int          bc_entry   = -1;
  int unsigned credit_delay_min = 1;
  int unsigned credit_delay_max = 3;
  int unsigned done_delay_max   = 30;
  bit          hold_done = 1'b0;
  bit          extra_done_valid = 1'b0;
  logic [5:0]  extra_done_entry;

  function automatic void schedule_done(input int entry, input int unsigned delay);
    done_at[entry] = cycle + delay;
  endfunction

  // DONE of one entry in the next cycle, even while others are held
  task automatic done_now(input int entry);
    line_entries[entry_line[entry]]--;
    entry_line.delete(entry);
    done_at.delete(entry);
    extra_done_entry = 6'(entry);
    extra_done_valid = 1'b1;
    @(negedge clk);
  endtask

  always @(negedge clk) begin
    cmp_valid  <= 1'b0;
    dec_credit <= '0;
    bc_credit  <= 1'b0;
    if (rst_n) begin
      if (extra_done_valid) begin
        cmp_valid        <= 1'b1;
        cmp_entry        <= extra_done_entry;
        extra_done_valid  = 1'b0;
      end else if (!hold_done) begin
        foreach (done_at[e]) begin
          if (done_at[e] <= cycle) begin
            cmp_valid <= 1'b1;
            cmp_entry <= 6'(e);
            line_entries[entry_line[e]]--;
            entry_line.delete(e);
            done_at.delete(e);
            break;
          end
        end
      end
      for (int p = 0; p < 2; p++) begin
        if (credit_at[p].size() != 0 && credit_at[p][0] <= cycle) begin
          dec_credit[p] <= 1'b1;
          void'(credit_at[p].pop_front());
        end
      end
      if (bc_back_at != 0 && bc_back_at <= cycle) begin
        bc_credit  <= 1'b1;
        bc_back_at  = 0;
        schedule_done(bc_entry, $urandom_range(done_delay_max));
      end
    end
  end

  // ==========================================================================
  // Reference check at the decision register
  // ==========================================================================

  function automatic void take_entry(input int entry, input logic [45:0] line, input string what);
    if (entry == 63) begin
      fail($sformatf("%s without an entry", what));
      return;
    end
    if (entry_line.exists(entry)) begin
      fail($sformatf("%s reuses entry %0d still held", what, entry));
    end
    if (line_entries.exists(line) && line_entries[line] != 0) begin
      fail($sformatf("%s for line %h while another transfer is open", what, line));
    end
    entry_line[entry] = line;
    line_entries[line] = line_entries.exists(line) ? line_entries[line] + 1 : 1;
  endfunction

  function automatic void check_head(input int txn, input logic [45:0] line);
    if (!outstanding.exists(txn)) begin
      fail($sformatf("decision for unknown txn %0d", txn));
    end else if (line_queue[line].size() == 0 || line_queue[line][0] != txn) begin
      fail($sformatf("line %h decided out of order (txn %0d)", line, txn));
    end
    if (line_entries.exists(line) && line_entries[line] != 0) begin
      fail($sformatf("line %h decided while its transfer is open", line));
    end
  endfunction

  function automatic void retire(input int txn);
    request_t r;
    r = outstanding[txn];
    void'(line_queue[r.line].pop_front());
    outstanding.delete(txn);
    txn_used[txn] = 1'b0;
    decided++;
  endfunction

  logic        p3_dec_valid;
  logic        p3_dec_port;
  logic [71:0] p3_dec_data;
  logic        p3_bc_valid;
  logic [66:0] p3_bc_data;

  assign p3_dec_valid = u_dut.u_pipe.p3_dec_valid;
  assign p3_dec_port  = u_dut.u_pipe.p3_dec_port;
  assign p3_dec_data  = u_dut.u_pipe.p3_dec_data;
  assign p3_bc_valid  = u_dut.u_pipe.p3_bc_valid;
  assign p3_bc_data   = u_dut.u_pipe.p3_bc_data;

  logic [71:0] port_order [2][$];

  // No control output is unknown once reset has been applied
  bit reset_seen = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
    if (reset_seen && $isunknown({req_credit, dec_valid, bc_valid, ready, bist_active, evt, scan_out,
                                  u_dut.fn_ce, u_dut.fn_we})) begin
      fail("control output unknown");
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      // Decision register
      if (p3_dec_valid) begin
        logic [45:0] line;
        logic [5:0]  target;
        logic [2:0]  kind;
        int          txn;
        int          entry;
        request_t    r;
        line   = p3_dec_data[71:26];
        target = p3_dec_data[25:20];
        kind   = p3_dec_data[19:17];
        txn    = int'(p3_dec_data[16:9]);
        entry = int'(p3_dec_data[5:0]);
        port_order[p3_dec_port].push_back(p3_dec_data);
        if (p3_dec_data[8:6] != 3'd0) fail("handle slice field");
        if (!outstanding.exists(txn)) begin
          fail($sformatf("decision for unknown txn %0d", txn));
        end else begin
          r = outstanding[txn];
          if (r.port != p3_dec_port) fail("decision on the wrong port");
          if (kind == KIND_BACK_INV) begin
            if (!owner.exists(line) || !owner[line][6]) begin
              fail($sformatf("BACK_INV of untracked line %h", line));
            end else if (owner[line][5:0] != target) begin
              fail("BACK_INV to a core that does not own the line");
            end
            if (line_set(line) != line_set(r.line)) fail("victim from another set");
            if (line_entries.exists(line) && line_entries[line] != 0) begin
              fail("victim line has a transfer open");
            end
            owner[line] = '0;
            take_entry(entry, line, "BACK_INV");
            schedule_done(entry, 1 + $urandom_range(done_delay_max));
          end else begin
            logic       tracked;
            logic [5:0] o;
            check_head(txn, r.line);
            if (line != r.line) fail("decision line differs from the request");
            tracked = owner.exists(r.line) && owner[r.line][6];
            o       = owner.exists(r.line) ? owner[r.line][5:0] : '0;
            case (r.opcode)
              OP_READ: begin
                if (!tracked) begin
                  if (kind != KIND_MEM_READ || entry != 63 || target != r.core) fail("read miss");
                end else if (o == r.core) begin
                  if (kind != KIND_NONE || entry != 63) fail("read by owner");
                end else begin
                  if (kind != KIND_SNOOP_SHARED || target != o) fail("read snoop");
                  take_entry(entry, r.line, "SNOOP_SHARED");
                  owner[r.line] = '0;
                end
              end
              OP_WRITE: begin
                if (tracked && o == r.core) begin
                  if (kind != KIND_NONE || entry != 63) fail("write by owner");
                end else if (tracked) begin
                  if (kind != KIND_SNOOP_UNIQUE || target != o) fail("write snoop");
                  take_entry(entry, r.line, "SNOOP_UNIQUE");
                  owner[r.line] = {1'b1, r.core};
                end else begin
                  fail($sformatf("write miss answered with kind %0d", kind));
                end
              end
              OP_RELEASE: begin
                if (tracked && o == r.core) begin
                  if (kind != KIND_WRITEBACK || target != r.core) fail("release by owner");
                  take_entry(entry, r.line, "WRITEBACK");
                  owner[r.line] = '0;
                end else begin
                  if (kind != KIND_NONE || entry != 63) fail("stale release");
                end
              end
              default: begin
                if (kind != KIND_NONE || entry != 63) fail("reserved opcode");
              end
            endcase
            if (entry != 63) schedule_done(entry, 1 + $urandom_range(done_delay_max));
            retire(txn);
          end
        end
      end

      // Broadcast request
      if (p3_bc_valid) begin
        int       txn;
        int       entry;
        request_t r;
        txn   = int'(p3_bc_data[13:6]);
        entry = int'(p3_bc_data[5:0]);
        if (!outstanding.exists(txn)) begin
          fail("broadcast for unknown txn");
        end else begin
          r = outstanding[txn];
          check_head(txn, r.line);
          if (r.opcode != OP_WRITE) fail("broadcast for a non-write");
          if (p3_bc_data[65:20] != r.line || p3_bc_data[19:14] != r.core || p3_bc_data[66] != r.port)
            fail("broadcast fields");
          if (owner.exists(r.line) && owner[r.line][6]) fail("broadcast for a tracked line");
          take_entry(entry, r.line, "write miss");
          owner[r.line] = {1'b1, r.core};
          bc_entry   = entry;
          bc_back_at = cycle + 8 + $urandom_range(60);
          retire(txn);
        end
      end

      // Ports keep the order of the decision register
      for (int p = 0; p < 2; p++) begin
        if (dec_valid[p]) begin
          if (port_order[p].size() == 0) begin
            fail("decision at the port that the slice never formed");
          end else begin
            if (port_order[p][0] != dec_data[p]) fail("port order or data");
            void'(port_order[p].pop_front());
          end
          credit_at[p].push_back(cycle + $urandom_range(credit_delay_min, credit_delay_max));
        end
      end
      if (bc_valid && bc_data !== p3_bc_data_q) fail("broadcast port data");
    end
  end

  logic [66:0] p3_bc_data_q;
  always @(posedge clk) p3_bc_data_q <= p3_bc_data;

  // ==========================================================================
  // Event and error counters
  // ==========================================================================

  int unsigned evt_count [8];
  logic [8:0]  uncorrected_set;
  logic [2:0]  uncorrected_way;
  always @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (rst_n && evt[i]) evt_count[i]++;
    end
    if (rst_n && evt[EVT_ECC_UNCORRECTED]) begin
      uncorrected_set <= err_set;
      uncorrected_way <= err_way;
    end
  end

  // ==========================================================================
  // Coverage of the hazards
  // ==========================================================================

  int unsigned cover_linked, cover_ready_now, cover_wait_set, cover_wait_set_woken, cover_stall;
  int unsigned cover_replay, cover_backlog, cover_no_entries, cover_no_decision, cover_same_cycle_free;
  int unsigned cover_wait_broadcast, cover_broadcast_woken;
  always @(posedge clk) begin
    if (rst_n) begin
      if (u_dut.u_pipe.link) cover_linked++;
      if (u_dut.u_pipe.decide && u_dut.u_pipe.q3_held && !u_dut.u_pipe.link_alive) cover_ready_now++;
      if (u_dut.u_pipe.decide && u_dut.u_pipe.q3_held && u_dut.u_pipe.q3_link_ok && !u_dut.u_pipe.link_alive)
        cover_same_cycle_free++;
      if (u_dut.u_pipe.decide && u_dut.u_pipe.write_wait) cover_wait_set++;
      if (u_dut.u_pipe.decide && u_dut.u_pipe.write_wait && u_dut.u_tracker.freed_in_set) cover_wait_set_woken++;
      if (u_dut.u_pipe.stall) cover_stall++;
      if (u_dut.u_pipe.decide && u_dut.u_pipe.write_wait_bc) cover_wait_broadcast++;
      if (|u_dut.u_tracker.broadcast_pick) cover_broadcast_woken++;
      if (u_dut.u_pipe.go_replay) cover_replay++;
      if (u_dut.u_pipe.head_valid && u_dut.u_pipe.new_bank_taken) cover_backlog++;
      if (u_dut.u_pipe.head_valid && u_dut.u_pipe.entries_spare < 2) cover_no_entries++;
      if (u_dut.u_pipe.head_valid && u_dut.u_pipe.decisions_spare[u_dut.u_pipe.head_port] == 0) cover_no_decision++;
    end
  end

  // ==========================================================================
  // Scenarios
  // ==========================================================================

  task automatic wait_quiet(input int unsigned limit);
    int unsigned start;
    start = cycle;
    while ((outstanding.size() != 0 || entry_line.size() != 0 || bc_back_at != 0)
           && cycle - start < limit) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);
    if (outstanding.size() != 0) fail($sformatf("%0d requests never decided", outstanding.size()));
    if (entry_line.size() != 0) fail($sformatf("%0d entries never completed", entry_line.size()));
  endtask

  task automatic wait_quiet_bc();
    while (bc_back_at != 0) @(negedge clk);
    repeat (4) @(negedge clk);
  endtask

  task automatic wait_decided(input int unsigned count);
    while (decided < count) @(negedge clk);
  endtask

  task automatic do_reset();
    rst_n <= 1'b0;
    repeat (6) @(negedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic random_requests(input int unsigned count, input bit crowded);
    for (int n = 0; n < count; n++) begin
      int unsigned r;
      logic [3:0]  op;
      int unsigned set;
      r   = $urandom_range(99);
      op  = (r < 40) ? OP_READ : (r < 75) ? OP_WRITE : (r < 98) ? OP_RELEASE : 4'd12;
      set = crowded ? 40 + 256 * $urandom_range(1) : 40 + 256 * $urandom_range(1) + $urandom_range(2);
      send(make_line($urandom_range(crowded ? 19 : 11), set), 6'($urandom_range(3)), op,
           1'($urandom_range(1)));
      if ($urandom_range(3) == 0) @(negedge clk);
    end
  endtask

  // ==========================================================================
  // IJTAG segment
  // ==========================================================================

  // Scan of the open segment: bit 0 SIB1, bit 1 START, bit 2 DONE, bits 10:3
  // PASS, bit 11 SIB2
  localparam logic [11:0] CSR_OPEN  = 12'h001;
  localparam logic [11:0] CSR_START = 12'h003;

  int unsigned update_cycle;
  int unsigned ready_rise_cycle;
  int unsigned ready_fall_cycle;
  logic        ready_q = 1'b0;

  always @(negedge tck) begin
    if (ijtag_sel && ijtag_update) update_cycle = cycle;
  end

  always @(posedge clk) begin
    ready_q <= ready;
    if (ready && !ready_q) ready_rise_cycle <= cycle;
    if (!ready && ready_q) ready_fall_cycle <= cycle;
  end

  // Controls change just after the rising edge, as the TAP state does
  task automatic tck_cycle();
    @(posedge tck);
    #1;
  endtask

  // Shift-DR, Exit1-DR and Update-DR. Bit k of data_in ends in the place of
  // bit k of data_out, the k-th bit seen at ijtag_so.
  task automatic ijtag_shift_update(input int length, input logic [11:0] data_in,
                                    output logic [11:0] data_out);
    data_out    = '0;
    ijtag_shift = 1'b1;
    for (int k = 0; k < length; k++) begin
      ijtag_si = data_in[k];
      @(negedge tck);
      data_out[k] = ijtag_so;
      tck_cycle();
    end
    ijtag_shift  = 1'b0;
    tck_cycle();
    ijtag_update = 1'b1;
    tck_cycle();
    ijtag_update = 1'b0;
  endtask

  task automatic ijtag_scan(input int length, input logic [11:0] data_in, output logic [11:0] data_out);
    ijtag_capture = 1'b1;
    tck_cycle();
    ijtag_capture = 1'b0;
    ijtag_shift_update(length, data_in, data_out);
  endtask

  function automatic string csr_text(input logic [11:0] status);
    return $sformatf("SIB1 %b START %b DONE %b PASS %02h SIB2 %b", status[0], status[1], status[2],
                     status[10:3], status[11]);
  endfunction

  task automatic bist_case();
    logic [11:0] status;
    int unsigned polls;
    int unsigned start_cycle;

    // Open SIB1, then set START
    trst_n = 1'b1;
    #5;
    tck_run   = 1'b1;
    ijtag_sel = 1'b1;
    tck_cycle();
    ijtag_scan(1, CSR_OPEN, status);
    if (status[0] !== 1'b0) fail("SIB1 open after trst_n");
    ijtag_scan(12, CSR_START, status);
    start_cycle = update_cycle;
    if (status[2:0] !== 3'b001 || status[11] !== 1'b0) fail($sformatf("first CSR capture: %s", csr_text(status)));

    // Slice closed for the run
    if (ready || !bist_active) fail("slice still accepts requests after START");
    $display("BIST: ready low %0d cycles after the START update", ready_fall_cycle - start_cycle);

    // Poll DONE, writing START 1 again
    polls = 0;
    do begin
      repeat (20) tck_cycle();
      ijtag_scan(12, CSR_START, status);
      polls++;
    end while (!status[2] && polls < 40);
    $display("BIST: ready again %0d cycles after the START update; %s", ready_rise_cycle - start_cycle,
             csr_text(status));
    if (status !== {1'b0, 8'hff, 3'b111}) fail($sformatf("capture at DONE: %s", csr_text(status)));
    if (!ready || bist_active) fail("slice not open again at DONE");
    if (ready_rise_cycle - start_cycle > 4000 + 4) fail("BIST run over 4,000 cycles");

    // trst_n with tck stopped low. It clears START, so the engine drops DONE
    // long before tck runs again.
    @(negedge tck);
    tck_run   = 1'b0;
    ijtag_sel = 1'b0;
    #30;
    trst_n = 1'b0;
    #15;
    trst_n = 1'b1;
    #100;

    // Earliest capture after trst_n, at the second tck edge: a 1 shifts into
    // SIB1 at the first edge and is updated at the falling edge. A TAP cannot
    // move this fast, only the slice's own ports. The DONE captured there left
    // the synchronizer's first stage at the first edge, so it must be that
    // stage's reset value and not the DONE from before trst_n. PASS holds the
    // last run's result only while DONE is 1, so it is not judged here.
    ijtag_sel   = 1'b1;
    ijtag_shift = 1'b1;
    ijtag_si    = 1'b1;
    tck_run     = 1'b1;
    @(posedge tck);
    #1;
    ijtag_shift  = 1'b0;
    ijtag_update = 1'b1;
    @(negedge tck);
    #1;
    ijtag_update  = 1'b0;
    ijtag_capture = 1'b1;
    tck_cycle();
    ijtag_capture = 1'b0;
    ijtag_shift_update(12, CSR_OPEN, status);
    $display("BIST: capture at the second tck edge after trst_n: %s", csr_text(status));
    if ((status & 12'h807) !== 12'h001) fail($sformatf("capture at the second tck edge after trst_n: %s", csr_text(status)));

    // Close SIB1
    ijtag_scan(12, 12'h000, status);
    if ((status & 12'h807) !== 12'h001) fail($sformatf("capture after trst_n: %s", csr_text(status)));
    ijtag_sel = 1'b0;
    @(negedge tck);
    tck_run = 1'b0;
  endtask

  int unsigned reset_cycle;
  int unsigned ready_cycle;
  logic [45:0] a;
  logic [45:0] b;
  int unsigned mark;
  int unsigned done_mark;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("tracker entries %0d", ENTRIES);

    // trst_n acts on its falling edge with tck stopped
    #0.2 trst_n = 1'b0;
    do_reset();
    reset_cycle = cycle;
    while (!ready) @(negedge clk);
    ready_cycle = cycle;
    $display("reset sweep: ready %0d cycles after reset release", ready_cycle - reset_cycle);
    if (ready_cycle - reset_cycle < 256) fail("ready mark the sweep could finish");

    // Read miss and its latency
    a = make_line(1, 10);
    send(a, 6'd3, OP_READ, 1'b0);
    while (!dec_valid[0]) @(posedge clk);
    $display("read miss: decision %0d cycles after req_valid at the slice port", cycle - req_seen);
    if (cycle - req_seen != 5) fail("uncontended latency is not 5 cycles");
    wait_quiet(100);

    $display("[%0d] Write miss with broadcast", cycle);
    // Write miss with broadcast, then a snoop by another core
    send(a, 6'd3, OP_WRITE, 1'b1);
    wait_quiet(200);
    send(a, 6'd5, OP_READ, 1'b0);
    wait_quiet(200);

    $display("[%0d] Owner write, release", cycle);
    // Owner write, release by the owner, stale release
    send(a, 6'd7, OP_WRITE, 1'b0);
    wait_quiet(200);
    send(a, 6'd8, OP_WRITE, 1'b0);
    wait_quiet(200);
    send(a, 6'd8, OP_RELEASE, 1'b1);
    send(a, 6'd8, OP_RELEASE, 1'b1);
    wait_quiet(200);

    $display("[%0d] Same line held", cycle);
    // Same line held behind an open transfer and replayed after DONE
    hold_done = 1'b1;
    b = make_line(2, 10);
    mark = decided;
    send(b, 6'd1, OP_WRITE, 1'b0);
    send(b, 6'd2, OP_READ, 1'b1);
    send(b, 6'd3, OP_WRITE, 1'b0);
    repeat (200) @(negedge clk);
    if (decided != mark + 1) fail($sformatf("held requests decided early (%0d)", decided - mark));
    hold_done = 1'b0;
    wait_quiet(500);

    $display("[%0d] Protocol errors", cycle);
    // Protocol errors: DONE of a free entry, reserved opcode
    mark      = evt_count[EVT_PROTOCOL_ERROR];
    done_mark = evt_count[EVT_DONE_ERROR];
    extra_done_entry = 6'(ENTRIES - 1);
    extra_done_valid = 1'b1;
    send(b, 6'd9, 4'd11, 1'b0);
    wait_quiet(100);
    if (evt_count[EVT_PROTOCOL_ERROR] - mark != 1) fail("reserved opcode not counted once as a request error");
    if (evt_count[EVT_DONE_ERROR] - done_mark != 1) fail("DONE of a free entry not counted once as a DONE error");

    $display("[%0d] Fill one set", cycle);
    // Fill one set: eight write misses, then a ninth while all ways are busy
    hold_done = 1'b1;
    mark = decided;
    for (int t = 0; t < 9; t++) begin
      send(make_line(100 + t, 300), 6'(t), OP_WRITE, 1'(t));
    end
    wait_decided(mark + 8);
    repeat (300) @(negedge clk);
    if (outstanding.size() != 1) fail("ninth write miss did not wait on the full set");
    hold_done = 1'b0;
    wait_quiet(2000);
    if (evt_count[EVT_EVICTION] == 0) fail("no eviction seen");

    $display("[%0d] Correctable error", cycle);
    // Correctable error: one stuck tag bit in the word of pair 0, set 300
    sf_fault_pkg::stuck_addr   = 8'(300);
    sf_fault_pkg::stuck_bit    = 7'd5;
    sf_fault_pkg::stuck_value  = 1'b1;
    sf_fault_pkg::stuck_enable = 1'b1;
    mark = evt_count[EVT_ECC_CORRECTED];
    send(make_line(100, 300), 6'd0, OP_READ, 1'b0);
    send(make_line(101, 300), 6'd1, OP_READ, 1'b0);
    wait_quiet(500);
    sf_fault_pkg::stuck_enable = 1'b0;
    if (evt_count[EVT_ECC_CORRECTED] == mark) fail("correctable error not reported");

    // Uncorrectable error: two flipped bits in way 0 of set 300
    $display("[%0d] Uncorrectable error", cycle);
    begin
      logic [127:0] word;
      logic [45:0]  victim;
      word   = u_dut.u_tag_array.g_bank[1].g_pair[0].u_ram.u_macro.mem[44];
      victim = tag_line(word[36:0], 9'd300);
      if (!word[43]) fail("way 0 of set 300 is not valid");
      owner[victim] = '0;
      u_dut.u_tag_array.g_bank[1].g_pair[0].u_ram.u_macro.mem[44] = word ^ 128'h30;
      mark = evt_count[EVT_ECC_UNCORRECTED];
      send(victim, 6'd63, OP_READ, 1'b0);
      wait_quiet(200);
      word = u_dut.u_tag_array.g_bank[1].g_pair[0].u_ram.u_macro.mem[44];
      if (evt_count[EVT_ECC_UNCORRECTED] != mark + 1) fail("uncorrectable error not reported");
      if (uncorrected_set != 9'd300 || uncorrected_way != 3'd0) fail("uncorrectable error logged at the wrong place");
      if (word[63:0] != '0) fail("uncorrectable way not cleared");
    end

    // A write miss that finds every way busy, with the DONE that frees one
    // way placed in each cycle around its lookup
    $display("[%0d] Write miss against a busy set", cycle);
    for (int t = 0; t < 8; t++) begin
      send(make_line(200 + t, 301), 6'(t), OP_WRITE, 1'b0);
    end
    wait_quiet(2000);
    for (int k = 0; k < 8; k++) begin
      logic [45:0] lines [$];
      int          entry;
      int unsigned start;
      lines.delete();
      foreach (owner[l]) begin
        if (owner[l][6] && line_set(l) == 9'd301) lines.push_back(l);
      end
      if (lines.size() != 8) fail("set 301 is not full");
      hold_done = 1'b1;
      mark = decided;
      foreach (lines[i]) send(lines[i], 6'(40 + k), OP_WRITE, 1'b1);
      wait_decided(mark + 8);
      wait_quiet_bc();
      entry = -1;
      foreach (entry_line[e]) begin
        if (entry_line[e] == lines[0]) entry = e;
      end
      mark = decided;
      send(make_line(300 + k, 301), 6'(50), OP_WRITE, 1'b0);
      start = req_seen;
      while (cycle < start + k) @(negedge clk);
      done_now(entry);
      repeat (60) @(negedge clk);
      if (decided != mark + 1) fail($sformatf("write miss on a busy set stuck (DONE offset %0d)", k));
      hold_done = 1'b0;
      wait_quiet(3000);
    end

    $display("[%0d] Random traffic", cycle);
    // Random traffic with completions in any cycle and decision back-pressure.
    // The last phase holds transfers long enough to fill the tracker.
    for (int phase = 0; phase < 3; phase++) begin
      credit_delay_max = (phase == 1) ? 25 : 3;
      done_delay_max   = (phase == 0) ? 30 : (phase == 1) ? 5 : 400;
      random_requests(1500, phase == 2);
      wait_quiet(40000);
    end

    // BIST, then traffic on the emptied slice
    $display("[%0d] BIST and trst_n", cycle);
    bist_case();
    owner.delete();
    credit_delay_max = 3;
    done_delay_max   = 30;
    random_requests(300, 1'b0);
    wait_quiet(10000);

    $display("decided %0d of %0d requests; events lookup %0d hit %0d miss %0d evict %0d ecc %0d/%0d proto %0d/%0d",
             decided, sent_count, evt_count[0], evt_count[1], evt_count[2], evt_count[3],
             evt_count[4], evt_count[5], evt_count[6], evt_count[7]);
    $display("cover: linked %0d ready-at-once %0d (same cycle %0d) wait-set %0d (woken at once %0d) ecc stall %0d replays %0d",
             cover_linked, cover_ready_now, cover_same_cycle_free, cover_wait_set, cover_wait_set_woken, cover_stall, cover_replay);
    $display("cover: write backlog stalls %0d tracker-full stalls %0d decision-slot stalls %0d",
             cover_backlog, cover_no_entries, cover_no_decision);
    $display("cover: write misses waiting for the broadcast slot %0d (woken %0d)",
             cover_wait_broadcast, cover_broadcast_woken);
    if (decided != sent_count) fail("not every request was decided");
    if (errors == 0) $display("UNIT PASS sf_slice_tb");
    else $display("UNIT FAIL sf_slice_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    fail("time limit");
    $display("UNIT FAIL sf_slice_tb: %0d errors", errors);
    $finish;
  end

endmodule
