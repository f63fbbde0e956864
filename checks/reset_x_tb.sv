`timescale 1ns/1ps

module reset_x_tb;

  localparam int HELD = 8;
  localparam int WATCHED = 64;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #0.469 clk = ~clk;
  always #2.5 reg_clk = ~reg_clk;

  logic s_axis_tready;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic reg_ack;
  logic reg_err;
  logic irq;

  // every input idle and known, the result sink ready
  doa_engine dut (
    .clk           (clk),
    .reg_clk       (reg_clk),
    .rst_n         (rst_n),
    .reg_rst_n     (reg_rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (),
    .s_axis_tdata  (128'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (16'd0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (),
    .m_axis_tready (1'b1),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      (14'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_err       (reg_err),
    .reg_rdata     (),
    .irq           (irq)
  );

  logic [5:0] controls;
  assign controls = {s_axis_tready, m_axis_tvalid, m_axis_tlast, reg_ack, reg_err, irq};
  string names [6] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "reg_ack", "reg_err", "irq"};
  int unknown [6];
  int samples;

  task automatic sample(string when);
    samples++;
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      if ($isunknown(controls[5 - bit_index])) begin
        if (unknown[bit_index] == 0) begin
          $display("%s is %b %s (%0t)", names[bit_index], controls[5 - bit_index], when, $time);
        end
        unknown[bit_index]++;
      end
    end
  endtask

  // both resets for HELD register clock cycles, released on their own clocks; then watch the idle block
  initial begin
    samples = 0;
    foreach (unknown[bit_index]) unknown[bit_index] = 0;
    repeat (HELD) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    sample("as the resets end");
    for (int cycle = 0; cycle < WATCHED; cycle++) begin
      @(negedge clk);
      sample($sformatf("%0d clock cycles after reset", cycle + 1));
    end
    repeat (WATCHED / 4) begin
      @(negedge reg_clk);
      sample("on the register clock after reset");
    end

    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      $display("%s unknown in %0d of %0d samples, last %b", names[bit_index], unknown[bit_index], samples,
               controls[5 - bit_index]);
    end
    foreach (unknown[bit_index]) begin
      if (unknown[bit_index] != 0) begin
        $fatal(1, "RESET X FAIL");
      end
    end
    $display("RESET X PASS");
    $finish;
  end

endmodule
