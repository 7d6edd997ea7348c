// ----------------------------------------------------------------------------
// sf_rst_sync.sv  Reset synchronizer with test bypass
// ----------------------------------------------------------------------------

module sf_rst_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Test mode hands the raw reset to the scanned logic so that the tester controls it.
  assign rst_n = test_mode ? arst_n : stage[1];

endmodule
