// Four-state check of the control outputs after reset

`timescale 1ns/1ps

module cse_xcheck_tb;

  // Top and chain count of the block under test
  `include "cse_block.svh"

  logic         clk = 0;
  logic         ring_clk = 0;
  logic         test_clk = 0;
  logic         rst_n;
  logic         ring_rst_n;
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
  logic         ring_in_valid;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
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

  always #0.37035 clk = ~clk;
  always #4.0 ring_clk = ~ring_clk;

  bit checking;
  int unknowns;
  int clk_checks;
  int ring_checks;
  int beam_requests;
  int answers;

  task automatic report_unknown(string name);
    unknowns++;
    if (unknowns <= 10)
      $display("[%0t] %s is unknown after reset", $time, name);
  endtask

  // Check the clk-domain control outputs
  always @(posedge clk) begin
    if (checking) begin
      clk_checks++;
      if ($isunknown(beam_valid))
        report_unknown("beam_valid");
      if ($isunknown(path_valid))
        report_unknown("path_valid");
      if (beam_valid === 1'b1 && $isunknown(beam_index))
        report_unknown("beam_index");
      if (path_valid === 1'b1 && $isunknown(path_data))
        report_unknown("path_data");
      for (int c = 0; c < SCAN_CHAINS; c++)
        if ($isunknown(scan_out[c]))
          report_unknown($sformatf("scan_out of chain %0d", c));
      if (beam_valid === 1'b1 && beam_ready === 1'b1)
        beam_requests++;
      beam_ready <= ~beam_ready;
      smp_valid <= 1;
      smp_data <= {$urandom, $urandom};
    end
  end

  // Check the ring output
  always @(posedge ring_clk) begin
    if (checking) begin
      ring_checks++;
      if ($isunknown(ring_out_valid))
        report_unknown("ring_out_valid");
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
        report_unknown("ring_out_data");
      if (ring_out_valid === 1'b1 && ring_out_data[24] === 1'b1)
        answers++;
    end
  end

  task automatic send_word(logic [31:0] word);
    @(posedge ring_clk);
    ring_in_valid <= 1;
    ring_in_data <= word;
  endtask

  task automatic send_frame(bit write, logic [7:0] address, logic [31:0] data);
    send_word({6'd0, write, 1'b0, 1'b0, 15'd0, address});
    send_word(data);
    @(posedge ring_clk);
    ring_in_valid <= 0;
  endtask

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
    checking = 0;

    // Both resets for the minimum length and a little more
    repeat (10) @(posedge ring_clk);
    @(negedge ring_clk);
    rst_n = 1;
    ring_rst_n = 1;
    repeat (4) @(posedge ring_clk);
    $display("[%0t] resets released, checking the control outputs", $time);
    checking = 1;

    // Read ID, then start a sweep so that the beam port moves
    repeat (8) @(posedge ring_clk);
    send_frame(0, 8'h00, 0);
    repeat (12) @(posedge ring_clk);
    send_frame(1, 8'h01, 1);
    repeat (1500) @(posedge ring_clk);

    $display("[%0t] %0d clk checks of %0d scan outputs and the valids, %0d ring checks, %0d beam handshakes, %0d ring answers",
             $time, clk_checks, SCAN_CHAINS, ring_checks, beam_requests, answers);
    if (answers < 2) begin
      $display("BENCH FAIL the node answered %0d of 2 frames", answers);
      $error("ring frames not answered");
    end else if (beam_requests == 0) begin
      $display("BENCH FAIL no beam request after a start");
      $error("no beam request");
    end else if (unknowns != 0) begin
      $display("BENCH FAIL %0d unknown control outputs after reset", unknowns);
      $error("unknown control outputs");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
