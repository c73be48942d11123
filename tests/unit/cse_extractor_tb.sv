// Extractor and store unit testbench

`timescale 1ns / 1ps

module cse_extractor_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [9:0]   cfg_span;
  logic         cfg_circular;
  logic [16:0]  cfg_threshold;
  logic [4:0]   cfg_max_paths;
  logic [1:0]   cfg_refine;
  logic [255:0] cfg_centre;
  logic         capture_done = 1'b0;

  logic         dump_valid = 1'b0;
  logic [4:0]   dump_beam = '0;
  logic [6:0]   dump_word = '0;
  logic [127:0] dump_data = '0;

  logic         table_read;
  logic [7:0]   table_angle;
  logic [511:0] table_data;
  logic         table_data_valid;
  logic         table_busy = 1'b0;
  logic [511:0] table_memory [256];
  logic [1:0]   table_pending;
  logic [7:0]   table_address [2];

  logic         store_full;
  logic         extract_active;
  logic         paths_waiting;
  logic [4:0]   path_count;
  logic [7:0]   sweep_count;
  logic [15:0]  iter_max;
  logic         path_valid;
  logic         path_ready = 1'b0;
  logic [63:0]  path_data;

  logic         search_read;
  logic [4:0]   search_beam;
  logic [3:0]   search_group;
  logic         search_last;
  logic         search_window;
  logic [8:0]   search_low;
  logic [8:0]   search_high;
  logic         search_result_valid;
  logic [4:0]   search_result_beam;
  logic [3:0]   search_result_group;
  logic         search_result_last;
  logic [159:0] search_candidates;
  logic         extractor_bin_read;
  logic [4:0]   extractor_bin_beam;
  logic [8:0]   extractor_bin_index;
  logic [2:0]   extractor_bin_tag;
  logic         bin_read;
  logic [4:0]   bin_beam;
  logic [8:0]   bin_index;
  logic [2:0]   bin_tag;
  logic         bin_result_valid;
  logic [2:0]   bin_result_tag;
  logic [31:0]  bin_result_data;
  logic         cancel_read;
  logic [4:0]   cancel_beam;
  logic         cancel_even_valid;
  logic [6:0]   cancel_even_word;
  logic         cancel_odd_valid;
  logic [6:0]   cancel_odd_word;
  logic         cancel_last;
  logic [143:0] cancel_even_delta;
  logic [143:0] cancel_odd_delta;
  logic         cancel_last_written;

  logic         probe_read = 1'b0;
  logic [4:0]   probe_beam = '0;
  logic [8:0]   probe_index = '0;

  logic [19:0]  config_words [38];
  logic [127:0] store_image [4096];
  logic [127:0] final_image [4096];
  logic [63:0]  expected [24];
  logic [31:0]  readback [32][512];

  int           cycle = 0;
  int           search_begin = -1;
  int           estimate_begin;
  int           cancel_begin;
  int           measured_longest;
  logic         case_start = 1'b0;
  bit           verbose;
  int           errors = 0;
  int           checks = 0;
  int           word_errors = 0;
  int           word_checks = 0;
  int           cases;
  int           words_taken = 0;
  int           words_base;
  int           worst_iteration = 0;
  string        folder;

  always #0.5 clk = ~clk;

  cse_store u_store (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_enable         (1'b0),
    .cfg_span            (cfg_span),
    .dump_valid          (dump_valid),
    .dump_beam           (dump_beam),
    .dump_word           (dump_word),
    .dump_data           (dump_data),
    .search_read         (search_read),
    .search_beam         (search_beam),
    .search_group        (search_group),
    .search_last         (search_last),
    .search_window       (search_window),
    .search_low          (search_low),
    .search_high         (search_high),
    .search_result_valid (search_result_valid),
    .search_result_beam  (search_result_beam),
    .search_result_group (search_result_group),
    .search_result_last  (search_result_last),
    .search_candidates   (search_candidates),
    .bin_read            (bin_read),
    .bin_beam            (bin_beam),
    .bin_index           (bin_index),
    .bin_tag             (bin_tag),
    .bin_result_valid    (bin_result_valid),
    .bin_result_tag      (bin_result_tag),
    .bin_result_data     (bin_result_data),
    .cancel_read         (cancel_read),
    .cancel_beam         (cancel_beam),
    .cancel_even_valid   (cancel_even_valid),
    .cancel_even_word    (cancel_even_word),
    .cancel_odd_valid    (cancel_odd_valid),
    .cancel_odd_word     (cancel_odd_word),
    .cancel_last         (cancel_last),
    .cancel_even_delta   (cancel_even_delta),
    .cancel_odd_delta    (cancel_odd_delta),
    .cancel_last_written (cancel_last_written)
  );

  cse_extractor u_extractor (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_enable         (1'b0),
    .cfg_span            (cfg_span),
    .cfg_circular        (cfg_circular),
    .cfg_threshold       (cfg_threshold),
    .cfg_max_paths       (cfg_max_paths),
    .cfg_refine          (cfg_refine),
    .cfg_centre          (cfg_centre),
    .capture_done        (capture_done),
    .table_read          (table_read),
    .table_angle         (table_angle),
    .table_data          (table_data),
    .table_data_valid    (table_data_valid),
    .table_busy          (table_busy),
    .store_full          (store_full),
    .extract_active      (extract_active),
    .paths_waiting       (paths_waiting),
    .path_count          (path_count),
    .sweep_count         (sweep_count),
    .iter_max            (iter_max),
    .path_valid          (path_valid),
    .path_ready          (path_ready),
    .path_data           (path_data),
    .search_read         (search_read),
    .search_beam         (search_beam),
    .search_group        (search_group),
    .search_last         (search_last),
    .search_window       (search_window),
    .search_low          (search_low),
    .search_high         (search_high),
    .search_result_valid (search_result_valid),
    .search_result_beam  (search_result_beam),
    .search_result_group (search_result_group),
    .search_result_last  (search_result_last),
    .search_candidates   (search_candidates),
    .bin_read            (extractor_bin_read),
    .bin_beam            (extractor_bin_beam),
    .bin_index           (extractor_bin_index),
    .bin_tag             (extractor_bin_tag),
    .bin_result_valid    (bin_result_valid),
    .bin_result_tag      (bin_result_tag),
    .bin_result_data     (bin_result_data),
    .cancel_read         (cancel_read),
    .cancel_beam         (cancel_beam),
    .cancel_even_valid   (cancel_even_valid),
    .cancel_even_word    (cancel_even_word),
    .cancel_odd_valid    (cancel_odd_valid),
    .cancel_odd_word     (cancel_odd_word),
    .cancel_last         (cancel_last),
    .cancel_even_delta   (cancel_even_delta),
    .cancel_odd_delta    (cancel_odd_delta),
    .cancel_last_written (cancel_last_written)
  );

  // Let the testbench read single bins while the extractor is idle
  assign bin_read = probe_read || extractor_bin_read;
  assign bin_beam = probe_read ? probe_beam : extractor_bin_beam;
  assign bin_index = probe_read ? probe_index : extractor_bin_index;
  assign bin_tag = probe_read ? 3'd7 : extractor_bin_tag;

  // Match each probe result with its read, in order
  int unsigned probe_queue [$];

  always_ff @(posedge clk) begin
    if (probe_read) begin
      probe_queue.push_back({probe_beam, probe_index});
    end
    if (bin_result_valid && bin_result_tag == 3'd7) begin
      int unsigned address;
      address = probe_queue.pop_front();
      readback[address[13:9]][address[8:0]] <= bin_result_data;
    end
  end

  // Time each iteration from its first search read to its last cancel write
  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (case_start) begin
      measured_longest <= 0;
      search_begin <= -1;
      estimate_begin <= -1;
      cancel_begin <= -1;
    end else if (search_read && search_begin < 0) begin
      search_begin <= cycle;
    end
    if (bin_read && !probe_read && estimate_begin < 0) begin
      estimate_begin <= cycle;
    end
    if (cancel_read && cancel_begin < 0) begin
      cancel_begin <= cycle;
    end
    if (cancel_last_written) begin
      if (search_begin >= 0) begin
        if (cycle - search_begin + 1 > measured_longest) begin
          measured_longest <= cycle - search_begin + 1;
        end
        if (verbose) begin
          $display("  iteration: %0d cycles, search %0d, estimate %0d, cancel %0d", cycle - search_begin + 1,
                   estimate_begin - search_begin, cancel_begin - estimate_begin, cycle - cancel_begin + 1);
        end
      end
      search_begin <= -1;
      estimate_begin <= -1;
      cancel_begin <= -1;
    end
  end

  // Serve the table two cycles after each request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_pending <= '0;
    end else begin
      table_pending <= {table_pending[0], table_read};
    end
    table_address[0] <= table_angle;
    table_address[1] <= table_address[0];
  end

  assign table_data_valid = table_pending[1];
  assign table_data = table_pending[1] ? table_memory[table_address[1]] : 512'bx;

  // Take path words with a random ready
  always_ff @(posedge clk) begin
    path_ready <= ($urandom % 4) != 0;
  end

  always_ff @(posedge clk) begin
    if (path_valid && path_ready) begin
      word_checks++;
      if (words_taken - words_base >= 24 || path_data !== expected[words_taken-words_base]) begin
        word_errors++;
        $display("ERROR word %0d: got %016h expected %016h", words_taken - words_base, path_data,
                 expected[words_taken-words_base]);
      end
      words_taken <= words_taken + 1;
    end
  end

  task automatic check(input string what, input logic [63:0] got, input logic [63:0] want);
    checks++;
    if (got !== want) begin
      errors++;
      $display("ERROR %s: got %0d expected %0d", what, got, want);
    end
  endtask

  task automatic run_case(input int number);
    int   word_count;
    int   start_cycle;
    int   mismatches;
    $readmemh({folder, $sformatf("/case_%0d/config.hex", number)}, config_words);
    $readmemh({folder, $sformatf("/case_%0d/table.hex", number)}, table_memory);
    $readmemh({folder, $sformatf("/case_%0d/store.hex", number)}, store_image);
    $readmemh({folder, $sformatf("/case_%0d/final.hex", number)}, final_image);
    $readmemh({folder, $sformatf("/case_%0d/expect.hex", number)}, expected);
    cfg_span = config_words[0][9:0];
    cfg_circular = config_words[1][0];
    cfg_threshold = config_words[2][16:0];
    cfg_max_paths = config_words[3][4:0];
    cfg_refine = config_words[4][1:0];
    word_count = int'(config_words[5]);
    for (int b = 0; b < 32; b++) begin
      cfg_centre[8*b +: 8] = config_words[6+b][7:0];
    end
    $display("case %0d: span %0d threshold %0d max paths %0d refine %0d, %0d words expected",
             number, cfg_span, cfg_threshold, cfg_max_paths, cfg_refine, word_count);

    // Clear the iteration timer
    @(negedge clk);
    case_start = 1'b1;
    @(negedge clk);
    case_start = 1'b0;

    // Fill the store through the dump port
    for (int b = 0; b < 32; b++) begin
      for (int w = 0; w < 128; w++) begin
        if (4 * w < int'(cfg_span)) begin
          @(negedge clk);
          dump_valid = 1'b1;
          dump_beam = 5'(b);
          dump_word = 7'(w);
          dump_data = store_image[128*b + w];
        end
      end
    end
    @(negedge clk);
    dump_valid = 1'b0;
    capture_done = 1'b1;
    @(negedge clk);
    capture_done = 1'b0;

    // Run the extraction
    words_base = words_taken;
    start_cycle = $time;
    wait (extract_active);
    wait (!extract_active);
    $display("  extraction took %0d cycles, longest iteration %0d cycles", int'($time) - start_cycle, iter_max);
    check("store_full", store_full, 1'b0);
    check("path_count", path_count, word_count);
    check("iter_max", iter_max, measured_longest);
    if (word_count > 0) begin
      checks++;
      if (iter_max > 800 || iter_max == 0) begin
        errors++;
        $display("ERROR iteration of %0d cycles", iter_max);
      end
      if (int'(iter_max) > worst_iteration) begin
        worst_iteration = int'(iter_max);
      end
    end
    repeat (20) @(negedge clk);
    wait (!paths_waiting);
    @(negedge clk);
    check("path words", words_taken - words_base, word_count);

    // Read the store back and compare every bin below the span
    for (int b = 0; b < 32; b++) begin
      for (int k = 0; k < int'(cfg_span); k++) begin
        @(negedge clk);
        probe_read = 1'b1;
        probe_beam = 5'(b);
        probe_index = 9'(k);
      end
    end
    @(negedge clk);
    probe_read = 1'b0;
    repeat (6) @(negedge clk);
    mismatches = 0;
    for (int b = 0; b < 32; b++) begin
      for (int k = 0; k < int'(cfg_span); k++) begin
        if (readback[b][k] !== final_image[128*b + k/4][32*(k%4) +: 32]) begin
          mismatches++;
          if (mismatches <= 5) begin
            $display("ERROR store beam %0d bin %0d: got %08h expected %08h", b, k, readback[b][k],
                     final_image[128*b + k/4][32*(k%4) +: 32]);
          end
        end
      end
    end
    checks++;
    if (mismatches != 0) begin
      errors++;
      $display("ERROR %0d store bins differ", mismatches);
    end
    $display("  %0d path words and the residual store checked", words_taken - words_base);
  endtask

  initial begin
    if (!$value$plusargs("cases=%d", cases)) begin
      cases = 4;
    end
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("folder=%s", folder)) begin
      folder = "cases";
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    checks++;
    if ($isunknown({table_read, table_angle, store_full, extract_active, paths_waiting, path_count, sweep_count,
                    iter_max, path_valid, path_data, search_read, bin_read, cancel_read})) begin
      errors++;
      $display("ERROR an extractor output is unknown after reset");
    end
    for (int n = 0; n < cases; n++) begin
      run_case(n);
    end
    check("sweep_count", sweep_count, 8'(cases));
    errors += word_errors;
    checks += word_checks;
    $display("FIGURE iteration_cycles %0d", worst_iteration);
    if (errors == 0) begin
      $display("PASS %0d checks over %0d cases", checks, cases);
    end else begin
      $display("FAIL %0d of %0d checks", errors, checks);
      $fatal(1, "extractor test failed");
    end
    $finish;
  end

  initial begin
    #50000000;
    $fatal(1, "time-out");
  end

endmodule
