`verilator_config

// Trace the bench clock and the term registers of every lane, nothing else
tracing_off -scope "*"
tracing_on -scope "cse_tb_trace.bench.clk"
tracing_on -scope "*.u_lanes.g_lane*.u_lane.term_?"
