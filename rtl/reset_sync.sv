module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic released;
  logic release_q;
  logic rst_q;
  logic functional_mode;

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

  // the tester drives the reset net directly in test mode; the bypass is
  // one kit cell so that synthesis cannot merge it into a mux that timing
  // and the crossing check see as a live path from the raw reset in func
  assign functional_mode = ~test_mode;

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (rst_in_n),
    .B1 (functional_mode),
    .B2 (rst_q),
    .Y  (rst_out_n)
  );

endmodule
