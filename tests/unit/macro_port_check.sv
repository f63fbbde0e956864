module macro_port_check (
  input logic clk,
  input logic access
);

  timeunit 1ns;
  timeprecision 1ps;

  real period_ns = 0.938;
  realtime last_access = -1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
  end

  // a port clocked twice in a clk period would serve two words of its bank in one cycle
  always @(posedge clk) begin
    if (access) begin
      if (last_access >= 0.0 && $realtime - last_access < 0.99 * period_ns) begin
        $error("two accesses %0.3f ns apart on one macro port", $realtime - last_access);
      end
      last_access = $realtime;
    end
  end

endmodule

bind fakeram_256x128 macro_port_check u_port_check (.clk(clk), .access(ce_in));
bind fakeram7_128x64 macro_port_check u_port_check (.clk(clk), .access(ce_in));
bind fakeregfile_128x64 macro_port_check u_read_check (.clk(rclk), .access(ren_in));
bind fakeregfile_128x64 macro_port_check u_write_check (.clk(wclk), .access(wen_in));
