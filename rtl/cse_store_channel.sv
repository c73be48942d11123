// Sweep store channel arithmetic

module cse_store_channel #(
  parameter int SLOT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,

  input  logic         search_read,
  input  logic         search_odd,
  input  logic         bin_read,
  input  logic         bin_odd,
  input  logic [4:0]   bin_bits,
  input  logic         cancel_read,
  input  logic         cancel_odd,
  input  logic         cancel_word_valid,
  input  logic [2:0]   cancel_slot,

  input  logic [127:0] even_word,
  input  logic [127:0] odd_word,
  input  logic [3:0]   search_mask,
  input  logic [143:0] cancel_delta,

  output logic [127:0] updated_word,
  output logic [7:0]   saturate,
  output logic [7:0]   saturate_sign,
  output logic [19:0]  candidate,
  output logic [31:0]  bin_data
);

  localparam logic [2:0] SLOT_BITS = 3'(SLOT);

  logic         search_hit;
  logic         bin_hit;
  logic         cancel_hit;
  logic [2:0]   search_line;
  logic [2:0]   bin_line;
  logic [1:0]   cancel_line;
  logic [1:0]   odd_line;
  logic [7:0]   odd_field;
  logic [1:0]   slot_line [3];
  logic         search_4;
  logic         search_5;
  logic         search_6;

  logic [143:0] delta;
  logic [7:0]   overflow;
  logic [7:0]   overflow_sign;
  logic [127:0] word;
  logic [15:0]  absolute_i [4];
  logic [15:0]  absolute_q [4];
  logic [16:0]  magnitude_i_larger [4];
  logic [16:0]  magnitude_q_larger [4];
  logic [3:0]   i_larger;
  logic [16:0]  magnitude [4];
  logic [16:0]  pair_magnitude [2];
  logic [1:0]   pair_position [2];
  logic [1:0]   pair_valid;
  logic         delta_clk;
  logic         absolute_clk;
  logic         magnitude_clk;

  // Follow the requests of both banks beside them
  // The channel keeps its own copy of the bank flags, so that the select of
  // the shared arithmetic comes from a flop in the channel.
  assign search_hit = search_read;
  assign bin_hit = bin_read && bin_bits[4:2] == SLOT_BITS;
  assign cancel_hit = cancel_read && cancel_word_valid && cancel_slot == SLOT_BITS;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_line <= '0;
      bin_line <= '0;
      cancel_line <= '0;
    end else begin
      search_line <= {search_line[1:0], search_hit};
      bin_line <= {bin_line[1:0], bin_hit};
      cancel_line <= {cancel_line[0], cancel_hit};
    end
  end

  always_ff @(posedge clk) begin
    logic odd;
    odd = cancel_hit ? cancel_odd : (search_hit ? search_odd : bin_odd);
    odd_line <= {odd_line[0], odd};
    odd_field <= {8{odd_line[1]}};
    slot_line[0] <= bin_bits[1:0];
    slot_line[1] <= slot_line[0];
    slot_line[2] <= slot_line[1];
  end

  // Take the word of the bank in use
  // The two banks hold opposite beam parities, and the extractor never has
  // both in use in one cycle. The select is kept in one flop for each field
  // to keep its fanout off the adders.
  always_comb begin
    for (int field = 0; field < 8; field++) begin
      word[16*field +: 16] = odd_field[field] ? odd_word[16*field +: 16] : even_word[16*field +: 16];
    end
  end

  // Register the deltas, which arrive three cycles after their read
  // The gate opens two cycles after a cancel read of this channel, so that
  // the delta is in place when the bank takes its write-back word. No sum of
  // another cycle is used.
  cse_clock_gate u_delta_gate (
    .clk       (clk),
    .enable    (cancel_line[1]),
    .test_en   (scan_enable),
    .gated_clk (delta_clk)
  );

  always_ff @(posedge delta_clk) begin
    delta <= cancel_delta;
  end

  // Add the deltas, keeping the overflow of each field for the write
  // Each sum selects its upper eleven bits by the carry out of the lower
  // eight, so no carry runs through all 19 bits.
  always_comb begin
    for (int field = 0; field < 8; field++) begin
      logic [15:0] value;
      logic [17:0] step;
      logic [8:0]  low;
      logic [10:0] high_without;
      logic [10:0] high_with;
      logic [10:0] high;
      value = word[16*field +: 16];
      step = delta[18*field +: 18];
      low = {1'b0, value[7:0]} + {1'b0, step[7:0]};
      high_without = {{3{value[15]}}, value[15:8]} + step[17:8] + {step[17], 10'd0};
      high_with = high_without + 11'd1;
      high = low[8] ? high_with : high_without;
      updated_word[16*field +: 16] = {high[7:0], low[7:0]};
      overflow[field] = high[10:7] != 4'b0000 && high[10:7] != 4'b1111;
      overflow_sign[field] = high[10];
    end
  end

  always_ff @(posedge clk) begin
    saturate <= overflow;
    saturate_sign <= overflow_sign;
  end

  // Register the single bin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_data <= '0;
    end else if (bin_line[2]) begin
      bin_data <= word[32*slot_line[2] +: 32];
    end else begin
      bin_data <= '0;
    end
  end

  // Keep the absolute values of each bin
  cse_clock_gate u_absolute_gate (
    .clk       (clk),
    .enable    (search_line[2]),
    .test_en   (scan_enable),
    .gated_clk (absolute_clk)
  );

  always_ff @(posedge absolute_clk) begin
    for (int i = 0; i < 4; i++) begin
      logic [15:0] value_i;
      logic [15:0] value_q;
      value_i = word[32*i+16 +: 16];
      value_q = word[32*i +: 16];
      absolute_i[i] <= value_i[15] ? 16'(~value_i + 16'd1) : value_i;
      absolute_q[i] <= value_q[15] ? 16'(~value_q + 16'd1) : value_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_4 <= 1'b0;
      search_5 <= 1'b0;
      search_6 <= 1'b0;
    end else begin
      search_4 <= search_line[2];
      search_5 <= search_4;
      search_6 <= search_5;
    end
  end

  // Form the magnitudes
  // Sum both orders beside the compare that picks one, and pick in the
  // pair stage. Both stages are clocked only in the two cycles after the
  // absolute values change, since the candidate reads nothing else.
  cse_clock_gate u_magnitude_gate (
    .clk       (clk),
    .enable    (search_4 || search_5),
    .test_en   (scan_enable),
    .gated_clk (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk) begin
    for (int i = 0; i < 4; i++) begin
      magnitude_i_larger[i] <= {absolute_i[i], 1'b0} + {1'b0, absolute_q[i]};
      magnitude_q_larger[i] <= {absolute_q[i], 1'b0} + {1'b0, absolute_i[i]};
      i_larger[i] <= absolute_i[i] >= absolute_q[i];
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      magnitude[i] = i_larger[i] ? magnitude_i_larger[i] : magnitude_q_larger[i];
    end
  end

  // Reduce pairs, lower bin on ties
  // The store supplies the mask of this read in this cycle.
  always_ff @(posedge magnitude_clk) begin
    for (int p = 0; p < 2; p++) begin
      logic take_upper;
      take_upper = search_mask[2*p+1] && (!search_mask[2*p] || magnitude[2*p+1] > magnitude[2*p]);
      pair_valid[p] <= search_mask[2*p] || search_mask[2*p+1];
      pair_magnitude[p] <= take_upper ? magnitude[2*p+1] : magnitude[2*p];
      pair_position[p] <= take_upper ? 2'(2*p+1) : 2'(2*p);
    end
  end

  // Reduce to the channel maximum
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate <= '0;
    end else if (search_6) begin
      if (pair_valid[1] && (!pair_valid[0] || pair_magnitude[1] > pair_magnitude[0])) begin
        candidate <= {1'b1, pair_magnitude[1], pair_position[1]};
      end else begin
        candidate <= {pair_valid[0], pair_magnitude[0], pair_position[0]};
      end
    end else begin
      candidate <= '0;
    end
  end

endmodule
