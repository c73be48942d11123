// Testbench at 80 lag lanes

// 80 does not divide 512, so the last window of each beam has lags at and
// above the span that must never be written.
module cse_tb_lanes80;

  cse_tb bench ();

  // The block file of the bench names the engine inside the block's top
  defparam cse_tb_lanes80.bench.`CSE_ENGINE.LANES = 80;

endmodule
