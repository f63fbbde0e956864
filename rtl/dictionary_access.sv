module dictionary_access (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,
  input  logic         cfg_dict_lock,
  input  logic         engine_busy,
  input  logic         dict_req,
  input  logic         dict_we,
  input  logic [10:0]  dict_addr,
  input  logic [31:0]  dict_wdata,
  output logic         dict_ack,
  output logic         dict_err,
  output logic [31:0]  dict_rdata,
  output logic         dict_loaded,
  output logic [15:0]  dict_peak,
  output logic         access_busy,
  output logic         bank_ce,
  output logic         bank_we,
  output logic         bank_select,
  output logic [7:0]   bank_addr,
  output logic [127:0] bank_wdata,
  input  logic [127:0] bank0_rdata,
  input  logic [127:0] bank1_rdata
);

  logic [6:0] bin;
  logic [3:0] channel;
  logic       accept;
  logic       refuse;

  assign bin = dict_addr[10:4];
  assign channel = dict_addr[3:0];
  assign accept = dict_req & cfg_dict_lock & ~engine_busy;
  assign refuse = dict_req & ~accept;

  // lock edges
  logic lock_q;
  logic lock_rise;
  logic lock_fall;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      lock_q <= 1'b0;
    end else begin
      lock_q <= cfg_dict_lock;
    end
  end

  assign lock_rise = cfg_dict_lock & ~lock_q;
  assign lock_fall = ~cfg_dict_lock & lock_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      dict_loaded <= 1'b0;
    end else if (lock_rise) begin
      dict_loaded <= 1'b0;
    end else if (lock_fall) begin
      dict_loaded <= 1'b1;
    end
  end

  // peak magnitude of the written values
  logic [15:0] magnitude_re;
  logic [15:0] magnitude_im;
  logic [15:0] magnitude;

  assign magnitude_re = dict_wdata[15] ? 16'(-dict_wdata[15:0]) : dict_wdata[15:0];
  assign magnitude_im = dict_wdata[31] ? 16'(-dict_wdata[31:16]) : dict_wdata[31:16];
  assign magnitude = (magnitude_re > magnitude_im) ? magnitude_re : magnitude_im;

  // the gate opens on every accepted write, and the compare stays in the data
  // path so that the enable comes from registers through few gates
  logic peak_clk;

  clock_gate u_peak_gate (
    .clk         (clk),
    .enable      (~rst_sync_n | lock_rise | (accept & dict_we)),
    .test_enable (scan_en),
    .gclk        (peak_clk)
  );

  always_ff @(posedge peak_clk) begin
    if (!rst_sync_n || lock_rise) begin
      dict_peak <= 16'd0;
    end else if (magnitude > dict_peak) begin
      dict_peak <= magnitude;
    end
  end

  // Staging register, one channel of a word per write. It and the last word
  // hold the complement of the write data, so that the banks' write data come
  // straight from their inverted outputs.
  logic [95:0] staging_q_n;

  for (genvar c = 0; c < 3; c++) begin : g_staging
    logic staging_clk;

    clock_gate u_staging_gate (
      .clk         (clk),
      .enable      (accept & dict_we & (channel[1:0] == 2'(c))),
      .test_enable (scan_en),
      .gclk        (staging_clk)
    );

    always_ff @(posedge staging_clk) begin
      staging_q_n[32*c+:32] <= ~dict_wdata;
    end
  end

  // Bank access, one cycle after the request. The write word takes the
  // staging register as it stands, since no request can follow in that cycle.
  logic [31:0] last_word_q_n;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      bank_ce <= 1'b0;
    end else begin
      bank_ce <= accept & (~dict_we | (channel[1:0] == 2'd3));
    end
  end

  // request registers, loaded on every accepted request
  logic request_clk;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (request_clk)
  );

  always_ff @(posedge request_clk) begin
    bank_we <= dict_we;
    bank_select <= bin[0];
    bank_addr <= {bin[6:1], channel[3:2]};
    last_word_q_n <= ~dict_wdata;
  end

  assign bank_wdata = ~{last_word_q_n, staging_q_n};

  // answer: refusal and write at once, read when the data are back
  logic [2:0] read_wait_q;
  logic [1:0] lane_q;
  logic       read_bank_q;
  logic [127:0] word;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_wait_q <= 3'd0;
    end else begin
      read_wait_q <= {read_wait_q[1:0], accept & ~dict_we};
    end
  end

  always_ff @(posedge request_clk) begin
    lane_q <= channel[1:0];
    read_bank_q <= bin[0];
  end

  assign word = read_bank_q ? bank1_rdata : bank0_rdata;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      dict_ack <= 1'b0;
      dict_err <= 1'b0;
      dict_rdata <= 32'd0;
    end else begin
      dict_ack <= refuse | (accept & dict_we) | read_wait_q[2];
      dict_err <= refuse;
      if (read_wait_q[2]) begin
        dict_rdata <= word[32*lane_q+:32];
      end else begin
        dict_rdata <= 32'd0;
      end
    end
  end

  assign access_busy = bank_ce | (|read_wait_q);

endmodule
