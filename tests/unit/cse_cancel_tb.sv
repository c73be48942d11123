// Cancel unit testbench

`timescale 1ns / 1ps

module cse_cancel_tb;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic [9:0]         cfg_span;
  logic               cfg_circular;
  logic               start = 1'b0;
  logic               extracting = 1'b0;
  logic               add;
  logic [8:0]         path_bin;
  logic signed [22:0] path_offset;
  logic [7:0]         path_angle;
  logic [15:0]        path_amplitude_i;
  logic [15:0]        path_amplitude_q;
  logic               done;
  logic               table_read;
  logic [7:0]         table_angle;
  logic [4:0]         window_beam;
  logic [15:0]        table_response;
  logic               cancel_read;
  logic [4:0]         cancel_beam;
  logic               cancel_even_valid;
  logic [6:0]         cancel_even_word;
  logic               cancel_odd_valid;
  logic [6:0]         cancel_odd_word;
  logic               cancel_last;
  logic [143:0]       cancel_even_delta;
  logic [143:0]       cancel_odd_delta;
  logic               cancel_last_written;

  logic [511:0]       table_memory [256];
  logic [1:0]         table_pending;
  logic [7:0]         table_address [2];
  logic [4:0]         request_beam [4];
  logic [3:0]         request_even;
  logic [3:0]         request_odd;
  logic [6:0]         request_even_word [4];
  logic [6:0]         request_odd_word [4];
  logic [4:0]         request_last;

  longint             observed [32][512];
  int                 writes [32][128];
  int                 errors = 0;
  int                 checks = 0;

  always #0.5 clk = ~clk;

  cse_cancel u_cancel (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_enable         (1'b0),
    .extracting          (extracting),
    .cfg_span            (cfg_span),
    .cfg_circular        (cfg_circular),
    .start               (start),
    .add                 (add),
    .path_bin            (path_bin),
    .path_offset         (path_offset),
    .path_angle          (path_angle),
    .path_amplitude_i    (path_amplitude_i),
    .path_amplitude_q    (path_amplitude_q),
    .done                (done),
    .table_read          (table_read),
    .table_angle         (table_angle),
    .window_beam         (window_beam),
    .table_response      (table_response),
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

  // Serve the table two cycles after each request
  always_ff @(posedge clk) begin
    table_pending <= {table_pending[0], table_read};
    table_address[0] <= table_angle;
    table_address[1] <= table_address[0];
  end

  // Select the beam as the extractor does, one cycle after the table answers
  always_ff @(posedge clk) begin
    table_response <= table_pending[1] ? table_memory[table_address[1]][16*window_beam +: 16] : 16'bx;
  end

  // Stand in for the store: deltas three cycles after their request, and
  // the last write four cycles after the last request
  always_ff @(posedge clk) begin
    request_beam[0] <= cancel_beam;
    request_even[0] <= cancel_read && cancel_even_valid;
    request_odd[0] <= cancel_read && cancel_odd_valid;
    request_even_word[0] <= cancel_even_word;
    request_odd_word[0] <= cancel_odd_word;
    request_last[0] <= cancel_read && cancel_last;
    for (int stage = 1; stage < 4; stage++) begin
      request_beam[stage] <= request_beam[stage-1];
      request_even[stage] <= request_even[stage-1];
      request_odd[stage] <= request_odd[stage-1];
      request_even_word[stage] <= request_even_word[stage-1];
      request_odd_word[stage] <= request_odd_word[stage-1];
    end
    for (int stage = 1; stage < 5; stage++) begin
      request_last[stage] <= request_last[stage-1];
    end
  end

  assign cancel_last_written = request_last[4];

  always_ff @(posedge clk) begin
    if (request_even[2]) begin
      collect(request_beam[2], request_even_word[2], cancel_even_delta);
    end
    if (request_odd[2]) begin
      collect(request_beam[2], request_odd_word[2], cancel_odd_delta);
    end
  end

  task automatic collect(input logic [4:0] beam, input logic [6:0] word, input logic [143:0] deltas);
    writes[beam][word]++;
    for (int slot = 0; slot < 4; slot++) begin
      observed[beam][4*word+slot] = {{46{deltas[36*slot+35]}}, deltas[36*slot+18 +: 18]};
      observed[beam][4*word+slot] = (observed[beam][4*word+slot] << 32) |
                                    ({{46{deltas[36*slot+17]}}, deltas[36*slot +: 18]} & 64'hffffffff);
    end
  endtask

  function automatic longint expected_step(input longint projection, input int weight, input bit adding);
    longint step;
    step = (projection * weight + 8192) >>> 14;
    return adding ? step : -step;
  endfunction

  task automatic run_path(input int number);
    int     span;
    int     bin;
    int     offset;
    int     amplitude_i;
    int     amplitude_q;
    int     mismatches;
    bit     circular;
    bit     adding;
    longint want_i [32][512];
    longint want_q [32][512];

    span = (number % 4 == 0) ? 512 : (number % 4 == 1 ? 126 : (number % 4 == 2 ? 254 : 510));
    circular = span != 512;
    case ($urandom % 5)
      0: bin = 0;
      1: bin = span - 1;
      2: bin = span - 2 - ($urandom % 3);
      default: bin = $urandom % span;
    endcase
    case ($urandom % 4)
      0: offset = int'($urandom % 65) - 32;
      1: offset = int'($urandom % 601) - 300;
      2: offset = ($urandom % 2) ? 64 * int'($urandom % 5) - 128 : int'($urandom % 4194303) - 2097151;
      default: offset = int'($urandom % 257) - 128;
    endcase
    amplitude_i = ($urandom % 3 == 0) ? (($urandom % 2) ? 32767 : -32768) : int'($urandom % 65536) - 32768;
    amplitude_q = ($urandom % 3 == 0) ? (($urandom % 2) ? 32767 : -32768) : int'($urandom % 65536) - 32768;
    adding = $urandom % 2;
    for (int a = 0; a < 256; a++) begin
      for (int j = 0; j < 32; j++) begin
        table_memory[a][16*j +: 16] = ($urandom % 4 == 0) ? 16'h8080 : 16'($urandom);
      end
    end
    path_angle = 8'($urandom);

    // Compute the expected deltas from the arithmetic
    for (int j = 0; j < 32; j++) begin
      longint r_i;
      longint r_q;
      longint p_i;
      longint p_q;
      r_i = longint'($signed(table_memory[path_angle][16*j+8 +: 8]));
      r_q = longint'($signed(table_memory[path_angle][16*j +: 8]));
      p_i = amplitude_i * r_i - amplitude_q * r_q;
      p_q = amplitude_i * r_q + amplitude_q * r_i;
      for (int k = 0; k < 512; k++) begin
        want_i[j][k] = 0;
        want_q[j][k] = 0;
        observed[j][k] = 0;
      end
      for (int w = 0; w < 128; w++) begin
        writes[j][w] = 0;
      end
      for (int t = -2; t <= 2; t++) begin
        int k;
        int distance;
        int weight;
        k = bin + t;
        if (circular) begin
          k = (k + span) % span;
        end else if (k < 0 || k >= span) begin
          continue;
        end
        distance = 64 * t - offset;
        weight = 128 - (distance < 0 ? -distance : distance);
        if (weight <= 0) begin
          continue;
        end
        want_i[j][k] = expected_step(p_i, weight, adding);
        want_q[j][k] = expected_step(p_q, weight, adding);
      end
    end

    // Run the unit
    cfg_span = 10'(span);
    cfg_circular = circular;
    path_bin = 9'(bin);
    path_offset = 23'(offset);
    path_amplitude_i = 16'(amplitude_i);
    path_amplitude_q = 16'(amplitude_q);
    add = adding;
    extracting = 1'b1;
    repeat (2) @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    wait (done);
    @(negedge clk);
    extracting = 1'b0;

    // Compare every bin of every beam, and count the words written
    mismatches = 0;
    for (int j = 0; j < 32; j++) begin
      for (int k = 0; k < 512; k++) begin
        longint got_i;
        longint got_q;
        got_i = observed[j][k] >>> 32;
        got_q = longint'($signed(32'(observed[j][k])));
        if (got_i != want_i[j][k] || got_q != want_q[j][k]) begin
          mismatches++;
          if (mismatches <= 4) begin
            $display("ERROR path %0d beam %0d bin %0d: got %0d %0d expected %0d %0d", number, j, k,
                     got_i, got_q, want_i[j][k], want_q[j][k]);
          end
        end
      end
      for (int w = 0; w < 128; w++) begin
        if (writes[j][w] > 1 || (writes[j][w] == 1 && 4 * w >= span)) begin
          mismatches++;
          $display("ERROR path %0d beam %0d word %0d written %0d times", number, j, w, writes[j][w]);
        end
      end
    end
    checks++;
    if (mismatches != 0) begin
      errors++;
    end
    $display("path %0d: span %0d bin %0d offset %0d amplitude %0d %0d %s, %0d mismatches", number, span, bin,
             offset, amplitude_i, amplitude_q, adding ? "re-add" : "cancel", mismatches);
  endtask

  initial begin
    int paths;
    if (!$value$plusargs("paths=%d", paths)) begin
      paths = 200;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    for (int n = 0; n < paths; n++) begin
      run_path(n);
    end
    if (errors == 0) begin
      $display("PASS %0d paths", checks);
    end else begin
      $display("FAIL %0d of %0d paths", errors, checks);
      $fatal(1, "cancel test failed");
    end
    $finish;
  end

endmodule
