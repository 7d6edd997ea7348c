// ----------------------------------------------------------------------------
// sf_slice_decq.sv  Decision queue and arbiter credits of one port
// ----------------------------------------------------------------------------

module sf_slice_decq
  import sf_pkg::*;
#(
  parameter int DEPTH   = DEC_QUEUE_DEPTH,
  parameter int CREDITS = DEC_CREDITS,
  localparam int POINTER_W = $clog2(DEPTH),
  localparam int CREDIT_W  = $clog2(CREDITS + 1)
)(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push,
  input  logic [DEC_W-1:0] push_data,
  input  logic             credit,

  output logic             send,
  output logic [DEC_W-1:0] send_data
);

  logic [DEPTH-1:0][DEC_W-1:0] slot;
  logic [POINTER_W-1:0]        read_pointer;
  logic [POINTER_W-1:0]        write_pointer;
  logic [POINTER_W:0]          count;
  logic [CREDIT_W-1:0]         credits;
  logic                        empty;
  logic                        enqueue;
  logic                        dequeue;

  // A decision passes straight through when nothing waits and a credit is
  // held, so an idle queue adds no cycle.
  assign empty     = (count == '0);
  assign send      = (credits != '0) & (push | ~empty);
  assign send_data = empty ? push_data : slot[read_pointer];
  assign dequeue   = send & ~empty;
  assign enqueue   = push & ~(send & empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
      credits       <= CREDIT_W'(CREDITS);
    end else begin
      if (enqueue) begin
        write_pointer <= (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (dequeue) begin
        read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count   <= count + (POINTER_W + 1)'(enqueue) - (POINTER_W + 1)'(dequeue);
      credits <= credits + CREDIT_W'(credit) - CREDIT_W'(send);
    end
  end

  always_ff @(posedge clk) begin
    if (enqueue) begin
      slot[write_pointer] <= push_data;
    end
  end

endmodule
