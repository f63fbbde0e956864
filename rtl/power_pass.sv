module power_pass #(
  parameter int LANES = 4
) (
  input  logic            clk,
  input  logic            rst_sync_n,
  input  logic            scan_en,
  input  logic            start,
  output logic            busy,

  // dictionary words of the bins of a round
  output logic [1:0]      read_ce,
  output logic [1:0][7:0] read_addr,
  output logic [1:0]      hold_load,
  output logic            word_load,
  output logic            word_odd,

  // term, three cycles ahead of the lanes
  output logic            term_valid,
  output logic            term_first,
  output logic            term_last,
  output logic [3:0]      term_channel,
  output logic [5:0]      term_round
);

  localparam int ROUNDS = (128 + LANES - 1) / LANES;
  localparam int TERMS = ROUNDS * 16;

  // step 0 fetches the first words, steps 1 to TERMS are the terms
  logic [9:0] step_q;
  logic [9:0] term;
  logic       step_clk;

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (~rst_sync_n | start | busy),
    .test_enable (scan_en),
    .gclk        (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (!rst_sync_n) begin
      busy <= 1'b0;
      step_q <= 10'd0;
    end else if (start) begin
      busy <= 1'b1;
      step_q <= 10'd0;
    end else begin
      if (step_q == 10'(TERMS)) begin
        busy <= 1'b0;
      end
      step_q <= step_q + 10'd1;
    end
  end

  assign term = step_q - 10'd1;
  assign term_valid = busy & (step_q != 10'd0);
  assign term_first = term[3:0] == 4'd0;
  assign term_last = term[3:0] == 4'd15;
  assign term_channel = term[3:0];
  assign term_round = term[9:4];

  // Each lane's next word is read while it takes the last channel of the
  // current one: lanes 0 and 1 first, lanes 2 and 3 a cycle later.
  logic       fetch;
  logic [5:0] fetch_round;
  logic [1:0] fetch_word;

  always_comb begin
    fetch = 1'b0;
    fetch_round = 6'd0;
    fetch_word = 2'd0;
    if (busy && step_q == 10'd0) begin
      fetch = 1'b1;
    end else if (term_valid && term[1:0] == 2'd3 && term != 10'(TERMS - 1)) begin
      fetch = 1'b1;
      fetch_word = term[3:2] + 2'd1;
      fetch_round = term[9:4] + {5'd0, term[3:0] == 4'd15};
    end
  end

  logic       fetch_q;
  logic [5:0] fetch_round_q;
  logic [1:0] fetch_word_q;
  logic [1:0] load_q;
  logic [1:0] odd_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      fetch_q <= 1'b0;
      load_q <= 2'd0;
    end else begin
      fetch_q <= fetch;
      load_q <= {load_q[0], fetch_q};
    end
  end

  always_ff @(posedge clk) begin
    fetch_round_q <= fetch_round;
    fetch_word_q <= fetch_word;
    odd_q <= {odd_q[0], fetch_round_q[0]};
  end

  // Bin LANES m + l sits in bank bin mod 2 at word address 4 (bin / 2) + word.
  // A bin past 127 reads nothing, so that its address never wraps to bin 0.
  logic       read_first;
  logic [5:0] read_round;
  logic [1:0] read_word;

  assign read_first = fetch;
  assign read_round = fetch ? fetch_round : fetch_round_q;
  assign read_word = fetch ? fetch_word : fetch_word_q;

  always_comb begin
    read_ce = 2'b00;
    read_addr[0] = 8'd0;
    read_addr[1] = 8'd0;
    if (fetch || fetch_q) begin
      for (int l = 0; l < LANES; l++) begin
        logic [7:0] bin;

        bin = 8'(LANES * int'(read_round) + l);
        if ((l < 2) == read_first && bin < 8'd128) begin
          read_ce[bin[0]] = 1'b1;
          read_addr[bin[0]] = {bin[6:1], read_word};
        end
      end
    end
  end

  assign hold_load = {load_q[0], load_q[0]};
  assign word_load = load_q[1];
  assign word_odd = load_q[1] & odd_q[1];

endmodule
