// ----------------------------------------------------------------------------
// mekong_sf_tb.sv  Self-checking top-level testbench of mekong-sf
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module mekong_sf_tb;

  import sf_ref_model::*;

  // ==========================================================================
  // Run options
  // ==========================================================================

  string   test_name   = "workload";
  int      seed        = 1;
  real     period_ns   = 0.937;
  int      error_limit = 3;
  longint  max_cycles  = 60000;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic    clk     = 1'b0;
  logic    axi_clk = 1'b0;
  logic    tck     = 1'b0;
  logic    rst_n     = 1'b1;
  logic    axi_rst_n = 1'b1;
  logic    trst_n    = 1'b1;
  bit      clocks_running = 1'b0;
  bit      tck_running    = 1'b0;
  realtime clk_high;
  realtime clk_low;

  // axi_clk toggles at each rising clk edge
  initial begin : core_clocks
    wait (clocks_running);
    #1.0;
    forever begin
      clk     = 1'b1;
      axi_clk = ~axi_clk;
      #(clk_high);
      clk = 1'b0;
      #(clk_low);
    end
  end

  // tck at an odd phase, not a multiple of clk
  initial begin : test_clock
    forever begin
      wait (tck_running);
      #3.217;
      while (tck_running) begin
        tck = 1'b1;
        #10.0;
        tck = 1'b0;
        #10.0;
      end
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic          req_valid [2]  = '{default: 1'b0};
  request_word_t req_word  [2]  = '{default: '0};
  logic          req0_ready;
  logic          req1_ready;
  logic          dec_ready [2]  = '{default: 1'b1};
  logic          dec0_valid;
  logic          dec1_valid;
  logic [71:0]   dec0_data;
  logic [71:0]   dec1_data;
  logic          cmp_valid      = 1'b0;
  logic [23:0]   cmp_data       = '0;
  logic          cmp_credit;
  logic [575:0]  lane_w_in      = '0;
  logic [575:0]  lane_e_in      = '0;
  logic [575:0]  lane_w_out;
  logic [575:0]  lane_e_out;
  logic          axil_awvalid;
  logic          axil_awready;
  logic [15:0]   axil_awaddr;
  logic [2:0]    axil_awprot;
  logic          axil_wvalid;
  logic          axil_wready;
  logic [31:0]   axil_wdata;
  logic [3:0]    axil_wstrb;
  logic          axil_bvalid;
  logic          axil_bready;
  logic [1:0]    axil_bresp;
  logic          axil_arvalid;
  logic          axil_arready;
  logic [15:0]   axil_araddr;
  logic [2:0]    axil_arprot;
  logic          axil_rvalid;
  logic          axil_rready;
  logic [31:0]   axil_rdata;
  logic [1:0]    axil_rresp;
  logic          tap_tms;
  logic          tap_tdi;
  logic          tap_tdo;
  logic          tap_tdo_en;
  logic [3:0]    scan_out;
  logic          lc_test_disable = 1'b0;
  logic          test_mode       = 1'b0;

  mekong_sf dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .axi_clk         (axi_clk),
    .axi_rst_n       (axi_rst_n),
    .tck             (tck),
    .trst_n          (trst_n),
    .req0_valid      (req_valid[0]),
    .req0_ready      (req0_ready),
    .req0_data       (req_word[0]),
    .req1_valid      (req_valid[1]),
    .req1_ready      (req1_ready),
    .req1_data       (req_word[1]),
    .dec0_valid      (dec0_valid),
    .dec0_ready      (dec_ready[0]),
    .dec0_data       (dec0_data),
    .dec1_valid      (dec1_valid),
    .dec1_ready      (dec_ready[1]),
    .dec1_data       (dec1_data),
    .cmp_valid       (cmp_valid),
    .cmp_data        (cmp_data),
    .cmp_credit      (cmp_credit),
    .lane_w_in       (lane_w_in),
    .lane_w_out      (lane_w_out),
    .lane_e_in       (lane_e_in),
    .lane_e_out      (lane_e_out),
    .axil_awvalid    (axil_awvalid),
    .axil_awready    (axil_awready),
    .axil_awaddr     (axil_awaddr),
    .axil_awprot     (axil_awprot),
    .axil_wvalid     (axil_wvalid),
    .axil_wready     (axil_wready),
    .axil_wdata      (axil_wdata),
    .axil_wstrb      (axil_wstrb),
    .axil_bvalid     (axil_bvalid),
    .axil_bready     (axil_bready),
    .axil_bresp      (axil_bresp),
    .axil_arvalid    (axil_arvalid),
    .axil_arready    (axil_arready),
    .axil_araddr     (axil_araddr),
    .axil_arprot     (axil_arprot),
    .axil_rvalid     (axil_rvalid),
    .axil_rready     (axil_rready),
    .axil_rdata      (axil_rdata),
    .axil_rresp      (axil_rresp),
    .tap_tms         (tap_tms),
    .tap_tdi         (tap_tdi),
    .tap_tdo         (tap_tdo),
    .tap_tdo_en      (tap_tdo_en),
    .test_mode       (test_mode),
    .scan_en         (1'b0),
    .scan_in         (4'b0000),
    .scan_out        (scan_out),
    .lc_test_disable (lc_test_disable)
  );

  sf_axil_master axil (
    .axi_clk   (axi_clk),
    .axi_rst_n (axi_rst_n),
    .awvalid   (axil_awvalid),
    .awready   (axil_awready),
    .awaddr    (axil_awaddr),
    .awprot    (axil_awprot),
    .wvalid    (axil_wvalid),
    .wready    (axil_wready),
    .wdata     (axil_wdata),
    .wstrb     (axil_wstrb),
    .bvalid    (axil_bvalid),
    .bready    (axil_bready),
    .bresp     (axil_bresp),
    .arvalid   (axil_arvalid),
    .arready   (axil_arready),
    .araddr    (axil_araddr),
    .arprot    (axil_arprot),
    .rvalid    (axil_rvalid),
    .rready    (axil_rready),
    .rdata     (axil_rdata),
    .rresp     (axil_rresp)
  );

  sf_tap_master tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tap_tms),
    .tdi    (tap_tdi),
    .tdo    (tap_tdo),
    .tdo_en (tap_tdo_en)
  );

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [15:0] REG_ID         = 16'h0000;
  localparam logic [15:0] REG_CTRL       = 16'h0004;
  localparam logic [15:0] REG_STATUS     = 16'h0008;
  localparam logic [15:0] REG_PARAM      = 16'h000C;
  localparam logic [15:0] REG_ERR_STATUS = 16'h0010;
  localparam logic [15:0] REG_PROTO_ERR  = 16'h0014;
  localparam logic [31:0] ID_VALUE       = 32'h5346_0100;
  localparam logic [31:0] IDCODE_VALUE   = 32'h15F0_1001;

  localparam logic [5:0]  IR_IDCODE       = 6'h01;
  localparam logic [5:0]  IR_MBIST_ACCESS = 6'h28;
  localparam logic [5:0]  IR_BYPASS       = 6'h3F;

  function automatic logic [15:0] counter_address(int slice, int counter);
    return 16'(16'h0100 + 16'h20 * slice + 4 * counter);
  endfunction

  // Shortest BIST run of an idle slice, from the synchronized START to DONE:
  // 3 cycles of synchronization and edge detect, 2,560 of March C- (10N with
  // N = 256), 2 of read pipeline tail and 256 of invalidation sweep.
  localparam int BIST_CYCLES_MIN = 3 + 2560 + 2 + 256;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef struct {
    request_word_t word;
    longint        not_before;
    bit            held;
  } queued_request_t;

  typedef struct {
    completion_word_t word;
    longint           due;
  } queued_completion_t;

  sf_scoreboard       model;
  longint             cycle = 0;
  int                 errors = 0;
  bit                 running = 0;
  bit                 judged = 0;
  int                 reset_edges = 0;
  int                 axi_reset_edges = 0;
  logic [7:0]         reset_edge_ports[2] = '{default: '0};
  logic [4:0]         axi_reset_edge_ports = '0;
  longint             release_cycle = -1;
  longint             first_ready_cycle = -1;
  longint             credits_since_reset = 0;
  longint             first_credit_cycle = -1;

  queued_request_t    send_queue[2][$];
  bit                 txn_busy[512] = '{default: '0};
  int                 txn_next[2] = '{default: '0};
  longint             accepted_at[512] = '{default: '0};
  longint             first_at[512] = '{default: '0};
  longint             accepted_total[2] = '{default: '0};
  longint             accepted_by_slice[SLICES] = '{default: '0};
  int                 queued_lines[longint unsigned];
  decision_word_t     seen[int];
  longint             seen_cycle[int];
  longint             last_progress = 0;

  int                 ready_percent[2] = '{100, 100};
  longint             ready_low_until[2] = '{default: '0};
  bit                 previous_valid[2] = '{default: '0};
  bit                 previous_ready[2] = '{default: '0};
  logic [71:0]        previous_data[2] = '{default: '0};
  bit                 stability_armed = 0;

  queued_completion_t cmp_queue[$];
  completion_word_t   held_dones[$];
  completion_word_t   held_acks[$];
  bit                 hold_line[longint unsigned];
  bit                 hold_all_dones = 0;
  bit                 hold_all_acks = 0;
  int                 done_delay_max = 12;
  int                 ack_delay_max  = 3;
  int                 credits = 0;
  longint             done_sent_at[512] = '{default: '0};

  logic [575:0]       lane_w_history[5] = '{default: '0};
  logic [575:0]       lane_e_history[5] = '{default: '0};
  int                 lane_edges = 0;
  longint             lane_checks = 0;

  longint             latency_worst = 0;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic int total_errors();
    return errors + model.errors + axil.errors + tap.errors;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: %s (cycle %0d)", message, cycle);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  task automatic finish_run();
    running = 1'b0;
    $display("FIGURE cycles %0d", cycle);
    note($sformatf("decisions %0d MEM_READ %0d SNOOP_SHARED %0d SNOOP_UNIQUE %0d BCAST_INV %0d GRANT %0d BACK_INV %0d WRITEBACK %0d NONE",
                   model.decisions[0], model.decisions[1], model.decisions[2], model.decisions[3],
                   model.decisions[4], model.decisions[5], model.decisions[6], model.decisions[7]));
    note($sformatf("lookups checked %0d, lane cycles checked %0d, open victim choices %0d, BCAST_INV passes %0d",
                   model.lookups_checked, lane_checks, model.loose_choices, model.passes));
    note($sformatf("tag writes checked for order %0d", writes_checked));
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %s", total_errors(), test_name);
    end
    $finish;
  endtask

  // ==========================================================================
  // Cycle engine: the only driver of the functional ports
  // ==========================================================================

  always @(posedge clk) begin : engine
    cycle++;
    if (running) begin
      if (!rst_n) reset_edges++;
      if (!rst_n && reset_edges <= 2) reset_edge_ports[reset_edges - 1] = port_handshakes();
      if (judged && !rst_n && reset_edges >= 1 && (axil_awready || axil_wready || axil_arready)) begin
        fail("the AXI4-Lite port is ready during rst_n");
      end
      sample_requests();
      sample_decisions();
      sample_credits();
      drive_completion();
      drive_ready();
      drive_lanes();
      if (total_errors() >= error_limit) finish_run();
      if (cycle > max_cycles) begin
        fail($sformatf("watchdog: %s still running after %0d cycles", test_name, max_cycles));
        finish_run();
      end
      if (model.outstanding.size() != 0 && cycle - last_progress > 6000) begin
        fail($sformatf("no decision for 6000 cycles: %s", model.idle_text()));
        finish_run();
      end
    end
  end

  // Judged from the first edge of reset
  function automatic bit in_reset_window();
    return !rst_n && reset_edges >= 1;
  endfunction

  // AXI4-Lite port during axi_rst_n
  always @(posedge axi_clk) begin : axi_reset_watch
    if (running && !axi_rst_n) begin
      axi_reset_edges++;
      if (axi_reset_edges == 1) axi_reset_edge_ports = axi_handshakes();
      if (judged && (axil_awready || axil_wready || axil_arready)) fail("the AXI4-Lite port is ready during axi_rst_n");
      if (judged && (axil_bvalid || axil_rvalid)) fail("an AXI4-Lite response is valid during axi_rst_n");
    end
  end

  // Handshakes that move a transfer at the next edge
  function automatic logic [7:0] port_handshakes();
    return {req0_ready, req1_ready, dec0_valid, dec1_valid, cmp_credit, axil_awready, axil_wready, axil_arready};
  endfunction

  function automatic logic [4:0] axi_handshakes();
    return {axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid};
  endfunction

  function automatic string handshake_names(logic [7:0] ports, bit axi_only);
    string names[8] = '{"axil_arready", "axil_wready", "axil_awready", "cmp_credit", "dec1_valid", "dec0_valid",
                        "req1_ready", "req0_ready"};
    string axi_names[5] = '{"axil_rvalid", "axil_bvalid", "axil_arready", "axil_wready", "axil_awready"};
    string text = "";
    for (int i = 7; i >= 0; i--) begin
      if (axi_only && i >= 5) continue;
      if (ports[i]) text = {text, text == "" ? "" : " ", axi_only ? axi_names[i] : names[i]};
    end
    return text == "" ? "none" : text;
  endfunction

  task automatic sample_requests();
    for (int p = 0; p < 2; p++) begin
      logic ready = p == 0 ? req0_ready : req1_ready;
      if (judged && in_reset_window() && ready) fail($sformatf("req%0d_ready high during rst_n", p));
      if (rst_n && ready && release_cycle >= 0 && first_ready_cycle < 0) first_ready_cycle = cycle;
      if (req_valid[p] && ready) begin
        queued_request_t queued = send_queue[p].pop_front();
        int key = p * 256 + int'(queued.word.txn);
        if (--queued_lines[64'(queued.word.line)] == 0) queued_lines.delete(64'(queued.word.line));
        if (!rst_n) begin
          txn_busy[key] = 1'b0;
        end else begin
          model.accept(p, queued.word, cycle);
          if (queued.held) model.mark_held(p, queued.word.txn);
          accepted_at[key] = cycle;
          accepted_total[p]++;
          accepted_by_slice[slice_of(queued.word.line)]++;
          last_progress = cycle;
        end
        req_valid[p] <= 1'b0;
        if (send_queue[p].size() != 0 && send_queue[p][0].not_before <= cycle) begin
          req_valid[p] <= 1'b1;
          req_word[p]  <= send_queue[p][0].word;
        end
      end else if (!req_valid[p]) begin
        if (send_queue[p].size() != 0 && send_queue[p][0].not_before <= cycle) begin
          req_valid[p] <= 1'b1;
          req_word[p]  <= send_queue[p][0].word;
        end
      end
    end
  endtask

  task automatic sample_decisions();
    for (int p = 0; p < 2; p++) begin
      logic        valid = p == 0 ? dec0_valid : dec1_valid;
      logic [71:0] data  = p == 0 ? dec0_data : dec1_data;
      if (judged && in_reset_window() && valid) fail($sformatf("dec%0d_valid high during rst_n", p));
      if (rst_n && stability_armed && previous_valid[p] && !previous_ready[p] &&
          (!valid || data != previous_data[p])) begin
        fail($sformatf("decision on port %0d changed while it waited: %s became valid %b %s", p,
                       model.decision_text(decision_word_t'(previous_data[p])), valid,
                       model.decision_text(decision_word_t'(data))));
      end
      if (rst_n && valid && dec_ready[p]) take_decision(p, decision_word_t'(data));
      previous_valid[p] = rst_n && valid;
      previous_ready[p] = dec_ready[p];
      previous_data[p]  = data;
    end
    stability_armed = rst_n;
  endtask

  function automatic void take_decision(int port, decision_word_t d);
    int key = port * 256 + int'(d.txn);
    seen[key * 8 + int'(d.kind)]       = d;
    seen_cycle[key * 8 + int'(d.kind)] = cycle;
    if (first_at[key] < 0) first_at[key] = cycle;
    last_progress = cycle;
    model.decision(port, d, cycle);
    respond(d);
    while (model.retired.size() != 0) txn_busy[model.retired.pop_front()] = 1'b0;
  endfunction

  // Home-side completions
  function automatic void respond(decision_word_t d);
    if (d.kind != BCAST_INV && d.handle[5:0] != 6'(NO_ENTRY)) begin
      completion_word_t done;
      done.kind   = CMP_DONE;
      done.handle = d.handle;
      done.core   = d.target;
      done.status = 6'($urandom);
      if (hold_all_dones || hold_line.exists(64'(d.line))) held_dones.push_back(done);
      else schedule(done, 1 + $urandom_range(done_delay_max));
    end
    if (d.kind == BCAST_INV) begin
      int order[$];
      for (int i = 0; i < CORES; i++) order.push_back(i);
      order.shuffle();
      foreach (order[i]) begin
        completion_word_t ack;
        ack.kind   = CMP_INV_ACK;
        ack.handle = d.handle;
        ack.core   = 6'(order[i]);
        ack.status = 6'($urandom);
        if (hold_all_acks) held_acks.push_back(ack);
        else schedule(ack, $urandom_range(ack_delay_max));
      end
    end
  endfunction

  function automatic void schedule(completion_word_t word, int delay);
    queued_completion_t item;
    item.word = word;
    item.due  = cycle + delay;
    cmp_queue.push_back(item);
  endfunction

  function automatic void sample_credits();
    if (cmp_credit) begin
      if (judged && in_reset_window()) begin
        fail("cmp_credit pulses during rst_n");
      end else if (rst_n) begin
        credits++;
        if (credits_since_reset++ == 0) first_credit_cycle = cycle;
        if (credits > 8) fail("more than 8 completion credits returned");
      end
    end
  endfunction

  task automatic drive_completion();
    int pick = -1;
    cmp_valid <= 1'b0;
    if (!rst_n || credits == 0) return;
    foreach (cmp_queue[i]) begin
      if (cmp_queue[i].due <= cycle) begin
        pick = i;
        break;
      end
    end
    if (pick < 0) return;
    cmp_valid <= 1'b1;
    cmp_data  <= cmp_queue[pick].word;
    credits--;
    model.completion(cmp_queue[pick].word, cycle + 1);
    if (cmp_queue[pick].word.kind == CMP_DONE) begin
      done_sent_at[int'(cmp_queue[pick].word.handle)] = cycle + 1;
    end
    cmp_queue.delete(pick);
  endtask

  task automatic drive_ready();
    for (int p = 0; p < 2; p++) begin
      if (cycle < ready_low_until[p]) dec_ready[p] <= 1'b0;
      else                            dec_ready[p] <= $urandom_range(99) < ready_percent[p];
    end
  endtask

  // Lane delay check
  function automatic logic [575:0] random_lane();
    logic [575:0] value = '0;
    for (int i = 0; i < 18; i++) value[i * 32 +: 32] = $urandom;
    return value;
  endfunction

  task automatic drive_lanes();
    for (int i = 4; i > 0; i--) begin
      lane_w_history[i] = lane_w_history[i - 1];
      lane_e_history[i] = lane_e_history[i - 1];
    end
    lane_w_history[0] = lane_w_in;
    lane_e_history[0] = lane_e_in;
    if (lane_edges >= 6) begin
      lane_checks++;
      if (lane_w_out !== lane_w_history[4]) fail("lane_w_out is not lane_w_in of 4 cycles earlier");
      if (lane_e_out !== lane_e_history[4]) fail("lane_e_out is not lane_e_in of 4 cycles earlier");
    end
    lane_edges++;
    lane_w_in <= random_lane();
    lane_e_in <= random_lane();
  endtask

  // ==========================================================================
  // Tag write order at the macro pins
  // ==========================================================================

  // While the write queue holds two or more writes, P1 gives their bank to the
  // oldest write, so a cycle with any macro enabled then carries that write.
  // The queue is rebuilt from the pins: a write belongs to the last lookup of
  // its set, and is queued after the second active cycle that follows it. An
  // idle cycle may be a correctable-error stall, so none is counted.
  localparam int HISTORY = 4096;

  longint macro_cycle  [SLICES][HISTORY];
  bit     macro_active [SLICES][HISTORY];
  longint set_read_at  [SLICES][512];
  longint write_at     [SLICES];
  longint head_from    [SLICES];
  bit     forgotten    [SLICES] = '{default: '0};
  longint writes_checked = 0;

  function automatic void forget_writes(int slice);
    if (forgotten[slice]) return;
    foreach (set_read_at[slice][set]) set_read_at[slice][set] = -1;
    write_at[slice]  = -1;
    head_from[slice] = 0;
    forgotten[slice] = 1'b1;
  endfunction

  function automatic bit was_active(int slice, longint at, output bit known);
    known = macro_cycle[slice][at % HISTORY] == at;
    return known && macro_active[slice][at % HISTORY];
  endfunction

  // First cycle from which the write of a lookup in cycle looked is surely queued
  function automatic longint queued_from(int slice, longint looked);
    int     found = 0;
    bit     known = 1'b1;
    longint at    = looked;
    while (found < 2 && known && at < cycle) begin
      at++;
      if (was_active(slice, at, known)) found++;
    end
    return found == 2 ? at + 1 : -1;
  endfunction

  function automatic void tag_write(int slice, int set);
    longint looked = set_read_at[slice][set];
    longint queued = looked < 0 ? -1 : queued_from(slice, looked);
    set_read_at[slice][set] = -1;
    if (queued >= 0 && head_from[slice] >= 0 && write_at[slice] >= 0) begin
      bit known;
      writes_checked++;
      for (longint at = queued > head_from[slice] ? queued : head_from[slice]; at < write_at[slice]; at++) begin
        if (was_active(slice, at, known)) begin
          fail($sformatf("slice %0d: the oldest tag write waited in cycle %0d with the write of set %0d queued",
                         slice, at, set));
          break;
        end
      end
    end
    if (queued < 0)                    head_from[slice] = -1;
    else if (queued > write_at[slice]) head_from[slice] = queued;
    else                               head_from[slice] = write_at[slice] + 1;
    write_at[slice] = cycle;
  endfunction

  initial begin
    for (int s = 0; s < SLICES; s++) begin
      forget_writes(s);
      foreach (macro_cycle[s][i]) macro_cycle[s][i] = -1;
    end
  end

  // Anything but a lookup of one bank and a write of one pair is the BIST
  // collar or the sweep, and the queue is then empty.
  always @(negedge clk) begin : write_order
    bit [3:0]  reads  [SLICES][2];
    bit [3:0]  writes [SLICES][2];
    bit [7:0]  read_address  [SLICES][2];
    bit [7:0]  write_address [SLICES][2];
    sf_fault_pkg::access_t access;
    for (int s = 0; s < SLICES; s++) begin
      reads[s]  = '{'0, '0};
      writes[s] = '{'0, '0};
    end
    while (sf_fault_pkg::accesses.size() != 0) begin
      access = sf_fault_pkg::accesses.pop_front();
      if (access.write) begin
        writes[access.slice][access.bank][access.pair] = 1'b1;
        write_address[access.slice][access.bank] = access.address;
      end else begin
        reads[access.slice][access.bank][access.pair] = 1'b1;
        read_address[access.slice][access.bank] = access.address;
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      bit foreign;
      int written;

      // Write enables
      // A tag write enables only the macro of its pair. The sweep and BIST
      // write all eight macros of the slice at once.
      written = $countones(writes[s][0]) + $countones(writes[s][1]);
      if (judged && rst_n && reset_edges >= 4 && written != 0 && written != 1 && written != 8) begin
        fail($sformatf("slice %0d: %0d tag macros written in one cycle, bank 0 pairs %b, bank 1 pairs %b",
                       s, written, writes[s][0], writes[s][1]));
      end

      foreign = reads[s][0] != '0 && reads[s][1] != '0;
      for (int b = 0; b < 2; b++) begin
        foreign |= reads[s][b] != '0 && (reads[s][b] != 4'hF || writes[s][b] != '0);
        foreign |= $countones(writes[s][b]) > 1;
      end
      macro_cycle[s][cycle % HISTORY]  = cycle;
      macro_active[s][cycle % HISTORY] = reads[s][0] != '0 || reads[s][1] != '0 || writes[s][0] != '0 || writes[s][1] != '0;
      if (!rst_n || foreign) begin
        forget_writes(s);
      end else begin
        if (macro_active[s][cycle % HISTORY]) forgotten[s] = 1'b0;
        for (int b = 0; b < 2; b++) begin
          if (reads[s][b] != '0) set_read_at[s][{b[0], read_address[s][b]}] = cycle;
          if (writes[s][b] != '0) tag_write(s, {b[0], write_address[s][b]});
        end
      end
    end
  end

  // ==========================================================================
  // Pin, TAP and AXI4-Lite servers
  // ==========================================================================

  // Design logic behind a signal written from a class method is scheduled one
  // event late in Verilator, so the test sequences hand every pin change and
  // every TAP or AXI4-Lite access to these module processes. A request is
  // posted 1 ps after the previous answer, because an event triggered earlier
  // in the same time step would end the wait for the next one at once.
  event        pin_request;
  logic        rst_n_next       = 1'b1;
  logic        axi_rst_n_next   = 1'b1;
  logic        trst_n_next      = 1'b1;
  logic        lc_next          = 1'b0;
  logic        test_mode_next   = 1'b0;
  bit          tck_next = 0;
  bit          fault_enable_next = 0;
  bit [7:0]    fault_address_next = '0;
  bit [6:0]    fault_bit_next = '0;
  bit          fault_value_next = 0;
  bit          second_enable_next = 0;
  bit [6:0]    second_bit_next = '0;
  bit          second_value_next = 0;

  initial begin : pin_server
    forever begin
      @(pin_request);
      rst_n                       = rst_n_next;
      axi_rst_n                   = axi_rst_n_next;
      trst_n                      = trst_n_next;
      lc_test_disable             = lc_next;
      test_mode                   = test_mode_next;
      tck_running                 = tck_next;
      sf_fault_pkg::stuck_addr    = fault_address_next;
      sf_fault_pkg::stuck_bit     = fault_bit_next;
      sf_fault_pkg::stuck_value   = fault_value_next;
      sf_fault_pkg::stuck_enable  = fault_enable_next;
      sf_fault_pkg::second_bit    = second_bit_next;
      sf_fault_pkg::second_value  = second_value_next;
      sf_fault_pkg::second_enable = second_enable_next;
    end
  end

  localparam int TAP_IR    = 0;
  localparam int TAP_DR    = 1;
  localparam int TAP_RESET = 2;
  localparam int TAP_IDLE  = 3;
  localparam int TAP_EMPTY = 4;

  event        tap_request;
  event        tap_finished;
  int          tap_command = 0;
  logic [5:0]  tap_ir_in = '0;
  logic [5:0]  tap_ir_out = '0;
  bit          tap_dr_in[$];
  bit          tap_dr_out[$];
  bit          tap_to_select = 0;
  int          tap_cycles = 0;

  initial begin : tap_server
    forever begin
      @(tap_request);
      case (tap_command)
        TAP_IR:    tap.shift_ir(tap_ir_in, tap_ir_out);
        TAP_DR:    tap.shift_dr(tap_dr_in, tap_dr_out, tap_to_select);
        TAP_RESET: tap.reset_by_tms();
        TAP_EMPTY: tap.capture_update(tap_to_select);
        default:   tap.idle(tap_cycles);
      endcase
      -> tap_finished;
    end
  end

  event        axi_request;
  event        axi_finished;
  bit          axi_busy = 0;
  bit          axi_write_access = 0;
  logic [15:0] axi_address = '0;
  logic [31:0] axi_write_data = '0;
  logic [31:0] axi_read_data = '0;
  logic [3:0]  axi_strobe = '0;
  logic [1:0]  axi_response = '0;
  bit          axi_completed = 0;

  initial begin : axi_server
    forever begin
      @(axi_request);
      axil.access(axi_write_access, axi_address, axi_write_data, axi_strobe, axi_read_data, axi_response,
                  axi_completed);
      -> axi_finished;
    end
  end

  localparam int HOT_SLICE     = 6;
  localparam int TRACKER_SLICE = 3;

  // ==========================================================================
  // Test sequences
  // ==========================================================================

  // The sequences are methods of a class, because Verilator inlines a module
  // task at every call and the bench then takes many minutes to build.
  class sf_bench;

    // ==========================================================================
    // Pins and drivers, through the module servers
    // ==========================================================================

    task automatic drive_pins();
      -> pin_request;
      #0.001;
    endtask

    task automatic axi_access(input bit write_access, input logic [15:0] address, input logic [31:0] data,
                              input logic [3:0] strobe);
      while (axi_busy) @(posedge axi_clk);
      axi_busy         = 1'b1;
      axi_write_access = write_access;
      axi_address      = address;
      axi_write_data   = data;
      axi_strobe       = strobe;
      #0.001;
      -> axi_request;
      @(axi_finished);
      axi_busy = 1'b0;
    endtask

    task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                            output bit completed);
      axi_access(1'b0, address, '0, '0);
      data      = axi_read_data;
      response  = axi_response;
      completed = axi_completed;
    endtask

    task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             output logic [1:0] response, output bit completed);
      axi_access(1'b1, address, data, strobe);
      response  = axi_response;
      completed = axi_completed;
    endtask

    task automatic tap_run(input int command);
      tap_command = command;
      #0.001;
      -> tap_request;
      @(tap_finished);
    endtask

    task automatic tap_shift_ir(input logic [5:0] instruction, output logic [5:0] captured);
      tap_ir_in = instruction;
      tap_run(TAP_IR);
      captured = tap_ir_out;
    endtask

    task automatic tap_shift_dr(input bit data_in[$], output bit data_out[$], input bit to_select = 1'b0);
      tap_dr_in     = data_in;
      tap_to_select = to_select;
      tap_run(TAP_DR);
      data_out = tap_dr_out;
    endtask

    task automatic tap_reset_by_tms();
      tap_run(TAP_RESET);
    endtask

    // Capture straight to Update, with no shift
    task automatic tap_empty_scan(input bit instruction);
      tap_to_select = instruction;
      tap_run(TAP_EMPTY);
    endtask

    task automatic tap_idle(input int cycles);
      tap_cycles = cycles;
      tap_run(TAP_IDLE);
    endtask

    task automatic set_fault(input bit enable, input logic [7:0] address = '0, input logic [6:0] position = '0,
                             input bit value = 1'b0, input bit second = 1'b0, input logic [6:0] second_position = '0,
                             input bit second_stuck = 1'b0);
      fault_enable_next  = enable;
      fault_address_next = address;
      fault_bit_next     = position;
      fault_value_next   = value;
      second_enable_next = enable && second;
      second_bit_next    = second_position;
      second_value_next  = second_stuck;
      drive_pins();
    endtask

    // ==========================================================================
    // Requests and completions
    // ==========================================================================

    function automatic logic [45:0] random_bits();
      return {14'($urandom), 32'($urandom)};
    endfunction

    function automatic logic [45:0] line_in(int slice, int set);
      return make_line(random_bits(), slice, set);
    endfunction

    function automatic int other_core(int core);
      return (core + 1 + $urandom_range(CORES - 2)) % CORES;
    endfunction

    function automatic int take_txn(int port);
      for (int i = 0; i < 256; i++) begin
        int txn = (txn_next[port] + i) % 256;
        if (!txn_busy[port * 256 + txn]) begin
          txn_busy[port * 256 + txn] = 1'b1;
          txn_next[port] = (txn + 1) % 256;
          return txn;
        end
      end
      return -1;
    endfunction

    task automatic enqueue(input int port, input logic [45:0] line, input int core, input logic [3:0] opcode,
                           output int txn, input int delay = 0, input bit held = 1'b0);
      queued_request_t queued;
      int key = 0;
      txn = take_txn(port);
      while (txn < 0) begin
        @(posedge clk);
        txn = take_txn(port);
      end
      key = port * 256 + txn;
      accepted_at[key] = -1;
      first_at[key]    = -1;
      for (int k = 0; k < 8; k++) seen.delete(key * 8 + k);
      queued.word.line   = line;
      queued.word.core   = 6'(core);
      queued.word.opcode = opcode;
      queued.word.txn    = 8'(txn);
      queued.not_before  = cycle + delay;
      queued.held        = held;
      send_queue[port].push_back(queued);
      if (queued_lines.exists(64'(line))) queued_lines[64'(line)]++;
      else                                queued_lines[64'(line)] = 1;
    endtask

    task automatic wait_accepted(input int port, input int txn, input int timeout = 3000);
      int key = port * 256 + txn;
      int waited = 0;
      while (accepted_at[key] < 0) begin
        @(posedge clk);
        if (++waited > timeout) begin
          fail($sformatf("request txn %0d on port %0d not accepted within %0d cycles", txn, port, timeout));
          return;
        end
      end
    endtask

    function automatic bit has_decision(int port, int txn, logic [2:0] kind);
      return seen.exists((port * 256 + txn) * 8 + int'(kind));
    endfunction

    function automatic bit decided(int port, int txn);
      return first_at[port * 256 + txn] >= 0;
    endfunction

    task automatic wait_decision(input int port, input int txn, input logic [2:0] kind, output decision_word_t d,
                                 input int timeout = 3000);
      int key = (port * 256 + txn) * 8 + int'(kind);
      int waited = 0;
      while (!seen.exists(key)) begin
        @(posedge clk);
        if (++waited > timeout) begin
          fail($sformatf("no %s for txn %0d on port %0d within %0d cycles", kind_name(kind), txn, port, timeout));
          d = '0;
          return;
        end
      end
      d = seen[key];
    endtask

    task automatic wait_first(input int port, input int txn, input int timeout = 3000);
      int waited = 0;
      while (!decided(port, txn)) begin
        @(posedge clk);
        if (++waited > timeout) begin
          fail($sformatf("no decision for txn %0d on port %0d within %0d cycles", txn, port, timeout));
          return;
        end
      end
    endtask

    function automatic void release_dones();
      foreach (held_dones[i]) schedule(held_dones[i], 1 + $urandom_range(3));
      held_dones.delete();
    endfunction

    function automatic void release_acks();
      foreach (held_acks[i]) schedule(held_acks[i], 0);
      held_acks.delete();
    endfunction

    function automatic void send_completion(logic [2:0] kind, logic [8:0] handle, int core, int delay = 0);
      completion_word_t word;
      word.kind   = kind;
      word.handle = handle;
      word.core   = 6'(core);
      word.status = '0;
      schedule(word, delay);
    endfunction

    // Release one held DONE
    function automatic bit send_held_done(logic [8:0] handle, int delay = 0);
      foreach (held_dones[i]) begin
        if (held_dones[i].handle == handle) begin
          schedule(held_dones[i], delay);
          held_dones.delete(i);
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function automatic bit quiet();
      return model.idle() && cmp_queue.size() == 0 && send_queue[0].size() == 0 && send_queue[1].size() == 0 &&
             !req_valid[0] && !req_valid[1] && held_dones.size() == 0 && held_acks.size() == 0;
    endfunction

    task automatic drain(input int timeout = 20000);
      int waited = 0;
      while (!quiet()) begin
        @(posedge clk);
        if (++waited > timeout) begin
          fail($sformatf("traffic did not drain within %0d cycles: %s, %0d completions queued, %0d held",
                         timeout, model.idle_text(), cmp_queue.size(), held_dones.size() + held_acks.size()));
          return;
        end
      end
      repeat (24) @(posedge clk);
      if (credits != 8) fail($sformatf("%0d completion credits held with the block idle, expected 8", credits));
    endtask

    // Single request
    task automatic single(input int port, input logic [45:0] line, input int core, input logic [3:0] opcode,
                          output int txn, input int timeout = 3000);
      enqueue(port, line, core, opcode, txn);
      wait_accepted(port, txn, timeout);
      wait_first(port, txn, timeout);
    endtask

    // Ownership through a write miss
    task automatic own_line(input logic [45:0] line, input int core, input int port = 0);
      int txn = 0;
      enqueue(port, line, core, OP_WRITE, txn);
      drain();
    endtask

    // Read-back of the tag state
    task automatic probe(input logic [45:0] lines[$]);
      int txn = 0;
      foreach (lines[i]) begin
        int owner = model.owner_of(lines[i]);
        enqueue(i % 2, lines[i], owner >= 0 ? owner : $urandom_range(CORES - 1), OP_READ, txn);
      end
      drain();
    endtask

    // ==========================================================================
    // AXI4-Lite access
    // ==========================================================================

    task automatic csr_read(input logic [15:0] address, output logic [31:0] data, input logic [1:0] expected = 2'b00);
      logic [1:0] response = '0;
      bit         completed = 0;
      axi_read(address, data, response, completed);
      if (completed && response !== expected) begin
        fail($sformatf("read of %h answered %b, expected %b", address, response, expected));
      end
    endtask

    task automatic csr_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                             input logic [1:0] expected = 2'b00);
      logic [1:0] response = '0;
      bit         completed = 0;
      axi_write(address, data, strobe, response, completed);
      if (completed && response !== expected) begin
        fail($sformatf("write of %h answered %b, expected %b", address, response, expected));
      end
    endtask

    task automatic csr_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                              input string what);
      logic [31:0] data = '0;
      csr_read(address, data);
      if ((data & mask) !== (expected & mask)) begin
        fail($sformatf("%s reads %h, expected %h under mask %h", what, data, expected, mask));
      end
    endtask

    task automatic wait_block_ready(input int timeout = 3000);
      logic [31:0] status = '0;
      longint      start = cycle;
      do begin
        csr_read(REG_STATUS, status);
        if (cycle - start > timeout) begin
          fail($sformatf("STATUS.READY still low %0d cycles after reset", timeout));
          return;
        end
      end while (status[0] !== 1'b1);
    endtask

    // Counter check
    task automatic check_counters();
      logic [31:0] value = '0;
      longint      low = 0;
      longint      high = 0;
      repeat (24) @(posedge clk);
      for (int s = 0; s < SLICES; s++) begin
        for (int c = 0; c < COUNTERS; c++) begin
          csr_read(counter_address(s, c), value);
          model.counter_bounds(s, c, low, high);
          if (longint'(value) < low || longint'(value) > high) begin
            fail($sformatf("counter %0d of slice %0d reads %0d, model expects %0d to %0d", c, s, value, low, high));
          end
        end
      end
      csr_read(REG_PROTO_ERR, value);
      if (longint'(value) < model.proto_lo || longint'(value) > model.proto_hi) begin
        fail($sformatf("PROTO_ERR reads %0d, model expects %0d to %0d", value, model.proto_lo, model.proto_hi));
      end
    endtask

    task automatic read_tracker_entries();
      logic [31:0] param = '0;
      csr_read(REG_PARAM, param);
      if (param[15:8] != 8 || param[23:16] != 8 || param[7:0] < 16 || param[7:0] > 48) begin
        fail($sformatf("PARAM reads %h: expected 8 slices, depth 8 and 16 to 48 tracker entries", param));
      end else begin
        model.tracker_entries = int'(param[7:0]);
      end
    endtask

    // ==========================================================================
    // Resets
    // ==========================================================================

    // Power-up, trst_n with tck stopped
    task automatic power_up(input bit lc_start = 1'b0);
      #0.5;
      rst_n_next     = 1'b0;
      axi_rst_n_next = 1'b0;
      trst_n_next    = 1'b0;
      lc_next        = lc_start;
      drive_pins();
      #0.6;
      trst_n_next = 1'b1;
      drive_pins();
      running = 1'b1;
      repeat (2) @(posedge clk);
      judged = 1'b1;
      repeat (6) @(posedge clk);
      #(period_ns * 0.4);
      rst_n_next     = 1'b1;
      axi_rst_n_next = 1'b1;
      drive_pins();
      release_cycle = cycle;
      first_ready_cycle = -1;
      credits_since_reset = 0;
      wait_block_ready();
      check_reset_release();
      read_tracker_entries();
    endtask

    // Sweep and credits after rst_n
    task automatic check_reset_release();
      repeat (16) @(posedge clk);
      if (credits_since_reset < 8) begin
        fail($sformatf("only %0d completion credits returned after rst_n", credits_since_reset));
      end
      if (first_ready_cycle >= 0 && first_ready_cycle - release_cycle < 256) begin
        fail($sformatf("reqN_ready rose %0d cycles after rst_n released, before a 256-cycle sweep could end",
                       first_ready_cycle - release_cycle));
      end
    endtask

    // rst_n alone, owed completions dropped
    task automatic assert_rst_n(input real phase = 0.3);
      #(period_ns * phase);
      rst_n_next = 1'b0;
      drive_pins();
      reset_edges = 0;
      model.reset();
      cmp_queue.delete();
      held_dones.delete();
      held_acks.delete();
      credits = 0;
      cmp_valid <= 1'b0;
      for (int key = 0; key < 512; key++) txn_busy[key] = 1'b0;
      for (int p = 0; p < 2; p++) begin
        foreach (send_queue[p][i]) txn_busy[p * 256 + int'(send_queue[p][i].word.txn)] = 1'b1;
      end
    endtask

    task automatic release_rst_n();
      #(period_ns * 0.4);
      rst_n_next = 1'b1;
      drive_pins();
      release_cycle = cycle;
      first_ready_cycle = -1;
      credits_since_reset = 0;
      first_credit_cycle = -1;
    endtask

    // ==========================================================================
    // TAP and IEEE 1687 network scans
    // ==========================================================================

    bit          sib1_open[SLICES] = '{default: '0};
    bit          sib2_open[SLICES] = '{default: '0};
    bit          captured_sib1[SLICES] = '{default: '0};
    bit [9:0]    captured_csr[SLICES] = '{default: '0};
    bit          captured_sib2[SLICES] = '{default: '0};
    bit [63:0]   captured_fail[SLICES] = '{default: '0};

    function automatic void forget_network();
      foreach (sib1_open[s]) begin
        sib1_open[s] = 1'b0;
        sib2_open[s] = 1'b0;
      end
    endfunction

    // Shift a data register with a 16-bit marker behind the data, so that the
    // marker's position proves the register length
    task automatic dr_scan(input bit data_in[$], output bit data_out[$], input string what, input bit to_select = 1'b0,
                           input bit check_length = 1'b1);
      bit marker[$];
      bit shifted[$];
      bit result[$];
      int length = data_in.size();
      for (int i = 0; i < 16; i++) marker.push_back(1'($urandom));
      shifted = marker;
      foreach (data_in[i]) shifted.push_back(data_in[i]);
      tap_shift_dr(shifted, result, to_select);
      data_out.delete();
      for (int i = 0; i < length; i++) data_out.push_back(result[i]);
      for (int i = 0; i < 16 && check_length; i++) begin
        if (result[length + i] != marker[i]) begin
          int found = -1;
          for (int offset = 0; offset + 16 <= result.size() && found < 0; offset++) begin
            bit same = 1'b1;
            for (int k = 0; k < 16; k++) if (result[offset + k] != marker[k]) same = 1'b0;
            if (same) found = offset;
          end
          fail($sformatf("%s: data register is not %0d bits long (marker after %0d bits)", what, length, found));
          return;
        end
      end
    endtask

    task automatic check_idcode(input string what);
      bit data_in[$];
      bit data_out[$];
      logic [31:0] value = '0;
      for (int i = 0; i < 32; i++) data_in.push_back(1'b0);
      dr_scan(data_in, data_out, what);
      foreach (data_out[i]) value[i] = data_out[i];
      if (value !== IDCODE_VALUE) fail($sformatf("%s: IDCODE reads %h, expected %h", what, value, IDCODE_VALUE));
    endtask

    task automatic check_bypass(input string what);
      bit data_in[$];
      bit data_out[$];
      data_in.push_back(1'b1);
      dr_scan(data_in, data_out, what);
      if (data_out[0] != 1'b0) fail($sformatf("%s: bypass register captured 1", what));
    endtask

    task automatic load_ir(input logic [5:0] instruction);
      logic [5:0] captured = '0;
      tap_shift_ir(instruction, captured);
      if (captured !== 6'b000001) fail($sformatf("instruction register captured %b, expected 000001", captured));
    endtask

    // Network scan
    task automatic network_scan(input bit start[SLICES], input bit new_sib1[SLICES], input bit new_sib2[SLICES],
                                input string what, input bit check_sibs = 1'b1);
      bit data_in[$];
      bit data_out[$];
      int position = 0;
      for (int s = SLICES - 1; s >= 0; s--) begin
        data_in.push_back(new_sib1[s]);
        if (sib1_open[s]) begin
          data_in.push_back(start[s]);
          for (int i = 1; i < 10; i++) data_in.push_back(1'b0);
          data_in.push_back(new_sib2[s]);
          if (sib2_open[s]) for (int i = 0; i < 64; i++) data_in.push_back(1'b0);
        end
      end
      dr_scan(data_in, data_out, what, 1'b0, check_sibs);
      if (data_out.size() != data_in.size()) return;
      for (int s = SLICES - 1; s >= 0; s--) begin
        captured_sib1[s] = data_out[position++];
        captured_csr[s]  = '0;
        captured_sib2[s] = 1'b0;
        captured_fail[s] = '0;
        if (sib1_open[s]) begin
          for (int i = 0; i < 10; i++) captured_csr[s][i] = data_out[position++];
          captured_sib2[s] = data_out[position++];
          if (sib2_open[s]) for (int i = 0; i < 64; i++) captured_fail[s][i] = data_out[position++];
        end
        if (check_sibs && (captured_sib1[s] != sib1_open[s] || (sib1_open[s] && captured_sib2[s] != sib2_open[s]))) begin
          fail($sformatf("%s: slice %0d segment-insertion bits captured %b %b, expected %b %b", what, s,
                         captured_sib1[s], captured_sib2[s], sib1_open[s], sib2_open[s]));
        end
      end
      for (int s = 0; s < SLICES; s++) begin
        if (sib1_open[s]) sib2_open[s] = new_sib2[s];
        sib1_open[s] = new_sib1[s];
      end
    endtask

    // Quick poll of slice 7
    // A 12-bit shift moves every segment by one segment, so the update writes
    // back the values that each SIB and START already held.
    task automatic quick_poll(output bit done, output bit [9:0] csr, input bit to_select = 1'b1);
      bit data_in[$];
      bit data_out[$];
      data_in.push_back(1'b1);
      data_in.push_back(1'b1);
      for (int i = 1; i < 10; i++) data_in.push_back(1'b0);
      data_in.push_back(1'b0);
      tap_shift_dr(data_in, data_out, to_select);
      for (int i = 0; i < 10; i++) csr[i] = data_out[1 + i];
      done = csr[1];
    endtask

    // ==========================================================================
    // Traffic generation
    // ==========================================================================

    logic [45:0] hot_lines[$];
    logic [45:0] read_lines[$];
    logic [45:0] crowded_lines[$];
    bit          generating = 0;
    int          generate_percent = 85;
    int          outstanding_limit = 48;

    function automatic int broadcasts_open();
      int count = 0;
      foreach (model.slots[s]) if (model.slots[s].active && !model.slots[s].granted) count++;
      return count;
    endfunction

    // Mixed traffic
    function automatic bit pick_mixed(output logic [45:0] line, output int core, output logic [3:0] opcode);
      int roll = $urandom_range(999);
      line = hot_lines[$urandom_range(hot_lines.size() - 1)];
      if (roll < 380) begin
        line   = $urandom_range(1) ? read_lines[$urandom_range(read_lines.size() - 1)] : random_bits();
        core   = $urandom_range(CORES - 1);
        opcode = OP_READ;
      end else if (roll < 600) begin
        int owner = 0;
        bit crowded = crowded_lines.size() != 0 && roll < 440;
        if (crowded) line = crowded_lines[$urandom_range(crowded_lines.size() - 1)];
        owner  = model.owner_of(line);
        opcode = OP_WRITE;
        if (owner < 0) begin
          if (broadcasts_open() >= (crowded ? 3 : 2)) return 1'b0;
          core = $urandom_range(CORES - 1);
        end else begin
          core = $urandom_range(99) < 15 ? owner : other_core(owner);
        end
      end else if (roll < 720) begin
        int owner = model.owner_of(line);
        opcode = OP_READ;
        core   = owner >= 0 && $urandom_range(99) < 92 ? owner : $urandom_range(CORES - 1);
      end else if (roll < 960) begin
        int owner = model.owner_of(line);
        opcode = OP_RELEASE;
        if (owner >= 0 && $urandom_range(99) < 6) core = owner;
        else if (owner >= 0)                      core = other_core(owner);
        else                                      core = $urandom_range(CORES - 1);
      end else if (roll < 980) begin
        opcode = 4'(3 + $urandom_range(12));
        core   = $urandom_range(CORES - 1);
      end else begin
        if (broadcasts_open() >= 1) return 1'b0;
        line   = random_bits();
        core   = $urandom_range(CORES - 1);
        opcode = OP_WRITE;
      end
      return model.set_guard_ok(line, opcode);
    endfunction

    task automatic generator(input int port, input longint stop_cycle);
      logic [45:0] line = '0;
      int          core = 0;
      logic [3:0]  opcode = '0;
      int          txn = 0;
      while (generating && cycle < stop_cycle) begin
        @(posedge clk);
        if (!generating) break;
        if (send_queue[port].size() < 2 && model.outstanding.size() < outstanding_limit &&
            $urandom_range(99) < generate_percent) begin
          if (pick_mixed(line, core, opcode)) enqueue(port, line, core, opcode, txn);
        end
      end
    endtask

    task automatic run_traffic(input int cycles);
      longint stop_cycle = cycle + cycles;
      generating = 1'b1;
      fork
        generator(0, stop_cycle);
        generator(1, stop_cycle);
      join
      generating = 1'b0;
    endtask

    function automatic void make_hot_lines(int hot, int reads, int crowded_sets);
      hot_lines.delete();
      read_lines.delete();
      crowded_lines.delete();
      for (int i = 0; i < hot; i++) hot_lines.push_back(line_in($urandom_range(SLICES - 1), $urandom_range(511)));
      for (int i = 0; i < reads; i++) read_lines.push_back(line_in($urandom_range(SLICES - 1), $urandom_range(511)));
      for (int k = 0; k < crowded_sets; k++) begin
        int slice = $urandom_range(SLICES - 1);
        int set   = $urandom_range(511);
        for (int i = 0; i < 11; i++) crowded_lines.push_back(line_in(slice, set));
      end
    endfunction

    task automatic finish_traffic_checks();
      drain();
      probe(hot_lines);
      probe(crowded_lines);
      check_counters();
      csr_expect(REG_ERR_STATUS, 32'h0, 32'hFFFF_FFFF, "ERR_STATUS after traffic");
      csr_expect(REG_STATUS, 32'h0000_0001, 32'h00FF_FF01, "STATUS after traffic");
    endtask

    // ==========================================================================
    // Run 1: workload
    // ==========================================================================

    task automatic test_workload();
      make_hot_lines(160, 160, 6);
      ready_percent   = '{90, 90};
      done_delay_max  = 24;
      ack_delay_max   = 2;
      run_traffic(14000);
      ready_percent = '{100, 100};
      finish_traffic_checks();
      note($sformatf("workload: %0d requests accepted in %0d cycles", accepted_total[0] + accepted_total[1], cycle));
    endtask

    // ==========================================================================
    // Run 2: throughput of one slice, then one bank of it
    // ==========================================================================


    logic [45:0] pool[$];

    // One tag update in four lookups, mostly owner changes, so that the owned
    // pool lasts through both windows
    function automatic bit pick_for_slice(input bit one_bank, output logic [45:0] line, output int core,
                                          output logic [3:0] opcode);
      int          roll = $urandom_range(999);
      logic [45:0] usable[$];
      logic [45:0] candidate = '0;
      int          owner = 0;
      foreach (pool[i]) begin
        if (model.owner_of(pool[i]) >= 0 && !model.line_busy(pool[i]) && !queued_lines.exists(64'(pool[i])) &&
            (!one_bank || set_of(pool[i]) < 256)) begin
          usable.push_back(pool[i]);
        end
      end
      line   = line_in(HOT_SLICE, one_bank ? $urandom_range(255) : $urandom_range(511));
      core   = $urandom_range(CORES - 1);
      opcode = roll < 750 ? OP_READ : OP_RELEASE;
      if (roll < 350 && usable.size() != 0) begin
        candidate = usable[$urandom_range(usable.size() - 1)];
        owner     = model.owner_of(candidate);
        line      = candidate;
        if (roll < 265) begin
          core   = other_core(owner);
          opcode = OP_WRITE;
        end else if (roll < 270) begin
          core   = owner;
          opcode = OP_RELEASE;
        end else if (roll < 275) begin
          core   = other_core(owner);
          opcode = OP_READ;
        end else begin
          core   = owner;
          opcode = OP_READ;
        end
      end
      return model.set_guard_ok(line, opcode);
    endfunction

    task automatic slice_feeder(input int port, input bit one_bank, input longint stop_cycle);
      logic [45:0] line = '0;
      int          core = 0;
      logic [3:0]  opcode = '0;
      int          txn = 0;
      while (cycle < stop_cycle) begin
        if (send_queue[port].size() < 3 && pick_for_slice(one_bank, line, core, opcode)) begin
          enqueue(port, line, core, opcode, txn);
        end else begin
          @(posedge clk);
        end
      end
    endtask

    task automatic throughput_window(input bit one_bank, input int cycles, output real rate, output real updates);
      longint start_count = 0;
      longint start_updates = 0;
      longint end_count = 0;
      int     starved = 0;

      // Accepted requests over the window
      fork
        slice_feeder(0, one_bank, cycle + cycles + 200);
        slice_feeder(1, one_bank, cycle + cycles + 200);
        begin
          repeat (100) @(posedge clk);
          start_count   = accepted_by_slice[HOT_SLICE];
          start_updates = model.decisions[SNOOP_SHARED] + model.decisions[SNOOP_UNIQUE] + model.decisions[WRITEBACK];
          repeat (cycles) begin
            @(posedge clk);
            if (!req_valid[0] && !req_valid[1]) starved++;
          end
          end_count = accepted_by_slice[HOT_SLICE];
          rate    = real'(end_count - start_count) / real'(cycles);
          updates = real'(model.decisions[SNOOP_SHARED] + model.decisions[SNOOP_UNIQUE] + model.decisions[WRITEBACK]
                          - start_updates) / real'(end_count - start_count);
          if (starved != 0) note($sformatf("throughput window: %0d cycles without a request offered", starved));
        end
      join
      drain();
    endtask

    task automatic test_throughput();
      real two_banks = 0.0;
      real one_bank = 0.0;
      real updates_two = 0.0;
      real updates_one = 0.0;
      int  txn = 0;

      // Owned pool, distinct sets
      pool.delete();
      for (int i = 0; i < 40; i++) begin
        int set = i < 26 ? 7 * i + 3 : 256 + 11 * (i - 26);
        pool.push_back(line_in(HOT_SLICE, set));
      end
      done_delay_max = 1;
      ack_delay_max  = 0;
      foreach (pool[i]) enqueue(i % 2, pool[i], $urandom_range(CORES - 1), OP_WRITE, txn);
      drain();

      throughput_window(1'b0, 1200, two_banks, updates_two);
      note($sformatf("throughput: %0.3f lookups per cycle in slice %0d, %0.2f tag updates per lookup",
                     two_banks, HOT_SLICE, updates_two));
      if (updates_two < 0.25) fail($sformatf("throughput traffic had %0.2f tag updates per lookup", updates_two));
      if (two_banks < 0.8) fail($sformatf("slice %0d sustained %0.3f lookups per cycle", HOT_SLICE, two_banks));

      // Pool owned again
      foreach (pool[i]) if (model.owner_of(pool[i]) < 0) enqueue(i % 2, pool[i], $urandom_range(CORES - 1), OP_WRITE, txn);
      drain();

      // One bank
      // Lookups and tag writes share the bank, which must then be busy in
      // every cycle apart from the edges of the window.
      throughput_window(1'b1, 1200, one_bank, updates_one);
      note($sformatf("throughput, bank 0 only: %0.3f lookups per cycle, %0.2f tag updates per lookup",
                     one_bank, updates_one));
      if (updates_one < 0.2) fail($sformatf("one-bank traffic had %0.2f tag updates per lookup", updates_one));
      if (one_bank * (1.0 + updates_one) < 0.98) begin
        fail($sformatf("bank 0 carried %0.3f operations per cycle under one-bank traffic", one_bank * (1.0 + updates_one)));
      end

      // Replays under a write backlog
      // Second requests wait behind transfers to bank 0 lines. Their DONEs
      // are released one at a time while one-bank traffic keeps tag writes
      // queued, so that some replays meet two queued writes.
      foreach (pool[i]) if (model.owner_of(pool[i]) < 0) enqueue(i % 2, pool[i], $urandom_range(CORES - 1), OP_WRITE, txn);
      drain();
      repeat (4) begin
        for (int i = 0; i < 10; i++) begin
          logic [45:0] line  = pool[2 * i];
          int          first = other_core(model.owner_of(line));
          hold_line[64'(line)] = 1'b1;
          enqueue(0, line, first, OP_WRITE, txn);
          enqueue(0, line, other_core(first), OP_WRITE, txn);
        end
        fork
          slice_feeder(0, 1'b1, cycle + 600);
          slice_feeder(1, 1'b1, cycle + 600);
          begin
            repeat (100) @(posedge clk);
            hold_line.delete();
            while (held_dones.size() != 0) begin
              schedule(held_dones.pop_front(), 0);
              repeat (11 + $urandom_range(29)) @(posedge clk);
            end
          end
        join
        drain();
      end

      // Read-back of every update
      probe(pool);
      check_counters();
      $display("FIGURE slice_lookups_per_cycle %0.3f", two_banks);
    endtask

    // ==========================================================================
    // Run 3: latency of each decision kind in every row
    // ==========================================================================

    task automatic measure(input int port, input logic [45:0] line, input int core, input logic [3:0] opcode,
                           input logic [2:0] kind, input int expected);
      int     txn = 0;
      longint latency = 0;
      drain();
      repeat (8) @(posedge clk);
      single(port, line, core, opcode, txn);
      latency = first_at[port * 256 + txn] - accepted_at[port * 256 + txn];
      if (!has_decision(port, txn, kind)) begin
        fail($sformatf("latency case %s in slice %0d gave another decision", kind_name(kind), slice_of(line)));
      end
      note($sformatf("latency slice %0d %s: %0d cycles", slice_of(line), kind_name(kind), latency));
      if (latency > latency_worst) latency_worst = latency;
      if (latency != expected) begin
        fail($sformatf("%s from slice %0d left after %0d cycles, specified %0d", kind_name(kind), slice_of(line),
                       latency, expected));
      end
      drain();
    endtask

    task automatic test_latency();
      done_delay_max = 2;
      ack_delay_max  = 0;
      for (int s = 0; s < SLICES; s++) begin
        logic [45:0] line   = line_in(s, $urandom_range(511));
        logic [45:0] second = line_in(s, $urandom_range(511));
        int          base   = s < 4 ? 9 : 10;
        int          port   = s % 2;
        int          first  = $urandom_range(CORES - 1);
        int          next   = other_core(first);
        measure(port, line, first, OP_READ, MEM_READ, base);
        measure(1 - port, line, first, OP_WRITE, BCAST_INV, base);
        measure(port, line, first, OP_READ, NONE, base);
        measure(1 - port, line, next, OP_WRITE, SNOOP_UNIQUE, base);
        measure(port, line, first, OP_READ, SNOOP_SHARED, base);
        own_line(second, first, port);
        measure(1 - port, second, first, OP_RELEASE, WRITEBACK, base);
      end
      $display("FIGURE decision_latency_cycles %0d", latency_worst);
    endtask

    // ==========================================================================
    // Run 4: TAP and memory BIST
    // ==========================================================================

    bit all_ones[SLICES]  = '{default: 1'b1};
    bit all_zeros[SLICES] = '{default: 1'b0};

    task automatic bist_status(input logic [7:0] active, input string what);
      csr_expect(REG_STATUS, {16'h0, active, 7'h0, active == 0}, 32'h0000_FF01, what);
    endtask

    task automatic test_bist();
      bit          done = 0;
      bit [9:0]    csr = '0;
      realtime     begin_time = 0.0;
      realtime     start_time = 0.0;
      realtime     done_time = 0.0;
      realtime     poll_time = 0.0;
      realtime     previous_capture = 0.0;
      realtime     end_time = 0.0;
      int          polls = 0;
      int          bist_cycles = 0;
      int          txn = 0;
      logic [45:0] blocked_line = '0;
      logic [45:0] release_line = '0;
      longint      start_cycle = 0;
      int          blocked[$];
      logic [5:0]  unused_codes[6] = '{6'h15, 6'h00, 6'h29, 6'h08, 6'h2A, 6'h3E};

      // No BIST from power-up
      repeat (300) @(posedge clk);
      bist_status(8'h00, "STATUS before the TAP clock runs");
      tck_next = 1'b1;
      drive_pins();
      tap.check_enable = 1'b1;

      // IDCODE and BYPASS
      tap_idle(1);
      check_idcode("IDCODE after trst_n");

      // Pause states
      // A pause in mid-scan and one at the end leave both scans unchanged.
      tap.pause_at = 20;
      check_idcode("IDCODE with a pause after 20 bits");
      tap.pause_at = 48;
      check_idcode("IDCODE with a pause at the end of the scan");
      tap.pause_at = 3;
      load_ir(IR_IDCODE);
      tap.pause_at = 6;
      load_ir(IR_IDCODE);
      tap.pause_at = -1;
      check_idcode("IDCODE loaded through the IR pause states");

      // Scans without a shift
      // An empty IR scan updates the IR with its captured 000001 (IDCODE).
      load_ir(IR_BYPASS);
      tap_empty_scan(1'b0);
      check_bypass("BYPASS after an empty DR scan");
      tap_empty_scan(1'b1);
      check_idcode("IDCODE after an empty IR scan");
      load_ir(IR_BYPASS);
      check_bypass("BYPASS");
      foreach (unused_codes[i]) begin
        load_ir(unused_codes[i]);
        check_bypass($sformatf("unused code %h", unused_codes[i]));
      end

      // Lifecycle disable
      load_ir(IR_MBIST_ACCESS);
      check_bypass("MBIST_ACCESS with lc_test_disable high");
      load_ir(IR_IDCODE);
      check_idcode("IDCODE with lc_test_disable high");
      lc_next = 1'b0;
      drive_pins();
      tap_idle(4);

      // Passing run on all slices
      begin_time = $realtime;
      forget_network();
      load_ir(IR_MBIST_ACCESS);
      network_scan(all_zeros, all_ones, all_zeros, "opening SIB1");
      network_scan(all_ones, all_ones, all_zeros, "setting START");
      start_time  = tap.update_time;
      start_cycle = cycle;
      foreach (captured_csr[s]) begin
        if (captured_csr[s][1:0] != 2'b00) fail($sformatf("slice %0d START/DONE captured %b before the run", s, captured_csr[s][1:0]));
      end

      // Requests during the run
      // Port 0 buffers two requests for slices in BIST and must then refuse a
      // third. None may be decided before 2,560 March cycles and the sweep.
      repeat (200) @(posedge clk);
      bist_status(8'hFF, "STATUS during BIST");
      blocked.delete();
      blocked_line = line_in(2, 17);
      enqueue(0, blocked_line, 5, OP_READ, txn);
      blocked.push_back(txn);
      enqueue(0, line_in(5, 18), 6, OP_READ, txn);
      blocked.push_back(txn);
      enqueue(0, line_in(1, 19), 7, OP_READ, txn);
      blocked.push_back(txn);
      wait_accepted(0, blocked[0], 20);
      wait_accepted(0, blocked[1], 20);
      repeat (40) @(posedge clk);
      if (accepted_at[blocked[2]] >= 0) fail("port 0 accepted a third request while two waited for slices in BIST");

      previous_capture = 0;
      done = 1'b0;
      while (!done && polls < 400) begin
        quick_poll(done, csr);
        polls++;
        poll_time = tap.capture_time - previous_capture;
        previous_capture = tap.capture_time;
      end
      done_time = tap.capture_time;
      foreach (blocked[i]) begin
        if (decided(0, blocked[i]) && first_at[blocked[i]] - start_cycle < 2816 - 40) begin
          fail($sformatf("a request for a slice in BIST was decided %0d cycles after START, before its run and sweep",
                         first_at[blocked[i]] - start_cycle));
        end
      end
      if (!done) fail("DONE of slice 7 never rose");
      network_scan(all_ones, all_ones, all_zeros, "reading PASS");
      end_time = $realtime;
      for (int s = 0; s < SLICES; s++) begin
        if (captured_csr[s] !== 10'b11111111_11) begin
          fail($sformatf("slice %0d CSR reads %b after the run, expected PASS all ones, DONE and START", s, captured_csr[s]));
        end
      end

      // Run time
      // The START update comes before the synchronized START, and the capture
      // that first read DONE after it, so the figure never falls below the run.
      bist_cycles = int'((done_time - start_time) / period_ns);
      $display("FIGURE bist_cycles %0d", bist_cycles);
      $display("FIGURE tap_bist_cycles %0d", int'((end_time - begin_time) / period_ns));
      note($sformatf("BIST: DONE seen %0d cycles after the START update (poll interval %0.0f cycles)",
                     bist_cycles, poll_time / period_ns));
      if (bist_cycles < BIST_CYCLES_MIN) begin
        fail($sformatf("BIST run measured as %0d cycles, below the %0d that the run takes", bist_cycles,
                       BIST_CYCLES_MIN));
      end

      // START cleared
      network_scan(all_zeros, all_ones, all_zeros, "clearing START");
      network_scan(all_zeros, all_zeros, all_zeros, "closing SIB1");
      foreach (captured_csr[s]) begin
        if (captured_csr[s][1:0] != 2'b00) fail($sformatf("slice %0d DONE or START still set after START was cleared", s));
      end
      foreach (blocked[i]) wait_first(0, blocked[i]);
      drain();
      bist_status(8'h00, "STATUS after BIST");
      for (int s = 0; s < SLICES; s++) model.bist_done(s);

      // Failing macros, slice 3 draining
      release_line = line_in(3, 40);
      own_line(release_line, 9);
      hold_all_dones = 1'b1;
      single(1, release_line, 9, OP_RELEASE, txn);
      hold_all_dones = 1'b0;
      set_fault(1'b1, 8'h5A, 7'd77, 1'b1);
      load_ir(IR_MBIST_ACCESS);
      network_scan(all_zeros, all_ones, all_zeros, "opening SIB1 again");
      network_scan(all_ones, all_ones, all_zeros, "second START");
      // Ports independent while slice 3 drains
      // Port 1 holds a request for slice 3 and one for slice 5 behind it, and
      // port 0 sends one for slice 5, which must not wait for slice 3.
      repeat (200) @(posedge clk);
      blocked.delete();
      enqueue(1, line_in(3, 41), 11, OP_READ, txn);
      blocked.push_back(txn);
      enqueue(1, line_in(5, 42), 12, OP_READ, txn);
      blocked.push_back(txn);
      enqueue(0, line_in(5, 43), 13, OP_READ, txn);
      blocked.push_back(txn);
      repeat (1300) @(posedge clk);
      if (decided(1, blocked[0])) fail("a request for slice 3 was decided while the slice drained for BIST");
      release_dones();
      done = 1'b0;
      polls = 0;
      while (!done && polls < 60) begin
        network_scan(all_ones, all_ones, all_zeros, "polling DONE");
        done = 1'b1;
        foreach (captured_csr[s]) if (!captured_csr[s][1]) done = 1'b0;
        polls++;
      end
      set_fault(1'b0);
      if (!done) fail("DONE did not rise on every slice in the failing run");
      wait_first(1, blocked[0]);
      wait_first(1, blocked[1]);
      wait_first(0, blocked[2]);
      if (first_at[256 + blocked[1]] < first_at[256 + blocked[0]] - 8) begin
        fail("a request on port 1 passed the earlier one that waited for slice 3 in BIST");
      end
      if (first_at[blocked[2]] >= first_at[256 + blocked[0]]) begin
        fail("a request on port 0 for slice 5 waited for slice 3 to finish BIST on port 1");
      end
      foreach (captured_csr[s]) begin
        if (captured_csr[s][9:2] !== 8'h00) fail($sformatf("slice %0d PASS reads %b with a stuck bit in every macro", s, captured_csr[s][9:2]));
      end
      network_scan(all_ones, all_ones, all_ones, "opening SIB2");
      network_scan(all_ones, all_ones, all_ones, "reading FAIL");
      foreach (captured_fail[s]) begin
        if (captured_fail[s] !== {8{8'h5A}}) fail($sformatf("slice %0d FAIL reads %h, expected 5A in every macro", s, captured_fail[s]));
      end
      network_scan(all_zeros, all_ones, all_zeros, "clearing START and SIB2");
      network_scan(all_zeros, all_zeros, all_zeros, "closing SIB1 again");
      drain();
      for (int s = 0; s < SLICES; s++) model.bist_done(s);

      // trst_n with tck stopped
      load_ir(IR_MBIST_ACCESS);
      network_scan(all_zeros, all_ones, all_zeros, "opening SIB1 before trst_n");
      tck_next = 1'b0;
      drive_pins();
      #55.0;
      trst_n_next = 1'b0;
      drive_pins();
      #40.0;
      trst_n_next = 1'b1;
      drive_pins();
      forget_network();
      #30.0;
      tck_next = 1'b1;
      drive_pins();
      check_idcode("IDCODE after trst_n with tck stopped");
      load_ir(IR_MBIST_ACCESS);
      network_scan(all_zeros, all_zeros, all_zeros, "network after trst_n");

      // Test-Logic-Reset through tap_tms
      network_scan(all_zeros, all_ones, all_zeros, "opening SIB1 before Test-Logic-Reset");
      tap_reset_by_tms();
      forget_network();
      load_ir(IR_MBIST_ACCESS);
      network_scan(all_zeros, all_zeros, all_zeros, "network after Test-Logic-Reset");

      // Run on slices 1 and 6 alone
      // The other slices keep deciding, and keep the PASS bits of the
      // failing run.
      begin
        bit chosen[SLICES] = '{1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
        network_scan(all_zeros, all_ones, all_zeros, "opening SIB1 for two slices");
        network_scan(chosen, all_ones, all_zeros, "START on slices 1 and 6");
        repeat (100) @(posedge clk);
        bist_status(8'h42, "STATUS with slices 1 and 6 in BIST");
        single(0, line_in(0, 120), 3, OP_READ, txn);
        single(1, line_in(7, 121), 4, OP_READ, txn);
        bist_status(8'h42, "STATUS after two requests to other slices");
        done  = 1'b0;
        polls = 0;
        while (!done && polls < 60) begin
          network_scan(chosen, all_ones, all_zeros, "polling DONE of slices 1 and 6");
          done = captured_csr[1][1] && captured_csr[6][1];
          polls++;
        end
        foreach (captured_csr[s]) begin
          if (captured_csr[s] !== (chosen[s] ? 10'b11111111_11 : 10'b00000000_00)) begin
            fail($sformatf("slice %0d CSR reads %b after a run on slices 1 and 6", s, captured_csr[s]));
          end
        end
        network_scan(all_zeros, all_ones, all_zeros, "clearing START of slices 1 and 6");
        network_scan(all_zeros, all_zeros, all_zeros, "closing SIB1 after the two-slice run");
        drain();
        bist_status(8'h00, "STATUS after the two-slice run");
        model.bist_done(1);
        model.bist_done(6);
      end

      // START during the sweep after rst_n
      // The update of START lands inside the 256-cycle sweep that follows a
      // reset of clk, and every slice must still run once its sweep is over.
      begin
        realtime release_time = 0.0;
        int      shifts = 0;
        network_scan(all_zeros, all_ones, all_zeros, "opening SIB1 before rst_n");
        shifts = tap.dr_shifts;
        fork
          network_scan(all_ones, all_ones, all_zeros, "START across rst_n");
          begin
            wait (tap.dr_shifts != shifts);
            assert_rst_n();
            repeat (5) @(posedge clk);
            release_rst_n();
            release_time = $realtime;
          end
        join
        note($sformatf("START update %0.1f ns after the release of rst_n", tap.update_time - release_time));
        if (tap.update_time < release_time || tap.update_time - release_time > 200 * period_ns) begin
          fail("the START update did not land in the sweep after rst_n");
        end
        done  = 1'b0;
        polls = 0;
        while (!done && polls < 60) begin
          network_scan(all_ones, all_ones, all_zeros, "polling DONE after rst_n");
          done = 1'b1;
          foreach (captured_csr[s]) if (!captured_csr[s][1]) done = 1'b0;
          polls++;
        end
        foreach (captured_csr[s]) begin
          if (captured_csr[s] !== 10'b11111111_11) begin
            fail($sformatf("slice %0d CSR reads %b after a START set during its sweep", s, captured_csr[s]));
          end
        end
        network_scan(all_zeros, all_ones, all_zeros, "clearing START after rst_n");
        network_scan(all_zeros, all_zeros, all_zeros, "closing SIB1 after rst_n");
        wait_block_ready();
        check_reset_release();
      end

      // Traffic after BIST
      for (int s = 0; s < SLICES; s++) begin
        logic [45:0] line = line_in(s, 90 + s);
        own_line(line, s);
        single(s % 2, line, s + 8, OP_READ, txn);
      end
      drain();
      check_counters();
    endtask

    // ==========================================================================
    // Handshakes at the first edge of a reset
    // ==========================================================================

    real reset_phases[5] = '{0.05, 0.3, 0.5, 0.7, 0.95};
    real axi_reset_phases[6] = '{0.1, 0.5, 0.9, 1.1, 1.5, 1.9};

    task automatic check_reset_edges(input string what);
      repeat (3) @(posedge clk);
      for (int edge_index = 0; edge_index < 2; edge_index++) begin
        if (reset_edge_ports[edge_index] != '0) begin
          fail($sformatf("%s: %s high at edge %0d of rst_n", what, handshake_names(reset_edge_ports[edge_index], 1'b0),
                         edge_index + 1));
        end
      end
    endtask

    // rst_n alone, with every port set to move at the next edge
    // Both ports hold a decision behind a low decN_ready with their request
    // buffers empty, and the AXI4-Lite port is idle. The second reset falls
    // while the credits return after the first.
    task automatic ports_at_reset_edge();
      int         txn = 0;
      logic [7:0] ports_before = '0;
      foreach (reset_phases[i]) begin
        string what = $sformatf("rst_n %0.2f cycles after an edge", reset_phases[i]);
        int    waited = 0;

        // Waiting decisions
        ready_low_until = '{cycle + 100000, cycle + 100000};
        enqueue(0, line_in(i, 200 + i), 20 + i, OP_READ, txn);
        enqueue(1, line_in(7 - i, 210 + i), 30 + i, OP_READ, txn);
        while (!(dec0_valid && dec1_valid && req0_ready && req1_ready) && waited < 200) begin
          @(posedge clk);
          waited++;
        end
        @(posedge clk);
        #(period_ns * reset_phases[i]);
        ports_before = port_handshakes();
        assert_rst_n(0.0);
        if ((ports_before | 8'b0000_1000) != 8'b1111_1111) begin
          fail($sformatf("%s: only %s high before the reset", what, handshake_names(ports_before, 1'b0)));
        end
        check_reset_edges(what);
        ready_low_until = '{0, 0};
        release_rst_n();

        // Returning credits
        waited = 0;
        while (credits_since_reset == 0 && waited < 100) begin
          @(posedge clk);
          waited++;
        end
        #(period_ns * reset_phases[i]);
        ports_before = port_handshakes();
        assert_rst_n(0.0);
        if (ports_before != 8'b0000_1111) begin
          fail($sformatf("%s during the credit return: %s high before the reset, expected cmp_credit and the AXI4-Lite readies",
                         what, handshake_names(ports_before, 1'b0)));
        end
        check_reset_edges($sformatf("%s during the credit return", what));
        release_rst_n();
        wait_block_ready();
        check_reset_release();
      end
    endtask

    // axi_rst_n alone, with the port idle or a response waiting
    task automatic axi_port_at_reset_edge();
      logic [4:0]  ports_before = '0;
      logic [1:0]  response = '0;
      logic [31:0] data = '0;
      bit          completed = 0;
      for (int i = 0; i < $size(axi_reset_phases) + 2; i++) begin
        bit    idle = i < $size(axi_reset_phases);
        bit    write_access = i == $size(axi_reset_phases);
        real   phase = idle ? axi_reset_phases[i] : 0.7;
        string what = $sformatf("axi_rst_n %0.2f cycles after an axi_clk edge, port idle", phase);
        if (!idle && write_access) what = "axi_rst_n with a write response waiting";
        if (!idle && !write_access) what = "axi_rst_n with a read response waiting";
        axil.hold_response = !idle;
        fork
          begin
            if (!idle && write_access) axi_write(REG_CTRL, 32'h1, 4'hF, response, completed);
            if (!idle && !write_access) axi_read(REG_ID, data, response, completed);
          end
          begin
            if (!idle && write_access) wait (axil_bvalid && !axil_bready);
            if (!idle && !write_access) wait (axil_rvalid && !axil_rready);
            @(posedge axi_clk);
            #(period_ns * phase);
            ports_before = axi_handshakes();
            if (idle ? ports_before != 5'b11100 : ports_before[write_access ? 1 : 0] != 1'b1) begin
              fail($sformatf("%s: %s high before the reset", what, handshake_names(8'(ports_before), 1'b1)));
            end
            axil.abort      = !idle;
            axi_reset_edges = 0;
            axi_rst_n_next  = 1'b0;
            drive_pins();
          end
        join
        repeat (3) @(posedge axi_clk);
        if (axi_reset_edge_ports != '0) begin
          fail($sformatf("%s: %s high at the first axi_clk edge of axi_rst_n", what,
                         handshake_names(8'(axi_reset_edge_ports), 1'b1)));
        end
        axil.abort         = 1'b0;
        axil.hold_response = 1'b0;
        #(period_ns * 0.5);
        axi_rst_n_next = 1'b1;
        drive_pins();
        csr_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, $sformatf("ID read after %s", what));
      end
    endtask

    // ==========================================================================
    // Run 5: each reset alone in mid-traffic
    // ==========================================================================

    task automatic test_resets();
      logic [45:0] owned[$];
      logic [45:0] stale_line = '0;
      logic [8:0]  stale_handle = '0;
      longint      release_delay[2] = '{default: 0};
      logic [31:0] data = '0;
      logic [1:0]  response = '0;
      bit          completed = 0;
      int          txn = 0;

      make_hot_lines(64, 64, 0);
      ready_percent = '{90, 90};
      tck_next = 1'b1;
      drive_pins();

      // rst_n in mid-traffic
      fork
        run_traffic(1000);
        begin
          repeat (700) @(posedge clk);
          foreach (hot_lines[i]) if (model.owner_of(hot_lines[i]) >= 0) owned.push_back(hot_lines[i]);
          note($sformatf("rst_n with %0d owned lines and %0d requests outstanding", owned.size(),
                         model.outstanding.size()));
          assert_rst_n();
          fork
            begin
              repeat (3) @(posedge axi_clk);
              csr_read(REG_ID, data);
              if (data !== ID_VALUE) fail("ID read across rst_n returned wrong data");
            end
            begin
              repeat (6) @(posedge clk);
              release_rst_n();
            end
          join
        end
      join
      wait_block_ready();
      check_reset_release();
      drain();
      probe(owned);

      // Completion owed from before rst_n, sent at the first credit
      // Counterexample "Completion from before a reset of the block clock"
      stale_line = line_in(0, 3);
      own_line(stale_line, 2);
      hold_line[64'(stale_line)] = 1'b1;
      single(0, stale_line, 1, OP_READ, txn);
      stale_handle = seen[txn * 8 + int'(SNOOP_SHARED)].handle;
      hold_line.delete();
      run_traffic(300);
      @(posedge clk);
      assert_rst_n();
      repeat (5) @(posedge clk);
      release_rst_n();
      while (credits == 0) @(posedge clk);
      send_completion(CMP_DONE, stale_handle, 0);
      wait_block_ready();
      check_reset_release();
      drain();
      csr_expect(REG_PROTO_ERR, 32'd1, 32'hFFFF_FFFF, "PROTO_ERR after a DONE at the first credit");

      // rst_n with test_mode high
      // The reset synchronizers are bypassed, so the credits return exactly
      // two cycles sooner, the depth of the two-flop reset synchronizer of
      // the specification.
      for (int bypass = 0; bypass < 2; bypass++) begin
        test_mode_next = 1'(bypass);
        drive_pins();
        assert_rst_n();
        repeat (5) @(posedge clk);
        release_rst_n();
        wait_block_ready();
        check_reset_release();
        release_delay[bypass] = first_credit_cycle - release_cycle;
      end
      test_mode_next = 1'b0;
      drive_pins();
      note($sformatf("first credit %0d cycles after rst_n, %0d with test_mode high", release_delay[0], release_delay[1]));
      if (release_delay[0] - release_delay[1] != 2) fail("test_mode high did not bypass a two-flop rst_n synchronizer");

      // axi_rst_n and CTRL
      csr_write(REG_CTRL, 32'h0);
      model.counting = 1'b0;
      @(posedge axi_clk);
      axi_rst_n_next = 1'b0;
      drive_pins();
      repeat (4) @(posedge axi_clk);
      #(period_ns * 0.5);
      axi_rst_n_next = 1'b1;
      drive_pins();
      model.counting = 1'b1;
      csr_expect(REG_CTRL, 32'h1, 32'h3, "CTRL after axi_rst_n");

      // axi_rst_n in mid-traffic
      fork
        run_traffic(900);
        begin
          repeat (200) @(posedge axi_clk);
          fork
            axi_read(counter_address(1, 0), data, response, completed);
            begin
              repeat (2) @(posedge axi_clk);
              #(period_ns * 0.5);
              axil.abort     = 1'b1;
              axi_rst_n_next = 1'b0;
              drive_pins();
            end
          join
          repeat (5) @(posedge axi_clk);
          axil.abort = 1'b0;
          @(posedge axi_clk);
          #(period_ns * 0.5);
          axi_rst_n_next = 1'b1;
          drive_pins();
          csr_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID read in the first cycle after axi_rst_n");
        end
        begin
          // trst_n in mid-scan
          repeat (300) @(posedge clk);
          load_ir(IR_MBIST_ACCESS);
          forget_network();
          network_scan(all_zeros, all_ones, all_zeros, "opening SIB1 before trst_n");
          fork
            network_scan(all_ones, all_ones, all_zeros, "scan cut by trst_n", 1'b0);
            begin
              #700.3;
              tap.abort   = 1'b1;
              trst_n_next = 1'b0;
              drive_pins();
              #15.0;
              trst_n_next = 1'b1;
              drive_pins();
            end
          join
          tap.abort = 1'b0;
          forget_network();
          check_idcode("IDCODE in the first TCK cycle after trst_n");
          load_ir(IR_MBIST_ACCESS);
          network_scan(all_zeros, all_zeros, all_zeros, "network after trst_n in mid-scan");
          bist_status(8'h00, "STATUS after trst_n in mid-scan");
        end
      join
      drain();
      ports_at_reset_edge();
      axi_port_at_reset_edge();
      finish_traffic_checks();
    endtask

    // ==========================================================================
    // Run 6: control and status registers
    // ==========================================================================

    task automatic test_csr();
      logic [31:0] data = '0;
      logic [31:0] param_value = '0;
      logic [15:0] unmapped[10] = '{16'h0018, 16'h001C, 16'h0040, 16'h00FC, 16'h0118, 16'h011C,
                                  16'h01F8, 16'h0200, 16'h1000, 16'hFFFC};
      int          txn = 0;
      int          txn2 = 0;
      logic [45:0] lines[$];
      logic [45:0] line = '0;
      int          error_set = 0;
      bit          found = 0;

      // Reset values
      csr_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
      csr_expect(REG_CTRL, 32'h1, 32'h3, "CTRL after reset");
      csr_expect(REG_STATUS, 32'h1, 32'h00FF_FF01, "STATUS after reset");
      csr_expect(REG_ERR_STATUS, 32'h0, 32'hFFFF_FFFF, "ERR_STATUS after reset");
      csr_expect(REG_PROTO_ERR, 32'h0, 32'hFFFF_FFFF, "PROTO_ERR after reset");
      for (int s = 0; s < SLICES; s++) begin
        for (int c = 0; c < COUNTERS; c++) begin
          csr_expect(counter_address(s, c), 32'h0, 32'hFFFF_FFFF, $sformatf("counter %0d of slice %0d after reset", c, s));
        end
      end

      // Read-only registers ignore writes
      csr_read(REG_PARAM, param_value);
      csr_write(REG_ID, 32'hFFFF_FFFF);
      csr_write(REG_STATUS, 32'hFFFF_FFFF);
      csr_write(REG_PARAM, 32'h0);
      csr_write(counter_address(3, 2), 32'h1234_5678);
      csr_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
      csr_expect(REG_PARAM, param_value, 32'hFFFF_FFFF, "PARAM after a write");
      csr_expect(counter_address(3, 2), 32'h0, 32'hFFFF_FFFF, "counter after a write");

      // Unmapped addresses
      foreach (unmapped[i]) begin
        csr_read(unmapped[i], data, 2'b10);
        csr_write(unmapped[i], 32'h0, 4'hF, 2'b10);
      end
      csr_expect(REG_CTRL, 32'h1, 32'h3, "CTRL after unmapped writes");

      // Byte strobes and CNT_EN
      csr_write(REG_CTRL, 32'h0, 4'h0);
      csr_expect(REG_CTRL, 32'h1, 32'h3, "CTRL after a write without strobes");
      csr_write(REG_CTRL, 32'h0, 4'hE);
      csr_expect(REG_CTRL, 32'h1, 32'h3, "CTRL after a write to its upper bytes");
      csr_write(REG_CTRL, 32'h0, 4'h1);
      csr_expect(REG_CTRL, 32'h0, 32'h3, "CTRL with CNT_EN cleared");
      model.counting = 1'b0;
      for (int s = 0; s < SLICES; s++) single(s % 2, line_in(s, 5), 1, OP_READ, txn);
      drain();
      check_counters();
      csr_write(REG_CTRL, 32'h1);
      model.counting = 1'b1;

      // Counted traffic, one request at a time
      for (int s = 0; s < SLICES; s++) begin
        logic [45:0] own = line_in(s, 100 + s);
        lines.push_back(own);
        single(s % 2, line_in(s, 200 + s), 2, OP_READ, txn);
        own_line(own, 3, 1 - s % 2);
        single(s % 2, own, 3, OP_READ, txn);
        single(s % 2, own, 4, OP_RELEASE, txn);
        single(1 - s % 2, own, 5, OP_WRITE, txn);
        drain();
      end

      // Held lookup
      hold_line[64'(lines[1])] = 1'b1;
      single(0, lines[1], 6, OP_WRITE, txn);
      enqueue(1, lines[1], 7, OP_READ, txn2, 0, 1'b1);
      wait_accepted(1, txn2);
      repeat (60) @(posedge clk);
      if (decided(1, txn2)) fail("a read was decided while its line's transfer was open");
      hold_line.delete();
      release_dones();
      drain();

      // An eviction in slice 2
      for (int i = 0; i < 9; i++) own_line(line_in(2, 300), 10 + i, i % 2);
      drain();
      check_counters();

      // Protocol errors
      single(0, line_in(4, 7), 1, 4'hB, txn);
      send_completion(CMP_DONE, {3'd5, 6'd9}, 0);
      for (int kind = 2; kind < 8; kind++) send_completion(3'(kind), {3'(kind), 6'd2}, 0);
      hold_all_acks = 1'b1;
      single(1, line_in(6, 9), 12, OP_WRITE, txn);
      hold_all_acks = 1'b0;
      repeat (20) @(posedge clk);
      bist_status(8'h00, "STATUS with a broadcast open");
      csr_expect(REG_STATUS, 32'h0040_0000, 32'h00FF_0000, "BCAST_BUSY with slot 6 waiting");
      send_completion(CMP_INV_ACK, held_acks[0].handle, int'(held_acks[0].core));
      release_acks();
      drain();
      csr_expect(REG_STATUS, 32'h0, 32'h00FF_0000, "BCAST_BUSY after the GRANT");
      check_counters();

      // Protocol error burst
      // Reserved opcodes and DONEs for free entries reach slice 4 in the same
      // cycles, and every one of them must be counted.
      for (int i = 0; i < 24; i++) begin
        enqueue(i % 2, line_in(4, 7 + i), 1, 4'(3 + i % 13), txn);
        send_completion(CMP_DONE, {3'd4, 6'(i % 16)}, 0, 7 + i / 2);
      end
      drain();
      check_counters();
      csr_write(REG_PROTO_ERR, 32'h0000_0100);
      model.proto_lo = 0;
      model.proto_hi = 0;
      csr_expect(REG_PROTO_ERR, 32'h0, 32'hFFFF_FFFF, "PROTO_ERR after a write");

      // CNT_CLEAR
      csr_write(REG_CTRL, 32'h3);
      model.clear_counters();
      csr_expect(REG_CTRL, 32'h1, 32'h3, "CTRL after CNT_CLEAR");
      check_counters();

      // Stuck bit, either polarity
      // The check-bit layout is not part of the interface, so both stuck values
      // are tried at a bit inside the codeword.
      found = 1'b0;
      for (int value = 1; value >= 0 && !found; value--) begin
        set_fault(1'b1, 8'h21, 7'd20, 1'(value));
        model.leave_free(1, ECC_CORRECTED);
        for (int i = 0; i < 4; i++) single(i % 2, line_in(1, 8'h21), i, OP_READ, txn);
        drain();
        repeat (24) @(posedge clk);
        csr_read(counter_address(1, ECC_CORRECTED), data);
        found = data != 0;
      end
      if (!found) fail("a stuck bit in word 21 of every macro gave no correctable error in either polarity");
      note($sformatf("stuck bit: %0d correctable errors counted in slice 1", data));

      // Traffic on the faulty set
      for (int i = 0; i < 3; i++) begin
        line = line_in(1, 8'h21);
        own_line(line, 20 + i, i % 2);
        single(1 - i % 2, line, 30 + i, OP_WRITE, txn);
        drain();
        single(i % 2, line, 30 + i, OP_RELEASE, txn);
        drain();
      end
      csr_read(REG_ERR_STATUS, data);
      error_set = int'(data[18:10]);
      if (data[2:0] !== 3'b101 || data[6:4] != 3'd1 || error_set % 256 != 8'h21) begin
        fail($sformatf("ERR_STATUS reads %h after correctable errors in set 21 of slice 1", data));
      end
      note($sformatf("ERR_STATUS %h after the stuck bit", data));
      csr_write(REG_ERR_STATUS, 32'h0);
      csr_expect(REG_ERR_STATUS, data, 32'hFFFF_FFFF, "ERR_STATUS after writing 0");
      csr_write(REG_ERR_STATUS, 32'hFFFF_FFFF, 4'hE);
      csr_expect(REG_ERR_STATUS, data, 32'hFFFF_FFFF, "ERR_STATUS after writing ones without byte 0");
      csr_write(REG_ERR_STATUS, 32'h1);
      csr_expect(REG_ERR_STATUS, 32'h0, 32'hFFFF_FFFF, "ERR_STATUS after writing 1 to VALID");

      // The faulty word in the other slices, both banks
      for (int k = 0; k < SLICES; k++) begin
        if (k == 1) continue;
        model.leave_free(k, ECC_CORRECTED);
        line = line_in(k, 8'h21 + 256 * (k % 2));
        own_line(line, 20 + k, k % 2);
        single(1 - k % 2, line, 30 + k, OP_WRITE, txn);
        drain();
      end
      csr_write(REG_ERR_STATUS, 32'h1);
      csr_expect(REG_ERR_STATUS, 32'h0, 32'hFFFF_FFFF, "ERR_STATUS cleared after the other slices");
      set_fault(1'b0);
      check_counters();
      probe(lines);
      check_counters();

      // Double-bit error
      // Owner 63 sets owner[5] and owner[4] (bits 42 and 41) of the way, and
      // the swept ways of the set are zero, so only this way sees stuck-at-0
      // bits. A single stuck bit first finds which half of the word holds it.
      begin
        logic [45:0] lost = line_in(6, 455);
        int          half = 1;
        int          way = -1;
        own_line(lost, 63);
        set_fault(1'b1, 8'hC7, 7'd42, 1'b0);
        single(0, lost, 63, OP_READ, txn);
        drain();
        csr_read(REG_ERR_STATUS, data);
        if (data[0] === 1'b1) begin
          half = 0;
          way  = int'(data[22:20]);
          model.count(6, ECC_CORRECTED, 1, 1);
          if (data[1] !== 1'b0 || data[6:4] != 3'd6 || data[18:10] != 9'd455 || way % 2 != 0) begin
            fail($sformatf("ERR_STATUS reads %h after a correctable error in set 455 of slice 6", data));
          end
          csr_write(REG_ERR_STATUS, 32'h1);
        end
        set_fault(1'b1, 8'hC7, 7'(42 + 64 * half), 1'b0, 1'b1, 7'(41 + 64 * half), 1'b0);
        model.lose_line(lost, cycle);
        single(1, lost, 5, OP_READ, txn);
        drain();
        set_fault(1'b0);
        model.count(6, ECC_UNCORRECTABLE, 1, 1);
        csr_read(REG_ERR_STATUS, data);
        note($sformatf("ERR_STATUS %h after a double-bit error", data));
        if (data[2:0] !== 3'b011 || data[6:4] != 3'd6 || data[18:10] != 9'd455 || int'(data[22:20]) % 2 != half ||
            (way >= 0 && int'(data[22:20]) != way)) begin
          fail($sformatf("ERR_STATUS reads %h after a double-bit error in set 455 of slice 6", data));
        end
        csr_write(REG_ERR_STATUS, 32'h1);

        // The cleared way stays invalid
        single(0, lost, 63, OP_WRITE, txn);
        drain();
        check_counters();
        csr_expect(REG_ERR_STATUS, 32'h0, 32'hFFFF_FFFF, "ERR_STATUS after the cleared way was written");
      end
    endtask

    // ==========================================================================
    // Run 7: tracker
    // ==========================================================================


    // Crowded tracker of one slice
    // Each slice takes the same sequence, because its tracker, write queue
    // and broadcast slot are its own.
    task automatic crowd_slice(input int slice);
      logic [45:0]    full[$];
      logic [45:0]    spread[$];
      logic [45:0]    lock = line_in(slice, 376);
      logic [8:0]     handles[$];
      int             waiters[$];
      int             misses[$];
      int             txn = 0;
      decision_word_t d;

      // Owners of a full set and of six sets of bank 0
      for (int i = 0; i < WAYS; i++) begin
        full.push_back(line_in(slice, 100));
        enqueue(i % 2, full[i], 40 + i, OP_WRITE, txn);
      end
      for (int i = 0; i < 6; i++) begin
        spread.push_back(line_in(slice, 110 + i));
        enqueue(i % 2, spread[i], 50 + i, OP_WRITE, txn);
      end
      drain(30000);

      // Tag writes queued behind lookups of their bank
      repeat (3) begin
        foreach (spread[i]) enqueue(i % 2, spread[i], other_core(model.owner_of(spread[i])), OP_WRITE, txn);
        drain();
      end

      // Replays that become ready together
      // Four writes wait behind open transfers of one set, on alternate
      // ports. Their DONEs arrive in consecutive cycles, so that each replay
      // waits on the set while the next entry is already ready.
      for (int i = 0; i < 4; i++) begin
        hold_line[64'(full[i])] = 1'b1;
        single(0, full[i], other_core(model.owner_of(full[i])), OP_WRITE, txn);
        handles.push_back(seen[txn * 8 + int'(SNOOP_UNIQUE)].handle);
      end
      for (int i = 0; i < 4; i++) begin
        enqueue(i % 2, full[i], other_core(model.owner_of(full[i])), OP_WRITE, txn);
        waiters.push_back(txn);
      end
      foreach (waiters[i]) wait_accepted(i % 2, waiters[i]);
      repeat (40) @(posedge clk);
      foreach (waiters[i]) if (decided(i % 2, waiters[i])) fail("a write was decided while its line's transfer was open");
      hold_line.delete();
      foreach (handles[i]) void'(send_held_done(handles[i]));
      foreach (waiters[i]) wait_decision(i % 2, waiters[i], SNOOP_UNIQUE, d, 600);
      drain();

      // Write misses waiting for the broadcast slot
      // The slot stays busy with the acknowledgments held, while fourteen
      // requests wait behind its line. Four write misses to the full set,
      // which has idle ways, then take the entries above them and must wait
      // for the slot. The waiters behind the line are released last, one
      // entry at a time.
      waiters.delete();
      hold_all_acks = 1'b1;
      hold_line[64'(lock)] = 1'b1;
      enqueue(0, lock, 1, OP_WRITE, txn);
      wait_decision(0, txn, BCAST_INV, d);
      for (int i = 0; i < 14; i++) begin
        enqueue(i % 2, lock, 2 + i, OP_WRITE, txn);
        waiters.push_back(txn);
      end
      foreach (waiters[i]) wait_accepted(i % 2, waiters[i]);
      for (int i = 0; i < 4; i++) begin
        enqueue(i % 2, line_in(slice, 100), 30 + i, OP_WRITE, txn);
        misses.push_back(txn);
      end
      foreach (misses[i]) wait_accepted(i % 2, misses[i]);
      repeat (100) @(posedge clk);
      foreach (misses[i]) if (decided(i % 2, misses[i])) fail("a write miss was decided while its broadcast slot was busy");
      foreach (waiters[i]) if (decided(i % 2, waiters[i])) fail("a write was decided while its line's broadcast was open");
      hold_all_acks = 1'b0;
      release_acks();
      foreach (misses[i]) wait_decision(i % 2, misses[i], GRANT, d, 3000);
      hold_line.delete();
      release_dones();
      foreach (waiters[i]) wait_first(i % 2, waiters[i], 3000);
      drain(30000);
      probe(full);
    endtask

    // Wake-ups for a freed broadcast slot
    // The slot frees in cycle f, and one waiting write miss is woken per
    // cycle until the first one woken takes the slot. That miss is ready in
    // f + 1, leaves the registered replay choice for P1 in f + 2 and takes
    // the slot at P3 in f + 4, so at most five misses are woken. A miss
    // woken after it finds the slot taken, and is back in its entry only
    // after f + 4. No new write miss is sent meanwhile, so the take is one
    // of these replays.
    task automatic wake_in_turn(input int slice);
      localparam int WAKE_CYCLES = 5;
      int             misses[$];
      int             taken = 0;
      int             txn = 0;
      logic [31:0]    count_start = '0;
      logic [31:0]    count_end = '0;
      decision_word_t d;

      // Slot taken, acknowledgments held
      hold_all_acks = 1'b1;
      enqueue(0, line_in(slice, 420), 1, OP_WRITE, txn);
      wait_decision(0, txn, BCAST_INV, d);

      // Waiting misses
      // The last one finds the two entries that P1 reserves for a new
      // request, and leaves one for the replays.
      for (int i = 0; i < model.tracker_entries - 2; i++) begin
        enqueue(i % 2, line_in(slice, 421 + i), 2 + i, OP_WRITE, txn);
        misses.push_back(txn);
      end
      foreach (misses[i]) wait_accepted(i % 2, misses[i]);
      repeat (40) @(posedge clk);
      foreach (misses[i]) if (decided(i % 2, misses[i])) fail("a write miss was decided while its broadcast slot was busy");

      // One freeing at a time
      // The acknowledgments of each new broadcast stay held, so the slot
      // frees once per round.
      for (int round = 0; round < misses.size(); round++) begin
        int     waiting = misses.size() - round;
        int     bound = waiting < WAKE_CYCLES ? waiting : WAKE_CYCLES;
        longint lookups = 0;
        csr_read(counter_address(slice, LOOKUPS), count_start);
        release_acks();
        taken = round;
        for (int waited = 0; taken == round && waited < 600; waited++) begin
          @(posedge clk);
          taken = 0;
          foreach (misses[i]) if (has_decision(i % 2, misses[i], BCAST_INV)) taken++;
        end
        repeat (64) @(posedge clk);
        taken = 0;
        foreach (misses[i]) if (has_decision(i % 2, misses[i], BCAST_INV)) taken++;
        csr_read(counter_address(slice, LOOKUPS), count_end);
        lookups = longint'(count_end - count_start);
        if (round == 0) begin
          note($sformatf("slice %0d: %0d lookups at the first freeing of the broadcast slot with %0d misses waiting",
                         slice, lookups, waiting));
        end
        if (taken != round + 1) begin
          fail($sformatf("slice %0d: %0d write misses took the broadcast slot at freeing %0d, expected 1",
                         slice, taken - round, round));
          break;
        end
        if (lookups < 1 || lookups > bound) begin
          fail($sformatf("slice %0d: %0d lookups at freeing %0d of the broadcast slot with %0d misses waiting, expected 1 to %0d",
                         slice, lookups, round, waiting, bound));
        end
      end

      // Remaining broadcasts
      hold_all_acks = 1'b0;
      release_acks();
      foreach (misses[i]) wait_decision(i % 2, misses[i], GRANT, d, 3000);
      drain(30000);
    endtask

    task automatic test_tracker();
      logic [45:0]    lock = '0;
      logic [45:0]    lines[$];
      logic [45:0]    others[$];
      int             txns[$];
      int             ports[$];
      int             txn = 0;
      int             owner = 0;
      int             next_owner = 0;
      decision_word_t d;
      decision_word_t grant;
      logic [8:0]     open_handle = '0;
      int             reused = 0;

      done_delay_max = 4;
      ack_delay_max  = 1;

      // Case (a), freed entry reused for another line
      // Counterexample "Held request linked to an entry reused by another line"
      begin
        logic [45:0] first  = line_in(TRACKER_SLICE, 160);
        logic [45:0] second = line_in(TRACKER_SLICE, 170);
        int first_owner  = 20;
        int second_owner = 21;
        own_line(first, first_owner);
        own_line(second, second_owner);
        reused = 0;
        for (int offset = -10; offset <= 6; offset++) begin
          int          txn_x = 0;
          int          txn_r = 0;
          int          core = 0;
          logic [8:0]  first_handle = '0;
          hold_line[64'(first)]  = 1'b1;
          hold_line[64'(second)] = 1'b1;
          core = other_core(first_owner);
          single(0, first, core, OP_WRITE, txn);
          first_owner  = core;
          first_handle = seen[txn * 8 + int'(SNOOP_UNIQUE)].handle;
          core = other_core(second_owner);
          enqueue(0, second, core, OP_WRITE, txn_x, 12);
          second_owner = core;
          core = other_core(first_owner);
          enqueue(0, first, core, OP_WRITE, txn_r, 12);
          first_owner = core;
          repeat (12 + offset) @(posedge clk);
          hold_line.delete(64'(first));
          void'(send_held_done(first_handle));
          wait_decision(0, txn_x, SNOOP_UNIQUE, d, 300);
          if (d.handle == first_handle) reused++;
          wait_first(0, txn_r, 300);
          if (!decided(0, txn_r)) fail("a request was captured by an entry reused for another line");
          hold_line.delete();
          release_dones();
          drain();
        end
        note($sformatf("entry reuse for another line seen in %0d of 17 timings", reused));
      end

      // Case (b), tracker filled behind one transfer
      lock = line_in(TRACKER_SLICE, 77);
      hold_line[64'(lock)] = 1'b1;
      enqueue(0, lock, 1, OP_WRITE, txn);
      wait_decision(0, txn, GRANT, grant);
      for (int i = 0; i < model.tracker_entries + 6; i++) begin
        enqueue(0, lock, 2 + i, i % 3 == 0 ? OP_READ : OP_WRITE, txn);
        txns.push_back(txn);
      end
      repeat (100) @(posedge clk);
      for (int i = 0; i < 16; i++) begin
        logic [45:0] line = line_in((TRACKER_SLICE + 1 + i % 7) % SLICES, $urandom_range(511));
        enqueue(1, line, 1, OP_READ, txn);
        ports.push_back(txn);
        others.push_back(line);
      end
      repeat (300) @(posedge clk);
      foreach (txns[i]) if (decided(0, txns[i])) fail("a request to a line with an open transfer was decided");

      // DONE for an entry that waits or is free, with the tracker full
      send_completion(CMP_DONE, {3'(TRACKER_SLICE), 6'((int'(grant.handle[5:0]) + 1) % model.tracker_entries)}, 0);
      repeat (40) @(posedge clk);
      foreach (txns[i]) if (decided(0, txns[i])) fail("a DONE for a waiting entry released a request");
      foreach (ports[i]) if (!decided(1, ports[i])) fail("port 1 stalled while the tracker of another slice was full");
      hold_line.delete();
      release_dones();
      drain();

      // Case (c), DONE timed against a same-line request
      // Counterexample "Completion in the cycle that links a held request"
      lock = line_in(TRACKER_SLICE, 150);
      own_line(lock, 1);
      owner = 1;
      hold_line[64'(lock)] = 1'b1;
      next_owner = other_core(owner);
      enqueue(0, lock, next_owner, OP_WRITE, txn);
      wait_decision(0, txn, SNOOP_UNIQUE, d);
      owner = next_owner;
      open_handle = d.handle;
      for (int offset = -10; offset <= 14; offset++) begin
        int port = (offset + 10) % 2;
        next_owner = other_core(owner);
        enqueue(port, lock, next_owner, OP_WRITE, txn, 12);
        repeat (12 + offset) @(posedge clk);
        if (!send_held_done(open_handle)) fail("held DONE missing");
        wait_decision(port, txn, SNOOP_UNIQUE, d, 400);
        owner = next_owner;
        open_handle = d.handle;
      end
      hold_line.delete();
      release_dones();
      drain();

      // Case (d), full set under transfers
      begin
        logic [45:0] set_lines[$];
        logic [45:0] waiting_line = line_in(TRACKER_SLICE, 211);
        logic [8:0]  handles[$];
        int          victim = 3;
        for (int i = 0; i < WAYS; i++) begin
          set_lines.push_back(line_in(TRACKER_SLICE, 211));
          own_line(set_lines[i], 40 + i, i % 2);
        end
        foreach (set_lines[i]) begin
          hold_line[64'(set_lines[i])] = 1'b1;
          single(i % 2, set_lines[i], 50 + i, OP_WRITE, txn);
          handles.push_back(seen[((i % 2) * 256 + txn) * 8 + int'(SNOOP_UNIQUE)].handle);
        end
        enqueue(1, waiting_line, 60, OP_WRITE, txn);
        wait_accepted(1, txn);
        repeat (200) @(posedge clk);
        if (decided(1, txn)) fail("a write miss was decided while every way of its set was busy");
        hold_line.delete(64'(set_lines[victim]));
        void'(send_held_done(handles[victim]));
        wait_decision(1, txn, BACK_INV, d, 400);
        if (d.line != set_lines[victim]) fail("the write miss evicted a busy way");
        hold_line.delete();
        release_dones();
        drain();
      end

      // Case (e), waiters with every slot busy
      begin
        logic [45:0] slot_lines[$];
        hold_all_acks = 1'b1;
        for (int s = 0; s < SLICES; s++) begin
          slot_lines.push_back(line_in(s, 400 + s));
          enqueue(s % 2, slot_lines[s], 10 + s, OP_WRITE, txn);
        end
        repeat (60) @(posedge clk);
        lock = slot_lines[TRACKER_SLICE];
        txns.delete();
        ports.delete();
        for (int i = 0; i < 20; i++) begin
          logic [3:0] opcode = i % 3 == 0 ? OP_READ : i % 3 == 1 ? OP_WRITE : OP_RELEASE;
          enqueue(i % 2, lock, 20 + i, opcode, txn);
          txns.push_back(txn);
          ports.push_back(i % 2);
        end
        enqueue(0, line_in(5, 401), 33, OP_WRITE, txn);
        repeat (300) @(posedge clk);
        foreach (txns[i]) if (decided(ports[i], txns[i])) fail("a waiter on a line with an open broadcast was decided");
        hold_all_acks = 1'b0;
        release_acks();
        drain(30000);
        probe(slot_lines);
      end

      // Case (f), woken request keeps its way
      // Counterexample "Woken request whose line is evicted before it replays"
      // Counterexample "Set waiter evicts a line whose request has just been woken"
      // Seven ways of the set stay busy. The target line's transfer holds a
      // read of it, and its DONE is timed against a write miss to the set,
      // which must not evict the target before that read has been decided.
      // At the two latest timings the write miss already waits on the set.
      begin
        logic [45:0] set_lines[$];
        logic [45:0] target = '0;
        logic [8:0]  target_handle = '0;
        int          read_txn = 0;
        int          write_txn = 0;
        for (int i = 0; i < WAYS; i++) begin
          set_lines.push_back(line_in(TRACKER_SLICE, 230));
          own_line(set_lines[i], 40 + i, i % 2);
        end
        for (int i = 1; i < WAYS; i++) begin
          hold_line[64'(set_lines[i])] = 1'b1;
          single(i % 2, set_lines[i], 50 + i, OP_WRITE, txn);
        end
        target = set_lines[0];
        for (int offset = -6; offset <= 40; offset += offset < 8 ? 1 : 16) begin
          logic [45:0] newcomer = line_in(TRACKER_SLICE, 230);
          int          next_owner = other_core(model.owner_of(target));
          hold_line[64'(target)] = 1'b1;
          single(0, target, next_owner, OP_WRITE, txn);
          target_handle = seen[txn * 8 + int'(SNOOP_UNIQUE)].handle;
          enqueue(0, target, next_owner, OP_READ, read_txn);
          wait_accepted(0, read_txn);
          repeat (20) @(posedge clk);
          if (decided(0, read_txn)) fail("a read was decided while its line's transfer was open");
          enqueue(0, newcomer, 61, OP_WRITE, write_txn, 12);
          repeat (12 + offset) @(posedge clk);
          hold_line.delete(64'(target));
          void'(send_held_done(target_handle));
          wait_first(0, read_txn, 400);
          wait_decision(0, write_txn, BACK_INV, d, 400);
          if (d.line != target) fail("the write miss evicted a way other than the only idle one");
          if (seen_cycle[write_txn * 8 + int'(BACK_INV)] <= first_at[read_txn]) begin
            fail("a line was evicted before the read woken by its completion was decided");
          end
          wait_decision(0, write_txn, GRANT, d, 600);
          repeat (30) @(posedge clk);
          target = newcomer;
        end
        hold_line.delete();
        release_dones();
        drain();
      end

      // Case (g), write misses to full sets with two entries free
      // Each write miss to a full set needs two entries, so three of them in
      // consecutive cycles must wait for entries instead of overfilling.
      begin
        logic [45:0] holders[$];
        logic [45:0] crowded[$];
        int          misses[$];
        int          free_entries = 2;
        for (int i = 0; i < model.tracker_entries - free_entries; i++) begin
          holders.push_back(line_in(TRACKER_SLICE, 260 + i));
          enqueue(i % 2, holders[i], 30, OP_WRITE, txn);
        end
        for (int k = 0; k < 3; k++) begin
          for (int i = 0; i < WAYS; i++) begin
            crowded.push_back(line_in(TRACKER_SLICE, 300 + k));
            enqueue(i % 2, crowded[$], 20 + i, OP_WRITE, txn);
          end
        end
        drain(30000);
        foreach (holders[i]) begin
          hold_line[64'(holders[i])] = 1'b1;
          single(i % 2, holders[i], 31, OP_READ, txn);
        end
        for (int k = 0; k < 3; k++) begin
          enqueue(k % 2, line_in(TRACKER_SLICE, 300 + k), 40 + k, OP_WRITE, txn);
          misses.push_back(txn);
        end
        repeat (200) @(posedge clk);
        for (int k = 0; k < 3; k++) wait_first(k % 2, misses[k], 3000);
        hold_line.delete();
        release_dones();
        drain(30000);
        probe(crowded);
      end

      // Case (h), replay takes the way its own entry records
      // Counterexample "Replay blocked by the way it took over"
      // Seven ways of the set stay busy. The owner releases the eighth, and a
      // write of that line waits behind the WRITEBACK. Once its DONE arrives,
      // the write must take the cleared way, which its own entry now records.
      begin
        logic [45:0] set_lines[$];
        logic [8:0]  release_handle = '0;
        int          write_txn = 0;
        for (int i = 0; i < WAYS; i++) begin
          set_lines.push_back(line_in(TRACKER_SLICE, 240));
          own_line(set_lines[i], 40 + i, i % 2);
        end
        for (int i = 1; i < WAYS; i++) begin
          hold_line[64'(set_lines[i])] = 1'b1;
          single(i % 2, set_lines[i], 50 + i, OP_WRITE, txn);
        end
        hold_line[64'(set_lines[0])] = 1'b1;
        single(0, set_lines[0], 40, OP_RELEASE, txn);
        release_handle = seen[txn * 8 + int'(WRITEBACK)].handle;
        hold_line.delete(64'(set_lines[0]));
        enqueue(0, set_lines[0], 2, OP_WRITE, write_txn);
        wait_accepted(0, write_txn);
        repeat (40) @(posedge clk);
        if (decided(0, write_txn)) fail("a write was decided while its line's WRITEBACK was open");
        void'(send_held_done(release_handle));
        wait_decision(0, write_txn, GRANT, d, 600);
        hold_line.delete();
        release_dones();
        drain();
      end

      // Case (i), request behind an eviction
      // The victim entry is the highest free one. A read of the victim line
      // waits behind the BACK_INV and must be woken by its DONE.
      begin
        logic [45:0] set_lines[$];
        logic [45:0] newcomer = line_in(TRACKER_SLICE, 250);
        logic [45:0] victim = '0;
        logic [8:0]  victim_handle = '0;
        int          read_txn = 0;
        int          write_txn = 0;
        for (int i = 0; i < WAYS; i++) begin
          set_lines.push_back(line_in(TRACKER_SLICE, 250));
          own_line(set_lines[i], 40 + i, i % 2);
        end
        hold_all_dones = 1'b1;
        enqueue(0, newcomer, 62, OP_WRITE, write_txn);
        wait_decision(0, write_txn, BACK_INV, d, 400);
        victim        = d.line;
        victim_handle = d.handle;
        enqueue(1, victim, 63, OP_READ, read_txn);
        wait_accepted(1, read_txn);
        repeat (40) @(posedge clk);
        if (decided(1, read_txn)) fail("a read of an evicted line was decided before the BACK_INV completed");
        void'(send_held_done(victim_handle));
        wait_first(1, read_txn, 400);
        hold_all_dones = 1'b0;
        release_dones();
        drain();
      end

      // Case (j), only idle way of a full set, each way in turn
      // Seven transfers hold their ways, and a write miss must evict the
      // eighth line at once. The newcomer then stands in for it. Transfers
      // in other sets take the low entries first, so that the set's own
      // records sit in the middle of the tracker.
      begin
        logic [45:0] set_lines[$];
        logic [45:0] fillers[$];
        for (int i = 0; i < WAYS; i++) begin
          set_lines.push_back(line_in(TRACKER_SLICE, 270));
          own_line(set_lines[i], 40 + i, i % 2);
        end
        for (int i = 0; i < WAYS - 1; i++) begin
          fillers.push_back(line_in(TRACKER_SLICE, 280 + i));
          own_line(fillers[i], 50 + i, i % 2);
        end
        for (int k = 0; k < WAYS; k++) begin
          logic [45:0] newcomer = line_in(TRACKER_SLICE, 270);
          int          write_txn = 0;
          foreach (fillers[i]) begin
            hold_line[64'(fillers[i])] = 1'b1;
            single(i % 2, fillers[i], other_core(model.owner_of(fillers[i])), OP_WRITE, txn);
          end
          for (int i = 0; i < WAYS; i++) begin
            if (i == k) continue;
            hold_line[64'(set_lines[i])] = 1'b1;
            single(i % 2, set_lines[i], other_core(model.owner_of(set_lines[i])), OP_WRITE, txn);
          end
          enqueue(k % 2, newcomer, 61, OP_WRITE, write_txn);
          wait_decision(k % 2, write_txn, BACK_INV, d, 400);
          if (has_decision(k % 2, write_txn, BACK_INV) && d.line != set_lines[k]) begin
            fail($sformatf("the write miss evicted %h, not the only idle line %h", d.line, set_lines[k]));
          end
          wait_decision(k % 2, write_txn, GRANT, d, 600);
          set_lines[k] = newcomer;
          hold_line.delete();
          release_dones();
          drain();
        end
      end

      // Case (k), DONE of a tail entry that once had a successor
      // Entries below k are held by transfers. Entry k serves line x and
      // links a waiter in entry k+1. Both are then freed, and entry k is
      // taken again by x as a tail while entry k+1 waits behind line 0.
      // The DONE of entry k must not wake that waiter.
      begin
        logic [45:0] held[$];
        logic [45:0] x = line_in(TRACKER_SLICE, 330);
        for (int i = 0; i < model.tracker_entries - 2; i++) begin
          held.push_back(line_in(TRACKER_SLICE, 340 + i));
          enqueue(i % 2, held[i], 30 + i % 8, OP_WRITE, txn);
        end
        enqueue(0, x, 29, OP_WRITE, txn);
        drain(30000);
        for (int k = 1; k <= model.tracker_entries - 2; k++) begin
          logic [8:0] x_handle = '0;
          int         wait_txn = 0;
          for (int i = 0; i < k; i++) begin
            hold_line[64'(held[i])] = 1'b1;
            single(i % 2, held[i], other_core(model.owner_of(held[i])), OP_WRITE, txn);
          end
          hold_line[64'(x)] = 1'b1;
          single(0, x, other_core(model.owner_of(x)), OP_WRITE, txn);
          x_handle = seen[txn * 8 + int'(SNOOP_UNIQUE)].handle;
          enqueue(1, x, other_core(model.owner_of(x)), OP_WRITE, wait_txn);
          wait_accepted(1, wait_txn);
          repeat (20) @(posedge clk);
          void'(send_held_done(x_handle));
          wait_decision(1, wait_txn, SNOOP_UNIQUE, d, 400);
          void'(send_held_done(d.handle));
          repeat (20) @(posedge clk);
          single(0, x, other_core(model.owner_of(x)), OP_WRITE, txn);
          x_handle = seen[txn * 8 + int'(SNOOP_UNIQUE)].handle;
          enqueue(1, held[0], other_core(model.owner_of(held[0])), OP_WRITE, wait_txn);
          wait_accepted(1, wait_txn);
          repeat (20) @(posedge clk);
          void'(send_held_done(x_handle));
          repeat (60) @(posedge clk);
          if (decided(1, wait_txn)) fail("a waiter was woken by the DONE of another line's entry");
          hold_line.delete();
          release_dones();
          drain();
        end
      end

      // Case (l), crowded tracker in every slice
      for (int s = 0; s < SLICES; s++) crowd_slice(s);

      // Case (m), one wake-up per cycle for a freed broadcast slot
      for (int s = 0; s < SLICES; s++) wake_in_turn(s);

      // Case (n), replay whose own way holds another line
      // Counterexample "Replay blocked by the way it took over"
      // Seven ways of the set stay busy, and a write miss evicts the eighth
      // line. A write of that line waits behind the BACK_INV and takes over
      // its way, which by then holds the newcomer with no entry open. The
      // replay must evict the newcomer, since every other way is busy.
      begin
        logic [45:0] set_lines[$];
        logic [45:0] newcomer = line_in(TRACKER_SLICE, 290);
        logic [8:0]  victim_handle = '0;
        int          miss_txn = 0;
        int          write_txn = 0;
        for (int i = 0; i < WAYS; i++) begin
          set_lines.push_back(line_in(TRACKER_SLICE, 290));
          own_line(set_lines[i], 40 + i, i % 2);
        end
        for (int i = 1; i < WAYS; i++) begin
          hold_line[64'(set_lines[i])] = 1'b1;
          single(i % 2, set_lines[i], 50 + i, OP_WRITE, txn);
        end

        // Eviction held open
        hold_line[64'(set_lines[0])] = 1'b1;
        enqueue(0, newcomer, 61, OP_WRITE, miss_txn);
        wait_decision(0, miss_txn, BACK_INV, d, 400);
        if (d.line != set_lines[0]) fail("the write miss evicted a busy way");
        victim_handle = d.handle;
        enqueue(1, set_lines[0], 2, OP_WRITE, write_txn);
        wait_accepted(1, write_txn);

        // Newcomer's entry freed first
        // Its DONE is not held. The entry must be freed before the replay,
        // or it still records the way and its DONE wakes the write.
        wait_decision(0, miss_txn, GRANT, d, 600);
        repeat (40) @(posedge clk);
        if (model.line_busy(newcomer)) fail("the newcomer's entry was still open before the replay");
        if (decided(1, write_txn)) fail("a write of an evicted line was decided before the BACK_INV completed");

        // Replay
        void'(send_held_done(victim_handle));
        wait_decision(1, write_txn, BACK_INV, d, 400);
        if (has_decision(1, write_txn, BACK_INV) && d.line != newcomer) begin
          fail($sformatf("the replay evicted %h, not %h in the way its entry took over", d.line, newcomer));
        end
        wait_decision(1, write_txn, GRANT, d, 600);
        hold_line.delete();
        release_dones();
        drain();
      end

      // DONE for a free entry
      send_completion(CMP_DONE, {3'(TRACKER_SLICE), 6'd7}, 0);
      drain();

      // Every entry that PARAM counts has been used
      if (model.highest_entry[TRACKER_SLICE] != model.tracker_entries - 1) begin
        fail($sformatf("PARAM gives %0d tracker entries, but the highest entry used in slice %0d is %0d",
                       model.tracker_entries, TRACKER_SLICE, model.highest_entry[TRACKER_SLICE]));
      end
      check_counters();
      probe(others);
      check_counters();
    endtask

    // ==========================================================================
    // Run 8: back-pressure on the decision ports
    // ==========================================================================

    task automatic test_backpressure();
      int             txn = 0;
      decision_word_t d;
      logic [45:0]    set_lines[$];
      logic [45:0]    line = '0;
      int             stalled_txn = 0;

      // Long stalls in mixed traffic
      make_hot_lines(96, 96, 3);
      ready_percent = '{60, 60};
      fork
        run_traffic(2400);
        begin
          repeat (300) @(posedge clk);
          ready_low_until[0] = cycle + 250;
          repeat (500) @(posedge clk);
          ready_low_until[0] = cycle + 180;
          ready_low_until[1] = cycle + 180;
          repeat (500) @(posedge clk);
          ready_low_until[1] = cycle + 300;
        end
      join
      ready_percent = '{100, 100};
      drain();

      // Eviction behind a stalled port
      for (int i = 0; i < WAYS; i++) begin
        set_lines.push_back(line_in(4, 33));
        own_line(set_lines[i], i, i % 2);
      end
      ready_low_until[0] = cycle + 400;
      line = line_in(4, 33);
      enqueue(0, line, 20, OP_WRITE, stalled_txn);
      for (int i = 0; i < 12; i++) enqueue(0, line_in(i % SLICES, 50 + i), 21, OP_READ, txn);
      repeat (300) @(posedge clk);
      if (decided(0, stalled_txn)) fail("a decision left port 0 while dec0_ready was low");
      wait_decision(0, stalled_txn, BACK_INV, d, 600);
      wait_decision(0, stalled_txn, BCAST_INV, d, 600);
      drain();

      // Ninth write miss, duplicate INV_ACK
      hold_all_acks = 1'b1;
      for (int s = 0; s < SLICES; s++) enqueue(s % 2, line_in(s, 60 + s), 30 + s, OP_WRITE, txn);
      repeat (80) @(posedge clk);
      ready_low_until[1] = cycle + 150;
      enqueue(1, line_in(2, 70), 40, OP_WRITE, stalled_txn);
      repeat (200) @(posedge clk);
      if (decided(1, stalled_txn)) fail("a ninth write miss was decided with every broadcast slot busy");
      hold_all_acks = 1'b0;
      send_completion(CMP_INV_ACK, held_acks[0].handle, int'(held_acks[0].core));
      send_completion(CMP_INV_ACK, held_acks[1].handle, int'(held_acks[1].core));
      release_acks();
      wait_decision(1, stalled_txn, GRANT, d, 4000);
      drain();
      probe(set_lines);
      finish_traffic_checks();
    endtask

    // ==========================================================================
    // Run 9: ordering on one line
    // ==========================================================================

    task automatic same_cycle(input logic [45:0] line, input int core0, input logic [3:0] opcode0,
                              input int core1, input logic [3:0] opcode1);
      int txn0 = 0;
      int txn1 = 0;
      drain();
      enqueue(0, line, core0, opcode0, txn0, 2);
      enqueue(1, line, core1, opcode1, txn1, 2);
      wait_accepted(0, txn0);
      wait_accepted(1, txn1);
      drain();
    endtask

    task automatic test_ordering();
      logic [45:0]    line = '0;
      logic [8:0]     handle = '0;
      int             txn = 0;
      int             read_txn = 0;
      int             write_txn = 0;
      decision_word_t d;
      longint         done_cycle = 0;
      int             other_txn = 0;
      logic [31:0]    errors_before = '0;
      logic [31:0]    errors_after = '0;

      // Read held behind a stalled WRITEBACK
      // Counterexample "Owner release without a tracker entry"
      line = line_in(1, 12);
      own_line(line, 4);
      ready_low_until[0] = cycle + 200;
      hold_line[64'(line)] = 1'b1;
      enqueue(0, line, 4, OP_RELEASE, txn);
      wait_accepted(0, txn);
      repeat (30) @(posedge clk);
      enqueue(1, line, 9, OP_READ, read_txn);
      wait_accepted(1, read_txn);
      wait_decision(0, txn, WRITEBACK, d, 600);
      handle = d.handle;
      repeat (60) @(posedge clk);
      if (decided(1, read_txn)) fail("a read was decided before the WRITEBACK of its line completed");
      hold_line.delete();
      void'(send_held_done(handle));
      wait_first(1, read_txn);
      done_cycle = done_sent_at[int'(handle)];
      if (first_at[256 + read_txn] <= done_cycle) fail("the read left before the WRITEBACK's DONE arrived");
      if (!has_decision(1, read_txn, MEM_READ)) fail("the read after the WRITEBACK did not go to memory");
      drain();

      // Read miss, then write miss
      // Counterexample "Read fill kept after an invalidate"
      // The BCAST_INV may pass the MEM_READ, which must still be a miss. The
      // reader's copy is the home side's concern, and its next read snoops
      // the new owner.
      for (int stall = 0; stall < 2; stall++) begin
        line = line_in(6, 30 + stall);
        if (stall != 0) ready_low_until[0] = cycle + 40;
        enqueue(0, line, 3, OP_READ, read_txn);
        enqueue(0, line, 7, OP_WRITE, write_txn);
        wait_decision(0, write_txn, BCAST_INV, d, 600);
        wait_decision(0, read_txn, MEM_READ, d, 600);
        drain();
        single(1, line, 3, OP_READ, txn);
        if (!has_decision(1, txn, SNOOP_SHARED)) fail("the reader's next read did not snoop the new owner");
        drain();
      end

      // Read miss and write miss released together
      line = line_in(5, 44);
      own_line(line, 21);
      hold_line[64'(line)] = 1'b1;
      single(1, line, 21, OP_RELEASE, txn);
      handle = seen[(256 + txn) * 8 + int'(WRITEBACK)].handle;
      hold_line.delete();
      enqueue(0, line, 22, OP_READ, read_txn);
      enqueue(0, line, 23, OP_WRITE, write_txn);
      wait_accepted(0, write_txn);
      ready_low_until[0] = cycle + 150;
      for (int i = 0; i < 3; i++) enqueue(0, line_in(5, 60 + i), 24, OP_READ, txn);
      repeat (20) @(posedge clk);
      void'(send_held_done(handle));
      wait_decision(0, write_txn, BCAST_INV, d, 800);
      wait_decision(0, read_txn, MEM_READ, d, 800);
      drain();

      // Reads on both sides of a write miss
      // Counterexample "Invalidate answer held until the fill"
      // Every acknowledgment is sent at once, so the write completes first
      // and the later read replays behind it.
      line = line_in(7, 63);
      enqueue(0, line, 1, OP_READ, read_txn);
      enqueue(0, line, 2, OP_WRITE, write_txn);
      enqueue(0, line, 0, OP_READ, txn);
      enqueue(1, line, 4, OP_READ, other_txn, 3);
      wait_decision(0, write_txn, GRANT, d, 800);
      wait_decision(0, read_txn, MEM_READ, d, 800);
      wait_first(0, txn, 800);
      wait_first(1, other_txn, 800);
      if (first_at[txn] <= seen_cycle[write_txn * 8 + int'(GRANT)]) begin
        fail("a read behind a write miss was decided before the GRANT");
      end
      drain();

      // Duplicate acknowledgment in one use of a slot
      // Counterexample "Duplicate invalidate acknowledgment counted"
      line = line_in(2, 61);
      csr_read(REG_PROTO_ERR, errors_before);
      hold_all_acks = 1'b1;
      enqueue(0, line, 1, OP_READ, read_txn);
      enqueue(0, line, 2, OP_WRITE, write_txn);
      wait_decision(0, write_txn, BCAST_INV, d, 600);
      held_acks.delete();
      handle = d.handle;
      for (int c = 0; c < CORES; c++) begin
        if (c != 2) send_completion(CMP_INV_ACK, handle, c);
        if (c == 1) send_completion(CMP_INV_ACK, handle, c);
      end
      repeat (120) @(posedge clk);
      if (has_decision(0, write_txn, GRANT)) fail("a GRANT left with one acknowledgment counted twice and one missing");
      send_completion(CMP_INV_ACK, handle, 2);
      wait_decision(0, write_txn, GRANT, d, 300);
      hold_all_acks = 1'b0;
      drain();
      csr_read(REG_PROTO_ERR, errors_after);
      if (errors_after != errors_before + 1) begin
        fail($sformatf("PROTO_ERR rose from %0d to %0d for one duplicate acknowledgment", errors_before, errors_after));
      end

      // Same line on both ports in one cycle
      for (int round = 0; round < 3; round++) begin
        line = line_in(round * 3 % SLICES, 50 + round);
        same_cycle(line, 10, OP_READ, 11, OP_READ);
        same_cycle(line, 10, OP_WRITE, 11, OP_WRITE);
        same_cycle(line, model.owner_of(line), OP_READ, 12, OP_WRITE);
        same_cycle(line, 13, OP_READ, 14, OP_WRITE);
        same_cycle(line, model.owner_of(line), OP_RELEASE, 15, OP_READ);
        same_cycle(line, 16, OP_WRITE, 17, OP_RELEASE);
        same_cycle(line, model.owner_of(line), OP_RELEASE, model.owner_of(line), OP_WRITE);
      end
      drain();

      // Duplicate acknowledgment reaching a reused slot
      // Counterexample "Duplicate acknowledgment reaching a reused broadcast slot"
      // The GRANT of the first use waits at a stalled dec0, and the next write
      // miss of the slice must not take the slot before it has left. The
      // duplicate of the first use's last answer then arrives in the second
      // use and is dropped by its use bit, as is an answer to the idle slot.
      begin
        logic [45:0] first  = line_in(3, 62);
        logic [45:0] second = line_in(3, 62);
        logic [8:0]  first_handle = '0;
        csr_read(REG_PROTO_ERR, errors_before);
        hold_all_acks = 1'b1;
        enqueue(0, first, 1, OP_WRITE, write_txn);
        wait_decision(0, write_txn, BCAST_INV, d, 600);
        held_acks.delete();
        first_handle = d.handle;
        ready_low_until[0] = cycle + 160;
        for (int c = 0; c < CORES; c++) if (c != 1) send_completion(CMP_INV_ACK, first_handle, c);
        send_completion(CMP_INV_ACK, first_handle, 1);
        enqueue(1, second, 1, OP_WRITE, other_txn);
        wait_decision(0, write_txn, GRANT, d, 400);
        wait_decision(1, other_txn, BCAST_INV, d, 400);
        held_acks.delete();
        handle = d.handle;
        if (seen_cycle[(256 + other_txn) * 8 + int'(BCAST_INV)] <= seen_cycle[write_txn * 8 + int'(GRANT)]) begin
          fail("a broadcast slot was reused before its GRANT had left the decision port");
        end
        if (handle[0] == first_handle[0]) fail("the use bit of a broadcast slot did not toggle");
        send_completion(CMP_INV_ACK, first_handle, 1);
        for (int c = 0; c < CORES; c++) if (c != 1) send_completion(CMP_INV_ACK, handle, c);
        repeat (120) @(posedge clk);
        if (has_decision(1, other_txn, GRANT)) fail("a GRANT left before the requester answered the reused slot");
        send_completion(CMP_INV_ACK, handle, 1);
        wait_decision(1, other_txn, GRANT, d, 300);
        hold_all_acks = 1'b0;
        drain();
        send_completion(CMP_INV_ACK, handle, 5);
        drain();
        csr_read(REG_PROTO_ERR, errors_after);
        if (errors_after != errors_before + 2) begin
          fail($sformatf("PROTO_ERR rose from %0d to %0d for an old and an idle-slot acknowledgment", errors_before,
                         errors_after));
        end
      end

      // Sets that differ in one address bit of a bank
      // Lines with equal tags fill set 256 + 2^p of bank 1. Their twins sit in
      // set 256, whose macro address differs only in bit p, so every twin
      // must miss.
      for (int position = 0; position < 8; position++) begin
        logic [45:0] lines[$];
        logic [45:0] twins[$];
        int          home = 256 | (1 << position);
        int          twin = 256;
        for (int i = 0; i < WAYS; i++) begin
          logic [45:0] bits = random_bits();
          lines.push_back(make_line(bits, position % SLICES, home));
          twins.push_back(make_line(bits, position % SLICES, twin));
          enqueue(i % 2, lines[i], 8 + i, OP_WRITE, txn);
        end
        drain(30000);
        foreach (twins[i]) enqueue(i % 2, twins[i], 8 + i, OP_READ, txn);
        drain();
        probe(lines);
      end

      // Replay against an update of its set
      // Lines a and b share a macro word. A write to a waits behind a
      // transfer, and a write to b is timed against that transfer's DONE, so
      // that the replay meets b's update in each stage and in the write queue.
      begin
        logic [45:0] a = line_in(4, 290);
        logic [45:0] b = line_in(4, 290);
        logic [8:0]  a_handle = '0;
        logic [45:0] pair[$];
        own_line(a, 3);
        own_line(b, 5);
        for (int offset = -12; offset <= 12; offset++) begin
          int replay_txn = 0;
          int update_txn = 0;
          hold_line[64'(a)] = 1'b1;
          single(0, a, other_core(model.owner_of(a)), OP_WRITE, txn);
          a_handle = seen[txn * 8 + int'(SNOOP_UNIQUE)].handle;
          enqueue(0, a, other_core(model.owner_of(a)), OP_WRITE, replay_txn);
          wait_accepted(0, replay_txn);
          repeat (20) @(posedge clk);
          hold_line.delete();
          enqueue(1, b, other_core(model.owner_of(b)), OP_WRITE, update_txn, 12);
          repeat (12 + offset) @(posedge clk);
          void'(send_held_done(a_handle));
          wait_first(0, replay_txn, 400);
          wait_first(1, update_txn, 400);
          drain();
        end
        pair.push_back(a);
        pair.push_back(b);
        probe(pair);
      end
      check_counters();
    endtask

    // ==========================================================================
    // Run 10: BIST result read across rst_n
    // ==========================================================================

    // A scan leaves Run-Test/Idle and rst_n falls some clk cycles later,
    // before or after its capture. DONE reaches tck two edges late, so the
    // capture can still read DONE from before the reset, and must then read
    // that run's PASS and FAIL. A quick poll of 12 bits needs a 12-bit segment
    // in every slice, so a run read with FAIL inserted polls the whole chain.
    task automatic bist_read_across_reset(input bit failing, input int first_offset, input int last_offset,
                                          input int step);
      bit          open_fail[SLICES] = '{default: 1'b0};
      bit          done = 0;
      bit [9:0]    csr = '0;
      int          polls = 0;
      int          read_done = 0;
      int          read_idle = 0;
      logic [7:0]  pass_expected = failing ? 8'h00 : 8'hFF;
      logic [63:0] fail_expected = failing ? {8{8'h5A}} : 64'h0;
      string       kind = failing ? "failing" : "passing";

      open_fail[SLICES - 1] = failing;
      if (failing) set_fault(1'b1, 8'h5A, 7'd77, 1'b1);
      // SIB2 takes effect only behind an SIB1 that is already open
      network_scan(all_zeros, all_ones, open_fail, $sformatf("opening SIB1 for the %s runs", kind));
      if (failing) network_scan(all_zeros, all_ones, open_fail, "opening SIB2 of slice 7");
      for (int offset = first_offset; offset <= last_offset; offset += step) begin
        string what = $sformatf("%s run, rst_n %0d cycles after the scan left Run-Test/Idle", kind, offset);
        int    exits = 0;

        // Finished run
        network_scan(all_ones, all_ones, open_fail, $sformatf("START of the %s run", what));
        done  = 1'b0;
        polls = 0;
        while (!done && polls < 400) begin
          if (failing) begin
            network_scan(all_ones, all_ones, open_fail, $sformatf("polling DONE of the %s run", what));
            done = 1'b1;
            foreach (captured_csr[s]) if (!captured_csr[s][1]) done = 1'b0;
          end else begin
            quick_poll(done, csr, 1'b0);
            captured_csr[SLICES - 1] = csr;
          end
          polls++;
        end
        if (captured_csr[SLICES - 1] !== {pass_expected, 2'b11} ||
            (failing && captured_fail[SLICES - 1] !== fail_expected)) begin
          fail($sformatf("%s: slice %0d CSR %b FAIL %h before the reset, expected CSR %b FAIL %h", what, SLICES - 1,
                         captured_csr[SLICES - 1], captured_fail[SLICES - 1], {pass_expected, 2'b11},
                         fail_expected));
        end

        // Scan cut by rst_n
        exits = tap.idle_exits;
        fork
          network_scan(all_zeros, all_ones, open_fail, what);
          begin
            wait (tap.idle_exits != exits);
            repeat (offset) @(posedge clk);
            assert_rst_n();
            repeat (5) @(posedge clk);
            release_rst_n();
          end
        join
        for (int s = 0; s < SLICES; s++) begin
          bit wrong_fail = open_fail[s] && captured_fail[s] !== fail_expected;
          if (captured_csr[s][0] !== 1'b1) fail($sformatf("%s: slice %0d START captured 0", what, s));
          if (captured_csr[s][1] && (captured_csr[s][9:2] !== pass_expected || wrong_fail)) begin
            fail($sformatf("%s: slice %0d reads DONE with PASS %h FAIL %h, expected the last run's PASS %h FAIL %h",
                           what, s, captured_csr[s][9:2], captured_fail[s], pass_expected, fail_expected));
          end
        end
        if (captured_csr[SLICES - 1][1]) read_done++;
        else                             read_idle++;
        wait_block_ready();
        check_reset_release();
      end
      if (failing) set_fault(1'b0);
      network_scan(all_zeros, all_zeros, all_zeros, $sformatf("closing the segments after the %s runs", kind));
      note($sformatf("%s runs: slice 7 read DONE 1 in %0d captures across rst_n and DONE 0 in %0d", kind, read_done,
                     read_idle));
    endtask

    task automatic test_bist_resets();
      tck_next = 1'b1;
      drive_pins();
      tap.check_enable = 1'b1;
      tap_idle(2);
      forget_network();
      load_ir(IR_MBIST_ACCESS);
      bist_read_across_reset(1'b0, 0, 117, 3);
      bist_read_across_reset(1'b1, 0, 48, 6);
      drain();
      bist_status(8'h00, "STATUS after the runs across rst_n");
    endtask

  endclass

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    sf_bench bench;
    longint  period_ps = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("max_errors=%d", error_limit));
    void'($urandom(seed));
    period_ps = longint'(period_ns * 1000.0);
    clk_high  = real'(period_ps / 2) / 1000.0;
    clk_low   = real'(period_ps - period_ps / 2) / 1000.0;
    period_ns = real'(period_ps) / 1000.0;
    model = new();
    model.verbose     = $test$plusargs("verbose");
    for (int key = 0; key < 512; key++) begin
      accepted_at[key] = -1;
      first_at[key]    = -1;
    end
    note($sformatf("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns));

    case (test_name)
      "workload":     max_cycles = 40000;
      "throughput":   max_cycles = 20000;
      "latency":      max_cycles = 20000;
      "bist":         max_cycles = 120000;
      "resets":       max_cycles = 30000;
      "csr":          max_cycles = 30000;
      "tracker":      max_cycles = 100000;
      "backpressure": max_cycles = 30000;
      "ordering":     max_cycles = 20000;
      "bist_resets":  max_cycles = 600000;
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase

    bench = new();
    clocks_running = 1'b1;
    bench.power_up(test_name == "bist");
    case (test_name)
      "workload":     bench.test_workload();
      "throughput":   bench.test_throughput();
      "latency":      bench.test_latency();
      "bist":         bench.test_bist();
      "resets":       bench.test_resets();
      "csr":          bench.test_csr();
      "tracker":      bench.test_tracker();
      "backpressure": bench.test_backpressure();
      "ordering":     bench.test_ordering();
      "bist_resets":  bench.test_bist_resets();
      default:        ;
    endcase
    finish_run();
  end

endmodule
