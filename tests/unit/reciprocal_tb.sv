module reciprocal_tb;

  localparam longint LATENCY = 27;
  localparam longint EARLY = 2;
  localparam int STEPS = 23;
  localparam longint WINDOWS = 32;
  localparam longint WINDOW_WIDTH = 2048;

  logic        clk;
  logic        rst_sync_n;
  logic        in_valid;
  logic [47:0] in_value;
  logic [7:0]  in_tag;
  logic        early_valid;
  logic [7:0]  early_tag;
  logic        out_valid;
  logic [23:0] out_mantissa;
  logic [5:0]  out_shift;
  logic [7:0]  out_tag;
  logic        busy;

  reciprocal_unit #(.TAG_WIDTH(8)) dut (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .in_valid     (in_valid),
    .in_value     (in_value),
    .in_tag       (in_tag),
    .early_valid  (early_valid),
    .early_tag    (early_tag),
    .out_valid    (out_valid),
    .out_mantissa (out_mantissa),
    .out_shift    (out_shift),
    .out_tag      (out_tag),
    .busy         (busy)
  );

  initial clk = 1'b0;
  always #1 clk = ~clk;

  // reference model

  typedef enum int {RANDOM, EDGE, NEAR_TIE, SWEEP} source_t;

  typedef struct {
    longint      due;
    logic [47:0] value;
    logic [7:0]  tag;
    logic [23:0] mantissa;
    logic [5:0]  shift;
    source_t     source;
  } result_t;

  result_t expected[$];
  longint  cycle;
  int      errors;
  int      mismatches[4];
  int      issued[4];
  int      results;
  int      back_to_back;
  int      gaps;
  int      drains;
  int      dropped;
  int      divisor_ties;
  int      divisor_wraps;
  int      powers_of_two;
  int      short_operands;
  bit      last_valid;

  // rm = rne(2^46 / dn) with dn = rne(x 2^s, 24), from the division itself
  function automatic void reference(input logic [47:0] value, output logic [23:0] mantissa, output logic [5:0] shift, output longint unsigned divisor, output bit divisor_tie);
    longint unsigned x;
    longint unsigned normalized;
    longint unsigned rest;
    longint unsigned quotient;
    longint unsigned remainder;
    int              length;
    x = (value == 48'd0) ? 64'd1 : 64'(value);
    length = 0;
    for (int i = 0; i < 48; i++) begin
      if (x[i]) begin
        length = i + 1;
      end
    end
    shift = 6'(48 - length);
    normalized = x << (48 - length);
    divisor = normalized >> 24;
    rest = normalized & 64'hffffff;
    divisor_tie = (rest == 64'h800000);
    if (rest > 64'h800000 || (divisor_tie && divisor[0])) begin
      divisor++;
    end
    quotient = (64'd1 << 46) / divisor;
    remainder = (64'd1 << 46) % divisor;
    if (2 * remainder > divisor || (2 * remainder == divisor && quotient[0])) begin
      quotient++;
    end
    mantissa = 24'(quotient);
  endfunction

  // output check, once a cycle before new inputs are applied
  task automatic check_outputs();
    result_t entry;
    bit      early_due;
    int      early_index;
    early_due = 1'b0;
    early_index = 0;
    for (int i = 0; i < expected.size() && expected[i].due <= cycle + EARLY; i++) begin
      if (expected[i].due == cycle + EARLY) begin
        early_due = 1'b1;
        early_index = i;
      end
    end

    if (busy !== (expected.size() != 0)) begin
      errors++;
      $display("cycle %0d: busy is %b with %0d operands in flight", cycle, busy, expected.size());
    end

    if (early_valid !== early_due) begin
      errors++;
      $display("cycle %0d: early_valid is %b, expected %b", cycle, early_valid, early_due);
    end else if (early_due && early_tag !== expected[early_index].tag) begin
      errors++;
      $display("cycle %0d: early_tag %h, expected %h", cycle, early_tag, expected[early_index].tag);
    end

    if (out_valid !== 1'b0 && out_valid !== 1'b1) begin
      errors++;
      $display("cycle %0d: out_valid is unknown", cycle);
    end else if (out_valid) begin
      if (expected.size() == 0 || expected[0].due != cycle) begin
        errors++;
        $display("cycle %0d: out_valid without an operand due", cycle);
      end else begin
        entry = expected.pop_front();
        results++;
        if (out_mantissa !== entry.mantissa || out_shift !== entry.shift || out_tag !== entry.tag) begin
          errors++;
          mismatches[int'(entry.source)]++;
          if (errors <= 10) begin
            $display("cycle %0d: %s operand %h gives mantissa %h shift %0d tag %h, expected %h %0d %h", cycle, entry.source.name(), entry.value, out_mantissa, out_shift, out_tag, entry.mantissa, entry.shift, entry.tag);
          end
        end
      end
    end else if (expected.size() != 0 && expected[0].due <= cycle) begin
      errors++;
      $display("cycle %0d: result due at %0d missing", cycle, expected[0].due);
      void'(expected.pop_front());
    end
  endtask

  task automatic next_cycle();
    @(negedge clk);
    cycle++;
    check_outputs();
    last_valid = in_valid;
    in_valid = 1'b0;
    in_value = 48'({$urandom(), $urandom()});
    in_tag = 8'($urandom());
  endtask

  // one operand in the cycle after the current one, behind a random gap
  task automatic issue(input logic [47:0] value, input source_t source, input int gap_percent);
    result_t         entry;
    longint unsigned divisor;
    bit              divisor_tie;
    while ($urandom_range(99) < gap_percent) begin
      gaps++;
      next_cycle();
    end
    if (last_valid) begin
      back_to_back++;
    end
    entry.due = cycle + LATENCY;
    entry.value = value;
    entry.tag = 8'($urandom());
    entry.source = source;
    reference(value, entry.mantissa, entry.shift, divisor, divisor_tie);
    expected.push_back(entry);
    issued[int'(source)]++;
    divisor_ties += int'(divisor_tie);
    divisor_wraps += int'(divisor == 64'd1 << 24);
    powers_of_two += int'(divisor == 64'd1 << 23);
    short_operands += int'(entry.shift > 6'd24);
    in_valid = 1'b1;
    in_value = value;
    in_tag = entry.tag;
    next_cycle();
  endtask

  task automatic drain();
    repeat (LATENCY + 1 + longint'($urandom_range(3))) begin
      next_cycle();
    end
    drains++;
  endtask

  // operand of bit length 24 to 48 whose rounded divisor is the given one, reached from below, above or a tie
  function automatic logic [47:0] operand_for(longint unsigned divisor);
    int              length;
    longint unsigned kept;
    longint unsigned high;
    longint unsigned rest;
    length = $urandom_range(48, 24);
    kept = ~((64'd1 << (48 - length)) - 1) & 64'hffffff;
    high = divisor;
    rest = 64'($urandom_range(32'h7fffff)) & kept;
    case ($urandom_range(2))
      1: begin
        if (length >= 26 && divisor > 64'h800000) begin
          high = divisor - 1;
          rest = (64'h800000 | 64'($urandom())) & kept;
          if (rest == 64'h800000) begin
            rest = 64'h800000 | (64'd1 << (48 - length));
          end
        end
      end
      2: begin
        if (length >= 25 && divisor > 64'h800000 && !divisor[0]) begin
          high = divisor - 64'($urandom_range(1));
          rest = 64'h800000;
        end
      end
      default: ;
    endcase
    if (divisor == 64'd1 << 24) begin
      length = $urandom_range(48, 25);
      kept = ~((64'd1 << (48 - length)) - 1) & 64'hffffff;
      high = 64'hffffff;
      rest = (64'h800000 | 64'($urandom())) & kept;
    end
    return 48'(((high << 24) | rest) >> (48 - length));
  endfunction

  task automatic issue_divisor(input longint unsigned divisor, input source_t source, input int gap_percent);
    logic [47:0]     value;
    logic [23:0]     mantissa;
    logic [5:0]      shift;
    longint unsigned reached;
    bit              tie;
    value = operand_for(divisor);
    reference(value, mantissa, shift, reached, tie);
    if (reached != divisor) begin
      errors++;
      $display("operand %h has divisor %h, not %h", value, reached, divisor);
    end
    issue(value, source, gap_percent);
  endtask

  function automatic logic [47:0] random_operand();
    int          length;
    logic [63:0] bits;
    case ($urandom_range(3))
      0, 1: length = 48;
      2: length = $urandom_range(47, 24);
      default: length = $urandom_range(23, 1);
    endcase
    bits = {$urandom(), $urandom()};
    return 48'((bits & ((64'd1 << length) - 1)) | (64'd1 << (length - 1)));
  endfunction

  // Quotient step n (0 to 22) compares 2r with dn, where 2r is 2^(25 + n) mod dn,
  // plus dn when the step fits. For each step this keeps, in each of WINDOWS
  // slices of the quotients m = floor(2^(25 + n) / dn), the divisor with 2r
  // closest above dn and the one closest below. A divisor bit that an earlier
  // step passes on wrong flips that comparison when the distance is below the
  // weight of the bit.
  int near_tie_distance[STEPS];

  task automatic near_tie_operands(input int gap_percent);
    longint unsigned power;
    longint unsigned first;
    longint unsigned span;
    longint unsigned start;
    longint unsigned stop;
    longint unsigned divisor;
    longint unsigned excess;
    longint unsigned above;
    longint unsigned below;
    longint unsigned above_divisor;
    longint unsigned below_divisor;
    for (int step = 0; step < STEPS; step++) begin
      power = 64'd1 << (25 + step);
      first = (64'd1 << (1 + step)) + 1;
      span = (64'd1 << (2 + step)) - first + 1;
      near_tie_distance[step] = 0;
      for (longint window = 0; window < WINDOWS; window++) begin
        start = first + window * span / WINDOWS;
        stop = first + (window + 1) * span / WINDOWS;
        if (stop > start + WINDOW_WIDTH) begin
          stop = start + WINDOW_WIDTH;
        end
        above = '1;
        below = '1;
        for (longint unsigned m = start; m < stop; m++) begin
          divisor = power / m;
          excess = power - m * divisor;
          if (excess < divisor && excess < above) begin
            above = excess;
            above_divisor = divisor;
          end
          if (divisor < 64'd1 << 24 && m - excess <= divisor + 1 && m - excess < below) begin
            below = m - excess;
            below_divisor = divisor + 1;
          end
        end
        if (above != '1) begin
          issue_divisor(above_divisor, NEAR_TIE, gap_percent);
          if (int'(above) > near_tie_distance[step]) begin
            near_tie_distance[step] = int'(above);
          end
        end
        if (below != '1) begin
          issue_divisor(below_divisor, NEAR_TIE, gap_percent);
          if (int'(below) > near_tie_distance[step]) begin
            near_tie_distance[step] = int'(below);
          end
        end
      end
    end
  endtask

  longint unsigned edge_divisors[] = '{64'h800000, 64'h800001, 64'h800002, 64'hbfffff, 64'hc00000, 64'haaaaaa, 64'hd55555, 64'hfffffe, 64'hffffff, 64'h1000000};

  task automatic edge_operands();
    issue(48'd0, EDGE, 0);
    issue(48'hffffffffffff, EDGE, 0);
    for (int length = 1; length <= 48; length++) begin
      issue(48'(64'd1 << (length - 1)), EDGE, 0);
      issue(48'((64'd1 << length) - 1), EDGE, 0);
      issue(48'((64'd1 << (length - 1)) + 1), EDGE, 0);
      issue(48'((64'd1 << length) - 2), EDGE, 0);
    end
    foreach (edge_divisors[i]) begin
      repeat (8) begin
        issue_divisor(edge_divisors[i], EDGE, 10);
      end
    end
  endtask

  initial begin
    int     seed;
    int     random_count;
    longint sweep_first;
    longint sweep_last;
    string  distances;
    bit     short_coverage;
    seed = 1;
    random_count = 200000;
    sweep_first = 0;
    sweep_last = -1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("random=%d", random_count));
    if ($test$plusargs("sweep")) begin
      sweep_first = 64'h800000;
      sweep_last = 64'h1000000;
    end
    void'($urandom(seed));
    cycle = 0;
    errors = 0;
    results = 0;
    rst_sync_n = 1'b0;
    in_valid = 1'b0;
    in_value = '0;
    in_tag = '0;
    repeat (4) @(negedge clk);
    rst_sync_n = 1'b1;
    next_cycle();

    edge_operands();
    drain();

    near_tie_operands(0);
    near_tie_operands(20);
    drain();

    // reset in mid-traffic drops every operand in flight
    repeat (40) begin
      issue(random_operand(), RANDOM, 5);
    end
    dropped = expected.size();
    rst_sync_n = 1'b0;
    in_valid = 1'b1;
    expected.delete();
    next_cycle();
    repeat ($urandom_range(3)) begin
      next_cycle();
    end
    rst_sync_n = 1'b1;
    next_cycle();

    for (int n = 0; n < random_count; n++) begin
      issue(random_operand(), RANDOM, (n % 50000 < 40000) ? 0 : 25);
      if ($urandom_range(4999) == 0) begin
        drain();
      end
    end

    for (longint divisor = sweep_first; divisor <= sweep_last; divisor++) begin
      issue_divisor(64'(divisor), SWEEP, 0);
    end
    drain();

    if (expected.size() != 0) begin
      errors++;
      $display("%0d results never came out", expected.size());
    end
    distances = "";
    foreach (near_tie_distance[step]) begin
      distances = {distances, $sformatf(" %0d", near_tie_distance[step])};
    end

    $display("results %0d: edge %0d, near tie %0d, random %0d, sweep %0d; back to back %0d, gaps %0d, drains %0d, dropped by reset %0d", results, issued[int'(EDGE)], issued[int'(NEAR_TIE)], issued[int'(RANDOM)], issued[int'(SWEEP)], back_to_back, gaps, drains, dropped);
    $display("divisor ties %0d, wraps to 2^24 %0d, powers of two %0d, operands below 24 bits %0d", divisor_ties, divisor_wraps, powers_of_two, short_operands);
    $display("largest near-tie distance by step:%s", distances);
    $display("errors %0d: wrong results edge %0d, near tie %0d, random %0d, sweep %0d", errors, mismatches[int'(EDGE)], mismatches[int'(NEAR_TIE)], mismatches[int'(RANDOM)], mismatches[int'(SWEEP)]);
    short_coverage = divisor_ties < 100 || divisor_wraps < 8 || powers_of_two < 8 || issued[int'(NEAR_TIE)] < 1000 || back_to_back < 1000 || gaps < 100 || drains < 3 || dropped < 20;
    if (short_coverage) begin
      $display("coverage short of its targets");
    end
    if (errors == 0 && !short_coverage) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL: %0d errors", errors);
    end
  end

endmodule
