// Angle search against the beam table

module cse_angle (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,
  input  logic         extracting,

  input  logic         start,
  input  logic [4:0]   peak_beam,
  input  logic [8:0]   peak_bin,
  input  logic [7:0]   centre,
  output logic         done,
  output logic [7:0]   angle,
  output logic [95:0]  peak_values,
  output logic [47:0]  table_values,

  output logic         bin_read,
  output logic [4:0]   bin_beam,
  output logic [8:0]   bin_index,
  output logic [2:0]   bin_tag,
  input  logic         bin_grant,
  input  logic         bin_result_valid,
  input  logic [2:0]   bin_result_tag,
  input  logic [31:0]  bin_result_data,

  output logic         table_read,
  output logic [7:0]   table_angle,
  input  logic         table_data_valid,
  output logic [4:0]   window_beam,
  input  logic [47:0]  table_window
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    COLLECT,
    ABSOLUTE,
    MAGNITUDE,
    SWEEP,
    DRAIN,
    REREAD
  } state_t;

  localparam int DRAIN_CYCLES = 9;

  state_t       state;
  logic [4:0]   beam;
  logic [8:0]   bin;
  logic [3:0]   exists;
  logic [1:0]   read_index;
  logic         absolute_step;
  logic         magnitude_step;
  logic [2:0]   arrived;
  logic [15:0]  magnitude_i [3];
  logic [15:0]  magnitude_q [3];
  logic [16:0]  weight [3];
  logic [7:0]   last_angle;
  logic [3:0]   drain_count;
  logic         rereading;

  logic [1:0]   request_valid;
  logic [7:0]   request_angle [2];
  logic         select_valid;
  logic [7:0]   select_angle;
  logic [15:0]  response [3];
  logic         response_valid;
  logic [7:0]   response_angle;
  logic [8:0]   response_magnitude [3];
  logic [3:0]   product_valid;
  logic [7:0]   product_angle [4];
  logic [25:0]  product [3];
  logic [26:0]  pair_score;
  logic [25:0]  last_product;
  logic [27:0]  score;
  logic         best_found;
  logic [27:0]  best_score;

  logic         value_arrives;
  logic         peak_clk;
  logic         values_clk;
  logic         absolute_clk;
  logic         weight_clk;
  logic         response_clk;
  logic         datapath_clk;
  logic         best_clk;

  // Step through the search
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= READ;
          end
        end
        READ: begin
          if (read_index == 2'd2 && (bin_grant || !exists[2])) begin
            state <= COLLECT;
          end
        end
        COLLECT: begin
          if (arrived == exists[2:0]) begin
            state <= ABSOLUTE;
          end
        end
        ABSOLUTE: begin
          state <= MAGNITUDE;
        end
        MAGNITUDE: begin
          state <= SWEEP;
        end
        SWEEP: begin
          if (table_angle == last_angle) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drain_count == 4'(DRAIN_CYCLES)) begin
            state <= REREAD;
          end
        end
        REREAD: begin
          if (select_valid && rereading) begin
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

  // Latch the peak
  cse_clock_gate u_peak_gate (
    .clk       (clk),
    .enable    (start),
    .test_en   (scan_enable),
    .gated_clk (peak_clk)
  );

  always_ff @(posedge peak_clk) begin
    beam <= peak_beam;
    bin <= peak_bin;
    exists <= {1'b0, peak_beam != 5'd31, 1'b1, peak_beam != 5'd0};
    last_angle <= centre > 8'd240 ? 8'd255 : centre + 8'd15;
  end

  // Read bin k of the three beams
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      read_index <= '0;
    end else if (state == READ && read_index != 2'd2 && (bin_grant || !exists[read_index])) begin
      read_index <= read_index + 2'd1;
    end
  end

  assign bin_read = state == READ && exists[read_index];
  assign bin_beam = 5'(beam + 5'(read_index) - 5'd1);
  assign bin_index = bin;
  assign bin_tag = {1'b1, read_index};

  assign value_arrives = bin_result_valid && bin_result_tag[2] && bin_result_tag[1:0] != 2'd3;

  cse_clock_gate u_values_gate (
    .clk       (clk),
    .enable    ((state == READ && read_index == 2'd0) || value_arrives),
    .test_en   (scan_enable),
    .gated_clk (values_clk)
  );

  always_ff @(posedge values_clk) begin
    if (state == READ && read_index == 2'd0) begin
      arrived <= '0;
      peak_values <= '0;
    end else begin
      arrived[bin_result_tag[1:0]] <= 1'b1;
      // Write each beam's field at a constant offset, because a variable
      // offset on the left reads back wrongly from the mutant reader's output.
      for (int j = 0; j < 3; j++) begin
        if (bin_result_tag[1:0] == 2'(j)) begin
          peak_values[32*j +: 32] <= bin_result_data;
        end
      end
    end
  end

  // Flag the two fixed steps from flops of their own
  // The magnitude and weight registers are wide, so their enables come from
  // these copies of the sequence and not from a decode of the state.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      absolute_step <= 1'b0;
      magnitude_step <= 1'b0;
    end else begin
      absolute_step <= state == COLLECT && arrived == exists[2:0];
      magnitude_step <= absolute_step;
    end
  end

  // Weigh each beam by its bin magnitude
  cse_clock_gate u_absolute_gate (
    .clk       (clk),
    .enable    (absolute_step),
    .test_en   (scan_enable),
    .gated_clk (absolute_clk)
  );

  always_ff @(posedge absolute_clk) begin
    for (int j = 0; j < 3; j++) begin
      logic [15:0] value_i;
      logic [15:0] value_q;
      value_i = peak_values[32*j+16 +: 16];
      value_q = peak_values[32*j +: 16];
      magnitude_i[j] <= value_i[15] ? 16'(~value_i + 16'd1) : value_i;
      magnitude_q[j] <= value_q[15] ? 16'(~value_q + 16'd1) : value_q;
    end
  end

  cse_clock_gate u_weight_gate (
    .clk       (clk),
    .enable    (magnitude_step),
    .test_en   (scan_enable),
    .gated_clk (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    for (int j = 0; j < 3; j++) begin
      if (magnitude_i[j] >= magnitude_q[j]) begin
        weight[j] <= {magnitude_i[j], 1'b0} + {1'b0, magnitude_q[j]};
      end else begin
        weight[j] <= {magnitude_q[j], 1'b0} + {1'b0, magnitude_i[j]};
      end
    end
  end

  // Request one table angle a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_angle <= '0;
    end else if (magnitude_step) begin
      table_angle <= centre < 8'd16 ? 8'd0 : centre - 8'd16;
    end else if (state == SWEEP) begin
      table_angle <= table_angle + 8'd1;
    end else if (state == DRAIN) begin
      table_angle <= angle;
    end
  end

  always_ff @(posedge clk) begin
    if (state == DRAIN) begin
      drain_count <= drain_count + 4'd1;
    end else begin
      drain_count <= '0;
    end
  end

  assign table_read = state == SWEEP || (state == REREAD && !rereading);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rereading <= 1'b0;
    end else if (state == REREAD) begin
      rereading <= 1'b1;
    end else begin
      rereading <= 1'b0;
    end
  end

  // Follow the table latency
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= '0;
      select_valid <= 1'b0;
      response_valid <= 1'b0;
      product_valid <= '0;
    end else begin
      request_valid <= {request_valid[0], table_read};
      select_valid <= request_valid[1] && table_data_valid;
      response_valid <= select_valid && state != REREAD;
      product_valid <= {product_valid[2:0], response_valid};
    end
  end

  // Clock the score pipeline only during an extraction
  cse_clock_gate u_datapath_gate (
    .clk       (clk),
    .enable    (extracting),
    .test_en   (scan_enable),
    .gated_clk (datapath_clk)
  );

  always_ff @(posedge datapath_clk) begin
    request_angle[0] <= table_angle;
    request_angle[1] <= request_angle[0];
    select_angle <= request_angle[1];
    response_angle <= select_angle;
    product_angle[0] <= response_angle;
    product_angle[1] <= product_angle[0];
    product_angle[2] <= product_angle[1];
    product_angle[3] <= product_angle[2];
  end

  // Take the three beams around the peak, zero where a beam does not exist
  assign window_beam = beam;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      response[j] = table_window[16*j +: 16];
    end
  end

  cse_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (state == REREAD && select_valid),
    .test_en   (scan_enable),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    table_values <= {response[2], response[1], response[0]};
  end

  // Form the table magnitudes
  always_ff @(posedge datapath_clk) begin
    for (int j = 0; j < 3; j++) begin
      logic [7:0] value_i;
      logic [7:0] value_q;
      logic [7:0] absolute_i;
      logic [7:0] absolute_q;
      value_i = response[j][15:8];
      value_q = response[j][7:0];
      absolute_i = value_i[7] ? 8'(~value_i + 8'd1) : value_i;
      absolute_q = value_q[7] ? 8'(~value_q + 8'd1) : value_q;
      if (absolute_i >= absolute_q) begin
        response_magnitude[j] <= {absolute_i, 1'b0} + {1'b0, absolute_q};
      end else begin
        response_magnitude[j] <= {absolute_q, 1'b0} + {1'b0, absolute_i};
      end
    end
  end

  // Multiply by the bin weights
  for (genvar j = 0; j < 3; j++) begin : g_product
    cse_multiplier #(
      .A_WIDTH  (17),
      .B_WIDTH  (9),
      .A_SIGNED (1'b0),
      .B_SIGNED (1'b0)
    ) u_multiplier (
      .clk     (datapath_clk),
      .a       (weight[j]),
      .b       (response_magnitude[j]),
      .product (product[j])
    );
  end

  // Sum the three products in two steps
  always_ff @(posedge datapath_clk) begin
    pair_score <= 27'(product[0]) + 27'(product[1]);
    last_product <= product[2];
    score <= 28'(pair_score) + 28'(last_product);
  end

  // Keep the best score, lowest angle on ties
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_found <= 1'b0;
    end else if (start) begin
      best_found <= 1'b0;
    end else if (product_valid[3]) begin
      best_found <= 1'b1;
    end
  end

  // Open the gate for every score and leave the compare to the register,
  // because the 28-bit compare is too deep for a gate enable.
  cse_clock_gate u_best_gate (
    .clk       (clk),
    .enable    (product_valid[3]),
    .test_en   (scan_enable),
    .gated_clk (best_clk)
  );

  always_ff @(posedge best_clk) begin
    if (!best_found || score > best_score) begin
      best_score <= score;
      angle <= product_angle[3];
    end
  end

endmodule
