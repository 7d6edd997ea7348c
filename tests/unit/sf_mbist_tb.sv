// ----------------------------------------------------------------------------
// sf_mbist_tb.sv  Unit bench of the BIST engine on the tag array
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module sf_mbist_tb;

  logic              clk       = 1'b0;
  logic              rst_n     = 1'b0;
  logic              scan_en   = 1'b0;
  logic              test_mode = 1'b0;
  logic              start_tck = 1'b0;
  logic              idle      = 1'b0;

  logic              hold;
  logic              ready;
  logic              active;
  logic              done;
  logic [7:0]        pass;
  logic [63:0]       fail_addr;
  logic              bist_sel;
  logic              bist_ce;
  logic              bist_we;
  logic [7:0]        bist_addr;
  logic              bist_wbit;
  logic              bist_cmp;
  logic              bist_exp;
  logic [7:0]        bist_fail;

  logic [1:0]        fn_ce     = '0;
  logic [1:0]        fn_we     = '0;
  logic [1:0][7:0]   fn_addr   = '0;
  logic [1:0][1:0]   fn_wsel   = '0;
  logic [1:0][127:0] fn_wdata  = '0;
  logic [1:0][511:0] rd_data;

  int                errors    = 0;
  int                cycle     = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Units under test
  // ==========================================================================

  sf_mbist u_mbist (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start_tck (start_tck),
    .idle      (idle),
    .hold      (hold),
    .ready     (ready),
    .active    (active),
    .done      (done),
    .pass      (pass),
    .fail_addr (fail_addr),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wbit (bist_wbit),
    .bist_cmp  (bist_cmp),
    .bist_exp  (bist_exp),
    .bist_fail (bist_fail)
  );

  sf_tag_array u_array (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .fn_ce     (fn_ce),
    .fn_we     (fn_we),
    .fn_addr   (fn_addr),
    .fn_wsel   (fn_wsel),
    .fn_wdata  (fn_wdata),
    .rd_data   (rd_data),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wbit (bist_wbit),
    .bist_cmp  (bist_cmp),
    .bist_exp  (bist_exp),
    .bist_fail (bist_fail)
  );

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic step(input int count = 1);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  task automatic reset(input int count = 4);
    rst_n = 1'b0;
    step(count);
    check(hold && !ready && !active && !done, "outputs in reset");
    check(!$isunknown({hold, ready, active, done, bist_sel, bist_ce, bist_cmp, bist_fail}),
          "unknown control output in reset");
    rst_n = 1'b1;
  endtask

  task automatic fn_write(input int bank, input int pair, input logic [7:0] addr,
                          input logic [127:0] data);
    check(ready, "functional write without ready");
    fn_ce[bank]    = 1'b1;
    fn_we[bank]    = 1'b1;
    fn_wsel[bank]  = 2'(pair);
    fn_addr[bank]  = addr;
    fn_wdata[bank] = data;
    step();
    fn_ce[bank]    = 1'b0;
    fn_we[bank]    = 1'b0;
  endtask

  task automatic fn_read(input int bank, input logic [7:0] addr, output logic [511:0] data);
    check(ready, "functional read without ready");
    fn_ce[bank]   = 1'b1;
    fn_we[bank]   = 1'b0;
    fn_addr[bank] = addr;
    step();
    fn_ce[bank]   = 1'b0;
    data          = rd_data[bank];
  endtask

  task automatic check_all_zero(input string when);
    logic [511:0] data;
    int           dirty = 0;
    for (int bank = 0; bank < 2; bank++) begin
      for (int addr = 0; addr < 256; addr++) begin
        fn_read(bank, 8'(addr), data);
        if (data != '0) begin
          dirty++;
        end
      end
    end
    check(dirty == 0, $sformatf("%0d words not zero %s", dirty, when));
  endtask

  task automatic fill_garbage(input int count);
    for (int i = 0; i < count; i++) begin
      fn_write($urandom_range(1), $urandom_range(3), 8'($urandom),
               {$urandom, $urandom, $urandom, $urandom});
    end
  endtask

  task automatic wait_ready(input int limit, output int cycles);
    cycles = 0;
    while (!ready || hold) begin
      step();
      cycles++;
      if (cycles > limit) begin
        check(1'b0, "ready never rose");
        return;
      end
    end
  endtask

  // ==========================================================================
  // Collar hand-over
  // ==========================================================================

  // The pipe owns the pins whenever ready is high, so no collar may still
  // select its BIST side then.
  logic [7:0] collar_sel;

  assign collar_sel = {u_array.g_bank[1].g_pair[3].u_ram.bist_sel_q,
                       u_array.g_bank[1].g_pair[2].u_ram.bist_sel_q,
                       u_array.g_bank[1].g_pair[1].u_ram.bist_sel_q,
                       u_array.g_bank[1].g_pair[0].u_ram.bist_sel_q,
                       u_array.g_bank[0].g_pair[3].u_ram.bist_sel_q,
                       u_array.g_bank[0].g_pair[2].u_ram.bist_sel_q,
                       u_array.g_bank[0].g_pair[1].u_ram.bist_sel_q,
                       u_array.g_bank[0].g_pair[0].u_ram.bist_sel_q};

  always @(posedge clk) begin
    if (rst_n && ready && collar_sel != '0) begin
      check(1'b0, "ready high while a collar owns its macro");
    end
    if (rst_n && !ready && (fn_ce != '0)) begin
      check(1'b0, "bench drove a macro without ready");
    end
  end

  // ==========================================================================
  // Operation sequence
  // ==========================================================================

  typedef struct packed {
    logic       write;
    logic       value;
    logic [7:0] addr;
  } operation_t;

  operation_t expected [$];
  bit         sequence_on   = 1'b0;
  bit         last_read     = 1'b0;
  bit         last_value    = 1'b0;
  int         operations    = 0;
  int         first_op      = 0;
  int         last_op       = 0;

  task automatic push_sweep();
    for (int addr = 0; addr < 256; addr++) begin
      expected.push_back('{1'b1, 1'b0, 8'(addr)});
    end
  endtask

  task automatic push_march();
    for (int addr = 0; addr < 256; addr++) expected.push_back('{1'b1, 1'b0, 8'(addr)});
    for (int addr = 0; addr < 256; addr++) begin
      expected.push_back('{1'b0, 1'b0, 8'(addr)});
      expected.push_back('{1'b1, 1'b1, 8'(addr)});
    end
    for (int addr = 0; addr < 256; addr++) begin
      expected.push_back('{1'b0, 1'b1, 8'(addr)});
      expected.push_back('{1'b1, 1'b0, 8'(addr)});
    end
    for (int addr = 255; addr >= 0; addr--) begin
      expected.push_back('{1'b0, 1'b0, 8'(addr)});
      expected.push_back('{1'b1, 1'b1, 8'(addr)});
    end
    for (int addr = 255; addr >= 0; addr--) begin
      expected.push_back('{1'b0, 1'b1, 8'(addr)});
      expected.push_back('{1'b1, 1'b0, 8'(addr)});
    end
    for (int addr = 0; addr < 256; addr++) expected.push_back('{1'b0, 1'b0, 8'(addr)});
  endtask

  always @(posedge clk) begin
    if (sequence_on && rst_n) begin
      if (last_read) begin
        check(bist_cmp && bist_exp == last_value, "compare does not follow its read");
      end else begin
        check(!bist_cmp, "compare without a read");
      end
      last_read  = 1'b0;
      if (bist_ce) begin
        if (expected.size() == 0) begin
          check(1'b0, "operation beyond the expected sequence");
        end else begin
          operation_t want;
          want = expected.pop_front();
          check(bist_sel, "operation without bist_sel");
          check({bist_we, bist_wbit, bist_addr} == want,
                $sformatf("operation %0d is we %b bit %b addr %02x, expected %b %b %02x",
                          operations, bist_we, bist_wbit, bist_addr,
                          want.write, want.value, want.addr));
          if (operations == 0) begin
            first_op = cycle;
          end
          last_op    = cycle;
          operations++;
          last_read  = !bist_we;
          last_value = bist_wbit;
        end
      end
    end
  end

  task automatic expect_sequence(input bit march);
    expected.delete();
    if (march) begin
      push_march();
    end
    push_sweep();
    operations  = 0;
    last_read   = 1'b0;
    sequence_on = 1'b1;
  endtask

  task automatic close_sequence(input int count);
    sequence_on = 1'b0;
    check(expected.size() == 0, $sformatf("%0d operations missing", expected.size()));
    check(operations == count, $sformatf("%0d operations, expected %0d", operations, count));
    check(last_op - first_op + 1 == count, "operations are not back to back");
  endtask

  // ==========================================================================
  // BIST run
  // ==========================================================================

  int start_cycle;
  int sync_cycle;
  int done_cycle;

  always @(posedge u_mbist.start) begin
    sync_cycle = cycle;
  end

  task automatic run_bist(input int drain_cycles, output int from_start, output int from_sync);
    int cycles = 0;
    expect_sequence(1'b1);
    start_tck   = 1'b1;
    start_cycle = cycle;
    idle        = 1'b0;
    while (!hold) begin
      step();
    end
    check(ready && active && !done && !bist_sel, "drain state");
    repeat (drain_cycles) begin
      fn_write(0, 1, 8'h42, '1);
    end
    idle = 1'b1;
    while (!done) begin
      step();
      cycles++;
      if (cycles > 5000) begin
        check(1'b0, "BIST never finished");
        break;
      end
    end
    idle       = 1'b0;
    done_cycle = cycle;
    from_start = done_cycle - start_cycle;
    from_sync  = done_cycle - sync_cycle;
    check(ready && !hold && !active, "slice not handed back at done");
    close_sequence(2816);
    $display("run with %0d drain cycles: DONE %0d cycles after START, %0d after synchronized START",
             drain_cycles, from_start, from_sync);
  endtask

  // ==========================================================================
  // Gated clock
  // ==========================================================================

  int gated_edges = 0;

  always @(posedge u_mbist.gclk) begin
    gated_edges++;
  end

  task automatic check_gated_quiet(input int count);
    int edges_before = gated_edges;
    step(count);
    check(gated_edges == edges_before, $sformatf("engine clocked %0d times while idle", gated_edges - edges_before));
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  initial begin
    int           cycles;
    int           from_start;
    int           from_sync;
    int           idle_run_cycles;
    logic [511:0] data;
    logic [127:0] word;
    logic [127:0] written [2][4];
    logic [7:0]   pass_held;
    logic [63:0]  fail_held;

    // Reset sweep
    step(2);
    expect_sequence(1'b0);
    reset();
    wait_ready(400, cycles);
    close_sequence(256);
    $display("reset sweep: ready %0d cycles after rst_n release", cycles);
    check(cycles <= 260, "reset sweep too long");
    check(!active && !done, "state after the reset sweep");
    check_all_zero("after the reset sweep");
    check_gated_quiet(20);

    // Functional access and bank enables
    for (int bank = 0; bank < 2; bank++) begin
      for (int pair = 0; pair < 4; pair++) begin
        word = {32'(bank), 32'(pair), 64'hfeed_0000_0000_0000 | 64'(cycle)};
        written[bank][pair] = word;
        fn_write(bank, pair, 8'(16 * pair + 3), word);
        fn_read(bank, 8'(16 * pair + 3), data);
        check(data[128*pair +: 128] == word, "functional write and read back");
        for (int other = 0; other < 4; other++) begin
          if (other != pair) begin
            check(data[128*other +: 128] == '0, "write reached another macro");
          end
        end
      end
    end
    fn_ce[1]   = 1'b1;
    fn_addr[1] = 8'h13;
    #0.1;
    check(u_array.g_bank[0].g_pair[0].u_ram.macro_ce == 1'b0 &&
          u_array.g_bank[1].g_pair[0].u_ram.macro_ce == 1'b1 &&
          u_array.g_bank[1].g_pair[3].u_ram.macro_ce == 1'b1, "read enables one bank");
    fn_we[1]   = 1'b1;
    fn_wsel[1] = 2'd2;
    #0.1;
    check(u_array.g_bank[1].g_pair[2].u_ram.macro_ce == 1'b1 &&
          u_array.g_bank[1].g_pair[1].u_ram.macro_ce == 1'b0, "write enables one macro");
    fn_ce      = '0;
    fn_we      = '0;

    // Scan test keeps the macros disabled
    test_mode = 1'b1;
    fn_write(1, 2, 8'h23, '1);
    test_mode = 1'b0;
    fn_read(1, 8'h23, data);
    check(data[256 +: 128] == written[1][2], "a macro was written in test mode");

    // Passing run with a drain, from garbage
    fill_garbage(64);
    run_bist(6, from_start, from_sync);
    check(pass == 8'hff && fail_addr == '0, "pass run result");
    check_gated_quiet(20);
    check_all_zero("after a passing run");
    start_tck = 1'b0;
    step(6);
    check(!done && pass == 8'hff, "done clears when START falls");

    // Stuck at one, first failure in an up element
    sf_fault_pkg::stuck_enable = 1'b1;
    sf_fault_pkg::stuck_addr   = 8'h5a;
    sf_fault_pkg::stuck_bit    = 7'd77;
    sf_fault_pkg::stuck_value  = 1'b1;
    run_bist(0, from_start, from_sync);
    idle_run_cycles = from_sync;
    check(pass == 8'h00 && fail_addr == {8{8'h5a}},
          $sformatf("stuck at one: pass %02x fail %016x", pass, fail_addr));
    start_tck = 1'b0;
    step(6);

    // Stuck at one in the last word
    sf_fault_pkg::stuck_addr   = 8'hff;
    sf_fault_pkg::stuck_bit    = 7'd127;
    run_bist(0, from_start, from_sync);
    check(pass == 8'h00 && fail_addr == {8{8'hff}},
          $sformatf("stuck at one in word 255: pass %02x fail %016x", pass, fail_addr));
    start_tck = 1'b0;
    step(6);

    // Stuck at zero that appears in the fifth element, a down element
    sf_fault_pkg::stuck_enable = 1'b0;
    sf_fault_pkg::stuck_addr   = 8'h10;
    sf_fault_pkg::stuck_bit    = 7'd0;
    sf_fault_pkg::stuck_value  = 1'b0;
    fork
      begin
        wait (u_mbist.element == 3'd4);
        sf_fault_pkg::stuck_enable = 1'b1;
      end
    join_none
    run_bist(0, from_start, from_sync);
    check(pass == 8'h00 && fail_addr == {8{8'h10}},
          $sformatf("stuck at zero in a down element: pass %02x fail %016x", pass, fail_addr));
    start_tck = 1'b0;
    step(6);
    sf_fault_pkg::stuck_enable = 1'b0;

    // Stuck at one that appears in the last element, one read per word
    sf_fault_pkg::stuck_addr   = 8'h77;
    sf_fault_pkg::stuck_bit    = 7'd64;
    sf_fault_pkg::stuck_value  = 1'b1;
    fork
      begin
        wait (u_mbist.element == 3'd4);
        wait (u_mbist.element == 3'd5);
        sf_fault_pkg::stuck_enable = 1'b1;
      end
    join_none
    run_bist(0, from_start, from_sync);
    check(pass == 8'h00 && fail_addr == {8{8'h77}},
          $sformatf("stuck at one in the last element: pass %02x fail %016x", pass, fail_addr));
    start_tck = 1'b0;
    step(6);
    sf_fault_pkg::stuck_enable = 1'b0;

    // One macro with a stuck output bit, the others with a stuck cell
    sf_fault_pkg::stuck_enable = 1'b1;
    sf_fault_pkg::stuck_addr   = 8'hc0;
    sf_fault_pkg::stuck_bit    = 7'd5;
    sf_fault_pkg::stuck_value  = 1'b1;
    fork
      begin
        wait (u_mbist.element == 3'd1 && u_mbist.bist_addr == 8'h80 && u_mbist.second);
        force u_array.g_bank[1].g_pair[2].u_ram.rd_data[9] = 1'b1;
        wait (u_mbist.element == 3'd2);
        release u_array.g_bank[1].g_pair[2].u_ram.rd_data[9];
      end
    join_none
    run_bist(0, from_start, from_sync);
    check(pass == 8'h00 && fail_addr == {8'hc0, 8'h80, {6{8'hc0}}},
          $sformatf("one macro apart: pass %02x fail %016x", pass, fail_addr));
    start_tck = 1'b0;
    step(6);
    sf_fault_pkg::stuck_enable = 1'b0;

    // START withdrawn during the run
    start_tck = 1'b1;
    idle      = 1'b1;
    wait (u_mbist.state == 2'd3);
    step(100);
    start_tck = 1'b0;
    wait_ready(4000, cycles);
    step(4);
    check(!done && !hold && ready && !active && pass == 8'hff, "START withdrawn during the run");
    idle      = 1'b0;

    // rst_n in the middle of a run with START held
    start_tck = 1'b1;
    idle      = 1'b1;
    wait (u_mbist.state == 2'd3);
    step(700);
    idle      = 1'b0;
    pass_held = pass;
    fail_held = fail_addr;
    expect_sequence(1'b0);
    reset();
    wait_ready(400, cycles);
    close_sequence(256);
    step(300);
    check(!hold && ready && !done && !active, "START held through rst_n starts nothing");
    check(pass == pass_held && fail_addr == fail_held, "PASS and FAIL held through rst_n");
    check_all_zero("after rst_n during a run");
    start_tck = 1'b0;
    step(6);

    // START raised during the reset sweep waits for it
    reset();
    step(20);
    start_tck = 1'b1;
    idle      = 1'b1;
    wait (done);
    check(pass == 8'hff, "run after the reset sweep");
    start_tck = 1'b0;
    idle      = 1'b0;
    step(6);

    $display("idle slice: DONE %0d cycles after synchronized START", idle_run_cycles);
    check(idle_run_cycles < 4000, "BIST over 4000 cycles");
    if (errors == 0) begin
      $display("UNIT PASS sf_mbist_tb");
    end else begin
      $display("UNIT FAIL sf_mbist_tb: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #200us;
    $display("UNIT FAIL sf_mbist_tb: watchdog");
    $fatal(1);
  end

endmodule
