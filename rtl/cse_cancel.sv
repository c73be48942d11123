// Path cancel and re-add

module cse_cancel (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_enable,
  input  logic               extracting,
  input  logic [9:0]         cfg_span,
  input  logic               cfg_circular,

  input  logic               start,
  input  logic               add,
  input  logic [8:0]         path_bin,
  input  logic signed [22:0] path_offset,
  input  logic [7:0]         path_angle,
  input  logic [15:0]        path_amplitude_i,
  input  logic [15:0]        path_amplitude_q,
  output logic               done,

  output logic               table_read,
  output logic [7:0]         table_angle,
  output logic [4:0]         window_beam,
  input  logic [15:0]        table_response,

  output logic               cancel_read,
  output logic [4:0]         cancel_beam,
  output logic               cancel_even_valid,
  output logic [6:0]         cancel_even_word,
  output logic               cancel_odd_valid,
  output logic [6:0]         cancel_odd_word,
  output logic               cancel_last,
  output logic [143:0]       cancel_even_delta,
  output logic [143:0]       cancel_odd_delta,
  input  logic               cancel_last_written
);

  typedef enum logic [2:0] {
    IDLE,
    OFFSETS,
    WEIGHTS,
    WORDS,
    SLOTS,
    ISSUE,
    FINISH
  } state_t;

  localparam int STAGES = 9;
  localparam int REQUEST = 5;

  state_t              state;
  logic                adding;
  logic [8:0]          centre_bin;
  logic signed [22:0]  offset;
  logic [15:0]         amplitude_i;
  logic [15:0]         amplitude_q;

  logic signed [2:0]   position_shift [4];
  logic signed [10:0]  unwrapped [4];
  logic [2:0]          multiple [4];
  logic                rising [4];
  logic [3:0]          active;
  logic [9:0]          offset_short;
  logic [8:0]          bin [4];
  logic [3:0]          bin_exists;
  logic [6:0]          even_a_word;
  logic [6:0]          even_b_word;
  logic [6:0]          odd_word;
  logic                even_a_valid;
  logic                even_b_valid;
  logic                odd_valid;
  logic [3:0]          even_a_map [4];
  logic [3:0]          even_b_map [4];
  logic [3:0]          odd_map [4];

  logic [4:0]          issue_beam;
  logic                issue_phase;
  logic                issue_last;
  logic [REQUEST:0]    job_valid;
  logic [4:0]          job_beam [REQUEST+1];
  logic [STAGES-1:0]   job_phase;
  logic [REQUEST:0]    job_last;

  logic [15:0]         response;
  logic [23:0]         product_ii;
  logic [23:0]         product_qq;
  logic [23:0]         product_iq;
  logic [23:0]         product_qi;
  logic signed [24:0]  projection_i;
  logic signed [24:0]  projection_q;
  logic [24:0]         held_i;
  logic [24:0]         held_q;
  logic [31:0]         term_i [4];
  logic [31:0]         term_q [4];
  logic [3:0]          invert_i;
  logic [3:0]          invert_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [34:0]         scaled_i;
  logic [34:0]         scaled_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [35:0]         delta [4];

  logic                path_clk;
  logic                offsets_clk;
  logic                weights_clk;
  logic                words_clk;
  logic                slots_clk;
  logic                datapath_clk;

  // Step through the cancel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= OFFSETS;
          end
        end
        OFFSETS: begin
          state <= WEIGHTS;
        end
        WEIGHTS: begin
          state <= WORDS;
        end
        WORDS: begin
          state <= SLOTS;
        end
        SLOTS: begin
          state <= ISSUE;
        end
        ISSUE: begin
          if (issue_last) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (cancel_last_written) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Latch the path, the table angle from reset because it leaves the unit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_angle <= '0;
    end else if (start) begin
      table_angle <= path_angle;
    end
  end

  cse_clock_gate u_path_gate (
    .clk       (clk),
    .enable    (start),
    .test_en   (scan_enable),
    .gated_clk (path_clk)
  );

  always_ff @(posedge path_clk) begin
    adding <= add;
    centre_bin <= path_bin;
    offset <= path_offset;
    amplitude_i <= path_amplitude_i;
    amplitude_q <= path_amplitude_q;
  end

  // Place four bin positions around the peak, the window that holds every nonzero weight
  cse_clock_gate u_offsets_gate (
    .clk       (clk),
    .enable    (state == OFFSETS),
    .test_en   (scan_enable),
    .gated_clk (offsets_clk)
  );

  always_ff @(posedge offsets_clk) begin
    for (int p = 0; p < 4; p++) begin
      logic signed [2:0] shift;
      shift = 3'(p) + (offset > 0 ? -3'sd1 : -3'sd2);
      position_shift[p] <= shift;
      unwrapped[p] <= 11'({2'b00, centre_bin}) + 11'(shift);
    end
  end

  // Wrap or drop the bins at the ends of the span
  cse_clock_gate u_weights_gate (
    .clk       (clk),
    .enable    (state == WEIGHTS),
    .test_en   (scan_enable),
    .gated_clk (weights_clk)
  );

  always_ff @(posedge weights_clk) begin
    for (int p = 0; p < 4; p++) begin
      logic signed [10:0] wide;
      wide = unwrapped[p];
      if (cfg_circular) begin
        if (wide < 0) begin
          wide = wide + 11'({1'b0, cfg_span});
        end else if (wide >= 11'({1'b0, cfg_span})) begin
          wide = wide - 11'({1'b0, cfg_span});
        end
        bin_exists[p] <= 1'b1;
      end else begin
        bin_exists[p] <= wide >= 0 && wide < 11'({1'b0, cfg_span});
      end
      bin[p] <= wide[8:0];
    end
  end

  // Split each triangle weight into multiples of the projection
  // With d = 64 t - offset, the weight 128 - |d| times P equals
  // (2 - t) 64 P + offset P where d >= 0 and (2 + t) 64 P - offset P where
  // d < 0, so one product offset P serves all four positions. A position is
  // active only where |d| < 128, and |offset| is then below 256.
  always_ff @(posedge weights_clk) begin
    for (int p = 0; p < 4; p++) begin
      logic signed [24:0] distance;
      logic               upward;
      distance = 25'(position_shift[p]) * 25'sd64 - 25'(offset);
      upward = !distance[24];
      active[p] <= distance > -25'sd128 && distance < 25'sd128;
      rising[p] <= upward;
      multiple[p] <= upward ? 3'(3'sd2 - position_shift[p]) : 3'(3'sd2 + position_shift[p]);
    end
    offset_short <= offset[9:0];
  end

  // Sort the bins into at most three words
  cse_clock_gate u_words_gate (
    .clk       (clk),
    .enable    (state == WORDS),
    .test_en   (scan_enable),
    .gated_clk (words_clk)
  );

  always_ff @(posedge words_clk) begin
    logic       found_a;
    logic       found_b;
    logic       found_odd;
    logic [6:0] word_a;
    logic [6:0] word_b;
    logic [6:0] word_odd;
    found_a = 1'b0;
    found_b = 1'b0;
    found_odd = 1'b0;
    word_a = '0;
    word_b = '0;
    word_odd = '0;
    for (int p = 0; p < 4; p++) begin
      if (bin_exists[p]) begin
        if (bin[p][2]) begin
          if (!found_odd) begin
            found_odd = 1'b1;
            word_odd = bin[p][8:2];
          end
        end else if (!found_a) begin
          found_a = 1'b1;
          word_a = bin[p][8:2];
        end else if (!found_b && bin[p][8:2] != word_a) begin
          found_b = 1'b1;
          word_b = bin[p][8:2];
        end
      end
    end
    even_a_valid <= found_a;
    even_b_valid <= found_b;
    odd_valid <= found_odd;
    even_a_word <= word_a;
    even_b_word <= word_b;
    odd_word <= word_odd;
  end

  // Map the positions onto word slots
  cse_clock_gate u_slots_gate (
    .clk       (clk),
    .enable    (state == SLOTS),
    .test_en   (scan_enable),
    .gated_clk (slots_clk)
  );

  always_ff @(posedge slots_clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      for (int p = 0; p < 4; p++) begin
        logic hit;
        hit = bin_exists[p] && bin[p][1:0] == 2'(slot);
        even_a_map[slot][p] <= hit && even_a_valid && bin[p][8:2] == even_a_word;
        even_b_map[slot][p] <= hit && even_b_valid && bin[p][8:2] == even_b_word;
        odd_map[slot][p] <= hit && odd_valid && bin[p][8:2] == odd_word;
      end
    end
  end

  // Issue one beam, or one word group of a beam, a cycle
  // A bank writes back three cycles after its read, so the read of the next
  // beam of the same parity never meets that write.
  assign issue_last = issue_beam == 5'd31 && (issue_phase || !even_b_valid);

  always_ff @(posedge clk) begin
    if (state == SLOTS) begin
      issue_beam <= '0;
      issue_phase <= 1'b0;
    end else if (state == ISSUE) begin
      if (issue_phase || !even_b_valid) begin
        issue_beam <= issue_beam + 5'd1;
        issue_phase <= 1'b0;
      end else begin
        issue_phase <= 1'b1;
      end
    end
  end

  assign table_read = state == ISSUE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= '0;
    end else begin
      job_valid <= {job_valid[REQUEST-1:0], state == ISSUE};
    end
  end

  // Clock the job line and the delta pipeline only during an extraction
  cse_clock_gate u_datapath_gate (
    .clk       (clk),
    .enable    (extracting),
    .test_en   (scan_enable),
    .gated_clk (datapath_clk)
  );

  always_ff @(posedge datapath_clk) begin
    job_beam[0] <= issue_beam;
    for (int stage = 1; stage <= REQUEST; stage++) begin
      job_beam[stage] <= job_beam[stage-1];
    end
    job_phase <= {job_phase[STAGES-2:0], issue_phase};
    job_last <= {job_last[REQUEST-1:0], issue_last};
  end

  // Take the beam response from the middle of the table window
  assign window_beam = job_beam[1];
  assign response = table_response;

  // Rotate the response by the amplitude
  cse_multiplier #(.A_WIDTH(16), .B_WIDTH(8)) u_product_ii (.clk(datapath_clk), .a(amplitude_i), .b(response[15:8]), .product(product_ii));
  cse_multiplier #(.A_WIDTH(16), .B_WIDTH(8)) u_product_qq (.clk(datapath_clk), .a(amplitude_q), .b(response[7:0]), .product(product_qq));
  cse_multiplier #(.A_WIDTH(16), .B_WIDTH(8)) u_product_iq (.clk(datapath_clk), .a(amplitude_i), .b(response[7:0]), .product(product_iq));
  cse_multiplier #(.A_WIDTH(16), .B_WIDTH(8)) u_product_qi (.clk(datapath_clk), .a(amplitude_q), .b(response[15:8]), .product(product_qi));

  always_ff @(posedge datapath_clk) begin
    projection_i <= 25'(signed'(product_ii)) - 25'(signed'(product_qq));
    projection_q <= 25'(signed'(product_iq)) + 25'(signed'(product_qi));
  end

  // Multiply the projection by the offset
  cse_multiplier #(.A_WIDTH(25), .B_WIDTH(10)) u_scaled_i (.clk(datapath_clk), .a(projection_i), .b(offset_short), .product(scaled_i));
  cse_multiplier #(.A_WIDTH(25), .B_WIDTH(10)) u_scaled_q (.clk(datapath_clk), .a(projection_q), .b(offset_short), .product(scaled_q));

  // Hold P beside the product
  always_ff @(posedge datapath_clk) begin
    held_i <= projection_i;
    held_q <= projection_q;
  end

  // Weigh P for each position a cycle ahead of the sum, 3 P for the weight 192
  // The terms are inverted here for a cancel, so that the sum below starts
  // from flops.
  always_ff @(posedge datapath_clk) begin
    logic [25:0] triple_i;
    logic [25:0] triple_q;
    triple_i = 26'(signed'(held_i)) + {held_i, 1'b0};
    triple_q = 26'(signed'(held_q)) + {held_q, 1'b0};
    for (int p = 0; p < 4; p++) begin
      logic [31:0] weighted_i;
      logic [31:0] weighted_q;
      case (multiple[p])
        3'd1: begin
          weighted_i = {held_i[24], held_i, 6'd0};
          weighted_q = {held_q[24], held_q, 6'd0};
        end
        3'd2: begin
          weighted_i = {held_i, 7'd0};
          weighted_q = {held_q, 7'd0};
        end
        3'd3: begin
          weighted_i = {triple_i, 6'd0};
          weighted_q = {triple_q, 6'd0};
        end
        3'd4: begin
          weighted_i = {held_i[23:0], 8'd0};
          weighted_q = {held_q[23:0], 8'd0};
        end
        default: begin
          weighted_i = '0;
          weighted_q = '0;
        end
      endcase
      term_i[p] <= weighted_i ^ {32{!adding}};
      term_q[p] <= weighted_q ^ {32{!adding}};
      invert_i[p] <= adding ^ rising[p];
      invert_q[p] <= adding ^ rising[p];
    end
  end

  // Sum the weighted terms with the rounding, negated for a cancel
  // A cancel needs -((W + 8192) >>> 14), which equals (-W + 8191) >>> 14,
  // and -W comes from inverting both terms and adding one for each.
  always_ff @(posedge datapath_clk) begin
    for (int p = 0; p < 4; p++) begin
      /* verilator lint_off UNUSEDSIGNAL */
      logic [31:0] sum_i;
      logic [31:0] sum_q;
      /* verilator lint_on UNUSEDSIGNAL */
      sum_i = term_i[p] + (scaled_i[31:0] ^ {32{invert_i[p]}}) + 32'd8192 + 32'(invert_i[p]);
      sum_q = term_q[p] + (scaled_q[31:0] ^ {32{invert_q[p]}}) + 32'd8192 + 32'(invert_q[p]);
      delta[p] <= active[p] ? {sum_i[31:14], sum_q[31:14]} : 36'd0;
    end
  end

  // Route the deltas to their words
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      logic [35:0] even_value;
      logic [35:0] odd_value;
      even_value = '0;
      odd_value = '0;
      for (int p = 0; p < 4; p++) begin
        if (job_phase[STAGES-1] ? even_b_map[slot][p] : even_a_map[slot][p]) begin
          even_value = even_value | delta[p];
        end
        if (!job_phase[STAGES-1] && odd_map[slot][p]) begin
          odd_value = odd_value | delta[p];
        end
      end
      cancel_even_delta[36*slot +: 36] = even_value;
      cancel_odd_delta[36*slot +: 36] = odd_value;
    end
  end

  // Request the read-modify-write three cycles ahead of the deltas
  assign cancel_read = job_valid[REQUEST];
  assign cancel_beam = job_beam[REQUEST];
  assign cancel_even_valid = job_phase[REQUEST] ? even_b_valid : even_a_valid;
  assign cancel_even_word = job_phase[REQUEST] ? even_b_word : even_a_word;
  assign cancel_odd_valid = !job_phase[REQUEST] && odd_valid;
  assign cancel_odd_word = odd_word;
  assign cancel_last = job_last[REQUEST];

endmodule
