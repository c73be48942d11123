// Clock control unit test

`timescale 1ps/1ps

module cse_clock_ctrl_tb;

  logic       clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic       test_clk = 1'b0;
  logic       test_clk_run = 1'b1;
  logic       clk_run = 1'b1;
  logic       ring_clk_run = 1'b1;
  logic       test_mode;
  logic [3:0] scan_en = 4'd0;
  logic [3:0] shift_clk;
  logic [3:0] group_clk;
  logic       ring_core_clk;

  int passed = 0;
  int failed = 0;

  always #370 clk = clk_run ? ~clk : 1'b0;
  always #4000 ring_clk = ring_clk_run ? ~ring_clk : 1'b0;

  always #1250 begin
    if (test_clk_run) begin
      test_clk = ~test_clk;
    end else begin
      test_clk = 1'b0;
    end
  end

  cse_clock_ctrl dut (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .test_clk      (test_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .shift_clk     (shift_clk),
    .group_clk     (group_clk),
    .ring_core_clk (ring_core_clk)
  );

  task automatic check(input string name, input logic condition);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("FAIL  %s", name);
    end
  endtask

  int test_clk_rises = 0;

  always @(posedge test_clk) test_clk_rises++;

  // Rising edges and high time of each phase
  int       rises [4];
  time      last_rise [4];
  time      high_time [4];
  time      rise_time [4][$];

  for (genvar g = 0; g < 4; g++) begin : g_watch
    always @(posedge shift_clk[g]) begin
      rises[g]++;
      last_rise[g] = $time;
      rise_time[g].push_back($time);
    end

    always @(negedge shift_clk[g]) begin
      high_time[g] = $time - last_rise[g];
    end
  end

  // Compare a clock output with its source shortly after each source edge
  task automatic follow(input string name, input int edges, input int which);
    int mismatches;
    mismatches = 0;
    repeat (edges) begin
      case (which)
        0: @(clk);
        1: @(ring_clk);
        2: @(clk or test_clk);
        default: @(clk or test_clk);
      endcase
      #5;
      case (which)
        0: mismatches += int'(group_clk !== {4{clk}});
        1: mismatches += int'(ring_core_clk !== ring_clk);
        2: mismatches += int'(group_clk[2] !== shift_clk[2] || group_clk[0] !== clk);
        3: mismatches += int'(ring_core_clk !== group_clk[0]);
        default: mismatches++;
      endcase
    end
    check(name, mismatches == 0);
  endtask

  // Shift with every group enabled after a power-up in which test_clk
  // never toggled, so the divider holds whatever it powered up with
  task automatic shift_after_idle_power_up();
    logic [3:0] shift_seen;
    logic [3:0] group_seen;
    logic [3:0] expected;
    int         wrong;
    $display("power-up with test_clk idle: clk and ring_clk running in functional mode");
    #20000;
    check("test_clk never toggled", test_clk_rises == 0 && test_clk === 1'b0);

    // Stop every clock low, then enter test mode
    clk_run = 1'b0;
    ring_clk_run = 1'b0;
    #5000;
    test_mode = 1'b1;
    #5000;

    // Give clk a few pulses as a test-mode reset would, then stop it
    clk_run = 1'b1;
    #3000;
    clk_run = 1'b0;
    #5000;
    scan_en = 4'hF;
    #5000;

    $display("24 test_clk pulses at 400 MHz with every scan enable high");
    wrong = 0;
    test_clk_run = 1'b1;
    for (int pulse = 1; pulse <= 24; pulse++) begin
      @(posedge test_clk);
      #600;
      shift_seen = shift_clk;
      group_seen = group_clk;
      @(negedge test_clk);
      if (pulse == 24) begin
        test_clk_run = 1'b0;
      end
      for (int g = 0; g < 4; g++) begin
        expected[g] = ((pulse - 1) % 4) == g;
      end
      if (shift_seen !== expected || group_seen !== expected) begin
        wrong++;
        $display("      pulse %0d: shift_clk %b group_clk %b, expected %b", pulse, shift_seen, group_seen, expected);
      end
    end
    check("group g shifts on pulses g + 1, g + 5, ... after an idle power-up", wrong == 0 && test_clk_rises == 24);
    #5000;
    check("all phases low after the pulses", shift_clk === 4'd0 && group_clk === 4'd0);
  endtask

  initial begin
    // Drive test_mode from unknown to low as the pin settles at power-up
    test_mode = 1'b0;
    if ($test$plusargs("test_clk_idle")) begin
      test_clk_run = 1'b0;
      shift_after_idle_power_up();
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end

    $display("functional mode: phases quiet, groups on clk");
    #20000;
    for (int g = 0; g < 4; g++) begin
      check("no shift pulse in functional mode", rises[g] == 0 && shift_clk[g] === 1'b0);
    end
    follow("every group clock follows clk", 400, 0);
    follow("ring_core_clk follows ring_clk", 40, 1);

    $display("test mode: one pulse a phase every 10 ns, 2.5 ns apart");
    @(negedge test_clk);
    test_mode = 1'b1;
    for (int g = 0; g < 4; g++) begin
      rise_time[g].delete();
      rises[g] = 0;
    end
    #100000;
    for (int g = 0; g < 4; g++) begin
      check("ten pulses in 100 ns", rises[g] == 10);
      check("pulse is one test_clk high time", high_time[g] == 1250);
      for (int i = 1; i < rise_time[g].size(); i++) begin
        check("period 10 ns", rise_time[g][i] - rise_time[g][i - 1] == 10000);
      end
    end
    for (int g = 1; g < 4; g++) begin
      check("2.5 ns after the previous phase", (rise_time[g][0] - rise_time[g - 1][0]) % 10000 == 2500);
    end
    check("phase 0 first after test mode rises", rise_time[0][0] < rise_time[1][0] && rise_time[1][0] < rise_time[2][0] && rise_time[2][0] < rise_time[3][0]);

    $display("scan enable selects the phase of its own group only");
    test_clk_run = 1'b0;
    #5000;
    check("all phases low while test_clk is stopped", shift_clk === 4'd0);
    scan_en = 4'b0100;
    test_clk_run = 1'b1;
    follow("group 2 on its phase, group 0 on clk", 400, 2);
    follow("ring flops on group 0 in test mode", 400, 3);
    test_clk_run = 1'b0;
    #5000;
    scan_en = 4'b0001;
    test_clk_run = 1'b1;
    follow("ring flops follow group 0 while it shifts", 400, 3);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
