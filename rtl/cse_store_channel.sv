// Sweep store channel arithmetic

module cse_store_channel (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] even_word,
  input  logic         even_search,
  input  logic         even_bin,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         even_cancel,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]   even_slot,
  input  logic [127:0] odd_word,
  input  logic         odd_search,
  input  logic         odd_bin,
  input  logic         odd_cancel,
  input  logic [1:0]   odd_slot,

  input  logic [3:0]   search_mask,
  input  logic [143:0] cancel_delta,

  output logic [127:0] updated_word,
  output logic [19:0]  candidate,
  output logic [31:0]  bin_data
);

  logic         odd_active;
  logic [127:0] word;
  logic [1:0]   slot;
  logic         search_4;
  logic         search_5;
  logic [15:0]  larger [4];
  logic [15:0]  smaller [4];
  logic [16:0]  magnitude [4];
  logic [16:0]  pair_magnitude [2];
  logic [1:0]   pair_position [2];
  logic [1:0]   pair_valid;

  // Take the word of the bank in use
  // The two banks hold opposite beam parities, and the extractor never has
  // both in use in one cycle, so the even bank needs no select of its own.
  assign odd_active = odd_search || odd_bin || odd_cancel;
  assign word = odd_active ? odd_word : even_word;
  assign slot = odd_active ? odd_slot : even_slot;

  // Add the deltas with saturation
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [18:0] sum_i;
      logic [18:0] sum_q;
      sum_i = 19'(signed'(word[32*i+16 +: 16])) + 19'(signed'(cancel_delta[36*i+18 +: 18]));
      sum_q = 19'(signed'(word[32*i +: 16])) + 19'(signed'(cancel_delta[36*i +: 18]));
      updated_word[32*i+16 +: 16] = sum_i[18:15] == 4'b0000 || sum_i[18:15] == 4'b1111 ? sum_i[15:0] : {sum_i[18], {15{!sum_i[18]}}};
      updated_word[32*i +: 16] = sum_q[18:15] == 4'b0000 || sum_q[18:15] == 4'b1111 ? sum_q[15:0] : {sum_q[18], {15{!sum_q[18]}}};
    end
  end

  // Select the single bin
  assign bin_data = even_bin || odd_bin ? word[32*slot +: 32] : 32'd0;

  // Order the absolute values of each bin
  always_ff @(posedge clk) begin
    if (even_search || odd_search) begin
      for (int i = 0; i < 4; i++) begin
        logic [15:0] value_i;
        logic [15:0] value_q;
        logic [15:0] absolute_i;
        logic [15:0] absolute_q;
        value_i = word[32*i+16 +: 16];
        value_q = word[32*i +: 16];
        absolute_i = value_i[15] ? 16'(~value_i + 16'd1) : value_i;
        absolute_q = value_q[15] ? 16'(~value_q + 16'd1) : value_q;
        if (absolute_i >= absolute_q) begin
          larger[i] <= absolute_i;
          smaller[i] <= absolute_q;
        end else begin
          larger[i] <= absolute_q;
          smaller[i] <= absolute_i;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_4 <= 1'b0;
      search_5 <= 1'b0;
    end else begin
      search_4 <= even_search || odd_search;
      search_5 <= search_4;
    end
  end

  // Form the magnitudes and reduce pairs, lower bin on ties
  // The store supplies the mask of this read in this cycle.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      magnitude[i] = {larger[i], 1'b0} + {1'b0, smaller[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (search_4) begin
      for (int p = 0; p < 2; p++) begin
        logic take_upper;
        take_upper = search_mask[2*p+1] && (!search_mask[2*p] || magnitude[2*p+1] > magnitude[2*p]);
        pair_valid[p] <= search_mask[2*p] || search_mask[2*p+1];
        pair_magnitude[p] <= take_upper ? magnitude[2*p+1] : magnitude[2*p];
        pair_position[p] <= take_upper ? 2'(2*p+1) : 2'(2*p);
      end
    end
  end

  // Reduce to the channel maximum
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate <= '0;
    end else if (search_5) begin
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
