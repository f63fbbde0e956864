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
  logic        macro_wclk;
  logic        macro_rclk;
  logic        read_q;
  logic        read_clk;

  // each macro port sees an edge only for its own access: the write port on a write, the read port on a read
  clock_gate u_wclk_gate (
    .clk         (clk),
    .enable      (we),
    .test_enable (scan_en),
    .gclk        (macro_wclk)
  );

  clock_gate u_rclk_gate (
    .clk         (clk),
    .enable      (re),
    .test_enable (scan_en),
    .gclk        (macro_rclk)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (macro_wclk),
    .wen_in    (we),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (macro_rclk),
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
