module factor_write_check (
  input logic            clk,
  input logic            rst_sync_n,
  input logic [2:0]      out_kind,
  input logic [3:0]      word_valid,
  input logic [3:0][31:0] word_value,
  input logic            cov_we,
  input logic [63:0]     cov_wdata
);

  // the G16 write port as release 1.0 formed it, with the second word registered
  logic        pending_q = 1'b0;
  logic [63:0] pending_data_q;
  logic        expected_we;
  logic [63:0] expected_wdata;
  int          second_writes = 0;

  always @(posedge clk) begin
    pending_q <= rst_sync_n && out_kind == core_tables::KIND_FACTOR && (|word_valid[3:2]);
    pending_data_q <= {word_value[3], word_value[2]};
  end

  always_comb begin
    expected_we = 1'b0;
    expected_wdata = 64'd0;
    if (out_kind == core_tables::KIND_FACTOR && (|word_valid[1:0])) begin
      expected_we = 1'b1;
      expected_wdata = {word_value[1], word_value[0]};
    end else if (pending_q) begin
      expected_we = 1'b1;
      expected_wdata = pending_data_q;
    end
  end

  always @(posedge clk) begin
    if (rst_sync_n && pending_q) begin
      second_writes++;
    end
    if (rst_sync_n && (cov_we != expected_we || (expected_we && cov_wdata != expected_wdata))) begin
      $error("G16 write %b %h, expected %b %h", cov_we, cov_wdata, expected_we, expected_wdata);
    end
  end

  final $display("factor write check: %0d second words compared", second_writes);

endmodule

bind factor_pass factor_write_check u_write_check (
  .clk        (clk),
  .rst_sync_n (rst_sync_n),
  .out_kind   (out_kind),
  .word_valid (word_valid),
  .word_value (word_value),
  .cov_we     (cov_we),
  .cov_wdata  (cov_wdata)
);
