// Karaganda-CSE engine at 64 lanes: the derivative block cse64
//
// The same engine as cse_top with LANES 64 and 72 scan chains. The parameters
// are set here, inside the RTL, because neither the flow nor sign-off nor the
// testbench overrides a parameter of the top; every view of the derivative is
// named after this module. cse_top itself is unchanged.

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

  // 64 lanes: four broadcast groups of 16. 72 chains, 18 a scan group, keep
  // every chain under 400 flops at about 27,200 flops.
  cse_top #(
    .LANES       (64),
    .SCAN_CHAINS (72)
  ) u_core (
    .clk            (clk),
    .rst_n          (rst_n),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .bus_in         (bus_in),
    .bus_out        (bus_out),
    .path_valid     (path_valid),
    .path_ready     (path_ready),
    .path_data      (path_data),
    .beam_valid     (beam_valid),
    .beam_ready     (beam_ready),
    .beam_index     (beam_index),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
