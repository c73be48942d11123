// Sample and chip fan-out to the lane groups

module cse_broadcast #(
  parameter int LANES = 64
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         cap_valid,
  input  logic                         cap_first,
  input  logic                         cap_last,
  input  logic [47:0]                  cap_pair,
  input  logic [LANES/2:0]             cap_chips,
  input  logic [6:0]                   cap_word,
  input  logic [4:0]                   cap_beam,
  input  logic                         cap_beam_last,
  output logic [LANES/16-1:0]          bc_first,
  output logic [LANES/16-1:0]          bc_last,
  output logic [LANES/16-1:0][12:0]    bc_sum_i,
  output logic [LANES/16-1:0][12:0]    bc_sum_q,
  output logic [LANES/16-1:0][12:0]    bc_diff_i,
  output logic [LANES/16-1:0][12:0]    bc_diff_q,
  output logic [LANES/16-1:0][8:0]     bc_chips,
  output logic                         bc_window_end,
  output logic [6:0]                   bc_window_word,
  output logic [4:0]                   bc_window_beam,
  output logic                         bc_window_beam_last
);

  localparam int GROUPS = LANES / 16;

  logic               pre_first;
  logic               pre_last;
  logic [6:0]         pre_word;
  logic [4:0]         pre_beam;
  logic               pre_beam_last;
  logic signed [12:0] pre_sum_i;
  logic signed [12:0] pre_sum_q;
  logic signed [12:0] pre_diff_i;
  logic signed [12:0] pre_diff_q;
  logic signed [11:0] sample0_i;
  logic signed [11:0] sample0_q;
  logic signed [11:0] sample1_i;
  logic signed [11:0] sample1_q;

  assign sample0_q = cap_pair[11:0];
  assign sample0_i = cap_pair[23:12];
  assign sample1_q = cap_pair[35:24];
  assign sample1_i = cap_pair[47:36];

  // Pre-add the two samples of the pair.
  // A lane then needs only the sum or the difference and a sign. Pairs
  // outside a window become zeros, so the lanes need no valid.
  always_ff @(posedge clk) begin
    if (cap_valid) begin
      pre_sum_i <= 13'(sample0_i) + 13'(sample1_i);
      pre_sum_q <= 13'(sample0_q) + 13'(sample1_q);
      pre_diff_i <= 13'(sample0_i) - 13'(sample1_i);
      pre_diff_q <= 13'(sample0_q) - 13'(sample1_q);
    end else begin
      pre_sum_i <= 13'd0;
      pre_sum_q <= 13'd0;
      pre_diff_i <= 13'd0;
      pre_diff_q <= 13'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pre_first <= 1'b0;
      pre_last <= 1'b0;
    end else begin
      pre_first <= cap_first;
      pre_last <= cap_last;
    end
  end

  always_ff @(posedge clk) begin
    pre_word <= cap_word;
    pre_beam <= cap_beam;
    pre_beam_last <= cap_beam_last;
  end

  // Copy everything once for each group of 16 lanes.
  // The chips skip the pre-add stage and arrive a cycle ahead of the pair,
  // because each lane decodes them into registers of its own first.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    always_ff @(posedge clk) begin
      bc_chips[group] <= cap_chips[group * 8 +: 9];
      bc_sum_i[group] <= pre_sum_i;
      bc_sum_q[group] <= pre_sum_q;
      bc_diff_i[group] <= pre_diff_i;
      bc_diff_q[group] <= pre_diff_q;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bc_first[group] <= 1'b0;
        bc_last[group] <= 1'b0;
      end else begin
        bc_first[group] <= pre_first;
        bc_last[group] <= pre_last;
      end
    end
  end

  // Pass the window position to the dump control with the flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_window_end <= 1'b0;
    end else begin
      bc_window_end <= pre_last;
    end
  end

  always_ff @(posedge clk) begin
    bc_window_word <= pre_word;
    bc_window_beam <= pre_beam;
    bc_window_beam_last <= pre_beam_last;
  end

endmodule
