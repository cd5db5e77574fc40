// Clock gate model for the scan shift test

// Yosys writes no model for this cell because its Liberty function is a
// latch on an internal pin.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input  GATE;
  input  CLK;
  input  SCE;

  reg enable;

  // Latch the enable while the clock is low
  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
