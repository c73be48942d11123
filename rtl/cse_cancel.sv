// Path cancel and re-add

module cse_cancel (
  input  logic               clk,
  input  logic               rst_n,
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
  input  logic [511:0]       table_data,
  input  logic               table_data_valid,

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

  state_t              state;
  logic                adding;
  logic [8:0]          centre_bin;
  logic signed [22:0]  offset;
  logic [15:0]         amplitude_i;
  logic [15:0]         amplitude_q;

  logic signed [24:0]  distance [4];
  logic [7:0]          weight [4];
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
  logic [STAGES-2:0]   job_valid;
  logic [4:0]          job_beam [STAGES-1];
  logic [STAGES-1:0]   job_phase;
  logic [STAGES-2:0]   job_last;

  logic [15:0]         response;
  logic [23:0]         product_ii;
  logic [23:0]         product_qq;
  logic [23:0]         product_iq;
  logic [23:0]         product_qi;
  logic signed [24:0]  projection_i;
  logic signed [24:0]  projection_q;
  logic [32:0]         weighted_i [4];
  logic [32:0]         weighted_q [4];
  logic [35:0]         delta [4];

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

  // Latch the path
  always_ff @(posedge clk) begin
    if (start) begin
      adding <= add;
      centre_bin <= path_bin;
      offset <= path_offset;
      table_angle <= path_angle;
      amplitude_i <= path_amplitude_i;
      amplitude_q <= path_amplitude_q;
    end
  end

  // Place four bin positions around the peak, the window that holds every nonzero weight
  always_ff @(posedge clk) begin
    if (state == OFFSETS) begin
      for (int p = 0; p < 4; p++) begin
        logic signed [2:0] shift;
        logic signed [10:0] wide;
        shift = 3'(p) + (offset > 0 ? -3'sd1 : -3'sd2);
        distance[p] <= 25'(shift) * 25'sd64 - 25'(offset);
        wide = 11'({2'b00, centre_bin}) + 11'(shift);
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
  end

  // Form the triangle weights
  always_ff @(posedge clk) begin
    if (state == WEIGHTS) begin
      for (int p = 0; p < 4; p++) begin
        logic [24:0] magnitude;
        magnitude = distance[p][24] ? 25'(-distance[p]) : distance[p];
        weight[p] <= magnitude >= 25'd128 ? 8'd0 : 8'(25'd128 - magnitude);
      end
    end
  end

  // Sort the bins into at most three words
  always_ff @(posedge clk) begin
    if (state == WORDS) begin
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
  end

  // Map the positions onto word slots
  always_ff @(posedge clk) begin
    if (state == SLOTS) begin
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
  end

  // Issue one beam, or one word group of a beam, a cycle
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
      job_valid <= {job_valid[STAGES-3:0], state == ISSUE};
    end
  end

  always_ff @(posedge clk) begin
    job_beam[0] <= issue_beam;
    for (int stage = 1; stage < STAGES - 1; stage++) begin
      job_beam[stage] <= job_beam[stage-1];
    end
    job_phase <= {job_phase[STAGES-2:0], issue_phase};
    job_last <= {job_last[STAGES-3:0], issue_last};
  end

  // Select the beam response
  always_ff @(posedge clk) begin
    response <= table_data_valid ? table_data[16*job_beam[1] +: 16] : 16'd0;
  end

  // Rotate the response by the amplitude
  cse_multiplier #(.A_WIDTH(16), .B_WIDTH(8)) u_product_ii (.clk(clk), .a(amplitude_i), .b(response[15:8]), .product(product_ii));
  cse_multiplier #(.A_WIDTH(16), .B_WIDTH(8)) u_product_qq (.clk(clk), .a(amplitude_q), .b(response[7:0]), .product(product_qq));
  cse_multiplier #(.A_WIDTH(16), .B_WIDTH(8)) u_product_iq (.clk(clk), .a(amplitude_i), .b(response[7:0]), .product(product_iq));
  cse_multiplier #(.A_WIDTH(16), .B_WIDTH(8)) u_product_qi (.clk(clk), .a(amplitude_q), .b(response[15:8]), .product(product_qi));

  always_ff @(posedge clk) begin
    projection_i <= 25'(signed'(product_ii)) - 25'(signed'(product_qq));
    projection_q <= 25'(signed'(product_iq)) + 25'(signed'(product_qi));
  end

  // Weigh each position
  for (genvar p = 0; p < 4; p++) begin : g_weight
    cse_multiplier #(
      .A_WIDTH  (25),
      .B_WIDTH  (8),
      .A_SIGNED (1'b1),
      .B_SIGNED (1'b0)
    ) u_weighted_i (
      .clk     (clk),
      .a       (projection_i),
      .b       (weight[p]),
      .product (weighted_i[p])
    );

    cse_multiplier #(
      .A_WIDTH  (25),
      .B_WIDTH  (8),
      .A_SIGNED (1'b1),
      .B_SIGNED (1'b0)
    ) u_weighted_q (
      .clk     (clk),
      .a       (projection_q),
      .b       (weight[p]),
      .product (weighted_q[p])
    );
  end

  // Round, then negate for a cancel
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      /* verilator lint_off UNUSEDSIGNAL */
      logic [32:0] rounded_i;
      logic [32:0] rounded_q;
      /* verilator lint_on UNUSEDSIGNAL */
      logic signed [17:0] step_i;
      logic signed [17:0] step_q;
      rounded_i = weighted_i[p] + 33'd8192;
      rounded_q = weighted_q[p] + 33'd8192;
      step_i = rounded_i[31:14];
      step_q = rounded_q[31:14];
      delta[p] <= adding ? {step_i, step_q} : {18'(-step_i), 18'(-step_q)};
    end
  end

  // Route the deltas to their words
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      logic [35:0] even_value;
      logic [35:0] odd_value;
      even_value = '0;
      odd_value = '0;
      for (int p = 0; p < 4; p++) begin
        if (job_phase[8] ? even_b_map[slot][p] : even_a_map[slot][p]) begin
          even_value = even_value | delta[p];
        end
        if (!job_phase[8] && odd_map[slot][p]) begin
          odd_value = odd_value | delta[p];
        end
      end
      cancel_even_delta[36*slot +: 36] <= even_value;
      cancel_odd_delta[36*slot +: 36] <= odd_value;
    end
  end

  // Request the read-modify-write two cycles ahead of the deltas
  assign cancel_read = job_valid[7];
  assign cancel_beam = job_beam[7];
  assign cancel_even_valid = job_phase[7] ? even_b_valid : even_a_valid;
  assign cancel_even_word = job_phase[7] ? even_b_word : even_a_word;
  assign cancel_odd_valid = !job_phase[7] && odd_valid;
  assign cancel_odd_word = odd_word;
  assign cancel_last = job_last[7];

endmodule
