// Lag lanes and dump shift-out

module cse_lane_array #(
  parameter int LANES = 64
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_enable,
  input  logic [3:0]                cfg_scale,
  input  logic [9:0]                cfg_span,
  input  logic [LANES/16-1:0]       bc_first,
  input  logic [LANES/16-1:0]       bc_last,
  input  logic [LANES/16-1:0][12:0] bc_sum_i,
  input  logic [LANES/16-1:0][12:0] bc_sum_q,
  input  logic [LANES/16-1:0][12:0] bc_diff_i,
  input  logic [LANES/16-1:0][12:0] bc_diff_q,
  input  logic [LANES/16-1:0][8:0]  bc_chips,
  input  logic                      bc_window_end,
  input  logic [6:0]                bc_window_word,
  input  logic [4:0]                bc_window_beam,
  input  logic                      bc_window_beam_last,
  output logic                      dump_valid,
  output logic [4:0]                dump_beam,
  output logic [6:0]                dump_word,
  output logic [127:0]              dump_data,
  output logic                      dump_beam_end
);

  localparam int LANE_WORDS = LANES / 4;
  localparam int INDEX_BITS = $clog2(LANE_WORDS);

  logic [LANES+3:0][55:0]  dump_chain;
  logic                    end_delayed;
  logic                    dump_start;
  logic [6:0]              window_word;
  logic [4:0]              window_beam;
  logic                    window_beam_last;
  logic [6:0]              span_last_word;
  logic [9:0]              span;
  logic [3:0]              scale;
  logic                    dump_active;
  logic [INDEX_BITS-1:0]   dump_index;
  logic [6:0]              dump_word_next;
  logic                    dump_final;
  logic                    scaled_valid;
  logic                    scaled_beam_end;
  logic [6:0]              scaled_word;
  logic [4:0]              scaled_beam;
  logic [3:0]              scaled_zero;
  logic [3:0][27:0]        scaled_i;
  logic [3:0][27:0]        scaled_q;
  logic                    shift_out_clk;

  // Build the lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int GROUP = lane / 16;
    localparam int CHIP = (lane % 16) / 2;
    localparam int EARLY = CHIP + lane % 2;

    cse_lane #(
      .ODD (lane % 2 == 1)
    ) u_lane (
      .clk          (clk),
      .scan_enable  (scan_enable),
      .dump_shift   (dump_active),
      .window_first (bc_first[GROUP]),
      .window_last  (bc_last[GROUP]),
      .pair_sum_i   (bc_sum_i[GROUP]),
      .pair_sum_q   (bc_sum_q[GROUP]),
      .pair_diff_i  (bc_diff_i[GROUP]),
      .pair_diff_q  (bc_diff_q[GROUP]),
      .chip_early   (bc_chips[GROUP][EARLY]),
      .chip_late    (bc_chips[GROUP][CHIP]),
      .dump_in      (dump_chain[lane + 4]),
      .dump_out     (dump_chain[lane])
    );
  end

  assign dump_chain[LANES+3:LANES] = '0;

  // Keep the window position until its dump starts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_delayed <= 1'b0;
      dump_start <= 1'b0;
    end else begin
      end_delayed <= bc_window_end;
      dump_start <= end_delayed;
    end
  end

  always_ff @(posedge clk) begin
    if (bc_window_end) begin
      window_word <= bc_window_word;
      window_beam <= bc_window_beam;
      window_beam_last <= bc_window_beam_last;
    end
  end

  // Register the configuration next to its many loads
  always_ff @(posedge clk) begin
    span_last_word <= 7'((cfg_span + 10'd3) >> 2) - 7'd1;
    span <= cfg_span;
    scale <= cfg_scale;
  end

  // Take one word of four lanes a cycle from the head of the chain, up to the span.
  // The chain shifts only while the dump is active and fills with zeros behind it.
  assign dump_final = dump_index == INDEX_BITS'(LANE_WORDS - 1) || dump_word_next == span_last_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dump_active <= 1'b0;
    end else if (dump_start) begin
      dump_active <= 1'b1;
    end else if (dump_final) begin
      dump_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (dump_start) begin
      dump_index <= '0;
      dump_word_next <= window_word;
    end else if (dump_active) begin
      dump_index <= dump_index + 1'b1;
      dump_word_next <= dump_word_next + 7'd1;
    end
  end

  // Scale the four bins at the head of the chain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
      scaled_beam_end <= 1'b0;
    end else begin
      scaled_valid <= dump_active;
      scaled_beam_end <= dump_active && window_beam_last && dump_word_next == span_last_word;
    end
  end

  // Clock the scale and output stages only while a dump passes through them
  // The dump word then holds its last value between dumps instead of zeros.
  cse_clock_gate u_shift_out_gate (
    .clk       (clk),
    .enable    (dump_active || scaled_valid),
    .test_en   (scan_enable),
    .gated_clk (shift_out_clk)
  );

  always_ff @(posedge shift_out_clk) begin
    scaled_word <= dump_word_next;
    scaled_beam <= window_beam;
    for (int bin = 0; bin < 4; bin++) begin
      scaled_zero[bin] <= {1'b0, dump_word_next, 2'(bin)} >= span;
      scaled_i[bin] <= $signed(dump_chain[bin][55:28]) >>> scale;
      scaled_q[bin] <= $signed(dump_chain[bin][27:0]) >>> scale;
    end
  end

  // Saturate and blank the bins at or above the span
  function automatic logic [15:0] saturate(input logic [27:0] value);
    logic high;
    logic low;
    high = !value[27] && (|value[26:14]);
    low = value[27] && !((&value[26:14]) && (|value[13:0]));
    if (high) begin
      saturate = 16'sd16383;
    end else if (low) begin
      saturate = -16'sd16383;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dump_valid <= 1'b0;
      dump_beam_end <= 1'b0;
    end else begin
      dump_valid <= scaled_valid;
      dump_beam_end <= scaled_beam_end;
    end
  end

  always_ff @(posedge shift_out_clk) begin
    dump_word <= scaled_word;
    dump_beam <= scaled_beam;
    for (int bin = 0; bin < 4; bin++) begin
      if (scaled_zero[bin]) begin
        dump_data[32 * bin +: 32] <= 32'd0;
      end else begin
        dump_data[32 * bin +: 32] <= {saturate(scaled_i[bin]), saturate(scaled_q[bin])};
      end
    end
  end

endmodule
