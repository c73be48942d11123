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

  localparam int SEARCH_LATENCY = 7;
  localparam int BIN_LATENCY = 4;
  localparam int CANCEL_LATENCY = 4;

  logic         request_search;
  logic [4:0]   request_search_beam;
  logic [3:0]   request_search_group;
  logic         request_search_last;
  logic         request_window;
  logic         request_wrapped;
  logic [8:0]   request_low;
  logic [8:0]   request_high;
  logic         request_bin;
  logic [4:0]   request_bin_beam;
  logic [8:0]   request_bin_index;
  logic [2:0]   request_bin_tag;
  logic         request_cancel;
  logic [4:0]   request_cancel_beam;
  logic         request_even_valid;
  logic [6:0]   request_even_word;
  logic         request_odd_valid;
  logic [6:0]   request_odd_word;
  logic         request_cancel_last;
  logic         request_dump;
  logic [4:0]   request_dump_beam;
  logic [6:0]   request_dump_word;
  logic [127:0] request_dump_data;
  logic [127:0] bank_word [16];
  logic [127:0] updated_word [8];
  logic [7:0]   saturate [8];
  logic [7:0]   saturate_sign [8];
  logic [31:0]  channel_bin [8];
  logic [31:0]  bin_mask;
  logic signed [10:0] span_left;
  logic signed [10:0] low_left;
  logic signed [10:0] high_left;
  logic               request_dump_clk;

  logic [SEARCH_LATENCY-1:0] search_valid_line;
  logic [SEARCH_LATENCY-1:0] search_last_line;
  logic [4:0]                search_beam_line [SEARCH_LATENCY];
  logic [3:0]                search_group_line [SEARCH_LATENCY];
  logic [BIN_LATENCY-2:0]    bin_valid_line;
  logic [2:0]                bin_tag_line [BIN_LATENCY-1];
  logic [CANCEL_LATENCY-1:0] cancel_last_line;

  // Register the requests and the dump words once, ahead of their spread
  // over the field
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_search <= 1'b0;
      request_bin <= 1'b0;
      request_cancel <= 1'b0;
      request_dump <= 1'b0;
    end else begin
      request_search <= search_read;
      request_bin <= bin_read;
      request_cancel <= cancel_read;
      request_dump <= dump_valid;
    end
  end

  // Clock the dump word only with its valid, since the banks read it only then
  cse_clock_gate u_request_dump_gate (
    .clk       (clk),
    .enable    (dump_valid),
    .test_en   (scan_enable),
    .gated_clk (request_dump_clk)
  );

  always_ff @(posedge request_dump_clk) begin
    request_dump_beam <= dump_beam;
    request_dump_word <= dump_word;
    request_dump_data <= dump_data;
  end

  always_ff @(posedge clk) begin
    request_search_beam <= search_beam;
    request_search_group <= search_group;
    request_search_last <= search_last;
    request_window <= search_window;
    request_wrapped <= search_low > search_high;
    request_low <= search_low;
    request_high <= search_high;
    request_bin_beam <= bin_beam;
    request_bin_index <= bin_index;
    request_bin_tag <= bin_tag;
    request_cancel_beam <= cancel_beam;
    request_even_valid <= cancel_even_valid;
    request_even_word <= cancel_even_word;
    request_odd_valid <= cancel_odd_valid;
    request_odd_word <= cancel_odd_word;
    request_cancel_last <= cancel_last;
  end

  // Build the banks
  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    cse_store_bank #(
      .BANK (bank)
    ) u_bank (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_enable       (scan_enable),
      .dump_valid        (request_dump),
      .dump_beam         (request_dump_beam),
      .dump_word         (request_dump_word),
      .dump_data         (request_dump_data),
      .search_read       (request_search),
      .search_beam       (request_search_beam),
      .search_group      (request_search_group),
      .bin_read          (request_bin),
      .bin_beam          (request_bin_beam),
      .bin_word          (request_bin_index[8:2]),
      .cancel_read       (request_cancel),
      .cancel_beam       (request_cancel_beam),
      .cancel_word_valid ((bank % 2) == 0 ? request_even_valid : request_odd_valid),
      .cancel_word       ((bank % 2) == 0 ? request_even_word : request_odd_word),
      .updated_word      (updated_word[bank % 8]),
      .saturate          (saturate[bank % 8]),
      .saturate_sign     (saturate_sign[bank % 8]),
      .word              (bank_word[bank])
    );
  end

  // Share the arithmetic of the two banks that face each other across a channel
  for (genvar slot = 0; slot < 8; slot++) begin : g_channel
    cse_store_channel #(
      .SLOT (slot)
    ) u_channel (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_enable       (scan_enable),
      .search_read       (request_search),
      .search_odd        (request_search_beam[0]),
      .bin_read          (request_bin),
      .bin_odd           (request_bin_beam[0]),
      .bin_bits          (request_bin_index[4:0]),
      .cancel_read       (request_cancel),
      .cancel_odd        (request_cancel_beam[0]),
      .cancel_word_valid ((slot % 2) == 0 ? request_even_valid : request_odd_valid),
      .cancel_slot       ((slot % 2) == 0 ? request_even_word[2:0] : request_odd_word[2:0]),
      .even_word         (bank_word[slot]),
      .odd_word          (bank_word[slot+8]),
      .search_mask       (bin_mask[4*slot +: 4]),
      .cancel_delta      ((slot % 2) == 0 ? cancel_even_delta : cancel_odd_delta),
      .updated_word      (updated_word[slot]),
      .saturate          (saturate[slot]),
      .saturate_sign     (saturate_sign[slot]),
      .candidate         (search_candidates[20*slot +: 20]),
      .bin_data          (channel_bin[slot])
    );
  end

  // Mask the bins of the read for the pair stage of the channels
  // The group is taken from the tag line, and the window and span are held
  // through a search, so one mask serves both parities.
  always_ff @(posedge clk) begin
    logic [9:0] base;
    base = {1'b0, search_group_line[2], 5'd0};
    span_left <= 11'(signed'({1'b0, cfg_span})) - 11'(signed'({1'b0, base}));
    low_left <= 11'(signed'({2'b00, request_low})) - 11'(signed'({1'b0, base}));
    high_left <= 11'(signed'({2'b00, request_high})) - 11'(signed'({1'b0, base}));
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 32; j++) begin
      logic above_low;
      logic below_high;
      logic in_span;
      above_low = 11'sd0 + 11'(j) >= low_left;
      below_high = 11'sd0 + 11'(j) <= high_left;
      in_span = 11'sd0 + 11'(j) < span_left;
      if (!request_window) begin
        bin_mask[j] <= in_span;
      end else if (!request_wrapped) begin
        bin_mask[j] <= in_span && above_low && below_high;
      end else begin
        bin_mask[j] <= in_span && (above_low || below_high);
      end
    end
  end

  // Merge the registered bins of the channels
  always_comb begin
    bin_result_data = '0;
    for (int slot = 0; slot < 8; slot++) begin
      bin_result_data = bin_result_data | channel_bin[slot];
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
      search_valid_line <= {search_valid_line[SEARCH_LATENCY-2:0], request_search};
      bin_valid_line <= {bin_valid_line[BIN_LATENCY-3:0], request_bin};
      cancel_last_line <= {cancel_last_line[CANCEL_LATENCY-2:0], request_cancel && request_cancel_last};
      bin_result_valid <= bin_valid_line[BIN_LATENCY-2];
    end
  end

  always_ff @(posedge clk) begin
    search_last_line <= {search_last_line[SEARCH_LATENCY-2:0], request_search_last};
    search_beam_line[0] <= request_search_beam;
    search_group_line[0] <= request_search_group;
    for (int stage = 1; stage < SEARCH_LATENCY; stage++) begin
      search_beam_line[stage] <= search_beam_line[stage-1];
      search_group_line[stage] <= search_group_line[stage-1];
    end
    bin_tag_line[0] <= request_bin_tag;
    for (int stage = 1; stage < BIN_LATENCY - 1; stage++) begin
      bin_tag_line[stage] <= bin_tag_line[stage-1];
    end
    bin_result_tag <= bin_tag_line[BIN_LATENCY-2];
  end

  assign search_result_valid = search_valid_line[SEARCH_LATENCY-1];
  assign search_result_beam = search_beam_line[SEARCH_LATENCY-1];
  assign search_result_group = search_group_line[SEARCH_LATENCY-1];
  assign search_result_last = search_last_line[SEARCH_LATENCY-1] && search_valid_line[SEARCH_LATENCY-1];
  assign cancel_last_written = cancel_last_line[CANCEL_LATENCY-1];

endmodule
