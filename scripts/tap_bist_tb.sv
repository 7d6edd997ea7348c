// ----------------------------------------------------------------------------
// tap_bist_tb.sv  BIST started and read through the TAP on netlists
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tap_bist_tb;

  localparam realtime CLK_PERIOD = 0.937;
  localparam realtime TCK_PERIOD = 20.0;
  localparam int      SLICES     = 8;
  localparam int      LIMIT      = 40000;

  // Polls stop well past the limit, so that a slow run still shows its count.
  localparam int      GIVE_UP    = 80000;

  localparam logic [5:0] MBIST_ACCESS = 6'h28;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n;
  logic axi_rst_n;
  logic trst_n;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(CLK_PERIOD) axi_clk = ~axi_clk;
  always #(TCK_PERIOD / 2) tck = ~tck;

  // ==========================================================================
  // Design under test and TAP master
  // ==========================================================================

  logic tap_tms;
  logic tap_tdi;
  logic tap_tdo;
  logic tap_tdo_en;
  logic req0_ready;

  mekong_sf dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .axi_clk         (axi_clk),
    .axi_rst_n       (axi_rst_n),
    .tck             (tck),
    .trst_n          (trst_n),
    .req0_valid      (1'b0),
    .req0_ready      (req0_ready),
    .req0_data       (64'h0),
    .req1_valid      (1'b0),
    .req1_ready      (),
    .req1_data       (64'h0),
    .dec0_valid      (),
    .dec0_ready      (1'b1),
    .dec0_data       (),
    .dec1_valid      (),
    .dec1_ready      (1'b1),
    .dec1_data       (),
    .cmp_valid       (1'b0),
    .cmp_data        (24'h0),
    .cmp_credit      (),
    .lane_w_in       (576'h0),
    .lane_w_out      (),
    .lane_e_in       (576'h0),
    .lane_e_out      (),
    .axil_awvalid    (1'b0),
    .axil_awready    (),
    .axil_awaddr     (16'h0),
    .axil_awprot     (3'h0),
    .axil_wvalid     (1'b0),
    .axil_wready     (),
    .axil_wdata      (32'h0),
    .axil_wstrb      (4'h0),
    .axil_bvalid     (),
    .axil_bready     (1'b1),
    .axil_bresp      (),
    .axil_arvalid    (1'b0),
    .axil_arready    (),
    .axil_araddr     (16'h0),
    .axil_arprot     (3'h0),
    .axil_rvalid     (),
    .axil_rready     (1'b1),
    .axil_rdata      (),
    .axil_rresp      (),
    .tap_tms         (tap_tms),
    .tap_tdi         (tap_tdi),
    .tap_tdo         (tap_tdo),
    .tap_tdo_en      (tap_tdo_en),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (4'h0),
    .scan_out        (),
    .lc_test_disable (1'b0)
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
  // Network scans
  // ==========================================================================

  // With every SIB1 open, each slice's segment is SIB1, CSR bits 0 to 9 and
  // SIB2, slice 7 nearest tap_tdo.
  bit          data_in[$];
  bit          data_out[$];
  logic [9:0]  csr[SLICES];

  task automatic open_segments();
    data_in.delete();
    repeat (SLICES) data_in.push_back(1'b1);
    tap.shift_dr(data_in, data_out);
  endtask

  task automatic scan_csrs(input bit start);
    int position;
    data_in.delete();
    for (int s = SLICES - 1; s >= 0; s--) begin
      data_in.push_back(1'b1);
      data_in.push_back(start);
      repeat (9) data_in.push_back(1'b0);
      data_in.push_back(1'b0);
    end
    tap.shift_dr(data_in, data_out);
    position = 0;
    for (int s = SLICES - 1; s >= 0; s--) begin
      position++;
      for (int i = 0; i < 10; i++) csr[s][i] = data_out[position++];
      position++;
    end
  endtask

  function automatic bit all_done();
    foreach (csr[s]) if (csr[s][1] !== 1'b1) return 1'b0;
    return 1'b1;
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================

  realtime begin_time;
  int      cycles;
  int      polls;
  logic [5:0] captured;
  string   failing;

  // A design that never leaves reset or never answers still ends the run.
  initial begin
    #(2 * GIVE_UP * CLK_PERIOD);
    $display("FAIL tap-bist: no result after %0d core cycles, req0_ready %b", 2 * GIVE_UP, req0_ready);
    $finish;
  end

  initial begin
    // +stuck_bit plants one stuck bit in every macro, which every BIST
    // must report.
    if ($test$plusargs("stuck_bit")) begin
      sf_fault_pkg::stuck_enable = 1'b1;
      sf_fault_pkg::stuck_addr   = 8'h5A;
      sf_fault_pkg::stuck_bit    = 7'd77;
      sf_fault_pkg::stuck_value  = 1'b1;
    end

    // The resets start unknown and fall just after time 0, so that the
    // asynchronous ones see their edge.
    #0.1;
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    trst_n    = 1'b0;
    repeat (16) @(posedge clk);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    tap.check_enable = 1'b1;

    // Every slice finishes its invalidation sweep before BIST may start.
    wait (req0_ready === 1'b1);
    tap.idle(4);

    begin_time = $realtime;
    tap.shift_ir(MBIST_ACCESS, captured);
    open_segments();
    scan_csrs(1'b1);
    do begin
      scan_csrs(1'b1);
      polls++;
      cycles = int'(($realtime - begin_time) / CLK_PERIOD);
    end while (!all_done() && cycles < GIVE_UP);

    failing = "";
    if (captured !== 6'b000001) failing = $sformatf("the instruction register captured %b", captured);
    foreach (csr[s]) begin
      if (failing == "" && csr[s] !== 10'b11111111_11) begin
        failing = $sformatf("slice %0d reads CSR %b, expected PASS all ones with DONE and START", s, csr[s]);
      end
    end
    if (failing == "" && tap.errors != 0) failing = $sformatf("%0d tap_tdo_en errors", tap.errors);
    if (failing == "" && cycles > LIMIT) failing = "the run took too long";

    if (failing == "") begin
      $display("PASS tap-bist: 8 slices started, DONE and PASS read through the TAP in %0d core cycles (%0d polls), limit %0d",
               cycles, polls, LIMIT);
    end else begin
      $display("FAIL tap-bist: %s, after %0d core cycles and %0d polls, limit %0d", failing, cycles, polls, LIMIT);
    end
    $finish;
  end

endmodule
