// Integrated clock gate model
// The cell's Liberty describes it only as a clock gating cell, so no model
// comes out of read_liberty. The latch is open while CLK is low.
module scan_clock_gate (
  input  ENA,
  input  SE,
  input  CLK,
  output GCLK
);

  reg enable;

  always @(*)
    if (!CLK) enable = ENA | SE;

  assign GCLK = CLK & enable;

endmodule
