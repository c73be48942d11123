// Delay offset interpolation

module cse_interp (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_enable,
  input  logic [9:0]         cfg_span,
  input  logic               cfg_circular,

  input  logic               start,
  input  logic [4:0]         peak_beam,
  input  logic [8:0]         peak_bin,
  output logic               done,
  output logic signed [22:0] offset,
  output logic               offset_clipped,

  output logic               bin_read,
  output logic [4:0]         bin_beam,
  output logic [8:0]         bin_index,
  output logic [2:0]         bin_tag,
  input  logic               bin_result_valid,
  input  logic [2:0]         bin_result_tag,
  input  logic [31:0]        bin_result_data
);

  typedef enum logic [3:0] {
    IDLE,
    READ_MINUS,
    READ_CENTRE,
    READ_PLUS,
    COLLECT,
    ABSOLUTE,
    MAGNITUDE,
    DENOMINATOR,
    DECIDE,
    DIVIDE
  } state_t;

  state_t             state;
  logic [4:0]         beam;
  logic [8:0]         minus_bin;
  logic [8:0]         centre_bin;
  logic [8:0]         plus_bin;
  logic               minus_exists;
  logic               plus_exists;
  logic [2:0]         arrived;
  logic [31:0]        value [3];
  logic               absolute_step;
  logic               magnitude_step;
  logic               denominator_step;
  logic [15:0]        magnitude_i [3];
  logic [15:0]        magnitude_q [3];
  logic [16:0]        magnitude [3];
  logic [2:0]         saturated;
  logic signed [20:0] denominator;
  logic signed [17:0] difference;
  logic [22:0]        dividend;
  logic               divide_start;
  logic               divide_done;
  logic [21:0]        quotient;
  logic [9:0]         minus_wide;
  logic [9:0]         plus_wide;
  logic               value_arrives;
  logic               peak_clk;
  logic               values_clk;
  logic               absolute_clk;
  logic               magnitude_clk;
  logic               difference_clk;
  logic               offset_clk;

  // Find the neighbours
  assign minus_wide = {1'b0, peak_bin} - 10'd1;
  assign plus_wide = {1'b0, peak_bin} + 10'd1;

  cse_clock_gate u_peak_gate (
    .clk       (clk),
    .enable    (start),
    .test_en   (scan_enable),
    .gated_clk (peak_clk)
  );

  always_ff @(posedge peak_clk) begin
    beam <= peak_beam;
    centre_bin <= peak_bin;
    if (cfg_circular) begin
      minus_bin <= minus_wide[9] ? 9'(cfg_span - 10'd1) : minus_wide[8:0];
      plus_bin <= plus_wide == cfg_span ? 9'd0 : plus_wide[8:0];
      minus_exists <= 1'b1;
      plus_exists <= 1'b1;
    end else begin
      minus_bin <= minus_wide[8:0];
      plus_bin <= plus_wide[8:0];
      minus_exists <= !minus_wide[9];
      plus_exists <= plus_wide < cfg_span;
    end
  end

  // Step through the estimate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= READ_MINUS;
          end
        end
        READ_MINUS: begin
          state <= READ_CENTRE;
        end
        READ_CENTRE: begin
          state <= READ_PLUS;
        end
        READ_PLUS: begin
          state <= COLLECT;
        end
        COLLECT: begin
          if (arrived == {plus_exists, 1'b1, minus_exists}) begin
            state <= ABSOLUTE;
          end
        end
        ABSOLUTE: begin
          state <= MAGNITUDE;
        end
        MAGNITUDE: begin
          state <= DENOMINATOR;
        end
        DENOMINATOR: begin
          state <= DECIDE;
        end
        DECIDE: begin
          if (divide_start) begin
            state <= DIVIDE;
          end else begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
        DIVIDE: begin
          if (divide_done) begin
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

  // Read the peak and its neighbours
  always_comb begin
    bin_read = 1'b0;
    bin_beam = beam;
    bin_index = centre_bin;
    bin_tag = 3'd1;
    case (state)
      READ_MINUS: begin
        bin_read = minus_exists;
        bin_index = minus_bin;
        bin_tag = 3'd0;
      end
      READ_CENTRE: begin
        bin_read = 1'b1;
      end
      READ_PLUS: begin
        bin_read = plus_exists;
        bin_index = plus_bin;
        bin_tag = 3'd2;
      end
      default: begin
      end
    endcase
  end

  // Collect the values
  // Flag the fixed steps from flops of their own
  // The magnitude registers are wide, so their enables come from these
  // copies of the sequence and not from a decode of the state.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      absolute_step <= 1'b0;
      magnitude_step <= 1'b0;
      denominator_step <= 1'b0;
    end else begin
      absolute_step <= state == COLLECT && arrived == {plus_exists, 1'b1, minus_exists};
      magnitude_step <= absolute_step;
      denominator_step <= magnitude_step;
    end
  end

  assign value_arrives = bin_result_valid && bin_result_tag[2] == 1'b0 && bin_result_tag[1:0] != 2'd3;

  cse_clock_gate u_values_gate (
    .clk       (clk),
    .enable    (state == READ_MINUS || value_arrives),
    .test_en   (scan_enable),
    .gated_clk (values_clk)
  );

  always_ff @(posedge values_clk) begin
    if (state == READ_MINUS) begin
      arrived <= '0;
    end else begin
      arrived[bin_result_tag[1:0]] <= 1'b1;
      value[bin_result_tag[1:0]] <= bin_result_data;
    end
  end

  // Form magnitudes and saturation flags
  cse_clock_gate u_absolute_gate (
    .clk       (clk),
    .enable    (absolute_step),
    .test_en   (scan_enable),
    .gated_clk (absolute_clk)
  );

  always_ff @(posedge absolute_clk) begin
    for (int i = 0; i < 3; i++) begin
      magnitude_i[i] <= value[i][31] ? 16'(~value[i][31:16] + 16'd1) : value[i][31:16];
      magnitude_q[i] <= value[i][15] ? 16'(~value[i][15:0] + 16'd1) : value[i][15:0];
    end
  end

  cse_clock_gate u_magnitude_gate (
    .clk       (clk),
    .enable    (magnitude_step),
    .test_en   (scan_enable),
    .gated_clk (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk) begin
    for (int i = 0; i < 3; i++) begin
      if (magnitude_i[i] >= magnitude_q[i]) begin
        magnitude[i] <= {magnitude_i[i], 1'b0} + {1'b0, magnitude_q[i]};
      end else begin
        magnitude[i] <= {magnitude_q[i], 1'b0} + {1'b0, magnitude_i[i]};
      end
      saturated[i] <= magnitude_i[i] >= 16'd16383 || magnitude_q[i] >= 16'd16383;
    end
  end

  cse_clock_gate u_difference_gate (
    .clk       (clk),
    .enable    (denominator_step),
    .test_en   (scan_enable),
    .gated_clk (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    denominator <= 21'({magnitude[1], 2'b00}) - 21'({magnitude[0], 1'b0}) - 21'({magnitude[2], 1'b0});
    difference <= 18'(magnitude[2]) - 18'(magnitude[0]);
  end

  // Decide between a division and a fixed offset
  always_comb begin
    divide_start = 1'b0;
    if (state == DECIDE && minus_exists && plus_exists && denominator > 0 && saturated == 3'b000) begin
      divide_start = 1'b1;
    end
  end

  assign dividend = {difference[17] ? 17'(-difference) : difference[16:0], 6'd0};

  cse_divider #(
    .DIVIDEND_WIDTH (23),
    .DIVISOR_WIDTH  (19),
    .QUOTIENT_WIDTH (22)
  ) u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .start       (divide_start),
    .dividend    (dividend),
    .divisor     (denominator[18:0]),
    .done        (divide_done),
    .quotient    (quotient)
  );

  // Hold the offset
  // The gate opens for the whole decision cycle and the division's last
  // cycle, because the choice between the two needs the denominator compare,
  // which is too deep for a gate enable.
  cse_clock_gate u_offset_gate (
    .clk       (clk),
    .enable    (!rst_n || state == DECIDE || divide_done),
    .test_en   (scan_enable),
    .gated_clk (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    if (!rst_n) begin
      offset <= '0;
      offset_clipped <= 1'b0;
    end else if (state == DECIDE && !divide_start) begin
      offset <= '0;
      if (!minus_exists) begin
        offset_clipped <= saturated[1] || saturated[2];
      end else if (!plus_exists) begin
        offset_clipped <= saturated[1] || saturated[0];
      end else begin
        offset_clipped <= 1'b1;
      end
    end else if (state == DIVIDE && divide_done) begin
      offset <= difference[17] ? -23'(signed'({1'b0, quotient})) : 23'(signed'({1'b0, quotient}));
      offset_clipped <= 1'b0;
    end
  end

endmodule
