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

  input  logic         bin_read,
  input  logic [4:0]   bin_beam,
  input  logic [6:0]   bin_word,

  input  logic         cancel_read,
  input  logic [4:0]   cancel_beam,
  input  logic         cancel_word_valid,
  input  logic [6:0]   cancel_word,
  input  logic [127:0] updated_word,
  input  logic [7:0]   saturate,
  input  logic [7:0]   saturate_sign,

  output logic [127:0] word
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
  logic [127:0] sram_rdata;

  logic         search_1;
  logic         search_2;
  logic         bin_1;
  logic         bin_2;
  logic         cancel_1;
  logic         cancel_2;
  logic         word_cancel;
  logic         writing_back;
  logic [127:0] write_word;
  logic [7:0]   address_2;
  logic [7:0]   address_3;
  logic         word_clk;

  // Decode requests
  assign cancel_hit = cancel_read && cancel_word_valid && cancel_beam[0] == SET && cancel_word[2:0] == SLOT;
  assign search_hit = search_read && search_beam[0] == SET;
  assign bin_hit = bin_read && bin_beam[0] == SET && bin_word[2:0] == SLOT;
  assign dump_hit = dump_valid && dump_beam[0] == SET && dump_word[2:0] == SLOT;

  // Register the memory inputs, a cancel write-back first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end else begin
      sram_ce <= word_cancel || cancel_hit || search_hit || bin_hit || dump_hit;
      sram_we <= word_cancel || (!cancel_hit && !search_hit && !bin_hit && dump_hit);
    end
  end

  always_ff @(posedge clk) begin
    if (word_cancel) begin
      sram_addr <= address_3;
    end else if (cancel_hit) begin
      sram_addr <= {cancel_beam[4:1], cancel_word[6:3]};
    end else if (search_hit) begin
      sram_addr <= {search_beam[4:1], search_group};
    end else if (bin_hit) begin
      sram_addr <= {bin_beam[4:1], bin_word[6:3]};
    end else if (dump_hit) begin
      sram_addr <= {dump_beam[4:1], dump_word[6:3]};
    end
  end

  // Hold one word: a dump word, a word read, or the read word after its cancel
  // Every bank takes each dump word, whichever bank it is for, to keep the
  // bank decode off the gate enable.
  cse_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (word_cancel || search_2 || bin_2 || cancel_2 || dump_valid),
    .test_en   (scan_enable),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (word_cancel) begin
      word <= updated_word;
    end else if (search_2 || bin_2 || cancel_2) begin
      word <= sram_rdata;
    end else begin
      word <= dump_data;
    end
  end

  // Saturate a cancel write-back on its way into the memory
  // The channel adds in the cycle before and keeps the overflow of each
  // 16-bit field, so the write word holds the low bits of the sums.
  always_comb begin
    for (int field = 0; field < 8; field++) begin
      if (writing_back && saturate[field]) begin
        write_word[16*field +: 16] = {saturate_sign[field], {15{!saturate_sign[field]}}};
      end else begin
        write_word[16*field +: 16] = word[16*field +: 16];
      end
    end
  end

  cse_sram u_sram (
    .clk     (clk),
    .test_en (scan_enable),
    .ce      (sram_ce),
    .we      (sram_we),
    .addr    (sram_addr),
    .wdata   (write_word),
    .rdata   (sram_rdata)
  );

  // Track reads through the memory
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_1 <= 1'b0;
      search_2 <= 1'b0;
      bin_1 <= 1'b0;
      bin_2 <= 1'b0;
      cancel_1 <= 1'b0;
      cancel_2 <= 1'b0;
      word_cancel <= 1'b0;
      writing_back <= 1'b0;
    end else begin
      search_1 <= search_hit && !word_cancel && !cancel_hit;
      search_2 <= search_1;
      bin_1 <= bin_hit && !word_cancel && !cancel_hit && !search_hit;
      bin_2 <= bin_1;
      cancel_1 <= cancel_hit && !word_cancel;
      cancel_2 <= cancel_1;
      word_cancel <= cancel_2;
      writing_back <= word_cancel;
    end
  end

  always_ff @(posedge clk) begin
    address_2 <= sram_addr;
    address_3 <= address_2;
  end

endmodule
