// ----------------------------------------------------------------------------
// sf_ijtag_seg_tb.sv  Unit bench of the slice IEEE 1687 segment
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module sf_ijtag_seg_tb;

  localparam int CLOSED_LENGTH = 1;
  localparam int CSR_LENGTH    = 12;
  localparam int FAIL_LENGTH   = 76;

  logic        tck           = 1'b0;
  logic        tck_run       = 1'b0;
  logic        trst_n        = 1'b1;
  logic        ijtag_sel     = 1'b0;
  logic        ijtag_reset   = 1'b0;
  logic        ijtag_capture = 1'b0;
  logic        ijtag_shift   = 1'b0;
  logic        ijtag_update  = 1'b0;
  logic        ijtag_lock    = 1'b0;
  logic        ijtag_si      = 1'b0;
  logic        ijtag_so;
  logic        start_tck;
  logic        done          = 1'b0;
  logic [7:0]  pass          = 8'h5c;
  logic [63:0] fail_addr     = 64'h0123_4567_89ab_cdef;

  int          errors        = 0;

  always #10 if (tck_run) tck = ~tck;

  sf_ijtag_seg u_seg (
    .tck           (tck),
    .trst_n        (trst_n),
    .ijtag_sel     (ijtag_sel),
    .ijtag_reset   (ijtag_reset),
    .ijtag_capture (ijtag_capture),
    .ijtag_shift   (ijtag_shift),
    .ijtag_update  (ijtag_update),
    .ijtag_lock    (ijtag_lock),
    .ijtag_si      (ijtag_si),
    .ijtag_so      (ijtag_so),
    .start_tck     (start_tck),
    .done          (done),
    .pass          (pass),
    .fail_addr     (fail_addr)
  );

  // ==========================================================================
  // TAP side
  // ==========================================================================

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // Controls change just after the rising edge, as the TAP state does
  task automatic tap_cycle();
    @(posedge tck);
    #1;
  endtask

  // One DR scan: Capture-DR, Shift-DR for the given bits, Exit1-DR, Update-DR.
  // Bit k of data_out is the k-th bit seen at ijtag_so.
  task automatic scan(input int length, input logic [127:0] data_in,
                      output logic [127:0] data_out, input bit do_update = 1'b1);
    data_out      = '0;
    ijtag_capture = 1'b1;
    tap_cycle();
    ijtag_capture = 1'b0;
    ijtag_shift   = 1'b1;
    for (int k = 0; k < length; k++) begin
      ijtag_si = data_in[k];
      @(negedge tck);
      data_out[k] = ijtag_so;
      tap_cycle();
    end
    ijtag_shift   = 1'b0;
    tap_cycle();
    ijtag_update  = do_update;
    tap_cycle();
    ijtag_update  = 1'b0;
  endtask

  // Shift a marker through without capture or update to find the path length
  task automatic probe_length(output int length);
    logic [127:0] seen;
    logic [15:0]  marker = 16'hb38d;
    ijtag_shift = 1'b1;
    for (int k = 0; k < 112; k++) begin
      ijtag_si = (k < 16) ? marker[k] : 1'b0;
      @(negedge tck);
      seen[k] = ijtag_so;
      tap_cycle();
    end
    ijtag_shift = 1'b0;
    length = -1;
    for (int offset = 1; offset <= 96; offset++) begin
      if (seen[offset +: 16] == marker) begin
        length = offset;
        break;
      end
    end
  endtask

  task automatic expect_length(input int want, input string when);
    int length;
    probe_length(length);
    check(length == want, $sformatf("path length %0d, expected %0d, %s", length, want, when));
  endtask

  // Scan that opens SIB1 and writes START and SIB2, from a path of the given length
  task automatic write_csr(input int length, input bit start, input bit sib2);
    logic [127:0] data_in = '0;
    logic [127:0] data_out;
    data_in[0]  = 1'b1;
    data_in[1]  = start;
    data_in[11] = sib2;
    scan(length, data_in, data_out);
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  initial begin
    logic [127:0] data_out;

    // trst_n with tck never started. The reset needs a falling edge, which a
    // low level from time zero does not give in a two-state simulator.
    #1;
    trst_n = 1'b0;
    #4;
    check(start_tck == 1'b0 && ijtag_so == 1'b0, "trst_n before the first tck edge");
    trst_n = 1'b1;
    #5;
    tck_run = 1'b1;
    ijtag_sel = 1'b1;
    tap_cycle();

    // Closed segment
    scan(CLOSED_LENGTH, 128'h0, data_out);
    check(data_out[0] == 1'b0, "SIB1 captures closed");
    expect_length(CLOSED_LENGTH, "after trst_n");

    // Open SIB1
    scan(CLOSED_LENGTH, 128'h1, data_out);
    expect_length(CSR_LENGTH, "with SIB1 open");
    scan(CSR_LENGTH, 128'h1, data_out);
    check(data_out[0] == 1'b1, "SIB1 captures open");
    check(data_out[1] == 1'b0 && data_out[2] == 1'b0, "START and DONE capture low");
    check(data_out[10:3] == 8'h00, $sformatf("PASS captured %02x with DONE low", data_out[10:3]));
    check(data_out[11] == 1'b0, "SIB2 captures closed");

    // START on the falling edge of Update-DR
    write_csr(CSR_LENGTH, 1'b1, 1'b0);
    check(start_tck == 1'b1, "START set by update");
    scan(CSR_LENGTH, 128'h1, data_out);
    check(start_tck == 1'b0, "START cleared by a scan that writes 0");
    ijtag_capture = 1'b0;
    write_csr(CSR_LENGTH, 1'b1, 1'b0);
    ijtag_update = 1'b1;
    @(posedge tck);
    check(start_tck == 1'b1, "START kept before the update edge");

    // Update stage timing: the value appears at the falling edge only
    ijtag_update = 1'b0;
    tap_cycle();

    // DONE passes two tck flops
    done = 1'b1;
    scan(CSR_LENGTH, 128'h3, data_out);
    check(data_out[2] == 1'b0, "DONE seen before two tck edges");
    scan(CSR_LENGTH, 128'h3, data_out);
    check(data_out[2] == 1'b1 && data_out[1] == 1'b1, "DONE and START captured high");

    // SIB2 and FAIL
    write_csr(CSR_LENGTH, 1'b1, 1'b1);
    expect_length(FAIL_LENGTH, "with SIB2 open");
    scan(FAIL_LENGTH, 128'h803, data_out);
    check(data_out[11] == 1'b1, "SIB2 captures open");
    check(data_out[75:12] == fail_addr, $sformatf("FAIL captured %016x", data_out[75:12]));
    check(data_out[10:3] == pass && data_out[2:0] == 3'b111, "CSR with SIB2 open");
    check(start_tck == 1'b1, "START kept through the FAIL scan");

    // Closing SIB1 keeps SIB2 and START as shifted in the same scan
    scan(FAIL_LENGTH, 128'h802, data_out);
    expect_length(CLOSED_LENGTH, "after closing SIB1");
    check(start_tck == 1'b1, "START kept when SIB1 closes");
    scan(CLOSED_LENGTH, 128'h1, data_out);
    expect_length(FAIL_LENGTH, "after reopening SIB1 with SIB2 open");

    // A deselected segment ignores the TAP
    ijtag_sel = 1'b0;
    scan(FAIL_LENGTH, 128'h0, data_out);
    ijtag_sel = 1'b1;
    expect_length(FAIL_LENGTH, "after a scan while deselected");
    check(start_tck == 1'b1, "START kept while deselected");

    // Lifecycle lock holds START clear
    ijtag_lock = 1'b1;
    @(negedge tck);
    #1;
    check(start_tck == 1'b0, "lock clears START at the next falling edge");
    write_csr(FAIL_LENGTH, 1'b1, 1'b1);
    check(start_tck == 1'b0, "START written under lock");
    ijtag_lock = 1'b0;
    tap_cycle();
    check(start_tck == 1'b0, "START stays clear after the lock drops");
    write_csr(FAIL_LENGTH, 1'b1, 1'b1);
    check(start_tck == 1'b1, "START written after the lock drops");

    // Test-Logic-Reset
    ijtag_reset = 1'b1;
    tap_cycle();
    ijtag_reset = 1'b0;
    tap_cycle();
    check(start_tck == 1'b0, "ijtag_reset clears START");
    expect_length(CLOSED_LENGTH, "after ijtag_reset");

    // trst_n with tck stopped
    scan(CLOSED_LENGTH, 128'h1, data_out);
    write_csr(CSR_LENGTH, 1'b1, 1'b1);
    check(start_tck == 1'b1, "START before trst_n");
    @(negedge tck);
    tck_run = 1'b0;
    #30;
    trst_n = 1'b0;
    #15;
    check(start_tck == 1'b0 && ijtag_so == 1'b0, "trst_n with tck stopped");
    check(u_seg.done_tck == 1'b0, "DONE synchronizer reset by trst_n");
    trst_n = 1'b1;
    #15;
    tck_run = 1'b1;
    tap_cycle();
    expect_length(CLOSED_LENGTH, "after trst_n with tck stopped");

    if (errors == 0) begin
      $display("UNIT PASS sf_ijtag_seg_tb");
    end else begin
      $display("UNIT FAIL sf_ijtag_seg_tb: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("UNIT FAIL sf_ijtag_seg_tb: watchdog");
    $fatal(1);
  end

endmodule
