// ----------------------------------------------------------------------------
// sf_tag_array.sv  Eight tag macros in two banks
// ----------------------------------------------------------------------------

module sf_tag_array (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              scan_en,
  input  logic [1:0]        fn_ce,
  input  logic [1:0]        fn_we,
  input  logic [1:0][7:0]   fn_addr,
  input  logic [1:0][1:0]   fn_wsel,
  input  logic [1:0][127:0] fn_wdata,
  output logic [1:0][511:0] rd_data,
  input  logic              bist_sel,
  input  logic              bist_ce,
  input  logic              bist_we,
  input  logic [7:0]        bist_addr,
  input  logic              bist_wbit,
  input  logic              bist_cmp,
  input  logic              bist_exp,
  output logic [7:0]        bist_fail
);

  // Macro 4*bank+pair holds ways 2*pair and 2*pair+1 of the sets of its bank.
  // A read enables the four macros of its bank, a write only the chosen one.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar pair = 0; pair < 4; pair++) begin : g_pair
      logic macro_ce;

      assign macro_ce = fn_ce[bank] & (~fn_we[bank] | (fn_wsel[bank] == 2'(pair)));

      sf_tag_ram u_ram (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .fn_ce     (macro_ce),
        .fn_we     (fn_we[bank]),
        .fn_addr   (fn_addr[bank]),
        .fn_wdata  (fn_wdata[bank]),
        .rd_data   (rd_data[bank][128*pair +: 128]),
        .bist_sel  (bist_sel),
        .bist_ce   (bist_ce),
        .bist_we   (bist_we),
        .bist_addr (bist_addr),
        .bist_wbit (bist_wbit),
        .bist_cmp  (bist_cmp),
        .bist_exp  (bist_exp),
        .bist_fail (bist_fail[4*bank + pair])
      );
    end
  end

endmodule
