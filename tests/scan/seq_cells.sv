// Sequential cells for netlist simulation

// Every output changes 1 ps after its clock edge, so a zero-delay clock tree
// never lets a flop see the value its neighbour took on the same edge.
`timescale 1ps/1ps

`define SCAN_FLOP(name) \
module name (output reg QN, input D, input SE, input SI, input CLK); \
  always @(posedge CLK) QN <= #1 ~(SE ? SI : D); \
endmodule

`define PLAIN_FLOP(name) \
module name (output reg QN, input D, input CLK); \
  always @(posedge CLK) QN <= #1 ~D; \
endmodule

`define LOW_LATCH(name) \
module name (output reg Q, input D, input CLK); \
  always @(CLK or D) if (CLK !== 1'b1) Q <= #1 (CLK === 1'b0) ? D : 1'bx; \
endmodule

`define CLOCK_GATE(name) \
module name (output GCLK, input ENA, input SE, input CLK); \
  reg enable; \
  always @(CLK or ENA or SE) if (CLK !== 1'b1) enable = (CLK === 1'b0) ? (ENA | SE) : 1'bx; \
  assign GCLK = CLK & enable; \
endmodule

// Physical cells without logic, which a netlist written from a layout keeps
`define EMPTY_CELL(name) \
module name (); \
endmodule

`define VT_CELLS(vt) \
`SCAN_FLOP(SDFHx1_ASAP7_75t_``vt) \
`SCAN_FLOP(SDFHx2_ASAP7_75t_``vt) \
`SCAN_FLOP(SDFHx3_ASAP7_75t_``vt) \
`SCAN_FLOP(SDFHx4_ASAP7_75t_``vt) \
`PLAIN_FLOP(DFFHQNx1_ASAP7_75t_``vt) \
`PLAIN_FLOP(DFFHQNx2_ASAP7_75t_``vt) \
`PLAIN_FLOP(DFFHQNx3_ASAP7_75t_``vt) \
`LOW_LATCH(DLLx1_ASAP7_75t_``vt) \
`LOW_LATCH(DLLx2_ASAP7_75t_``vt) \
`LOW_LATCH(DLLx3_ASAP7_75t_``vt) \
`CLOCK_GATE(ICGx1_ASAP7_75t_``vt) \
`CLOCK_GATE(ICGx2_ASAP7_75t_``vt) \
`CLOCK_GATE(ICGx3_ASAP7_75t_``vt) \
`CLOCK_GATE(ICGx4_ASAP7_75t_``vt) \
`CLOCK_GATE(ICGx5_ASAP7_75t_``vt) \
`EMPTY_CELL(TAPCELL_ASAP7_75t_``vt) \
`EMPTY_CELL(TAPCELL_WITH_FILLER_ASAP7_75t_``vt) \
`EMPTY_CELL(FILLER_ASAP7_75t_``vt) \
`EMPTY_CELL(FILLERxp5_ASAP7_75t_``vt) \
`EMPTY_CELL(DECAPx1_ASAP7_75t_``vt) \
`EMPTY_CELL(DECAPx2_ASAP7_75t_``vt) \
`EMPTY_CELL(DECAPx2b_ASAP7_75t_``vt) \
`EMPTY_CELL(DECAPx4_ASAP7_75t_``vt) \
`EMPTY_CELL(DECAPx6_ASAP7_75t_``vt) \
`EMPTY_CELL(DECAPx10_ASAP7_75t_``vt)

`VT_CELLS(R)
`VT_CELLS(L)
`VT_CELLS(SL)
