// PN reference generator unit test

`timescale 1ns/1ps

module cse_pn_gen_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [3:0]  cfg_pn_degree = 4'd6;
  logic [10:0] cfg_pn_taps = 11'h003;
  logic [10:0] cfg_pn_seed = 11'h001;
  logic [10:0] cfg_period = 11'd63;
  logic        pn_clear = 1'b1;
  logic        pn_advance = 1'b0;
  logic        pn_chip;
  logic        pn_period_start;
  logic        pn_period_end;
  int          checked = 0;
  int          failures = 0;

  cse_pn_gen dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_pn_degree   (cfg_pn_degree),
    .cfg_pn_taps     (cfg_pn_taps),
    .cfg_pn_seed     (cfg_pn_seed),
    .cfg_period      (cfg_period),
    .pn_clear        (pn_clear),
    .pn_advance      (pn_advance),
    .pn_chip         (pn_chip),
    .pn_period_start (pn_period_start),
    .pn_period_end   (pn_period_end)
  );

  always #0.5 clk = ~clk;

  // Run one configuration against the chips of the specification
  task automatic run(input int degree, input int taps, input int seed, input int periods);
    logic [10:0] state;
    logic [10:0] mask;
    logic        feedback;
    int          period;
    int          chip_index;
    int          ones;
    period = (1 << degree) - 1;
    mask = 11'(period);
    @(negedge clk);
    cfg_pn_degree = 4'(degree);
    cfg_pn_taps = 11'(taps);
    cfg_pn_seed = 11'(seed);
    cfg_period = 11'(period);
    pn_clear = 1'b1;
    pn_advance = 1'b0;
    repeat (3) @(negedge clk);
    pn_clear = 1'b0;
    state = 11'(seed) & mask;
    chip_index = 0;
    ones = 0;
    while (chip_index < periods * period) begin
      pn_advance = ($urandom % 4) != 0;
      #0.1;
      if (pn_chip !== state[0] || pn_period_start !== (chip_index % period == 0) || pn_period_end !== (chip_index % period == period - 1)) begin
        failures++;
        if (failures <= 10) begin
          $display("FAIL  degree %0d taps %h chip %0d: chip %b start %b end %b, expected %b %b %b", degree, taps, chip_index, pn_chip, pn_period_start, pn_period_end, state[0], chip_index % period == 0, chip_index % period == period - 1);
        end
      end
      checked++;
      @(negedge clk);
      if (pn_advance) begin
        ones += state[0];
        if (chip_index % period == period - 1) begin
          state = 11'(seed) & mask;
        end else begin
          feedback = ^(state & 11'(taps) & mask);
          state = (state >> 1) | (11'(feedback) << (degree - 1));
        end
        chip_index++;
      end
    end
    pn_advance = 1'b0;
    $display("      degree %0d taps %h seed %h: %0d chips over %0d periods, %0d of them -1", degree, taps, seed, chip_index, periods, ones);
  endtask

  initial begin
    int seed;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Maximal taps, random seeds
    run(6, 'h003, 1 + $urandom % 63, 3);
    run(7, 'h003, 1 + $urandom % 127, 3);
    run(8, 'h01D, 1 + $urandom % 255, 3);
    run(9, 'h011, 1 + $urandom % 511, 2);
    run(10, 'h009, 1 + $urandom % 1023, 2);
    run(11, 'h005, 1 + $urandom % 2047, 2);

    // Taps that are not maximal, seeds with bits above the degree
    run(6, 'h7FF, 'h7C5, 3);
    run(8, 'h00F, 'h301, 3);
    run(11, 'h0FF, 'h000, 2);

    if (failures == 0) begin
      $display("PASS  cse_pn_gen_tb: %0d chips checked", checked);
    end else begin
      $display("FAIL  cse_pn_gen_tb: %0d of %0d chips wrong", failures, checked);
      $fatal(1, "PN generator test failed");
    end
    $finish;
  end

endmodule
