// ----------------------------------------------------------------------------
// mekong_sf_top_tb.sv  Unit bench of the top's own logic
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module mekong_sf_top_tb;

  localparam logic [3:0] OP_READ  = 4'd0;
  localparam logic [3:0] OP_WRITE = 4'd1;

  localparam logic [2:0] KIND_MEM_READ  = 3'd0;
  localparam logic [2:0] KIND_BCAST_INV = 3'd3;
  localparam logic [2:0] KIND_GRANT     = 3'd4;

  localparam logic [2:0] CMP_DONE    = 3'd0;
  localparam logic [2:0] CMP_INV_ACK = 3'd1;

  localparam int LATENCY_NEAR = 9;
  localparam int LATENCY_FAR  = 10;

  localparam int TRACKER_ENTRIES = 20;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // clk and axi_clk rise together; tck runs at an unrelated phase
  logic clk     = 1'b0;
  logic axi_clk = 1'b0;
  logic tck     = 1'b0;

  initial begin
    #0.5;
    forever begin
      clk = 1'b1;
      #0.5;
      clk = 1'b0;
      #0.5;
    end
  end

  initial begin
    #0.5;
    forever begin
      axi_clk = 1'b1;
      #1.0;
      axi_clk = 1'b0;
      #1.0;
    end
  end

  initial begin
    #3.3;
    forever begin
      tck = 1'b1;
      #10.0;
      tck = 1'b0;
      #10.0;
    end
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic          rst_n = 1'b1;
  logic          axi_rst_n = 1'b1;
  logic          trst_n = 1'b1;
  logic          req0_valid = 1'b0;
  logic          req0_ready;
  logic [63:0]   req0_data = '0;
  logic          req1_valid = 1'b0;
  logic          req1_ready;
  logic [63:0]   req1_data = '0;
  logic          dec0_valid;
  logic          dec0_ready = 1'b1;
  logic [71:0]   dec0_data;
  logic          dec1_valid;
  logic          dec1_ready = 1'b1;
  logic [71:0]   dec1_data;
  logic          cmp_valid = 1'b0;
  logic [23:0]   cmp_data = '0;
  logic          cmp_credit;
  logic [575:0]  lane_w_in = '0;
  logic [575:0]  lane_w_out;
  logic [575:0]  lane_e_in = '0;
  logic [575:0]  lane_e_out;
  logic          axil_awvalid = 1'b0;
  logic          axil_awready;
  logic [15:0]   axil_awaddr = '0;
  logic          axil_wvalid = 1'b0;
  logic          axil_wready;
  logic [31:0]   axil_wdata = '0;
  logic [3:0]    axil_wstrb = '0;
  logic          axil_bvalid;
  logic          axil_bready = 1'b0;
  logic [1:0]    axil_bresp;
  logic          axil_arvalid = 1'b0;
  logic          axil_arready;
  logic [15:0]   axil_araddr = '0;
  logic          axil_rvalid;
  logic          axil_rready = 1'b0;
  logic [31:0]   axil_rdata;
  logic [1:0]    axil_rresp;
  logic          tap_tms = 1'b1;
  logic          tap_tdi = 1'b0;
  logic          tap_tdo;
  logic          tap_tdo_en;
  logic          lc_test_disable = 1'b1;
  logic [3:0]    scan_out;

  mekong_sf dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .axi_clk         (axi_clk),
    .axi_rst_n       (axi_rst_n),
    .tck             (tck),
    .trst_n          (trst_n),
    .req0_valid      (req0_valid),
    .req0_ready      (req0_ready),
    .req0_data       (req0_data),
    .req1_valid      (req1_valid),
    .req1_ready      (req1_ready),
    .req1_data       (req1_data),
    .dec0_valid      (dec0_valid),
    .dec0_ready      (dec0_ready),
    .dec0_data       (dec0_data),
    .dec1_valid      (dec1_valid),
    .dec1_ready      (dec1_ready),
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
    .axil_awprot     (3'd0),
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
    .axil_arprot     (3'd0),
    .axil_rvalid     (axil_rvalid),
    .axil_rready     (axil_rready),
    .axil_rdata      (axil_rdata),
    .axil_rresp      (axil_rresp),
    .tap_tms         (tap_tms),
    .tap_tdi         (tap_tdi),
    .tap_tdo         (tap_tdo),
    .tap_tdo_en      (tap_tdo_en),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (4'd0),
    .scan_out        (scan_out),
    .lc_test_disable (lc_test_disable)
  );

  // --------------------------------------------------------------------------
  // Checking
  // --------------------------------------------------------------------------

  int errors = 0;

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, what);
    end
  endtask

  // --------------------------------------------------------------------------
  // Unknown controls
  // --------------------------------------------------------------------------

  logic out_of_reset = 1'b0;

  always @(posedge clk) begin
    if (out_of_reset) begin
      check(!$isunknown({req0_ready, req1_ready, dec0_valid, dec1_valid, cmp_credit}),
            "clk control output unknown");
    end
  end

  always @(posedge axi_clk) begin
    if (out_of_reset) begin
      check(!$isunknown({axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid}),
            "AXI control output unknown");
    end
  end

  // --------------------------------------------------------------------------
  // Completion credits
  // --------------------------------------------------------------------------

  // The port flops clear at the first edge of reset, so pulses count from
  // the edge after it. The sender's count stays zero while rst_n is low.
  int   credits = 0;
  int   credit_pulses = 0;
  logic reset_edge = 1'b0;

  always @(posedge clk) begin
    if (reset_edge && cmp_credit) begin
      credit_pulses++;
      if (rst_n) credits++;
    end
    if (!rst_n) reset_edge <= 1'b1;
  end

  task automatic send_completion(input logic [2:0] kind, input logic [8:0] handle,
                                 input logic [5:0] core);
    @(negedge clk);
    while (credits == 0) begin
      @(negedge clk);
    end
    credits--;
    cmp_valid = 1'b1;
    cmp_data  = {kind, handle, core, 6'd0};
    @(negedge clk);
    cmp_valid = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Requests and decisions
  // --------------------------------------------------------------------------

  function automatic logic [63:0] request(input logic [45:0] line, input logic [5:0] core,
                                          input logic [3:0] opcode, input logic [7:0] txn_id);
    return {line, core, opcode, txn_id};
  endfunction

  // Latency counts the edges from the accepting edge to the first edge that
  // sees decN_valid high.
  task automatic request_decision(input logic [63:0] word, output int latency,
                                  output logic [71:0] decision);
    int edges;
    @(negedge clk);
    req0_valid = 1'b1;
    req0_data  = word;
    do begin
      @(posedge clk);
    end while (!req0_ready);
    @(negedge clk);
    req0_valid = 1'b0;
    edges = 1;
    do begin
      @(posedge clk);
      edges++;
    end while (!dec0_valid && edges < 100);
    latency  = edges - 1;
    decision = dec0_data;
  endtask

  task automatic next_decision(output logic [71:0] decision);
    int edges = 0;
    do begin
      @(posedge clk);
      edges++;
    end while (!dec0_valid && edges < 1000);
    check(dec0_valid, "decision expected");
    decision = dec0_data;
  endtask

  task automatic latency_case(input logic [2:0] slice, input int expected);
    logic [45:0] line;
    logic [71:0] decision;
    int          latency;

    // bits 2:0 alone select the slice
    line = {37'd0, 6'd5, slice};

    // Read miss
    request_decision(request(line, 6'd9, OP_READ, 8'h31), latency, decision);
    $display("slice %0d read miss: latency %0d, kind %0d", slice, latency, decision[19:17]);
    check(latency == expected, "read miss latency");
    check(decision[71:26] == line, "MEM_READ line");
    check(decision[25:20] == 6'd9, "MEM_READ target");
    check(decision[19:17] == KIND_MEM_READ, "MEM_READ kind");
    check(decision[16:9] == 8'h31, "MEM_READ txn_id");
    check(decision[8:6] == slice, "MEM_READ slice");

    // Write miss: BCAST_INV passes the broadcast slot
    line = {37'd0, 6'd6, slice};
    request_decision(request(line, 6'd12, OP_WRITE, 8'h47), latency, decision);
    $display("slice %0d write miss: latency %0d, kind %0d", slice, latency, decision[19:17]);
    check(latency == expected, "BCAST_INV latency");
    check(decision[19:17] == KIND_BCAST_INV, "BCAST_INV kind");
    check(decision[25:20] == 6'd12, "BCAST_INV target");
    check(decision[8:0] == {slice, 6'd63}, "BCAST_INV handle");

    // Every core answers, then GRANT
    @(posedge clk);
    for (int c = 0; c < 64; c++) begin
      send_completion(CMP_INV_ACK, {slice, 6'd63}, 6'(c));
    end
    next_decision(decision);
    check(decision[19:17] == KIND_GRANT, "GRANT kind");
    check(decision[8:6] == slice, "GRANT slice");
    check(decision[5:0] != 6'd63, "GRANT entry");
    check(decision[16:9] == 8'h47, "GRANT txn_id");
    @(posedge clk);
    send_completion(CMP_DONE, decision[8:0], 6'd0);
    repeat (20) @(posedge clk);
  endtask

  // Decision port 0 holds its word while it waits
  logic        held_valid = 1'b0;
  logic [71:0] held_data;

  always @(posedge clk) begin
    if (held_valid) begin
      check(dec0_valid && dec0_data == held_data, "decision changed while waiting");
    end
    held_valid <= out_of_reset && dec0_valid && !dec0_ready;
    held_data  <= dec0_data;
  end

  logic [71:0] collected[$];
  logic        collecting = 1'b0;

  always @(posedge clk) begin
    if (collecting && dec0_valid && dec0_ready) begin
      collected.push_back(dec0_data);
    end
  end

  task automatic send_request(input logic [63:0] word);
    @(negedge clk);
    req0_valid = 1'b1;
    req0_data  = word;
    do begin
      @(posedge clk);
    end while (!req0_ready);
    @(negedge clk);
    req0_valid = 1'b0;
  endtask

  // Read misses to slices 0 and 6 while the port is stalled, then drained
  task automatic backpressure_case();
    int count_near;
    int count_far;
    collected.delete();
    collecting = 1'b1;
    dec0_ready = 1'b0;
    for (int i = 0; i < 6; i++) begin
      send_request(request({37'd0, 6'(16 + i), 3'd0}, 6'd3, OP_READ, 8'(8'h80 + i)));
      send_request(request({37'd0, 6'(16 + i), 3'd6}, 6'd3, OP_READ, 8'(8'hC0 + i)));
    end
    repeat (30) @(posedge clk);
    @(negedge clk);
    dec0_ready = 1'b1;
    repeat (40) @(posedge clk);
    collecting = 1'b0;
    count_near = 0;
    count_far  = 0;
    foreach (collected[i]) begin
      if (collected[i][8:6] == 3'd0) begin
        check(collected[i][16:9] == 8'(8'h80 + count_near), "slice 0 decision order");
        count_near++;
      end else begin
        check(collected[i][16:9] == 8'(8'hC0 + count_far), "slice 6 decision order");
        count_far++;
      end
    end
    $display("decisions after the stall: %0d from slice 0, %0d from slice 6", count_near,
             count_far);
    check(count_near == 6 && count_far == 6, "every stalled decision delivered");
  endtask

  // --------------------------------------------------------------------------
  // AXI4-Lite
  // --------------------------------------------------------------------------

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data,
                          output logic [1:0] response);
    @(negedge axi_clk);
    axil_arvalid = 1'b1;
    axil_araddr  = address;
    do begin
      @(posedge axi_clk);
    end while (!axil_arready);
    @(negedge axi_clk);
    axil_arvalid = 1'b0;
    axil_rready  = 1'b1;
    do begin
      @(posedge axi_clk);
    end while (!axil_rvalid);
    data     = axil_rdata;
    response = axil_rresp;
    @(negedge axi_clk);
    axil_rready = 1'b0;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data,
                           output logic [1:0] response);
    @(negedge axi_clk);
    axil_awvalid = 1'b1;
    axil_awaddr  = address;
    axil_wvalid  = 1'b1;
    axil_wdata   = data;
    axil_wstrb   = 4'hF;
    fork
      begin
        do begin
          @(posedge axi_clk);
        end while (!axil_awready);
        @(negedge axi_clk);
        axil_awvalid = 1'b0;
      end
      begin
        do begin
          @(posedge axi_clk);
        end while (!axil_wready);
        @(negedge axi_clk);
        axil_wvalid = 1'b0;
      end
    join
    axil_bready = 1'b1;
    do begin
      @(posedge axi_clk);
    end while (!axil_bvalid);
    response = axil_bresp;
    @(negedge axi_clk);
    axil_bready = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // TAP
  // --------------------------------------------------------------------------

  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
    @(negedge tck);
  endtask

  task automatic tap_ir(input logic [5:0] instruction, output logic [5:0] captured);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 6; i++) begin
      tap_step(i == 5, instruction[i], captured[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_dr(input int length, input logic [63:0] data_in,
                        output logic [63:0] data_out);
    logic unused;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], data_out[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  logic [31:0] read_data;
  logic [1:0]  response;
  logic [5:0]  ir_captured;
  logic [63:0] dr_out;
  logic        unused_tdo;
  int          reset_edges;

  initial begin
    // Reset: the handshake outputs stay low and no credit leaves. The resets
    // fall just after time zero, so that their asynchronous assertion acts.
    #0.1;
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    trst_n    = 1'b0;
    repeat (8) @(posedge clk);
    check(!cmp_credit && !req0_ready && !req1_ready && !dec0_valid && !dec1_valid,
          "ports closed in reset");
    check(credit_pulses == 0, "no credit in reset");
    out_of_reset = 1'b1;
    trst_n = 1'b1;
    @(negedge clk);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;

    // Exactly 8 completion credits, on consecutive cycles
    reset_edges = 0;
    while (!cmp_credit && reset_edges < 20) begin
      @(posedge clk);
      reset_edges++;
    end
    for (int i = 0; i < 8; i++) begin
      check(cmp_credit, "credit pulse train");
      @(posedge clk);
    end
    // A DONE for a free entry at the first credit
    send_completion(CMP_DONE, 9'd0, 6'd0);
    repeat (20) @(posedge clk);
    check(credit_pulses == 9, "8 credits after reset and one for the DONE");
    $display("completion credits after reset: %0d, first after %0d edges",
             credit_pulses - 1, reset_edges);

    // Requests wait for every slice's sweep
    reset_edges = 0;
    while (!req0_ready && reset_edges < 2000) begin
      @(posedge clk);
      reset_edges++;
    end
    check(req0_ready && req1_ready, "request ports open after the sweep");
    $display("request ports open %0d edges after the credits", reset_edges);

    // Latency, row 0 and row 3
    latency_case(3'd0, LATENCY_NEAR);
    latency_case(3'd6, LATENCY_FAR);
    backpressure_case();

    // Registers
    axi_read(16'h0000, read_data, response);
    check(read_data == 32'h5346_0100 && response == 2'b00, "ID");
    axi_read(16'h000C, read_data, response);
    check(read_data[23:8] == 16'h0808 && read_data[7:0] == 8'(TRACKER_ENTRIES), "PARAM");
    axi_read(16'h0004, read_data, response);
    check(read_data == 32'd1, "CTRL reset value");
    axi_write(16'h0004, 32'd0, response);
    check(response == 2'b00, "CTRL write response");
    axi_read(16'h0004, read_data, response);
    check(read_data == 32'd0, "CTRL written");
    axi_write(16'h0004, 32'd1, response);
    axi_read(16'h0008, read_data, response);
    check(read_data[0] == 1'b1, "STATUS READY");
    axi_read(16'h0100, read_data, response);
    check(read_data == 32'd8 && response == 2'b00, "LOOKUPS of slice 0");
    axi_read(16'h01C0, read_data, response);
    check(read_data == 32'd8, "LOOKUPS of slice 6");
    axi_read(16'h0118, read_data, response);
    check(response == 2'b10, "unmapped read SLVERR");
    axi_write(16'h0020, 32'd5, response);
    check(response == 2'b10, "unmapped write SLVERR");

    // The DONE for a free entry and a reserved completion kind count in
    // PROTO_ERR, and a write clears it
    axi_read(16'h0014, read_data, response);
    check(read_data == 32'd1, "PROTO_ERR counts the DONE for a free entry");
    send_completion(3'd5, 9'd0, 6'd0);
    repeat (10) @(posedge clk);
    axi_read(16'h0014, read_data, response);
    check(read_data == 32'd2, "PROTO_ERR counts a reserved kind");
    axi_write(16'h0014, 32'd0, response);
    axi_read(16'h0014, read_data, response);
    check(read_data == 32'd0, "PROTO_ERR cleared");
    repeat (20) @(posedge clk);
    check(credits == 8, "every credit returned");

    // TAP: IDCODE after reset, IR capture, BYPASS
    tap_tms = 1'b1;
    repeat (6) @(negedge tck);
    tap_step(1'b0, 1'b0, unused_tdo);
    tap_dr(32, 64'd0, dr_out);
    check(dr_out[31:0] == 32'h15F0_1001, "IDCODE");
    $display("IDCODE %08h", dr_out[31:0]);
    tap_ir(6'h3F, ir_captured);
    check(ir_captured == 6'b000001, "IR capture");
    tap_dr(16, 64'hA5C3, dr_out);
    check(dr_out[15:0] == 16'h4B86, "BYPASS one-bit delay");

    // Locked MBIST_ACCESS is BYPASS
    tap_ir(6'h28, ir_captured);
    tap_dr(16, 64'hA5C3, dr_out);
    check(dr_out[15:0] == 16'h4B86, "locked MBIST_ACCESS as BYPASS");

    // Unlocked: eight closed segment-insertion bits, each capturing 0
    lc_test_disable = 1'b0;
    repeat (3) @(negedge tck);
    tap_dr(16, 64'h00FF, dr_out);
    $display("MBIST_ACCESS chain out %04h", dr_out[15:0]);
    check(dr_out[15:0] == 16'hFF00, "MBIST_ACCESS chain of 8 bits");

    if (errors == 0) begin
      $display("UNIT PASS mekong_sf_top_tb");
    end else begin
      $display("UNIT FAIL mekong_sf_top_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #400000;
    $display("UNIT FAIL mekong_sf_top_tb: watchdog");
    $finish;
  end

endmodule
