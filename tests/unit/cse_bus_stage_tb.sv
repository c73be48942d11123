// Through-bus stage unit test

`timescale 1ns/1ps

module cse_bus_stage_tb;

  localparam int WIDTH = 520;

  logic             clk = 1'b0;
  logic [WIDTH-1:0] bus_in;
  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  logic [WIDTH-1:0] bus_out;
  logic [WIDTH-1:0] sent[$];
  int               cycles = 0;
  int               failures = 0;

  // Chain three stages as the top does
  cse_bus_stage #(.WIDTH(WIDTH)) u_bus_stage1 (.clk(clk), .d(bus_in), .q(stage1));
  cse_bus_stage #(.WIDTH(WIDTH)) u_bus_stage2 (.clk(clk), .d(stage1), .q(stage2));
  cse_bus_stage #(.WIDTH(WIDTH)) u_bus_stage3 (.clk(clk), .d(stage2), .q(bus_out));

  always #0.5 clk = ~clk;

  initial begin
    int seed;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int cycle = 0; cycle < 1000; cycle++) begin
      @(negedge clk);
      for (int word = 0; word < WIDTH / 32 + 1; word++) begin
        bus_in[word * 32 +: 32] = (word * 32 + 32 <= WIDTH) ? $urandom : 32'($urandom % 256);
      end
      if (cycle % 97 == 5) begin
        bus_in = '1;
      end else if (cycle % 97 == 6) begin
        bus_in = '0;
      end
      if (sent.size() == 3) begin
        cycles++;
        if (bus_out !== sent[0]) begin
          failures++;
          $display("FAIL  cycle %0d: bus_out is not bus_in of three cycles before", cycle);
        end
        void'(sent.pop_front());
      end
      sent.push_back(bus_in);
    end
    if (failures == 0 && cycles > 900) begin
      $display("PASS  cse_bus_stage_tb: %0d cycles, three-cycle delay", cycles);
    end else begin
      $display("FAIL  cse_bus_stage_tb: %0d of %0d cycles wrong", failures, cycles);
      $fatal(1, "bus stage test failed");
    end
    $finish;
  end

endmodule
