// Clock gate model for the phase power bench

// The Liberty gives this cell as a state table, which synthesis does not turn into a model.
module sg13g2_slgcp_1 (GCLK, CLK, GATE, SCE);
  output GCLK;
  input CLK, GATE, SCE;
  reg enable;

  // hold the enable through the high phase of the clock
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
