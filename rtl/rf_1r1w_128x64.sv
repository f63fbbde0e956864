module rf_1r1w_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        we,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        re,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  logic [63:0] macro_rdata;
  logic        macro_clk;
  logic        read_q;
  logic        read_clk;

  // both macro clocks see an edge only on a read or a write
  clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (we | re),
    .test_enable (scan_en),
    .gclk        (macro_clk)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (macro_clk),
    .wen_in    (we),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (macro_clk),
    .ren_in    (re),
    .raddr_in  (raddr),
    .rdata_out (macro_rdata)
  );

  // read register at the macro pins, loaded only for a read
  always_ff @(posedge clk) begin
    read_q <= re;
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= macro_rdata;
  end

endmodule
