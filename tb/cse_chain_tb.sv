// Scan chain testbench of the routed engine

`timescale 1ns/1ps

module cse_chain_tb;

  // Top and chain count of the block under test
  `include "cse_block.svh"

  localparam int CHAINS = SCAN_CHAINS;
  localparam int GROUPS = 4;
  localparam int CHAINS_PER_GROUP = CHAINS / GROUPS;
  localparam int MARGIN = 24;
  localparam int MAX_SHIFTS = 1024;
  localparam realtime TEST_HALF = 1.25ns;
  localparam realtime CLK_HALF = 0.37ns;

  logic         clk = 0;
  logic         ring_clk = 0;
  logic         test_clk = 0;
  logic         rst_n = 0;
  logic         ring_rst_n = 0;
  logic         smp_valid = 0;
  logic [47:0]  smp_data = '0;
  logic [519:0] bus_in = '0;
  logic [519:0] bus_out;
  logic         path_valid;
  logic         path_ready = 0;
  logic [63:0]  path_data;
  logic         beam_valid;
  logic         beam_ready = 0;
  logic [4:0]   beam_index;
  logic         ring_in_valid = 0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic         test_mode = 0;
  logic [3:0]   scan_en = '0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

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

  int unsigned chain_length [CHAINS];
  int          shifts;
  int          phase;
  int          errors;
  int          reported;
  bit          enable_while_high;
  int          report_limit;

  // Bit i is driven on scan_in before shift i, and seen[c][j] is scan_out
  // after j shifts of the sequence
  logic        pattern  [CHAINS][MAX_SHIFTS];
  logic        previous [CHAINS][MAX_SHIFTS];
  logic        seen     [CHAINS][MAX_SHIFTS + 1];
  bit          memory_register [CHAINS][MAX_SHIFTS];

  // Clock gate of every chain position (-1 for none), and the gate enables
  // and gated flop inputs sampled just ahead of the capture edge
  int          flop_gate  [CHAINS][MAX_SHIFTS];
  logic        flop_input [CHAINS][MAX_SHIFTS];
  int          gate_group  [];
  int          gate_flops  [];
  string       gate_name   [];
  logic        gate_enable [];
  bit          require_gates;

  `include "gate_probes.svh"

  // Report one mismatch, the first few in full
  function automatic void mismatch(string check, int chain, int bit_index, logic expected, logic actual,
                                   string gate = "");
    errors++;
    if (reported < report_limit) begin
      $display("MISMATCH %s chain %0d group %0d bit %0d: expected %b, got %b%s",
               check, chain, chain / CHAINS_PER_GROUP, bit_index, expected, actual,
               gate == "" ? "" : {", behind ", gate});
      reported++;
    end
  endfunction

  // Draw a pattern for every chain and keep the last one
  task automatic draw_pattern();
    for (int c = 0; c < CHAINS; c++) begin
      for (int i = 0; i < shifts; i++) begin
        previous[c][i] = pattern[c][i];
        pattern[c][i] = 1'($urandom);
      end
    end
  endtask

  // Run one test_clk cycle and track the divider
  task automatic test_clk_cycle();
    test_clk = 1;
    #(TEST_HALF);
    test_clk = 0;
    #(TEST_HALF);
    phase = (phase + 1) % GROUPS;
  endtask

  // Shift every chain on its own phase, drive the pattern and record scan_out
  task automatic shift_all(string name);
    int done [GROUPS];
    int group;

    for (int g = 0; g < GROUPS; g++)
      done[g] = 0;
    for (int c = 0; c < CHAINS; c++) begin
      scan_in[c] = pattern[c][0];
      seen[c][0] = scan_out[c];
    end

    while (done[0] < shifts || done[1] < shifts || done[2] < shifts || done[3] < shifts) begin
      group = phase;
      test_clk = 1;
      #(TEST_HALF);
      test_clk = 0;

      // Sample and drive only the group whose phase just pulsed, 8.75 ns
      // ahead of its next edge
      if (done[group] < shifts) begin
        done[group]++;
        for (int c = group * CHAINS_PER_GROUP; c < (group + 1) * CHAINS_PER_GROUP; c++) begin
          seen[c][done[group]] = scan_out[c];
          if (done[group] < shifts)
            scan_in[c] = pattern[c][done[group]];
        end
      end
      #(TEST_HALF);
      phase = (phase + 1) % GROUPS;

      if (group == GROUPS - 1 && done[group] % 128 == 0 && done[group] < shifts)
        $display("%s: %0d of %0d shifts at %0t", name, done[group], shifts, $time);
    end
    $display("%s: %0d shifts done at %0t", name, shifts, $time);
  endtask

  // Compare the tail of scan_out with the pattern shifted in
  task automatic check_flush(string name);
    int errors_at_start;
    logic expected;

    errors_at_start = errors;
    for (int c = 0; c < CHAINS; c++) begin
      for (int j = chain_length[c]; j <= shifts; j++) begin
        expected = pattern[c][j - chain_length[c]] ^ chain_length[c][0];
        if (seen[c][j] !== expected)
          mismatch(name, c, j - chain_length[c], expected, seen[c][j]);
      end
    end
    $display("%s: flush of %0d chains checked, %0d mismatches", name, CHAINS, errors - errors_at_start);
  endtask

  // Check that the chains kept the last pattern across the enable changes
  task automatic check_hold(string name);
    int errors_at_start;
    logic expected;

    errors_at_start = errors;
    for (int c = 0; c < CHAINS; c++) begin
      for (int j = 0; j < chain_length[c]; j++) begin
        expected = previous[c][shifts - chain_length[c] + j] ^ chain_length[c][0];
        if (seen[c][j] !== expected)
          mismatch(name, c, chain_length[c] - 1 - j, expected, seen[c][j]);
      end
    end
    $display("%s: contents of %0d chains kept across the enable changes, %0d mismatches",
             name, CHAINS, errors - errors_at_start);
  endtask

  // Check that the captured contents unload without unknowns, apart from
  // the registers that load SRAM read data
  task automatic check_defined(string name);
    int errors_at_start;
    int ones;
    int memory_unknowns;
    int position;

    errors_at_start = errors;
    ones = 0;
    memory_unknowns = 0;
    for (int c = 0; c < CHAINS; c++) begin
      for (int j = 0; j < chain_length[c]; j++) begin
        position = chain_length[c] - 1 - j;
        if (!$isunknown(seen[c][j]))
          ones += seen[c][j];
        else if (memory_register[c][position])
          memory_unknowns++;
        else
          mismatch(name, c, position, 1'b0, seen[c][j]);
      end
    end
    $display("%s: captured contents of %0d chains unloaded, %0d ones, %0d unknown bits, %0d more unknown in memory read registers",
             name, CHAINS, ones, errors - errors_at_start, memory_unknowns);
  endtask

  // Check every gated flop against its gate's enable at the capture edge. A
  // flop behind a disabled gate must unload the value it was loaded with,
  // one behind an enabled gate the D input sampled before the edge.
  task automatic check_gates(string name);
    int   errors_at_start;
    int   enabled [GROUPS];
    int   disabled [GROUPS];
    int   held [GROUPS];
    int   held_judged [GROUPS];
    int   captured [GROUPS];
    int   captured_judged [GROUPS];
    int   position;
    int   gate;
    int   group;
    logic loaded;
    logic input_unloaded;
    logic expected;

    if (GATES == 0) begin
      $display("%s: no clock gate drives a scan flop, capture through gates not checked", name);
      if (require_gates) begin
        errors++;
        $display("%s: gated flops were required by +require_gates", name);
      end
      return;
    end

    errors_at_start = errors;
    for (int g = 0; g < GROUPS; g++) begin
      enabled[g] = 0;
      disabled[g] = 0;
      held[g] = 0;
      held_judged[g] = 0;
      captured[g] = 0;
      captured_judged[g] = 0;
    end

    // Count the gate enables
    for (int k = 0; k < GATES; k++) begin
      if (gate_enable[k] === 1'b1)
        enabled[gate_group[k]]++;
      else if (gate_enable[k] === 1'b0)
        disabled[gate_group[k]]++;
      else begin
        errors++;
        $display("MISMATCH gate-enable gate %0d group %0d %s: enable %b at the capture edge",
                 k, gate_group[k], gate_name[k], gate_enable[k]);
      end
    end

    // Compare each gated flop with what its gate let through. A flop whose
    // input equals its loaded value cannot tell a hold from a capture, so it
    // is left out of the judged counts.
    for (int c = 0; c < CHAINS; c++) begin
      for (int j = 0; j < chain_length[c]; j++) begin
        position = chain_length[c] - 1 - j;
        gate = flop_gate[c][position];
        if (gate < 0 || $isunknown(gate_enable[gate]))
          continue;
        group = gate_group[gate];
        loaded = previous[c][shifts - chain_length[c] + j] ^ chain_length[c][0];

        // The unload inverts once at this flop and once at each flop after it
        input_unloaded = flop_input[c][position] ^ !j[0];
        if (gate_enable[gate]) begin
          expected = input_unloaded;
          captured[group]++;
          if (!$isunknown(input_unloaded) && input_unloaded !== loaded)
            captured_judged[group]++;
          if (seen[c][j] !== expected)
            mismatch("gated-capture", c, position, expected, seen[c][j], gate_name[gate]);
        end else begin
          expected = loaded;
          held[group]++;
          if (!$isunknown(input_unloaded) && input_unloaded !== loaded)
            held_judged[group]++;
          if (seen[c][j] !== expected)
            mismatch("gated-hold", c, position, expected, seen[c][j], gate_name[gate]);
        end
      end
    end

    // Report both cases per group, and fail if either never arose
    for (int g = 0; g < GROUPS; g++)
      $display("%s: group %0d: gates %0d enabled, %0d disabled; gated flops %0d captured (%0d changed), %0d held (%0d would have changed)",
               name, g, enabled[g], disabled[g], captured[g], captured_judged[g], held[g], held_judged[g]);
    if (captured_judged.sum() == 0 || held_judged.sum() == 0) begin
      errors++;
      $display("%s: no gated flop %s, so the capture through the gates was not judged",
               name, captured_judged.sum() == 0 ? "captured a new value" : "held against a new input");
    end
    $display("%s: %0d gated flops checked against %0d gate enables, %0d mismatches",
             name, captured.sum() + held.sum(), GATES, errors - errors_at_start);
  endtask

  initial begin
    string table_file;
    string memory_file;
    string gate_file;
    int unsigned longest;
    int seed;

    // Read the chain lengths
    if (!$value$plusargs("chain_table=%s", table_file)) begin
      $display("no +chain_table given");
      $display("BENCH FAIL");
      $finish;
    end
    begin
      int file;
      int unsigned length;
      int count;

      file = $fopen(table_file, "r");
      if (file == 0) begin
        $display("cannot open %s", table_file);
        $display("BENCH FAIL");
        $finish;
      end
      count = 0;
      while ($fscanf(file, "%h", length) == 1) begin
        if (count < CHAINS)
          chain_length[count] = length;
        count++;
      end
      $fclose(file);

      // Refuse a table of another block
      if (count != CHAINS) begin
        $display("%s lists %0d chains, the block has %0d", table_file, count, CHAINS);
        $display("BENCH FAIL");
        $finish;
      end
      $display("chains: %0d chain lengths from %s", count, table_file);
    end
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (chain_length[c] == 0 || chain_length[c] + MARGIN > MAX_SHIFTS) begin
        $display("chain %0d has length %0d in %s", c, chain_length[c], table_file);
        $display("BENCH FAIL");
        $finish;
      end
      if (chain_length[c] > longest)
        longest = chain_length[c];
    end
    // Mark the memory read registers
    if ($value$plusargs("memory_registers=%s", memory_file)) begin
      int file;
      int chain;
      int position;
      int count;

      file = $fopen(memory_file, "r");
      if (file == 0) begin
        $display("cannot open %s", memory_file);
        $display("BENCH FAIL");
        $finish;
      end
      count = 0;
      while ($fscanf(file, "%d %d", chain, position) == 2) begin
        if (chain < 0 || chain >= CHAINS || position < 0 || position >= MAX_SHIFTS) begin
          $display("memory read register out of range in %s: chain %0d position %0d", memory_file, chain, position);
          $display("BENCH FAIL");
          $finish;
        end
        memory_register[chain][position] = 1;
        count++;
      end
      $fclose(file);
      $display("chains: %0d memory read registers from %s", count, memory_file);
    end

    // Read the clock gate of every chain position
    if (!$value$plusargs("gate_table=%s", gate_file)) begin
      $display("no +gate_table given");
      $display("BENCH FAIL");
      $finish;
    end
    begin
      int    file;
      int    number;
      int    group;
      int    count;
      int    chain;
      int    position;
      int    gates_read;
      int    flops_read;
      string kind;
      string word;
      string enable;
      string name;
      string gate_text;

      file = $fopen(gate_file, "r");
      if (file == 0) begin
        $display("cannot open %s", gate_file);
        $display("BENCH FAIL");
        $finish;
      end
      gate_group = new[GATES];
      gate_flops = new[GATES];
      gate_name = new[GATES];
      gate_enable = new[GATES];
      for (int c = 0; c < CHAINS; c++)
        for (int p = 0; p < MAX_SHIFTS; p++)
          flop_gate[c][p] = -1;
      gates_read = 0;
      flops_read = 0;
      while ($fscanf(file, "%s", kind) == 1) begin
        if (kind == "gate" && gates_read < GATES
            && $fscanf(file, "%d %s %d %s %d %s %s %s", number, word, group, word, count, word, enable, name) == 8
            && number == gates_read && group >= 0 && group < GROUPS) begin
          gate_group[number] = group;
          gate_flops[number] = count;
          gate_name[number] = name;
          gates_read++;
        end else if (kind == "flop" && $fscanf(file, "%d %d %s", chain, position, gate_text) == 3
                     && chain >= 0 && chain < CHAINS && position >= 0 && position < MAX_SHIFTS) begin
          if (gate_text != "none") begin
            number = gate_text.atoi();
            if (number < 0 || number >= gates_read || gate_group[number] != chain / CHAINS_PER_GROUP) begin
              $display("flop at chain %0d position %0d has gate %s, not a gate of its group in %s",
                       chain, position, gate_text, gate_file);
              $display("BENCH FAIL");
              $finish;
            end
            flop_gate[chain][position] = number;
            gate_flops[number]--;
            flops_read++;
          end
        end else begin
          $display("cannot read %s after %0d gates and %0d gated flops, or it does not match the probes of %0d gates",
                   gate_file, gates_read, flops_read, GATES);
          $display("BENCH FAIL");
          $finish;
        end
      end
      $fclose(file);
      for (int k = 0; k < gates_read; k++) begin
        if (gate_flops[k] != 0) begin
          $display("gate %0d of %s has a flop count %0d off its flop lines", k, gate_file, gate_flops[k]);
          $display("BENCH FAIL");
          $finish;
        end
      end
      if (gates_read != GATES) begin
        $display("%s lists %0d gates, the probes %0d", gate_file, gates_read, GATES);
        $display("BENCH FAIL");
        $finish;
      end
      $display("chains: %0d clock gates with %0d gated flops from %s", GATES, flops_read, gate_file);
    end

    if (!$value$plusargs("chain_length=%d", shifts))
      shifts = longest + MARGIN;
    if (shifts < longest + 1 || shifts > MAX_SHIFTS) begin
      $display("shift count %0d does not cover the longest chain of %0d", shifts, longest);
      $display("BENCH FAIL");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    enable_while_high = $test$plusargs("enable_while_high");
    require_gates = $test$plusargs("require_gates");
    if (!$value$plusargs("report_limit=%d", report_limit))
      report_limit = 40;
    $timeformat(-9, 1, " ns", 0);
    $display("chains: longest %0d, %0d shifts a pattern, seed %0d", longest, shifts, seed);

    // Clear the divider with test_mode low
    errors = 0;
    reported = 0;
    phase = 0;
    repeat (4)
      test_clk_cycle();
    phase = 0;
    rst_n = 1;
    ring_rst_n = 1;
    test_mode = 1;
    #10ns;

    // Load the first pattern
    scan_en = 4'hf;
    #5ns;
    draw_pattern();
    shift_all("load");
    check_flush("load");

    // Drop and raise the enables with no capture between. The negative
    // run raises them with test_clk high, which gives the group on that
    // phase one extra edge.
    #5ns;
    scan_en = 4'h0;
    #10ns;
    if (enable_while_high) begin
      test_clk = 1;
      #(TEST_HALF);
      scan_en = 4'hf;
      #(TEST_HALF);
      test_clk = 0;
      #(TEST_HALF);
      phase = (phase + 1) % GROUPS;
      $display("hold: scan enables raised while test_clk was high");
    end else begin
      scan_en = 4'hf;
    end
    #5ns;

    // Unload the first pattern while the second goes in
    draw_pattern();
    shift_all("hold");
    check_hold("hold");
    check_flush("hold");

    // Capture with the clocks stopped around every enable change
    #5ns;
    scan_en = 4'h0;
    #5ns;
    sample_gates();
    clk = 1;
    #(CLK_HALF);
    clk = 0;
    #5ns;
    $display("capture: one clk pulse at %0t", $time);
    scan_en = 4'hf;
    #5ns;

    // Unload the capture while the third pattern goes in
    draw_pattern();
    shift_all("unload");
    check_defined("unload");
    check_gates("unload");
    check_flush("unload");

    scan_en = 4'h0;
    #5ns;
    if (errors == 0) begin
      $display("all %0d chains shifted with their own length and polarity", CHAINS);
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
