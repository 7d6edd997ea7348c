// ----------------------------------------------------------------------------
// sf_cmp_ingress.sv  Credited completion buffer and routing
// ----------------------------------------------------------------------------

module sf_cmp_ingress
  import sf_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               port_rst_n,
  input  logic               cmp_valid,
  input  logic [CMP_W-1:0]   cmp_data,
  output logic               cmp_credit,
  output logic [SLICES-1:0]  done_valid,
  output logic [ENTRY_W-1:0] done_entry,
  output logic               ack_valid,
  output logic [SLICE_W-1:0] ack_slot,
  output logic [CORE_W-1:0]  ack_core,
  output logic               ack_use,
  output logic               kind_error
);

  // Stored word {kind, handle, core}, without the ignored status
  localparam int STORED_W = CMP_W - STATUS_W;

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  logic              in_valid_q;
  logic [STORED_W-1:0] in_data_q;
  logic              unused_status;

  assign unused_status = ^cmp_data[STATUS_W-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= cmp_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= cmp_data[CMP_W-1:STATUS_W];
  end

  // --------------------------------------------------------------------------
  // Buffer
  // --------------------------------------------------------------------------

  logic [CMP_DEPTH-1:0][STORED_W-1:0] entry_q;
  logic [2:0]                        write_q;
  logic [2:0]                        read_q;
  logic [3:0]                        count_q;
  logic                              pop;
  logic [STORED_W-1:0]                 head;

  // Completions never wait, so the head leaves in every cycle
  assign pop  = (count_q != '0);
  assign head = entry_q[read_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      read_q  <= '0;
      count_q <= '0;
    end else begin
      write_q <= write_q + 3'(in_valid_q);
      read_q  <= read_q + 3'(pop);
      count_q <= count_q + 4'(in_valid_q) - 4'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid_q) begin
      entry_q[write_q] <= in_data_q;
    end
  end

  // --------------------------------------------------------------------------
  // Routing
  // --------------------------------------------------------------------------

  logic [KIND_W-1:0]   kind;
  logic [HANDLE_W-1:0] handle;
  logic [CORE_W-1:0]   core;

  assign {kind, handle, core} = head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= '0;
      ack_valid  <= 1'b0;
      kind_error <= 1'b0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        done_valid[s] <= pop && (kind == CMP_DONE) && (handle[HANDLE_W-1 -: SLICE_W] == SLICE_W'(s));
      end
      ack_valid  <= pop && (kind == CMP_INV_ACK);
      kind_error <= pop && (kind != CMP_DONE) && (kind != CMP_INV_ACK);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      done_entry <= handle[ENTRY_W-1:0];
      ack_slot   <= handle[HANDLE_W-1 -: SLICE_W];
      ack_core   <= core;
      ack_use    <= handle[0];
    end
  end

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  // owed_q starts at the full depth, so the 8 initial credits and the
  // credits of freed entries leave through the same one-per-cycle pulse.
  logic [3:0] owed_q;
  logic       credit_q;
  logic       send;

  assign send = (owed_q != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_q <= 4'(CMP_DEPTH);
    end else begin
      owed_q <= owed_q + 4'(pop) - 4'(send);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= send;
    end
  end

  // port_rst_n falls with rst_n, without waiting for an edge, so that no
  // credit leaves from the assertion of the reset.
  assign cmp_credit = credit_q & port_rst_n;

endmodule
