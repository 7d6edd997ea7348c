// ----------------------------------------------------------------------------
// sf_tap_master.sv  IEEE 1149.1 TAP master for the testbench
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module sf_tap_master (
  input  logic tck,
  input  logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo,
  input  logic tdo_en
);

  typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_e;

  tap_state_e state = TEST_LOGIC_RESET;
  int         errors = 0;
  bit         check_enable = 0;

  // Set by the bench when trst_n cuts a scan short
  bit         abort = 0;

  // Times of the last Update-DR falling edge and Capture-DR rising edge
  realtime    update_time = 0.0;
  realtime    capture_time = 0.0;
  int         dr_shifts = 0;
  int         idle_exits = 0;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  function automatic tap_state_e next_state(tap_state_e current, bit mode);
    case (current)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return mode ? UPDATE_IR : SHIFT_IR;
      default:          return mode ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // trst_n puts the controller in Test-Logic-Reset without a clock
  always @(negedge trst_n) begin
    state = TEST_LOGIC_RESET;
    tms   = 1'b1;
  end

  // ==========================================================================
  // One TCK cycle
  // ==========================================================================

  task automatic step(input bit mode, input bit data_in, output bit data_out);
    data_out = 1'b0;
    if (abort) return;
    @(negedge tck);
    if (abort) return;
    if (state == UPDATE_DR) update_time = $realtime;
    tms <= mode;
    tdi <= data_in;
    @(posedge tck);
    if (abort) return;
    data_out = tdo;
    if (check_enable && trst_n && tdo_en !== (state == SHIFT_DR || state == SHIFT_IR)) begin
      errors++;
      $display("BENCH FAIL: TAP: tap_tdo_en is %b in state %s at %0t", tdo_en, state.name(), $realtime);
    end
    if (state == CAPTURE_DR) capture_time = $realtime;
    if (state == RUN_TEST_IDLE && mode) idle_exits++;
    state = next_state(state, mode);
    if (state == EXIT1_DR) dr_shifts++;
  endtask

  task automatic clock(input bit mode);
    bit unused = 0;
    step(mode, 1'b0, unused);
  endtask

  task automatic reset_by_tms();
    repeat (5) clock(1'b1);
    clock(1'b0);
  endtask

  // Idle cycles
  task automatic idle(input int cycles);
    repeat (cycles) clock(1'b0);
  endtask

  // ==========================================================================
  // Instruction and data scans, from and back to Run-Test/Idle
  // ==========================================================================

  // Scans pass through the Pause state after pause_at bits when pause_at is
  // not negative, and leave through Exit2 to Update when it equals the length.
  int pause_at = -1;
  int pause_cycles = 3;

  task automatic pause();
    repeat (pause_cycles) clock(1'b0);
    clock(1'b1);
  endtask

  task automatic shift_ir(input logic [5:0] instruction, output logic [5:0] captured);
    bit data_out = 0;
    if (state == TEST_LOGIC_RESET) clock(1'b0);
    if (state != SELECT_DR) clock(1'b1);
    clock(1'b1);
    clock(1'b0);
    clock(1'b0);
    for (int i = 0; i < 6; i++) begin
      step(i == 5 || i == pause_at - 1, instruction[i], data_out);
      captured[i] = data_out;
      if (i == pause_at - 1) begin
        pause();
        if (i != 5) clock(1'b0);
      end
    end
    clock(1'b1);
    clock(1'b0);
  endtask

  // Capture, Exit1 and Update with no shift, of the IR or the selected DR
  task automatic capture_update(input bit instruction);
    if (state == TEST_LOGIC_RESET) clock(1'b0);
    if (state != SELECT_DR) clock(1'b1);
    if (instruction) clock(1'b1);
    clock(1'b0);
    clock(1'b1);
    clock(1'b1);
    clock(1'b0);
  endtask

  // Array order is shift order, first bit nearest tap_tdo
  task automatic shift_dr(input bit data_in[$], output bit data_out[$], input bit to_select = 1'b0);
    bit bit_out = 0;
    int last = data_in.size() - 1;
    data_out.delete();
    if (state == TEST_LOGIC_RESET) clock(1'b0);
    if (state != SELECT_DR) clock(1'b1);
    clock(1'b0);
    clock(1'b0);
    foreach (data_in[i]) begin
      step(i == last || i == pause_at - 1, data_in[i], bit_out);
      data_out.push_back(bit_out);
      if (i == pause_at - 1) begin
        pause();
        if (i != last) clock(1'b0);
      end
    end
    clock(1'b1);

    // Update-DR, then Select-DR-Scan for a quick poll
    clock(to_select);
  endtask

endmodule
