# Block cse: the released engine at 16 lanes

BLOCK_TOP := cse_top
BLOCK_RTL_LIST := rtl/files.f
BLOCK_DESIGN := design.json
BLOCK_CONFIG := signoff/cse.toml
BLOCK_BUMPS := signoff/cse.bumps.toml
BLOCK_LIMITS := signoff/cse.limits.toml

# Units stand at the top, with no wrapper instance
BLOCK_PREFIX :=

# Bench include folder, scan chains and the engine's place in the netlist
BLOCK_BENCH_INC := tb/blocks/cse
BLOCK_SCAN_CHAINS := 48
BLOCK_ENGINE := $(BLOCK_PREFIX)
