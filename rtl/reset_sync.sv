module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic released;
  logic release_q;
  logic rst_q;

  // asynchronous assertion, release on a clock edge
  sync2 u_sync (
    .clk   (clk),
    .rst_n (rst_in_n),
    .d     (1'b1),
    .q     (released)
  );

  // two plain flops, so the logic sees both reset edges on a clock edge
  always_ff @(posedge clk) begin
    release_q <= released;
    rst_q <= release_q;
  end

  // the tester drives the reset net directly in test mode
  assign rst_out_n = test_mode ? rst_in_n : rst_q;

endmodule
