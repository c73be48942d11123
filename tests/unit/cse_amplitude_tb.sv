// Amplitude unit testbench

`timescale 1ns / 1ps

module cse_amplitude_tb;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               start = 1'b0;
  logic               extracting = 1'b0;
  logic signed [22:0] offset;
  logic [95:0]        peak_values;
  logic [47:0]        table_values;
  logic               done;
  logic [15:0]        amplitude_i;
  logic [15:0]        amplitude_q;
  logic               amplitude_clipped;

  int                 errors = 0;
  int                 checks = 0;
  int                 clipped = 0;
  int                 saturated = 0;
  int                 cycles = 0;

  always #0.5 clk = ~clk;

  cse_amplitude u_amplitude (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_enable       (1'b0),
    .extracting        (extracting),
    .start             (start),
    .offset            (offset),
    .peak_values       (peak_values),
    .table_values      (table_values),
    .done              (done),
    .amplitude_i       (amplitude_i),
    .amplitude_q       (amplitude_q),
    .amplitude_clipped (amplitude_clipped)
  );

  function automatic longint divide(input longint numerator, input longint divisor);
    longint quotient;
    quotient = (numerator < 0 ? -numerator : numerator) / (divisor < 0 ? -divisor : divisor);
    return ((numerator < 0) != (divisor < 0)) ? -quotient : quotient;
  endfunction

  function automatic longint sat16(input longint value);
    return value > 32767 ? 32767 : (value < -32768 ? -32768 : value);
  endfunction

  function automatic logic [15:0] pick16();
    case ($urandom % 6)
      0: return 16'h7fff;
      1: return 16'h8000;
      2: return 16'($urandom % 64);
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic logic [7:0] pick8(input bit quiet);
    if (quiet) begin
      return 8'd0;
    end
    case ($urandom % 5)
      0: return 8'h80;
      1: return 8'h7f;
      2: return 8'($urandom % 3);
      default: return 8'($urandom);
    endcase
  endfunction

  task automatic run_case(input int number);
    longint numerator_i;
    longint numerator_q;
    longint denominator;
    longint divisor;
    longint offset_value;
    longint want_i;
    longint want_q;
    bit     want_clipped;
    bit     quiet;
    int     begin_cycle;

    quiet = number % 9 == 0;
    case (number % 5)
      0: offset_value = longint'($urandom % 65) - 32;
      1: offset_value = ($urandom % 2) ? 128 : -128;
      2: offset_value = longint'($urandom % 1001) - 500;
      3: offset_value = longint'($urandom % 4194303) - 2097151;
      default: offset_value = 0;
    endcase
    offset = 23'(offset_value);
    for (int j = 0; j < 3; j++) begin
      peak_values[32*j +: 32] = {pick16(), pick16()};
      table_values[16*j +: 16] = {pick8(quiet), pick8(quiet)};
      if ($urandom % 4 == 0) begin
        peak_values[32*j +: 32] = '0;
        table_values[16*j +: 16] = '0;
      end
    end

    // Compute the expected amplitude from the arithmetic
    numerator_i = 0;
    numerator_q = 0;
    denominator = 0;
    for (int j = 0; j < 3; j++) begin
      longint y_i;
      longint y_q;
      longint r_i;
      longint r_q;
      y_i = longint'($signed(peak_values[32*j+16 +: 16]));
      y_q = longint'($signed(peak_values[32*j +: 16]));
      r_i = longint'($signed(table_values[16*j+8 +: 8]));
      r_q = longint'($signed(table_values[16*j +: 8]));
      numerator_i += r_i * y_i + r_q * y_q;
      numerator_q += r_i * y_q - r_q * y_i;
      denominator += r_i * r_i + r_q * r_q;
    end
    divisor = denominator * (128 - (offset_value < 0 ? -offset_value : offset_value));
    if (divisor == 0) begin
      want_i = 0;
      want_q = 0;
      want_clipped = 1'b1;
    end else begin
      want_i = sat16(divide(numerator_i * 16384, divisor));
      want_q = sat16(divide(numerator_q * 16384, divisor));
      want_clipped = 1'b0;
    end

    // Raise the extraction flag a few cycles ahead, as the extractor does
    extracting = 1'b1;
    repeat (4) @(negedge clk);
    start = 1'b1;
    begin_cycle = cycles;
    @(negedge clk);
    start = 1'b0;
    wait (done);
    @(negedge clk);
    extracting = 1'b0;
    checks++;
    if (amplitude_i !== 16'(want_i) || amplitude_q !== 16'(want_q) || amplitude_clipped !== want_clipped) begin
      errors++;
      $display("ERROR case %0d: got %0d %0d %0d expected %0d %0d %0d (divisor %0d)", number,
               $signed(amplitude_i), $signed(amplitude_q), amplitude_clipped, want_i, want_q, want_clipped,
               divisor);
    end
    clipped += int'(want_clipped);
    saturated += int'(!want_clipped && (want_i == 32767 || want_i == -32768 || want_q == 32767 || want_q == -32768));
    if (number % 500 == 0) begin
      $display("case %0d: offset %0d divisor %0d amplitude %0d %0d, %0d cycles", number, offset_value, divisor,
               want_i, want_q, cycles - begin_cycle);
    end
  endtask

  always_ff @(posedge clk) begin
    cycles <= cycles + 1;
  end

  initial begin
    int cases;
    if (!$value$plusargs("cases=%d", cases)) begin
      cases = 3000;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    for (int n = 0; n < cases; n++) begin
      run_case(n);
    end
    $display("%0d cases, %0d clipped, %0d saturated", checks, clipped, saturated);
    if (errors == 0) begin
      $display("PASS %0d cases", checks);
    end else begin
      $display("FAIL %0d of %0d cases", errors, checks);
      $fatal(1, "amplitude test failed");
    end
    $finish;
  end

endmodule
