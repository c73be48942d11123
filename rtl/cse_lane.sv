// Lag lane

module cse_lane #(
  parameter bit ODD = 1'b1
) (
  input  logic        clk,
  input  logic        scan_enable,
  input  logic        dump_shift,
  input  logic        window_first,
  input  logic        window_last,
  input  logic        chip_early,
  input  logic        chip_late,
  input  logic [12:0] pair_sum_i,
  input  logic [12:0] pair_sum_q,
  input  logic [12:0] pair_diff_i,
  input  logic [12:0] pair_diff_q,
  input  logic [55:0] dump_in,
  output logic [55:0] dump_out
);

  logic        use_sum;
  logic        negate;
  logic        term_negate;
  logic        first_low;
  logic        first_high;
  logic        last;
  logic        dump_load;
  logic        dump_clk;
  logic [12:0] term_i;
  logic [12:0] term_q;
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

  // Decode the chips a cycle ahead of the pair.
  // Equal chips take x0 + x1 and unequal ones x0 - x1, negated when the
  // sample 0 chip is -1. An even lane has one chip for both samples, so it
  // always takes the sum and has no select register.
  if (ODD) begin : g_odd
    always_ff @(posedge clk) begin
      use_sum <= chip_early == chip_late;
    end
  end else begin : g_even
    assign use_sum = 1'b1;

    // Check that the array gives an even lane the same chip twice
    chips_equal : assert property (@(posedge clk) chip_late === chip_early);
  end

  always_ff @(posedge clk) begin
    negate <= chip_early;
  end

  // Register the term next to the accumulator, so that neither the broadcast
  // wire nor the select sits in front of the add. The negation is finished by
  // the carry in. Outside a window the broadcast sends zeros, which add
  // nothing either way.
  always_ff @(posedge clk) begin
    if (use_sum) begin
      term_i <= pair_sum_i ^ {13{negate}};
      term_q <= pair_sum_q ^ {13{negate}};
    end else begin
      term_i <= pair_diff_i ^ {13{negate}};
      term_q <= pair_diff_q ^ {13{negate}};
    end
    term_negate <= negate;
  end

  // Copy the window flags for the two halves to keep their fanout low
  always_ff @(posedge clk) begin
    first_low <= window_first;
    first_high <= window_first;
    last <= window_last;
    dump_load <= last;
  end

  // Accumulate the low 14 bits, restarting on the first pair of a window
  assign low_base_i = first_low ? 14'd0 : acc_low_i;
  assign low_base_q = first_low ? 14'd0 : acc_low_q;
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
    if (first_high) begin
      acc_high_i <= 14'd0;
      acc_high_q <= 14'd0;
    end else begin
      acc_high_i <= high_sum_i;
      acc_high_q <= high_sum_q;
    end
  end

  // Hold the finished window, then shift it toward the head of the chain
  // Clock the chain only for its load and while the array reads it out.
  // Whatever a short span leaves in it is overwritten by the next load.
  cse_clock_gate u_dump_gate (
    .clk       (clk),
    .enable    (dump_load || dump_shift),
    .test_en   (scan_enable),
    .gated_clk (dump_clk)
  );

  always_ff @(posedge dump_clk) begin
    if (dump_load) begin
      dump_out <= {high_sum_i, acc_low_i, high_sum_q, acc_low_q};
    end else begin
      dump_out <= dump_in;
    end
  end

endmodule
