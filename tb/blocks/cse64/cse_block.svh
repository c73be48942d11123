// Bench view of block cse64

`define CSE_DUT cse64_top
`define CSE_ENGINE dut.u_core

localparam int BLOCK_LANES = 64;
localparam int SCAN_CHAINS = 72;
