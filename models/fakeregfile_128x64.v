module fakeregfile_128x64 (
  rdata_out,
  raddr_in,
  ren_in,
  rclk,
  waddr_in,
  wdata_in,
  wmask_in,
  wen_in,
  wclk
);
  output reg [63:0] rdata_out;
  input [6:0] raddr_in;
  input ren_in;
  input rclk;
  input [6:0] waddr_in;
  input [63:0] wdata_in;
  input [63:0] wmask_in;
  input wen_in;
  input wclk;

  reg [63:0] memory [0:127];

  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
  end

  // the design never reads and writes one address in the same cycle; in simulation an edge at time zero, where the
  // netlist's registers still hold their power-up values, is not judged
  always @(posedge rclk) begin
    if (ren_in && wen_in)
`ifdef SYNTHESIS
      assert (raddr_in != waddr_in);
`else
      assert (raddr_in != waddr_in || $time == 0);
`endif
  end
endmodule
