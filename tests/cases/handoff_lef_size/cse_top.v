module cse_top (clk, data_in, data_out);
  input clk;
  input [0:0] data_in;
  output [0:0] data_out;
endmodule
