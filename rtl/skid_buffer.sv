module skid_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid_q;
  logic [WIDTH-1:0] skid_data_q;
  logic             load_output;
  logic             accept;

  // in_ready comes from a flop, so it never follows in_valid
  assign in_ready = ~skid_valid_q;
  assign accept = in_valid & ~skid_valid_q;
  assign load_output = out_ready | ~out_valid;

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

  always_ff @(posedge clk) begin
    if (load_output) begin
      out_data <= skid_valid_q ? skid_data_q : in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (accept & ~load_output) begin
      skid_data_q <= in_data;
    end
  end

endmodule
