// Clock gate stand-in for the steering proof

// Both copies gate the same registers with the same enables, so the gate is
// modelled as a plain clock and its enable is compared like any other net.
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  assign GCLK = CLK;
endmodule
