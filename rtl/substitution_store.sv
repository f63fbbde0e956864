module substitution_store (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [4:0]  write_index,
  input  logic [31:0] write_data,
  input  logic [4:0]  read_index,
  output logic [31:0] read_data
);

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gclk        (gated_clk)
  );

  logic [31:0][31:0] entries_q;

  always_ff @(posedge gated_clk) begin
    if (write_enable) begin
      entries_q[write_index] <= write_data;
    end
  end

  assign read_data = entries_q[read_index];

endmodule
