// SRAM wrapper

module cse_sram (
  input  logic         clk,
  input  logic         test_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic memory_clk;
  logic memory_ce;

  // Clock the macro only in a cycle with an access
  cse_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (ce),
    .test_en   (test_en),
    .gated_clk (memory_clk)
  );

  assign memory_ce = ce & ~test_en;

  fakeram_256x128 u_memory (
    .clk     (memory_clk),
    .ce_in   (memory_ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
