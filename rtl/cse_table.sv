// Beam response table

module cse_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,

  // Extractor read port
  input  logic         table_read,
  input  logic [7:0]   table_angle,
  output logic [511:0] table_data,
  output logic         table_data_valid,
  output logic         table_busy,
  input  logic         extract_active,

  // Ring accesses from the registers
  input  logic         table_access,
  input  logic         table_access_write,
  input  logic         table_access_data,
  input  logic [31:0]  table_access_wdata,
  output logic         table_access_done,
  output logic         table_access_accepted,
  output logic [31:0]  table_access_rdata
);

  logic [11:0]  table_address;
  logic         address_written;
  logic [95:0]  word_hold;
  logic         ring_op_valid;
  logic         ring_op_write;
  logic [1:0]   ring_op_bank;
  logic [7:0]   ring_op_angle;
  logic [1:0]   ring_op_word;
  logic [127:0] ring_op_wdata;
  logic         ring_op_grant;
  logic         ring_read_return;
  logic [1:0]   ring_read_bank;
  logic [1:0]   ring_read_word;
  logic         extract_read_return;

  logic [1:0]   address_word;
  logic [7:0]   address_angle;
  logic [1:0]   address_bank;
  logic         data_access;
  logic         bank_ce [4];
  logic         bank_we [4];
  logic [7:0]   bank_addr;
  logic [127:0] bank_rdata [4];
  logic [127:0] ring_read_word_bits;
  logic         immediate_answer;
  logic         access_clk;
  logic         data_clk;
  logic         answer_clk;

  assign address_word = table_address[1:0];
  assign address_angle = table_address[9:2];
  assign address_bank = table_address[11:10];
  assign data_access = table_access & ~extract_active & table_access_data & address_written;

  // The extractor always wins the port, so a ring access waits for a free cycle
  assign ring_op_grant = ring_op_valid & ~table_read;

  // Queue a memory access once its word is complete
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_op_valid <= 1'b0;
    end else if (data_access && (!table_access_write || address_word == 2'd3)) begin
      ring_op_valid <= 1'b1;
    end else if (ring_op_grant) begin
      ring_op_valid <= 1'b0;
    end
  end

  // Address and collect ring accesses
  // The registers below change only on an access that the extraction does
  // not refuse, so their clock runs only in the cycle of such an access.
  // TABLE_DATA is refused after a reset until TABLE_ADDR has been written,
  // because a master that has not yet seen the reset would otherwise load
  // its next words from address 0.
  cse_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (!rst_n || (table_access && !extract_active && (address_written || !table_access_data))),
    .test_en   (scan_enable),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (!rst_n) begin
      table_address <= '0;
      address_written <= 1'b0;
      word_hold <= '0;
      ring_op_write <= 1'b0;
      ring_op_bank <= '0;
      ring_op_angle <= '0;
      ring_op_word <= '0;
      ring_op_wdata <= '0;
    end else if (table_access_data) begin
      if (address_written) begin
        table_address <= table_address + 12'd1;
        ring_op_bank <= address_bank;
        ring_op_angle <= address_angle;
        ring_op_word <= address_word;
        ring_op_write <= table_access_write;
        ring_op_wdata <= {table_access_wdata, word_hold};
        if (table_access_write && address_word != 2'd3) begin
          // Write each held word at a constant offset, because a variable
          // offset on the left reads back wrongly from the mutant reader's
          // output.
          for (int w = 0; w < 3; w++) begin
            if (address_word == 2'(w)) begin
              word_hold[32 * w +: 32] <= table_access_wdata;
            end
          end
        end
      end
    end else if (table_access_write) begin
      table_address <= table_access_wdata[11:0];
      address_written <= 1'b1;
    end
  end

  // Drive the four banks
  assign bank_addr = table_read ? table_angle : ring_op_angle;

  for (genvar j = 0; j < 4; j++) begin : g_bank
    assign bank_ce[j] = table_read | (ring_op_grant & (ring_op_bank == 2'(j)));
    assign bank_we[j] = ring_op_grant & ring_op_write & (ring_op_bank == 2'(j));

    cse_sram u_bank (
      .clk     (clk),
      .test_en (scan_enable),
      .ce      (bank_ce[j]),
      .we      (bank_we[j]),
      .addr    (bank_addr),
      .wdata   (ring_op_wdata),
      .rdata   (bank_rdata[j])
    );
  end

  // Return extractor reads two cycles after the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      extract_read_return <= 1'b0;
      table_data_valid <= 1'b0;
    end else begin
      extract_read_return <= table_read;
      table_data_valid <= extract_read_return;
    end
  end

  cse_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (extract_read_return),
    .test_en   (scan_enable),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    table_data <= {bank_rdata[3], bank_rdata[2], bank_rdata[1], bank_rdata[0]};
  end

  // Answer ring accesses
  assign ring_read_word_bits = bank_rdata[ring_read_bank];
  assign immediate_answer = table_access && (extract_active || !table_access_data || !address_written
                                             || (table_access_write && address_word != 2'd3));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_read_return <= 1'b0;
      ring_read_bank <= '0;
      ring_read_word <= '0;
      table_access_done <= 1'b0;
      table_access_accepted <= 1'b0;
    end else begin
      ring_read_return <= ring_op_grant & ~ring_op_write;
      if (ring_op_grant) begin
        ring_read_bank <= ring_op_bank;
        ring_read_word <= ring_op_word;
      end

      table_access_done <= 1'b0;
      if (immediate_answer) begin
        table_access_done <= 1'b1;
        table_access_accepted <= ~extract_active & (address_written | ~table_access_data);
      end else if (ring_op_grant && ring_op_write) begin
        table_access_done <= 1'b1;
        table_access_accepted <= 1'b1;
      end else if (ring_read_return) begin
        table_access_done <= 1'b1;
        table_access_accepted <= 1'b1;
      end
    end
  end

  cse_clock_gate u_answer_gate (
    .clk       (clk),
    .enable    (!rst_n || table_access || ring_read_return),
    .test_en   (scan_enable),
    .gated_clk (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (!rst_n) begin
      table_access_rdata <= '0;
    end else if (immediate_answer) begin
      table_access_rdata <= {20'd0, table_address};
    end else if (ring_read_return && !(ring_op_grant && ring_op_write)) begin
      table_access_rdata <= ring_read_word_bits[32 * ring_read_word +: 32];
    end
  end

  // Hold off an extraction from the cycle a ring access arrives
  assign table_busy = ring_op_valid | table_access;

endmodule
