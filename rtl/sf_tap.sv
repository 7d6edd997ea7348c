// ----------------------------------------------------------------------------
// sf_tap.sv  IEEE 1149.1 TAP controller and IJTAG host port
// ----------------------------------------------------------------------------

module sf_tap (
  input  logic tck,
  input  logic trst_n,
  input  logic tap_tms,
  input  logic tap_tdi,
  output logic tap_tdo,
  output logic tap_tdo_en,
  input  logic lc_test_disable,
  output logic ijtag_sel,
  output logic ijtag_reset,
  output logic ijtag_capture,
  output logic ijtag_shift,
  output logic ijtag_update,
  output logic ijtag_lock,
  output logic ijtag_si,
  input  logic ijtag_so
);

  localparam logic [5:0]  IR_IDCODE       = 6'h01;
  localparam logic [5:0]  IR_MBIST_ACCESS = 6'h28;
  localparam logic [5:0]  IR_CAPTURE      = 6'b000001;
  localparam logic [31:0] IDCODE_VALUE    = 32'h15F0_1001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR_SCAN   = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR_SCAN   = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_e;

  // --------------------------------------------------------------------------
  // Lifecycle lock
  // --------------------------------------------------------------------------

  logic lock;

  sf_cdc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_lock_sync (
    .clk    (tck),
    .arst_n (trst_n),
    .d      (lc_test_disable),
    .q      (lock)
  );

  // --------------------------------------------------------------------------
  // State machine
  // --------------------------------------------------------------------------

  tap_state_e state_q;
  tap_state_e state_next;

  always_comb begin
    unique case (state_q)
      TEST_LOGIC_RESET: state_next = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tap_tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tap_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tap_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tap_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tap_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tap_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tap_tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  // The segment controls are decoded from the next state into flops, so the
  // slices see clean levels for the whole state.
  logic reset_q;
  logic capture_q;
  logic shift_q;
  logic update_q;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q   <= TEST_LOGIC_RESET;
      reset_q   <= 1'b1;
      capture_q <= 1'b0;
      shift_q   <= 1'b0;
      update_q  <= 1'b0;
    end else begin
      state_q   <= state_next;
      reset_q   <= (state_next == TEST_LOGIC_RESET);
      capture_q <= (state_next == CAPTURE_DR);
      shift_q   <= (state_next == SHIFT_DR);
      update_q  <= (state_next == UPDATE_DR);
    end
  end

  // --------------------------------------------------------------------------
  // Instruction register
  // --------------------------------------------------------------------------

  logic [5:0] ir_shift_q;
  logic [5:0] ir_q;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift_q <= IR_CAPTURE;
    end else if (state_q == CAPTURE_IR) begin
      ir_shift_q <= IR_CAPTURE;
    end else if (state_q == SHIFT_IR) begin
      ir_shift_q <= {tap_tdi, ir_shift_q[5:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_q <= IR_IDCODE;
    end else if (state_q == TEST_LOGIC_RESET) begin
      ir_q <= IR_IDCODE;
    end else if (state_q == UPDATE_IR) begin
      ir_q <= ir_shift_q;
    end
  end

  // MBIST_ACCESS is private and decodes as BYPASS while the lock is set
  logic select_idcode;
  logic select_mbist;

  assign select_idcode = (ir_q == IR_IDCODE);
  assign select_mbist  = (ir_q == IR_MBIST_ACCESS) & ~lock;

  // --------------------------------------------------------------------------
  // Data registers
  // --------------------------------------------------------------------------

  logic [31:0] idcode_q;
  logic        bypass_q;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      idcode_q <= IDCODE_VALUE;
      bypass_q <= 1'b0;
    end else if (state_q == CAPTURE_DR) begin
      idcode_q <= IDCODE_VALUE;
      bypass_q <= 1'b0;
    end else if (state_q == SHIFT_DR) begin
      idcode_q <= {tap_tdi, idcode_q[31:1]};
      bypass_q <= tap_tdi;
    end
  end

  // --------------------------------------------------------------------------
  // TDO
  // --------------------------------------------------------------------------

  logic data_out;
  logic tdo_q;
  logic tdo_en_q;

  assign data_out = select_mbist ? ijtag_so : select_idcode ? idcode_q[0] : bypass_q;

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q    <= 1'b0;
      tdo_en_q <= 1'b0;
    end else begin
      tdo_q    <= (state_q == SHIFT_IR) ? ir_shift_q[0] : data_out;
      tdo_en_q <= (state_q == SHIFT_IR) || (state_q == SHIFT_DR);
    end
  end

  assign tap_tdo    = tdo_q;
  assign tap_tdo_en = tdo_en_q;

  // --------------------------------------------------------------------------
  // IJTAG host port
  // --------------------------------------------------------------------------

  assign ijtag_sel     = select_mbist;
  assign ijtag_reset   = reset_q;
  assign ijtag_capture = capture_q;
  assign ijtag_shift   = shift_q;
  assign ijtag_update  = update_q;
  assign ijtag_lock    = lock;
  assign ijtag_si      = tap_tdi;

endmodule
