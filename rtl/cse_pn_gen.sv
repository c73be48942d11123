// PN reference generator

module cse_pn_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  cfg_pn_degree,
  input  logic [10:0] cfg_pn_taps,
  input  logic [10:0] cfg_pn_seed,
  input  logic [10:0] cfg_period,
  input  logic        pn_clear,
  input  logic        pn_advance,
  output logic        pn_chip,
  output logic        pn_period_start,
  output logic        pn_period_end
);

  logic [10:0] degree_mask;
  logic [10:0] feedback_place;
  logic [10:0] taps;
  logic [10:0] seed;
  logic [10:0] chip_last;
  logic [10:0] state;
  logic [10:0] chip_index;
  logic        feedback;
  logic [10:0] state_next;
  logic [10:0] index_next;

  // Register the configuration once so that the decode stays off the state loop.
  // The configuration is stable for a whole sweep, so the cycle of delay is harmless.
  always_comb begin
    for (int bit_index = 0; bit_index < 11; bit_index++) begin
      degree_mask[bit_index] = 4'(bit_index) < cfg_pn_degree;
    end
  end

  always_ff @(posedge clk) begin
    taps <= cfg_pn_taps & degree_mask;
    seed <= cfg_pn_seed & degree_mask;
    feedback_place <= degree_mask & ~(degree_mask >> 1);
    chip_last <= cfg_period - 11'd1;
  end

  // Step the Fibonacci register
  assign feedback = ^(state & taps);
  assign state_next = (state >> 1) | (feedback_place & {11{feedback}});

  assign pn_chip = state[0];

  // Reload the seed at every period boundary
  always_ff @(posedge clk) begin
    if (pn_clear || (pn_advance && pn_period_end)) begin
      state <= seed;
    end else if (pn_advance) begin
      state <= state_next;
    end
  end

  // Count chips and flag both ends of the period a cycle ahead.
  // The flags come from registers because the sweep control decodes its
  // whole window position from them in one cycle.
  always_comb begin
    if (pn_clear || (pn_advance && pn_period_end)) begin
      index_next = 11'd0;
    end else if (pn_advance) begin
      index_next = chip_index + 11'd1;
    end else begin
      index_next = chip_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chip_index <= 11'd0;
      pn_period_start <= 1'b1;
      pn_period_end <= 1'b0;
    end else begin
      chip_index <= index_next;
      pn_period_start <= index_next == 11'd0;
      pn_period_end <= index_next == chip_last;
    end
  end

endmodule
