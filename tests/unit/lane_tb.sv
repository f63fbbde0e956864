module lane_tb;

  logic        clk;
  logic        rst_sync_n;
  logic        in_valid;
  logic        in_first;
  logic        in_last;
  logic [15:0] own_re;
  logic [15:0] own_im;
  logic [15:0] shared_re;
  logic [15:0] shared_im;
  logic [23:0] shared_re_digits;
  logic [23:0] shared_im_digits;
  logic        in_conj_own;
  logic        in_negate;
  logic [3:0]  in_shift;
  logic [5:0]  in_round_shift;
  logic        out_valid;
  logic [15:0] out_re;
  logic [15:0] out_im;
  logic        out_sat;
  logic [47:0] acc_re;
  logic [47:0] acc_im;

  booth_encoder u_encode_re (
    .x      (shared_re),
    .digits (shared_re_digits)
  );

  booth_encoder u_encode_im (
    .x      (shared_im),
    .digits (shared_im_digits)
  );

  lane dut (
    .clk              (clk),
    .rst_sync_n       (rst_sync_n),
    .scan_en          (1'b0),
    .in_valid         (in_valid),
    .in_first         (in_first),
    .in_last          (in_last),
    .own_re           (own_re),
    .own_im           (own_im),
    .shared_re_digits (shared_re_digits),
    .shared_im_digits (shared_im_digits),
    .in_conj_own      (in_conj_own),
    .in_negate        (in_negate),
    .in_shift         (in_shift),
    .in_round_shift   (in_round_shift),
    .out_valid        (out_valid),
    .out_re           (out_re),
    .out_im           (out_im),
    .out_sat          (out_sat),
    .acc_re           (acc_re),
    .acc_im           (acc_im)
  );

  initial clk = 1'b0;
  always #1 clk = ~clk;

  // reference model

  typedef struct {
    longint      due;
    logic [15:0] re;
    logic [15:0] im;
    logic        sat;
    logic [47:0] total_re;
    logic [47:0] total_im;
  } result_t;

  result_t expected[$];
  longint  cycle;
  longint  sum_re;
  longint  sum_im;
  int      errors;
  int      results;
  int      ties;
  int      saturated_results;
  int      rounding_overflows;
  int      single_terms;
  int      back_to_back;
  int      holds;
  int      wraps;
  longint  last_cycle;

  function automatic longint wrap48(longint value);
    return (value <<< 16) >>> 16;
  endfunction

  function automatic longint sext16(logic [15:0] value);
    return longint'(signed'(value));
  endfunction

  function automatic void round_reference(input longint value, input int shift, output logic [15:0] result, output logic saturated, output bit tie, output bit overflow);
    longint truncated;
    longint rounded;
    bit     guard;
    bit     sticky;
    bit     round_up;
    truncated = value >>> shift;
    guard = (shift == 0) ? 1'b0 : ((value >>> (shift - 1)) & 64'sd1) != 0;
    sticky = (shift <= 1) ? 1'b0 : (value & ((64'sd1 <<< (shift - 1)) - 64'sd1)) != 0;
    round_up = guard && (sticky || truncated[0]);
    rounded = truncated + (round_up ? 64'sd1 : 64'sd0);
    tie = guard && !sticky;
    overflow = (truncated == 32767) && round_up;
    saturated = 1'b1;
    if (rounded > 32767) begin
      result = 16'h7fff;
    end else if (rounded < -32768) begin
      result = 16'h8000;
    end else begin
      result = 16'(rounded);
      saturated = 1'b0;
    end
  endfunction

  task automatic apply_term(input bit first);
    longint a;
    longint b;
    longint sr;
    longint si;
    longint re;
    longint im;
    a = sext16(own_re);
    b = in_conj_own ? -sext16(own_im) : sext16(own_im);
    sr = sext16(shared_re);
    si = sext16(shared_im);
    re = sr * a - si * b;
    im = sr * b + si * a;
    if (in_negate) begin
      re = -re;
      im = -im;
    end
    re = re * (64'sd1 <<< in_shift);
    im = im * (64'sd1 <<< in_shift);
    if (first) begin
      sum_re = wrap48(re);
      sum_im = wrap48(im);
    end else begin
      if (wrap48(sum_re + re) != sum_re + re || wrap48(sum_im + im) != sum_im + im) begin
        wraps++;
      end
      sum_re = wrap48(sum_re + re);
      sum_im = wrap48(sum_im + im);
    end
  endtask

  task automatic push_result();
    result_t entry;
    bit      tie_re;
    bit      tie_im;
    bit      overflow_re;
    bit      overflow_im;
    logic    saturated_re;
    logic    saturated_im;
    round_reference(sum_re, int'(in_round_shift), entry.re, saturated_re, tie_re, overflow_re);
    round_reference(sum_im, int'(in_round_shift), entry.im, saturated_im, tie_im, overflow_im);
    entry.sat = saturated_re | saturated_im;
    entry.total_re = 48'(sum_re);
    entry.total_im = 48'(sum_im);
    entry.due = cycle + longint'(dut.LATENCY);
    expected.push_back(entry);
    ties += int'(tie_re) + int'(tie_im);
    rounding_overflows += int'(overflow_re) + int'(overflow_im);
    saturated_results += int'(entry.sat);
  endtask

  // output check, once a cycle before new inputs are applied
  task automatic check_outputs();
    result_t entry;
    if (out_valid !== 1'b0 && out_valid !== 1'b1) begin
      errors++;
      $display("cycle %0d: out_valid is unknown", cycle);
    end else if (out_valid) begin
      if (expected.size() == 0) begin
        errors++;
        $display("cycle %0d: unexpected out_valid", cycle);
      end else begin
        entry = expected.pop_front();
        results++;
        if (entry.due != cycle || out_re !== entry.re || out_im !== entry.im || out_sat !== entry.sat || acc_re !== entry.total_re || acc_im !== entry.total_im) begin
          errors++;
          if (errors <= 10) begin
            $display("cycle %0d (due %0d): got re %h im %h sat %b acc %h %h, expected re %h im %h sat %b acc %h %h", cycle, entry.due, out_re, out_im, out_sat, acc_re, acc_im, entry.re, entry.im, entry.sat, entry.total_re, entry.total_im);
          end
        end
      end
    end else if (expected.size() != 0 && expected[0].due <= cycle) begin
      errors++;
      $display("cycle %0d: result due at %0d missing", cycle, expected[0].due);
      void'(expected.pop_front());
    end
  endtask

  // stimulus

  function automatic logic [15:0] random_operand(int narrow);
    int choice;
    choice = $urandom_range(99);
    if (narrow != 0) begin
      return 16'($signed($urandom_range(16)) - 8);
    end else if (choice < 3) begin
      return 16'h8000;
    end else if (choice < 6) begin
      return 16'h7fff;
    end else if (choice < 8) begin
      return 16'h0000;
    end else if (choice < 10) begin
      return 16'hffff;
    end else begin
      return 16'($urandom());
    end
  endfunction

  function automatic int bit_length(longint value);
    longint magnitude;
    int     length;
    magnitude = (value < 0) ? -value : value;
    length = 0;
    while (magnitude != 0) begin
      magnitude = magnitude >>> 1;
      length++;
    end
    return length;
  endfunction

  task automatic idle_inputs();
    in_valid = 1'b0;
    in_first = 1'($urandom_range(1));
    in_last = 1'($urandom_range(1));
    own_re = 16'($urandom());
    own_im = 16'($urandom());
    shared_re = 16'($urandom());
    shared_im = 16'($urandom());
    in_conj_own = 1'($urandom_range(1));
    in_negate = 1'($urandom_range(1));
    in_shift = 4'($urandom_range(8));
    in_round_shift = 6'($urandom());
  endtask

  task automatic next_cycle();
    @(negedge clk);
    cycle++;
    check_outputs();
  endtask

  // one sum of the given length, with random gaps between its terms
  task automatic run_sum(int terms, int gap_percent, int narrow, int fixed_shift);
    int length;
    for (int term = 0; term < terms; term++) begin
      if (term > 0) begin
        while ($urandom_range(99) < gap_percent) begin
          idle_inputs();
          holds++;
          next_cycle();
        end
      end
      in_valid = 1'b1;
      in_first = (term == 0);
      in_last = (term == terms - 1);
      own_re = random_operand(narrow);
      own_im = random_operand(narrow);
      shared_re = random_operand(narrow);
      shared_im = random_operand(narrow);
      in_conj_own = 1'($urandom_range(1));
      in_negate = 1'($urandom_range(1));
      in_shift = (fixed_shift >= 0) ? 4'(fixed_shift) : 4'($urandom_range(8));
      in_round_shift = 6'($urandom());
      apply_term(in_first);
      if (in_last) begin
        length = bit_length(sum_re > sum_im ? sum_re : sum_im);
        case ($urandom_range(9))
          0, 1, 2: in_round_shift = 6'($urandom_range(47));
          3: in_round_shift = 6'($urandom_range(63, 48));
          4: in_round_shift = 6'($urandom_range(5));
          default: in_round_shift = 6'((length > 14) ? length - 16 + $urandom_range(3) : $urandom_range(3));
        endcase
        if (terms == 1) begin
          single_terms++;
        end
        push_result();
      end
      if (in_first && last_cycle == cycle - 1) begin
        back_to_back++;
      end
      if (in_last) begin
        last_cycle = cycle;
      end
      next_cycle();
    end
  endtask

  // encoder, every input value
  task automatic check_encoder();
    longint value;
    int     digit;
    logic [2:0] code;
    for (int x = -32768; x < 32768; x++) begin
      shared_re = 16'(x);
      #1;
      value = 0;
      for (int d = 0; d < 8; d++) begin
        code = shared_re_digits[3*d +: 3];
        digit = code[0] ? 1 : (code[1] ? 2 : 0);
        if (code[0] && code[1]) begin
          errors++;
        end
        if (code == 3'b100) begin
          errors++;
        end
        value += (code[2] ? -longint'(digit) : longint'(digit)) * (64'sd1 <<< (2 * d));
      end
      if (value != longint'(x)) begin
        errors++;
        if (errors <= 10) begin
          $display("encoder: %0d gives %0d", x, value);
        end
      end
    end
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    cycle = 0;
    errors = 0;
    results = 0;
    last_cycle = -2;
    rst_sync_n = 1'b0;
    idle_inputs();
    check_encoder();

    repeat (4) @(negedge clk);
    rst_sync_n = 1'b1;
    next_cycle();

    // back to back, no gaps
    for (int n = 0; n < 3000; n++) begin
      run_sum($urandom_range(1, 6), 0, 0, -1);
    end

    // gaps inside and between sums
    for (int n = 0; n < 2000; n++) begin
      run_sum($urandom_range(1, 16), 30, 0, -1);
      repeat ($urandom_range(2)) begin
        idle_inputs();
        next_cycle();
      end
    end

    // narrow operands for rounding ties
    for (int n = 0; n < 3000; n++) begin
      run_sum($urandom_range(1, 4), 10, 1, -1);
    end

    // reset in mid-traffic drops every sum in flight
    run_sum(20, 0, 0, -1);
    for (int n = 0; n < 3; n++) begin
      in_valid = 1'b1;
      in_first = (n == 0);
      in_last = 1'b0;
      next_cycle();
    end
    in_valid = 1'b1;
    in_last = 1'b1;
    rst_sync_n = 1'b0;
    expected.delete();
    repeat (2) next_cycle();
    idle_inputs();
    rst_sync_n = 1'b1;
    for (int n = 0; n < 3000; n++) begin
      run_sum($urandom_range(1, 6), 5, 0, -1);
    end

    // rounded up into saturation, 65535 / 2 and 524280 / 16
    for (int n = 0; n < 2; n++) begin
      in_valid = 1'b1;
      in_first = 1'b1;
      in_last = 1'b1;
      own_re = 16'd255;
      own_im = 16'd0;
      shared_re = 16'd257;
      shared_im = 16'd0;
      in_conj_own = 1'b0;
      in_negate = 1'b0;
      in_shift = (n == 0) ? 4'd0 : 4'd3;
      in_round_shift = (n == 0) ? 6'd1 : 6'd4;
      apply_term(in_first);
      push_result();
      next_cycle();
    end

    // long sum of extreme terms that wraps the accumulator
    own_re = 16'h8000;
    for (int n = 0; n < 2; n++) begin
      for (int term = 0; term < 300; term++) begin
        in_valid = 1'b1;
        in_first = (term == 0);
        in_last = (term == 299);
        own_re = 16'h8000;
        own_im = 16'h8000;
        shared_re = 16'h8000;
        shared_im = 16'h8000;
        in_conj_own = 1'b1;
        in_negate = 1'(n);
        in_shift = 4'd8;
        in_round_shift = 6'd32;
        apply_term(in_first);
        if (in_last) begin
          push_result();
        end
        next_cycle();
      end
    end

    idle_inputs();
    repeat (dut.LATENCY + 2) next_cycle();

    $display("results %0d, ties %0d, saturated %0d, rounding overflows %0d, single terms %0d, back to back %0d, holds %0d, wraps %0d", results, ties, saturated_results, rounding_overflows, single_terms, back_to_back, holds, wraps);
    if (expected.size() != 0) begin
      errors++;
      $display("%0d results never came out", expected.size());
    end
    if (ties < 100 || saturated_results < 100 || rounding_overflows < 2 || single_terms < 100 || back_to_back < 100 || holds < 100 || wraps < 2) begin
      errors++;
      $display("coverage short of its targets");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL: %0d errors", errors);
    end
  end

endmodule
