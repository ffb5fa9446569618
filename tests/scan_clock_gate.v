// The Liberty's statetable leaves this cell out of the generated models: a latch open while CLK is low,
// and GCLK as CLK and the latched enable.
module sg13g2_slgcp_1 (CLK, GATE, SCE, GCLK);
  input CLK, GATE, SCE;
  output GCLK;
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK) enable <= GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
