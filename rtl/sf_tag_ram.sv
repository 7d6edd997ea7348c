// ----------------------------------------------------------------------------
// sf_tag_ram.sv  Tag macro with its BIST collar
// ----------------------------------------------------------------------------

module sf_tag_ram (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         fn_ce,
  input  logic         fn_we,
  input  logic [7:0]   fn_addr,
  input  logic [127:0] fn_wdata,
  output logic [127:0] rd_data,
  input  logic         bist_sel,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_wbit,
  input  logic         bist_cmp,
  input  logic         bist_exp,
  output logic         bist_fail
);

  logic         bist_sel_q;
  logic         bist_ce_q;
  logic         bist_we_q;
  logic [7:0]   bist_addr_q;
  logic         bist_wbit_q;
  logic         bist_cmp_q;
  logic         bist_exp_q;

  logic         collar_owns;
  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;
  logic         read_all_zero;
  logic         read_all_one;

  // ==========================================================================
  // BIST side registers
  // ==========================================================================

  // Reset leaves the collar in charge with the macro disabled, so the pipe's
  // pins are ignored until the sweep has handed the macro over.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_sel_q <= 1'b1;
      bist_ce_q  <= 1'b0;
      bist_cmp_q <= 1'b0;
    end else begin
      bist_sel_q <= bist_sel;
      bist_ce_q  <= bist_ce;
      bist_cmp_q <= bist_cmp;
    end
  end

  always_ff @(posedge clk) begin
    bist_we_q   <= bist_we;
    bist_addr_q <= bist_addr;
    bist_wbit_q <= bist_wbit;
    bist_exp_q  <= bist_exp;
  end

  // ==========================================================================
  // Pin multiplexer
  // ==========================================================================

  // Scan test takes the pins as well and keeps the macro disabled, so neither
  // shift nor capture writes the array. The late functional enable then passes
  // a single multiplexer.
  assign collar_owns = bist_sel_q | test_mode;

  assign macro_ce    = collar_owns ? (bist_ce_q & ~test_mode) : fn_ce;
  assign macro_we    = collar_owns ? bist_we_q              : fn_we;
  assign macro_addr  = collar_owns ? bist_addr_q            : fn_addr;
  assign macro_wdata = collar_owns ? {128{bist_wbit_q}}     : fn_wdata;

  fakeram_256x128 u_macro (
    .rd_out  (rd_data),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  // ==========================================================================
  // Solid background compare
  // ==========================================================================

  assign read_all_zero = ~|rd_data;
  assign read_all_one  = &rd_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else begin
      bist_fail <= bist_cmp_q & (bist_exp_q ? ~read_all_one : ~read_all_zero);
    end
  end

endmodule
