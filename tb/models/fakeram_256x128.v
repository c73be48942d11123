// Simulation model of the kit SRAM fakeram_256x128

// The kit model ORs the write data into the old word, so a word can never be
// overwritten in simulation. This model writes the whole word and otherwise
// keeps the kit model's pins and its unknown read data after a cycle without
// ce_in. It is read by simulations only.

module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [127:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
