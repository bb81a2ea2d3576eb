// Functional model of the kit's clock gating cell, for RTL simulation only
//
// The kit's Verilog has this cell only in its R flavour, built on UDP tables
// that Verilator rejects. The enable is latched while CLK is low.
module ICGx1_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
