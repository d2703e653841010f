// Sequential ASAP7 cells for zero-delay netlist simulation, RVT names
`timescale 1ns/1ps

// Outputs of flops and latches change 20 ps after the clock. Without it, a flop behind a clock gate sees
// its clock a few delta cycles late and takes the value that its scan neighbour has just launched.
// A rising edge that ends at X leaves the flop unknown.
`define SCAN_FLOP(name) \
  module name (output reg QN, input D, input SE, input SI, input CLK); \
    always @(posedge CLK) QN <= #0.02 (CLK === 1'b1) ? ~(SE ? SI : D) : 1'bx; \
  endmodule

`define PLAIN_FLOP(name) \
  module name (output reg QN, input D, input CLK); \
    always @(posedge CLK) QN <= #0.02 (CLK === 1'b1) ? ~D : 1'bx; \
  endmodule

// The asynchronous set and reset also act as levels, since a reset low from time 0 gives no edge to wait for.
`define SET_RESET_FLOP(name) \
  module name (output QN, input D, input CLK, input SETN, input RESETN); \
    reg state; \
    always @(posedge CLK or negedge SETN or negedge RESETN) \
      if (!RESETN) state <= #0.02 1'b1; \
      else if (!SETN) state <= #0.02 1'b0; \
      else state <= #0.02 (CLK === 1'b1) ? ~D : 1'bx; \
    assign QN = (RESETN === 1'b0) ? 1'b1 : (SETN === 1'b0) ? 1'b0 : state; \
  endmodule

`define CLOCK_GATE(name) \
  module name (output GCLK, input ENA, input SE, input CLK); \
    reg enable; \
    always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE; \
    assign GCLK = CLK & enable; \
  endmodule

`define LOW_LATCH(name) \
  module name (output reg Q, input D, input CLK); \
    always @(CLK or D) if (!CLK) Q <= #0.02 D; \
  endmodule

`SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R)

`PLAIN_FLOP(DFFHQNx1_ASAP7_75t_R)
`PLAIN_FLOP(DFFHQNx2_ASAP7_75t_R)
`PLAIN_FLOP(DFFHQNx3_ASAP7_75t_R)

`SET_RESET_FLOP(DFFASRHQNx1_ASAP7_75t_R)

`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_R)

`LOW_LATCH(DLLx1_ASAP7_75t_R)
`LOW_LATCH(DLLx2_ASAP7_75t_R)
`LOW_LATCH(DLLx3_ASAP7_75t_R)
