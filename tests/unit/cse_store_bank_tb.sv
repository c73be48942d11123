// Store bank unit test

`timescale 1ns/1ps

module cse_store_bank_tb;

  parameter int BANK = 11;

  localparam logic       SET = 1'(BANK / 8);
  localparam logic [2:0] SLOT = 3'(BANK % 8);

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_enable = 1'b0;
  logic         dump_valid = 1'b0;
  logic [4:0]   dump_beam = '0;
  logic [6:0]   dump_word = '0;
  logic [127:0] dump_data = '0;
  logic         search_read = 1'b0;
  logic [4:0]   search_beam = '0;
  logic [3:0]   search_group = '0;
  logic         bin_read = 1'b0;
  logic [4:0]   bin_beam = '0;
  logic [6:0]   bin_word = '0;
  logic         cancel_read = 1'b0;
  logic [4:0]   cancel_beam = '0;
  logic         cancel_word_valid = 1'b0;
  logic [6:0]   cancel_word = '0;
  logic [127:0] updated_word = '0;
  logic [7:0]   saturate = '0;
  logic [7:0]   saturate_sign = '0;
  logic [127:0] word;

  logic [127:0] memory [256];
  bit           written [256];
  logic [127:0] expected;
  bit           expected_known = 1'b0;
  int           cycles = 0;
  int           checks = 0;
  int           holds = 0;
  int           failures = 0;

  cse_store_bank #(
    .BANK (BANK)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_enable       (scan_enable),
    .dump_valid        (dump_valid),
    .dump_beam         (dump_beam),
    .dump_word         (dump_word),
    .dump_data         (dump_data),
    .search_read       (search_read),
    .search_beam       (search_beam),
    .search_group      (search_group),
    .bin_read          (bin_read),
    .bin_beam          (bin_beam),
    .bin_word          (bin_word),
    .cancel_read       (cancel_read),
    .cancel_beam       (cancel_beam),
    .cancel_word_valid (cancel_word_valid),
    .cancel_word       (cancel_word),
    .updated_word      (updated_word),
    .saturate          (saturate),
    .saturate_sign     (saturate_sign),
    .word              (word)
  );

  always #0.5 clk = ~clk;

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Step one cycle with new random data on the idle inputs, then check the word
  // The bank must hold its word in every cycle that loads nothing, whatever
  // the dump and write-back inputs carry.
  task automatic step(input bit loaded);
    dump_data = random_word();
    updated_word = random_word();
    @(posedge clk);
    #0.1;
    cycles++;
    if (expected_known) begin
      checks++;
      if (!loaded) begin
        holds++;
      end
      if (word !== expected) begin
        failures++;
        if (failures <= 10) begin
          $display("FAIL  cycle %0d: word %h, expected %h%s", cycles, word, expected, loaded ? "" : " (held)");
        end
      end
    end
  endtask

  task automatic idle(input int count);
    repeat (count) begin
      step(1'b0);
    end
  endtask

  // Write one dump word, which every bank takes into its word register
  task automatic dump(input logic [4:0] beam, input logic [6:0] index);
    logic [127:0] data;
    data = random_word();
    dump_valid = 1'b1;
    dump_beam = beam;
    dump_word = index;
    dump_data = data;
    @(posedge clk);
    #0.1;
    cycles++;
    dump_valid = 1'b0;
    expected = data;
    expected_known = 1'b1;
    checks++;
    if (word !== expected) begin
      failures++;
      $display("FAIL  cycle %0d: dump word %h, expected %h", cycles, word, expected);
    end
    if (beam[0] == SET && index[2:0] == SLOT) begin
      memory[{beam[4:1], index[6:3]}] = data;
      written[{beam[4:1], index[6:3]}] = 1'b1;
    end
    idle(2);
  endtask

  // Read through the search or bin port; the word follows on the third edge
  task automatic read(input bit use_bin, input logic [4:0] beam, input logic [7:0] address);
    if (use_bin) begin
      bin_read = 1'b1;
      bin_beam = beam;
      bin_word = {address[3:0], SLOT};
    end else begin
      search_read = 1'b1;
      search_beam = beam;
      search_group = address[3:0];
    end
    step(1'b0);
    search_read = 1'b0;
    bin_read = 1'b0;
    step(1'b0);
    if (beam[0] == SET) begin
      expected = memory[{beam[4:1], address[3:0]}];
    end
    step(beam[0] == SET);
  endtask

  // Cancel one word: the read word, then the updated word, then its write
  task automatic cancel(input logic [4:0] beam, input logic [3:0] line);
    logic [7:0]   address;
    logic [127:0] update;
    logic [127:0] stored;
    address = {beam[4:1], line};
    cancel_read = 1'b1;
    cancel_beam = beam;
    cancel_word_valid = 1'b1;
    cancel_word = {line, SLOT};
    step(1'b0);
    cancel_read = 1'b0;
    cancel_word_valid = 1'b0;
    step(1'b0);
    expected = memory[address];
    step(1'b1);

    // Take the update and saturate some fields on the write
    update = random_word();
    dump_data = random_word();
    updated_word = update;
    @(posedge clk);
    #0.1;
    cycles++;
    expected = update;
    checks++;
    if (word !== expected) begin
      failures++;
      $display("FAIL  cycle %0d: cancel word %h, expected %h", cycles, word, expected);
    end
    saturate = 8'($urandom);
    saturate_sign = 8'($urandom);
    for (int field = 0; field < 8; field++) begin
      if (saturate[field]) begin
        stored[16*field +: 16] = {saturate_sign[field], {15{!saturate_sign[field]}}};
      end else begin
        stored[16*field +: 16] = update[16*field +: 16];
      end
    end
    step(1'b0);
    saturate = '0;
    saturate_sign = '0;
    memory[address] = stored;
    idle(2);
  endtask

  initial begin
    int seed;
    int address;
    logic [4:0] beam;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("      bank %0d, set %0d, slot %0d, seed %0d", BANK, SET, SLOT, seed);

    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    idle(3);

    // Fill some words of this bank, with dump words for other banks between
    for (int n = 0; n < 64; n++) begin
      beam = 5'($urandom);
      dump({beam[4:1], SET}, 7'({4'($urandom), SLOT}));
      dump(5'($urandom), 7'($urandom));
      idle($urandom % 6);
    end
    $display("      dumps done, %0d checks", checks);

    // Read every written word back, with cancels and idle gaps between
    for (int n = 0; n < 400; n++) begin
      address = $urandom % 256;
      if (!written[address]) begin
        continue;
      end
      beam = {4'(address >> 4), SET};
      case ($urandom % 4)
        0: read(1'b0, beam, 8'(address));
        1: read(1'b1, beam, 8'(address));
        2: cancel(beam, 4'(address));
        default: read(1'b0, beam ^ 5'd1, 8'(address));
      endcase
      idle($urandom % 8);
    end

    if (failures == 0) begin
      $display("PASS  cse_store_bank_tb: %0d checks, %0d of them on a held word", checks, holds);
    end else begin
      $display("FAIL  cse_store_bank_tb: %0d of %0d checks wrong", failures, checks);
      $fatal(1, "store bank test failed");
    end
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "cse_store_bank_tb: watchdog");
  end

endmodule
