// ----------------------------------------------------------------------------
// sf_req_ingress.sv  Request port register and skid buffer
// ----------------------------------------------------------------------------

module sf_req_ingress
  import sf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             port_open,
  input  logic             req_valid,
  output logic             req_ready,
  input  logic [REQ_W-1:0] req_data,
  output logic             head_valid,
  output logic [REQ_W-1:0] head_data,
  input  logic             head_pop
);

  logic             head_valid_q;
  logic [REQ_W-1:0] head_data_q;
  logic             skid_valid_q;
  logic [REQ_W-1:0] skid_data_q;
  logic             ready_q;

  logic             push;
  logic             pop;
  logic             head_valid_next;
  logic             skid_valid_next;

  // port_rst_n falls with rst_n, without waiting for an edge, so that the port
  // and the push close together from the assertion of the reset.
  assign req_ready = ready_q & port_rst_n;
  assign push      = req_valid & req_ready;
  assign pop  = head_valid_q & head_pop;

  // --------------------------------------------------------------------------
  // Occupancy
  // --------------------------------------------------------------------------

  always_comb begin
    if (skid_valid_q) begin
      head_valid_next = 1'b1;
      skid_valid_next = ~pop;
    end else if (head_valid_q & ~pop) begin
      head_valid_next = 1'b1;
      skid_valid_next = push;
    end else begin
      head_valid_next = push;
      skid_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      head_valid_q <= head_valid_next;
      skid_valid_q <= skid_valid_next;
    end
  end

  // Ready is its own flop and never waits on req_valid
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= port_open & ~skid_valid_next;
    end
  end

  // --------------------------------------------------------------------------
  // Data
  // --------------------------------------------------------------------------

  // The load enables depend on internal state only. An empty entry takes the
  // port word in every cycle, and its valid bit decides whether it counts.
  always_ff @(posedge clk) begin
    if (skid_valid_q) begin
      if (pop) begin
        head_data_q <= skid_data_q;
      end
    end else if (!head_valid_q || pop) begin
      head_data_q <= req_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid_q) begin
      skid_data_q <= req_data;
    end
  end

  assign head_valid = head_valid_q;
  assign head_data  = head_data_q;

endmodule
