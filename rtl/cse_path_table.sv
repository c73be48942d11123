// Path table

module cse_path_table (
  input  logic        clk,
  input  logic        scan_enable,

  input  logic        write,
  input  logic [4:0]  write_index,
  input  logic [72:0] write_entry,

  input  logic [4:0]  read_index,
  output logic [72:0] read_entry
);

  logic [72:0] entry [24];

  // Write one entry, each on a clock of its own
  for (genvar i = 0; i < 24; i++) begin : g_entry
    logic        entry_clk;
    logic [72:0] stored;

    cse_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (write && write_index == 5'(i)),
      .test_en   (scan_enable),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_entry;
    end

    assign entry[i] = stored;
  end

  // Read one entry
  assign read_entry = read_index < 5'd24 ? entry[read_index] : '0;

endmodule
