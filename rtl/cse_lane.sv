// Lag lane

module cse_lane (
  input  logic        clk,
  input  logic        window_first,
  input  logic        window_last,
  input  logic [12:0] pair_sum_i,
  input  logic [12:0] pair_sum_q,
  input  logic [12:0] pair_diff_i,
  input  logic [12:0] pair_diff_q,
  input  logic        chip_early,
  input  logic        chip_late,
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
  logic [13:0] low_base_i;
  logic [13:0] low_base_q;
  logic [14:0] low_sum_i;
  logic [14:0] low_sum_q;
  logic [13:0] acc_low_i;
  logic [13:0] acc_low_q;
  logic        carry_i;
  logic        carry_q;
  logic        sign_i;
  logic        sign_q;
  logic [13:0] high_sum_i;
  logic [13:0] high_sum_q;
  logic [13:0] acc_high_i;
  logic [13:0] acc_high_q;

  // Choose the signed sum or difference of the pair.
  // Equal chips take x0 + x1 and unequal ones x0 - x1, negated when the
  // sample 0 chip is -1. The increment of the negation rides on the carry in.
  // Outside a window the broadcast sends zeros, which add nothing either way.
  assign use_sum = chip_early == chip_late;

  always_ff @(posedge clk) begin
    if (use_sum) begin
      term_i <= pair_sum_i ^ {13{chip_early}};
      term_q <= pair_sum_q ^ {13{chip_early}};
    end else begin
      term_i <= pair_diff_i ^ {13{chip_early}};
      term_q <= pair_diff_q ^ {13{chip_early}};
    end
    term_negate <= chip_early;
  end

  always_ff @(posedge clk) begin
    term_first <= window_first;
    term_last <= window_last;
    dump_load <= term_last;
  end

  // Accumulate the low 14 bits, restarting on the first pair of a window
  assign low_base_i = term_first ? 14'd0 : acc_low_i;
  assign low_base_q = term_first ? 14'd0 : acc_low_q;
  assign low_sum_i = {1'b0, low_base_i} + {1'b0, term_i[12], term_i} + {14'd0, term_negate};
  assign low_sum_q = {1'b0, low_base_q} + {1'b0, term_q[12], term_q} + {14'd0, term_negate};

  always_ff @(posedge clk) begin
    acc_low_i <= low_sum_i[13:0];
    acc_low_q <= low_sum_q[13:0];
    carry_i <= low_sum_i[14];
    carry_q <= low_sum_q[14];
    sign_i <= term_i[12];
    sign_q <= term_q[12];
  end

  // Add the carry less the sign of the low half to the high half a cycle later.
  // The split halves the carry chain, and the dump takes the high half from
  // the adder so that the last pair's carry is not lost.
  assign high_sum_i = acc_high_i + {14{sign_i}} + {13'd0, carry_i};
  assign high_sum_q = acc_high_q + {14{sign_q}} + {13'd0, carry_q};

  always_ff @(posedge clk) begin
    if (term_first) begin
      acc_high_i <= 14'd0;
      acc_high_q <= 14'd0;
    end else begin
      acc_high_i <= high_sum_i;
      acc_high_q <= high_sum_q;
    end
  end

  // Hold the finished window, then shift it toward the head of the chain
  always_ff @(posedge clk) begin
    if (dump_load) begin
      dump_out <= {high_sum_i, acc_low_i, high_sum_q, acc_low_q};
    end else begin
      dump_out <= dump_in;
    end
  end

endmodule
