module CLOCK_GATE (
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

  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;
endmodule
