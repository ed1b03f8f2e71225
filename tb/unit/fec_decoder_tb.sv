// Decoder unit testbench

module fec_decoder_tb;

  localparam int TAG_W = 16;
  localparam int LATENCY = 10;
  localparam int RANDOM_CASES = 1500;

  typedef enum int {
    EXPECT_ACCEPT,
    EXPECT_FAIL,
    EXPECT_CONSISTENT
  } expectation_t;

  class test_case;
    expectation_t expectation;
    string group;
    logic [29:0] syndrome;
    int positions [$];
    logic [TAG_W-1:0] tag;
    longint cycle;
  endclass

  logic clk;
  logic rst_n;
  logic [1:0] mode;
  logic in_valid;
  logic [29:0] in_syndrome;
  logic [TAG_W-1:0] in_tag;
  logic out_valid;
  logic [TAG_W-1:0] out_tag;
  logic [29:0] out_syndrome;
  logic out_fail;
  logic [1:0] out_count;
  logic [8:0] out_position [3];

  fec_decoder #(
    .TAG_W (TAG_W)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .mode         (mode),
    .in_valid     (in_valid),
    .in_syndrome  (in_syndrome),
    .in_tag       (in_tag),
    .out_valid    (out_valid),
    .out_tag      (out_tag),
    .out_syndrome (out_syndrome),
    .out_fail     (out_fail),
    .out_count    (out_count),
    .out_position (out_position)
  );

  initial clk = 1'b0;
  always #1 clk = ~clk;

  // bench field arithmetic, x^10 + x^3 + 1
  int alpha_power [1023];
  int field_log [1024];

  function automatic int multiply_by_alpha(int x);
    int value;
    value = x << 1;
    if ((value & 'h400) != 0) begin
      value = value ^ 'h409;
    end
    return value;
  endfunction

  function automatic void build_field();
    int x;
    x = 1;
    for (int i = 0; i < 1023; i++) begin
      alpha_power[i] = x;
      field_log[x] = i;
      x = multiply_by_alpha(x);
    end
  endfunction

  function automatic logic [29:0] syndrome_of(int degrees [$]);
    int s1;
    int s3;
    int s5;
    s1 = 0;
    s3 = 0;
    s5 = 0;
    foreach (degrees[i]) begin
      s1 = s1 ^ alpha_power[degrees[i] % 1023];
      s3 = s3 ^ alpha_power[(3 * degrees[i]) % 1023];
      s5 = s5 ^ alpha_power[(5 * degrees[i]) % 1023];
    end
    return {10'(s5), 10'(s3), 10'(s1)};
  endfunction

  function automatic int code_length(logic [1:0] mode_value);
    case (mode_value)
      2'd1: return 384;
      2'd2: return 256;
      default: return 512;
    endcase
  endfunction

  function automatic string mode_name(logic [1:0] mode_value);
    case (mode_value)
      2'd1: return "m192";
      2'd2: return "m128";
      default: return "m256";
    endcase
  endfunction

  // n distinct degrees in [low, high)
  function automatic void random_degrees(int count, int low, int high, ref int degrees [$]);
    int candidate;
    bit taken;
    degrees.delete();
    while (degrees.size() < count) begin
      candidate = low + int'($urandom_range(high - low - 1));
      taken = 1'b0;
      foreach (degrees[i]) begin
        if (degrees[i] == candidate) begin
          taken = 1'b1;
        end
      end
      if (!taken) begin
        degrees.push_back(candidate);
      end
    end
  endfunction

  // stimulus and checking
  test_case stimulus [$];
  test_case in_flight [$];
  int passed;
  int failed;
  int aliased;
  longint cycle;
  logic [TAG_W-1:0] next_tag;

  function automatic void add_case(expectation_t expectation, string group, logic [29:0] syndrome,
                                   int degrees [$]);
    test_case item;
    item = new();
    item.expectation = expectation;
    item.group = group;
    item.syndrome = syndrome;
    foreach (degrees[i]) begin
      item.positions.push_back(code_length(mode) - 1 - degrees[i]);
    end
    item.positions.sort();
    stimulus.push_back(item);
  endfunction

  function automatic void add_pattern(expectation_t expectation, string group, int degrees [$]);
    add_case(expectation, group, syndrome_of(degrees), degrees);
  endfunction

  function automatic void report_failure(test_case item, string reason);
    failed++;
    if (failed <= 20) begin
      $display("FAIL %s %s: syndrome %h, expected %p, got fail %0d count %0d positions %0d %0d %0d: %s",
               mode_name(mode), item.group, item.syndrome, item.positions, out_fail, out_count,
               out_position[0], out_position[1], out_position[2], reason);
    end
  endfunction

  function automatic void check_output(test_case item);
    int found [$];
    int degrees [$];
    int length;
    length = code_length(mode);
    for (int i = 0; i < 3; i++) begin
      if (i < int'(out_count)) begin
        found.push_back(int'(out_position[i]));
      end
    end
    found.sort();

    if (out_tag != item.tag) begin
      report_failure(item, "tag out of order");
      return;
    end
    if (out_syndrome != item.syndrome) begin
      report_failure(item, "syndrome not passed through");
      return;
    end
    if (cycle - item.cycle != longint'(LATENCY)) begin
      report_failure(item, $sformatf("latency %0d", cycle - item.cycle));
      return;
    end
    if (out_fail != (out_count == 2'd0)) begin
      report_failure(item, "count and fail disagree");
      return;
    end

    case (item.expectation)
      EXPECT_ACCEPT: begin
        if (out_fail || found != item.positions) begin
          report_failure(item, "wrong positions");
          return;
        end
      end
      EXPECT_FAIL: begin
        if (!out_fail) begin
          report_failure(item, "accepted");
          return;
        end
      end
      default: begin
        if (!out_fail) begin
          aliased++;
          for (int i = 0; i < found.size(); i++) begin
            if (found[i] >= length || (i > 0 && found[i] == found[i-1])) begin
              report_failure(item, "alias out of range or repeated");
              return;
            end
            degrees.push_back(length - 1 - found[i]);
          end
          if (syndrome_of(degrees) != item.syndrome) begin
            report_failure(item, "alias does not reproduce the syndrome");
            return;
          end
        end
      end
    endcase
    passed++;
  endfunction

  // drive on the falling edge, about one idle cycle in eight
  always @(negedge clk) begin
    test_case item;
    in_valid <= 1'b0;
    if (rst_n && stimulus.size() > 0 && $urandom_range(7) != 0) begin
      item = stimulus.pop_front();
      item.tag = next_tag;
      item.cycle = cycle;
      next_tag <= next_tag + 1'b1;
      in_flight.push_back(item);
      in_valid <= 1'b1;
      in_syndrome <= item.syndrome;
      in_tag <= next_tag;
    end
  end

  always @(posedge clk) begin
    test_case item;
    cycle <= cycle + 1;
    if (out_valid) begin
      if (!rst_n || in_flight.size() == 0) begin
        failed++;
        $display("FAIL unexpected out_valid in cycle %0d", cycle);
      end else begin
        item = in_flight.pop_front();
        check_output(item);
      end
    end
  end

  task automatic drain();
    while (stimulus.size() > 0 || in_flight.size() > 0) begin
      @(posedge clk);
    end
    repeat (2) @(posedge clk);
  endtask

  task automatic reset_to(logic [1:0] mode_value);
    @(negedge clk);
    rst_n = 1'b0;
    mode = mode_value;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // five degrees below 256 whose S1 and S3 sums vanish
  int five_sets [$][5];

  task automatic find_five_sets(int wanted);
    int pair_low [int];
    int pair_high [int];
    int key;
    int low;
    int high;
    int found [5];
    for (int a = 0; a < 256; a++) begin
      for (int b = a + 1; b < 256; b++) begin
        key = ((alpha_power[a] ^ alpha_power[b]) << 10) | (alpha_power[(3 * a) % 1023] ^ alpha_power[(3 * b) % 1023]);
        pair_low[key] = a;
        pair_high[key] = b;
      end
    end
    for (int a = 0; a < 256 && five_sets.size() < wanted; a++) begin
      for (int b = a + 1; b < 256 && five_sets.size() < wanted; b++) begin
        for (int c = b + 1; c < 256 && five_sets.size() < wanted; c++) begin
          key = ((alpha_power[a] ^ alpha_power[b] ^ alpha_power[c]) << 10)
              | (alpha_power[(3 * a) % 1023] ^ alpha_power[(3 * b) % 1023] ^ alpha_power[(3 * c) % 1023]);
          if (pair_low.exists(key) && pair_low[key] > c) begin
            low = pair_low[key];
            high = pair_high[key];
            found = '{a, b, c, low, high};
            five_sets.push_back(found);
            $display("  five degrees with S1 = S3 = 0: %0d %0d %0d %0d %0d", a, b, c, low, high);
          end
        end
      end
    end
  endtask

  task automatic run_mode(logic [1:0] mode_value);
    int length;
    int degrees [$];
    int found_count;
    int start_passed;
    int start_failed;
    logic [29:0] syndrome;

    start_passed = passed;
    start_failed = failed;
    aliased = 0;
    reset_to(mode_value);
    length = code_length(mode_value);
    $display("%s: 2m = %0d", mode_name(mode_value), length);

    // edge positions
    add_pattern(EXPECT_ACCEPT, "edge", '{0});
    add_pattern(EXPECT_ACCEPT, "edge", '{length - 1});
    add_pattern(EXPECT_ACCEPT, "edge", '{0, length - 1});
    add_pattern(EXPECT_ACCEPT, "edge", '{0, 1, length - 1});
    add_pattern(EXPECT_ACCEPT, "edge", '{0, length - 2, length - 1});
    add_pattern(EXPECT_FAIL, "range", '{length});
    add_pattern(EXPECT_FAIL, "range", '{0, length});
    add_pattern(EXPECT_FAIL, "range", '{length - 1, 1022});
    add_pattern(EXPECT_FAIL, "range", '{0, length - 1, length});
    drain();
    $display("  edge positions done");

    // random correctable patterns
    for (int errors = 1; errors <= 3; errors++) begin
      for (int n = 0; n < RANDOM_CASES; n++) begin
        random_degrees(errors, 0, length, degrees);
        add_pattern(EXPECT_ACCEPT, $sformatf("%0d errors", errors), degrees);
      end
      drain();
      $display("  %0d random %0d-error patterns done", RANDOM_CASES, errors);
    end

    // epsilon = S1^5 + S5 = 0: pairs 341 apart and rare triples
    for (int d = 0; d + 341 < length; d += 7) begin
      add_pattern(EXPECT_ACCEPT, "pair 341 apart", '{d, d + 341});
    end
    found_count = 0;
    while (found_count < 6) begin
      random_degrees(3, 0, length, degrees);
      syndrome = syndrome_of(degrees);
      if (alpha_power[(5 * field_log[syndrome[9:0]]) % 1023] == int'(syndrome[29:20])) begin
        add_pattern(EXPECT_ACCEPT, "triple with S5 = S1^5", degrees);
        found_count++;
      end
    end
    drain();
    $display("  patterns with S5 = S1^5 done");

    // positions outside the shortened code
    for (int errors = 1; errors <= 3; errors++) begin
      for (int n = 0; n < RANDOM_CASES / 3; n++) begin
        random_degrees(errors - 1, 0, length, degrees);
        degrees.push_back(length + int'($urandom_range(1022 - length)));
        add_pattern(EXPECT_FAIL, $sformatf("%0d errors, one outside", errors), degrees);
      end
    end
    drain();
    $display("  patterns outside 2m done");

    // four and five errors fail or alias consistently
    for (int errors = 4; errors <= 5; errors++) begin
      for (int n = 0; n < RANDOM_CASES; n++) begin
        random_degrees(errors, 0, length, degrees);
        add_pattern(EXPECT_CONSISTENT, $sformatf("%0d errors", errors), degrees);
      end
    end
    drain();
    $display("  random 4- and 5-error patterns done, %0d aliased to a valid pattern", aliased);

    // four of five vanishing degrees: S1 = X, S3 = X^3, S5 = X^5 + e
    foreach (five_sets[k]) begin
      for (int left_out = 0; left_out < 5; left_out++) begin
        degrees.delete();
        for (int i = 0; i < 5; i++) begin
          if (i != left_out) begin
            degrees.push_back(five_sets[k][i]);
          end
        end
        syndrome = syndrome_of(degrees);
        if (syndrome[9:0] != 10'(alpha_power[five_sets[k][left_out]])
            || syndrome[19:10] != 10'(alpha_power[(3 * five_sets[k][left_out]) % 1023])) begin
          failed++;
          $display("FAIL bench: five-degree set %p does not alias", five_sets[k]);
        end
        add_pattern(EXPECT_FAIL, "four of five", degrees);
      end
    end

    // syndromes without a locator
    add_case(EXPECT_FAIL, "zero syndrome", 30'd0, '{});
    for (int n = 0; n < 20; n++) begin
      add_case(EXPECT_FAIL, "S1 = S3 = 0", {10'($urandom_range(1023, 1)), 20'd0}, '{});
    end
    for (int n = 0; n < RANDOM_CASES; n++) begin
      add_case(EXPECT_CONSISTENT, "random syndrome", 30'($urandom()), '{});
    end
    drain();
    $display("  special syndromes done");
    $display("%s: %0d passed, %0d failed", mode_name(mode_value), passed - start_passed, failed - start_failed);
  endtask

  // a core reset drops everything in flight
  task automatic run_reset_check();
    int degrees [$];
    $display("reset in flight");
    reset_to(2'd0);
    for (int n = 0; n < 6; n++) begin
      random_degrees(2, 0, 512, degrees);
      add_pattern(EXPECT_ACCEPT, "before reset", degrees);
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b0;
    stimulus.delete();
    in_flight.delete();
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    for (int n = 0; n < LATENCY + 2; n++) begin
      @(posedge clk);
      if (out_valid) begin
        failed++;
        $display("FAIL out_valid %0d cycles after reset", n);
      end
    end
    random_degrees(3, 0, 512, degrees);
    add_pattern(EXPECT_ACCEPT, "after reset", degrees);
    drain();
    passed++;
  endtask

  // stop a hung pipeline
  initial begin
    #1000000;
    $display("FAIL: timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "decoder unit test timed out");
  end

  initial begin
    passed = 0;
    failed = 0;
    cycle = 0;
    next_tag = '0;
    rst_n = 1'b0;
    mode = 2'd0;
    in_valid = 1'b0;
    in_syndrome = '0;
    in_tag = '0;
    build_field();

    $display("searching five-degree sets");
    find_five_sets(3);
    run_mode(2'd0);
    run_mode(2'd1);
    run_mode(2'd2);
    run_reset_check();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "decoder unit test failed");
    end
    $finish;
  end

endmodule
