// Sweep control unit testbench

`timescale 1ns / 1ps

module cse_sweep_ctrl_tb;

  localparam int LANES = 16;
  localparam int PERIOD = 7;
  localparam int SPAN = 40;
  localparam int WINDOWS = (SPAN + LANES - 1) / LANES;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [9:0]  cfg_span = 10'(SPAN);
  logic [4:0]  cfg_average;
  logic [15:0] cfg_settle;
  logic        sweep_start = 1'b0;
  logic        store_full = 1'b0;
  logic        beam_valid;
  logic        beam_ready = 1'b0;
  logic [4:0]  beam_index;
  logic        smp_pair = 1'b0;
  logic        pn_period_start;
  logic        pn_period_end;
  logic        pn_clear;
  logic        pn_advance;
  logic        window_pair;
  logic        window_first;
  logic        window_last;
  logic        window_beam_last;
  logic [4:0]  window_index;
  logic [6:0]  window_word;
  logic        dump_beam_end = 1'b0;
  logic        capture_active;
  logic        capture_done;

  int          chip_index = 0;
  int          pairs_counted = 0;
  int          edges_since_handshake = 0;
  bit          handshake_seen = 1'b0;
  bit          in_window = 1'b0;
  bit          beam_open = 1'b0;
  int          window_pairs = 0;
  int          beam_windows = 0;
  int          beam = 0;
  int          beams_done = 0;
  int          captures_done = 0;
  int          errors = 0;
  int          checks = 0;

  always #0.5 clk = ~clk;

  cse_sweep_ctrl #(
    .LANES (LANES)
  ) u_sweep_ctrl (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_span         (cfg_span),
    .cfg_average      (cfg_average),
    .cfg_settle       (cfg_settle),
    .sweep_start      (sweep_start),
    .sweep_continuous (1'b0),
    .store_full       (store_full),
    .beam_valid       (beam_valid),
    .beam_ready       (beam_ready),
    .beam_index       (beam_index),
    .smp_pair         (smp_pair),
    .pn_period_start  (pn_period_start),
    .pn_period_end    (pn_period_end),
    .pn_clear         (pn_clear),
    .pn_advance       (pn_advance),
    .window_pair      (window_pair),
    .window_first     (window_first),
    .window_last      (window_last),
    .window_beam_last (window_beam_last),
    .window_index     (window_index),
    .window_word      (window_word),
    .dump_beam_end    (dump_beam_end),
    .capture_active   (capture_active),
    .capture_done     (capture_done)
  );

  task automatic check(input string what, input bit ok);
    checks++;
    if (!ok) begin
      errors++;
      $display("ERROR beam %0d window %0d: %s", beam, beam_windows, what);
    end
  endtask

  // Number the chips of the reference as the PN generator does
  assign pn_period_start = chip_index == 0;
  assign pn_period_end = chip_index == PERIOD - 1;

  // Check every pair against the window rules
  always @(posedge clk) begin
    if (rst_n) begin
      if (pn_advance) begin
        // The first window of a beam opens at the first period start that
        // follows both a full history and the settling time.
        if (!beam_open && !in_window) begin
          check("window opens at the first allowed period start",
                window_first == (pn_period_start && pairs_counted >= 512 && handshake_seen
                                 && edges_since_handshake > int'(cfg_settle)));
        end
        if (window_first) begin
          check("window starts at a period start", pn_period_start);
          check("window starts after the last one ended", !in_window);
          check("beam index", beam_index == 5'(beams_done));
          check("window index", window_index == 5'(beam_windows));
          check("window word", window_word == 7'(beam_windows * LANES / 4));
          in_window = 1'b1;
          beam_open = 1'b1;
          window_pairs = 0;
        end
        if (window_pair) begin
          check("pair inside a window", in_window);
          window_pairs++;
        end else begin
          check("no pair dropped inside a window", !in_window);
        end
        if (window_last) begin
          check("window holds AVERAGE periods", window_pairs == int'(cfg_average) * PERIOD);
          check("window ends at a period end", pn_period_end);
          check("last window flag", window_beam_last == (beam_windows == WINDOWS - 1));
          in_window = 1'b0;
          beam_windows++;
          if (beam_windows == WINDOWS) begin
            beam_open = 1'b0;
            handshake_seen = 1'b0;
            beams_done++;
          end
        end
      end else begin
        check("window strobes only with a pair", !window_pair && !window_first && !window_last);
      end
      if (capture_done) begin
        captures_done++;
      end
    end

    // Step the reference
    if (pn_clear) begin
      chip_index = 0;
      pairs_counted = 0;
    end else if (pn_advance) begin
      chip_index = chip_index == PERIOD - 1 ? 0 : chip_index + 1;
      pairs_counted++;
    end
    if (beam_valid && beam_ready) begin
      handshake_seen = 1'b1;
      edges_since_handshake = 0;
    end else begin
      edges_since_handshake++;
    end
  end

  // Draw pairs on about 70% of the cycles
  always @(negedge clk) begin
    smp_pair = $urandom_range(9) < 7;
  end

  // Answer each beam request after a random delay
  initial begin
    forever begin
      @(negedge clk);
      if (beam_valid && !beam_ready) begin
        repeat ($urandom_range(12)) @(negedge clk);
        beam_ready = 1'b1;
        @(negedge clk);
        while (beam_valid) begin
          @(negedge clk);
        end
        beam_ready = 1'b0;
      end
    end
  end

  // Run one sweep and close it with the dump of the last beam
  task automatic run_sweep(input int average, input int settle);
    int timeout;
    cfg_average = 5'(average);
    cfg_settle = 16'(settle);
    beams_done = 0;
    captures_done = 0;
    beam_windows = 0;
    beam = 0;
    handshake_seen = 1'b0;
    @(negedge clk);
    sweep_start = 1'b1;
    @(negedge clk);
    sweep_start = 1'b0;
    timeout = 0;
    while (beams_done < 32 && timeout < 200000) begin
      @(negedge clk);
      timeout++;
      if (beam_windows == WINDOWS && beams_done < 32) begin
        beam++;
        beam_windows = 0;
      end
    end
    check("all 32 beams captured", beams_done == 32);
    check("capture active until the dump ends", capture_active);
    repeat (5) @(negedge clk);
    dump_beam_end = 1'b1;
    @(negedge clk);
    dump_beam_end = 1'b0;
    repeat (3) @(negedge clk);
    check("one capture_done", captures_done == 1);
    check("capture inactive after the sweep", !capture_active);
    $display("sweep with average %0d, settle %0d: %0d beams, %0d checks, %0d errors", average, settle,
             beams_done, checks, errors);
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    run_sweep(3, 5);
    run_sweep(2, 0);
    run_sweep(1, 20);
    if (errors == 0) begin
      $display("PASS %0d checks", checks);
    end else begin
      $display("FAIL %0d of %0d checks", errors, checks);
      $fatal(1, "sweep control test failed");
    end
    $finish;
  end

endmodule
