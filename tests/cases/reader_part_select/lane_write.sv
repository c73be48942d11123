// Lane write at a variable or a constant offset

module lane_write (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write,
  input  logic [1:0]  lane,
  input  logic [31:0] data,
  output logic [95:0] lanes
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lanes <= '0;
    end else if (write && lane != 2'd3) begin
`ifdef CONSTANT_OFFSET
      for (int l = 0; l < 3; l++) begin
        if (lane == 2'(l)) begin
          lanes[32 * l +: 32] <= data;
        end
      end
`else
      lanes[32 * lane +: 32] <= data;
`endif
    end
  end

endmodule
