// Behavioural model of the library's latch-based clock gate with test enable.
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latched;

  always @(*)
    if (!CLK) enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
