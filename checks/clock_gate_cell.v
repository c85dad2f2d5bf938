// Simulation model of the kit's clock gate sg13g2_slgcp_1, written from its
// function: a latch open while CLK is low holds GATE or SCE, and gates CLK.
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable <= GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
