// Path table

module cse_path_table (
  input  logic        clk,

  input  logic        write,
  input  logic [4:0]  write_index,
  input  logic [72:0] write_entry,

  input  logic [4:0]  read_index,
  output logic [72:0] read_entry
);

  logic [72:0] entry [24];

  // Write one entry
  always_ff @(posedge clk) begin
    if (write) begin
      entry[write_index] <= write_entry;
    end
  end

  // Read one entry
  assign read_entry = read_index < 5'd24 ? entry[read_index] : '0;

endmodule
