// Sweep store bank

module cse_store_bank #(
  parameter int BANK = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,

  input  logic         dump_valid,
  input  logic [4:0]   dump_beam,
  input  logic [6:0]   dump_word,
  input  logic [127:0] dump_data,

  input  logic         search_read,
  input  logic [4:0]   search_beam,
  input  logic [3:0]   search_group,
  input  logic [3:0]   search_mask,

  input  logic         bin_read,
  input  logic [4:0]   bin_beam,
  input  logic [8:0]   bin_index,

  input  logic         cancel_read,
  input  logic [4:0]   cancel_beam,
  input  logic         cancel_word_valid,
  input  logic [6:0]   cancel_word,
  input  logic [143:0] cancel_delta,

  output logic [19:0]  candidate,
  output logic [31:0]  bin_data
);

  localparam logic       SET = 1'(BANK / 8);
  localparam logic [2:0] SLOT = 3'(BANK % 8);

  logic         cancel_hit;
  logic         search_hit;
  logic         bin_hit;
  logic         dump_hit;

  logic         sram_ce;
  logic         sram_we;
  logic [7:0]   sram_addr;
  logic [127:0] sram_wdata;
  logic [127:0] sram_rdata;

  logic         search_1;
  logic         search_2;
  logic         search_3;
  logic         search_4;
  logic         search_5;
  logic         bin_1;
  logic         bin_2;
  logic         bin_3;
  logic         cancel_1;
  logic         cancel_2;
  logic         cancel_3;
  logic [1:0]   slot_1;
  logic [1:0]   slot_2;
  logic [1:0]   slot_3;
  logic [7:0]   address_2;
  logic [7:0]   address_3;

  logic [127:0] updated_word;
  logic [15:0]  larger [4];
  logic [15:0]  smaller [4];
  logic [16:0]  magnitude [4];
  logic [16:0]  pair_magnitude [2];
  logic [1:0]   pair_position [2];
  logic [1:0]   pair_valid;

  // Decode requests
  assign cancel_hit = cancel_read && cancel_word_valid && cancel_beam[0] == SET && cancel_word[2:0] == SLOT;
  assign search_hit = search_read && search_beam[0] == SET;
  assign bin_hit = bin_read && bin_beam[0] == SET && bin_index[4:2] == SLOT;
  assign dump_hit = dump_valid && dump_beam[0] == SET && dump_word[2:0] == SLOT;

  // Register the memory inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end else begin
      sram_ce <= cancel_3 || cancel_hit || search_hit || bin_hit || dump_hit;
      sram_we <= cancel_3 || (!cancel_hit && !search_hit && !bin_hit && dump_hit);
    end
  end

  always_ff @(posedge clk) begin
    if (cancel_3) begin
      sram_addr <= address_3;
    end else if (cancel_hit) begin
      sram_addr <= {cancel_beam[4:1], cancel_word[6:3]};
    end else if (search_hit) begin
      sram_addr <= {search_beam[4:1], search_group};
    end else if (bin_hit) begin
      sram_addr <= {bin_beam[4:1], bin_index[8:5]};
    end else if (dump_hit) begin
      sram_addr <= {dump_beam[4:1], dump_word[6:3]};
    end
  end

  // Hold one word: a dump word, a word read, or the read word after its cancel
  always_ff @(posedge clk) begin
    if (cancel_3) begin
      sram_wdata <= updated_word;
    end else if (search_2 || bin_2 || cancel_2) begin
      sram_wdata <= sram_rdata;
    end else if (dump_hit) begin
      sram_wdata <= dump_data;
    end
  end

  cse_sram u_sram (
    .clk     (clk),
    .test_en (scan_enable),
    .ce      (sram_ce),
    .we      (sram_we),
    .addr    (sram_addr),
    .wdata   (sram_wdata),
    .rdata   (sram_rdata)
  );

  // Track reads through the memory
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_1 <= 1'b0;
      search_2 <= 1'b0;
      search_3 <= 1'b0;
      search_4 <= 1'b0;
      search_5 <= 1'b0;
      bin_1 <= 1'b0;
      bin_2 <= 1'b0;
      bin_3 <= 1'b0;
      cancel_1 <= 1'b0;
      cancel_2 <= 1'b0;
      cancel_3 <= 1'b0;
    end else begin
      search_1 <= search_hit && !cancel_3 && !cancel_hit;
      search_2 <= search_1;
      search_3 <= search_2;
      search_4 <= search_3;
      search_5 <= search_4;
      bin_1 <= bin_hit && !cancel_3 && !cancel_hit && !search_hit;
      bin_2 <= bin_1;
      bin_3 <= bin_2;
      cancel_1 <= cancel_hit && !cancel_3;
      cancel_2 <= cancel_1;
      cancel_3 <= cancel_2;
    end
  end

  always_ff @(posedge clk) begin
    slot_1 <= bin_index[1:0];
    slot_2 <= slot_1;
    slot_3 <= slot_2;
    address_2 <= sram_addr;
    address_3 <= address_2;
  end

  // Add the deltas with saturation
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [18:0] sum_i;
      logic [18:0] sum_q;
      sum_i = 19'(signed'(sram_wdata[32*i+16 +: 16])) + 19'(signed'(cancel_delta[36*i+18 +: 18]));
      sum_q = 19'(signed'(sram_wdata[32*i +: 16])) + 19'(signed'(cancel_delta[36*i +: 18]));
      updated_word[32*i+16 +: 16] = sum_i[18:15] == 4'b0000 || sum_i[18:15] == 4'b1111 ? sum_i[15:0] : {sum_i[18], {15{!sum_i[18]}}};
      updated_word[32*i +: 16] = sum_q[18:15] == 4'b0000 || sum_q[18:15] == 4'b1111 ? sum_q[15:0] : {sum_q[18], {15{!sum_q[18]}}};
    end
  end

  // Select the single bin
  assign bin_data = bin_3 ? sram_wdata[32*slot_3 +: 32] : 32'd0;

  // Order the absolute values of each bin
  always_ff @(posedge clk) begin
    if (search_3) begin
      for (int i = 0; i < 4; i++) begin
        logic [15:0] value_i;
        logic [15:0] value_q;
        logic [15:0] absolute_i;
        logic [15:0] absolute_q;
        value_i = sram_wdata[32*i+16 +: 16];
        value_q = sram_wdata[32*i +: 16];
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

  // Reduce to the bank maximum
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
