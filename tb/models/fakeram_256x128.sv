// SRAM model for simulation

// The kit's own model ORs each write into the old word. This one replaces
// the word and gives unknown read data after an edge without ce_in, so a
// unit that reads outside its own access cycle shows up in four states and
// reads random data where the simulator draws unknowns at random.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
