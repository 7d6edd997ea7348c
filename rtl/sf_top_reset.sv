// ----------------------------------------------------------------------------
// sf_top_reset.sv  Reset synchronizers and reset tree of the top
// ----------------------------------------------------------------------------

module sf_top_reset (
  input  logic       clk,
  input  logic       axi_clk,
  input  logic       rst_n,
  input  logic       axi_rst_n,
  input  logic       test_mode,
  output logic       port_rst_n,
  output logic       axi_port_rst_n,
  output logic       csr_port_rst_n,
  output logic [7:0] slice_rst_n,
  output logic [1:0] ingress_rst_n,
  output logic       distributor_rst_n,
  output logic [1:0] arb_rst_n,
  output logic       cmp_rst_n,
  output logic       broadcast_rst_n,
  output logic       csr_rst_n
);

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  logic clk_sync_n;

  sf_rst_sync u_rst_sync_clk (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (clk_sync_n)
  );

  sf_rst_sync u_rst_sync_axi (
    .clk       (axi_clk),
    .arst_n    (axi_rst_n),
    .test_mode (test_mode),
    .rst_n     (axi_port_rst_n)
  );

  // rst_n on axi_clk, which closes the AXI4-Lite handshakes with rst_n and
  // releases on axi_clk, so that it times against their own clock.
  sf_rst_sync u_rst_sync_csr (
    .clk       (axi_clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (csr_port_rst_n)
  );

  // The synchronizer output falls with rst_n, without waiting for an edge.
  // The port units gate their handshakes with it, so that reqN_ready,
  // decN_valid and cmp_credit are low from the assertion of the reset; the
  // leaf flops below act one edge later.
  assign port_rst_n = clk_sync_n;

  // --------------------------------------------------------------------------
  // Reset tree
  // --------------------------------------------------------------------------

  // One leaf flop per slice and per unit, placed near its load. Each leaf
  // must survive synthesis as its own flop, because the slices of rows 2
  // and 3 lie about 700 um from the synchronizer.
  always_ff @(posedge clk) begin
    slice_rst_n       <= {8{clk_sync_n}};
    ingress_rst_n     <= {2{clk_sync_n}};
    distributor_rst_n <= clk_sync_n;
    arb_rst_n         <= {2{clk_sync_n}};
    cmp_rst_n         <= clk_sync_n;
    broadcast_rst_n   <= clk_sync_n;
    csr_rst_n         <= clk_sync_n;
  end

endmodule
