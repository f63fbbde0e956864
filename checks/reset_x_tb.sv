`timescale 1ns/1ps

module reset_x_tb;

  localparam int HELD = 8;
  localparam int WATCHED = 64;
  localparam int ANSWER_LIMIT = 64;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #0.469 clk = ~clk;
  always #2.5 reg_clk = ~reg_clk;

  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [13:0]  reg_addr = 14'd0;
  logic [31:0]  reg_wdata = 32'd0;

  logic         s_axis_tready;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         reg_ack;
  logic         reg_err;
  logic [31:0]  reg_rdata;
  logic         irq;

  // every input known, the result sink ready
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
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (16'd0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (),
    .m_axis_tready (1'b1),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_err       (reg_err),
    .reg_rdata     (reg_rdata),
    .irq           (irq)
  );

  // outputs that must stay known from the release of both resets on
  localparam int OUTPUTS = 7;
  string names [OUTPUTS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "reg_ack", "reg_err", "reg_rdata",
                             "irq"};
  int unknown [OUTPUTS];
  int samples = 0;
  bit watching = 1'b0;

  function automatic logic [31:0] output_value(int index);
    case (index)
      0: return {31'd0, s_axis_tready};
      1: return {31'd0, m_axis_tvalid};
      2: return {31'd0, m_axis_tlast};
      3: return {31'd0, reg_ack};
      4: return {31'd0, reg_err};
      5: return reg_rdata;
      default: return {31'd0, irq};
    endcase
  endfunction

  always @(negedge clk) begin
    if (watching) begin
      samples++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(output_value(index))) begin
          if (unknown[index] == 0) begin
            $display("%s is %h at %0t, %0d clock cycles after the release", names[index], output_value(index),
                     $time, samples - 1);
          end
          unknown[index]++;
        end
      end
    end
  end

  // register port: four-phase handshake, inputs changed at the falling edge of reg_clk
  int access_errors = 0;

  task automatic access(input bit write, input logic [13:0] address, input logic [31:0] data,
                        output logic [31:0] value, output logic error);
    int waited;
    @(negedge reg_clk);
    reg_addr = address;
    reg_we = write;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ANSWER_LIMIT);
    value = reg_rdata;
    error = reg_err;
    if (reg_ack !== 1'b1) begin
      $display("no acknowledge for %s of %h in %0d register clock cycles (reg_ack %b)", write ? "a write" : "a read",
               address, ANSWER_LIMIT, reg_ack);
      access_errors++;
      error = 1'bx;
    end
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ANSWER_LIMIT);
    if (reg_ack !== 1'b0) begin
      $display("reg_ack stays %b after the request of %h ends", reg_ack, address);
      access_errors++;
    end
  endtask

  task automatic write_register(string name, logic [13:0] address, logic [31:0] data);
    logic [31:0] value;
    logic error;
    access(1'b1, address, data, value, error);
    if (error !== 1'b0) begin
      $display("%s write answers with reg_err %b", name, error);
      access_errors++;
    end
  endtask

  // the interface's register table
  localparam int REGISTERS = 9;
  string register_names [REGISTERS] = '{"ID", "CTRL", "STATUS", "IRQ_ENABLE", "ITERATIONS", "LOADING", "PIVOT_FLOOR",
                                        "CELL_COUNT", "DICT_PEAK"};
  logic [31:0] reset_values [REGISTERS] = '{32'h444F_4100, 32'h0, 32'h0, 32'h0, 32'h4, 32'h40, 32'h4, 32'h0, 32'h0};
  int register_misses = 0;
  int registers_read = 0;

  task automatic read_registers(string when, logic [31:0] expected [REGISTERS]);
    logic [31:0] value;
    logic error;
    for (int address = 0; address < REGISTERS; address++) begin
      access(1'b0, 14'(address), 32'd0, value, error);
      registers_read++;
      if (value !== expected[address] || error !== 1'b0) begin
        $display("%s reads %h with reg_err %b %s, expected %h", register_names[address], value, error, when,
                 expected[address]);
        register_misses++;
      end
    end
  endtask

  // every flop with a reset value holds it at the end of the reset; the netlist run compares them in
  // reset_x_registers, which the check writes from the register record of synthesis
  event resets_held;
  bit register_census_done = 1'b0;
  int census_flops = 0;
  int census_misses = 0;

  function automatic string bits_text(logic [63:0] value, int width);
    string text = "";
    for (int bit_index = width - 1; bit_index >= 0; bit_index--) text = {text, $sformatf("%b", value[bit_index])};
    return text;
  endfunction

  function automatic void compare_register(string name, string gate, int width, logic [63:0] seen,
                                           logic [63:0] expected);
    int wrong = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (seen[bit_index] !== expected[bit_index]) wrong++;
    end
    census_flops += width;
    if (wrong != 0) begin
      census_misses += wrong;
      $display("flop %s%s: %0d of %0d bits wrong, holds %s, reset value %s", name,
               gate == "" ? "" : {" behind ", gate}, wrong, width, bits_text(seen, width), bits_text(expected, width));
    end
  endfunction

  // a gate in front of such flops must be known open at the end of the reset, because an unknown enable also
  // passes the reset in four states (the gated clock rises to x), where silicon may keep the gate closed
  int census_gates = 0;
  int gate_misses = 0;

  function automatic void compare_gate(string name, int flops, logic enable);
    census_gates++;
    if (enable !== 1'b1) begin
      gate_misses++;
      $display("gate %s: enable %b at the end of the reset, in front of %0d flops with a reset", name, enable, flops);
    end
  endfunction

`ifdef RESET_X_REGISTERS
  reset_x_registers u_registers ();
`endif

  logic [31:0] written [REGISTERS];
  int lanes;

  initial begin
    if (!$value$plusargs("lanes=%d", lanes) || lanes < 3 || lanes > 4) begin
      $fatal(1, "RESET X FAIL: no lane count (+lanes=3 or 4)");
    end
    reset_values[0][7:0] = 8'(lanes);
    foreach (unknown[index]) unknown[index] = 0;

    // both resets from x for HELD register clock cycles, released on their own clocks
    repeat (HELD) @(negedge reg_clk);
    -> resets_held;
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    watching = 1'b1;
    repeat (WATCHED) @(negedge clk);
    read_registers("after both resets", reset_values);

    // a known value in every register that can take one, then the core reset alone
    write_register("CTRL", 14'h0001, 32'h0000_0003);
    write_register("IRQ_ENABLE", 14'h0003, 32'h0000_0F00);
    write_register("ITERATIONS", 14'h0004, 32'h0000_0009);
    write_register("LOADING", 14'h0005, 32'h0000_1234);
    write_register("PIVOT_FLOOR", 14'h0006, 32'h0000_BEEF);
    write_register("DICT", 14'h1000, 32'h0001_8000);

    // a lone beat with tlast, taken while s_axis_tready is 1 at the falling edge before it
    repeat (ANSWER_LIMIT) begin
      @(negedge clk);
      if (s_axis_tready === 1'b1) break;
    end
    s_axis_tvalid = 1'b1;
    s_axis_tlast = 1'b1;
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    repeat (8) @(negedge clk);
    written = '{reset_values[0], 32'h3, 32'h200, 32'hF00, 32'h9, 32'h1234, 32'hBEEF, 32'h0, 32'h8000};
    read_registers("before the core reset", written);
    if (irq !== 1'b1) begin
      $display("irq is %b with STATUS.framing_error and its enable set", irq);
      register_misses++;
    end

    @(negedge clk);
    rst_n = 1'b0;
    repeat (2 * HELD) @(negedge clk);
    rst_n = 1'b1;
    repeat (WATCHED) @(negedge clk);
    if (irq !== 1'b0) begin
      $display("irq is %b after the core reset", irq);
      register_misses++;
    end
    read_registers("after the core reset", reset_values);
    watching = 1'b0;

    for (int index = 0; index < OUTPUTS; index++) begin
      $display("%s unknown in %0d of %0d samples, last %0h", names[index], unknown[index], samples,
               output_value(index));
    end
    $display("%0d register reads, %0d wrong, %0d accesses failed", registers_read, register_misses, access_errors);
`ifdef RESET_X_REGISTERS
    if (!register_census_done || census_flops == 0) begin
      $fatal(1, "RESET X FAIL: no flop was compared at the end of the reset");
    end
    $display("%0d flops with a reset value compared at the end of the reset, %0d wrong", census_flops,
             census_misses);
    $display("%0d clock gates in front of them, %0d not open", census_gates, gate_misses);
`endif
    foreach (unknown[index]) begin
      if (unknown[index] != 0) $fatal(1, "RESET X FAIL");
    end
    if (register_misses != 0 || access_errors != 0 || census_misses != 0 || gate_misses != 0) begin
      $fatal(1, "RESET X FAIL");
    end
    $display("RESET X PASS");
    $finish;
  end

endmodule
