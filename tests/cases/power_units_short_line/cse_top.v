module cse_top (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  BUFx2_ASAP7_75t_R \u_regs.clock_buffer  (.A(clk), .Y(n1));
  SDFHx1_ASAP7_75t_R \u_regs.value_reg  (.CLK(n1), .D(d), .QN(q), .SE(1'b0), .SI(1'b0));
endmodule
