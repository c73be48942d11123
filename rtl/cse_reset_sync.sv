// Reset synchronizer

module cse_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_n_in,
  output logic rst_n
);

  logic rst_n_synced;

  cse_sync u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (rst_n_synced)
  );

  // Pass the port reset in test mode so that scan capture controls it
  cse_clock_mux u_test_mux (
    .in0    (rst_n_synced),
    .in1    (rst_n_in),
    .select (test_mode),
    .out    (rst_n)
  );

endmodule
