// Two-stage multiplier

module cse_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 8,
  parameter bit A_SIGNED = 1'b1,
  parameter bit B_SIGNED = 1'b1
) (
  input  logic                       clk,
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]         b,
  output logic [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int LOW = B_WIDTH / 2;
  localparam int HIGH = B_WIDTH - LOW;
  localparam int LOW_PRODUCT = A_WIDTH + LOW + 1;
  localparam int HIGH_PRODUCT = A_WIDTH + HIGH;
  localparam int SUM_WIDTH = A_WIDTH + B_WIDTH;

  logic signed [A_WIDTH:0]        a_extended;
  logic signed [LOW:0]            low_extended;
  logic signed [HIGH:0]           high_extended;
  logic signed [LOW_PRODUCT-1:0]  low_partial;
  logic signed [HIGH_PRODUCT-1:0] high_partial;
  logic signed [SUM_WIDTH-1:0]    low_term;
  logic signed [SUM_WIDTH-1:0]    high_term;

  // Extend operands to signed
  assign a_extended = {A_SIGNED & a[A_WIDTH-1], a};
  assign low_extended = {1'b0, b[LOW-1:0]};
  assign high_extended = {B_SIGNED & b[B_WIDTH-1], b[B_WIDTH-1:LOW]};

  // Form partial products, the upper one modulo its width
  always_ff @(posedge clk) begin
    low_partial <= a_extended * low_extended;
    high_partial <= a_extended * high_extended;
  end

  // Add the halves
  assign low_term = {{(SUM_WIDTH-LOW_PRODUCT){low_partial[LOW_PRODUCT-1]}}, low_partial};
  assign high_term = {high_partial, {LOW{1'b0}}};

  always_ff @(posedge clk) begin
    product <= high_term + low_term;
  end

endmodule
