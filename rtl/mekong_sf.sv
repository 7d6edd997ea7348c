// ----------------------------------------------------------------------------
// mekong_sf.sv  Snoop filter top with eight slices
// ----------------------------------------------------------------------------

module mekong_sf
  import sf_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          axi_clk,
  input  logic          axi_rst_n,
  input  logic          tck,
  input  logic          trst_n,

  // Requests
  input  logic          req0_valid,
  output logic          req0_ready,
  input  logic [63:0]   req0_data,
  input  logic          req1_valid,
  output logic          req1_ready,
  input  logic [63:0]   req1_data,

  // Decisions
  output logic          dec0_valid,
  input  logic          dec0_ready,
  output logic [71:0]   dec0_data,
  output logic          dec1_valid,
  input  logic          dec1_ready,
  output logic [71:0]   dec1_data,

  // Completions
  input  logic          cmp_valid,
  input  logic [23:0]   cmp_data,
  output logic          cmp_credit,

  // Lanes
  input  logic [575:0]  lane_w_in,
  output logic [575:0]  lane_w_out,
  input  logic [575:0]  lane_e_in,
  output logic [575:0]  lane_e_out,

  // AXI4-Lite
  input  logic          axil_awvalid,
  output logic          axil_awready,
  input  logic [15:0]   axil_awaddr,
  input  logic [2:0]    axil_awprot,
  input  logic          axil_wvalid,
  output logic          axil_wready,
  input  logic [31:0]   axil_wdata,
  input  logic [3:0]    axil_wstrb,
  output logic          axil_bvalid,
  input  logic          axil_bready,
  output logic [1:0]    axil_bresp,
  input  logic          axil_arvalid,
  output logic          axil_arready,
  input  logic [15:0]   axil_araddr,
  input  logic [2:0]    axil_arprot,
  output logic          axil_rvalid,
  input  logic          axil_rready,
  output logic [31:0]   axil_rdata,
  output logic [1:0]    axil_rresp,

  // TAP
  input  logic          tap_tms,
  input  logic          tap_tdi,
  output logic          tap_tdo,
  output logic          tap_tdo_en,

  // Test
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [3:0]    scan_in,
  output logic [3:0]    scan_out,
  input  logic          lc_test_disable
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic       port_rst_n;
  logic       axi_port_rst_n;
  logic       csr_port_rst_n;
  logic [7:0] slice_rst_n;
  logic [1:0] ingress_rst_n;
  logic       distributor_rst_n;
  logic [1:0] arb_rst_n;
  logic       cmp_rst_n;
  logic       broadcast_rst_n;
  logic       csr_rst_n;

  sf_top_reset u_reset (
    .clk               (clk),
    .axi_clk           (axi_clk),
    .rst_n             (rst_n),
    .axi_rst_n         (axi_rst_n),
    .test_mode         (test_mode),
    .port_rst_n        (port_rst_n),
    .axi_port_rst_n    (axi_port_rst_n),
    .csr_port_rst_n    (csr_port_rst_n),
    .slice_rst_n       (slice_rst_n),
    .ingress_rst_n     (ingress_rst_n),
    .distributor_rst_n (distributor_rst_n),
    .arb_rst_n         (arb_rst_n),
    .cmp_rst_n         (cmp_rst_n),
    .broadcast_rst_n   (broadcast_rst_n),
    .csr_rst_n         (csr_rst_n)
  );

  // --------------------------------------------------------------------------
  // Slice-facing nets
  // --------------------------------------------------------------------------

  logic [SLICES-1:0]                 to_slice_valid;
  logic [SLICES-1:0]                 to_slice_port;
  logic [SLICES-1:0][REQ_W-1:0]      to_slice_data;
  logic [SLICES-1:0]                 req_credit;
  logic [1:0][SLICES-1:0]            dec_valid;
  logic [1:0][SLICES-1:0][DEC_W-1:0] dec_data;
  logic [1:0][SLICES-1:0]            dec_credit;
  logic [SLICES-1:0]                 bc_valid;
  logic [SLICES-1:0][BC_W-1:0]       bc_data;
  logic [SLICES-1:0]                 bc_credit;
  logic [SLICES-1:0]                 done_valid;
  logic [ENTRY_W-1:0]                done_entry;
  logic [SLICES-1:0]                 slice_ready;
  logic [SLICES-1:0]                 slice_bist_active;
  logic [SLICES-1:0][EVT_W-1:0]      slice_evt;
  logic [SLICES-1:0][SET_W-1:0]      slice_err_set;
  logic [SLICES-1:0][WAY_W-1:0]      slice_err_way;
  logic [SLICES-1:0][575:0]          lane_in;
  logic [SLICES-1:0][575:0]          lane_out;
  logic [SLICES:0]                   ijtag_chain;

  logic ijtag_sel;
  logic ijtag_reset;
  logic ijtag_capture;
  logic ijtag_shift;
  logic ijtag_update;
  logic ijtag_lock;

  // --------------------------------------------------------------------------
  // Request ports
  // --------------------------------------------------------------------------

  logic                  port_open;
  logic [1:0]            head_valid;
  logic [1:0][REQ_W-1:0] head_data;
  logic [1:0]            head_pop;

  sf_req_ingress u_req0_ingress (
    .clk        (clk),
    .rst_n      (ingress_rst_n[0]),
    .port_rst_n (port_rst_n),
    .port_open  (port_open),
    .req_valid  (req0_valid),
    .req_ready  (req0_ready),
    .req_data   (req0_data),
    .head_valid (head_valid[0]),
    .head_data  (head_data[0]),
    .head_pop   (head_pop[0])
  );

  sf_req_ingress u_req1_ingress (
    .clk        (clk),
    .rst_n      (ingress_rst_n[1]),
    .port_rst_n (port_rst_n),
    .port_open  (port_open),
    .req_valid  (req1_valid),
    .req_ready  (req1_ready),
    .req_data   (req1_data),
    .head_valid (head_valid[1]),
    .head_data  (head_data[1]),
    .head_pop   (head_pop[1])
  );

  sf_distributor u_distributor (
    .clk          (clk),
    .rst_n        (distributor_rst_n),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_pop     (head_pop),
    .port_open    (port_open),
    .slice_ready  (slice_ready),
    .slice_credit (req_credit),
    .slice_valid  (to_slice_valid),
    .slice_port   (to_slice_port),
    .slice_data   (to_slice_data)
  );

  // --------------------------------------------------------------------------
  // Completions and broadcasts
  // --------------------------------------------------------------------------

  logic                  ack_valid;
  logic [SLICE_W-1:0]    ack_slot;
  logic [CORE_W-1:0]     ack_core;
  logic                  ack_use;
  logic                  cmp_kind_error;
  logic                  bcast_ack_error;
  logic [1:0]            bcast_valid;
  logic [1:0][DEC_W-1:0] bcast_data;
  logic [1:0]            bcast_taken;
  logic [SLICES-1:0]     bcast_busy;
  logic [1:0]            grant_left;
  logic [1:0][SLICE_W-1:0] grant_slot;

  sf_cmp_ingress u_cmp_ingress (
    .clk        (clk),
    .rst_n      (cmp_rst_n),
    .port_rst_n (port_rst_n),
    .cmp_valid  (cmp_valid),
    .cmp_data   (cmp_data),
    .cmp_credit (cmp_credit),
    .done_valid (done_valid),
    .done_entry (done_entry),
    .ack_valid  (ack_valid),
    .ack_slot   (ack_slot),
    .ack_core   (ack_core),
    .ack_use    (ack_use),
    .kind_error (cmp_kind_error)
  );

  sf_broadcast u_broadcast (
    .clk          (clk),
    .rst_n        (broadcast_rst_n),
    .slice_valid  (bc_valid),
    .slice_data   (bc_data),
    .slice_credit (bc_credit),
    .ack_valid    (ack_valid),
    .ack_slot     (ack_slot),
    .ack_core     (ack_core),
    .ack_use      (ack_use),
    .ack_error    (bcast_ack_error),
    .dec_valid    (bcast_valid),
    .dec_data     (bcast_data),
    .dec_taken    (bcast_taken),
    .grant_left   (grant_left),
    .grant_slot   (grant_slot),
    .busy         (bcast_busy)
  );

  // --------------------------------------------------------------------------
  // Decision ports
  // --------------------------------------------------------------------------

  sf_decision_arb u_dec0_arb (
    .clk          (clk),
    .rst_n        (arb_rst_n[0]),
    .port_rst_n   (port_rst_n),
    .slice_valid  (dec_valid[0]),
    .slice_data   (dec_data[0]),
    .slice_credit (dec_credit[0]),
    .bcast_valid  (bcast_valid[0]),
    .bcast_data   (bcast_data[0]),
    .bcast_taken  (bcast_taken[0]),
    .grant_left   (grant_left[0]),
    .grant_slot   (grant_slot[0]),
    .dec_valid    (dec0_valid),
    .dec_ready    (dec0_ready),
    .dec_data     (dec0_data)
  );

  sf_decision_arb u_dec1_arb (
    .clk          (clk),
    .rst_n        (arb_rst_n[1]),
    .port_rst_n   (port_rst_n),
    .slice_valid  (dec_valid[1]),
    .slice_data   (dec_data[1]),
    .slice_credit (dec_credit[1]),
    .bcast_valid  (bcast_valid[1]),
    .bcast_data   (bcast_data[1]),
    .bcast_taken  (bcast_taken[1]),
    .grant_left   (grant_left[1]),
    .grant_slot   (grant_slot[1]),
    .dec_valid    (dec1_valid),
    .dec_ready    (dec1_ready),
    .dec_data     (dec1_data)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  // The protection bits carry no meaning for these registers
  logic unused_prot;

  assign unused_prot = ^{axil_awprot, axil_arprot};

  sf_csr u_csr (
    .clk               (clk),
    .rst_n             (csr_rst_n),
    .axi_clk           (axi_clk),
    .axi_rst_n         (axi_port_rst_n),
    .port_rst_n        (csr_port_rst_n),
    .axil_awvalid      (axil_awvalid),
    .axil_awready      (axil_awready),
    .axil_awaddr       (axil_awaddr),
    .axil_wvalid       (axil_wvalid),
    .axil_wready       (axil_wready),
    .axil_wdata        (axil_wdata),
    .axil_wstrb        (axil_wstrb),
    .axil_bvalid       (axil_bvalid),
    .axil_bready       (axil_bready),
    .axil_bresp        (axil_bresp),
    .axil_arvalid      (axil_arvalid),
    .axil_arready      (axil_arready),
    .axil_araddr       (axil_araddr),
    .axil_rvalid       (axil_rvalid),
    .axil_rready       (axil_rready),
    .axil_rdata        (axil_rdata),
    .axil_rresp        (axil_rresp),
    .slice_ready       (slice_ready),
    .slice_bist_active (slice_bist_active),
    .slice_evt         (slice_evt),
    .slice_err_set     (slice_err_set),
    .slice_err_way     (slice_err_way),
    .bcast_busy        (bcast_busy),
    .cmp_kind_error    (cmp_kind_error),
    .bcast_ack_error   (bcast_ack_error)
  );

  // --------------------------------------------------------------------------
  // TAP
  // --------------------------------------------------------------------------

  sf_tap u_tap (
    .tck             (tck),
    .trst_n          (trst_n),
    .tap_tms         (tap_tms),
    .tap_tdi         (tap_tdi),
    .tap_tdo         (tap_tdo),
    .tap_tdo_en      (tap_tdo_en),
    .lc_test_disable (lc_test_disable),
    .ijtag_sel       (ijtag_sel),
    .ijtag_reset     (ijtag_reset),
    .ijtag_capture   (ijtag_capture),
    .ijtag_shift     (ijtag_shift),
    .ijtag_update    (ijtag_update),
    .ijtag_lock      (ijtag_lock),
    .ijtag_si        (ijtag_chain[0]),
    .ijtag_so        (ijtag_chain[SLICES])
  );

  // --------------------------------------------------------------------------
  // Slices
  // --------------------------------------------------------------------------

  // Slice k sits in column k % 2 (west, east) and row k / 2 (south first).
  // Lanes run south to north within a column.
  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    if (k < 2) begin : g_lane_south
      assign lane_in[k] = (k == 0) ? lane_w_in : lane_e_in;
    end else begin : g_lane_stacked
      assign lane_in[k] = lane_out[k - 2];
    end

    // Chains are stitched later by the flow
    logic [7:0] unused_scan_out;

    sf_slice u_slice (
      .clk           (clk),
      .rst_n         (slice_rst_n[k]),
      .tck           (tck),
      .trst_n        (trst_n),
      .slice_id      (SLICE_W'(k)),
      .test_mode     (test_mode),
      .scan_en       (scan_en),
      .scan_in       (8'd0),
      .scan_out      (unused_scan_out),
      .lane_in       (lane_in[k]),
      .lane_out      (lane_out[k]),
      .req_valid     (to_slice_valid[k]),
      .req_port      (to_slice_port[k]),
      .req_data      (to_slice_data[k]),
      .req_credit    (req_credit[k]),
      .dec0_valid    (dec_valid[0][k]),
      .dec1_valid    (dec_valid[1][k]),
      .dec0_data     (dec_data[0][k]),
      .dec1_data     (dec_data[1][k]),
      .dec0_credit   (dec_credit[0][k]),
      .dec1_credit   (dec_credit[1][k]),
      .bc_valid      (bc_valid[k]),
      .bc_data       (bc_data[k]),
      .bc_credit     (bc_credit[k]),
      .cmp_valid     (done_valid[k]),
      .cmp_entry     (done_entry),
      .ready         (slice_ready[k]),
      .bist_active   (slice_bist_active[k]),
      .evt           (slice_evt[k]),
      .err_set       (slice_err_set[k]),
      .err_way       (slice_err_way[k]),
      .ijtag_sel     (ijtag_sel),
      .ijtag_reset   (ijtag_reset),
      .ijtag_capture (ijtag_capture),
      .ijtag_shift   (ijtag_shift),
      .ijtag_update  (ijtag_update),
      .ijtag_lock    (ijtag_lock),
      .ijtag_si      (ijtag_chain[k]),
      .ijtag_so      (ijtag_chain[k + 1])
    );
  end

  assign lane_w_out = lane_out[6];
  assign lane_e_out = lane_out[7];

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // Tied low until the flow inserts the top chains
  logic unused_scan;

  assign scan_out    = '0;
  assign unused_scan = ^{scan_in, unused_prot};

endmodule
