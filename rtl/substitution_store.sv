module substitution_store #(
  parameter int ENTRIES = 32,
  localparam int INDEX_BITS = $clog2(ENTRIES)
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  write_enable,
  input  logic [INDEX_BITS-1:0] write_index,
  input  logic [31:0]           write_data,
  input  logic [INDEX_BITS-1:0] read_index,
  output logic [31:0]           read_data
);

  // one clock gate an entry stands in for the write enables of its flops
  logic [ENTRIES-1:0][31:0] entries_q;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic entry_clk;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_enable && write_index == INDEX_BITS'(e)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entries_q[e] <= write_data;
    end
  end

  assign read_data = entries_q[read_index];

endmodule
