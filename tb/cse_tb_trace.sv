// Engine testbench with a value change dump

`timescale 1ns/1ps

// The engine bench may not write files, so this wrapper opens the dump.
// What goes into it is chosen where the bench is built.
module cse_tb_trace;

  cse_tb bench ();

  initial begin
    string file;
    if (!$value$plusargs("trace_file=%s", file)) begin
      $display("BENCH FAIL no +trace_file given");
      $finish;
    end
    $display("[%0t] dumping to %s", $time, file);
    $dumpfile(file);
    $dumpvars(0, bench);
  end

endmodule
