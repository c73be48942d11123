// Path word stream

module cse_path_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,

  input  logic        start,
  input  logic [4:0]  count,
  output logic [4:0]  read_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [72:0] read_entry,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        path_valid,
  input  logic        path_ready,
  output logic [63:0] path_data
);

  logic [4:0]  index;
  logic [4:0]  final_index;
  logic        advance;
  logic [4:0]  last_index;
  logic [63:0] word;
  logic        data_clk;

  // Format the entry being read, the offset cut to its field
  assign last_index = start ? count - 5'd1 : final_index;
  assign word = {read_index, read_index == last_index, read_entry[1:0], read_entry[41:34], read_entry[67:59], read_entry[48:42], read_entry[33:2]};

  assign advance = path_valid && path_ready && index != final_index;
  assign read_index = start ? 5'd0 : index + 5'd1;

  // Step through the entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      path_valid <= 1'b0;
      index <= '0;
      final_index <= '0;
    end else if (start) begin
      path_valid <= count != 5'd0;
      index <= '0;
      final_index <= count - 5'd1;
    end else if (path_valid && path_ready) begin
      if (index == final_index) begin
        path_valid <= 1'b0;
      end else begin
        index <= index + 5'd1;
      end
    end
  end

  // Hold the word on a clock that runs only while words are offered
  // The gate leaves path_ready out of its enable, because the port's input
  // budget would leave no time before the gate's early clock.
  cse_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (!rst_n || start || path_valid),
    .test_en   (scan_enable),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      path_data <= '0;
    end else if (start || advance) begin
      path_data <= word;
    end
  end

endmodule
