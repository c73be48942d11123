// Lag lane

module cse_lane (
  input  logic        clk,
  input  logic        pair_valid,
  input  logic        window_first,
  input  logic        window_last,
  input  logic [12:0] pair_sum_i,
  input  logic [12:0] pair_sum_q,
  input  logic [12:0] pair_diff_i,
  input  logic [12:0] pair_diff_q,
  input  logic        chip_early,
  input  logic        chip_late,
  input  logic        dump_shift,
  input  logic [55:0] dump_in,
  output logic [55:0] dump_out
);

  logic        use_sum;
  logic [12:0] term_i;
  logic [12:0] term_q;
  logic        term_negate;
  logic        term_first;
  logic        term_last;
  logic        dump_load;
  logic [27:0] acc_i;
  logic [27:0] acc_q;
  logic [27:0] acc_base_i;
  logic [27:0] acc_base_q;

  // Choose the signed sum or difference of the pair.
  // Equal chips take x0 + x1 and unequal ones x0 - x1, negated when the
  // sample 0 chip is -1. The increment of the negation rides on the carry in.
  assign use_sum = chip_early == chip_late;

  always_ff @(posedge clk) begin
    if (!pair_valid) begin
      term_i <= 13'd0;
      term_q <= 13'd0;
      term_negate <= 1'b0;
    end else if (use_sum) begin
      term_i <= pair_sum_i ^ {13{chip_early}};
      term_q <= pair_sum_q ^ {13{chip_early}};
      term_negate <= chip_early;
    end else begin
      term_i <= pair_diff_i ^ {13{chip_early}};
      term_q <= pair_diff_q ^ {13{chip_early}};
      term_negate <= chip_early;
    end
  end

  always_ff @(posedge clk) begin
    term_first <= window_first;
    term_last <= window_last;
    dump_load <= term_last;
  end

  // Accumulate, restarting on the first pair of a window
  assign acc_base_i = term_first ? 28'd0 : acc_i;
  assign acc_base_q = term_first ? 28'd0 : acc_q;

  always_ff @(posedge clk) begin
    acc_i <= acc_base_i + {{15{term_i[12]}}, term_i} + {27'd0, term_negate};
    acc_q <= acc_base_q + {{15{term_q[12]}}, term_q} + {27'd0, term_negate};
  end

  // Hold the finished window while the next one runs
  always_ff @(posedge clk) begin
    if (dump_load) begin
      dump_out <= {acc_i, acc_q};
    end else if (dump_shift) begin
      dump_out <= dump_in;
    end
  end

endmodule
