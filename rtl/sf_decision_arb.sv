// ----------------------------------------------------------------------------
// sf_decision_arb.sv  Decision port arbiter and output buffer
// ----------------------------------------------------------------------------

module sf_decision_arb
  import sf_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         port_rst_n,
  input  logic [SLICES-1:0]            slice_valid,
  input  logic [SLICES-1:0][DEC_W-1:0] slice_data,
  output logic [SLICES-1:0]            slice_credit,
  input  logic                         bcast_valid,
  input  logic [DEC_W-1:0]             bcast_data,
  output logic                         bcast_taken,
  output logic                         grant_left,
  output logic [SLICE_W-1:0]           grant_slot,
  output logic                         dec_valid,
  input  logic                         dec_ready,
  output logic [DEC_W-1:0]             dec_data
);

  // One buffer entry per decision credit of a slice
  localparam int DEPTH     = DEC_CREDITS;
  localparam int SOURCES   = SLICES + 1;
  localparam int BCAST     = SLICES;
  localparam int FAR_SLICE = 4;

  // --------------------------------------------------------------------------
  // Spine registers
  // --------------------------------------------------------------------------

  logic [SLICES-1:0]            in_valid;
  logic [SLICES-1:0][DEC_W-1:0] in_data;

  for (genvar s = 0; s < SLICES; s++) begin : g_spine
    if (s < FAR_SLICE) begin : g_near
      assign in_valid[s] = slice_valid[s];
      assign in_data[s]  = slice_data[s];
    end else begin : g_far
      logic             valid_q;
      logic [DEC_W-1:0] data_q;
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid_q <= 1'b0;
        end else begin
          valid_q <= slice_valid[s];
        end
      end
      always_ff @(posedge clk) begin
        if (slice_valid[s]) begin
          data_q <= slice_data[s];
        end
      end
      assign in_valid[s] = valid_q;
      assign in_data[s]  = data_q;
    end
  end

  // --------------------------------------------------------------------------
  // Per-slice buffers
  // --------------------------------------------------------------------------

  logic [SOURCES-1:0]            request;
  logic [SOURCES-1:0][DEC_W-1:0] candidate;
  logic [SOURCES-1:0]            grant;

  for (genvar s = 0; s < SLICES; s++) begin : g_buffer
    logic [DEPTH-1:0][DEC_W-1:0] entry_q;
    logic [2:0]                  count_q;
    logic                        empty;
    logic                        pop;
    logic                        push;
    logic [2:0]                  fill;

    // Every decision enters its buffer first. A decision passing straight
    // from a slice to the output register crossed the spine and the round
    // robin in one cycle, which no placement met after routing (runs 021
    // and 022); the buffer costs one cycle of latency.
    assign empty        = (count_q == '0);
    assign request[s]   = ~empty;
    assign candidate[s] = entry_q[0];
    assign pop          = grant[s];
    assign push         = in_valid[s];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_q <= '0;
      end else begin
        count_q <= count_q + 3'(push) - 3'(pop);
      end
    end

    // Shift register with the oldest entry in place 0
    assign fill = count_q - 3'(pop);

    always_ff @(posedge clk) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push && (fill == 3'(i))) begin
          entry_q[i] <= in_data[s];
        end else if (pop && (i < DEPTH - 1)) begin
          entry_q[i] <= entry_q[i + 1];
        end
      end
    end
  end

  assign request[BCAST]   = bcast_valid;
  assign candidate[BCAST] = bcast_data;

  // --------------------------------------------------------------------------
  // Round robin
  // --------------------------------------------------------------------------

  // Sources above the last winner are served first
  logic [SOURCES-1:0] above_q;
  logic [SOURCES-1:0] request_above;
  logic [SOURCES-1:0] first_above;
  logic [SOURCES-1:0] first_any;
  logic               space;

  assign request_above = request & above_q;
  assign first_above   = request_above & (~request_above + 1'b1);
  assign first_any     = request & (~request + 1'b1);
  assign grant         = !space ? '0 : (|request_above) ? first_above : first_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_q <= '1;
    end else if (|grant) begin
      above_q <= ~(grant | (grant - 1'b1));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_credit <= '0;
    end else begin
      slice_credit <= grant[SLICES-1:0];
    end
  end

  assign bcast_taken = grant[BCAST];

  logic [DEC_W-1:0] winner;

  always_comb begin
    winner = '0;
    for (int i = 0; i < SOURCES; i++) begin
      winner |= candidate[i] & {DEC_W{grant[i]}};
    end
  end

  // --------------------------------------------------------------------------
  // Output buffer
  // --------------------------------------------------------------------------

  // dec_ready moves only this buffer. The arbiter sees the registered skid
  // state, so the port's ready never reaches the round robin.
  logic             out_valid_q;
  logic [DEC_W-1:0] out_data_q;
  logic             skid_valid_q;
  logic [DEC_W-1:0] skid_data_q;
  logic             out_pop;
  logic             out_push;

  assign space    = ~skid_valid_q;
  assign out_push = |grant;
  assign out_pop  = dec_valid & dec_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      out_valid_q  <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (skid_valid_q) begin
      if (out_pop) begin
        skid_valid_q <= 1'b0;
      end
    end else if (!out_valid_q || out_pop) begin
      out_valid_q <= out_push;
    end else begin
      skid_valid_q <= out_push;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_valid_q) begin
      if (out_pop) begin
        out_data_q <= skid_data_q;
      end
    end else if (!out_valid_q || out_pop) begin
      out_data_q <= winner;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid_q) begin
      skid_data_q <= winner;
    end
  end

  // port_rst_n falls with rst_n, without waiting for an edge, so that the port
  // and the pop close together from the assertion of the reset.
  assign dec_valid = out_valid_q & port_rst_n;
  assign dec_data  = out_data_q;

  // --------------------------------------------------------------------------
  // GRANT departures
  // --------------------------------------------------------------------------

  // A broadcast slot is freed only once its GRANT has left the port, so the
  // slot's next BCAST_INV cannot pass it on the other port.
  localparam int KIND_LSB = TXN_W + HANDLE_W;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_left <= 1'b0;
    end else begin
      grant_left <= out_pop && (out_data_q[KIND_LSB +: KIND_W] == KIND_GRANT);
    end
  end

  always_ff @(posedge clk) begin
    if (out_pop) begin
      grant_slot <= out_data_q[HANDLE_W-1 -: SLICE_W];
    end
  end

endmodule
