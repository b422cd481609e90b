module sg13g2_slgcp_1 (CLK, GATE, SCE, GCLK);

  input CLK;
  input GATE;
  input SCE;
  output GCLK;

  reg enable_latch;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;

endmodule
