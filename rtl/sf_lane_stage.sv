// ----------------------------------------------------------------------------
// sf_lane_stage.sv  Mesh data lane flops of one slice
// ----------------------------------------------------------------------------

module sf_lane_stage (
  input  logic         clk,
  input  logic [575:0] lane_in,
  output logic [575:0] lane_out
);

  always_ff @(posedge clk) begin
    lane_out <= lane_in;
  end

endmodule
