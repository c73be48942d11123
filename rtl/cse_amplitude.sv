// Complex amplitude estimate

module cse_amplitude (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_enable,
  input  logic               extracting,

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
    PRODUCTS,
    SCALE,
    DECIDE,
    DIVIDE,
    FINISH
  } state_t;

  // Destinations of the products
  localparam logic [2:0] ADD_I = 3'd1;
  localparam logic [2:0] ADD_Q = 3'd2;
  localparam logic [2:0] SUBTRACT_Q = 3'd3;
  localparam logic [2:0] ADD_DENOMINATOR = 3'd4;
  localparam logic [2:0] DIVISOR_LOW = 3'd5;
  localparam logic [2:0] DIVISOR_HIGH = 3'd6;

  state_t              state;
  logic [4:0]          step;
  logic                second;
  logic [2:0]          route;
  logic [2:0]          route_line [3];

  logic [15:0]         bin_i;
  logic [15:0]         bin_q;
  logic [7:0]          response_i;
  logic [7:0]          response_q;
  logic [15:0]         factor_a;
  logic [17:0]         factor_b;
  logic [15:0]         operand_a;
  logic [17:0]         operand_b;
  logic [33:0]         product;

  logic signed [26:0]  numerator_i;
  logic signed [26:0]  numerator_q;
  logic [17:0]         denominator;
  logic [22:0]         offset_magnitude;
  logic signed [23:0]  triangle;
  logic signed [40:0]  divisor_signed;

  logic [38:0]         divisor;
  logic [25:0]         numerator_magnitude;
  logic                negative;
  logic                compare_start;
  logic                too_large;
  logic                saturate;
  logic                divide_start;
  logic                divide_done;
  logic [14:0]         quotient;
  logic [15:0]         result;

  logic                datapath_clk;
  logic                sums_clk;
  logic                decide_clk;
  logic                result_clk;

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
            state <= PRODUCTS;
          end
        end
        PRODUCTS: begin
          if (step == 5'd17) begin
            state <= SCALE;
          end
        end
        SCALE: begin
          if (step == 5'd7) begin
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
          if (saturate || divide_done) begin
            state <= second ? FINISH : DECIDE;
          end
        end
        FINISH: begin
          state <= IDLE;
          done <= 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == PRODUCTS && step != 5'd17) begin
      step <= step + 5'd1;
    end else if (state == SCALE) begin
      step <= step + 5'd1;
    end else begin
      step <= '0;
    end
    if (state == IDLE) begin
      second <= 1'b0;
    end else if (state == DIVIDE && (saturate || divide_done)) begin
      second <= 1'b1;
    end
  end

  // Feed one product a cycle, six for each beam, then the divisor in two
  // halves of the triangle factor once the last square has been summed
  always_comb begin
    logic [1:0] beam;
    beam = step < 5'd6 ? 2'd0 : (step < 5'd12 ? 2'd1 : 2'd2);
    case (beam)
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
    factor_a = bin_i;
    factor_b = 18'(signed'(response_i));
    route = ADD_I;
    if (state == SCALE) begin
      factor_b = denominator;
      if (step == 5'd3) begin
        factor_a = {4'd0, triangle[11:0]};
        route = DIVISOR_LOW;
      end else begin
        factor_a = 16'(signed'(triangle[23:12]));
        route = step == 5'd4 ? DIVISOR_HIGH : 3'd0;
      end
    end else if (state != PRODUCTS) begin
      route = 3'd0;
    end else begin
      case (step % 5'd6)
        5'd0: begin
          factor_a = bin_i;
          factor_b = 18'(signed'(response_i));
          route = ADD_I;
        end
        5'd1: begin
          factor_a = bin_q;
          factor_b = 18'(signed'(response_q));
          route = ADD_I;
        end
        5'd2: begin
          factor_a = bin_q;
          factor_b = 18'(signed'(response_i));
          route = ADD_Q;
        end
        5'd3: begin
          factor_a = bin_i;
          factor_b = 18'(signed'(response_q));
          route = SUBTRACT_Q;
        end
        5'd4: begin
          factor_a = 16'(signed'(response_i));
          factor_b = 18'(signed'(response_i));
          route = ADD_DENOMINATOR;
        end
        default: begin
          factor_a = 16'(signed'(response_q));
          factor_b = 18'(signed'(response_q));
          route = ADD_DENOMINATOR;
        end
      endcase
    end
  end

  // Clock the products and the triangle factor only during an extraction
  cse_clock_gate u_datapath_gate (
    .clk       (clk),
    .enable    (extracting),
    .test_en   (scan_enable),
    .gated_clk (datapath_clk)
  );

  always_ff @(posedge datapath_clk) begin
    operand_a <= factor_a;
    operand_b <= factor_b;
    route_line[0] <= route;
    route_line[1] <= route_line[0];
    route_line[2] <= route_line[1];
  end

  cse_multiplier #(
    .A_WIDTH (16),
    .B_WIDTH (18)
  ) u_multiplier (
    .clk     (datapath_clk),
    .a       (operand_a),
    .b       (operand_b),
    .product (product)
  );

  // Sum over the beams
  cse_clock_gate u_sums_gate (
    .clk       (clk),
    .enable    (start || route_line[2] != 3'd0),
    .test_en   (scan_enable),
    .gated_clk (sums_clk)
  );

  always_ff @(posedge sums_clk) begin
    if (start) begin
      numerator_i <= '0;
      numerator_q <= '0;
      denominator <= '0;
    end else begin
      case (route_line[2])
        ADD_I: begin
          numerator_i <= numerator_i + 27'(signed'(product[23:0]));
        end
        ADD_Q: begin
          numerator_q <= numerator_q + 27'(signed'(product[23:0]));
        end
        SUBTRACT_Q: begin
          numerator_q <= numerator_q - 27'(signed'(product[23:0]));
        end
        ADD_DENOMINATOR: begin
          denominator <= denominator + product[17:0];
        end
        DIVISOR_LOW: begin
          divisor_signed <= 41'(signed'(product));
        end
        DIVISOR_HIGH: begin
          divisor_signed <= divisor_signed + {product[28:0], 12'd0};
        end
        default: begin
        end
      endcase
    end
  end

  // Scale the denominator by the triangle loss
  always_ff @(posedge datapath_clk) begin
    offset_magnitude <= offset[22] ? 23'(-offset) : offset;
    triangle <= 24'sd128 - 24'(signed'({1'b0, offset_magnitude}));
  end

  // Settle sign and saturation, then divide, I first
  // A numerator of at least twice the divisor gives a quotient of 32,768 or
  // more, which saturates, so the divider needs only 15 steps.
  cse_clock_gate u_decide_gate (
    .clk       (clk),
    .enable    (state == DECIDE),
    .test_en   (scan_enable),
    .gated_clk (decide_clk)
  );

  always_ff @(posedge decide_clk) begin
    logic signed [26:0] numerator;
    numerator = second ? numerator_q : numerator_i;
    divisor <= divisor_signed[40] ? 39'(-divisor_signed) : divisor_signed[38:0];
    numerator_magnitude <= numerator[26] ? 26'(-numerator) : numerator[25:0];
    negative <= numerator[26] ^ divisor_signed[40];
  end

  // Compare against twice the divisor a cycle before the divider starts
  // The compare is registered to keep it off the divider's start and count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_start <= 1'b0;
      divide_start <= 1'b0;
      saturate <= 1'b0;
    end else begin
      compare_start <= state == DECIDE && divisor_signed != '0;
      divide_start <= compare_start && !too_large;
      saturate <= compare_start && too_large;
    end
  end

  assign too_large = {14'd0, numerator_magnitude} >= {divisor, 1'b0};

  cse_divider #(
    .DIVIDEND_WIDTH (40),
    .DIVISOR_WIDTH  (39),
    .QUOTIENT_WIDTH (15)
  ) u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .start       (divide_start),
    .dividend    ({numerator_magnitude, 14'd0}),
    .divisor     (divisor),
    .done        (divide_done),
    .quotient    (quotient)
  );

  // Apply sign and saturation
  always_comb begin
    if (saturate) begin
      result = negative ? 16'h8000 : 16'h7fff;
    end else begin
      result = negative ? 16'(-{1'b0, quotient}) : {1'b0, quotient};
    end
  end

  // Open the gate for the decision and the ends of the divisions, because
  // the zero test of the divisor is too deep for a gate enable.
  cse_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (!rst_n || state == DECIDE || saturate || divide_done),
    .test_en   (scan_enable),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      amplitude_i <= '0;
      amplitude_q <= '0;
      amplitude_clipped <= 1'b0;
    end else if (state == DECIDE && divisor_signed == '0) begin
      amplitude_i <= '0;
      amplitude_q <= '0;
      amplitude_clipped <= 1'b1;
    end else if (state == DIVIDE && (saturate || divide_done)) begin
      amplitude_clipped <= 1'b0;
      if (second) begin
        amplitude_q <= result;
      end else begin
        amplitude_i <= result;
      end
    end
  end

endmodule
