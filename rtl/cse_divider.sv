// Sequential unsigned divider

module cse_divider #(
  parameter int DIVIDEND_WIDTH = 39,
  parameter int DIVISOR_WIDTH = 39,
  parameter int QUOTIENT_WIDTH = 15
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_enable,
  input  logic                      start,
  input  logic [DIVIDEND_WIDTH-1:0] dividend,
  input  logic [DIVISOR_WIDTH-1:0]  divisor,
  output logic                      done,
  output logic [QUOTIENT_WIDTH-1:0] quotient
);

  localparam int COUNT_WIDTH = $clog2(QUOTIENT_WIDTH + 1);

  logic [DIVISOR_WIDTH-1:0]  remainder;
  logic [QUOTIENT_WIDTH-1:0] shift;
  logic [COUNT_WIDTH-1:0]    count;
  logic                      running;
  logic [DIVISOR_WIDTH:0]    partial;
  logic [DIVISOR_WIDTH+1:0]  trial;
  logic                      fits;
  logic                      division_clk;

  // Try one quotient bit
  assign partial = {remainder, shift[QUOTIENT_WIDTH-1]};
  assign trial = {1'b0, partial} - {2'b00, divisor};
  assign fits = ~trial[DIVISOR_WIDTH+1];

  // Clock the division only from its start to its last step
  cse_clock_gate u_division_gate (
    .clk       (clk),
    .enable    (start || running),
    .test_en   (scan_enable),
    .gated_clk (division_clk)
  );

  // The caller guarantees that the quotient fits QUOTIENT_WIDTH bits, so the
  // head of the dividend is already below the divisor.
  always_ff @(posedge division_clk) begin
    if (start) begin
      remainder <= DIVISOR_WIDTH'(dividend[DIVIDEND_WIDTH-1:QUOTIENT_WIDTH]);
      shift <= dividend[QUOTIENT_WIDTH-1:0];
    end else begin
      remainder <= fits ? trial[DIVISOR_WIDTH-1:0] : partial[DIVISOR_WIDTH-1:0];
      shift <= {shift[QUOTIENT_WIDTH-2:0], fits};
    end
  end

  // Count iterations
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      count <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running <= 1'b1;
        count <= COUNT_WIDTH'(QUOTIENT_WIDTH);
      end else if (running) begin
        count <= count - 1'b1;
        if (count == COUNT_WIDTH'(1)) begin
          running <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  assign quotient = shift;

endmodule
