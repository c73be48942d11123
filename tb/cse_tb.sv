// Engine testbench

`timescale 1ns/1ps

module cse_tb;
  import cse_model_pkg::*;

  // Top, lanes and chain count of the block under test
  `include "cse_block.svh"

  // Ports
  logic         clk;
  logic         rst_n;
  logic         smp_valid;
  logic [47:0]  smp_data;
  logic [519:0] bus_in;
  logic [519:0] bus_out;
  logic         path_valid;
  logic         path_ready;
  logic [63:0]  path_data;
  logic         beam_valid;
  logic         beam_ready;
  logic [4:0]   beam_index;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_in_valid;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic         test_clk;
  logic         test_mode;
  logic [3:0]   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  `CSE_DUT dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .bus_in         (bus_in),
    .bus_out        (bus_out),
    .path_valid     (path_valid),
    .path_ready     (path_ready),
    .path_data      (path_data),
    .beam_valid     (beam_valid),
    .beam_ready     (beam_ready),
    .beam_index     (beam_index),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  localparam real FOREVER = 1.0e18;

  // Register addresses
  localparam int ADDR_ID = 8'h00;
  localparam int ADDR_CONTROL = 8'h01;
  localparam int ADDR_STATUS = 8'h02;
  localparam int ADDR_PN_DEGREE = 8'h03;
  localparam int ADDR_PN_TAPS = 8'h04;
  localparam int ADDR_PN_SEED = 8'h05;
  localparam int ADDR_AVERAGE = 8'h06;
  localparam int ADDR_SCALE = 8'h07;
  localparam int ADDR_SETTLE = 8'h08;
  localparam int ADDR_THRESHOLD = 8'h09;
  localparam int ADDR_MAX_PATHS = 8'h0A;
  localparam int ADDR_REFINE = 8'h0B;
  localparam int ADDR_TABLE_ADDR = 8'h0C;
  localparam int ADDR_TABLE_DATA = 8'h0D;
  localparam int ADDR_ITER_MAX = 8'h0E;
  localparam int ADDR_LANES = 8'h0F;
  localparam int ADDR_CENTRE = 8'h20;
  localparam int ID_VALUE = 32'h43534531;

  string test_name;
  int unsigned seed;
  int errors;
  int verbose;

  // ------------------------------------------------------------------
  // Failure and random numbers

  function automatic void fail(string message);
    $display("[%0t] mismatch: %s", $time, message);
    $display("BENCH FAIL %s: %s", test_name, message);
    $error("%s", message);
    $finish;
  endfunction

  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % limit);
  endfunction

  // Draw one bit for every scan chain
  function automatic logic [SCAN_CHAINS-1:0] random_chains();
    logic [32 * ((SCAN_CHAINS + 31) / 32) - 1:0] words;
    for (int w = 0; w < (SCAN_CHAINS + 31) / 32; w++)
      words[32 * w +: 32] = next_random();
    return words[SCAN_CHAINS-1:0];
  endfunction

  // ------------------------------------------------------------------
  // Clocks

  real clk_period = 0.7407;
  real ring_period = 8.0;
  real test_period = 2.5;
  bit  clk_running = 1;
  bit  test_clk_running = 0;

  initial begin
    clk = 0;
    forever begin
      #(clk_period / 2.0);
      clk = clk_running ? ~clk : 1'b0;
    end
  end

  initial begin
    ring_clk = 0;
    #(ring_period / 4.0);
    forever begin
      #(ring_period / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  initial begin
    test_clk = 0;
    forever begin
      #(test_period / 2.0);
      test_clk = test_clk_running ? ~test_clk : 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Beam pattern: a sinc-like lobe a beam, centred on CENTRE's default
  // angle, with a phase that turns across the array.

  function automatic logic [15:0] pattern(int beam, int angle);
    real u;
    real gain;
    real phase;
    int value_i;
    int value_q;
    u = (angle - (8.0 * beam + 4.0)) / 11.0;
    if (u > -0.001 && u < 0.001)
      gain = 1.0;
    else
      gain = $sin(3.14159265 * u) / (3.14159265 * u);
    gain = 118.0 * gain + 6.0 * $cos(0.05 * angle * (beam + 1));
    phase = 0.9 * beam + 0.021 * angle * (beam % 5 + 1);
    value_i = int'($floor(gain * $cos(phase) + 0.5));
    value_q = int'($floor(gain * $sin(phase) + 0.5));
    if (value_i > 127)
      value_i = 127;
    if (value_i < -128)
      value_i = -128;
    if (value_q > 127)
      value_q = 127;
    if (value_q < -128)
      value_q = -128;
    return {value_i[7:0], value_q[7:0]};
  endfunction

  logic [15:0] pattern_cache [BEAMS][ANGLES];

  function automatic void fill_pattern_cache();
    for (int b = 0; b < BEAMS; b++)
      for (int a = 0; a < ANGLES; a++)
        pattern_cache[b][a] = pattern(b, a);
  endfunction

  function automatic logic [31:0] pattern_word(int address, int variant);
    int bank;
    int angle;
    int word;
    logic [31:0] value;
    bank = (address >> 10) & 3;
    angle = (address >> 2) & 255;
    word = address & 3;
    value = {pattern_cache[8 * bank + 2 * word + 1][angle], pattern_cache[8 * bank + 2 * word][angle]};
    if (variant != 0)
      value = value ^ (32'h5A3C_96E1 * (address + variant));
    return value;
  endfunction

  // ------------------------------------------------------------------
  // Model state seen from the ports

  // Register file
  int  reg_value [256];
  bit  reg_unknown [256];
  int  table_address;
  bit  table_address_unknown;
  logic [31:0] collect [4];
  bit  collect_known [4];
  logic [127:0] table_word [1024];
  bit  table_word_known [1024];
  int  table_pending;
  bit  table_address_set;

  typedef struct {
    real t;
    int index;
    logic [127:0] old_value;
    bit old_known;
  } table_log_t;
  table_log_t table_log [$];

  // Condition histories: each entry says the condition took the value
  // somewhere inside [low, high].
  typedef struct {
    real low;
    real high;
    bit value;
  } change_t;
  change_t busy_history [$];
  change_t capture_history [$];
  change_t full_history [$];
  change_t extract_history [$];
  change_t waiting_history [$];
  change_t reset_history [$];

  function automatic void history_push(ref change_t history [$], input real low, input real high, input bit value);
    change_t change;
    change.low = low;
    change.high = high;
    change.value = value;
    history.push_back(change);
  endfunction

  function automatic void history_close(ref change_t history [$], input real high);
    if (history.size() > 0 && history[history.size() - 1].high >= FOREVER)
      history[history.size() - 1].high = high;
  endfunction

  // Value over [a, b]: 0, 1, or 2 where it may change inside
  function automatic int history_query(ref change_t history [$], input real a, input real b);
    int value;
    value = 0;
    foreach (history[i]) begin
      if (history[i].high < a)
        value = history[i].value;
      else if (history[i].low <= b)
        return 2;
    end
    return value;
  endfunction

  function automatic bit history_settled(ref change_t history [$], input real t);
    if (history.size() == 0)
      return 1;
    return history[history.size() - 1].high < t;
  endfunction

  // Sweeps
  localparam int SLOTS = 4;
  localparam int REQUEST_CYCLES = 32;
  int  sweeps_started;
  int  sweep_head;
  int  sweeps_completed;
  int  last_path_count;
  bit  last_count_known;
  config_t current_config;
  config_t slot_config [SLOTS];
  real slot_start [SLOTS];
  real slot_capture_end [SLOTS];
  bit  slot_captured [SLOTS];
  bit  slot_computed [SLOTS];
  bit  slot_extract_pushed [SLOTS];
  bit  slot_valid_seen [SLOTS];
  int  slot_count [SLOTS];
  int  slot_taken [SLOTS];
  logic [63:0] slot_words [SLOTS][PATH_LIMIT];
  path_t slot_paths [SLOTS][PATH_LIMIT];
  int  raw_i [SLOTS][BEAMS][BINS];
  int  raw_q [SLOTS][BEAMS][BINS];
  real prev_words_done;

  // Capture state
  bit  capturing;
  int  capture_beam;
  int  capture_state;
  longint handshake_edge;
  longint first_pair;
  longint last_pair;
  longint last_pair_edge;
  int  capture_slot;

  // Per beam records
  longint beam_handshake [BEAMS];
  longint beam_first_pair [BEAMS];
  bit  sweep_credit_pending;
  int  start_credits;
  int  unexplained_starts;
  bit  continuous_on;
  real continuous_off_time;

  // ITER_MAX: the value since the last extraction that the bench knows to
  // have ended, and the windows in which a later one may have ended
  int  iter_value;
  change_t iter_changes [$];

  // Figures
  real first_capture_start;
  real last_capture_end;
  longint clk_edges;

  // Each sweep's start, first window and end of its last window, by sweep
  // number, with the edge and pair number of the first window
  real sweep_start_time [int];
  real sweep_window_time [int];
  real sweep_end_time [int];
  longint sweep_window_edge [int];
  longint sweep_window_pair [int];

  function automatic void reset_registers();
    for (int a = 0; a < 256; a++) begin
      reg_value[a] = 0;
      reg_unknown[a] = 0;
    end
    reg_value[ADDR_ID] = ID_VALUE;
    reg_value[ADDR_PN_DEGREE] = 6;
    reg_value[ADDR_PN_TAPS] = 3;
    reg_value[ADDR_PN_SEED] = 1;
    reg_value[ADDR_AVERAGE] = 1;
    reg_value[ADDR_SETTLE] = 16;
    reg_value[ADDR_THRESHOLD] = 32'h400;
    reg_value[ADDR_MAX_PATHS] = 24;
    reg_value[ADDR_REFINE] = 1;
    reg_value[ADDR_LANES] = lanes;
    for (int b = 0; b < BEAMS; b++)
      reg_value[ADDR_CENTRE + b] = 8 * b + 4;
    table_address = 0;
    table_address_unknown = 0;
    table_address_set = 0;
    for (int w = 0; w < 4; w++)
      collect_known[w] = 0;
    iter_value = 0;
    iter_changes.delete();
  endfunction

  function automatic config_t register_config();
    config_t cfg;
    cfg.pn_degree = reg_value[ADDR_PN_DEGREE];
    cfg.pn_taps = reg_value[ADDR_PN_TAPS];
    cfg.pn_seed = reg_value[ADDR_PN_SEED];
    cfg.average = reg_value[ADDR_AVERAGE];
    cfg.scale = reg_value[ADDR_SCALE];
    cfg.settle = reg_value[ADDR_SETTLE];
    cfg.threshold = reg_value[ADDR_THRESHOLD];
    cfg.max_paths = reg_value[ADDR_MAX_PATHS];
    cfg.refine = reg_value[ADDR_REFINE];
    for (int b = 0; b < BEAMS; b++)
      cfg.centre[b] = reg_value[ADDR_CENTRE + b];
    return cfg;
  endfunction

  // Load the model table as it stood at time t
  function automatic bit load_table(real t);
    logic [127:0] words [1024];
    bit known [1024];
    bit complete;
    int index;
    logic [15:0] entry;
    for (int i = 0; i < 1024; i++) begin
      words[i] = table_word[i];
      known[i] = table_word_known[i];
    end
    for (int i = table_log.size() - 1; i >= 0; i--)
      if (table_log[i].t > t) begin
        words[table_log[i].index] = table_log[i].old_value;
        known[table_log[i].index] = table_log[i].old_known;
      end
    complete = 1;
    for (int bank = 0; bank < 4; bank++)
      for (int a = 0; a < ANGLES; a++) begin
        index = bank * 256 + a;
        if (!known[index])
          complete = 0;
        for (int i = 0; i < 8; i++) begin
          entry = known[index] ? words[index][16 * i +: 16] : 16'h0;
          table_i[8 * bank + i][a] = int'($signed(entry[15:8]));
          table_q[8 * bank + i][a] = int'($signed(entry[7:0]));
        end
      end
    return complete;
  endfunction

  // Extract a captured sweep
  function automatic void compute_sweep(int slot, real t, bit quiet = 0);
    bit complete;
    complete = load_table(t - 200.0);
    for (int b = 0; b < BEAMS; b++)
      for (int k = 0; k < BINS; k++) begin
        store_i[b][k] = raw_i[slot][b][k];
        store_q[b][k] = raw_q[slot][b][k];
      end
    set_geometry(slot_config[slot]);
    extract(slot_config[slot]);
    if (path_count > 0 && !complete)
      fail("the model needs a response table that was never loaded");
    slot_count[slot] = path_count;
    for (int p = 0; p < path_count; p++) begin
      slot_words[slot][p] = path_word(p, path_count);
      slot_paths[slot][p] = paths[p];
    end
    slot_computed[slot] = 1;
    if (capturing)
      set_geometry(current_config);
    if (quiet)
      return;
    $display("[%0t] model: sweep %0d gives %0d paths", $time, sweep_head, path_count);
    for (int p = 0; p < path_count; p++)
      if (verbose > 0)
        $display("  path %0d beam %0d bin %0d offset %0d angle %0d amp %0d %0d clipped %0d refined %0d",
                 p, paths[p].beam, paths[p].bin, paths[p].offset, paths[p].angle, paths[p].amp_i,
                 paths[p].amp_q, paths[p].clipped, paths[p].refined);
  endfunction

  // ------------------------------------------------------------------
  // Stimulus settings

  int  beam_delay [BEAMS];
  int  valid_percent;
  bit  idle_samples;
  int  ready_mode;
  real ready_low_until;
  int  noise_amplitude;
  bit  bus_active;

  typedef struct {
    real delay;
    int angle;
    real amp_i;
    real amp_q;
  } channel_path_t;
  channel_path_t channel [$];

  int  pointed_beam;
  int  ready_count;
  bit  monitor_off;
  bit  hold_tx;
  bit  ring_paused;
  bit  ring_probe;
  bit  send_in_reset;

  // Sample pair for pair number n, from the channel and the pointed beam
  function automatic logic [47:0] make_pair(longint n);
    logic [47:0] pair;
    real value_i;
    real value_q;
    real position;
    real fraction;
    longint whole;
    real chip_value;
    logic [15:0] gain;
    real gain_i;
    real gain_q;
    int out_i;
    int out_q;
    for (int phase = 0; phase < 2; phase++) begin
      value_i = 0.0;
      value_q = 0.0;
      foreach (channel[p]) begin
        position = 2.0 * n + phase - channel[p].delay;
        whole = longint'($floor(position));
        fraction = position - whole;
        chip_value = (1.0 - fraction) * reference(whole) + fraction * reference(whole + 1);
        gain = pattern_cache[pointed_beam][channel[p].angle];
        gain_i = $signed(gain[15:8]) / 128.0;
        gain_q = $signed(gain[7:0]) / 128.0;
        value_i += chip_value * (channel[p].amp_i * gain_i - channel[p].amp_q * gain_q);
        value_q += chip_value * (channel[p].amp_i * gain_q + channel[p].amp_q * gain_i);
      end
      if (noise_amplitude > 0) begin
        value_i += random_below(2 * noise_amplitude + 1) - noise_amplitude;
        value_q += random_below(2 * noise_amplitude + 1) - noise_amplitude;
      end
      out_i = int'($floor(value_i + 0.5));
      out_q = int'($floor(value_q + 0.5));
      if (out_i > 2047)
        out_i = 2047;
      if (out_i < -2048)
        out_i = -2048;
      if (out_q > 2047)
        out_q = 2047;
      if (out_q < -2048)
        out_q = -2048;
      if (phase == 0)
        pair[23:0] = {out_i[11:0], out_q[11:0]};
      else
        pair[47:24] = {out_i[11:0], out_q[11:0]};
    end
    return pair;
  endfunction

  // ------------------------------------------------------------------
  // Clock domain monitor, sources and sinks

  logic [519:0] bus_history [3];
  int  bus_history_count;
  bit  beam_valid_last;
  bit  beam_ready_last;
  logic [4:0] beam_index_last;
  bit  path_valid_last;
  bit  path_ready_last;
  logic [63:0] path_data_last;
  bit  rst_low_last;
  longint reset_fall_edge;
  longint reset_rise_edge;
  real reset_fall_time;
  longint path_words_seen;

  function automatic void abort_sweeps(real t);
    capturing = 0;
    pairs.delete();
    sweep_head = sweeps_started;
    sweeps_completed = 0;
    last_count_known = 1;
    last_path_count = 0;
    start_credits = 0;
    sweep_credit_pending = 0;
    continuous_on = 0;
  endfunction

  // Capture end: store the sweep and open its extraction
  function automatic void end_capture(real t);
    int slot;
    slot = capture_slot;
    slot_captured[slot] = 1;
    slot_capture_end[slot] = t;
    last_capture_end = t;
    sweep_end_time[sweeps_started - 1] = t;
    capturing = 0;
    pairs.delete();
    history_push(capture_history, t, t + 300.0, 0);
    if (sweep_head == sweeps_started - 1) begin
      history_push(extract_history, t, t + 300.0, 1);
      slot_extract_pushed[slot] = 1;
    end

    // A sweep without a path ends its extraction with no word to show it
    if (raw_peak(slot) < slot_config[slot].threshold)
      history_push(iter_changes, t, FOREVER, 1);
    $display("[%0t] capture of sweep %0d ended", $time, sweeps_started - 1);
  endfunction

  function automatic int raw_peak(int slot);
    int peak;
    int m;
    peak = 0;
    for (int b = 0; b < BEAMS; b++)
      for (int k = 0; k < span; k++) begin
        m = magnitude(raw_i[slot][b][k], raw_q[slot][b][k]);
        if (m > peak)
          peak = m;
      end
    return peak;
  endfunction

  function automatic void start_capture(real t);
    capture_slot = sweeps_started % SLOTS;
    if (sweeps_started - sweep_head >= SLOTS - 1)
      fail("too many sweeps waiting for their path words");
    current_config = register_config();
    slot_config[capture_slot] = current_config;
    slot_start[capture_slot] = t;
    slot_captured[capture_slot] = 0;
    slot_computed[capture_slot] = 0;
    slot_extract_pushed[capture_slot] = 0;
    slot_valid_seen[capture_slot] = 0;
    slot_count[capture_slot] = 0;
    slot_taken[capture_slot] = 0;
    set_geometry(current_config);
    capturing = 1;
    capture_beam = 0;
    capture_state = 0;
    pairs.delete();
    sweeps_started++;
    if (first_capture_start < 0.0)
      first_capture_start = t;
    sweep_start_time[sweeps_started - 1] = t;
    history_push(busy_history, t - 100.0, t, 1);
    history_push(capture_history, t - 100.0, t, 1);
    history_push(full_history, t - 100.0, t, 1);
    // A start frame returns after the sweep it caused has begun, so starts
    // wait here for their frames.
    if (start_credits > 0)
      start_credits--;
    else if (sweep_credit_pending)
      sweep_credit_pending = 0;
    else if (!continuous_on && $realtime - continuous_off_time > 500.0)
      unexplained_starts++;
    $display("[%0t] sweep %0d starts: degree %0d average %0d scale %0d lanes %0d windows %0d", $time,
             sweeps_started - 1, current_config.pn_degree, current_config.average, current_config.scale,
             lanes, windows);
  endfunction

  // One sampled pair of the running capture
  function automatic void take_pair(logic [47:0] pair, longint sample_edge);
    longint n;
    n = pairs.size();
    pairs.push_back(pair);
    if (capture_state == 2 && sample_edge > handshake_edge + current_config.settle && n % period == 0 && n >= 512) begin
      first_pair = n;
      last_pair = n + longint'(windows) * pairs_per_window - 1;
      beam_first_pair[capture_beam] = n;
      capture_state = 3;
      if (capture_beam == 0) begin
        sweep_window_time[sweeps_started - 1] = $realtime;
        sweep_window_edge[sweeps_started - 1] = sample_edge;
        sweep_window_pair[sweeps_started - 1] = n;
      end
    end
    if (capture_state == 3 && n == last_pair) begin
      correlate_beam(capture_beam, first_pair, current_config);
      for (int k = 0; k < BINS; k++) begin
        raw_i[capture_slot][capture_beam][k] = store_i[capture_beam][k];
        raw_q[capture_slot][capture_beam][k] = store_q[capture_beam][k];
      end
      last_pair_edge = sample_edge;
      if (capture_beam == BEAMS - 1) begin
        end_capture($realtime);
      end else begin
        capture_beam++;
        capture_state = 1;
      end
    end
  endfunction

  // Take a path word off the stream
  function automatic void take_path_word(logic [63:0] word, real t);
    int slot;
    slot = sweep_head % SLOTS;
    if (sweep_head >= sweeps_started || !slot_captured[slot])
      fail($sformatf("path word %h with no captured sweep", word));
    if (!slot_computed[slot] || slot_count[slot] == 0)
      fail($sformatf("path word %h but the model finds no path", word));
    if (word !== slot_words[slot][slot_taken[slot]])
      fail($sformatf("sweep %0d path %0d: got %h, expected %h (%s)", sweep_head, slot_taken[slot], word,
                     slot_words[slot][slot_taken[slot]], describe_word(slot_words[slot][slot_taken[slot]])));
    $display("[%0t] path word %0d of sweep %0d: %s", $time, slot_taken[slot], sweep_head, describe_word(word));
    path_words_seen++;
    slot_taken[slot]++;
    if (slot_taken[slot] == slot_count[slot])
      finish_sweep(slot, t);
  endfunction

  function automatic string describe_word(logic [63:0] word);
    return $sformatf("index %0d last %0d clipped %0d refined %0d angle %0d bin %0d offset %0d amp %0d %0d",
                     word[63:59], word[58], word[57], word[56], word[55:48], word[47:39],
                     $signed(word[38:32]), $signed(word[31:16]), $signed(word[15:0]));
  endfunction

  // Close the windows of a sweep whose words have all been taken
  function automatic void finish_sweep(int slot, real t);
    int next_slot;
    if (slot_count[slot] == 0) begin
      history_push(extract_history, slot_capture_end[slot], t, 0);
      history_push(full_history, slot_capture_end[slot], t, 0);
      history_push(busy_history, slot_capture_end[slot], t, 0);
      history_close(iter_changes, t);
    end else begin
      history_push(waiting_history, t, t + 50.0, 0);
      history_close(extract_history, t + 50.0);
      history_push(busy_history, t - 50.0, t + 50.0, 0);
    end
    last_path_count = slot_count[slot];
    last_count_known = 1;
    sweeps_completed++;
    sweep_head++;
    prev_words_done = t;
    next_slot = sweep_head % SLOTS;
    if (sweep_head < sweeps_started && slot_captured[next_slot] && !slot_extract_pushed[next_slot]) begin
      history_push(extract_history, t, t + 300.0, 1);
      slot_extract_pushed[next_slot] = 1;
    end
  endfunction

  // Work out the head sweeps, either because a path word is on the stream
  // or to retire sweeps that give no path. This is the only place that runs
  // an extraction.
  bit  settle_request;
  real settle_time;

  function automatic void service_model(real now, bit path_seen);
    int slot;
    bit settle;
    settle = settle_request;
    settle_request = 0;
    while (sweep_head < sweeps_started) begin
      slot = sweep_head % SLOTS;
      if (!slot_captured[slot] || slot_valid_seen[slot])
        break;
      if (!slot_computed[slot])
        compute_sweep(slot, path_seen ? now : settle_time, !path_seen);
      if (slot_count[slot] != 0) begin
        if (path_seen) begin
          slot_valid_seen[slot] = 1;
          history_push(full_history, slot_capture_end[slot], now, 0);
          history_push(waiting_history, now - 100.0, now, 1);
          history_push(extract_history, now - 75.0, FOREVER, 0);
          history_push(iter_changes, now - 75.0, now, 1);
        end else begin
          slot_computed[slot] = 0;
        end
        break;
      end
      $display("[%0t] model: sweep %0d gives no path", $time, sweep_head);
      finish_sweep(slot, now);
    end
  endfunction

  always @(posedge clk) begin : clock_domain
    real now;
    now = $realtime;
    clk_edges++;

    // Check the through-bus
    if (!monitor_off && bus_history_count >= 3 && bus_out !== bus_history[2])
      fail($sformatf("bus_out differs from bus_in three cycles earlier (bits %h)", bus_out ^ bus_history[2]));
    bus_history[2] = bus_history[1];
    bus_history[1] = bus_history[0];
    bus_history[0] = bus_in;
    if (bus_history_count < 3)
      bus_history_count++;

    // Follow the clk reset
    if (monitor_off) begin
      rst_low_last = !rst_n;
    end else if (!rst_n) begin
      if (!rst_low_last) begin
        reset_fall_edge = clk_edges;
        reset_fall_time = now;
        abort_sweeps(now);
        history_push(reset_history, now - clk_period, now + 30.0, 1);
        history_push(busy_history, now, now + 20.0, 0);
        history_push(capture_history, now, now + 20.0, 0);
        history_push(full_history, now, now + 20.0, 0);
        history_push(extract_history, now, now + 20.0, 0);
        history_push(waiting_history, now, now + 20.0, 0);
        $display("[%0t] rst_n asserted", $time);
      end
      rst_low_last = 1;
      if (clk_edges - reset_fall_edge >= 4 && (beam_valid !== 1'b0 || path_valid !== 1'b0))
        fail("beam_valid or path_valid is not low in reset");
    end else begin
      if (rst_low_last) begin
        reset_rise_edge = clk_edges;
        history_push(reset_history, now - clk_period, now + 60.0, 0);
        reset_registers();
        for (int w = 0; w < 4; w++)
          collect_known[w] = 0;
        $display("[%0t] rst_n released", $time);
      end
      rst_low_last = 0;
    end

    if (rst_n && !monitor_off) begin
      // Check the valid/ready rule on both streams
      if (beam_valid_last && !beam_ready_last && (beam_valid !== 1'b1 || beam_index !== beam_index_last))
        fail("beam request withdrawn or changed before its handshake");
      if (path_valid_last && !path_ready_last && (path_valid !== 1'b1 || path_data !== path_data_last))
        fail("path word withdrawn or changed before it was taken");
      if (beam_valid === 1'bx || path_valid === 1'bx)
        fail("valid output unknown");

      // Start of a sweep
      if (!capturing && beam_valid && beam_index == 0)
        start_capture(now);
      if (beam_valid && !capturing)
        fail($sformatf("beam request %0d while no capture runs", beam_index));
      if (beam_valid && capturing && capture_state != 0 && capture_state != 1)
        fail($sformatf("beam request %0d raised before the last window of beam %0d", beam_index, capture_beam));
      if (beam_valid && capturing && capture_state == 1) begin
        if (clk_edges <= last_pair_edge)
          fail("next beam requested at the edge of the last pair");
        capture_state = 0;
      end
      if (beam_valid === 1'b0 && capturing && capture_state == 1 && clk_edges > last_pair_edge + REQUEST_CYCLES)
        fail($sformatf("beam %0d not requested within %0d cycles of the last pair of beam %0d", capture_beam,
                       REQUEST_CYCLES, capture_beam - 1));
      if (beam_valid && capturing && beam_index != capture_beam)
        fail($sformatf("beam %0d requested, expected beam %0d", beam_index, capture_beam));
      if (beam_valid && beam_ready && capturing && capture_state == 0) begin
        handshake_edge = clk_edges;
        beam_handshake[capture_beam] = clk_edges;
        pointed_beam = capture_beam;
        capture_state = 2;
      end

      // Sample pairs
      if (capturing && smp_valid)
        take_pair(smp_data, clk_edges);

      // Path words
      if (path_valid || settle_request)
        service_model(now, path_valid);
      if (path_valid) begin
        if (path_ready)
          take_path_word(path_data, now);
      end
    end
    beam_valid_last = rst_n && beam_valid;
    beam_ready_last = beam_ready;
    beam_index_last = beam_index;
    path_valid_last = rst_n && path_valid;
    path_ready_last = path_ready;
    path_data_last = path_data;

    // Drive the sample source
    if (capturing || idle_samples) begin
      smp_valid <= (random_below(100) < valid_percent);
      smp_data <= make_pair(capturing ? longint'(pairs.size()) : 0);
    end else begin
      smp_valid <= 0;
      smp_data <= {next_random(), next_random()};
    end

    // Drive the beam controller
    if (beam_valid === 1'b1 && beam_ready) begin
      ready_count = 0;
      beam_ready <= (beam_delay[(capture_beam + 1) % BEAMS] < 0);
    end else if (beam_valid === 1'b1) begin
      if (beam_delay[beam_index] < 0 || ready_count >= beam_delay[beam_index])
        beam_ready <= 1;
      ready_count++;
    end else begin
      ready_count = 0;
      beam_ready <= (beam_delay[!capturing ? 0 : (capture_state <= 1) ? capture_beam : (capture_beam + 1) % BEAMS] < 0);
    end

    // Drive the path sink
    case (ready_mode)
      0: path_ready <= 1;
      1: path_ready <= (random_below(4) != 0);
      default: path_ready <= (now >= ready_low_until);
    endcase

    // Drive the through-bus
    if (bus_active)
      for (int i = 0; i < 17; i++)
        bus_in[32 * i +: 32] <= (i == 16) ? {24'h0, next_random() & 8'hFF} : next_random();
  end

  // ------------------------------------------------------------------
  // Ring master

  typedef struct {
    logic [31:0] header;
    logic [31:0] data;
    real t_sent;
    longint sent_edge;
    int state;
    bit accepted;
    bit vanished;
    bit header_seen;
    logic [31:0] out_header;
    logic [31:0] out_data;
    int predicted;
    logic [31:0] read_value;
    bit check_read;
    real t_done;
    bit must_vanish;
    bit may_vanish;
    bit want_accept;
  } frame_t;

  frame_t frames [int];
  int frames_sent;
  int frames_done;
  int tx_frame [$];
  int tx_part [$];
  int sent_frame [longint];
  int sent_part [longint];
  longint ring_edges;
  bit ring_low_last;
  longint ring_fall_edge;
  longint ring_release_edge;
  int lanes_known;
  int expect_lanes;

  function automatic string part_name(int part);
    if (part == 0)
      return "header";
    return "data";
  endfunction

  function automatic string outcome_name(bit accepted, bit dropped);
    if (dropped)
      return "dropped";
    if (accepted)
      return "accepted";
    return "not accepted";
  endfunction

  function automatic int new_frame(int hop, bit write, bit served, int address, logic [31:0] data);
    frame_t f;
    int id;
    id = frames_sent;
    f.header = {hop[5:0], write, served, 1'b0, random_tag(), address[7:0]};
    f.data = data;
    f.state = 0;
    f.accepted = 0;
    f.vanished = 0;
    f.header_seen = 0;
    f.must_vanish = 0;
    f.may_vanish = 0;
    f.predicted = 2;
    f.check_read = 0;
    f.want_accept = 0;
    frames[id] = f;
    frames_sent++;
    tx_frame.push_back(id);
    tx_part.push_back(0);
    tx_frame.push_back(id);
    tx_part.push_back(1);
    return id;
  endfunction

  function automatic logic [14:0] random_tag();
    return next_random() & 15'h7FFF;
  endfunction

  function automatic bit mapped(int address);
    return address <= 8'h0F || (address >= ADDR_CENTRE && address < ADDR_CENTRE + BEAMS);
  endfunction

  function automatic bit read_only(int address);
    return address == ADDR_ID || address == ADDR_STATUS || address == ADDR_ITER_MAX || address == ADDR_LANES;
  endfunction

  function automatic bit config_register(int address);
    return (address >= ADDR_PN_DEGREE && address <= ADDR_REFINE) || (address >= ADDR_CENTRE && address < ADDR_CENTRE + BEAMS);
  endfunction

  function automatic int field_mask(int address);
    case (address)
      ADDR_CONTROL: return 32'h3;
      ADDR_PN_DEGREE: return 32'hF;
      ADDR_PN_TAPS, ADDR_PN_SEED: return 32'h7FF;
      ADDR_AVERAGE, ADDR_MAX_PATHS: return 32'h1F;
      ADDR_SCALE: return 32'hF;
      ADDR_SETTLE: return 32'hFFFF;
      ADDR_THRESHOLD: return 32'h1FFFF;
      ADDR_REFINE: return 32'h3;
      ADDR_TABLE_ADDR: return 32'hFFF;
      default: return 32'hFF;
    endcase
  endfunction

  function automatic bit in_range(int address, int value);
    int field;
    field = value & field_mask(address);
    case (address)
      ADDR_PN_DEGREE: return field >= 6 && field <= 11;
      ADDR_AVERAGE: return field >= 1 && field <= 16;
      ADDR_MAX_PATHS: return field >= 1 && field <= 24;
      default: return 1;
    endcase
  endfunction

  function automatic int combine(int left, int right);
    if (left == 0 || right == 0)
      return 0;
    if (left == 2 || right == 2)
      return 2;
    return 1;
  endfunction

  // Outcome of a frame addressed to this node over [a, b]: 0 refused,
  // 1 accepted, 2 either
  function automatic int predict_accept(int id, real a, real b);
    int address;
    bit write;
    int state;
    int result;
    address = frames[id].header[7:0];
    write = frames[id].header[25];
    if (!mapped(address))
      return 0;
    if (write && read_only(address))
      return 2;
    if (write && !in_range(address, frames[id].data))
      return 0;
    state = history_query(reset_history, a, b);
    result = (state == 0) ? 1 : (state == 1) ? 0 : 2;
    if (write && config_register(address)) begin
      state = history_query(busy_history, a, b);
      result = combine(result, (state == 0) ? 1 : (state == 1) ? 0 : 2);
    end
    if (write && address == ADDR_CONTROL && frames[id].data[0]) begin
      state = history_query(full_history, a, b);
      result = combine(result, (state == 0) ? 1 : (state == 1) ? 0 : 2);
    end
    if (address == ADDR_TABLE_ADDR || address == ADDR_TABLE_DATA) begin
      state = history_query(extract_history, a, b);
      result = combine(result, (state == 0) ? 1 : (state == 1) ? 0 : 2);
    end

    // Leave TABLE_DATA open after a reset until TABLE_ADDR is written again.
    // Whether such an access is taken is judged by what the table holds.
    if (address == ADDR_TABLE_DATA && !table_address_set)
      result = combine(result, 2);
    return result;
  endfunction

  // Expected STATUS over [a, b]; bits of mask that are clear are not checked
  function automatic void predict_status(real a, real b, output logic [31:0] value, output logic [31:0] mask);
    int state;
    value = 0;
    mask = 32'hFFFF_FFFF;
    state = history_query(capture_history, a, b);
    if (state == 2)
      mask[0] = 0;
    value[0] = (state == 1);
    state = history_query(extract_history, a, b);
    if (state == 2)
      mask[1] = 0;
    value[1] = (state == 1);
    state = history_query(waiting_history, a, b);
    if (state == 2)
      mask[2] = 0;
    value[2] = (state == 1);
    if (table_pending > 0 || collect_known[1] || collect_known[2] || collect_known[3] || table_address_unknown)
      mask[3] = 0;
    value[3] = 0;
    if (!last_count_known || !history_settled(extract_history, a))
      mask[8:4] = 0;
    value[8:4] = last_path_count;
    if (sweep_head < sweeps_started || !history_settled(busy_history, a) || history_query(reset_history, a, b) != 0)
      mask[23:16] = 0;
    value[23:16] = sweeps_completed;
    if (history_query(reset_history, a, b) == 2)
      mask = 0;
  endfunction

  // Last ITER_MAX change surely before a: -1 if none, -2 if one may fall
  // inside [a, b]
  function automatic int iter_changes_before(real a, real b);
    int last;
    last = -1;
    foreach (iter_changes[i]) begin
      if (iter_changes[i].high < a)
        last = i;
      else if (iter_changes[i].low <= b)
        return -2;
    end
    return last;
  endfunction

  // Take the value of a read that follows extractions the bench saw end
  function automatic void iter_learn(real a, real b, logic [31:0] data);
    int last;
    if (history_query(reset_history, a, b) != 0)
      return;
    last = iter_changes_before(a, b);
    if (last < 0)
      return;
    iter_value = data[15:0];
    for (int i = 0; i <= last; i++)
      void'(iter_changes.pop_front());
  endfunction

  // Value a read returns, with a mask of the bits to check
  function automatic void predict_read(int address, real a, real b, output logic [31:0] value, output logic [31:0] mask);
    int index;
    value = 0;
    mask = 32'hFFFF_FFFF;
    if (reg_unknown[address]) begin
      mask = 0;
      return;
    end
    case (address)
      ADDR_STATUS: predict_status(a, b, value, mask);
      ADDR_ITER_MAX: begin
        value = iter_value;
        mask = 32'hFFFF_0000;
        if (history_query(reset_history, a, b) == 0 && iter_changes_before(a, b) == -1)
          mask = 32'hFFFF_FFFF;
      end
      ADDR_LANES: begin
        value = lanes;
        if (lanes_known == 0)
          mask = 32'hFFFF_FF00;
      end
      ADDR_CONTROL: value = reg_value[ADDR_CONTROL] & 2;
      ADDR_TABLE_ADDR: begin
        value = table_address;
        if (table_address_unknown)
          mask = 0;
      end
      ADDR_TABLE_DATA: begin
        if (table_address_unknown) begin
          mask = 0;
        end else begin
          index = table_address >> 2;
          if (table_word_known[index])
            value = table_word[index][32 * (table_address & 3) +: 32];
          else
            mask = 0;
        end
      end
      default: value = reg_value[address];
    endcase
  endfunction

  // Model effect of a frame that completed or vanished
  function automatic void apply_frame(int id, bit took_effect, bit maybe, real a, real b);
    int address;
    bit write;
    logic [31:0] data;
    int word;
    int index;
    bit overlap;
    table_log_t entry;
    address = frames[id].header[7:0];
    write = frames[id].header[25];
    data = frames[id].data;
    if (!mapped(address))
      return;
    if (!took_effect && !maybe)
      return;
    overlap = history_query(reset_history, a, b) != 0;

    // Registers
    if (address != ADDR_TABLE_DATA && address != ADDR_TABLE_ADDR) begin
      if (!write)
        return;
      if (read_only(address))
        return;
      if (maybe || overlap) begin
        reg_unknown[address] = 1;
        if (address == ADDR_CONTROL && data[0])
          sweep_credit_pending = 1;
        return;
      end
      reg_value[address] = data & field_mask(address);
      if (address == ADDR_CONTROL) begin
        reg_value[address] = data & 2;
        if (data[0] && unexplained_starts > 0)
          unexplained_starts--;
        else if (data[0])
          start_credits++;
        if (data[1])
          continuous_on = 1;
        else if (continuous_on) begin
          continuous_on = 0;
          continuous_off_time = $realtime;
        end
      end
      return;
    end

    // Table address and data
    if (maybe || overlap) begin
      if (address == ADDR_TABLE_DATA && write) begin
        if (table_address_unknown) begin
          for (int i = 0; i < 1024; i++)
            table_word_known[i] = 0;
        end else if ((table_address & 3) == 3) begin
          table_word_known[table_address >> 2] = 0;
        end
      end
      table_address_unknown = 1;
      for (int w = 0; w < 4; w++)
        collect_known[w] = 0;
      return;
    end
    if (address == ADDR_TABLE_ADDR) begin
      if (write) begin
        table_address = data[11:0];
        table_address_unknown = 0;
        table_address_set = 1;
      end
      return;
    end
    if (table_address_unknown) begin
      if (write)
        for (int i = 0; i < 1024; i++)
          table_word_known[i] = 0;
      return;
    end
    word = table_address & 3;
    index = table_address >> 2;
    if (write) begin
      collect[word] = data;
      collect_known[word] = 1;
      if (word == 3) begin
        entry.t = $realtime;
        entry.index = index;
        entry.old_value = table_word[index];
        entry.old_known = table_word_known[index];
        table_log.push_back(entry);
        table_word[index] = {collect[3], collect[2], collect[1], collect[0]};
        table_word_known[index] = collect_known[0] && collect_known[1] && collect_known[2];
        for (int w = 0; w < 4; w++)
          collect_known[w] = 0;
      end
    end
    table_address = (table_address + 1) & 12'hFFF;
  endfunction

  // Check one word leaving the node
  function automatic void check_ring_output(longint out_edge, bit valid, logic [31:0] data);
    int id;
    int part;
    longint source_edge;
    logic [31:0] expected;
    logic [31:0] value;
    logic [31:0] mask;
    int hop;
    real a;
    real b;
    source_edge = out_edge - 8;
    if (!sent_frame.exists(source_edge)) begin
      // Judge nothing while the node is held in reset, whose own check follows
      if (valid === 1'b1 && ring_rst_n === 1'b1)
        fail($sformatf("ring word %h at ring edge %0d, nothing was sent 8 edges before", data, out_edge));
      if (valid === 1'bx && ring_low_last == 0 && out_edge > ring_release_edge + 4)
        fail("ring_out_valid unknown");
      return;
    end
    id = sent_frame[source_edge];
    part = sent_part[source_edge];
    sent_frame.delete(source_edge);
    sent_part.delete(source_edge);
    if (valid !== 1'b1) begin
      if (frames[id].must_vanish || frames[id].may_vanish || (part == 1 && !frames[id].header_seen)) begin
        if (!frames[id].vanished) begin
          frames[id].vanished = 1;
          if (part == 1 || !frames[id].header_seen)
            finish_vanished(id);
        end
        return;
      end
      fail($sformatf("ring word of frame %0d (%s) did not leave 8 edges after it arrived", id,
                     part_name(part)));
    end
    if (frames[id].must_vanish)
      fail($sformatf("frame %0d left the node although it was inside when ring_rst_n fell", id));
    if (part == 1 && !frames[id].header_seen)
      fail($sformatf("data word of frame %0d left without its header", id));

    // Header
    if (part == 0) begin
      frames[id].header_seen = 1;
      frames[id].out_header = data;
      expected = frames[id].header;
      hop = expected[31:26];
      if (expected[24]) begin
        if (data !== expected)
          fail($sformatf("served frame %0d changed: %h, expected %h", id, data, expected));
      end else if (hop != 0) begin
        expected[31:26] = hop - 1;
        if (data !== expected)
          fail($sformatf("frame %0d for another node: %h, expected %h", id, data, expected));
      end else begin
        a = frames[id].t_sent;
        b = $realtime + ring_period;
        frames[id].predicted = predict_accept(id, a, b);
        expected[24] = 1;
        if ({data[31:24], data[22:0]} !== {expected[31:24], expected[22:0]})
          fail($sformatf("frame %0d header %h, expected %h with accepted free", id, data, expected));
        if (frames[id].predicted != 2 && data[23] !== frames[id].predicted[0])
          fail($sformatf("frame %0d (address %h, %s): accepted %0d, expected %0d", id, expected[7:0],
                         expected[25] ? "write" : "read", data[23], frames[id].predicted));
        if (frames[id].want_accept && frames[id].predicted == 2)
          fail($sformatf("frame %0d: the bench meant a definite outcome but the model is unsure", id));
        frames[id].accepted = data[23];
      end
      return;
    end

    // Data
    frames[id].out_data = data;
    frames[id].t_done = $realtime;
    expected = frames[id].data;
    a = frames[id].t_sent;
    b = $realtime;
    if (frames[id].header[24] == 0 && frames[id].header[31:26] == 0 && frames[id].accepted && !frames[id].header[25]) begin
      predict_read(frames[id].header[7:0], a, b, value, mask);
      if (((data ^ value) & mask) != 0)
        fail($sformatf("read of address %h returned %h, expected %h (checked bits %h)", frames[id].header[7:0],
                       data, value, mask));
      frames[id].check_read = (mask == 32'hFFFF_FFFF);
      if (frames[id].header[7:0] == ADDR_ITER_MAX)
        iter_learn(a, b, data);
      if (frames[id].header[7:0] == ADDR_LANES && lanes_known == 0)
        lanes_known = 1;
      if (reg_unknown[frames[id].header[7:0]] && frames[id].header[7:0] != ADDR_STATUS) begin
        reg_value[frames[id].header[7:0]] = data;
        reg_unknown[frames[id].header[7:0]] = 0;
      end
    end else if (data !== expected) begin
      fail($sformatf("frame %0d data word %h, expected %h unchanged", id, data, expected));
    end
    // A refused frame that met a clk reset may still have taken effect
    if (frames[id].header[24] == 0 && frames[id].header[31:26] == 0)
      apply_frame(id, frames[id].accepted, !frames[id].accepted && history_query(reset_history, a, b) != 0, a, b);
    frames[id].state = 2;
    frames_done++;
  endfunction

  // A write whose data word arrived may still have taken effect
  function automatic void finish_vanished(int id);
    if (frames[id].header[24] == 0 && frames[id].header[31:26] == 0)
      apply_frame(id, 0, 1, frames[id].t_sent, $realtime);
    frames[id].state = 3;
    frames_done++;
  endfunction

  always @(posedge ring_clk) begin : ring_domain
    int id;
    int part;
    ring_edges++;
    if (!monitor_off)
      check_ring_output(ring_edges, ring_out_valid, ring_out_data);

    // Follow the ring reset
    if (!ring_rst_n) begin
      if (!ring_low_last) begin
        ring_fall_edge = ring_edges;
        foreach (frames[i])
          if (frames[i].state == 1) begin
            if (frames[i].sent_edge + 8 >= ring_edges + 3)
              frames[i].must_vanish = 1;
            else if (frames[i].sent_edge + 9 >= ring_edges)
              frames[i].may_vanish = 1;
          end
        $display("[%0t] ring_rst_n asserted", $time);
      end
      ring_low_last = 1;
      if (ring_edges - ring_fall_edge >= 3 && ring_out_valid !== 1'b0)
        fail("ring_out_valid is not low in ring reset");
    end else begin
      if (ring_low_last) begin
        ring_release_edge = ring_edges;
        $display("[%0t] ring_rst_n released", $time);
      end
      ring_low_last = 0;
    end

    // Mark words that arrive in reset or just after it
    if (sent_frame.exists(ring_edges)) begin
      id = sent_frame[ring_edges];
      if (!ring_rst_n)
        frames[id].must_vanish = 1;
      else if (ring_edges <= ring_release_edge + 3)
        frames[id].may_vanish = 1;
    end

    // Send the next word. A new frame waits while the node is in reset, so
    // that no frame is cut in two by the release, unless the run asks for a
    // frame in the first cycle after it.
    ring_paused = !ring_rst_n || ring_edges < ring_release_edge + 4;
    if (tx_frame.size() > 0 && !hold_tx && (tx_part[0] == 1 || !ring_paused || send_in_reset)) begin
      id = tx_frame.pop_front();
      part = tx_part.pop_front();
      ring_in_valid <= 1;
      ring_in_data <= (part == 0) ? frames[id].header : frames[id].data;
      sent_frame[ring_edges + 1] = id;
      sent_part[ring_edges + 1] = part;
      if (part == 0) begin
        frames[id].t_sent = $realtime + ring_period;
        frames[id].sent_edge = ring_edges + 1;
        frames[id].state = 1;
      end
    end else begin
      ring_in_valid <= ring_probe;
      ring_in_data <= next_random();
    end
  end

  // ------------------------------------------------------------------
  // Ring tasks

  task automatic wait_frames();
    int guard;
    guard = 0;
    while (frames_done < frames_sent) begin
      @(posedge ring_clk);
      guard++;
      if (guard > 200000)
        fail("ring frames never returned");
    end
    @(posedge ring_clk);
  endtask

  task automatic ring_access(bit write, int address, logic [31:0] data, output bit accepted,
                             output logic [31:0] value);
    int id;
    id = new_frame(0, write, 0, address, data);
    wait_frames();
    accepted = frames[id].accepted && frames[id].state == 2;
    value = frames[id].out_data;
  endtask

  // Access that the bench means to succeed
  task automatic write_ok(int address, logic [31:0] data);
    int id;
    id = new_frame(0, 1, 0, address, data);

    // A start opens the capture window while its own frame is still on the ring
    frames[id].want_accept = !(address == ADDR_CONTROL && data[0]);
    wait_frames();
    if (!frames[id].accepted)
      fail($sformatf("write of %h to address %h was not accepted", data, address));
  endtask

  task automatic read_ok(int address, output logic [31:0] value);
    int id;
    id = new_frame(0, 0, 0, address, 0);
    frames[id].want_accept = 1;
    wait_frames();
    if (!frames[id].accepted)
      fail($sformatf("read of address %h was not accepted", address));
    value = frames[id].out_data;
  endtask

  task automatic write_refused(int address, logic [31:0] data);
    int id;
    id = new_frame(0, 1, 0, address, data);
    frames[id].want_accept = 1;
    wait_frames();
    if (frames[id].accepted)
      fail($sformatf("write of %h to address %h was accepted", data, address));
  endtask

  // Load the whole table back to back from address 0
  task automatic load_table_frames(int variant, bit wait_done);
    void'(new_frame(0, 1, 0, ADDR_TABLE_ADDR, 0));
    for (int address = 0; address < 4096; address++)
      void'(new_frame(0, 1, 0, ADDR_TABLE_DATA, pattern_word(address, variant)));
    if (wait_done)
      wait_frames();
  endtask

  task automatic load_table_ok(int variant);
    int first;
    first = frames_sent;
    $display("[%0t] loading the response table (variant %0d)", $time, variant);
    load_table_frames(variant, 1);
    for (int id = first; id < frames_sent; id++)
      if (!frames[id].accepted)
        fail($sformatf("table frame %0d of an idle load was not accepted", id - first));
  endtask

  // Read the whole table back and compare with the model
  task automatic read_table_back();
    int first;
    int index;
    int compared;
    write_ok(ADDR_TABLE_ADDR, 0);
    first = frames_sent;
    for (int address = 0; address < 4096; address++)
      void'(new_frame(0, 0, 0, ADDR_TABLE_DATA, 0));
    wait_frames();
    compared = 0;
    for (int address = 0; address < 4096; address++) begin
      if (!frames[first + address].accepted)
        fail($sformatf("table read %0d was not accepted", address));
      index = address >> 2;
      if (!table_word_known[index])
        fail($sformatf("table word %0d is unknown to the model at read-back", index));
      compared++;
    end
    $display("[%0t] read back %0d table words against the model", $time, compared);
  endtask

  // ------------------------------------------------------------------
  // Sweep tasks

  task automatic configure(int degree, int taps, int average, int scale, int threshold, int max_paths, int refine);
    write_ok(ADDR_PN_DEGREE, degree);
    write_ok(ADDR_PN_TAPS, taps);
    write_ok(ADDR_PN_SEED, 1 + random_below(2));
    write_ok(ADDR_AVERAGE, average);
    write_ok(ADDR_SCALE, scale);
    write_ok(ADDR_THRESHOLD, threshold);
    write_ok(ADDR_MAX_PATHS, max_paths);
    write_ok(ADDR_REFINE, refine);
    set_geometry(register_config());
  endtask

  function automatic int maximal_taps(int degree);
    case (degree)
      6, 7: return 11'h003;
      8: return 11'h01D;
      9: return 11'h011;
      10: return 11'h009;
      default: return 11'h005;
    endcase
  endfunction

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Wait until every started sweep has delivered its words
  task automatic wait_sweeps(int limit_cycles);
    int count;
    count = 0;
    while (1) begin
      @(posedge clk);
      count++;
      if (!capturing && sweep_head >= sweeps_started)
        break;
      if (count % 4000 == 0 && !capturing) begin
        settle_time = $realtime - 4000.0 * clk_period;
        settle_request = 1;
      end
      if (count > limit_cycles)
        fail($sformatf("sweep %0d did not finish within %0d cycles (capture beam %0d, state %0d)", sweep_head,
                       limit_cycles, capture_beam, capture_state));
    end

    // Let the end of the sweep reach the ring side before the next access
    wait_clk(150);
  endtask

  task automatic run_sweep(int limit_cycles);
    int started;
    started = sweeps_started;
    write_ok(ADDR_CONTROL, 1);
    wait_sweeps(limit_cycles);
    if (sweeps_started != started + 1)
      fail("a start was accepted but no sweep ran");
  endtask

  // Check STATUS and the sweep counters once everything is idle
  task automatic check_idle();
    logic [31:0] value;
    wait_clk(3000);
    settle_time = $realtime - 2000.0 * clk_period;
    settle_request = 1;
    wait_clk(2);
    if (sweep_head < sweeps_started)
      fail("path words still missing at an idle check");
    wait_clk(200);
    read_ok(ADDR_STATUS, value);
    $display("[%0t] STATUS %h at idle", $time, value);
  endtask

  // Check that each channel path was reported exactly once
  task automatic check_reported_once(int slot, int angle_tolerance);
    int hits;
    int distance;
    for (int p = 0; p < slot_count[slot]; p++)
      for (int q = p + 1; q < slot_count[slot]; q++)
        if (slot_paths[slot][p].beam == slot_paths[slot][q].beam && slot_paths[slot][p].bin == slot_paths[slot][q].bin)
          fail($sformatf("paths %0d and %0d share beam %0d and bin %0d", p, q, slot_paths[slot][p].beam,
                         slot_paths[slot][p].bin));
    foreach (channel[c]) begin
      hits = 0;
      for (int p = 0; p < slot_count[slot]; p++) begin
        distance = slot_paths[slot][p].bin - int'($floor(channel[c].delay + 0.5));
        if (circular) begin
          distance = distance % span;
          if (distance > span / 2)
            distance -= span;
          if (distance < -span / 2)
            distance += span;
        end
        if (distance >= -1 && distance <= 1 && abs_value(slot_paths[slot][p].angle - channel[c].angle) <= angle_tolerance)
          hits++;
      end
      if (hits != 1)
        fail($sformatf("channel path at delay %0.2f angle %0d reported %0d times", channel[c].delay, channel[c].angle,
                       hits));
    end
    $display("[%0t] every channel path reported exactly once", $time);
  endtask

  function automatic void add_path(real delay, int angle, real amp_i, real amp_q);
    channel_path_t path;
    path.delay = delay;
    path.angle = angle;
    path.amp_i = amp_i;
    path.amp_q = amp_q;
    channel.push_back(path);
  endfunction

  // ------------------------------------------------------------------
  // Resets

  task automatic clk_reset(int ring_cycles);
    rst_n = 0;
    repeat (ring_cycles) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1;
  endtask

  task automatic ring_reset(int ring_cycles);
    @(negedge ring_clk);
    ring_rst_n = 0;
    repeat (ring_cycles) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1;
  endtask

  task automatic both_reset(int ring_cycles);
    @(negedge ring_clk);
    rst_n = 0;
    ring_rst_n = 0;
    repeat (ring_cycles) @(posedge ring_clk);
    @(negedge ring_clk);
    rst_n = 1;
    ring_rst_n = 1;
  endtask

  // Learn LANES and check the reset values
  task automatic check_reset_values();
    logic [31:0] value;
    read_ok(ADDR_LANES, value);
    lanes = value[7:0];
    reg_value[ADDR_LANES] = lanes;
    if (lanes < 16 || lanes > 128 || lanes % 16 != 0)
      fail($sformatf("LANES reads %0d", lanes));
    if (expect_lanes != 0 && lanes != expect_lanes)
      fail($sformatf("LANES reads %0d, the run was built for %0d", lanes, expect_lanes));
    $display("[%0t] LANES %0d", $time, lanes);
    for (int address = 0; address <= ADDR_LANES; address++)
      if (address != ADDR_TABLE_DATA)
        read_ok(address, value);
    for (int b = 0; b < BEAMS; b += 7)
      read_ok(ADDR_CENTRE + b, value);
  endtask

  // ------------------------------------------------------------------
  // Runs

  // Count the outcomes of frames first to last
  function automatic void count_outcomes(int first, int last, output int accepted, output int refused,
                                         output int definite_refused);
    accepted = 0;
    refused = 0;
    definite_refused = 0;
    for (int id = first; id < last; id++) begin
      if (frames[id].accepted)
        accepted++;
      else
        refused++;
      if (frames[id].predicted == 0)
        definite_refused++;
    end
  endfunction

  function automatic int slot_of_last_sweep();
    return (sweeps_started - 1) % SLOTS;
  endfunction

  // Check that a path of the last sweep lies at a beam and bin
  task automatic expect_peak(int beam, int bin, string what);
    int slot;
    bit found;
    slot = slot_of_last_sweep();
    found = 0;
    for (int p = 0; p < slot_count[slot]; p++)
      if (slot_paths[slot][p].beam == beam && slot_paths[slot][p].bin == bin)
        found = 1;
    if (!found)
      fail($sformatf("the sweep has no path at beam %0d bin %0d (%s)", beam, bin, what));
    $display("[%0t] covered: %s", $time, what);
  endtask

  // Sustained capture and extraction at full rate
  task automatic run_workload();
    logic [31:0] value;
    int iteration_max;
    int sweeps;
    $display("[%0t] workload: continuous sweeps, samples every cycle, bus toggling", $time);
    load_table_ok(0);
    configure(7, maximal_taps(7), 1, 4, 1200, 8, 1);
    add_path(20.3, 30, 520.0, 140.0);
    add_path(57.8, 77, -260.0, 410.0);
    add_path(101.1, 128, 380.0, -300.0);
    add_path(140.6, 160, 200.0, 330.0);
    add_path(199.4, 201, -450.0, -120.0);
    add_path(230.9, 245, 300.0, 260.0);
    valid_percent = 100;
    ready_mode = 0;
    sweeps = 3;
    iteration_max = 0;
    write_ok(ADDR_CONTROL, 3);
    while (sweeps_started < sweeps)
      wait_clk(100);
    write_ok(ADDR_CONTROL, 0);
    read_ok(ADDR_STATUS, value);
    $display("[%0t] STATUS %h during the last sweep", $time, value);
    while (sweep_head < sweeps_started || capturing) begin
      wait_clk(200);
      if (sweep_head >= 1) begin
        read_ok(ADDR_ITER_MAX, value);
        if (value[15:0] > iteration_max)
          iteration_max = value[15:0];
      end
    end
    read_ok(ADDR_ITER_MAX, value);
    if (value[15:0] > iteration_max)
      iteration_max = value[15:0];
    if (iteration_max == 0)
      fail("ITER_MAX stayed 0 although paths were extracted");
    if (iteration_max > 800)
      fail($sformatf("ITER_MAX %0d is over the 800-cycle iteration budget", iteration_max));
    check_idle();
    if (!sweep_start_time.exists(1) || !sweep_end_time.exists(1))
      fail("the workload's second sweep never ended its capture");
    $display("FIGURE capture_start_ns %0.1f", first_capture_start);
    $display("FIGURE capture_end_ns %0.1f", last_capture_end);
    $display("FIGURE sweep_capture_ns %0.1f", sweep_end_time[1] - sweep_start_time[1]);
    $display("FIGURE iteration_cycles %0d", iteration_max);
    $display("FIGURE cycles %0d", clk_edges);
  endtask

  // Functional peak: every lane integrating in every window of every beam,
  // with a pair on every cycle and the bus toggling
  task automatic run_func_peak();
    int sweep;
    int slot;
    int gap;
    longint edges;
    longint pairs_taken;
    $display("[%0t] func_peak: degree 9, every lane in every window, samples every cycle, bus toggling", $time);
    load_table_ok(0);

    // Take S = 512, a multiple of every LANES that divides 512, so that no
    // lane of any window has a lag at or above the span. Beams are ready
    // ahead of their requests and SETTLE is 0, which leaves one PN period
    // between the beams, the least the window rule allows.
    configure(9, maximal_taps(9), 1, 5, 9000, 8, 1);
    write_ok(ADDR_SETTLE, 0);
    set_geometry(register_config());
    if (span % lanes != 0)
      fail($sformatf("span %0d is not a multiple of LANES %0d, so some lanes would sit out a window", span, lanes));
    for (int b = 0; b < BEAMS; b++)
      beam_delay[b] = -1;

    // Spread the samples over most of their range: four paths at lobe
    // centres under wide noise
    noise_amplitude = 1000;
    channel.delete();
    add_path(60.3, 36, 420.0, 160.0);
    add_path(171.6, 100, -300.0, 380.0);
    add_path(305.2, 164, 350.0, -320.0);
    add_path(440.8, 228, -260.0, -410.0);
    valid_percent = 100;
    ready_mode = 0;
    bus_active = 1;
    sweep = sweeps_started;
    run_sweep(800000);
    slot = slot_of_last_sweep();

    // Check that the windows of consecutive beams stand one period apart
    for (int b = 1; b < BEAMS; b++) begin
      gap = int'(beam_first_pair[b] - beam_first_pair[b - 1]) - windows * pairs_per_window;
      if (gap != period)
        fail($sformatf("beam %0d starts %0d pairs after the windows of beam %0d, not one period of %0d", b, gap,
                       b - 1, period));
    end

    // Check that a pair was sampled on every cycle of the bracket
    edges = last_pair_edge - sweep_window_edge[sweep] + 1;
    pairs_taken = beam_first_pair[BEAMS - 1] + longint'(windows) * pairs_per_window - sweep_window_pair[sweep];
    if (pairs_taken != edges)
      fail($sformatf("%0d pairs in the %0d cycles of the bracket", pairs_taken, edges));
    $display("[%0t] %0d beams of %0d windows, LANES %0d, %0d pairs in %0d cycles", $time, BEAMS, windows, lanes,
             pairs_taken, edges);

    if (slot_count[slot] == 0)
      fail("the peak sweep gave no path");
    check_reported_once(slot, 6);
    check_idle();
    $display("FIGURE peak_start_ns %0.1f", sweep_window_time[sweep]);
    $display("FIGURE peak_end_ns %0.1f", sweep_end_time[sweep]);
  endtask

  // Scan shift with every group enabled, then back to functional use
  task automatic run_shift_power();
    logic [31:0] value;
    real shift_start;
    $display("[%0t] shift_power: all scan enables high, test_clk running, clk stopped", $time);
    monitor_off = 1;
    @(negedge clk);
    clk_running = 0;
    #(10.0);
    test_mode = 1;
    #(10.0);
    scan_en = 4'hF;
    #(10.0);
    test_clk_running = 1;
    shift_start = $realtime;
    $display("FIGURE shift_start_ns %0.1f", shift_start);
    while ($realtime - shift_start < 4000.0) begin
      @(posedge test_clk);
      scan_in <= random_chains() ^ scan_in ^ random_chains();
      for (int c = 0; c < SCAN_CHAINS; c++)
        if ($isunknown(scan_out[c]))
          fail($sformatf("scan_out of chain %0d (group %0d) unknown in shift", c, c / (SCAN_CHAINS / 4)));
    end
    $display("FIGURE shift_end_ns %0.1f", $realtime);
    test_clk_running = 0;
    #(10.0);
    scan_en = 4'h0;
    #(10.0);
    check_ring_held();
    @(negedge ring_clk);
    #(1.0);
    test_mode = 0;
    #(10.0);
    check_shift_phases();
    clk_running = 1;

    // Reset and check that the engine answers
    both_reset(8);
    bus_history_count = 0;
    wait_clk(20);
    monitor_off = 0;
    read_ok(ADDR_ID, value);
    if (value != ID_VALUE)
      fail($sformatf("ID reads %h after shift", value));
    check_reset_values();
    write_ok(ADDR_CENTRE + 9, 8'h5B);
    read_ok(ADDR_CENTRE + 9, value);
    $display("[%0t] the engine answers after shift", $time);
  endtask

  // In test mode with the scan enables low the ring flops hang on clk, so
  // with clk stopped, words on ring_in at every ring_clk edge move nothing
  task automatic check_ring_held();
    logic [32:0] held;
    held = {ring_out_valid, ring_out_data};
    ring_probe = 1;
    for (int edge_count = 0; edge_count < 12; edge_count++) begin
      @(posedge ring_clk);
      #(1.0);
      if ({ring_out_valid, ring_out_data} !== held)
        fail($sformatf("ring_out moved at ring_clk edge %0d in test mode with clk stopped", edge_count + 1));
    end
    ring_probe = 0;
    @(posedge ring_clk);
    $display("[%0t] ring_out held over 12 ring_clk edges in test mode", $time);
  endtask

  // Every output that the bench can see
  localparam int OUTPUT_BITS = 520 + 1 + 64 + 1 + 5 + 1 + 32 + SCAN_CHAINS;

  function automatic logic [OUTPUT_BITS-1:0] port_outputs();
    return {bus_out, path_valid, path_data, beam_valid, beam_index, ring_out_valid, ring_out_data, scan_out};
  endfunction

  // Shift group 0 alone, with the divider cleared by test_clk edges while
  // test_mode is low. Phase 0 then pulses at test_clk edges 1, 5, 9 and so
  // on, and clk is stopped, so no output may change after any other edge.
  // The bus keeps changing, so its stages have something to carry.
  task automatic check_shift_phases();
    logic [OUTPUT_BITS-1:0] previous;
    logic [OUTPUT_BITS-1:0] current;
    int changes;

    // Clear the divider
    test_clk_running = 1;
    repeat (2) @(negedge test_clk);
    test_clk_running = 0;
    #(10.0);

    // Enter test mode and enable group 0
    @(negedge ring_clk);
    #(1.0);
    test_mode = 1;
    #(10.0);
    scan_en = 4'h1;
    #(10.0);

    // Count the edges and judge the outputs before each next one
    changes = 0;
    previous = port_outputs();
    test_clk_running = 1;
    for (int edge_number = 1; edge_number <= 24; edge_number++) begin
      @(negedge test_clk);
      if (edge_number == 24)
        test_clk_running = 0;
      current = port_outputs();
      if (current !== previous) begin
        changes++;
        if (edge_number % 4 != 1)
          fail($sformatf("an output changed after test_clk edge %0d, which is phase %0d, with group 0 alone shifting",
                         edge_number, (edge_number - 1) % 4));
      end
      previous = current;
      for (int i = 0; i < 16; i++)
        bus_in[32 * i +: 32] = next_random();
      bus_in[519:512] = next_random();
    end
    $display("[%0t] group 0 shifted alone: outputs changed after %0d of 24 test_clk edges, each a phase-0 edge", $time,
             changes);

    // Leave test mode
    #(10.0);
    scan_en = 4'h0;
    #(10.0);
    @(negedge ring_clk);
    #(1.0);
    test_mode = 0;
    #(10.0);
  endtask

  // Short circular spans with a path near the wrap
  task automatic run_wrap();
    int degrees [3] = '{6, 7, 8};
    real near_wrap;
    $display("[%0t] wrap: PN degrees 6, 7 and 8 with paths within two bins of the wrap", $time);
    load_table_ok(0);
    foreach (degrees[d]) begin
      configure(degrees[d], maximal_taps(degrees[d]), 1, 3 + d, 4000, 6, 1);
      channel.delete();
      near_wrap = 2.0 * ((1 << degrees[d]) - 1) - 1.4;
      if (degrees[d] == 6)
        near_wrap = 124.6;
      add_path(near_wrap, 60, 500.0, 200.0);
      add_path(1.2, 188, -300.0, 380.0);
      add_path(0.4 * near_wrap, 124, 350.0, -250.0);
      run_sweep(400000);
      check_reported_once(slot_of_last_sweep(), 6);
    end
    check_idle();
  endtask

  // Edge bins and beams, a saturated peak and a threshold stop
  task automatic run_edges();
    int slot;
    bit clipped;
    $display("[%0t] edges: bins 0 and 511, beams 0 and 31, a saturated peak", $time);
    load_table_ok(0);

    // No refinement, so that the clipped flag is the one of the first estimate
    configure(9, maximal_taps(9), 1, 6, 2500, 8, 0);
    channel.delete();
    add_path(0.0, 4, 300.0, 120.0);
    add_path(511.0, 252, -250.0, 260.0);
    add_path(300.2, 124, 1700.0, 0.0);
    add_path(400.4, 188, -1700.0, 0.0);
    add_path(170.7, 68, 260.0, -200.0);
    run_sweep(600000);
    slot = slot_of_last_sweep();
    expect_peak(0, 0, "path at bin 0 in beam 0");
    expect_peak(31, 511, "path at bin 511 in beam 31");
    clipped = 0;
    for (int p = 0; p < slot_count[slot]; p++)
      clipped |= slot_paths[slot][p].clipped;
    if (!clipped)
      fail("no path was clipped although one peak saturates");
    $display("[%0t] covered: saturated peak clipped", $time);

    // Fewer paths than the limit
    configure(6, maximal_taps(6), 1, 3, 2500, 24, 1);
    channel.delete();
    add_path(40.0, 36, 450.0, 250.0);
    add_path(90.0, 164, -380.0, 300.0);
    run_sweep(200000);
    slot = slot_of_last_sweep();
    if (slot_count[slot] < 2 || slot_count[slot] >= 24)
      fail($sformatf("%0d paths where the threshold should stop at a few", slot_count[slot]));
    $display("[%0t] covered: threshold stop after %0d paths under a limit of 24", $time, slot_count[slot]);
    check_idle();
  endtask

  // Table frames during an extraction, then idle loads and read-back
  task automatic run_table();
    logic [31:0] value;
    int first;
    int accepted;
    int refused;
    int definite;
    $display("[%0t] table: a full load during an extraction, then idle loads and read-back", $time);
    load_table_ok(0);

    // A low threshold, so that the first pass ends at MAX_PATHS and every
    // entry of the path table is written
    configure(8, maximal_taps(8), 1, 5, 60, 24, 3);
    channel.delete();
    add_path(40.3, 50, 500.0, 100.0);
    add_path(130.6, 90, -300.0, 350.0);
    add_path(250.1, 140, 420.0, -200.0);
    add_path(333.8, 180, 250.0, 250.0);
    add_path(480.5, 230, -380.0, -150.0);
    noise_amplitude = 6;
    write_ok(ADDR_CONTROL, 1);
    wait (capturing);
    wait_clk(3000);
    read_ok(ADDR_STATUS, value);
    if (!value[0])
      fail("STATUS does not show the capture");
    wait (!capturing);
    wait_clk(600);
    read_ok(ADDR_STATUS, value);
    $display("[%0t] STATUS %h in the extraction", $time, value);
    if (!value[1])
      fail("STATUS does not show the extraction");
    first = frames_sent;
    load_table_frames(1, 0);
    wait_sweeps(400000);
    if (slot_count[slot_of_last_sweep()] != 24)
      fail($sformatf("the extraction gave %0d paths, not the 24 of MAX_PATHS", slot_count[slot_of_last_sweep()]));
    wait_frames();
    count_outcomes(first, frames_sent, accepted, refused, definite);
    $display("[%0t] load during the extraction: %0d refused (%0d certain), %0d accepted after it ended", $time,
             refused, definite, accepted);
    if (definite < 100)
      fail("too few table frames fell surely inside the extraction");
    read_ok(ADDR_ITER_MAX, value);
    $display("[%0t] ITER_MAX %0d", $time, value);
    if (value == 0 || value > 800)
      fail($sformatf("ITER_MAX %0d outside 1 to 800", value));
    read_table_back();
    load_table_ok(2);
    read_table_back();
    check_idle();
  endtask

  // A different beam_ready delay for every beam
  task automatic run_beam_delays();
    $display("[%0t] beam_delays: every beam answers after its own delay", $time);
    for (int b = 0; b < BEAMS; b++)
      beam_delay[b] = (b * 7) % 23;
    beam_delay[0] = -1;
    beam_delay[5] = 0;
    beam_delay[17] = 60;
    load_table_ok(0);
    configure(7, maximal_taps(7), 1, 4, 4000, 8, 1);
    write_ok(ADDR_SETTLE, 5);
    channel.delete();
    add_path(33.4, 20, 500.0, 150.0);
    add_path(150.8, 140, -350.0, 330.0);
    add_path(210.2, 236, 400.0, -280.0);
    valid_percent = 85;
    run_sweep(400000);
    check_reported_once(slot_of_last_sweep(), 6);
    check_idle();
  endtask

  // Paths near full scale through refinement
  task automatic run_full_scale();
    $display("[%0t] full_scale: near full-scale paths and two refinement sweeps", $time);
    load_table_ok(0);
    configure(7, maximal_taps(7), 1, 4, 1500, 6, 2);
    channel.delete();
    add_path(80.0, 100, 1000.0, 1000.0);
    add_path(82.4, 104, -950.0, -900.0);
    add_path(200.6, 180, 300.0, -200.0);
    run_sweep(400000);
    check_idle();
  endtask

  // Requests that meet: refusals, held path_ready, idle samples, ring forwarding
  task automatic run_requests();
    logic [31:0] value;
    int id;
    int slot;
    bit accepted;
    int first_sweep;
    $display("[%0t] requests: refusals, path_ready held low, idle samples, frames for other nodes", $time);
    load_table_ok(0);
    configure(6, maximal_taps(6), 1, 3, 1000, 6, 1);
    channel.delete();
    add_path(124.6, 40, 450.0, 250.0);
    add_path(60.3, 150, -380.0, 300.0);
    idle_samples = 1;
    valid_percent = 70;

    // Frames for other nodes and served frames
    id = new_frame(0, 1, 1, ADDR_CENTRE + 2, 32'hDEAD_0001);
    id = new_frame(1, 1, 0, ADDR_CENTRE + 2, 32'hDEAD_0002);
    id = new_frame(5, 0, 0, ADDR_ID, 32'hDEAD_0003);
    id = new_frame(63, 1, 0, ADDR_CONTROL, 32'h1);
    id = new_frame(7, 0, 1, ADDR_STATUS, 32'hDEAD_0004);
    frames[id].header[23] = 1;
    wait_frames();
    read_ok(ADDR_CENTRE + 2, value);
    $display("[%0t] covered: served frames unchanged, hop counts decremented", $time);

    // Refused accesses while idle
    write_refused(8'h10, 1);
    write_refused(8'h40, 1);
    write_refused(8'hFF, 1);
    write_refused(ADDR_PN_DEGREE, 5);
    write_refused(ADDR_PN_DEGREE, 12);
    write_refused(ADDR_AVERAGE, 0);
    write_refused(ADDR_AVERAGE, 17);
    write_refused(ADDR_MAX_PATHS, 0);
    write_refused(ADDR_MAX_PATHS, 25);
    ring_access(1, ADDR_ID, 32'h1234_5678, accepted, value);
    read_ok(ADDR_ID, value);
    ring_access(0, 8'h30 + 8'h20, 0, accepted, value);
    write_ok(ADDR_PN_DEGREE, 32'hFFFF_FF06);
    read_ok(ADDR_PN_DEGREE, value);

    // Configuration and start during a capture
    first_sweep = sweeps_started;
    ready_mode = 2;
    ready_low_until = FOREVER;
    write_ok(ADDR_CONTROL, 1);
    wait (capturing && capture_beam >= 3);
    write_refused(ADDR_THRESHOLD, 300);
    write_refused(ADDR_CENTRE + 4, 9);
    write_refused(ADDR_CONTROL, 1);
    write_ok(ADDR_CONTROL, 0);
    read_ok(ADDR_STATUS, value);
    $display("[%0t] covered: configuration write and start refused in a capture", $time);

    // Hold path_ready low across the next capture
    wait (!capturing);
    wait (path_valid === 1'b1);
    wait_clk(50);
    write_refused(ADDR_SCALE, 2);
    accepted = 0;
    for (int attempt = 0; attempt < 20 && !accepted; attempt++) begin
      ring_access(1, ADDR_CONTROL, 1, accepted, value);
      wait_clk(100);
    end
    if (!accepted)
      fail("start not accepted while words wait");
    wait (capturing);
    $display("[%0t] covered: the next capture runs while the path words wait", $time);
    wait (!capturing);
    wait_clk(4000);
    if (sweep_head != first_sweep)
      fail("path words were taken while path_ready was low");
    ready_low_until = $realtime;
    wait_sweeps(400000);
    if (sweeps_started != first_sweep + 2)
      fail("expected two sweeps in the held-ready case");
    idle_samples = 1;
    check_idle();
  endtask

  // Send a frame whose header reaches the node at the first ring edge after a reset
  task automatic access_after_reset(int address, logic [31:0] data, bit write, string what);
    int id;
    bit accepted;
    logic [31:0] value;
    wait_frames();
    accepted = 0;
    for (int attempt = 0; attempt < 6 && !accepted; attempt++) begin
      ring_access(write, address, data, accepted, value);
      if (attempt == 0)
        $display("[%0t] %s: first access %s", $time, what, outcome_name(accepted, 0));
    end
    if (!accepted)
      fail($sformatf("%s: accesses not accepted after the reset", what));
  endtask

  // rst_n held for the given ring cycles, with a frame queued for its first edge after release
  task automatic clk_reset_then_access(int ring_cycles, string what);
    int id;
    wait_frames();
    rst_n = 0;
    repeat (ring_cycles) @(posedge ring_clk);
    @(negedge ring_clk);
    rst_n = 1;
    id = new_frame(0, 0, 0, ADDR_ID, 0);
    @(negedge clk);
    wait_frames();
    $display("[%0t] %s: access in the first ring cycle after release %s", $time, what,
             outcome_name(frames[id].accepted, 0));
    access_after_reset(ADDR_CENTRE + 1, 8'h33, 1, what);
  endtask

  task automatic ring_reset_then_access(int ring_cycles, bit with_clk, string what);
    int id;
    wait_frames();
    @(negedge ring_clk);
    ring_rst_n = 0;
    if (with_clk)
      rst_n = 0;
    repeat (ring_cycles - 1) @(posedge ring_clk);
    hold_tx = 1;
    id = new_frame(0, 0, 0, ADDR_LANES, 0);
    @(negedge ring_clk);
    hold_tx = 0;
    send_in_reset = 1;
    @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1;
    if (with_clk)
      rst_n = 1;
    @(posedge ring_clk);
    @(negedge ring_clk);
    send_in_reset = 0;
    wait_frames();
    $display("[%0t] %s: access at the first ring edge after release %s", $time, what,
             outcome_name(frames[id].accepted, frames[id].state == 3));
    access_after_reset(ADDR_CENTRE + 1, 8'h44, 1, what);
  endtask

  // Resets alone and together, in traffic and at the minimum length
  task automatic run_resets();
    logic [31:0] value;
    int first;
    $display("[%0t] resets: each reset alone in traffic, both at the minimum length", $time);
    load_table_ok(0);

    // Take the largest AVERAGE, 16 periods a window, in the capture that
    // the reset cuts; every other run averages over one period
    configure(6, maximal_taps(6), 16, 3, 1000, 4, 1);
    channel.delete();
    add_path(30.5, 90, 450.0, 250.0);
    add_path(97.2, 170, -380.0, 300.0);

    // rst_n alone during a capture with ring traffic
    write_ok(ADDR_CONTROL, 1);
    wait (capturing && capture_beam >= 2);
    for (int i = 0; i < 40; i++)
      void'(new_frame(0, 0, 0, (i % 2) ? ADDR_STATUS : ADDR_CENTRE + i % 32, 0));
    repeat (6) @(posedge ring_clk);
    clk_reset(8);
    wait_frames();
    wait_clk(20);
    if (beam_valid !== 1'b0 || path_valid !== 1'b0)
      fail("a valid output is high after rst_n");
    wait_clk(150);
    for (int address = ADDR_PN_DEGREE; address <= ADDR_TABLE_ADDR; address++)
      read_ok(address, value);
    $display("[%0t] covered: rst_n alone in traffic, registers back at reset values", $time);
    access_after_reset(ADDR_ID, 0, 0, "rst_n in traffic");

    // The table survives rst_n: run a sweep without reloading it
    configure(6, maximal_taps(6), 1, 3, 1000, 4, 1);
    run_sweep(200000);

    // ring_rst_n alone while a sweep runs and frames stream
    write_ok(ADDR_CENTRE + 7, 8'h3A);
    write_ok(ADDR_CONTROL, 1);
    wait (capturing && capture_beam >= 2);
    first = frames_sent;
    for (int i = 0; i < 60; i++)
      void'(new_frame(0, 0, 0, ADDR_CENTRE + 7, 0));
    repeat (30) @(posedge ring_clk);
    ring_reset(8);
    wait_frames();
    $display("[%0t] covered: ring_rst_n alone in traffic", $time);
    access_after_reset(ADDR_CENTRE + 7, 0, 0, "ring_rst_n in traffic");
    wait_sweeps(200000);
    read_ok(ADDR_CENTRE + 7, value);

    // Minimum length, alone and together, each followed by an access
    clk_reset_then_access(8, "rst_n at the minimum length");
    ring_reset_then_access(8, 0, "ring_rst_n at the minimum length");
    ring_reset_then_access(8, 1, "both resets at the minimum length");
    configure(6, maximal_taps(6), 1, 3, 1000, 4, 1);
    run_sweep(200000);
    check_idle();

    // The reset bypass of test mode
    test_mode_reset();
  endtask

  // Change test_mode with clk stopped low and ring_clk low, so that no
  // clock mux switches while one of its inputs is high
  task automatic set_test_mode(bit value);
    @(negedge clk);
    clk_running = 0;
    @(negedge ring_clk);
    #(1.0);
    test_mode = value;
    #(1.0);
    clk_running = 1;
  endtask

  // rst_n low across a single clk edge in test mode with the scan enables low
  task automatic test_mode_reset();
    logic [31:0] value;
    write_ok(ADDR_CENTRE + 6, 8'hA5);
    write_ok(ADDR_THRESHOLD, 777);
    read_ok(ADDR_ITER_MAX, value);
    wait_frames();
    repeat (4) @(posedge ring_clk);
    set_test_mode(1);
    wait_clk(8);
    @(negedge clk);
    rst_n = 0;
    @(negedge clk);
    rst_n = 1;
    wait_clk(8);
    set_test_mode(0);
    wait_clk(150);
    $display("[%0t] rst_n pulsed across one clk edge in test mode", $time);
    read_ok(ADDR_CENTRE + 6, value);
    read_ok(ADDR_THRESHOLD, value);
    read_ok(ADDR_ITER_MAX, value);
    read_ok(ADDR_STATUS, value);
    $display("[%0t] covered: test-mode rst_n bypass resets the clk domain in one edge", $time);
  endtask

  // Read four words of one table entry
  task automatic read_table_entry(int index, output logic [127:0] word);
    logic [31:0] value;
    write_ok(ADDR_TABLE_ADDR, index << 2);
    for (int w = 0; w < 4; w++) begin
      read_ok(ADDR_TABLE_DATA, value);
      word[32 * w +: 32] = value;
    end
  endtask

  task automatic write_table_entry(int index, logic [127:0] word, output int last_id);
    write_ok(ADDR_TABLE_ADDR, index << 2);
    for (int w = 0; w < 3; w++)
      write_ok(ADDR_TABLE_DATA, word[32 * w +: 32]);
    last_id = new_frame(0, 1, 0, ADDR_TABLE_DATA, word[127:96]);
  endtask

  // Resets at every cycle of a ring-to-clk transfer
  task automatic run_reset_offsets();
    logic [127:0] old_word;
    logic [127:0] new_word;
    logic [127:0] seen;
    logic [31:0] value;
    int index;
    int id;
    int landed;
    int lost;
    $display("[%0t] reset_offsets: rst_n at each clk cycle and ring_rst_n at each ring cycle of a transfer", $time);
    load_table_ok(0);

    // rst_n against the last frame of a table word
    landed = 0;
    lost = 0;
    for (int offset = 0; offset < 96; offset++) begin
      index = 100 + offset;
      old_word = table_word[index];
      new_word = {next_random(), next_random(), next_random(), next_random()};
      write_table_entry(index, new_word, id);
      while (frames[id].state != 1)
        @(posedge ring_clk);
      @(posedge ring_clk);
      repeat (offset) @(posedge clk);
      clk_reset(8);
      wait_frames();
      wait_clk(150);
      read_table_entry(index, seen);
      if (frames[id].accepted && seen !== new_word)
        fail($sformatf("offset %0d: last table frame accepted but the word reads %h", offset, seen));
      if (!frames[id].accepted && seen !== new_word && seen !== old_word)
        fail($sformatf("offset %0d: the word reads %h, neither old nor new", offset, seen));
      if (frames[id].accepted)
        landed++;
      else
        lost++;
      if (!frames[id].accepted && seen === new_word && seen !== old_word)
        $display("[%0t] offset %0d: last frame not accepted, yet the word was written", $time, offset);
      if (!frames[id].accepted) begin
        write_table_entry(index, new_word, id);
        wait_frames();
        if (!frames[id].accepted)
          fail($sformatf("offset %0d: table word not accepted when sent again", offset));
        read_table_entry(index, seen);
        if (seen !== new_word)
          fail($sformatf("offset %0d: table word %h after sending again", offset, seen));
      end
      table_word[index] = new_word;
      table_word_known[index] = 1;
    end
    $display("[%0t] rst_n offsets: %0d writes landed, %0d sent again", $time, landed, lost);

    // ring_rst_n against a register write
    landed = 0;
    lost = 0;
    for (int offset = 0; offset < 12; offset++) begin
      write_ok(ADDR_CENTRE + 3, 8'h10);
      id = new_frame(0, 1, 0, ADDR_CENTRE + 3, 8'h80 + offset);
      while (frames[id].state != 1)
        @(posedge ring_clk);
      repeat (offset) @(posedge ring_clk);
      ring_reset(8);
      wait_frames();
      repeat (6) @(posedge ring_clk);
      read_ok(ADDR_CENTRE + 3, value);
      if (frames[id].state == 2 && frames[id].accepted && value != 8'h80 + offset)
        fail($sformatf("ring offset %0d: write returned accepted but CENTRE reads %h", offset, value));
      if (value != 8'h10 && value != 8'h80 + offset)
        fail($sformatf("ring offset %0d: CENTRE reads %h", offset, value));
      if (frames[id].state == 2)
        landed++;
      else
        lost++;
      write_ok(ADDR_CENTRE + 3, 8'h80 + offset);
      read_ok(ADDR_CENTRE + 3, value);
    end
    $display("[%0t] ring_rst_n offsets: %0d frames returned, %0d stayed in the node", $time, landed, lost);

    // The engine still works
    configure(6, maximal_taps(6), 1, 3, 1000, 4, 1);
    channel.delete();
    add_path(30.5, 90, 450.0, 250.0);
    run_sweep(200000);
    check_idle();
  endtask

  // Start a sweep and read ITER_MAX from its capture end to its first path
  // word, every read checked against the value of the extraction before
  task automatic sweep_reading_iter_max(int limit_cycles);
    int started;
    int slot;
    int id;
    int checked;
    int certain;
    started = sweeps_started;
    write_ok(ADDR_CONTROL, 1);
    wait (sweeps_started == started + 1 && !capturing);
    slot = started % SLOTS;
    checked = 0;
    certain = 0;
    for (int reads = 0; !slot_valid_seen[slot] && sweep_head == started; reads++) begin
      if (reads >= 200)
        fail("no path word after 200 ITER_MAX reads");
      id = new_frame(0, 0, 0, ADDR_ITER_MAX, 0);
      frames[id].want_accept = 1;
      wait_frames();
      if (!frames[id].accepted)
        fail("ITER_MAX read not accepted");
      if (frames[id].check_read)
        checked++;
      if (frames[id].check_read && history_query(extract_history, frames[id].t_sent, frames[id].t_done) == 1)
        certain++;
    end
    $display("[%0t] ITER_MAX read %0d times exactly as %0d in the extraction, %0d of them surely inside it", $time,
             checked, iter_value, certain);
    if (certain < 3)
      fail("fewer than three ITER_MAX reads fell surely inside the extraction");
    wait_sweeps(limit_cycles);
  endtask

  // Read ITER_MAX at idle after an extraction that found paths
  task automatic read_iteration_figure(output int figure);
    logic [31:0] value;
    read_ok(ADDR_ITER_MAX, value);
    figure = value[15:0];
    $display("[%0t] ITER_MAX %0d", $time, figure);
    if (figure == 0 || figure > 800)
      fail($sformatf("ITER_MAX %0d outside 1 to 800", figure));
  endtask

  // ITER_MAX through extractions, and a refinement window next to a leftover
  task automatic run_refinement();
    int figure_plain;
    int figure_refined;
    int first_slot;
    int slot;
    int hits;
    $display("[%0t] refinement: ITER_MAX in and after extractions, a leftover just outside a window", $time);
    load_table_ok(0);

    // The same samples twice, the first pass ending at MAX_PATHS, without
    // and with refinement
    noise_amplitude = 0;
    configure(6, maximal_taps(6), 1, 3, 1000, 3, 0);
    channel.delete();
    add_path(20.4, 36, 450.0, 200.0);
    add_path(75.7, 132, -380.0, 260.0);
    add_path(101.2, 220, 300.0, -330.0);
    add_path(44.9, 180, 250.0, 250.0);
    sweep_reading_iter_max(200000);
    first_slot = slot_of_last_sweep();
    if (slot_count[first_slot] != 3)
      fail($sformatf("%0d paths where MAX_PATHS 3 should end the first pass", slot_count[first_slot]));
    read_iteration_figure(figure_plain);
    write_ok(ADDR_REFINE, 1);
    sweep_reading_iter_max(200000);
    slot = slot_of_last_sweep();
    for (int b = 0; b < BEAMS; b++)
      for (int k = 0; k < span; k++)
        if (raw_i[slot][b][k] != raw_i[first_slot][b][k] || raw_q[slot][b][k] != raw_q[first_slot][b][k])
          fail($sformatf("the two sweeps differ at beam %0d bin %0d", b, k));
    read_iteration_figure(figure_refined);
    if (figure_refined != figure_plain)
      fail($sformatf("ITER_MAX %0d with REFINE 1 but %0d with REFINE 0 on the same samples", figure_refined,
                     figure_plain));
    $display("[%0t] covered: REFINE leaves ITER_MAX at the first pass's %0d cycles", $time, figure_plain);

    // Path 1 is searched with CENTRE[15] over beam 10's lobe, so its cancel
    // leaves a large value around bin 58 in beams 9 to 11, just below the
    // refinement window of path 0 at bin 66
    noise_amplitude = 2;
    configure(6, maximal_taps(6), 1, 3, 1000, 2, 1);
    write_ok(ADDR_CENTRE + 15, 72);
    channel.delete();
    add_path(66.0, 84, 300.0, 100.0);
    add_path(58.0, 124, 120.0, -60.0);
    hits = outside_larger;
    run_sweep(200000);
    expect_peak(10, 66, "path 0 refined at bin 66 beside a larger value below its window");
    if (outside_larger == hits)
      fail("no refinement search had a larger bin just outside its window");

    // The mirror image: path 1 at bin 74 leaves its value just above the
    // window, in the same search read of bins 64 to 95 as the window's top
    channel.delete();
    add_path(66.0, 84, 300.0, 100.0);
    add_path(74.0, 124, 120.0, -60.0);
    hits = outside_above;
    run_sweep(200000);
    expect_peak(10, 66, "path 0 refined at bin 66 beside a larger value above its window");
    if (outside_above == hits)
      fail("no refinement search had a larger bin just above its window");

    // Two peaks at bin 50 that saturate alike, in beams 0 and 31. The first
    // pass takes the lower beam and stops at MAX_PATHS 1, so beam 31 keeps
    // an equal peak through the refinement, whose search has no beam below 0.
    configure(6, maximal_taps(6), 1, 2, 2500, 1, 1);
    channel.delete();
    add_path(50.0, 4, 800.0, 800.0);
    add_path(50.0, 252, 1000.0, 0.0);
    run_sweep(200000);
    slot = slot_of_last_sweep();
    if (!saturated_bin(slot, 0, 50) || !saturated_bin(slot, 31, 50))
      fail("bin 50 does not saturate in both beam 0 and beam 31");
    expect_peak(0, 50, "path 0 refined in beam 0 beside an equal peak in beam 31");
    check_idle();
  endtask

  // Pulse rst_n once reset_at_frame frames have been queued
  int reset_at_frame = -1;

  initial forever begin
    wait (reset_at_frame >= 0 && frames_sent >= reset_at_frame);
    repeat (random_below(12)) @(posedge clk);
    clk_reset(8);
    reset_at_frame = -1;
  end

  // Stream TABLE_DATA frames back to back from address 0 and pulse rst_n
  // after reset_frame of them. The master learns of the reset only from the
  // first refused header, reaction ring edges after it left the node, and
  // then sends nothing new. frame_of gives each address its last frame.
  task automatic stream_through_reset(bit write, int variant, int reset_frame, int reaction, ref int frame_of [4096]);
    int first;
    int judged;
    int next_address;
    longint stop_edge;
    longint refused_edge;
    write_ok(ADDR_TABLE_ADDR, 0);
    for (int address = 0; address < 4096; address++)
      frame_of[address] = -1;
    first = frames_sent;
    judged = first;
    next_address = 0;
    stop_edge = -1;
    refused_edge = -1;
    reset_at_frame = first + reset_frame;

    while (stop_edge < 0 || ring_edges < stop_edge) begin
      @(negedge ring_clk);

      // Learn each outcome as its header leaves the node
      while (judged < frames_sent && frames[judged].header_seen) begin
        if (!frames[judged].accepted && stop_edge < 0) begin
          refused_edge = frames[judged].sent_edge + 8;
          stop_edge = refused_edge + reaction;
        end
        judged++;
      end

      // Keep one frame queued behind the word on the wire
      if ((stop_edge < 0 || ring_edges < stop_edge) && next_address < 4096 && tx_frame.size() <= 1) begin
        frame_of[next_address] = new_frame(0, write, 0, ADDR_TABLE_DATA, write ? pattern_word(next_address, variant) : 0);
        next_address++;
      end
      if (next_address == 4096 && stop_edge < 0)
        fail("the stream ended before any frame returned refused");
    end
    wait (reset_at_frame < 0);
    wait_frames();
    $display("[%0t] rst_n after frame %0d; first refused frame left at ring edge %0d, master stopped at edge %0d after %0d frames",
             $time, reset_frame, refused_edge, stop_edge, next_address);
  endtask

  // Read the whole table back to back and count the 32-bit words, and the
  // table words holding them, that differ from the variant the master loaded
  task automatic count_wrong_words(int variant, output int wrong, output int wrong_entries);
    int first;
    int id;
    bit differs;
    write_ok(ADDR_TABLE_ADDR, 0);
    first = frames_sent;
    for (int address = 0; address < 4096; address++)
      void'(new_frame(0, 0, 0, ADDR_TABLE_DATA, 0));
    wait_frames();
    wrong = 0;
    wrong_entries = 0;
    for (int index = 0; index < 1024; index++) begin
      differs = 0;
      for (int w = 0; w < 4; w++) begin
        id = first + 4 * index + w;
        if (!frames[id].accepted)
          fail($sformatf("read-back of table address %0d was not accepted", 4 * index + w));
        if (frames[id].out_data !== pattern_word(4 * index + w, variant)) begin
          differs = 1;
          wrong++;
        end
      end
      if (differs) begin
        wrong_entries++;
        if (wrong_entries <= 16)
          $display("[%0t]   table word %0d reads %h %h %h %h, loaded %h %h %h %h", $time, index,
                   frames[first + 4 * index + 3].out_data, frames[first + 4 * index + 2].out_data,
                   frames[first + 4 * index + 1].out_data, frames[first + 4 * index].out_data,
                   pattern_word(4 * index + 3, variant), pattern_word(4 * index + 2, variant),
                   pattern_word(4 * index + 1, variant), pattern_word(4 * index, variant));
      end
    end
  endtask

  // A table load met by rst_n, then the documented recovery: TABLE_ADDR
  // again with word field 0, and all four frames of every word whose last
  // frame was not seen accepted
  task automatic load_through_reset(int variant, int reset_frame, int reaction, output int wrong);
    int frame_of [4096];
    int wrong_entries;
    int first;
    int resent;
    int next_index;
    stream_through_reset(1, variant, reset_frame, reaction, frame_of);

    // Send again the words not seen done
    first = frames_sent;
    resent = 0;
    next_index = -1;
    for (int index = 0; index < 1024; index++) begin
      if (frame_of[4 * index + 3] >= 0 && frames[frame_of[4 * index + 3]].accepted)
        continue;
      if (index != next_index)
        void'(new_frame(0, 1, 0, ADDR_TABLE_ADDR, 4 * index));
      for (int w = 0; w < 4; w++)
        void'(new_frame(0, 1, 0, ADDR_TABLE_DATA, pattern_word(4 * index + w, variant)));
      next_index = index + 1;
      resent++;
    end
    wait_frames();
    for (int id = first; id < frames_sent; id++)
      if (!frames[id].accepted)
        fail($sformatf("recovery frame %0d was not accepted", id - first));
    $display("[%0t] recovery sent %0d table words again", $time, resent);

    // Every word must hold what the master loaded
    count_wrong_words(variant, wrong, wrong_entries);
    $display("[%0t] reaction %0d ring edges: %0d of 4096 words read back wrong, in %0d table words", $time, reaction,
             wrong, wrong_entries);
  endtask

  // A pipelined read-back met by rst_n; every read that returns accepted
  // must carry the word at the address the master meant
  task automatic read_through_reset(int variant, int reset_frame, int reaction, output int wrong);
    int frame_of [4096];
    int first;
    int id;
    int resent;
    int next_address;
    stream_through_reset(0, variant, reset_frame, reaction, frame_of);
    wrong = 0;
    for (int address = 0; address < 4096; address++) begin
      id = frame_of[address];
      if (id >= 0 && frames[id].accepted && frames[id].out_data !== pattern_word(address, variant)) begin
        wrong++;
        if (wrong <= 16)
          $display("[%0t]   accepted read of table address %0d returned %h, the table holds %h", $time, address,
                   frames[id].out_data, pattern_word(address, variant));
      end
    end

    // Read again what was not seen accepted
    first = frames_sent;
    resent = 0;
    next_address = -1;
    for (int address = 0; address < 4096; address++) begin
      if (frame_of[address] >= 0 && frames[frame_of[address]].accepted)
        continue;
      if (address != next_address)
        void'(new_frame(0, 1, 0, ADDR_TABLE_ADDR, address));
      frame_of[address] = new_frame(0, 0, 0, ADDR_TABLE_DATA, 0);
      next_address = address + 1;
      resent++;
    end
    wait_frames();
    for (int id = first; id < frames_sent; id++)
      if (!frames[id].accepted)
        fail($sformatf("repeated read frame %0d was not accepted", id - first));
    for (int id = first; id < frames_sent; id++) begin
      if (frames[id].header[7:0] != ADDR_TABLE_DATA)
        continue;
      foreach (frame_of[address])
        if (frame_of[address] == id && frames[id].out_data !== pattern_word(address, variant))
          fail($sformatf("repeated read of table address %0d returned %h, the table holds %h", address,
                         frames[id].out_data, pattern_word(address, variant)));
    end
    $display("[%0t] read-back with reaction %0d: %0d reads sent after the stop, %0d accepted reads carried a wrong word", $time,
             reaction, resent, wrong);
  endtask

  // Table loads and a read-back met by rst_n, each recovered as documented
  task automatic run_table_reset();
    int reactions [3] = '{8, 0, 16};
    int wrong [3];
    int read_wrong;
    int reset_frame;
    int total;
    $display("[%0t] table_reset: rst_n in a back-to-back table load and read-back, master told only by a refused frame",
             $time);
    total = 0;
    for (int pass = 0; pass < 3; pass++) begin
      reset_frame = 300 + random_below(2700);
      $display("[%0t] load %0d: rst_n after %0d frames, master reacts %0d ring edges after the refused frame leaves",
               $time, pass, reset_frame, reactions[pass]);
      load_through_reset(10 + pass, reset_frame, reactions[pass], wrong[pass]);
      total += wrong[pass];
    end

    // Load the table cleanly, then read it back through a reset
    load_table_ok(13);
    reset_frame = 300 + random_below(2700);
    $display("[%0t] read-back: rst_n after %0d reads, master reacts 8 ring edges after the refused frame leaves", $time,
             reset_frame);
    read_through_reset(13, reset_frame, 8, read_wrong);
    if (total != 0 || read_wrong != 0)
      fail($sformatf("after the documented recovery %0d, %0d and %0d words read back wrong (reaction 8, 0, 16), and %0d accepted reads carried a wrong word",
                     wrong[0], wrong[1], wrong[2], read_wrong));
    check_idle();
  endtask

  // Shift every group after a power-up in which test_clk never toggled, so
  // that the divider has seen no edge. Every clk-domain register of the RTL
  // hangs on group 0, so bus_out may move only after pulses 1, 5, 9 and so on.
  task automatic run_test_clk_idle();
    logic [519:0] previous;
    int wrong;
    int moves;
    logic [31:0] value;
    $display("[%0t] test_clk_idle: scan shift with test_clk idle since power-up", $time);
    if (test_clk !== 1'b0 || test_clk_running)
      fail("test_clk is not idle low");
    monitor_off = 1;
    bus_active = 0;

    // Enter test mode with every clock low, then reset at one clk edge
    set_test_mode(1);
    @(negedge clk);
    rst_n = 0;
    @(negedge clk);
    rst_n = 1;
    @(negedge clk);
    clk_running = 0;
    #(10.0);
    scan_en = 4'hF;
    #(10.0);

    // Give 24 pulses with new bus data before each
    wrong = 0;
    moves = 0;
    previous = bus_out;
    test_clk_running = 1;
    for (int pulse = 1; pulse <= 24; pulse++) begin
      @(negedge test_clk);
      if (pulse == 24)
        test_clk_running = 0;
      if ($isunknown(bus_out)) begin
        wrong++;
        $display("[%0t]   bus_out unknown after test_clk pulse %0d", $time, pulse);
      end else if (bus_out !== previous && pulse % 4 != 1) begin
        wrong++;
        $display("[%0t]   bus_out moved after test_clk pulse %0d, a pulse of group %0d", $time, pulse, (pulse - 1) % 4);
      end else if (bus_out === previous && pulse % 4 == 1 && pulse > 12) begin
        wrong++;
        $display("[%0t]   bus_out held after test_clk pulse %0d, a pulse of group 0", $time, pulse);
      end
      if (bus_out !== previous)
        moves++;
      previous = bus_out;
      for (int i = 0; i < 16; i++)
        bus_in[32 * i +: 32] = next_random();
      bus_in[519:512] = next_random();
    end
    $display("[%0t] bus_out moved after %0d of 24 test_clk pulses, %0d pulses wrong", $time, moves, wrong);
    if (wrong != 0)
      fail($sformatf("group 0 did not shift on pulses 1, 5, 9, ... after an idle test_clk (%0d pulses wrong)", wrong));

    // Leave test mode and check that the engine answers
    #(10.0);
    scan_en = 4'h0;
    #(10.0);
    @(negedge ring_clk);
    #(1.0);
    test_mode = 0;
    #(10.0);
    clk_running = 1;
    both_reset(8);
    bus_history_count = 0;
    bus_active = 1;
    wait_clk(20);
    monitor_off = 0;
    read_ok(ADDR_ID, value);
    if (value != ID_VALUE)
      fail($sformatf("ID reads %h after shift", value));
    check_reset_values();
  endtask

  // Both parts of a stored bin at the clamp
  function automatic bit saturated_bin(int slot, int beam, int bin);
    return abs_value(raw_i[slot][beam][bin]) == 16383 && abs_value(raw_q[slot][beam][bin]) == 16383;
  endfunction

  initial begin
    rst_n = 0;
    ring_rst_n = 0;
    smp_valid = 0;
    smp_data = 0;
    bus_in = 0;
    path_ready = 1;
    beam_ready = 0;
    ring_in_valid = 0;
    ring_in_data = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    valid_percent = 100;
    idle_samples = 0;
    ready_mode = 0;
    noise_amplitude = 2;
    bus_active = 1;
    first_capture_start = -1.0;
    continuous_off_time = -1.0e9;
    ring_release_edge = -100;
    for (int b = 0; b < BEAMS; b++)
      beam_delay[b] = 1;
    for (int i = 0; i < 1024; i++)
      table_word_known[i] = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.7407;
    if (!$value$plusargs("expect_lanes=%d", expect_lanes))
      expect_lanes = BLOCK_LANES;
    if (!$value$plusargs("verbose=%d", verbose))
      verbose = 0;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0)
      random_state = 1;
    lanes = 64;
    fill_pattern_cache();
    reset_registers();
    set_geometry(register_config());
    $display("[%0t] test %s, seed %0d, clk period %0.4f ns", $time, test_name, seed, clk_period);

    // Both resets at power-on
    repeat (10) @(posedge ring_clk);
    @(negedge ring_clk);
    rst_n = 1;
    ring_rst_n = 1;
    repeat (12) @(posedge ring_clk);
    check_reset_values();

    case (test_name)
      "workload": run_workload();
      "func_peak": run_func_peak();
      "shift_power": run_shift_power();
      "wrap": run_wrap();
      "edges": run_edges();
      "table": run_table();
      "beam_delays": run_beam_delays();
      "full_scale": run_full_scale();
      "requests": run_requests();
      "resets": run_resets();
      "reset_offsets": run_reset_offsets();
      "refinement": run_refinement();
      "table_reset": run_table_reset();
      "test_clk_idle": run_test_clk_idle();
      default: fail({"unknown test ", test_name});
    endcase

    // Final checks
    wait_clk(200);
    if (unexplained_starts != 0)
      fail($sformatf("%0d sweeps started without an accepted start", unexplained_starts));
    if (start_credits != 0)
      fail($sformatf("%0d accepted starts ran no sweep", start_credits));
    if (odd_offsets != 0)
      $display("note: %0d estimates had an offset outside -32 to 32", odd_offsets);
    $display("[%0t] %0d clk cycles, %0d ring frames, %0d path words", $time, clk_edges, frames_sent, path_words_seen);
    $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us))
      limit_us = 3000.0;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, limit_us));
  end

endmodule
