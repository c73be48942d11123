// Path table unit test

`timescale 1ns/1ps

module cse_path_table_tb;

  localparam int ENTRIES = 24;

  logic        clk = 1'b0;
  logic        scan_enable = 1'b0;
  logic        write = 1'b0;
  logic [4:0]  write_index = '0;
  logic [72:0] write_entry = '0;
  logic [4:0]  read_index = '0;
  logic [72:0] read_entry;

  logic [72:0] expected [ENTRIES];
  int          passed = 0;
  int          failed = 0;

  cse_path_table dut (
    .clk         (clk),
    .scan_enable (scan_enable),
    .write       (write),
    .write_index (write_index),
    .write_entry (write_entry),
    .read_index  (read_index),
    .read_entry  (read_entry)
  );

  always #0.5 clk = ~clk;

  function automatic logic [72:0] random_entry();
    return {9'($urandom), $urandom, $urandom};
  endfunction

  // Write one entry on the next edge, inputs changed on the falling edge
  task automatic write_one(input int index, input logic [72:0] value);
    @(negedge clk);
    write = 1'b1;
    write_index = 5'(index);
    write_entry = value;
    @(negedge clk);
    write = 1'b0;
    write_entry = random_entry();
    expected[index] = value;
  endtask

  // Read every entry back through the read port
  task automatic read_all(input string step);
    for (int index = 0; index < ENTRIES; index++) begin
      read_index = 5'(index);
      #0.05;
      if (read_entry === expected[index]) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10) begin
          $display("FAIL  %s: entry %0d read %h, expected %h, bits %h differ", step, index, read_entry,
                   expected[index], read_entry ^ expected[index]);
        end
      end
    end
  endtask

  task automatic fill(input string step, input logic [72:0] value);
    for (int index = 0; index < ENTRIES; index++) begin
      write_one(index, value);
    end
    read_all(step);
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("      %0d entries of 73 bits, seed %0d", ENTRIES, seed);

    // Fill every entry with fixed patterns
    $display("every bit of every entry at 1 and at 0");
    fill("all ones", '1);
    fill("all zeros", '0);
    fill("0101 pattern", {37{2'b01}});
    fill("1010 pattern", {37{2'b10}});

    // Walk a one and a zero across each entry, a different bit an entry
    $display("walking one and walking zero, each entry on its own bit");
    for (int shift = 0; shift < 73; shift++) begin
      for (int index = 0; index < ENTRIES; index++) begin
        write_one(index, 73'(1) << ((index + shift) % 73));
      end
      read_all("walking one");
      for (int index = 0; index < ENTRIES; index++) begin
        write_one(index, ~(73'(1) << ((index + shift) % 73)));
      end
      read_all("walking zero");
    end
    $display("      %0d reads so far", passed + failed);

    // Write single entries in random order
    $display("single writes leave the other entries unchanged");
    for (int n = 0; n < 200; n++) begin
      write_one($urandom % ENTRIES, random_entry());
      read_all("single write");
    end

    // Sweep the write index and data with write low
    $display("entries hold while write is low");
    for (int n = 0; n < 400; n++) begin
      @(negedge clk);
      write_index = 5'(n % 32);
      write_entry = random_entry();
      if (n % 16 == 15) begin
        read_all("write low");
      end
    end

    // Write back to back, one entry a cycle
    $display("back-to-back writes, one entry a cycle");
    @(negedge clk);
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      expected[index] = random_entry();
      write = 1'b1;
      write_index = 5'(index);
      write_entry = expected[index];
      @(negedge clk);
    end
    write = 1'b0;
    read_all("back to back");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $display("FAIL  cse_path_table_tb: %0d of %0d reads wrong", failed, passed + failed);
      $fatal(1, "path table test failed");
    end
    $finish;
  end

  initial begin
    #1000000;
    $fatal(1, "cse_path_table_tb: watchdog");
  end

endmodule
