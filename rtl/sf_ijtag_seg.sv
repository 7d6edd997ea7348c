// ----------------------------------------------------------------------------
// sf_ijtag_seg.sv  IEEE 1687 segment of one slice's BIST
// ----------------------------------------------------------------------------

module sf_ijtag_seg (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        ijtag_sel,
  input  logic        ijtag_reset,
  input  logic        ijtag_capture,
  input  logic        ijtag_shift,
  input  logic        ijtag_update,
  input  logic        ijtag_lock,
  input  logic        ijtag_si,
  output logic        ijtag_so,
  output logic        start_tck,
  input  logic        done,
  input  logic [7:0]  pass,
  input  logic [63:0] fail_addr
);

  logic        done_tck;

  logic        sib1_shift;
  logic        sib1_open;
  logic        sib2_shift;
  logic        sib2_open;
  logic [9:0]  csr_shift;
  logic [63:0] fail_shift;

  logic        capture;
  logic        shift;
  logic        update;
  logic        csr_path;
  logic        fail_path;

  sf_cdc_sync u_done_sync (
    .clk    (tck),
    .arst_n (trst_n),
    .d      (done),
    .q      (done_tck)
  );

  assign capture = ijtag_sel & ijtag_capture;
  assign shift   = ijtag_sel & ijtag_shift;
  assign update  = ijtag_sel & ijtag_update;

  // Inner registers take part only while their SIBs are open
  assign csr_path  = sib1_open;
  assign fail_path = sib1_open & sib2_open;

  // ==========================================================================
  // Shift path, rising edge
  // ==========================================================================

  // From ijtag_si: FAIL bit 63 to 0, SIB2, CSR bit 9 to 0, SIB1, ijtag_so
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      sib1_shift <= 1'b0;
      sib2_shift <= 1'b0;
    end else if (ijtag_reset) begin
      sib1_shift <= 1'b0;
      sib2_shift <= 1'b0;
    end else if (capture) begin
      sib1_shift <= sib1_open;
      if (csr_path) begin
        sib2_shift <= sib2_open;
      end
    end else if (shift) begin
      sib1_shift <= sib1_open ? csr_shift[0] : ijtag_si;
      if (csr_path) begin
        sib2_shift <= sib2_open ? fail_shift[0] : ijtag_si;
      end
    end
  end

  // PASS and FAIL cross from clk unsynchronized. They hold still from DONE
  // until the next run starts, a reset included, and read as 0 while the
  // synchronized DONE is low, since they are not reset.
  always_ff @(posedge tck) begin
    if (capture && csr_path) begin
      csr_shift <= {pass & {8{done_tck}}, done_tck, start_tck};
    end else if (shift && csr_path) begin
      csr_shift <= {sib2_shift, csr_shift[9:1]};
    end
  end

  always_ff @(posedge tck) begin
    if (capture && fail_path) begin
      fail_shift <= fail_addr & {64{done_tck}};
    end else if (shift && fail_path) begin
      fail_shift <= {ijtag_si, fail_shift[63:1]};
    end
  end

  assign ijtag_so = sib1_shift;

  // ==========================================================================
  // Update stages, falling edge
  // ==========================================================================

  // SIB2 and START update only when SIB1 held their shift flops in the path
  // during the scan, which is the SIB1 value from before this update.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      sib1_open <= 1'b0;
      sib2_open <= 1'b0;
      start_tck <= 1'b0;
    end else if (ijtag_reset) begin
      sib1_open <= 1'b0;
      sib2_open <= 1'b0;
      start_tck <= 1'b0;
    end else begin
      if (update) begin
        sib1_open <= sib1_shift;
      end
      if (update && csr_path) begin
        sib2_open <= sib2_shift;
      end
      if (ijtag_lock) begin
        start_tck <= 1'b0;
      end else if (update && csr_path) begin
        start_tck <= csr_shift[0];
      end
    end
  end

endmodule
