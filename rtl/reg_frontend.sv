module reg_frontend (
  input  logic        reg_clk,
  input  logic        reg_rst_sync_n,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [13:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata,

  output logic        cross_req,
  output logic        cross_we,
  output logic [13:0] cross_addr,
  output logic [31:0] cross_wdata,
  input  logic        cross_ack,
  input  logic        cross_err,
  input  logic [31:0] cross_rdata
);

  // port registers
  logic        req_q;
  logic        we_q;
  logic [13:0] addr_q;
  logic [31:0] wdata_q;

  always_ff @(posedge reg_clk) begin
    req_q <= reg_req;
    we_q <= reg_we;
    addr_q <= reg_addr;
    wdata_q <= reg_wdata;
  end

  // the host holds address, write select and data until reg_ack rises, so
  // the port registers stay stable while the request is in flight
  assign cross_we = we_q;
  assign cross_addr = addr_q;
  assign cross_wdata = wdata_q;

  // acknowledge from the clk domain, without reset because the four-cycle
  // minimum of reg_rst_n flushes it
  logic ack_sync;

  sync2 #(
    .RESET (1'b0)
  ) u_ack_sync (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (cross_ack),
    .q     (ack_sync)
  );

  // four-phase handshake on both sides
  logic launch;
  logic respond;
  logic release_ack;

  assign launch = req_q & ~cross_req & ~ack_sync & ~reg_ack;
  assign respond = cross_req & ack_sync;
  assign release_ack = reg_ack & ~req_q;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_sync_n) begin
      cross_req <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (launch) begin
        cross_req <= 1'b1;
      end else if (respond) begin
        cross_req <= 1'b0;
      end

      if (respond) begin
        reg_ack <= 1'b1;
      end else if (release_ack) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // response registers, the data as its complement so that the port takes
  // the inverted outputs
  logic        response_clk;
  logic [31:0] reg_rdata_n;

  clock_gate u_response_gate (
    .clk         (reg_clk),
    .enable      (respond | ~reg_rst_sync_n),
    .test_enable (scan_en),
    .gclk        (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!reg_rst_sync_n) begin
      reg_err <= 1'b0;
      reg_rdata_n <= 32'hffffffff;
    end else begin
      reg_err <= cross_err;
      reg_rdata_n <= ~cross_rdata;
    end
  end

  assign reg_rdata = ~reg_rdata_n;

endmodule
