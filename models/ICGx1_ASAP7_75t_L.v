module ICGx1_ASAP7_75t_L (
  GCLK,
  CLK,
  ENA,
  SE
);
  output GCLK;
  input CLK;
  input ENA;
  input SE;

  reg enable_latch;

  // transparent while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;
endmodule
