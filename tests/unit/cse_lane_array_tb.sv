// Capture chain unit test

`timescale 1ns/1ps

module cse_lane_array_tb;

  parameter int LANES = 64;

  localparam int GROUPS = LANES / 16;

  logic                      clk = 1'b0;
  logic                      rst_n = 1'b0;
  logic                      scan_enable = 1'b0;
  logic                      smp_valid = 1'b0;
  logic [47:0]               smp_data = '0;
  logic                      beam_valid;
  logic                      beam_ready = 1'b0;
  logic [4:0]                beam_index;
  logic [3:0]                cfg_pn_degree;
  logic [10:0]               cfg_pn_taps;
  logic [10:0]               cfg_pn_seed;
  logic [10:0]               cfg_period;
  logic [9:0]                cfg_span;
  logic [4:0]                cfg_average;
  logic [3:0]                cfg_scale;
  logic [15:0]               cfg_settle;
  logic                      sweep_start = 1'b0;
  logic                      sweep_continuous = 1'b0;
  logic                      store_full = 1'b0;
  logic                      capture_active;
  logic                      capture_done;
  logic                      dump_beam_end;
  logic                      cap_valid;
  logic                      cap_first;
  logic                      cap_last;
  logic [47:0]               cap_pair;
  logic [LANES/2:0]          cap_chips;
  logic [6:0]                cap_word;
  logic [4:0]                cap_beam;
  logic                      cap_beam_last;
  logic [GROUPS-1:0]         bc_first;
  logic [GROUPS-1:0]         bc_last;
  logic [GROUPS-1:0][12:0]   bc_sum_i;
  logic [GROUPS-1:0][12:0]   bc_sum_q;
  logic [GROUPS-1:0][12:0]   bc_diff_i;
  logic [GROUPS-1:0][12:0]   bc_diff_q;
  logic [GROUPS-1:0][8:0]    bc_chips;
  logic                      bc_window_end;
  logic [6:0]                bc_window_word;
  logic [4:0]                bc_window_beam;
  logic                      bc_window_beam_last;
  logic                      dump_valid;
  logic [4:0]                dump_beam;
  logic [6:0]                dump_word;
  logic [127:0]              dump_data;

  cse_ingest #(
    .LANES (LANES)
  ) u_ingest (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_enable      (scan_enable),
    .smp_valid        (smp_valid),
    .smp_data         (smp_data),
    .beam_valid       (beam_valid),
    .beam_ready       (beam_ready),
    .beam_index       (beam_index),
    .cfg_pn_degree    (cfg_pn_degree),
    .cfg_pn_taps      (cfg_pn_taps),
    .cfg_pn_seed      (cfg_pn_seed),
    .cfg_period       (cfg_period),
    .cfg_span         (cfg_span),
    .cfg_average      (cfg_average),
    .cfg_settle       (cfg_settle),
    .sweep_start      (sweep_start),
    .sweep_continuous (sweep_continuous),
    .store_full       (store_full),
    .capture_active   (capture_active),
    .capture_done     (capture_done),
    .dump_beam_end    (dump_beam_end),
    .cap_valid        (cap_valid),
    .cap_first        (cap_first),
    .cap_last         (cap_last),
    .cap_pair         (cap_pair),
    .cap_chips        (cap_chips),
    .cap_word         (cap_word),
    .cap_beam         (cap_beam),
    .cap_beam_last    (cap_beam_last)
  );

  cse_broadcast #(
    .LANES (LANES)
  ) u_broadcast (
    .clk                 (clk),
    .rst_n               (rst_n),
    .cap_valid           (cap_valid),
    .cap_first           (cap_first),
    .cap_last            (cap_last),
    .cap_pair            (cap_pair),
    .cap_chips           (cap_chips),
    .cap_word            (cap_word),
    .cap_beam            (cap_beam),
    .cap_beam_last       (cap_beam_last),
    .bc_first            (bc_first),
    .bc_last             (bc_last),
    .bc_sum_i            (bc_sum_i),
    .bc_sum_q            (bc_sum_q),
    .bc_diff_i           (bc_diff_i),
    .bc_diff_q           (bc_diff_q),
    .bc_chips            (bc_chips),
    .bc_window_end       (bc_window_end),
    .bc_window_word      (bc_window_word),
    .bc_window_beam      (bc_window_beam),
    .bc_window_beam_last (bc_window_beam_last)
  );

  cse_lane_array #(
    .LANES (LANES)
  ) u_lanes (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_enable         (scan_enable),
    .cfg_scale           (cfg_scale),
    .cfg_span            (cfg_span),
    .bc_first            (bc_first),
    .bc_last             (bc_last),
    .bc_sum_i            (bc_sum_i),
    .bc_sum_q            (bc_sum_q),
    .bc_diff_i           (bc_diff_i),
    .bc_diff_q           (bc_diff_q),
    .bc_chips            (bc_chips),
    .bc_window_end       (bc_window_end),
    .bc_window_word      (bc_window_word),
    .bc_window_beam      (bc_window_beam),
    .bc_window_beam_last (bc_window_beam_last),
    .dump_valid          (dump_valid),
    .dump_beam           (dump_beam),
    .dump_word           (dump_word),
    .dump_data           (dump_data),
    .dump_beam_end       (dump_beam_end)
  );

  always #0.5 clk = ~clk;

  // Test settings
  int degree = 6;
  int average = 1;
  int scale = 2;
  int settle = 16;
  int valid_percent = 90;
  int ready_percent = 30;
  int sweeps = 2;
  int release_cycles = 40;
  int seed = 1;
  int period;
  int span;
  int windows;
  int pair_count;
  int span_words;

  // Reference chips, one bit a chip, 1 for -1
  bit chips[];

  // Pairs of the running sweep and the edges that sampled them
  logic [47:0] pair_data[$];
  longint      pair_edge[$];

  longint edge_count = 0;
  longint handshake_edge[32];
  longint request_edge[32];
  int     first_pair[32];
  bit     first_pair_known[32];
  bit     word_seen[32][128];
  int     words_of_beam[32];
  int     beams_done;
  int     expected_beam;
  int     handshake_beam;
  bit     sweep_running = 1'b0;
  bit     beam_valid_seen = 1'b0;
  bit     last_word_of_sweep = 1'b0;
  int     sweeps_done = 0;
  int     sweeps_started = 0;
  int     checked_words = 0;
  int     sweep_first_word = 0;
  int     completed_words = 0;
  int     checked_bins = 0;
  int     saturated_bins = 0;
  int     failures = 0;
  longint release_edge = -1;
  int     reset_edge = 0;
  int     tight = -1;
  bit     request_held = 1'b0;
  logic [4:0] held_index;
  int     aborted = 0;
  int     reset_cycles = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("FAIL  edge %0d: %s", edge_count, message);
    end
  endtask

  // Build the reference of the specification
  task automatic build_reference(input int taps_value, input int seed_value);
    logic [10:0] state;
    logic [10:0] mask;
    logic        feedback;
    mask = 11'((1 << degree) - 1);
    state = 11'(seed_value) & mask;
    chips = new[period];
    for (int index = 0; index < period; index++) begin
      chips[index] = state[0];
      feedback = ^(state & 11'(taps_value) & mask);
      state = (state >> 1) | (11'(feedback) << (degree - 1));
    end
  endtask

  function automatic int sample_value(input int pair, input int part, input bit quadrature);
    logic [47:0] data;
    logic [11:0] field;
    data = pair_data[pair];
    field = data[24 * part + (quadrature ? 0 : 12) +: 12];
    return $signed(field);
  endfunction

  function automatic int clamp_bin(input longint acc);
    longint shifted;
    shifted = acc >>> scale;
    if (shifted > 16383) begin
      return 16383;
    end
    if (shifted < -16383) begin
      return -16383;
    end
    return int'(shifted);
  endfunction

  // Find the first pair of a beam from its handshake edge
  function automatic int find_first_pair(input int beam);
    for (int pair = ((512 + period - 1) / period) * period; pair < pair_data.size(); pair += period) begin
      if (pair_edge[pair] > handshake_edge[beam] + settle) begin
        return pair;
      end
    end
    return -1;
  endfunction

  // Correlate one bin directly
  task automatic expected_bin(input int beam, input int lag, output int value_i, output int value_q);
    longint acc_i;
    longint acc_q;
    int     start;
    int     chip_index;
    int     sign;
    acc_i = 0;
    acc_q = 0;
    start = first_pair[beam] + (lag / LANES) * pair_count;
    for (int pair = start; pair < start + pair_count; pair++) begin
      for (int part = 0; part < 2; part++) begin
        chip_index = ((2 * pair + part - lag) / 2) % period;
        sign = chips[chip_index] ? -1 : 1;
        acc_i += sign * sample_value(pair, part, 1'b0);
        acc_q += sign * sample_value(pair, part, 1'b1);
      end
    end
    value_i = clamp_bin(acc_i);
    value_q = clamp_bin(acc_q);
  endtask

  // Check one dump word against the direct correlation
  task automatic check_word();
    int          beam;
    int          word;
    int          lag;
    int          value_i;
    int          value_q;
    logic [31:0] expected;
    logic [31:0] got;
    beam = dump_beam;
    word = dump_word;
    if (beam != expected_beam) begin
      fail($sformatf("dump for beam %0d while beam %0d is captured", beam, expected_beam));
      return;
    end
    if (word >= span_words) begin
      fail($sformatf("beam %0d word %0d is at or above the span", beam, word));
      return;
    end
    if (word_seen[beam][word]) begin
      fail($sformatf("beam %0d word %0d sent twice", beam, word));
    end
    word_seen[beam][word] = 1'b1;
    words_of_beam[beam]++;
    if (!first_pair_known[beam]) begin
      first_pair[beam] = find_first_pair(beam);
      first_pair_known[beam] = 1'b1;
      if (first_pair[beam] < 0) begin
        fail($sformatf("beam %0d dumps before its first window can end", beam));
        return;
      end
    end
    for (int bin = 0; bin < 4; bin++) begin
      lag = 4 * word + bin;
      if (lag >= span) begin
        expected = 32'd0;
      end else begin
        expected_bin(beam, lag, value_i, value_q);
        expected = {16'(value_i), 16'(value_q)};
        if (value_i == 16383 || value_i == -16383 || value_q == 16383 || value_q == -16383) begin
          saturated_bins++;
        end
      end
      got = dump_data[32 * bin +: 32];
      checked_bins++;
      if (got !== expected) begin
        fail($sformatf("beam %0d bin %0d: got %h, expected %h", beam, lag, got, expected));
      end
    end
    checked_words++;
  endtask

  // Check the end of a beam
  task automatic check_beam_end(input int beam);
    int last_pair;
    if (words_of_beam[beam] != span_words) begin
      fail($sformatf("beam %0d sent %0d words, expected %0d", beam, words_of_beam[beam], span_words));
    end
    if (!dump_beam_end) begin
      fail($sformatf("beam %0d: last word without dump_beam_end", beam));
    end
    last_pair = first_pair[beam] + windows * pair_count - 1;
    if (beam < 31 && request_edge[beam + 1] <= pair_edge[last_pair]) begin
      fail($sformatf("beam %0d requested at edge %0d, before the last pair of beam %0d", beam + 1, request_edge[beam + 1], beam));
    end
    if (beam % 8 == 7) begin
      $display("      sweep %0d beam %0d done, first pair %0d, %0d words checked, %0d failures", sweeps_done, beam, first_pair[beam], checked_words, failures);
    end
  endtask

  // Watch the chain at every edge, in the order of the interface rules
  always @(posedge clk) begin
    edge_count++;
    if (!rst_n) begin
      reset_cycles++;
      if (sweep_running) begin
        aborted++;
        sweeps_started--;
        sweep_running = 1'b0;
        $display("      sweep %0d cut by a reset at edge %0d", sweeps_done, edge_count);
      end
      if (reset_cycles > 1 && (beam_valid || capture_active || capture_done || dump_valid || dump_beam_end)) begin
        fail("a valid output is high in reset");
      end
      store_full <= 1'b0;
      release_edge = -1;
      beam_valid_seen = 1'b0;
      request_held = 1'b0;
    end else begin
      reset_cycles = 0;
    end
    if (edge_count > 2 && $isunknown({beam_valid, beam_index, capture_active, capture_done, dump_valid, dump_beam_end})) begin
      fail("a control output is unknown");
    end
    if (dump_valid && $isunknown({dump_beam, dump_word, dump_data})) begin
      fail("a dump word is unknown");
    end
    if (rst_n) begin
      if (store_full && beam_valid && !sweep_running) begin
        fail("beam request while the store is full");
      end

      if (beam_valid && !sweep_running) begin
        if (beam_index != 5'd0) begin
          fail($sformatf("sweep starts with beam %0d", beam_index));
        end
        sweep_running = 1'b1;
        sweeps_started++;
        pair_data.delete();
        pair_edge.delete();
        expected_beam = 0;
        handshake_beam = 0;
        sweep_first_word = checked_words;
        for (int beam = 0; beam < 32; beam++) begin
          first_pair_known[beam] = 1'b0;
          words_of_beam[beam] = 0;
          for (int word = 0; word < 128; word++) begin
            word_seen[beam][word] = 1'b0;
          end
        end
        $display("      sweep %0d starts at edge %0d", sweeps_done, edge_count);
      end

      if (sweep_running && smp_valid) begin
        pair_data.push_back(smp_data);
        pair_edge.push_back(edge_count);
      end

      if (beam_valid && !beam_valid_seen) begin
        request_edge[beam_index] = edge_count;
      end
      if (request_held && (!beam_valid || beam_index != held_index)) begin
        fail("beam request dropped or changed before its handshake");
      end
      request_held = beam_valid && !beam_ready;
      held_index = beam_index;
      beam_valid_seen = beam_valid;

      if (beam_valid && beam_ready) begin
        if (beam_index != 5'(handshake_beam)) begin
          fail($sformatf("beam %0d requested, expected %0d", beam_index, handshake_beam));
        end
        handshake_edge[beam_index] = edge_count;
        handshake_beam++;
      end

      if (sweep_running && !capture_active) begin
        fail("capture_active low during a capture");
      end

      if (capture_done) begin
        if (!last_word_of_sweep) begin
          fail("capture_done not one cycle after the last word of beam 31");
        end
        if (!sweep_running) begin
          fail("capture_done outside a capture");
        end
        sweep_running = 1'b0;
        completed_words += checked_words - sweep_first_word;
        sweeps_done++;
        store_full <= 1'b1;
        release_edge = edge_count + release_cycles;
        $display("      sweep %0d done at edge %0d", sweeps_done - 1, edge_count);
      end
      last_word_of_sweep = 1'b0;

      if (release_edge == edge_count) begin
        store_full <= 1'b0;
      end

      if (dump_valid) begin
        check_word();
        if (dump_word == 7'(span_words - 1)) begin
          check_beam_end(expected_beam);
          last_word_of_sweep = expected_beam == 31;
          expected_beam++;
        end else if (dump_beam_end) begin
          fail("dump_beam_end before the last word");
        end
      end
    end
  end

  // Reset the chain once in the middle of a sweep when asked.
  // The continuous mode then starts a new sweep after the reset.
  initial begin
    wait (reset_edge > 0 && edge_count >= reset_edge);
    @(negedge clk);
    rst_n = 1'b0;
    sweep_continuous = 1'b1;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
  end

  // Pulse a start while the store is still full, which must be ignored
  always @(posedge clk) begin
    if (rst_n && capture_done) begin
      repeat (3) @(negedge clk);
      sweep_start = 1'b1;
      @(negedge clk);
      sweep_start = 1'b0;
    end
  end

  // Drive samples that hold a delayed copy of the reference, so that peaks saturate.
  // With +tight=K every edge samples a pair, and the handshake is placed so
  // that a period starts with the pair sampled at edge e_h + SETTLE + K. With
  // K = 0 the first window must start one period later, with K = 1 there.
  int drive_count = 0;
  int path_delay;
  int path_gain;

  always @(negedge clk) begin
    int sample[4];
    int chip_index;
    int next_pair;
    smp_valid = ($urandom % 100) < valid_percent;
    for (int part = 0; part < 2; part++) begin
      for (int quadrature = 0; quadrature < 2; quadrature++) begin
        chip_index = ((2 * drive_count + part - path_delay) / 2) % period;
        sample[2 * part + quadrature] = ($signed($urandom % 1024) - 512) + ((chips[chip_index] ^ quadrature[0]) ? -path_gain : path_gain);
        if ($urandom % 64 == 0) begin
          sample[2 * part + quadrature] = ($urandom % 2) ? 2047 : -2048;
        end
        if (sample[2 * part + quadrature] > 2047) begin
          sample[2 * part + quadrature] = 2047;
        end
        if (sample[2 * part + quadrature] < -2048) begin
          sample[2 * part + quadrature] = -2048;
        end
      end
    end
    smp_data = {12'(sample[2]), 12'(sample[3]), 12'(sample[0]), 12'(sample[1])};
    next_pair = sweep_running ? pair_data.size() : 0;
    if (smp_valid) begin
      drive_count++;
    end
    if (tight >= 0) begin
      beam_ready = beam_valid && (next_pair + settle + tight) % period == 0 && next_pair + settle + tight >= 512;
    end else begin
      beam_ready = beam_valid && (($urandom % 100) < ready_percent);
    end
  end

  initial begin
    int taps_value;
    int seed_value;
    int timeout;
    void'($value$plusargs("degree=%d", degree));
    void'($value$plusargs("average=%d", average));
    void'($value$plusargs("scale=%d", scale));
    void'($value$plusargs("settle=%d", settle));
    void'($value$plusargs("valid=%d", valid_percent));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("sweeps=%d", sweeps));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("reset_edge=%d", reset_edge));
    void'($value$plusargs("tight=%d", tight));
    if (tight >= 0) begin
      valid_percent = 100;
    end
    void'($urandom(seed));

    period = (1 << degree) - 1;
    span = (2 * period < 512) ? 2 * period : 512;
    windows = (span + LANES - 1) / LANES;
    pair_count = average * period;
    span_words = (span + 3) / 4;
    case (degree)
      6, 7: taps_value = 'h003;
      8: taps_value = 'h01D;
      9: taps_value = 'h011;
      10: taps_value = 'h009;
      default: taps_value = 'h005;
    endcase
    void'($value$plusargs("taps=%h", taps_value));
    seed_value = 1 + ($urandom % period);
    path_delay = $urandom % span;
    path_gain = 600;
    build_reference(taps_value, seed_value);

    cfg_pn_degree = 4'(degree);
    cfg_pn_taps = 11'(taps_value);
    cfg_pn_seed = 11'(seed_value);
    cfg_period = 11'(period);
    cfg_span = 10'(span);
    cfg_average = 5'(average);
    cfg_scale = 4'(scale);
    cfg_settle = 16'(settle);
    $display("      LANES %0d, degree %0d, seed %0h, average %0d, scale %0d, settle %0d, %0d windows a beam", LANES, degree, seed_value, average, scale, settle, windows);

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);

    // Start the first sweep with a pulse, then run the rest continuously
    sweep_start = 1'b1;
    @(negedge clk);
    sweep_start = 1'b0;
    repeat (100) @(negedge clk);
    sweep_start = 1'b1;
    @(negedge clk);
    sweep_start = 1'b0;
    if (sweeps > 1) begin
      sweep_continuous = 1'b1;
    end

    timeout = 40 * (windows * pair_count + 3 * period + 600 + settle) * (sweeps + 1);
    while (sweeps_done < sweeps && timeout > 0) begin
      @(negedge clk);
      timeout--;
      if (sweeps_started >= sweeps) begin
        sweep_continuous = 1'b0;
      end
    end
    repeat (200) @(negedge clk);

    if (timeout == 0) begin
      fail($sformatf("time-out after %0d of %0d sweeps", sweeps_done, sweeps));
    end
    if (reset_edge > 0 && aborted != 1) begin
      fail($sformatf("%0d sweeps cut by the reset, expected 1", aborted));
    end
    if (sweeps_started != sweeps) begin
      fail($sformatf("%0d sweeps started, expected %0d", sweeps_started, sweeps));
    end
    $display("      %0d words, %0d bins checked, %0d of them saturated", checked_words, checked_bins, saturated_bins);
    if (failures == 0 && completed_words == sweeps * 32 * span_words) begin
      $display("PASS  cse_lane_array_tb LANES %0d degree %0d", LANES, degree);
    end else begin
      $display("FAIL  cse_lane_array_tb LANES %0d degree %0d: %0d failures", LANES, degree, failures);
      $fatal(1, "capture chain test failed");
    end
    $finish;
  end

endmodule
