// Reset synchronizer unit test

`timescale 1ps/1ps

module cse_reset_sync_tb;

  logic clk = 1'b0;
  logic test_mode = 1'b0;
  logic rst_n_in = 1'b0;
  logic rst_n;

  int passed = 0;
  int failed = 0;

  always #370 clk = ~clk;

  cse_reset_sync dut (
    .clk       (clk),
    .test_mode (test_mode),
    .rst_n_in  (rst_n_in),
    .rst_n     (rst_n)
  );

  task automatic check(input string name, input logic condition);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("FAIL  %s", name);
    end
  endtask

  initial begin
    $display("functional mode: both edges on the second clk edge");
    repeat (4) @(posedge clk);
    check("asserted after two edges", rst_n === 1'b0);
    #100;
    rst_n_in = 1'b1;
    @(posedge clk);
    #1;
    check("still asserted after one edge", rst_n === 1'b0);
    @(posedge clk);
    #1;
    check("released on the second edge", rst_n === 1'b1);
    #100;
    rst_n_in = 1'b0;
    @(posedge clk);
    #1;
    check("still released after one edge", rst_n === 1'b1);
    @(posedge clk);
    #1;
    check("asserted on the second edge", rst_n === 1'b0);

    $display("test mode: the port reset passes straight through");
    test_mode = 1'b1;
    #10;
    check("low follows the port", rst_n === 1'b0);
    rst_n_in = 1'b1;
    #10;
    check("high follows the port at once", rst_n === 1'b1);
    rst_n_in = 1'b0;
    #10;
    check("low again at once", rst_n === 1'b0);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
