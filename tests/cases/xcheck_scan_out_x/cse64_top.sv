// Block cse64 with an unknown scan output on chain 71

module cse64_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         smp_valid,
  input  logic [47:0]  smp_data,
  input  logic [519:0] bus_in,
  output logic [519:0] bus_out,
  output logic         path_valid,
  input  logic         path_ready,
  output logic [63:0]  path_data,
  output logic         beam_valid,
  input  logic         beam_ready,
  output logic [4:0]   beam_index,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,
  input  logic         test_clk,
  input  logic         test_mode,
  input  logic [3:0]   scan_en,
  input  logic [71:0]  scan_in,
  output logic [71:0]  scan_out
);

  logic [71:0] core_scan_out;

  cse_top #(
    .LANES       (64),
    .SCAN_CHAINS (72)
  ) u_core (
    .*,
    .scan_out (core_scan_out)
  );

  assign scan_out = {1'bx, core_scan_out[70:0]};

endmodule
