package bin_write_log;
  int power_passes = 0;
  int solve_passes = 0;
  int errors = 0;
  int writes = 0;
endpackage

module bin_write_check (
  input logic       clk,
  input logic       rst_sync_n,
  input logic [3:0] phase,
  input logic       bin0_ce,
  input logic       bin0_we,
  input logic [6:0] bin0_addr,
  input logic       bin1_ce,
  input logic       bin1_we,
  input logic [6:0] bin1_addr
);

  // sequencer states that write the bin banks
  localparam logic [3:0] POWER = 4'd1;
  localparam logic [3:0] POWER_DRAIN = 4'd2;
  localparam logic [3:0] SOLVE = 4'd8;
  localparam logic [3:0] SOLVE_DRAIN = 4'd9;

  typedef enum {NONE, POWER_PASS, SOLVE_PASS} pass_t;

  pass_t pass_q = NONE;
  int    count [128];
  int    bank_writes [2];

  function automatic pass_t pass_of(logic [3:0] value);
    if (value == POWER || value == POWER_DRAIN) return POWER_PASS;
    if (value == SOLVE || value == SOLVE_DRAIN) return SOLVE_PASS;
    return NONE;
  endfunction

  function automatic string pass_name(pass_t pass);
    return pass == POWER_PASS ? "power" : "solve";
  endfunction

  function automatic void report(string message);
    bin_write_log::errors++;
    if (bin_write_log::errors <= 20) begin
      $display("[%0t] ERROR bin writes: %s", $realtime, message);
    end
  endfunction

  task automatic close_pass(pass_t pass);
    int number;
    int wrong;
    if (pass == POWER_PASS) begin
      bin_write_log::power_passes++;
      number = bin_write_log::power_passes;
    end else begin
      bin_write_log::solve_passes++;
      number = bin_write_log::solve_passes;
    end
    wrong = 0;
    for (int b = 0; b < 128; b++) begin
      if (count[b] != 1) begin
        wrong++;
        if (wrong <= 4) begin
          report($sformatf("%s pass %0d wrote bin %0d %0d times", pass_name(pass), number, b, count[b]));
        end
      end
    end
    if (wrong > 4) begin
      report($sformatf("%s pass %0d wrote %0d bins other than once", pass_name(pass), number, wrong));
    end
    if (bank_writes[0] != 0 && bank_writes[1] != 0) begin
      report($sformatf("%s pass %0d wrote %0d words into u_bin0 and %0d into u_bin1", pass_name(pass), number,
                       bank_writes[0], bank_writes[1]));
    end
  endtask

  always @(posedge clk) begin
    pass_t pass;
    pass = pass_of(phase);
    if (!rst_sync_n) begin
      // a core reset abandons the pass
      pass = NONE;
    end else begin
      if (pass_q != NONE && pass != pass_q) begin
        close_pass(pass_q);
      end
      if (pass != NONE && pass != pass_q) begin
        foreach (count[b]) count[b] = 0;
        bank_writes = '{0, 0};
      end
      for (int bank = 0; bank < 2; bank++) begin
        logic       write;
        logic [6:0] address;
        write = bank == 0 ? bin0_ce && bin0_we : bin1_ce && bin1_we;
        address = bank == 0 ? bin0_addr : bin1_addr;
        if (write) begin
          bin_write_log::writes++;
          if (pass == NONE) begin
            report($sformatf("bin %0d of bank %0d written outside the power and solve passes (phase %0d)",
                             address, bank, phase));
          end else begin
            count[address]++;
            bank_writes[bank]++;
          end
        end
      end
    end
    pass_q = pass;
  end

endmodule

bind engine_core bin_write_check u_bin_write_check (
  .clk        (clk),
  .rst_sync_n (rst_sync_n),
  .phase      (phase),
  .bin0_ce    (bin0_ce),
  .bin0_we    (bin0_we),
  .bin0_addr  (bin0_addr),
  .bin1_ce    (bin1_ce),
  .bin1_we    (bin1_we),
  .bin1_addr  (bin1_addr)
);
