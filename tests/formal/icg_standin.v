// Stand-in for the kit's clock gate in the proof. Its output clocks nothing that the property reads.
module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  assign GCLK = CLK & (ENA | SE);
endmodule
