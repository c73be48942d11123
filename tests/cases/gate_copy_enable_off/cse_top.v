module cse_top (clk, scan_en, load_a, load_b, d, q);
  input clk;
  input [1:0] scan_en;
  input load_a;
  input load_b;
  input d;
  output [1:0] q;
  wire clock0;
  wire clock1;
  wire gated0;
  wire gated1;
  AO22x2_ASAP7_75t_SL \u_clock_ctrl.u_group_mux[0].u_mux  (.A1(clk), .A2(1'b0), .B1(clk), .B2(1'b0), .Y(clock0));
  AO22x2_ASAP7_75t_SL \u_clock_ctrl.u_group_mux[1].u_mux  (.A1(clk), .A2(1'b0), .B1(clk), .B2(1'b0), .Y(clock1));
  ICGx1_ASAP7_75t_R \u_regs.u_config_gate.u_icg  (.CLK(clock0), .ENA(load_a), .SE(\scan_en[0] ), .GCLK(gated0));
  ICGx1_ASAP7_75t_R \u_regs.u_config_gate.u_icg_group1  (.CLK(clock1), .ENA(load_b), .SE(\scan_en[1] ), .GCLK(gated1));
  SDFHx1_ASAP7_75t_R \u_regs.value[0]  (.CLK(gated0), .D(d), .QN(q[0]), .SE(1'b0), .SI(1'b0));
  SDFHx1_ASAP7_75t_R \u_regs.value[1]  (.CLK(gated1), .D(d), .QN(q[1]), .SE(1'b0), .SI(1'b0));
endmodule
