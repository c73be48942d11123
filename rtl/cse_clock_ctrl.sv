// Test clock divider and clock muxes

module cse_clock_ctrl (
  input  logic       clk,
  input  logic       ring_clk,
  input  logic       test_clk,
  input  logic       test_mode,
  input  logic [3:0] scan_en,
  output logic [3:0] shift_clk,
  output logic [3:0] group_clk,
  output logic       ring_core_clk
);

  logic [1:0] phase_count;
  logic [3:0] phase_enable;

  // Count test_clk cycles in test mode only
  // The clear is asynchronous, because test_clk may never have run when
  // test_mode rises, and group 0 must take the first pulse.
  always_ff @(posedge test_clk or negedge test_mode) begin
    if (!test_mode) begin
      phase_count <= 2'd0;
    end else begin
      phase_count <= phase_count + 2'd1;
    end
  end

  // Enable phase g in counter state g. Every gate also needs test_mode,
  // because otherwise phase 0 would follow test_clk in functional use.
  for (genvar g = 0; g < 4; g++) begin : g_phase
    assign phase_enable[g] = test_mode & (phase_count == 2'(g));
  end

  // Gate one test_clk pulse into each shift phase
  cse_clock_gate u_phase_gate [3:0] (
    .clk       (test_clk),
    .enable    (phase_enable),
    .test_en   (1'b0),
    .gated_clk (shift_clk)
  );

  // Select each group's root clock
  cse_clock_mux u_group_mux [3:0] (
    .in0    (clk),
    .in1    (shift_clk),
    .select (scan_en),
    .out    (group_clk)
  );

  // Hang the ring flops on group 0's tree in test mode
  cse_clock_mux u_ring_mux (
    .in0    (ring_clk),
    .in1    (group_clk[0]),
    .select (test_mode),
    .out    (ring_core_clk)
  );

endmodule
