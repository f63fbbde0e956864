module gated_clock_check #(
  parameter int DELAY = 0
) (
  input logic clk,
  input logic gated_clock,
  input logic access,
  input logic test_enable
);

  timeunit 1ns;
  timeprecision 1ps;

  // Access of the cycle that each clk edge closes. Both start unknown, as the
  // wrapper's read_q does in four states, so that the first edge is not judged.
  logic access_q;
  logic allowed_q;

  always @(posedge clk) begin
    access_q <= access;
    allowed_q <= ((DELAY == 0) ? access : access_q) | test_enable;
  end

  // The gated edge is judged at the falling edge of clk, half a cycle after
  // both edges, so that no order of the two rising edges within one time step
  // can change the verdict.
  logic rose = 1'b0;
  int   edges = 0;
  int   idle_edges = 0;

  always @(posedge gated_clock) begin
    rose = 1'b1;
  end

  always @(negedge clk) begin
    if (rose) begin
      edges++;
      if (allowed_q === 1'b0) begin
        idle_edges++;
        if (idle_edges == 1) begin
          $error("gated clock check: %m rose at %0t ns in a cycle without an access", $realtime);
        end
      end
    end
    rose = 1'b0;
  end

  final begin
    $display("gated clock check: %m, %0d edges, %0d without an access", edges, idle_edges);
  end

endmodule

// The read registers are checked against a read one cycle earlier, formed here
// from the wrapper's inputs rather than taken from read_q, so that a fault in
// read_q itself is seen as well.
bind sram_1rw_256x128 gated_clock_check u_macro_clock_check (
  .clk (clk), .gated_clock (macro_clk), .access (ce), .test_enable (scan_en)
);
bind sram_1rw_256x128 gated_clock_check #(.DELAY(1)) u_read_clock_check (
  .clk (clk), .gated_clock (read_clk), .access (ce & ~we), .test_enable (scan_en)
);
bind sram_1rw_128x64 gated_clock_check u_macro_clock_check (
  .clk (clk), .gated_clock (macro_clk), .access (ce), .test_enable (scan_en)
);
bind sram_1rw_128x64 gated_clock_check #(.DELAY(1)) u_read_clock_check (
  .clk (clk), .gated_clock (read_clk), .access (ce & ~we), .test_enable (scan_en)
);
bind rf_1r1w_128x64 gated_clock_check u_wclk_check (
  .clk (clk), .gated_clock (macro_wclk), .access (we), .test_enable (scan_en)
);
bind rf_1r1w_128x64 gated_clock_check u_rclk_check (
  .clk (clk), .gated_clock (macro_rclk), .access (re), .test_enable (scan_en)
);
bind rf_1r1w_128x64 gated_clock_check #(.DELAY(1)) u_read_clock_check (
  .clk (clk), .gated_clock (read_clk), .access (re), .test_enable (scan_en)
);
