// Lag lane unit test

`timescale 1ns/1ps

module cse_lane_tb;

  logic        clk = 1'b0;
  logic        scan_enable = 1'b0;
  logic        dump_shift = 1'b0;
  logic        window_first = 1'b0;
  logic        window_last = 1'b0;
  logic [12:0] pair_sum_i;
  logic [12:0] pair_sum_q;
  logic [12:0] pair_diff_i;
  logic [12:0] pair_diff_q;
  logic        chip_early;
  logic        chip_late;
  logic [55:0] dump_in = '0;
  logic [55:0] dump_out;
  int          windows = 0;
  int          failures = 0;

  cse_lane dut (
    .clk          (clk),
    .scan_enable  (scan_enable),
    .dump_shift   (dump_shift),
    .window_first (window_first),
    .window_last  (window_last),
    .pair_sum_i   (pair_sum_i),
    .pair_sum_q   (pair_sum_q),
    .pair_diff_i  (pair_diff_i),
    .pair_diff_q  (pair_diff_q),
    .chip_early   (chip_early),
    .chip_late    (chip_late),
    .dump_in      (dump_in),
    .dump_out     (dump_out)
  );

  always #0.5 clk = ~clk;

  function automatic int random_sample(input int mode);
    case (mode)
      0: return $signed($urandom % 4096) - 2048;
      1: return -2048;
      default: return -2048;
    endcase
  endfunction

  // Sums of the pair whose chips went out a cycle before
  logic [12:0] next_sum_i = '0;
  logic [12:0] next_sum_q = '0;
  logic [12:0] next_diff_i = '0;
  logic [12:0] next_diff_q = '0;
  logic        next_first = 1'b0;
  logic        next_last = 1'b0;

  // Drive one cycle as the broadcast does: chips of this pair, sums and
  // window flags of the pair before
  task automatic drive_cycle(input bit chip0, input bit chip1, input bit first, input bit last,
                             input int sum_i, input int sum_q, input int diff_i, input int diff_q);
    pair_sum_i = next_sum_i;
    pair_sum_q = next_sum_q;
    pair_diff_i = next_diff_i;
    pair_diff_q = next_diff_q;
    window_first = next_first;
    window_last = next_last;
    chip_early = chip0;
    chip_late = chip1;
    next_first = first;
    next_last = last;
    next_sum_i = 13'(sum_i);
    next_sum_q = 13'(sum_q);
    next_diff_i = 13'(diff_i);
    next_diff_q = 13'(diff_q);
    @(negedge clk);
  endtask

  // Drive a gap with zeros and random chips
  task automatic idle_pair();
    drive_cycle($urandom % 2, $urandom % 2, 1'b0, 1'b0, 0, 0, 0, 0);
  endtask

  // Drive one pair and add it to the direct sum
  task automatic drive_pair(input int mode, input bit first, input bit last, inout longint acc_i, inout longint acc_q);
    int sample0_i;
    int sample0_q;
    int sample1_i;
    int sample1_q;
    bit chip0;
    bit chip1;
    sample0_i = random_sample(mode);
    sample0_q = random_sample(mode);
    sample1_i = random_sample(mode);
    sample1_q = random_sample(mode);
    chip0 = (mode == 0) ? $urandom % 2 : (mode == 1 ? 1'b0 : 1'b1);
    chip1 = (mode == 0) ? $urandom % 2 : chip0;
    acc_i += (chip0 ? -sample0_i : sample0_i) + (chip1 ? -sample1_i : sample1_i);
    acc_q += (chip0 ? -sample0_q : sample0_q) + (chip1 ? -sample1_q : sample1_q);
    drive_cycle(chip0, chip1, first, last, sample0_i + sample1_i, sample0_q + sample1_q, sample0_i - sample1_i, sample0_q - sample1_q);
  endtask

  // Run one window with random gaps and check the held result
  task automatic run_window(input int pairs, input int mode, input int gap_percent);
    longint acc_i;
    longint acc_q;
    logic [55:0] expected;
    acc_i = 0;
    acc_q = 0;
    for (int pair = 0; pair < pairs; pair++) begin
      while (($urandom % 100) < gap_percent) begin
        idle_pair();
      end
      drive_pair(mode, pair == 0, pair == pairs - 1, acc_i, acc_q);
    end
    expected = {28'(acc_i), 28'(acc_q)};
    repeat (3) begin
      idle_pair();
    end
    windows++;
    if (dump_out !== expected) begin
      failures++;
      $display("FAIL  window %0d of %0d pairs: got %h, expected %h", windows, pairs, dump_out, expected);
    end else if (windows % 50 == 0 || mode != 0) begin
      $display("      window %0d of %0d pairs: I %0d Q %0d", windows, pairs, acc_i, acc_q);
    end
  endtask

  initial begin
    int seed;
    logic [55:0] held;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    idle_pair();
    repeat (3) @(negedge clk);

    // Random windows, short and long
    for (int window = 0; window < 200; window++) begin
      run_window(1 + $urandom % 300, 0, $urandom % 40);
    end

    // Longest window at both extremes of the 28-bit range
    run_window(16 * 2047, 1, 0);
    run_window(16 * 2047, 2, 0);

    // Hold the last window while the chain does not shift
    held = dump_out;
    dump_in = 56'h12_3456_789a_bcde;
    repeat (2) begin
      idle_pair();
    end
    if (dump_out !== held) begin
      failures++;
      $display("FAIL  dump hold: got %h, expected %h", dump_out, held);
    end else begin
      $display("      dump held without a shift");
    end

    // Shift the chain input through outside a load
    dump_shift = 1'b1;
    idle_pair();
    dump_shift = 1'b0;
    if (dump_out !== 56'h12_3456_789a_bcde) begin
      failures++;
      $display("FAIL  dump shift: got %h", dump_out);
    end else begin
      $display("      dump shifted once");
    end

    // Shift on the test enable alone, as in scan shift
    dump_in = 56'h0f_edcb_a987_6543;
    scan_enable = 1'b1;
    idle_pair();
    scan_enable = 1'b0;
    if (dump_out !== 56'h0f_edcb_a987_6543) begin
      failures++;
      $display("FAIL  dump shift on the test enable: got %h", dump_out);
    end else begin
      $display("      dump shifted on the test enable");
    end

    if (failures == 0) begin
      $display("PASS  cse_lane_tb: %0d windows", windows);
    end else begin
      $display("FAIL  cse_lane_tb: %0d of %0d windows wrong", failures, windows);
      $fatal(1, "lane test failed");
    end
    $finish;
  end

endmodule
