// ----------------------------------------------------------------------------
// sequential_cells.v  Race-free ASAP7 register, latch and clock gate models
// ----------------------------------------------------------------------------

// The kit's register models are user primitives, whose outputs change in
// the same step as the clock. With a zero-delay clock tree, a register on a
// deeper branch or behind a clock gate then takes its neighbour's new value,
// and a scan chain loses bits. These models update with non-blocking
// assignments and are read in place of the kit's sequential file. The
// combinational cells still come from the kit.

`timescale 1ns / 1ps

// ============================================================================
// Flip-flops
// ============================================================================

`define CELL_FLOP_QN(name, edge_kind) \
module name (QN, D, CLK); \
  output reg QN; \
  input D, CLK; \
  always @(edge_kind CLK) QN <= ~D; \
endmodule

`define CELL_FLOP_Q(name, edge_kind) \
module name (Q, D, CLK); \
  output reg Q; \
  input D, CLK; \
  always @(edge_kind CLK) Q <= D; \
endmodule

`define CELL_SCAN_FLOP(name, edge_kind) \
module name (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D, SE, SI, CLK; \
  always @(edge_kind CLK) QN <= ~(SE ? SI : D); \
endmodule

`CELL_FLOP_QN(DFFHQNx1_ASAP7_75t_R, posedge)
`CELL_FLOP_QN(DFFHQNx2_ASAP7_75t_R, posedge)
`CELL_FLOP_QN(DFFHQNx3_ASAP7_75t_R, posedge)
`CELL_FLOP_Q(DFFHQx4_ASAP7_75t_R, posedge)
`CELL_FLOP_QN(DFFLQNx1_ASAP7_75t_R, negedge)
`CELL_FLOP_QN(DFFLQNx2_ASAP7_75t_R, negedge)
`CELL_FLOP_QN(DFFLQNx3_ASAP7_75t_R, negedge)
`CELL_FLOP_Q(DFFLQx4_ASAP7_75t_R, negedge)

`CELL_SCAN_FLOP(SDFHx1_ASAP7_75t_R, posedge)
`CELL_SCAN_FLOP(SDFHx2_ASAP7_75t_R, posedge)
`CELL_SCAN_FLOP(SDFHx3_ASAP7_75t_R, posedge)
`CELL_SCAN_FLOP(SDFHx4_ASAP7_75t_R, posedge)
`CELL_SCAN_FLOP(SDFLx1_ASAP7_75t_R, negedge)
`CELL_SCAN_FLOP(SDFLx2_ASAP7_75t_R, negedge)
`CELL_SCAN_FLOP(SDFLx3_ASAP7_75t_R, negedge)
`CELL_SCAN_FLOP(SDFLx4_ASAP7_75t_R, negedge)

// Set wins over reset, as in the kit's table
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= ~D;
  end
endmodule

// ============================================================================
// Latches
// ============================================================================

`define CELL_LATCH(name, open_level) \
module name (Q, D, CLK); \
  output reg Q; \
  input D, CLK; \
  always @(CLK or D) if (CLK == open_level) Q <= D; \
endmodule

`CELL_LATCH(DHLx1_ASAP7_75t_R, 1'b1)
`CELL_LATCH(DHLx2_ASAP7_75t_R, 1'b1)
`CELL_LATCH(DHLx3_ASAP7_75t_R, 1'b1)
`CELL_LATCH(DLLx1_ASAP7_75t_R, 1'b0)
`CELL_LATCH(DLLx2_ASAP7_75t_R, 1'b0)
`CELL_LATCH(DLLx3_ASAP7_75t_R, 1'b0)

// ============================================================================
// Clock gates
// ============================================================================

`define CELL_CLOCK_GATE(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg enable; \
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

`CELL_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CELL_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CELL_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`CELL_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CELL_CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`CELL_CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CELL_CLOCK_GATE(ICGx5_ASAP7_75t_R)
`CELL_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`CELL_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`CELL_CLOCK_GATE(ICGx8DC_ASAP7_75t_R)
