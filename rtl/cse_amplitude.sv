// Complex amplitude estimate

module cse_amplitude (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               start,
  input  logic signed [22:0] offset,
  input  logic [95:0]        peak_values,
  input  logic [47:0]        table_values,
  output logic               done,
  output logic [15:0]        amplitude_i,
  output logic [15:0]        amplitude_q,
  output logic               amplitude_clipped
);

  typedef enum logic [2:0] {
    IDLE,
    FEED,
    ACCUMULATE,
    SCALE,
    DECIDE,
    DIVIDE
  } state_t;

  state_t              state;
  logic [1:0]          feed_index;
  logic [2:0]          count;
  logic [2:0]          product_valid;

  logic [15:0]         bin_i;
  logic [15:0]         bin_q;
  logic [7:0]          response_i;
  logic [7:0]          response_q;
  logic [23:0]         product_ii;
  logic [23:0]         product_qq;
  logic [23:0]         product_iq;
  logic [23:0]         product_qi;
  logic [15:0]         square_i;
  logic [15:0]         square_q;
  logic signed [26:0]  numerator_i;
  logic signed [26:0]  numerator_q;
  logic [17:0]         denominator;

  logic [22:0]         offset_magnitude;
  logic signed [23:0]  factor;
  logic [40:0]         scaled;
  logic signed [40:0]  divisor_signed;
  logic [38:0]         divisor;
  logic [25:0]         numerator_magnitude_i;
  logic [25:0]         numerator_magnitude_q;
  logic                negative_i;
  logic                negative_q;
  logic                saturate_i;
  logic                saturate_q;
  logic                divide_start;
  logic                done_i;
  logic                done_q;
  logic                finished_i;
  logic                finished_q;
  logic [14:0]         quotient_i;
  logic [14:0]         quotient_q;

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
            state <= FEED;
          end
        end
        FEED: begin
          if (feed_index == 2'd2) begin
            state <= ACCUMULATE;
          end
        end
        ACCUMULATE: begin
          if (product_valid == '0) begin
            state <= SCALE;
          end
        end
        SCALE: begin
          if (count == 3'd3) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          if (divisor_signed == '0) begin
            state <= IDLE;
            done <= 1'b1;
          end else begin
            state <= DIVIDE;
          end
        end
        DIVIDE: begin
          if ((finished_i || done_i) && (finished_q || done_q)) begin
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

  always_ff @(posedge clk) begin
    if (state == FEED) begin
      feed_index <= feed_index + 2'd1;
    end else begin
      feed_index <= '0;
    end
    if (state == SCALE) begin
      count <= count + 3'd1;
    end else begin
      count <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= '0;
    end else begin
      product_valid <= {product_valid[1:0], state == FEED};
    end
  end

  // Feed one beam a cycle
  always_comb begin
    case (feed_index)
      2'd0: begin
        {bin_i, bin_q} = peak_values[31:0];
        {response_i, response_q} = table_values[15:0];
      end
      2'd1: begin
        {bin_i, bin_q} = peak_values[63:32];
        {response_i, response_q} = table_values[31:16];
      end
      default: begin
        {bin_i, bin_q} = peak_values[95:64];
        {response_i, response_q} = table_values[47:32];
      end
    endcase
  end

  cse_multiplier #(.A_WIDTH(16), .B_WIDTH(8)) u_product_ii (.clk(clk), .a(bin_i), .b(response_i), .product(product_ii));
  cse_multiplier #(.A_WIDTH(16), .B_WIDTH(8)) u_product_qq (.clk(clk), .a(bin_q), .b(response_q), .product(product_qq));
  cse_multiplier #(.A_WIDTH(16), .B_WIDTH(8)) u_product_iq (.clk(clk), .a(bin_q), .b(response_i), .product(product_iq));
  cse_multiplier #(.A_WIDTH(16), .B_WIDTH(8)) u_product_qi (.clk(clk), .a(bin_i), .b(response_q), .product(product_qi));
  cse_multiplier #(.A_WIDTH(8), .B_WIDTH(8)) u_square_i (.clk(clk), .a(response_i), .b(response_i), .product(square_i));
  cse_multiplier #(.A_WIDTH(8), .B_WIDTH(8)) u_square_q (.clk(clk), .a(response_q), .b(response_q), .product(square_q));

  // Sum over the beams
  always_ff @(posedge clk) begin
    if (state == FEED && feed_index == 2'd0) begin
      numerator_i <= '0;
      numerator_q <= '0;
      denominator <= '0;
    end else if (product_valid[1]) begin
      numerator_i <= numerator_i + 27'(signed'(product_ii)) + 27'(signed'(product_qq));
      numerator_q <= numerator_q + 27'(signed'(product_iq)) - 27'(signed'(product_qi));
      denominator <= denominator + 18'(square_i) + 18'(square_q);
    end
  end

  // Scale the denominator by the triangle loss
  always_ff @(posedge clk) begin
    offset_magnitude <= offset[22] ? 23'(-offset) : offset;
    factor <= 24'sd128 - 24'(signed'({1'b0, offset_magnitude}));
  end

  cse_multiplier #(
    .A_WIDTH  (24),
    .B_WIDTH  (17),
    .A_SIGNED (1'b1),
    .B_SIGNED (1'b0)
  ) u_scale (
    .clk     (clk),
    .a       (factor),
    .b       (denominator[16:0]),
    .product (scaled)
  );

  assign divisor_signed = signed'(scaled);

  // Settle signs and saturation before dividing
  always_ff @(posedge clk) begin
    if (state == DECIDE) begin
      divisor <= divisor_signed[40] ? 39'(-divisor_signed) : divisor_signed[38:0];
      numerator_magnitude_i <= numerator_i[26] ? 26'(-numerator_i) : numerator_i[25:0];
      numerator_magnitude_q <= numerator_q[26] ? 26'(-numerator_q) : numerator_q[25:0];
      negative_i <= numerator_i[26] ^ divisor_signed[40];
      negative_q <= numerator_q[26] ^ divisor_signed[40];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divide_start <= 1'b0;
    end else begin
      divide_start <= state == DECIDE && divisor_signed != '0;
    end
  end

  assign saturate_i = {14'd0, numerator_magnitude_i} >= {divisor, 1'b0};
  assign saturate_q = {14'd0, numerator_magnitude_q} >= {divisor, 1'b0};

  cse_divider #(
    .DIVIDEND_WIDTH (40),
    .DIVISOR_WIDTH  (39),
    .QUOTIENT_WIDTH (15)
  ) u_divider_i (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (divide_start && !saturate_i),
    .dividend ({numerator_magnitude_i, 14'd0}),
    .divisor  (divisor),
    .done     (done_i),
    .quotient (quotient_i)
  );

  cse_divider #(
    .DIVIDEND_WIDTH (40),
    .DIVISOR_WIDTH  (39),
    .QUOTIENT_WIDTH (15)
  ) u_divider_q (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (divide_start && !saturate_q),
    .dividend ({numerator_magnitude_q, 14'd0}),
    .divisor  (divisor),
    .done     (done_q),
    .quotient (quotient_q)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished_i <= 1'b0;
      finished_q <= 1'b0;
    end else if (state == DECIDE) begin
      finished_i <= 1'b0;
      finished_q <= 1'b0;
    end else if (divide_start) begin
      finished_i <= saturate_i;
      finished_q <= saturate_q;
    end else begin
      finished_i <= finished_i || done_i;
      finished_q <= finished_q || done_q;
    end
  end

  // Apply sign and saturation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      amplitude_i <= '0;
      amplitude_q <= '0;
      amplitude_clipped <= 1'b0;
    end else if (state == DECIDE && divisor_signed == '0) begin
      amplitude_i <= '0;
      amplitude_q <= '0;
      amplitude_clipped <= 1'b1;
    end else if (state == DIVIDE && (finished_i || done_i) && (finished_q || done_q)) begin
      amplitude_clipped <= 1'b0;
      if (saturate_i) begin
        amplitude_i <= negative_i ? 16'h8000 : 16'h7fff;
      end else begin
        amplitude_i <= negative_i ? 16'(-{1'b0, quotient_i}) : {1'b0, quotient_i};
      end
      if (saturate_q) begin
        amplitude_q <= negative_q ? 16'h8000 : 16'h7fff;
      end else begin
        amplitude_q <= negative_q ? 16'(-{1'b0, quotient_q}) : {1'b0, quotient_q};
      end
    end
  end

endmodule
