// Sweep store

module cse_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,
  input  logic [9:0]   cfg_span,

  input  logic         dump_valid,
  input  logic [4:0]   dump_beam,
  input  logic [6:0]   dump_word,
  input  logic [127:0] dump_data,

  input  logic         search_read,
  input  logic [4:0]   search_beam,
  input  logic [3:0]   search_group,
  input  logic         search_last,
  input  logic         search_window,
  input  logic [8:0]   search_low,
  input  logic [8:0]   search_high,
  output logic         search_result_valid,
  output logic [4:0]   search_result_beam,
  output logic [3:0]   search_result_group,
  output logic         search_result_last,
  output logic [159:0] search_candidates,

  input  logic         bin_read,
  input  logic [4:0]   bin_beam,
  input  logic [8:0]   bin_index,
  input  logic [2:0]   bin_tag,
  output logic         bin_result_valid,
  output logic [2:0]   bin_result_tag,
  output logic [31:0]  bin_result_data,

  input  logic         cancel_read,
  input  logic [4:0]   cancel_beam,
  input  logic         cancel_even_valid,
  input  logic [6:0]   cancel_even_word,
  input  logic         cancel_odd_valid,
  input  logic [6:0]   cancel_odd_word,
  input  logic         cancel_last,
  input  logic [143:0] cancel_even_delta,
  input  logic [143:0] cancel_odd_delta,
  output logic         cancel_last_written
);

  localparam int SEARCH_LATENCY = 6;
  localparam int BIN_LATENCY = 4;
  localparam int CANCEL_LATENCY = 4;

  logic [143:0] even_delta;
  logic [143:0] odd_delta;
  logic [19:0]  candidate [16];
  logic [31:0]  bank_bin [16];
  logic [31:0]  bin_merged;
  logic [31:0]  bin_mask;
  logic signed [10:0] span_left;
  logic signed [10:0] low_left;
  logic signed [10:0] high_left;

  logic [SEARCH_LATENCY-1:0] search_valid_line;
  logic [SEARCH_LATENCY-1:0] search_last_line;
  logic [4:0]                search_beam_line [SEARCH_LATENCY];
  logic [3:0]                search_group_line [SEARCH_LATENCY];
  logic [BIN_LATENCY-2:0]    bin_valid_line;
  logic [2:0]                bin_tag_line [BIN_LATENCY-1];
  logic [CANCEL_LATENCY-1:0] cancel_last_line;

  // Register the deltas, which arrive two cycles after their read
  always_ff @(posedge clk) begin
    even_delta <= cancel_even_delta;
    odd_delta <= cancel_odd_delta;
  end

  // Build the banks
  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    localparam bit EVEN = (bank % 2) == 0;

    cse_store_bank #(
      .BANK (bank)
    ) u_bank (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_enable       (scan_enable),
      .dump_valid        (dump_valid),
      .dump_beam         (dump_beam),
      .dump_word         (dump_word),
      .dump_data         (dump_data),
      .search_read       (search_read),
      .search_beam       (search_beam),
      .search_group      (search_group),
      .search_mask       (bin_mask[4*(bank%8) +: 4]),
      .bin_read          (bin_read),
      .bin_beam          (bin_beam),
      .bin_index         (bin_index),
      .cancel_read       (cancel_read),
      .cancel_beam       (cancel_beam),
      .cancel_word_valid (EVEN ? cancel_even_valid : cancel_odd_valid),
      .cancel_word       (EVEN ? cancel_even_word : cancel_odd_word),
      .cancel_delta      (EVEN ? even_delta : odd_delta),
      .candidate         (candidate[bank]),
      .bin_data          (bank_bin[bank])
    );
  end

  // Mask the bins of the read at the pair stage of the banks
  // The group is taken from the tag line, and the window and span are held
  // through a search, so one mask serves both parities.
  always_comb begin
    logic [9:0] base;
    base = {1'b0, search_group_line[3], 5'd0};
    span_left = 11'(signed'({1'b0, cfg_span})) - 11'(signed'({1'b0, base}));
    low_left = 11'(signed'({2'b00, search_low})) - 11'(signed'({1'b0, base}));
    high_left = 11'(signed'({2'b00, search_high})) - 11'(signed'({1'b0, base}));
    for (int j = 0; j < 32; j++) begin
      logic above_low;
      logic below_high;
      above_low = 11'sd0 + 11'(j) >= low_left;
      below_high = 11'sd0 + 11'(j) <= high_left;
      bin_mask[j] = 11'sd0 + 11'(j) < span_left;
      if (search_window) begin
        if (search_low <= search_high) begin
          bin_mask[j] = bin_mask[j] && above_low && below_high;
        end else begin
          bin_mask[j] = bin_mask[j] && (above_low || below_high);
        end
      end
    end
  end

  // Merge the two beam parities
  for (genvar slot = 0; slot < 8; slot++) begin : g_candidate
    assign search_candidates[20*slot +: 20] = candidate[slot] | candidate[slot+8];
  end

  always_comb begin
    bin_merged = '0;
    for (int bank = 0; bank < 16; bank++) begin
      bin_merged = bin_merged | bank_bin[bank];
    end
  end

  // Carry the tags beside the banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_valid_line <= '0;
      bin_valid_line <= '0;
      cancel_last_line <= '0;
      bin_result_valid <= 1'b0;
    end else begin
      search_valid_line <= {search_valid_line[SEARCH_LATENCY-2:0], search_read};
      bin_valid_line <= {bin_valid_line[BIN_LATENCY-3:0], bin_read};
      cancel_last_line <= {cancel_last_line[CANCEL_LATENCY-2:0], cancel_read && cancel_last};
      bin_result_valid <= bin_valid_line[BIN_LATENCY-2];
    end
  end

  always_ff @(posedge clk) begin
    search_last_line <= {search_last_line[SEARCH_LATENCY-2:0], search_last};
    search_beam_line[0] <= search_beam;
    search_group_line[0] <= search_group;
    for (int stage = 1; stage < SEARCH_LATENCY; stage++) begin
      search_beam_line[stage] <= search_beam_line[stage-1];
      search_group_line[stage] <= search_group_line[stage-1];
    end
    bin_tag_line[0] <= bin_tag;
    for (int stage = 1; stage < BIN_LATENCY - 1; stage++) begin
      bin_tag_line[stage] <= bin_tag_line[stage-1];
    end
    bin_result_tag <= bin_tag_line[BIN_LATENCY-2];
    bin_result_data <= bin_merged;
  end

  assign search_result_valid = search_valid_line[SEARCH_LATENCY-1];
  assign search_result_beam = search_beam_line[SEARCH_LATENCY-1];
  assign search_result_group = search_group_line[SEARCH_LATENCY-1];
  assign search_result_last = search_last_line[SEARCH_LATENCY-1] && search_valid_line[SEARCH_LATENCY-1];
  assign cancel_last_written = cancel_last_line[CANCEL_LATENCY-1];

endmodule
