# Block cse64: the derivative at 64 lanes

BLOCK_TOP := cse64_top
BLOCK_RTL_LIST := rtl/cse64.f
BLOCK_DESIGN := designs/cse64.json
BLOCK_CONFIG := signoff/cse64.toml
BLOCK_BUMPS := signoff/cse64.bumps.toml
BLOCK_LIMITS := signoff/cse64.limits.toml

# Bench include folder, scan chains and the engine's place in the netlist
# Synthesis keeps hierarchical names, so every instance of the engine
# carries the wrapper's instance name in front.
BLOCK_BENCH_INC := tb/blocks/cse64
BLOCK_SCAN_CHAINS := 72
BLOCK_ENGINE := u_core.
