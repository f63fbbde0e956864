`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int CHECKED = 128;

  logic clk = 1'b1;
  logic reg_clk = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // both clocks run at 10 ns in shift mode
  always #5 clk = ~clk;
  always #5 reg_clk = ~reg_clk;

  doa_engine dut (
    .clk           (clk),
    .reg_clk       (reg_clk),
    .rst_n         (1'b1),
    .reg_rst_n     (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tdata  (128'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (16'd0),
    .s_axis_tready (),
    .m_axis_tdata  (),
    .m_axis_tvalid (),
    .m_axis_tlast  (),
    .m_axis_tuser  (),
    .m_axis_tready (1'b0),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      (14'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (),
    .reg_err       (),
    .reg_rdata     (),
    .irq           ()
  );

  int length [CHAINS];
  int longest;
  int errors [CHAINS];
  int seen [CHAINS];

  logic [CHAINS-1:0] stream [];
  logic [30:0] state [CHAINS];

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "SCAN SHIFT FAIL: no length for chain %0d (+length%0d=N)", chain, chain);
      end
      longest = length[chain] > longest ? length[chain] : longest;
      errors[chain] = 0;
      seen[chain] = 0;
    end

    // a maximal-length sequence for each chain, so that a chain one flop longer or shorter shows a shifted pattern
    stream = new[longest + CHECKED];
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 31'h1234_5678 ^ (31'(chain + 1) << 22);
    end
    for (int cycle = 0; cycle < longest + CHECKED; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = {state[chain][29:0], state[chain][30] ^ state[chain][27]};
        stream[cycle][chain] = state[chain][0];
      end
    end

    // bit k goes in before edge k + 1 and leaves after edge k + length; every flop inverts, so the output is the
    // pattern itself for an even length and its complement for an odd one
    for (int cycle = 0; cycle < longest + CHECKED; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent;
        logic expected;
        sent = cycle - length[chain];
        if (sent >= 0 && sent < CHECKED) begin
          expected = stream[sent][chain] ^ logic'(length[chain] % 2);
          seen[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4) begin
              $display("chain %0d: bit %0d out after %0d clocks is %b, not %b", chain, sent, cycle, scan_out[chain],
                       expected);
            end
            errors[chain]++;
          end
        end
      end
      scan_in = stream[cycle];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d of %0d bits out after exactly %0d clocks%s", chain, length[chain],
               seen[chain] - errors[chain], seen[chain], length[chain], length[chain] % 2 ? ", inverted" : "");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0 || seen[chain] != CHECKED) begin
        $fatal(1, "SCAN SHIFT FAIL");
      end
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
