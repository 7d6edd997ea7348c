// ----------------------------------------------------------------------------
// reset_x_tb.sv  Control outputs known after reset, from X
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_x_tb;

  localparam realtime CLK_PERIOD = 0.937;
  localparam realtime TCK_PERIOD = 20.0;

  // Cycles of clk: reset held, allowed for the reset to reach the outputs,
  // and watched after release (the sweep takes 256, the credits 8 more)
  localparam int RESET_CYCLES   = 24;
  localparam int SETTLE_CYCLES  = 8;
  localparam int RELEASE_CYCLES = 400;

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
  // Design under test, every other input low
  // ==========================================================================

  logic         req0_ready;
  logic         req1_ready;
  logic         dec0_valid;
  logic         dec1_valid;
  logic         cmp_credit;
  logic         axil_awready;
  logic         axil_wready;
  logic         axil_bvalid;
  logic         axil_arready;
  logic         axil_rvalid;
  logic         tap_tdo_en;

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
    .req1_ready      (req1_ready),
    .req1_data       (64'h0),
    .dec0_valid      (dec0_valid),
    .dec0_ready      (1'b0),
    .dec0_data       (),
    .dec1_valid      (dec1_valid),
    .dec1_ready      (1'b0),
    .dec1_data       (),
    .cmp_valid       (1'b0),
    .cmp_data        (24'h0),
    .cmp_credit      (cmp_credit),
    .lane_w_in       (576'h0),
    .lane_w_out      (),
    .lane_e_in       (576'h0),
    .lane_e_out      (),
    .axil_awvalid    (1'b0),
    .axil_awready    (axil_awready),
    .axil_awaddr     (16'h0),
    .axil_awprot     (3'h0),
    .axil_wvalid     (1'b0),
    .axil_wready     (axil_wready),
    .axil_wdata      (32'h0),
    .axil_wstrb      (4'h0),
    .axil_bvalid     (axil_bvalid),
    .axil_bready     (1'b0),
    .axil_bresp      (),
    .axil_arvalid    (1'b0),
    .axil_arready    (axil_arready),
    .axil_araddr     (16'h0),
    .axil_arprot     (3'h0),
    .axil_rvalid     (axil_rvalid),
    .axil_rready     (1'b0),
    .axil_rdata      (),
    .axil_rresp      (),
    .tap_tms         (1'b0),
    .tap_tdi         (1'b0),
    .tap_tdo         (),
    .tap_tdo_en      (tap_tdo_en),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (4'h0),
    .scan_out        (),
    .lc_test_disable (1'b0)
  );

  // ==========================================================================
  // Watch
  // ==========================================================================

  string label;
  int    cycle;
  int    unknown;
  string first;

  task automatic watch(input string name, input logic value);
    if ($isunknown(value)) begin
      unknown++;
      if (first == "") first = $sformatf("%s at cycle %0d", name, cycle);
    end
  endtask

  initial begin
    if (!$value$plusargs("label=%s", label)) label = "design";

    // The resets start unknown and fall just after time 0, so that an
    // asynchronous reset sees its edge.
    #0.1;
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    trst_n    = 1'b0;
    #(2 * TCK_PERIOD) trst_n = 1'b1;
  end

  initial begin
    for (cycle = 0; cycle < RESET_CYCLES + RELEASE_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle == RESET_CYCLES) begin
        rst_n     = 1'b1;
        axi_rst_n = 1'b1;
      end
      if (cycle >= SETTLE_CYCLES) begin
        watch("req0_ready", req0_ready);
        watch("req1_ready", req1_ready);
        watch("dec0_valid", dec0_valid);
        watch("dec1_valid", dec1_valid);
        watch("cmp_credit", cmp_credit);
        watch("axil_awready", axil_awready);
        watch("axil_wready", axil_wready);
        watch("axil_bvalid", axil_bvalid);
        watch("axil_arready", axil_arready);
        watch("axil_rvalid", axil_rvalid);
        watch("tap_tdo_en", tap_tdo_en);
      end
    end

    if (unknown == 0) begin
      $display("PASS reset-x %s: 11 control outputs known from cycle %0d of reset to cycle %0d after release",
               label, SETTLE_CYCLES, RELEASE_CYCLES);
    end else begin
      $display("FAIL reset-x %s: %0d unknown samples, first %s (reset released at cycle %0d)",
               label, unknown, first, RESET_CYCLES);
    end
    $finish;
  end

endmodule
