// Offset interpolation testbench

`timescale 1ns / 1ps

module cse_interp_tb;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic [9:0]         cfg_span;
  logic               cfg_circular;
  logic               start = 1'b0;
  logic [4:0]         peak_beam;
  logic [8:0]         peak_bin;
  logic               done;
  logic signed [22:0] offset;
  logic               offset_clipped;
  logic               bin_read;
  logic [4:0]         bin_beam;
  logic [8:0]         bin_index;
  logic [2:0]         bin_tag;
  logic               bin_result_valid;
  logic [2:0]         bin_result_tag;
  logic [31:0]        bin_result_data;

  logic [31:0]        store_bins [512];
  logic [4:0]         read_valid;
  logic [2:0]         read_tag [5];
  logic [31:0]        read_data [5];

  int                 errors = 0;
  int                 checks = 0;
  int                 divided = 0;
  int                 wide = 0;

  always #0.5 clk = ~clk;

  cse_interp u_interp (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_enable      (1'b0),
    .cfg_span         (cfg_span),
    .cfg_circular     (cfg_circular),
    .start            (start),
    .peak_beam        (peak_beam),
    .peak_bin         (peak_bin),
    .done             (done),
    .offset           (offset),
    .offset_clipped   (offset_clipped),
    .bin_read         (bin_read),
    .bin_beam         (bin_beam),
    .bin_index        (bin_index),
    .bin_tag          (bin_tag),
    .bin_result_valid (bin_result_valid),
    .bin_result_tag   (bin_result_tag),
    .bin_result_data  (bin_result_data)
  );

  // Return each bin five cycles after its read, as the store does
  always_ff @(posedge clk) begin
    read_valid <= {read_valid[3:0], bin_read && rst_n};
    read_tag[0] <= bin_tag;
    read_data[0] <= store_bins[bin_index];
    for (int stage = 1; stage < 5; stage++) begin
      read_tag[stage] <= read_tag[stage-1];
      read_data[stage] <= read_data[stage-1];
    end
  end

  assign bin_result_valid = read_valid[4];
  assign bin_result_tag = read_tag[4];
  assign bin_result_data = read_data[4];

  function automatic int magnitude(input logic [31:0] value);
    int i;
    int q;
    i = int'($signed(value[31:16]));
    q = int'($signed(value[15:0]));
    i = i < 0 ? -i : i;
    q = q < 0 ? -q : q;
    return i > q ? 2 * i + q : 2 * q + i;
  endfunction

  function automatic bit saturated(input logic [31:0] value);
    int i;
    int q;
    i = int'($signed(value[31:16]));
    q = int'($signed(value[15:0]));
    return i >= 16383 || i <= -16383 || q >= 16383 || q <= -16383;
  endfunction

  function automatic logic [15:0] pick();
    case ($urandom % 8)
      0: return 16'h7fff;
      1: return 16'h8000;
      2: return ($urandom % 2) ? 16'd16383 : -16'sd16383;
      3: return ($urandom % 2) ? 16'd16382 : -16'sd16382;
      4: return 16'($urandom % 200);
      default: return 16'($urandom % 32768) - 16'd16384;
    endcase
  endfunction

  task automatic run_case(input int number);
    int span;
    int bin;
    int minus;
    int plus;
    int want;
    bit want_clipped;

    span = (number % 3 == 0) ? 512 : (number % 3 == 1 ? 126 : 254);
    cfg_span = 10'(span);
    cfg_circular = span != 512;
    case ($urandom % 4)
      0: bin = 0;
      1: bin = span - 1;
      default: bin = $urandom % span;
    endcase
    for (int k = 0; k < 512; k++) begin
      store_bins[k] = {pick(), pick()};
    end

    // Compute the expected offset from the arithmetic
    minus = bin - 1;
    plus = bin + 1;
    if (span != 512) begin
      minus = (minus + span) % span;
      plus = plus % span;
    end
    if (minus < 0 || plus >= span) begin
      want = 0;
      want_clipped = saturated(store_bins[bin]) || saturated(store_bins[minus < 0 ? plus : minus]);
    end else begin
      int den;
      den = 2 * (2 * magnitude(store_bins[bin]) - magnitude(store_bins[minus]) - magnitude(store_bins[plus]));
      if (den <= 0 || saturated(store_bins[bin]) || saturated(store_bins[minus]) || saturated(store_bins[plus])) begin
        want = 0;
        want_clipped = 1'b1;
      end else begin
        int numerator;
        numerator = (magnitude(store_bins[plus]) - magnitude(store_bins[minus])) * 64;
        want = (numerator < 0 ? -1 : 1) * ((numerator < 0 ? -numerator : numerator) / den);
        want_clipped = 1'b0;
        divided++;
        wide += int'(want > 32 || want < -32);
      end
    end

    peak_beam = 5'($urandom);
    peak_bin = 9'(bin);
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    wait (done);
    @(negedge clk);
    checks++;
    if (offset !== 23'(want) || offset_clipped !== want_clipped) begin
      errors++;
      $display("ERROR case %0d: span %0d bin %0d got %0d %0d expected %0d %0d", number, span, bin,
               offset, offset_clipped, want, want_clipped);
    end
  endtask

  initial begin
    int cases;
    if (!$value$plusargs("cases=%d", cases)) begin
      cases = 4000;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    for (int n = 0; n < cases; n++) begin
      run_case(n);
      if (n % 1000 == 0) begin
        $display("case %0d done", n);
      end
    end
    $display("%0d cases, %0d divided, %0d outside -32 to 32", checks, divided, wide);
    if (errors == 0) begin
      $display("PASS %0d cases", checks);
    end else begin
      $display("FAIL %0d of %0d cases", errors, checks);
      $fatal(1, "interpolation test failed");
    end
    $finish;
  end

endmodule
