// ----------------------------------------------------------------------------
// sf_slice_io.sv  Slice port registers
// ----------------------------------------------------------------------------

module sf_slice_io
  import sf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Ports
  input  logic                req_valid,
  input  logic                req_port,
  input  logic [REQ_W-1:0]    req_data,
  output logic                req_credit,
  output logic                dec0_valid,
  output logic [DEC_W-1:0]    dec0_data,
  input  logic                dec0_credit,
  output logic                dec1_valid,
  output logic [DEC_W-1:0]    dec1_data,
  input  logic                dec1_credit,
  output logic                bc_valid,
  output logic [BC_W-1:0]     bc_data,
  input  logic                bc_credit,
  input  logic                cmp_valid,
  input  logic [ENTRY_W-1:0]  cmp_entry,
  output logic                ready,
  output logic                bist_active,
  output logic [EVT_W-1:0]    evt,
  output logic [SET_W-1:0]    err_set,
  output logic [WAY_W-1:0]    err_way,

  // P0 registers toward the pipe
  output logic                p0_valid,
  output logic                p0_port,
  output logic [REQ_W-1:0]    p0_data,
  output logic                p0_cmp_valid,
  output logic [ENTRY_W-1:0]  p0_cmp_entry,
  output logic [1:0]          p0_dec_credit,
  output logic                p0_bc_credit,

  // Values for the output registers
  input  logic                next_req_credit,
  input  logic [1:0]          next_dec_valid,
  input  logic [1:0][DEC_W-1:0] next_dec_data,
  input  logic                next_bc_valid,
  input  logic [BC_W-1:0]     next_bc_data,
  input  logic                next_ready,
  input  logic                next_bist_active,
  input  logic [EVT_W-1:0]    next_evt,
  input  logic [SET_W-1:0]    next_err_set,
  input  logic [WAY_W-1:0]    next_err_way
);

  // ==========================================================================
  // Input registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p0_valid      <= 1'b0;
      p0_cmp_valid  <= 1'b0;
      p0_dec_credit <= '0;
      p0_bc_credit  <= 1'b0;
    end else begin
      p0_valid      <= req_valid;
      p0_cmp_valid  <= cmp_valid;
      p0_dec_credit <= {dec1_credit, dec0_credit};
      p0_bc_credit  <= bc_credit;
    end
  end

  always_ff @(posedge clk) begin
    p0_port      <= req_port;
    p0_data      <= req_data;
    p0_cmp_entry <= cmp_entry;
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_credit  <= 1'b0;
      dec0_valid  <= 1'b0;
      dec1_valid  <= 1'b0;
      bc_valid    <= 1'b0;
      ready       <= 1'b0;
      bist_active <= 1'b0;
      evt         <= '0;
    end else begin
      req_credit  <= next_req_credit;
      dec0_valid  <= next_dec_valid[0];
      dec1_valid  <= next_dec_valid[1];
      bc_valid    <= next_bc_valid;
      ready       <= next_ready;
      bist_active <= next_bist_active;
      evt         <= next_evt;
    end
  end

  always_ff @(posedge clk) begin
    if (next_dec_valid[0]) begin
      dec0_data <= next_dec_data[0];
    end
    if (next_dec_valid[1]) begin
      dec1_data <= next_dec_data[1];
    end
    if (next_bc_valid) begin
      bc_data <= next_bc_data;
    end
    if (next_evt[EVT_ECC_CORRECTED] || next_evt[EVT_ECC_UNCORRECTED]) begin
      err_set <= next_err_set;
      err_way <= next_err_way;
    end
  end

endmodule
