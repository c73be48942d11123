// Peak search

module cse_search (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,
  input  logic         extracting,
  input  logic [9:0]   cfg_span,
  input  logic         cfg_circular,

  input  logic         start,
  input  logic         window,
  input  logic [4:0]   centre_beam,
  input  logic [8:0]   centre_bin,
  output logic         done,
  output logic         found,
  output logic [4:0]   peak_beam,
  output logic [8:0]   peak_bin,
  output logic [16:0]  peak_magnitude,

  output logic         search_read,
  output logic [4:0]   search_beam,
  output logic [3:0]   search_group,
  output logic         search_last,
  output logic         search_window,
  output logic [8:0]   search_low,
  output logic [8:0]   search_high,
  input  logic         search_result_valid,
  input  logic [4:0]   search_result_beam,
  input  logic [3:0]   search_result_group,
  input  logic         search_result_last,
  input  logic [159:0] search_candidates
);

  typedef struct packed {
    logic        valid;
    logic [16:0] magnitude;
    logic [2:0]  slot;
    logic [1:0]  position;
  } entry_t;

  logic [3:0]  last_group;
  logic [8:0]  window_low;
  logic [8:0]  window_high;

  logic        issuing;
  logic [4:0]  last_beam;
  logic [3:0]  first_group;
  logic [3:0]  final_group;
  logic        two_groups;
  logic        full;
  logic        at_last_group;
  logic        at_last_read;

  entry_t      level_0 [8];
  entry_t      level_1 [4];
  entry_t      level_2 [2];
  entry_t      level_3;
  logic [3:0]  tag_valid;
  logic [3:0]  tag_last;
  logic [4:0]  tag_beam [4];
  logic [3:0]  tag_group [4];

  logic        setup_clk;
  logic        tree_clk;

  // Derive the last group and the refinement window ahead of the start
  // The centre of a refinement is held for the whole re-add before its
  // search starts, so these registers settle in time.
  always_ff @(posedge clk) begin
    last_group <= 4'(((cfg_span + 10'd31) >> 5) - 10'd1);
  end

  always_ff @(posedge clk) begin
    logic [9:0] low_wide;
    logic [9:0] high_wide;
    low_wide = {1'b0, centre_bin} - 10'd4;
    high_wide = {1'b0, centre_bin} + 10'd4;
    if (cfg_circular) begin
      if (low_wide[9]) begin
        low_wide = low_wide + cfg_span;
      end
      if (high_wide >= cfg_span) begin
        high_wide = high_wide - cfg_span;
      end
    end else begin
      if (low_wide[9]) begin
        low_wide = '0;
      end
      if (high_wide >= cfg_span) begin
        high_wide = cfg_span - 10'd1;
      end
    end
    window_low <= low_wide[8:0];
    window_high <= high_wide[8:0];
  end

  // Issue the reads, beam by beam, groups in ascending order
  assign at_last_group = full ? search_group == last_group : (!two_groups || search_group == final_group);
  assign at_last_read = at_last_group && search_beam == last_beam;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
    end else if (start) begin
      issuing <= 1'b1;
    end else if (issuing && at_last_read) begin
      issuing <= 1'b0;
    end
  end

  // Latch the limits of the search at its start
  cse_clock_gate u_setup_gate (
    .clk       (clk),
    .enable    (start),
    .test_en   (scan_enable),
    .gated_clk (setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    full <= !window;
    search_window <= window;
    search_low <= window_low;
    search_high <= window_high;
    if (!window) begin
      last_beam <= 5'd31;
      first_group <= 4'd0;
    end else begin
      last_beam <= centre_beam == 5'd31 ? 5'd31 : centre_beam + 5'd1;
      if (window_low <= window_high) begin
        first_group <= window_low[8:5];
        final_group <= window_high[8:5];
        two_groups <= window_low[8:5] != window_high[8:5];
      end else begin
        first_group <= window_high[8:5];
        final_group <= window_low[8:5];
        two_groups <= 1'b1;
      end
    end
  end

  // Step the read address
  always_ff @(posedge clk) begin
    if (start) begin
      if (!window) begin
        search_beam <= 5'd0;
        search_group <= 4'd0;
      end else begin
        search_beam <= centre_beam == 5'd0 ? 5'd0 : centre_beam - 5'd1;
        if (window_low <= window_high) begin
          search_group <= window_low[8:5];
        end else begin
          search_group <= window_high[8:5];
        end
      end
    end else if (issuing) begin
      if (at_last_group) begin
        search_beam <= search_beam + 5'd1;
        search_group <= first_group;
      end else if (full) begin
        search_group <= search_group + 4'd1;
      end else begin
        search_group <= final_group;
      end
    end
  end

  assign search_read = issuing;
  assign search_last = at_last_read;

  // Register the candidates
  // The tree and its tags run only during an extraction, while the running
  // maximum below stays on the free clock.
  cse_clock_gate u_tree_gate (
    .clk       (clk),
    .enable    (extracting),
    .test_en   (scan_enable),
    .gated_clk (tree_clk)
  );

  always_ff @(posedge tree_clk) begin
    for (int slot = 0; slot < 8; slot++) begin
      level_0[slot] <= {search_candidates[20*slot+2 +: 18], 3'(slot), search_candidates[20*slot +: 2]};
    end
  end

  // Reduce the tree, lower slot on ties
  always_ff @(posedge tree_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (level_0[2*i+1].valid && (!level_0[2*i].valid || level_0[2*i+1].magnitude > level_0[2*i].magnitude)) begin
        level_1[i] <= level_0[2*i+1];
      end else begin
        level_1[i] <= level_0[2*i];
      end
    end
    for (int i = 0; i < 2; i++) begin
      if (level_1[2*i+1].valid && (!level_1[2*i].valid || level_1[2*i+1].magnitude > level_1[2*i].magnitude)) begin
        level_2[i] <= level_1[2*i+1];
      end else begin
        level_2[i] <= level_1[2*i];
      end
    end
    if (level_2[1].valid && (!level_2[0].valid || level_2[1].magnitude > level_2[0].magnitude)) begin
      level_3 <= level_2[1];
    end else begin
      level_3 <= level_2[0];
    end
  end

  // Carry the tags beside the tree
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[2:0], search_result_valid};
    end
  end

  always_ff @(posedge tree_clk) begin
    tag_last <= {tag_last[2:0], search_result_last};
    tag_beam[0] <= search_result_beam;
    tag_group[0] <= search_result_group;
    for (int stage = 1; stage < 4; stage++) begin
      tag_beam[stage] <= tag_beam[stage-1];
      tag_group[stage] <= tag_group[stage-1];
    end
  end

  // Keep the running maximum, earlier reads win ties
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= tag_valid[3] && tag_last[3];
      if (start) begin
        found <= 1'b0;
      end else if (tag_valid[3] && level_3.valid && (!found || level_3.magnitude > peak_magnitude)) begin
        found <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid[3] && level_3.valid && (!found || level_3.magnitude > peak_magnitude)) begin
      peak_magnitude <= level_3.magnitude;
      peak_beam <= tag_beam[3];
      peak_bin <= {tag_group[3], level_3.slot, level_3.position};
    end
  end

endmodule
