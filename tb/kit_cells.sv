// Kit cells that the RTL instantiates, as functions for Verilator
module sg13g2_buf_8 (
  input  wire A,
  output wire X
);
  assign X = A;
endmodule

module sg13g2_mux2_1 (
  input  wire A0,
  input  wire A1,
  input  wire S,
  output wire X
);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);
  reg enable_latched;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;
endmodule
