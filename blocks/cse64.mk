# Block cse64: the derivative at 64 lanes

BLOCK_TOP := cse64_top
BLOCK_RTL_LIST := rtl/cse64.f
BLOCK_DESIGN := designs/cse64.json
BLOCK_CONFIG := signoff/cse64.toml
BLOCK_BUMPS := signoff/cse64.bumps.toml
BLOCK_LIMITS := signoff/cse64.limits.toml

# Sign-off cores
# A whole run at about 115,000 placed cells needs most of the memory, so it
# takes four cores.
BLOCK_SIGNOFF_CORES := 4

# Routed mend
# One clock gate copy stood outside the lane channel on the routed layout,
# so the copies outside their original's region are moved in (flow/mend.tcl).
BLOCK_LAYOUT_MEND := mend

# Every unit stands below the wrapper instance u_core
BLOCK_PREFIX := u_core.

# Ingest held at mid-height beside the sample pins
BLOCK_FLOORPLAN_OPTIONS := --ingest-middle

# Bench include folder, scan chains and the engine's place in the netlist
BLOCK_BENCH_INC := tb/blocks/cse64
BLOCK_SCAN_CHAINS := 72
BLOCK_ENGINE := $(BLOCK_PREFIX)

# Planted chain faults in scan group 3
CHAIN_BAD_CHAIN := 70
CHAIN_GATE_GROUP := 3
