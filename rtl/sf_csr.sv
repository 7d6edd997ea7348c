// ----------------------------------------------------------------------------
// sf_csr.sv  AXI4-Lite registers, event counters and error log
// ----------------------------------------------------------------------------

module sf_csr
  import sf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  axi_clk,
  input  logic                  axi_rst_n,
  input  logic                  port_rst_n,
  input  logic                  axil_awvalid,
  output logic                  axil_awready,
  input  logic [15:0]           axil_awaddr,
  input  logic                  axil_wvalid,
  output logic                  axil_wready,
  input  logic [31:0]           axil_wdata,
  input  logic [3:0]            axil_wstrb,
  output logic                  axil_bvalid,
  input  logic                  axil_bready,
  output logic [1:0]            axil_bresp,
  input  logic                  axil_arvalid,
  output logic                  axil_arready,
  input  logic [15:0]           axil_araddr,
  output logic                  axil_rvalid,
  input  logic                  axil_rready,
  output logic [31:0]           axil_rdata,
  output logic [1:0]            axil_rresp,
  input  logic [7:0]            slice_ready,
  input  logic [7:0]            slice_bist_active,
  input  logic [7:0][EVT_W-1:0] slice_evt,
  input  logic [7:0][SET_W-1:0] slice_err_set,
  input  logic [7:0][WAY_W-1:0] slice_err_way,
  input  logic [7:0]            bcast_busy,
  input  logic                  cmp_kind_error,
  input  logic                  bcast_ack_error
);

  localparam logic [31:0] ID_VALUE  = 32'h5346_0100;
  localparam logic [1:0]  OKAY      = 2'b00;
  localparam logic [1:0]  SLVERR    = 2'b10;
  localparam int          COUNTERS  = 6;

  localparam logic [15:0] ADDR_ID         = 16'h0000;
  localparam logic [15:0] ADDR_CTRL       = 16'h0004;
  localparam logic [15:0] ADDR_STATUS     = 16'h0008;
  localparam logic [15:0] ADDR_PARAM      = 16'h000C;
  localparam logic [15:0] ADDR_ERR_STATUS = 16'h0010;
  localparam logic [15:0] ADDR_PROTO_ERR  = 16'h0014;

  localparam logic [31:0] PARAM_VALUE = {8'd0, 8'(SLICES), 8'(CMP_DEPTH), 8'(TRACKER_ENTRIES)};

  // Bits 7:5 select the slice, and every value is mapped
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic is_counter(input logic [15:0] addr);
    return (addr[15:8] == 8'h01) && (addr[4:2] < 3'(COUNTERS)) && (addr[1:0] == 2'b00);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic is_mapped(input logic [15:0] addr);
    return (addr == ADDR_ID) || (addr == ADDR_CTRL) || (addr == ADDR_STATUS) ||
           (addr == ADDR_PARAM) || (addr == ADDR_ERR_STATUS) || (addr == ADDR_PROTO_ERR) ||
           is_counter(addr);
  endfunction

  // ==========================================================================
  // clk side
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Slice inputs
  // --------------------------------------------------------------------------

  logic [7:0]      ready_q;
  logic [7:0]      bist_q;
  logic [7:0][EVT_W-1:0] evt_q;
  logic [7:0][SET_W-1:0] err_set_q;
  logic [7:0][WAY_W-1:0] err_way_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
      bist_q  <= '0;
      evt_q   <= '0;
    end else begin
      ready_q <= slice_ready;
      bist_q  <= slice_bist_active;
      evt_q   <= slice_evt;
    end
  end

  always_ff @(posedge clk) begin
    err_set_q <= slice_err_set;
    err_way_q <= slice_err_way;
  end

  // --------------------------------------------------------------------------
  // Requests from the AXI side
  // --------------------------------------------------------------------------

  // axi_clk runs at half the rate of clk with aligned rising edges, so every
  // axi_clk flop is sampled directly. A write pulse lasts two clk cycles and
  // acts on its first.
  logic cnt_en_axi_q;
  logic cnt_clear_axi_q;
  logic err_clear_axi_q;
  logic proto_clear_axi_q;

  logic cnt_en_q;
  logic cnt_clear_seen_q;
  logic err_clear_seen_q;
  logic proto_clear_seen_q;
  logic cnt_clear;
  logic err_clear;
  logic proto_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_en_q           <= 1'b0;
      cnt_clear_seen_q   <= 1'b0;
      err_clear_seen_q   <= 1'b0;
      proto_clear_seen_q <= 1'b0;
    end else begin
      cnt_en_q           <= cnt_en_axi_q;
      cnt_clear_seen_q   <= cnt_clear_axi_q;
      err_clear_seen_q   <= err_clear_axi_q;
      proto_clear_seen_q <= proto_clear_axi_q;
    end
  end

  assign cnt_clear   = cnt_clear_axi_q & ~cnt_clear_seen_q;
  assign err_clear   = err_clear_axi_q & ~err_clear_seen_q;
  assign proto_clear = proto_clear_axi_q & ~proto_clear_seen_q;

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------

  logic [7:0][COUNTERS-1:0][31:0] count_q;
  logic [7:0]                     cnt_clear_q;

  // The clear reaches 1,536 counter flops, so it is registered once per
  // slice in the clk domain first. The routed top missed setup by 24 ps on
  // the direct path from the axi_clk register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_clear_q <= '0;
    end else begin
      cnt_clear_q <= {8{cnt_clear}};
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      for (int c = 0; c < COUNTERS; c++) begin
        if (!rst_n || cnt_clear_q[s]) begin
          count_q[s][c] <= '0;
        end else if (cnt_en_q && evt_q[s][c]) begin
          count_q[s][c] <= count_q[s][c] + 32'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Protocol errors
  // --------------------------------------------------------------------------

  logic [17:0] proto_events;
  logic [4:0]  proto_add_q;
  logic [31:0] proto_q;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      proto_events[2*s]     = evt_q[s][EVT_PROTOCOL_ERROR];
      proto_events[2*s + 1] = evt_q[s][EVT_DONE_ERROR];
    end
    proto_events[16] = cmp_kind_error;
    proto_events[17] = bcast_ack_error;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      proto_add_q <= '0;
      proto_q     <= '0;
    end else begin
      proto_add_q <= 5'($countones(proto_events));
      if (proto_clear) begin
        proto_q <= '0;
      end else begin
        proto_q <= proto_q + 32'(proto_add_q);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Error log
  // --------------------------------------------------------------------------

  logic [7:0] ecc_event;
  logic [7:0] ecc_first;
  logic       ecc_several;
  logic [2:0] ecc_slice;
  logic       log_valid;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      ecc_event[s] = evt_q[s][EVT_ECC_CORRECTED] | evt_q[s][EVT_ECC_UNCORRECTED];
    end
  end

  assign ecc_first   = ecc_event & (~ecc_event + 8'd1);
  assign ecc_several = |(ecc_event & (ecc_event - 8'd1));

  always_comb begin
    ecc_slice = '0;
    for (int s = 7; s >= 0; s--) begin
      if (ecc_first[s]) begin
        ecc_slice = 3'(s);
      end
    end
  end

  logic             err_valid_q;
  logic             err_uncorrectable_q;
  logic             err_overflow_q;
  logic [2:0]       err_slice_q;
  logic [SET_W-1:0] err_set_log_q;
  logic [WAY_W-1:0] err_way_log_q;

  // A clear and a new error in one cycle leave the new error logged
  assign log_valid = err_valid_q & ~err_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_valid_q         <= 1'b0;
      err_uncorrectable_q <= 1'b0;
      err_overflow_q      <= 1'b0;
      err_slice_q         <= '0;
      err_set_log_q       <= '0;
      err_way_log_q       <= '0;
    end else if (|ecc_event) begin
      if (log_valid) begin
        err_overflow_q <= 1'b1;
      end else begin
        err_valid_q         <= 1'b1;
        err_uncorrectable_q <= evt_q[ecc_slice][EVT_ECC_UNCORRECTED];
        err_overflow_q      <= ecc_several;
        err_slice_q         <= ecc_slice;
        err_set_log_q       <= err_set_q[ecc_slice];
        err_way_log_q       <= err_way_q[ecc_slice];
      end
    end else if (err_clear) begin
      err_valid_q         <= 1'b0;
      err_uncorrectable_q <= 1'b0;
      err_overflow_q      <= 1'b0;
      err_slice_q         <= '0;
      err_set_log_q       <= '0;
      err_way_log_q       <= '0;
    end
  end

  // ==========================================================================
  // axi_clk side
  // ==========================================================================

  // The port stays closed while either reset is active. axi_rst_n and
  // port_rst_n come straight from synchronizers on axi_clk and fall with their
  // resets, without waiting for an edge, so the handshakes close at once.
  // allow reopens them only after the internal resets have released.
  logic allow;
  logic port_open;

  assign allow     = axi_rst_n & rst_n;
  assign port_open = axi_rst_n & port_rst_n;

  // --------------------------------------------------------------------------
  // Write channels
  // --------------------------------------------------------------------------

  logic        awready_q;
  logic        wready_q;
  logic        aw_held_q;
  logic        w_held_q;
  logic [15:0] awaddr_q;
  logic [1:0]  wdata_q;
  logic        wstrb_q;
  logic        bvalid_q;
  logic        berror_q;
  logic        write_fire;
  logic        unused_wdata;
  logic        aw_held_next;
  logic        w_held_next;

  // Only CTRL bits 1:0 and ERR_STATUS bit 0 are writable, all in byte 0
  assign unused_wdata = ^{axil_wdata[31:2], axil_wstrb[3:1]};

  assign write_fire   = aw_held_q & w_held_q & ~bvalid_q;
  assign aw_held_next = ~write_fire & (aw_held_q | (axil_awvalid & axil_awready));
  assign w_held_next  = ~write_fire & (w_held_q | (axil_wvalid & axil_wready));

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
      aw_held_q <= 1'b0;
      w_held_q  <= 1'b0;
      bvalid_q  <= 1'b0;
      berror_q  <= 1'b0;
    end else begin
      awready_q <= allow & ~aw_held_next;
      wready_q  <= allow & ~w_held_next;
      aw_held_q <= aw_held_next;
      w_held_q  <= w_held_next;
      if (write_fire) begin
        bvalid_q <= 1'b1;
        berror_q <= ~is_mapped(awaddr_q);
      end else if (axil_bready) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (awready_q) begin
      awaddr_q <= axil_awaddr;
    end
    if (wready_q) begin
      wdata_q <= axil_wdata[1:0];
      wstrb_q <= axil_wstrb[0];
    end
  end

  // --------------------------------------------------------------------------
  // Register writes
  // --------------------------------------------------------------------------

  logic ctrl_write;

  assign ctrl_write = write_fire & (awaddr_q == ADDR_CTRL) & wstrb_q;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      cnt_en_axi_q      <= 1'b1;
      cnt_clear_axi_q   <= 1'b0;
      err_clear_axi_q   <= 1'b0;
      proto_clear_axi_q <= 1'b0;
    end else begin
      if (ctrl_write) begin
        cnt_en_axi_q <= wdata_q[0];
      end
      cnt_clear_axi_q   <= ctrl_write & wdata_q[1];
      err_clear_axi_q   <= write_fire & (awaddr_q == ADDR_ERR_STATUS) & wstrb_q & wdata_q[0];
      proto_clear_axi_q <= write_fire & (awaddr_q == ADDR_PROTO_ERR);
    end
  end

  // --------------------------------------------------------------------------
  // Read channels
  // --------------------------------------------------------------------------

  logic        arready_q;
  logic        ar_held_q;
  logic [15:0] araddr_q;
  logic        rvalid_q;
  logic        rerror_q;
  logic [31:0] rdata_q;
  logic        read_fire;
  logic        ar_held_next;
  logic [31:0] read_word;

  assign read_fire    = ar_held_q & ~rvalid_q;
  assign ar_held_next = ~read_fire & (ar_held_q | (axil_arvalid & axil_arready));

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      arready_q <= 1'b0;
      ar_held_q <= 1'b0;
      rvalid_q  <= 1'b0;
      rerror_q  <= 1'b0;
    end else begin
      arready_q <= allow & ~ar_held_next;
      ar_held_q <= ar_held_next;
      if (read_fire) begin
        rvalid_q <= 1'b1;
        rerror_q <= ~is_mapped(araddr_q);
      end else if (axil_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (arready_q) begin
      araddr_q <= axil_araddr;
    end
  end

  // Counters and status are read straight from their clk flops
  logic [31:0] count_word;

  always_comb begin
    count_word = '0;
    for (int s = 0; s < 8; s++) begin
      for (int c = 0; c < COUNTERS; c++) begin
        if ((araddr_q[7:5] == 3'(s)) && (araddr_q[4:2] == 3'(c))) begin
          count_word = count_q[s][c];
        end
      end
    end
  end

  always_comb begin
    read_word = '0;
    if (is_counter(araddr_q)) begin
      read_word = count_word;
    end else begin
      case (araddr_q)
        ADDR_ID:         read_word = ID_VALUE;
        ADDR_CTRL:       read_word = {31'd0, cnt_en_axi_q};
        ADDR_STATUS:     read_word = {8'd0, bcast_busy, bist_q, 7'd0, &ready_q};
        ADDR_PARAM:      read_word = PARAM_VALUE;
        ADDR_ERR_STATUS: read_word = {9'd0, err_way_log_q, 1'b0, err_set_log_q, 3'd0,
                                      err_slice_q, 1'b0, err_overflow_q, err_uncorrectable_q,
                                      err_valid_q};
        ADDR_PROTO_ERR:  read_word = proto_q;
        default:         read_word = '0;
      endcase
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_fire) begin
      rdata_q <= read_word;
    end
  end

  assign axil_awready = awready_q & port_open;
  assign axil_wready  = wready_q & port_open;
  assign axil_bvalid  = bvalid_q & axi_rst_n;
  assign axil_bresp   = berror_q ? SLVERR : OKAY;
  assign axil_arready = arready_q & port_open;
  assign axil_rvalid  = rvalid_q & axi_rst_n;
  assign axil_rdata   = rdata_q;
  assign axil_rresp   = rerror_q ? SLVERR : OKAY;

endmodule
