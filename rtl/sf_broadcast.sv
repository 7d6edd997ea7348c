// ----------------------------------------------------------------------------
// sf_broadcast.sv  Broadcast invalidate slots and acknowledgment masks
// ----------------------------------------------------------------------------

module sf_broadcast
  import sf_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [SLICES-1:0]            slice_valid,
  input  logic [SLICES-1:0][BC_W-1:0]  slice_data,
  output logic [SLICES-1:0]            slice_credit,
  input  logic                         ack_valid,
  input  logic [SLICE_W-1:0]           ack_slot,
  input  logic [CORE_W-1:0]            ack_core,
  input  logic                         ack_use,
  output logic                         ack_error,
  output logic [1:0]                   dec_valid,
  output logic [1:0][DEC_W-1:0]        dec_data,
  input  logic [1:0]                   dec_taken,
  input  logic [1:0]                   grant_left,
  input  logic [1:0][SLICE_W-1:0]      grant_slot,
  output logic [SLICES-1:0]            busy
);

  localparam int CORES     = 1 << CORE_W;
  localparam int FAR_SLICE = 4;

  // --------------------------------------------------------------------------
  // Spine registers
  // --------------------------------------------------------------------------

  logic [SLICES-1:0]           in_valid;
  logic [SLICES-1:0][BC_W-1:0] in_data;

  for (genvar s = 0; s < SLICES; s++) begin : g_spine
    if (s < FAR_SLICE) begin : g_near
      assign in_valid[s] = slice_valid[s];
      assign in_data[s]  = slice_data[s];
    end else begin : g_far
      logic            valid_q;
      logic [BC_W-1:0] data_q;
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
  // Slots
  // --------------------------------------------------------------------------

  // Slot s serves slice s alone and holds its request word
  logic [SLICES-1:0]            busy_q;
  logic [SLICES-1:0]            use_q;
  logic [SLICES-1:0]            inv_sent_q;
  logic [SLICES-1:0]            complete_q;
  logic [SLICES-1:0]            granted_q;
  logic [SLICES-1:0][CORES-1:0] mask_q;
  logic [SLICES-1:0][BC_W-1:0]  request_q;
  logic [SLICES-1:0]            port_of;
  logic [SLICES-1:0]            pending;
  logic [SLICES-1:0][DEC_W-1:0] word;
  logic [SLICES-1:0]            taken;
  logic [SLICES-1:0]            ack_bad;

  for (genvar s = 0; s < SLICES; s++) begin : g_slot
    logic [LINE_W-1:0]  line;
    logic [CORE_W-1:0]  core;
    logic [TXN_W-1:0]   txn_id;
    logic [ENTRY_W-1:0] entry;
    logic               send_inv;
    logic               ack_hit;
    logic [CORES-1:0]   mask_next;

    // {port, line_addr, core, txn_id, entry}
    assign port_of[s] = request_q[s][BC_W-1];
    assign line       = request_q[s][BC_W-2 -: LINE_W];
    assign core       = request_q[s][ENTRY_W + TXN_W +: CORE_W];
    assign txn_id     = request_q[s][ENTRY_W +: TXN_W];
    assign entry      = request_q[s][ENTRY_W-1:0];

    // Decision waiting in the slot
    assign send_inv   = ~inv_sent_q[s];
    assign pending[s] = busy_q[s] & ~granted_q[s] & (send_inv | complete_q[s]);
    assign word[s]    = send_inv ? {line, core, KIND_BCAST_INV, txn_id, SLICE_W'(s), NO_ENTRY[ENTRY_W-1:1], use_q[s]}
                                 : {line, core, KIND_GRANT, txn_id, SLICE_W'(s), entry};

    // Acknowledgments. The use bit toggles with every allocation, so that a
    // duplicate of the last answer of one use, still in the completion
    // buffer when the slot is taken again, is not counted in the next use.
    logic ack_slot_hit;
    logic left;

    assign left = (grant_left[0] & (grant_slot[0] == SLICE_W'(s))) | (grant_left[1] & (grant_slot[1] == SLICE_W'(s)));

    assign ack_slot_hit = ack_valid & (ack_slot == SLICE_W'(s));
    assign ack_hit      = ack_slot_hit & busy_q[s] & (ack_use == use_q[s]);
    assign ack_bad[s]   = ack_slot_hit & (~busy_q[s] | (ack_use != use_q[s]) | mask_q[s][ack_core]);
    for (genvar c = 0; c < CORES; c++) begin : g_core
      assign mask_next[c] = mask_q[s][c] | (ack_hit & (ack_core == CORE_W'(c)));
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy_q[s]       <= 1'b0;
        use_q[s]        <= 1'b0;
        inv_sent_q[s]   <= 1'b0;
        complete_q[s]   <= 1'b0;
        granted_q[s]    <= 1'b0;
        mask_q[s]       <= '0;
        slice_credit[s] <= 1'b0;
      end else begin
        slice_credit[s] <= 1'b0;
        if (!busy_q[s]) begin
          if (in_valid[s]) begin
            busy_q[s]     <= 1'b1;
            use_q[s]      <= ~use_q[s];
            inv_sent_q[s] <= 1'b0;
            complete_q[s] <= 1'b0;
            granted_q[s]  <= 1'b0;
            mask_q[s]     <= '0;
          end
        end else begin
          mask_q[s]     <= mask_next;
          complete_q[s] <= &mask_next;
          if (taken[s]) begin
            if (send_inv) begin
              inv_sent_q[s] <= 1'b1;
            end else begin
              granted_q[s] <= 1'b1;
            end
          end
          if (granted_q[s] && left) begin
            busy_q[s]       <= 1'b0;
            slice_credit[s] <= 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!busy_q[s] && in_valid[s]) begin
        request_q[s] <= in_data[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_error <= 1'b0;
    end else begin
      ack_error <= |ack_bad;
    end
  end

  assign busy = busy_q;

  // --------------------------------------------------------------------------
  // Port candidates
  // --------------------------------------------------------------------------

  // Lowest pending slot first. A slot sends two decisions per use, and a use
  // lasts at least 64 completions, so no slot waits long.
  logic [1:0][SLICES-1:0] select;

  for (genvar p = 0; p < 2; p++) begin : g_port
    logic [SLICES-1:0] ready_slot;

    assign ready_slot   = pending & (p == 0 ? ~port_of : port_of);
    assign select[p]    = ready_slot & (~ready_slot + 1'b1);
    assign dec_valid[p] = |ready_slot;

    always_comb begin
      dec_data[p] = '0;
      for (int s = 0; s < SLICES; s++) begin
        dec_data[p] |= word[s] & {DEC_W{select[p][s]}};
      end
    end
  end

  assign taken = (select[0] & {SLICES{dec_taken[0]}}) | (select[1] & {SLICES{dec_taken[1]}});

endmodule
