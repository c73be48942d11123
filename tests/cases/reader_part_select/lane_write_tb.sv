// Lane write, source against the reader's output

module lane_write_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        write = 1'b0;
  logic [1:0]  lane = '0;
  logic [31:0] data = '0;
  logic [95:0] source_lanes;
  logic [95:0] read_lanes;

  lane_write u_source (.clk, .rst_n, .write, .lane, .data, .lanes(source_lanes));
  lane_write_read u_read (.clk, .rst_n, .write, .lane, .data, .lanes(read_lanes));

  always #5 clk = ~clk;

  initial begin
    @(negedge clk);
    rst_n = 1'b1;

    // Write the three lanes in turn
    for (int l = 0; l < 3; l++) begin
      @(negedge clk);
      write = 1'b1;
      lane = 2'(l);
      data = 32'h1111_1111 * (l + 1);
    end
    @(negedge clk);
    write = 1'b0;

    $display("source %h", source_lanes);
    $display("read   %h", read_lanes);
    if (read_lanes !== source_lanes)
      $display("CASE FAIL the reader's output differs from the source");
    else
      $display("CASE PASS");
    $finish;
  end

endmodule
