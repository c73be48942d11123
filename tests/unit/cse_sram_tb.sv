// SRAM wrapper unit test

`timescale 1ns/1ps

module cse_sram_tb;

  logic         clk = 1'b0;
  logic         test_en;
  logic         ce;
  logic         we;
  logic [7:0]   addr;
  logic [127:0] wdata;
  logic [127:0] rdata;
  int           passed = 0;
  int           failed = 0;

  cse_sram dut (
    .clk     (clk),
    .test_en (test_en),
    .ce      (ce),
    .we      (we),
    .addr    (addr),
    .wdata   (wdata),
    .rdata   (rdata)
  );

  always #0.5 clk = ~clk;

  // Drive one access on the falling edge, sampled at the next rising edge
  task automatic access(input logic write, input logic [7:0] address, input logic [127:0] data, input logic test);
    @(negedge clk);
    ce = 1'b1;
    we = write;
    addr = address;
    wdata = data;
    test_en = test;
    @(negedge clk);
    ce = 1'b0;
    we = 1'b0;
    test_en = 1'b0;
  endtask

  task automatic check(input string name, input logic [127:0] got, input logic [127:0] expected);
    if (got === expected) begin
      passed++;
      $display("ok    %s", name);
    end else begin
      failed++;
      $error("FAIL  %s: got %h, expected %h", name, got, expected);
    end
  endtask

  logic [127:0] word_a = 128'h0123_4567_89ab_cdef_fedc_ba98_7654_3210;
  logic [127:0] word_b = 128'h0f0f_0000_ffff_1234_0000_0000_aaaa_5555;
  logic [127:0] word_c = 128'hdead_beef_0000_0001_8000_0000_0000_7fff;
  int           gated_edges;

  always @(posedge dut.memory_clk) gated_edges++;

  initial begin
    ce = 1'b0;
    we = 1'b0;
    addr = '0;
    wdata = '0;
    test_en = 1'b0;
    gated_edges = 0;

    $display("write and read back");
    access(1'b1, 8'd5, word_a, 1'b0);
    access(1'b0, 8'd5, '0, 1'b0);
    check("read after write", rdata, word_a);

    $display("overwrite clears old bits");
    access(1'b1, 8'd5, word_b, 1'b0);
    access(1'b0, 8'd5, '0, 1'b0);
    check("read after overwrite", rdata, word_b);

    $display("read data held while idle");
    repeat (4) @(negedge clk);
    check("data held without access", rdata, word_b);

    $display("no access while test_en is high");
    access(1'b1, 8'd200, word_c, 1'b0);
    access(1'b1, 8'd200, word_a, 1'b1);
    access(1'b0, 8'd200, '0, 1'b0);
    check("write refused in test", rdata, word_c);

    $display("clock gated when idle");
    gated_edges = 0;
    repeat (10) @(negedge clk);
    check("no gated edge in 10 idle cycles", 128'(gated_edges), 128'd0);
    access(1'b0, 8'd5, '0, 1'b0);
    check("one gated edge per access", 128'(gated_edges), 128'd1);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
