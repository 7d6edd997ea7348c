// ----------------------------------------------------------------------------
// sf_distributor.sv  Request hash, per-slice arbitration and credits
// ----------------------------------------------------------------------------

module sf_distributor
  import sf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [1:0]                    head_valid,
  input  logic [1:0][REQ_W-1:0]         head_data,
  output logic [1:0]                    head_pop,
  output logic                          port_open,
  input  logic [SLICES-1:0]             slice_ready,
  input  logic [SLICES-1:0]             slice_credit,
  output logic [SLICES-1:0]             slice_valid,
  output logic [SLICES-1:0]             slice_port,
  output logic [SLICES-1:0][REQ_W-1:0]  slice_data
);

  // Slices 4 to 7 sit in rows 2 and 3, beyond one cycle of wire
  localparam int FAR_SLICE = 4;

  // --------------------------------------------------------------------------
  // Slice status
  // --------------------------------------------------------------------------

  logic [SLICES-1:0] ready_q;
  logic              open_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
      open_q  <= 1'b0;
    end else begin
      ready_q <= slice_ready;
      open_q  <= open_q | (&ready_q);
    end
  end

  assign port_open = open_q;

  // Credits from rows 2 and 3 arrive through a spine register
  logic [SLICES-1:0] credit_return;

  for (genvar s = 0; s < SLICES; s++) begin : g_credit_in
    if (s < FAR_SLICE) begin : g_near
      assign credit_return[s] = slice_credit[s];
    end else begin : g_far
      logic credit_q;
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          credit_q <= 1'b0;
        end else begin
          credit_q <= slice_credit[s];
        end
      end
      assign credit_return[s] = credit_q;
    end
  end

  // --------------------------------------------------------------------------
  // Hash
  // --------------------------------------------------------------------------

  logic [1:0][SLICE_W-1:0] target;
  logic [1:0][SLICES-1:0]  want;

  for (genvar p = 0; p < 2; p++) begin : g_hash
    assign target[p] = line_slice(head_data[p][REQ_W-1 -: LINE_W]);
    for (genvar s = 0; s < SLICES; s++) begin : g_want
      assign want[p][s] = head_valid[p] & (target[p] == SLICE_W'(s));
    end
  end

  // --------------------------------------------------------------------------
  // Per-slice arbitration
  // --------------------------------------------------------------------------

  logic [SLICES-1:0][2:0] credit_q;
  logic [SLICES-1:0]      priority_q;
  logic [SLICES-1:0]      available;
  logic [SLICES-1:0][1:0] grant;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    assign available[s] = ready_q[s] & (credit_q[s] != '0);

    // priority_q names the port that wins when both want the slice
    assign grant[s][0] = available[s] & want[0][s] & (~want[1][s] | ~priority_q[s]);
    assign grant[s][1] = available[s] & want[1][s] & (~want[0][s] | priority_q[s]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_q[s]   <= 3'(REQ_QUEUE_DEPTH);
        priority_q[s] <= 1'b0;
      end else begin
        credit_q[s] <= credit_q[s] - 3'(|grant[s]) + 3'(credit_return[s]);
        if (|grant[s]) begin
          priority_q[s] <= grant[s][0];
        end
      end
    end
  end

  always_comb begin
    head_pop = '0;
    for (int s = 0; s < SLICES; s++) begin
      head_pop |= grant[s];
    end
  end

  // --------------------------------------------------------------------------
  // Slice request registers
  // --------------------------------------------------------------------------

  logic [SLICES-1:0]            valid_q;
  logic [SLICES-1:0]            port_q;
  logic [SLICES-1:0][REQ_W-1:0] data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        valid_q[s] <= |grant[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (|grant[s]) begin
        port_q[s] <= grant[s][1];
        data_q[s] <= grant[s][1] ? head_data[1] : head_data[0];
      end
    end
  end

  assign slice_valid = valid_q;
  assign slice_port  = port_q;
  assign slice_data  = data_q;

endmodule
