// ----------------------------------------------------------------------------
// sf_slice_wq.sv  Tag write queue of a slice
// ----------------------------------------------------------------------------

module sf_slice_wq
  import sf_pkg::*;
#(
  parameter int DEPTH = WRITE_QUEUE_DEPTH,
  localparam int POINTER_W = $clog2(DEPTH)
)(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              offer,
  input  logic              push,
  input  logic [SET_W-1:0]  push_set,
  input  logic [1:0]        push_pair,
  input  logic [1:0][WAY_BITS-1:0] push_ways,

  input  logic              pop,
  output logic              head_valid,
  output logic [SET_W-1:0]  head_set,
  output logic [1:0]        head_pair,
  output logic [WORD_W-1:0] head_word,
  output logic              backlog,
  output logic              empty,

  input  logic [SET_W-1:0]  probe_replay,
  input  logic [SET_W-1:0]  probe_new,
  output logic              conflict_replay,
  output logic              conflict_new
);

  localparam int SLOT_W = SET_W + 2 + 2 * WAY_BITS;

  logic [DEPTH-1:0]             slot_valid;
  logic [DEPTH-1:0][SLOT_W-1:0] slot;
  logic [POINTER_W-1:0]         read_pointer;
  logic [POINTER_W-1:0]         write_pointer;
  logic [POINTER_W:0]           count;

  // ==========================================================================
  // Pointers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
      slot_valid    <= '0;
    end else begin
      if (push) begin
        write_pointer             <= write_pointer + 1'b1;
        slot_valid[write_pointer] <= 1'b1;
      end
      if (pop) begin
        read_pointer             <= read_pointer + 1'b1;
        slot_valid[read_pointer] <= 1'b0;
      end
      count <= count + (POINTER_W + 1)'(push) - (POINTER_W + 1)'(pop);
    end
  end

  // ==========================================================================
  // Slots, each on its own gated clock
  // ==========================================================================

  // The free slot at the write pointer takes the word whenever a write may
  // come (offer), before the push is known, so the gate enable stays early.
  for (genvar s = 0; s < DEPTH; s++) begin : g_slot
    logic slot_load;
    logic slot_clk;

    assign slot_load = offer & ~slot_valid[s] & (write_pointer == POINTER_W'(s));

    sf_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_load),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    logic [SLOT_W-1:0] stored;

    always_ff @(posedge slot_clk) begin
      stored <= {push_set, push_pair, push_ways};
    end

    assign slot[s] = stored;
  end

  // ==========================================================================
  // Head and set probes
  // ==========================================================================

  // Bits 63:51 of each way half are always zero and are not stored
  logic [1:0][WAY_BITS-1:0] head_ways;

  assign head_valid = slot_valid[read_pointer];
  assign {head_set, head_pair, head_ways} = slot[read_pointer];
  assign head_word  = {HALF_W'(head_ways[1]), HALF_W'(head_ways[0])};
  assign backlog = (count >= 2);
  assign empty   = ~|slot_valid;

  always_comb begin
    conflict_replay = 1'b0;
    conflict_new    = 1'b0;
    for (int s = 0; s < DEPTH; s++) begin
      conflict_replay = conflict_replay | (slot_valid[s] & (slot[s][SLOT_W-1 -: SET_W] == probe_replay));
      conflict_new    = conflict_new    | (slot_valid[s] & (slot[s][SLOT_W-1 -: SET_W] == probe_new));
    end
  end

endmodule
