// The latch opens while CLK is low, so an enable that changes after a rising edge reaches GCLK only at
// the next rising edge. read_liberty writes no model of this cell, since its Liberty has no function.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE;
  input CLK;
  input SCE;

  reg enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;
endmodule
