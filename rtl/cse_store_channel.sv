// Sweep store channel arithmetic

module cse_store_channel #(
  parameter int SLOT = 0
) (
  input  logic         clk,
  input  logic         rst_n,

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
  logic [2:0]   odd_line;
  logic [1:0]   slot_line [3];
  logic         search_4;
  logic         search_5;
  logic         search_6;

  logic [143:0] delta;
  logic [7:0]   overflow;
  logic [7:0]   overflow_sign;
  logic [127:0] word;
  logic [16:0]  larger [4];
  logic [16:0]  smaller [4];
  logic [16:0]  magnitude [4];
  logic [16:0]  pair_magnitude [2];
  logic [1:0]   pair_position [2];
  logic [1:0]   pair_valid;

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
    end else begin
      search_line <= {search_line[1:0], search_hit};
      bin_line <= {bin_line[1:0], bin_hit};
    end
  end

  always_ff @(posedge clk) begin
    logic odd;
    odd = cancel_hit ? cancel_odd : (search_hit ? search_odd : bin_odd);
    odd_line <= {odd_line[1:0], odd};
    slot_line[0] <= bin_bits[1:0];
    slot_line[1] <= slot_line[0];
    slot_line[2] <= slot_line[1];
  end

  // Take the word of the bank in use
  // The two banks hold opposite beam parities, and the extractor never has
  // both in use in one cycle.
  assign word = odd_line[2] ? odd_word : even_word;

  // Register the deltas, which arrive three cycles after their read
  always_ff @(posedge clk) begin
    delta <= cancel_delta;
  end

  // Add the deltas, keeping the overflow of each field for the write
  always_comb begin
    for (int field = 0; field < 8; field++) begin
      logic [18:0] sum;
      sum = 19'(signed'(word[16*field +: 16])) + 19'(signed'(delta[18*field +: 18]));
      updated_word[16*field +: 16] = sum[15:0];
      overflow[field] = sum[18:15] != 4'b0000 && sum[18:15] != 4'b1111;
      overflow_sign[field] = sum[18];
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

  // Order the absolute values of each bin
  // Each value is kept as its ones' complement magnitude with the sign
  // below it, {|x| - s, s}, so no increment is needed in this stage. The
  // key orders exactly as |x| does, and its sign is added back in the
  // magnitude.
  always_ff @(posedge clk) begin
    if (search_line[2]) begin
      for (int i = 0; i < 4; i++) begin
        logic [15:0] value_i;
        logic [15:0] value_q;
        logic [16:0] key_i;
        logic [16:0] key_q;
        value_i = word[32*i+16 +: 16];
        value_q = word[32*i +: 16];
        key_i = {value_i ^ {16{value_i[15]}}, value_i[15]};
        key_q = {value_q ^ {16{value_q[15]}}, value_q[15]};
        if (key_i >= key_q) begin
          larger[i] <= key_i;
          smaller[i] <= key_q;
        end else begin
          larger[i] <= key_q;
          smaller[i] <= key_i;
        end
      end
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
  // The ordered values only change on a search read, so these stages need
  // no enable.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      magnitude[i] <= {larger[i][16:1], 1'b0} + {15'd0, larger[i][0], 1'b0} + {1'b0, smaller[i][16:1]} + 17'(smaller[i][0]);
    end
  end

  // Reduce pairs, lower bin on ties
  // The store supplies the mask of this read in this cycle.
  always_ff @(posedge clk) begin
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
