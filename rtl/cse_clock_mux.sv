// Clock mux

module cse_clock_mux (
  input  logic in0,
  input  logic in1,
  input  logic select,
  output logic out
);

  logic select_n;

  // Switch select only while both inputs are low, because the AO22 cell is
  // not glitch-free when both clocks are high across a select change.
  INVx1_ASAP7_75t_R u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (in1),
    .A2 (select),
    .B1 (in0),
    .B2 (select_n),
    .Y  (out)
  );

endmodule
