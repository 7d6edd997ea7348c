// ----------------------------------------------------------------------------
// scan_shift_tb.sv  Scan shift through every chain of a netlist
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 4;
`else
  localparam int CHAINS = 8;
`endif

  // Shift clock of 100 MHz
  localparam realtime PERIOD = 10.0;

  logic              clk = 1'b0;
  logic              test_mode = 1'b0;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  // Functional inputs stay low. In shift every scan flop takes SI and every
  // clock gate is open through its test enable, so they cannot matter.
`ifdef TOP_LEVEL
  mekong_sf dut (
    .clk             (clk),
    .axi_clk         (clk),
    .tck             (1'b0),
    .rst_n           (1'b1),
    .axi_rst_n       (1'b1),
    .trst_n          (1'b0),
    .lc_test_disable (1'b1),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`else
  sf_slice dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .tck       (1'b0),
    .trst_n    (1'b0),
    .slice_id  (3'd0),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // ==========================================================================
  // Shift
  // ==========================================================================

  int    cycles;
  int    seed;
  int    report;
  string path;

  // One pseudo-random stream per chain, so that a swap of two chains shows
  logic [CHAINS-1:0] sent[];
  logic [CHAINS-1:0] seen[];

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "no +cycles");
    if (!$value$plusargs("report=%s", path)) $fatal(1, "no +report");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    sent = new[cycles];
    seen = new[cycles];
    void'($urandom(seed));

    repeat (4) @(negedge clk);
    test_mode = 1'b1;
    scan_en   = 1'b1;
    repeat (2) @(negedge clk);

    // Inputs change on the falling edge, and outputs are read just before the
    // rising edge, after the lockup latches at the slice's chain ends (open
    // while the clock is low) have passed the last bit on.
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      scan_in = CHAINS'($urandom());
      sent[t] = scan_in;
      #(PERIOD / 2 - 0.5);
      seen[t] = scan_out;
    end

    // Streams as bit strings, one line per chain and direction
    report = $fopen(path, "w");
    for (int k = 0; k < CHAINS; k++) begin
      $fwrite(report, "in %0d ", k);
      for (int t = 0; t < cycles; t++) $fwrite(report, "%b", sent[t][k]);
      $fwrite(report, "\nout %0d ", k);
      for (int t = 0; t < cycles; t++) $fwrite(report, "%b", seen[t][k]);
      $fwrite(report, "\n");
    end
    $fclose(report);
    $finish;
  end

endmodule
