// Bench view of block cse

`define CSE_DUT cse_top
`define CSE_ENGINE dut

localparam int BLOCK_LANES = 16;
localparam int SCAN_CHAINS = 48;
