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

  // The first stage multiplies by slices of three bits of b, so that each
  // partial product is a short sum, and the second stage adds the slices.
  localparam int SLICE = 3;
  localparam int SLICES = (B_WIDTH + SLICE - 1) / SLICE;
  localparam int PARTIAL_WIDTH = A_WIDTH + SLICE + 2;
  localparam int SUM_WIDTH = A_WIDTH + B_WIDTH;
  localparam int B_EXTENDED = SLICES * SLICE;

  logic signed [A_WIDTH:0]          a_extended;
  logic [B_EXTENDED-1:0]            b_extended;
  logic signed [PARTIAL_WIDTH-1:0]  partial [SLICES];
  logic [SUM_WIDTH-1:0]             total;

  // Extend operands to signed
  assign a_extended = {A_SIGNED & a[A_WIDTH-1], a};
  assign b_extended = B_EXTENDED'({{SLICE{B_SIGNED & b[B_WIDTH-1]}}, b});

  // Form partial products, the top slice signed and the others unsigned
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      logic signed [SLICE:0] digit;
      if (slice == SLICES - 1) begin
        digit = {B_SIGNED & b_extended[SLICE*slice+SLICE-1], b_extended[SLICE*slice +: SLICE]};
      end else begin
        digit = {1'b0, b_extended[SLICE*slice +: SLICE]};
      end
      partial[slice] <= PARTIAL_WIDTH'(a_extended * digit);
    end
  end

  // Add the slices modulo the product width
  always_comb begin
    total = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      total = total + (SUM_WIDTH'(partial[slice]) << (SLICE * slice));
    end
  end

  always_ff @(posedge clk) begin
    product <= total;
  end

endmodule
