// Sequential cells of the ASAP7 library for zero-delay scan shift simulation, written for
// this project from the cells' Liberty functions. The platform's Verilog models cover RVT only
// and use UDP tables, which Verilator does not read, and read_liberty leaves the clock gates
// without a function. In Icarus, register and latch outputs change 1 ps after the clock, so
// that a flop on a deeper branch of a zero-delay clock tree still samples the old value of
// its neighbour.
`timescale 1ps/1ps

`ifdef VERILATOR
`define ASAP7_CLOCK_TO_OUTPUT
`else
`define ASAP7_CLOCK_TO_OUTPUT #1
`endif

`define ASAP7_SCAN_FLOP(name, edge) \
module name (output reg QN, input D, input SE, input SI, input CLK); \
  always @(edge CLK) QN <= `ASAP7_CLOCK_TO_OUTPUT ~(SE ? SI : D); \
endmodule

`define ASAP7_FLOP_QN(name, edge) \
module name (output reg QN, input D, input CLK); \
  always @(edge CLK) QN <= `ASAP7_CLOCK_TO_OUTPUT ~D; \
endmodule

`define ASAP7_FLOP_Q(name, edge) \
module name (output reg Q, input D, input CLK); \
  always @(edge CLK) Q <= `ASAP7_CLOCK_TO_OUTPUT D; \
endmodule

// RESETN low gives QN = 1 and SETN low QN = 0, and SETN wins, as in the Liberty
`define ASAP7_FLOP_ASYNC(name) \
module name (output reg QN, input D, input RESETN, input SETN, input CLK); \
  always @(posedge CLK or negedge RESETN or negedge SETN) \
    if (!SETN) QN <= `ASAP7_CLOCK_TO_OUTPUT 1'b0; \
    else if (!RESETN) QN <= `ASAP7_CLOCK_TO_OUTPUT 1'b1; \
    else QN <= `ASAP7_CLOCK_TO_OUTPUT ~D; \
endmodule

`define ASAP7_LATCH(name, open) \
module name (output reg Q, input D, input CLK); \
  always @(D or CLK) if (open) Q <= `ASAP7_CLOCK_TO_OUTPUT D; \
endmodule

// The gate's latch has no delay, so the gated clock rises with its source
`define ASAP7_CLOCK_GATE(name) \
module name (output GCLK, input ENA, input SE, input CLK); \
  reg enable_latched; \
  always @(ENA or SE or CLK) if (!CLK) enable_latched = ENA | SE; \
  assign GCLK = CLK & enable_latched; \
endmodule

// R
`ASAP7_SCAN_FLOP(SDFHx1_ASAP7_75t_R, posedge)
`ASAP7_SCAN_FLOP(SDFHx2_ASAP7_75t_R, posedge)
`ASAP7_SCAN_FLOP(SDFHx3_ASAP7_75t_R, posedge)
`ASAP7_SCAN_FLOP(SDFHx4_ASAP7_75t_R, posedge)
`ASAP7_SCAN_FLOP(SDFLx1_ASAP7_75t_R, negedge)
`ASAP7_SCAN_FLOP(SDFLx2_ASAP7_75t_R, negedge)
`ASAP7_SCAN_FLOP(SDFLx3_ASAP7_75t_R, negedge)
`ASAP7_SCAN_FLOP(SDFLx4_ASAP7_75t_R, negedge)
`ASAP7_FLOP_QN(DFFHQNx1_ASAP7_75t_R, posedge)
`ASAP7_FLOP_QN(DFFHQNx2_ASAP7_75t_R, posedge)
`ASAP7_FLOP_QN(DFFHQNx3_ASAP7_75t_R, posedge)
`ASAP7_FLOP_QN(DFFLQNx1_ASAP7_75t_R, negedge)
`ASAP7_FLOP_QN(DFFLQNx2_ASAP7_75t_R, negedge)
`ASAP7_FLOP_QN(DFFLQNx3_ASAP7_75t_R, negedge)
`ASAP7_FLOP_Q(DFFHQx4_ASAP7_75t_R, posedge)
`ASAP7_FLOP_Q(DFFLQx4_ASAP7_75t_R, negedge)
`ASAP7_FLOP_ASYNC(DFFASRHQNx1_ASAP7_75t_R)
`ASAP7_LATCH(DLLx1_ASAP7_75t_R, !CLK)
`ASAP7_LATCH(DLLx2_ASAP7_75t_R, !CLK)
`ASAP7_LATCH(DLLx3_ASAP7_75t_R, !CLK)
`ASAP7_LATCH(DHLx1_ASAP7_75t_R, CLK)
`ASAP7_LATCH(DHLx2_ASAP7_75t_R, CLK)
`ASAP7_LATCH(DHLx3_ASAP7_75t_R, CLK)
`ASAP7_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx4_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx5_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx8DC_ASAP7_75t_R)

// L
`ASAP7_SCAN_FLOP(SDFHx1_ASAP7_75t_L, posedge)
`ASAP7_SCAN_FLOP(SDFHx2_ASAP7_75t_L, posedge)
`ASAP7_SCAN_FLOP(SDFHx3_ASAP7_75t_L, posedge)
`ASAP7_SCAN_FLOP(SDFHx4_ASAP7_75t_L, posedge)
`ASAP7_SCAN_FLOP(SDFLx1_ASAP7_75t_L, negedge)
`ASAP7_SCAN_FLOP(SDFLx2_ASAP7_75t_L, negedge)
`ASAP7_SCAN_FLOP(SDFLx3_ASAP7_75t_L, negedge)
`ASAP7_SCAN_FLOP(SDFLx4_ASAP7_75t_L, negedge)
`ASAP7_FLOP_QN(DFFHQNx1_ASAP7_75t_L, posedge)
`ASAP7_FLOP_QN(DFFHQNx2_ASAP7_75t_L, posedge)
`ASAP7_FLOP_QN(DFFHQNx3_ASAP7_75t_L, posedge)
`ASAP7_FLOP_QN(DFFLQNx1_ASAP7_75t_L, negedge)
`ASAP7_FLOP_QN(DFFLQNx2_ASAP7_75t_L, negedge)
`ASAP7_FLOP_QN(DFFLQNx3_ASAP7_75t_L, negedge)
`ASAP7_FLOP_Q(DFFHQx4_ASAP7_75t_L, posedge)
`ASAP7_FLOP_Q(DFFLQx4_ASAP7_75t_L, negedge)
`ASAP7_FLOP_ASYNC(DFFASRHQNx1_ASAP7_75t_L)
`ASAP7_LATCH(DLLx1_ASAP7_75t_L, !CLK)
`ASAP7_LATCH(DLLx2_ASAP7_75t_L, !CLK)
`ASAP7_LATCH(DLLx3_ASAP7_75t_L, !CLK)
`ASAP7_LATCH(DHLx1_ASAP7_75t_L, CLK)
`ASAP7_LATCH(DHLx2_ASAP7_75t_L, CLK)
`ASAP7_LATCH(DHLx3_ASAP7_75t_L, CLK)
`ASAP7_CLOCK_GATE(ICGx1_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx2_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx3_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx4DC_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx4_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx5_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx8DC_ASAP7_75t_L)

// SL
`ASAP7_SCAN_FLOP(SDFHx1_ASAP7_75t_SL, posedge)
`ASAP7_SCAN_FLOP(SDFHx2_ASAP7_75t_SL, posedge)
`ASAP7_SCAN_FLOP(SDFHx3_ASAP7_75t_SL, posedge)
`ASAP7_SCAN_FLOP(SDFHx4_ASAP7_75t_SL, posedge)
`ASAP7_SCAN_FLOP(SDFLx1_ASAP7_75t_SL, negedge)
`ASAP7_SCAN_FLOP(SDFLx2_ASAP7_75t_SL, negedge)
`ASAP7_SCAN_FLOP(SDFLx3_ASAP7_75t_SL, negedge)
`ASAP7_SCAN_FLOP(SDFLx4_ASAP7_75t_SL, negedge)
`ASAP7_FLOP_QN(DFFHQNx1_ASAP7_75t_SL, posedge)
`ASAP7_FLOP_QN(DFFHQNx2_ASAP7_75t_SL, posedge)
`ASAP7_FLOP_QN(DFFHQNx3_ASAP7_75t_SL, posedge)
`ASAP7_FLOP_QN(DFFLQNx1_ASAP7_75t_SL, negedge)
`ASAP7_FLOP_QN(DFFLQNx2_ASAP7_75t_SL, negedge)
`ASAP7_FLOP_QN(DFFLQNx3_ASAP7_75t_SL, negedge)
`ASAP7_FLOP_Q(DFFHQx4_ASAP7_75t_SL, posedge)
`ASAP7_FLOP_Q(DFFLQx4_ASAP7_75t_SL, negedge)
`ASAP7_FLOP_ASYNC(DFFASRHQNx1_ASAP7_75t_SL)
`ASAP7_LATCH(DLLx1_ASAP7_75t_SL, !CLK)
`ASAP7_LATCH(DLLx2_ASAP7_75t_SL, !CLK)
`ASAP7_LATCH(DLLx3_ASAP7_75t_SL, !CLK)
`ASAP7_LATCH(DHLx1_ASAP7_75t_SL, CLK)
`ASAP7_LATCH(DHLx2_ASAP7_75t_SL, CLK)
`ASAP7_LATCH(DHLx3_ASAP7_75t_SL, CLK)
`ASAP7_CLOCK_GATE(ICGx1_ASAP7_75t_SL)
`ASAP7_CLOCK_GATE(ICGx2_ASAP7_75t_SL)
`ASAP7_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_SL)
`ASAP7_CLOCK_GATE(ICGx3_ASAP7_75t_SL)
`ASAP7_CLOCK_GATE(ICGx4DC_ASAP7_75t_SL)
`ASAP7_CLOCK_GATE(ICGx4_ASAP7_75t_SL)
`ASAP7_CLOCK_GATE(ICGx5_ASAP7_75t_SL)
`ASAP7_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_SL)
`ASAP7_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_SL)
`ASAP7_CLOCK_GATE(ICGx8DC_ASAP7_75t_SL)
