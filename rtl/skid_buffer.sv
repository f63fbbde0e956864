module skid_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid_q;
  logic [WIDTH-1:0] skid_data_q_n;
  logic [WIDTH-1:0] out_data_n;
  logic             load_output;
  logic             load_skid;
  logic             output_clk;
  logic             skid_clk;
  logic             accept;

  // in_ready comes from a flop, so it never follows in_valid
  assign in_ready = ~skid_valid_q;
  assign accept = in_valid & ~skid_valid_q;
  assign load_output = out_ready | ~out_valid;
  assign load_skid = accept & ~load_output;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      out_valid <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (load_output) begin
      out_valid <= skid_valid_q | accept;
      skid_valid_q <= 1'b0;
    end else if (accept) begin
      skid_valid_q <= 1'b1;
    end
  end

  // Data registers, both holding the complement, so that out_data comes
  // straight from the inverted outputs.
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load_output),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_data_n <= skid_valid_q ? skid_data_q_n : ~in_data;
  end

  assign out_data = ~out_data_n;

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (load_skid),
    .test_enable (scan_en),
    .gclk        (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data_q_n <= ~in_data;
  end

endmodule
