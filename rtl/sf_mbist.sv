// ----------------------------------------------------------------------------
// sf_mbist.sv  March C- engine and tag sweep for eight macros
// ----------------------------------------------------------------------------

module sf_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start_tck,
  input  logic        idle,
  output logic        hold,
  output logic        ready,
  output logic        active,
  output logic        done,
  output logic [7:0]  pass,
  output logic [63:0] fail_addr,
  output logic        bist_sel,
  output logic        bist_ce,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic        bist_wbit,
  output logic        bist_cmp,
  output logic        bist_exp,
  input  logic [7:0]  bist_fail
);

  typedef enum logic [1:0] {
    SWEEP = 2'd0,
    IDLE  = 2'd1,
    DRAIN = 2'd2,
    MARCH = 2'd3
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [2:0]  element;
  logic [2:0]  element_next;
  logic        second;
  logic        second_next;
  logic [7:0]  count;
  logic [7:0]  count_next;
  logic        last_op;
  logic        down_next;
  logic        write_next;

  logic        start;
  logic        started;
  logic        gclk;
  logic        clock_enable;
  logic        handed_over;
  logic [7:0]  read_addr [3];

  // ==========================================================================
  // START crossing and clock gate
  // ==========================================================================

  // Not reset, so that a START held high through a clk reset is seen as old
  // and starts nothing.
  sf_cdc_sync u_start_sync (
    .clk    (clk),
    .arst_n (1'b1),
    .d      (start_tck),
    .q      (start)
  );

  // Reset must reach the gated registers, and a change of START must wake them.
  assign clock_enable = ~rst_n | hold | (start ^ started);

  sf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  // Elements 0 to 5 are up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0);
  // up(r0). An element reads ~element[0] and writes element[0]. The word count
  // always runs up and a down element inverts it into the address. It wraps to
  // 0 at the end of every element and sweep, so each one starts from 0.
  assign last_op    = (element == 3'd0) | (element == 3'd5) | second;
  assign down_next  = (element_next == 3'd3) | (element_next == 3'd4);
  assign write_next = (element_next == 3'd0) | second_next;

  always_comb begin
    state_next   = state;
    element_next = element;
    second_next  = 1'b0;
    count_next   = count;

    case (state)
      SWEEP: begin
        count_next = count + 8'd1;
        if (&count) begin
          state_next = IDLE;
        end
      end

      IDLE: begin
        if (start && !started) begin
          state_next = DRAIN;
        end
      end

      DRAIN: begin
        if (idle) begin
          state_next   = MARCH;
          element_next = 3'd0;
        end
      end

      MARCH: begin
        if (!last_op) begin
          second_next = 1'b1;
        end else begin
          count_next = count + 8'd1;
          if (&count) begin
            if (element == 3'd5) begin
              state_next = SWEEP;
            end else begin
              element_next = element + 3'd1;
            end
          end
        end
      end
    endcase
  end

  // Writes put element[0] on bist_wbit, reads the value that they expect
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      state     <= SWEEP;
      element   <= 3'd0;
      second    <= 1'b0;
      count     <= 8'd0;
      bist_addr <= 8'd0;
      bist_sel  <= 1'b1;
      bist_we   <= 1'b1;
      bist_wbit <= 1'b0;
      bist_cmp  <= 1'b0;
      bist_exp  <= 1'b0;
    end else begin
      state     <= state_next;
      element   <= element_next;
      second    <= second_next;
      count     <= count_next;
      bist_addr <= count_next ^ {8{down_next & (state_next == MARCH)}};
      bist_sel  <= (state_next == SWEEP) | (state_next == MARCH);
      bist_we   <= (state_next == SWEEP) | ((state_next == MARCH) & write_next);
      bist_wbit <= (state_next == MARCH) & (element_next[0] ^ ~write_next);
      bist_cmp  <= bist_ce & ~bist_we;
      bist_exp  <= bist_wbit;
    end
  end

  // The engine issues an operation in every cycle that it owns the macros
  assign bist_ce = bist_sel;

  // ==========================================================================
  // Handshake with the pipe
  // ==========================================================================

  // The collars register bist_sel, so ready rises one cycle after bist_sel
  // falls, when the pipe's pins reach the macros again.
  assign handed_over = (state_next == IDLE) & ~bist_sel;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      started <= start;
      hold    <= 1'b1;
      ready   <= 1'b0;
      active  <= 1'b0;
      done    <= 1'b0;
    end else begin
      if (!start) begin
        started <= 1'b0;
      end else if (state == IDLE && state_next == DRAIN) begin
        started <= 1'b1;
      end

      hold  <= ~handed_over;
      ready <= ~bist_sel & ((state_next == IDLE) | (state_next == DRAIN));

      if (state == IDLE && state_next == DRAIN) begin
        active <= 1'b1;
      end else if (handed_over) begin
        active <= 1'b0;
      end

      // DONE waits for the hand-over and needs START still high
      if (!start || state_next == DRAIN) begin
        done <= 1'b0;
      end else if (active && handed_over) begin
        done <= started;
      end
    end
  end

  // ==========================================================================
  // Result record
  // ==========================================================================

  // A read issued in cycle t is compared in its collar in cycle t+2 and its
  // miss arrives here in cycle t+3, so the address is delayed to match.
  always_ff @(posedge gclk) begin
    read_addr[0] <= bist_addr;
    read_addr[1] <= read_addr[0];
    read_addr[2] <= read_addr[1];
  end

  // Held through a reset, which clears DONE alone: the segment sees DONE two
  // tck edges late, and must never read it set beside another run's result.
  // PASS and FAIL change only from the start of a run to its DONE.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      // held
    end else if (state == DRAIN && state_next == MARCH) begin
      pass      <= 8'hff;
      fail_addr <= 64'd0;
    end else begin
      for (int m = 0; m < 8; m++) begin
        if (bist_fail[m] && pass[m]) begin
          pass[m]             <= 1'b0;
          fail_addr[8*m +: 8] <= read_addr[2];
        end
      end
    end
  end

endmodule
