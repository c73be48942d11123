# Simulation of the engine testbench

SIM_DIR := $(BUILD)/sim
SIM_THREADS ?= $(THREADS)
SIM_TESTS ?= workload func_peak shift_power wrap edges table beam_delays full_scale requests resets reset_offsets refinement table_reset test_clk_idle
SIM_RANDOM_SEEDS ?= 1 2
SIM_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELLS := $(SIM_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	$(SIM_KIT)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	$(SIM_KIT)/asap7sc7p5t_AO_RVT_TT_201020.v
SIM_TB_FILES := $(shell cat tb/cse_tb.f 2>/dev/null)
SIM_XCHECK_FILES := $(shell cat tb/cse_xcheck_tb.f 2>/dev/null)
SIM_BLOCK_FILE := $(BLOCK_BENCH_INC)/cse_block.svh
SIM_SOURCES := $(BLOCK_RTL_LIST) $(RTL_FILES) $(SIM_TB_FILES) $(SIM_BLOCK_FILE) tb/cse_tb_lanes80.sv tools/sim.mk blocks/$(BLOCK).mk

# The block's include folder gives the benches its top, lanes and chain count
POPPY := poppy sim -f $(BLOCK_RTL_LIST) $(SIM_CELLS) +incdir+$(BLOCK_BENCH_INC) --cache $(SIM_DIR)/poppy-cache \
	--threads $(SIM_THREADS)
VERILATOR := verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	--x-assign unique --x-initial unique -f $(BLOCK_RTL_LIST) $(SIM_CELLS) +incdir+$(BLOCK_BENCH_INC)

.PHONY: sim sim-verilator sim-lanes80 sim-random sim-xcheck

# Count the runs whose log ends in BENCH PASS with a clean exit. Lines
# that begin with a dash are the simulator's own closing statistics.
define sim_summary
	@pass=0; fail=0; \
	for log in $(1); do \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log && [ "$$(cat $$log.rc)" = 0 ]; then \
	    pass=$$((pass + 1)); \
	  else \
	    fail=$$((fail + 1)); echo "failed: $$log"; \
	  fi; \
	done; \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]
endef

# Run one plusargs set and keep its log, exit code and seconds; the shell
# variables cmd and log name the run
define sim_run
mkdir -p $$(dirname $$log); \
start=$$(date +%s.%N); \
$$cmd > $$log 2>&1; echo $$? > $$log.rc; \
end=$$(date +%s.%N); \
echo "$$end - $$start" | bc > $$log.seconds; \
echo "$$(basename $$log .log): $$(grep -v '^- ' $$log | tail -n 1) ($$(cat $$log.seconds) s)"
endef

# Build the Verilator binaries
$(SIM_DIR)/verilator/cse_tb: $(SIM_SOURCES)
	@mkdir -p $(dir $@)
	$(VERILATOR) -f tb/cse_tb.f --top-module cse_tb --Mdir $(SIM_DIR)/verilator -o cse_tb > $(SIM_DIR)/verilator.build.log 2>&1 || (tail -n 30 $(SIM_DIR)/verilator.build.log; exit 1)

sim:
	@echo "Running $(words $(SIM_TESTS)) runs of $(BLOCK) in Poppy"
	@for test in $(SIM_TESTS); do \
	  cmd="$(POPPY) -f tb/cse_tb.f --top cse_tb +test=$$test"; log=$(SIM_DIR)/poppy/$$test.log; \
	  $(sim_run); \
	done
	$(call sim_summary,$(foreach test,$(SIM_TESTS),$(SIM_DIR)/poppy/$(test).log))

sim-verilator: $(SIM_DIR)/verilator/cse_tb
	@echo "Running $(words $(SIM_TESTS)) runs of $(BLOCK) in Verilator"
	@for test in $(SIM_TESTS); do \
	  cmd="$(SIM_DIR)/verilator/cse_tb +test=$$test"; log=$(SIM_DIR)/verilator-runs/$$test.log; \
	  $(sim_run); \
	done
	@cat $(foreach test,$(SIM_TESTS),$(SIM_DIR)/verilator-runs/$(test).log.seconds) | paste -sd+ | bc | sed 's/^/total run time in seconds: /'
	$(call sim_summary,$(foreach test,$(SIM_TESTS),$(SIM_DIR)/verilator-runs/$(test).log))

# Poppy takes the wrapper's defparam by its full path, which Verilator
# refuses, so this target runs in Poppy alone. The defparam reaches the
# engine through the block's top, whose chain count stays as it is. The
# peak run needs a LANES that divides 512, which 80 does not, so it is left
# out here.
SIM_LANES80_TESTS := $(filter-out func_peak,$(SIM_TESTS))
sim-lanes80:
	@echo "Running $(words $(SIM_LANES80_TESTS)) runs of $(BLOCK) at LANES 80 in Poppy"
	@for test in $(SIM_LANES80_TESTS); do \
	  cmd="$(POPPY) -f tb/cse_tb.f tb/cse_tb_lanes80.sv --top cse_tb_lanes80 +test=$$test +expect_lanes=80"; \
	  log=$(SIM_DIR)/lanes80/$$test.log; \
	  $(sim_run); \
	done
	$(call sim_summary,$(foreach test,$(SIM_LANES80_TESTS),$(SIM_DIR)/lanes80/$(test).log))

# Random start states: the engine (cse_top, inside every block's top) in
# two states in Poppy, and every unknown drawn at random in Verilator
sim-random: $(SIM_DIR)/verilator/cse_tb
	@echo "Running $(words $(SIM_TESTS)) runs from random start states, seeds $(SIM_RANDOM_SEEDS)"
	@for seed in $(SIM_RANDOM_SEEDS); do for test in $(SIM_TESTS); do \
	  cmd="$(POPPY) -f tb/cse_tb.f --top cse_tb --two-state=random:$$seed --two-state-module cse_top +test=$$test +seed=$$seed"; \
	  log=$(SIM_DIR)/random/poppy-$$seed-$$test.log; \
	  $(sim_run); \
	  cmd="$(SIM_DIR)/verilator/cse_tb +verilator+rand+reset+2 +verilator+seed+$$seed +test=$$test +seed=$$seed"; \
	  log=$(SIM_DIR)/random/verilator-$$seed-$$test.log; \
	  $(sim_run); \
	done; done
	$(call sim_summary,$(foreach seed,$(SIM_RANDOM_SEEDS),$(foreach test,$(SIM_TESTS),$(SIM_DIR)/random/poppy-$(seed)-$(test).log $(SIM_DIR)/random/verilator-$(seed)-$(test).log)))

sim-xcheck:
	@echo "Running the four-state check of the control and scan outputs of $(BLOCK) in Poppy"
	@cmd="$(POPPY) -f tb/cse_xcheck_tb.f --top cse_xcheck_tb"; log=$(SIM_DIR)/xcheck/xcheck.log; \
	$(sim_run)
	$(call sim_summary,$(SIM_DIR)/xcheck/xcheck.log)

# Unit testbenches

UNIT_DIR := $(SIM_DIR)/units
UNIT_CASES := $(UNIT_DIR)/extractor-cases
UNIT_CASE_COUNT := 40

# Files in UNIT_RTL stand in for the rtl/ files of the same name
UNIT_RTL ?=
UNIT_SOURCES := $(filter-out $(addprefix rtl/,$(notdir $(UNIT_RTL))),$(RTL_FILES)) $(UNIT_RTL) \
	$(SIM_CELLS) tb/models/fakeram_256x128.v
UNIT_POPPY := poppy sim $(UNIT_SOURCES) --cache $(SIM_DIR)/poppy-cache --threads $(SIM_THREADS)

# Bench, parameters and plusargs of each run
UNIT_RUN_lane-seed1 := cse_lane_tb +seed=1
UNIT_RUN_lane-seed2 := cse_lane_tb +seed=2
UNIT_RUN_lane-array-64 := cse_lane_array_tb -G LANES=64
UNIT_RUN_lane-array-16 := cse_lane_array_tb -G LANES=16
UNIT_RUN_lane-array-64-sparse := cse_lane_array_tb -G LANES=64 +valid=60 +ready=50
UNIT_RUN_lane-array-16-sparse := cse_lane_array_tb -G LANES=16 +valid=60 +ready=50
UNIT_RUN_store-bank-11 := cse_store_bank_tb -G BANK=11
UNIT_RUN_store-bank-0 := cse_store_bank_tb -G BANK=0
UNIT_RUN_sweep-ctrl := cse_sweep_ctrl_tb
UNIT_RUN_pn-gen := cse_pn_gen_tb
UNIT_RUN_bus-stage := cse_bus_stage_tb
UNIT_RUN_cancel := cse_cancel_tb
UNIT_RUN_amplitude := cse_amplitude_tb
UNIT_RUN_interp := cse_interp_tb
UNIT_RUN_extractor := cse_extractor_tb +folder=$(UNIT_CASES) +cases=$(UNIT_CASE_COUNT)
UNIT_RUN_ring-node := cse_ring_node_tb
UNIT_RUN_sram := cse_sram_tb
UNIT_RUN_reset-sync := cse_reset_sync_tb
UNIT_RUN_clock-ctrl := cse_clock_ctrl_tb
UNIT_RUN_clock-ctrl-idle := cse_clock_ctrl_tb +test_clk_idle
UNIT_RUN_path-table := cse_path_table_tb
UNIT_ALL := lane-seed1 lane-seed2 lane-array-64 lane-array-16 lane-array-64-sparse lane-array-16-sparse \
	store-bank-11 store-bank-0 sweep-ctrl pn-gen bus-stage cancel amplitude interp extractor \
	ring-node sram reset-sync clock-ctrl clock-ctrl-idle path-table
UNIT_TESTS ?= $(UNIT_ALL)

UNIT_BEFORE_extractor := python3 tests/unit/cse_extractor_model.py $(UNIT_CASES) --cases $(UNIT_CASE_COUNT) --seed 1

# Pass line of each bench, matched as a whole line. A run's own line comes
# first, so the lane array runs also check LANES.
UNIT_PASS_cse_lane_tb := PASS  cse_lane_tb: [1-9][0-9]* windows
UNIT_PASS_lane-array-64 := PASS  cse_lane_array_tb LANES 64 degree [0-9]+
UNIT_PASS_lane-array-16 := PASS  cse_lane_array_tb LANES 16 degree [0-9]+
UNIT_PASS_lane-array-64-sparse := $(UNIT_PASS_lane-array-64)
UNIT_PASS_lane-array-16-sparse := $(UNIT_PASS_lane-array-16)
UNIT_PASS_cse_store_bank_tb := PASS  cse_store_bank_tb: [1-9][0-9]* checks, [0-9]+ of them on a held word
UNIT_PASS_cse_sweep_ctrl_tb := PASS [1-9][0-9]* checks
UNIT_PASS_cse_pn_gen_tb := PASS  cse_pn_gen_tb: [1-9][0-9]* chips checked
UNIT_PASS_cse_bus_stage_tb := PASS  cse_bus_stage_tb: [1-9][0-9]* cycles, three-cycle delay
UNIT_PASS_cse_cancel_tb := PASS [1-9][0-9]* paths
UNIT_PASS_cse_amplitude_tb := PASS [1-9][0-9]* cases
UNIT_PASS_cse_interp_tb := PASS [1-9][0-9]* cases
UNIT_PASS_cse_extractor_tb := PASS [1-9][0-9]* checks over $(UNIT_CASE_COUNT) cases
UNIT_PASS_cse_ring_node_tb := [1-9][0-9]* passed, 0 failed
UNIT_PASS_cse_sram_tb := [1-9][0-9]* passed, 0 failed
UNIT_PASS_cse_reset_sync_tb := [1-9][0-9]* passed, 0 failed
UNIT_PASS_cse_clock_ctrl_tb := [1-9][0-9]* passed, 0 failed
UNIT_PASS_cse_path_table_tb := [1-9][0-9]* passed, 0 failed

# Benches in tests/unit that no run names
UNIT_LISTED := $(sort $(foreach run,$(UNIT_ALL),$(firstword $(UNIT_RUN_$(run)))))
UNIT_UNLISTED := $(filter-out $(UNIT_LISTED),$(basename $(notdir $(wildcard tests/unit/*_tb.sv))))

# Run one unit test and count it. It passes only on exit 0 with the bench's
# pass line last, and a missing bench or an unknown run name fails.
define unit_run
bench=$(firstword $(UNIT_RUN_$(1))); log=$(UNIT_DIR)/$(1).log; \
start=$$(date +%s.%N); \
if [ -z "$$bench" ]; then \
  echo "no run named $(1)" > $$log; status=1; \
elif [ ! -f tests/unit/$$bench.sv ]; then \
  echo "missing tests/unit/$$bench.sv" > $$log; status=1; \
else \
  : > $$log; \
  $(if $(UNIT_BEFORE_$(1)),$(UNIT_BEFORE_$(1)) >> $$log 2>&1 &&) \
  $(UNIT_POPPY) tests/unit/$$bench.sv --top $$bench $(wordlist 2,99,$(UNIT_RUN_$(1))) >> $$log 2>&1; \
  status=$$?; \
fi; \
end=$$(date +%s.%N); \
seconds=$$(echo "$$end - $$start" | bc); \
last=$$(grep -v '^- ' $$log | tail -n 1); \
if [ $$status -eq 0 ] && printf '%s\n' "$$last" | grep -qEx '$(or $(UNIT_PASS_$(1)),$(UNIT_PASS_$(firstword $(UNIT_RUN_$(1)))),no pass line)'; then \
  pass=$$((pass + 1)); verdict=pass; \
else \
  fail=$$((fail + 1)); verdict=FAIL; \
  last=$$(grep '^FAIL' $$log | tail -n 1); \
  [ -n "$$last" ] || last=$$(grep -v '^[- ]' $$log | tail -n 1); \
fi; \
printf '%-22s %-4s %6.1f s  exit %s  %s\n' $(1) $$verdict $$seconds $$status "$$last";
endef

.PHONY: sim-units
sim-units:
	@echo "Running $(words $(UNIT_TESTS)) unit runs in Poppy$(if $(UNIT_RTL), with $(UNIT_RTL))"
	@rm -rf $(UNIT_DIR)
	@mkdir -p $(UNIT_DIR)
	@pass=0; fail=0; \
	$(foreach run,$(UNIT_TESTS),$(call unit_run,$(run))) \
	for bench in $(UNIT_UNLISTED); do \
	  fail=$$((fail + 1)); echo "$$bench: no run listed in tools/sim.mk"; \
	done; \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]

# Lane activity of the peak run

# The run's dump holds only the bench clock and the lanes' term registers,
# which tools/verilator/lane_trace.vlt picks: even these come to about
# 300 MB over the peak sweep, against the whole engine's thousands of
# registers. The negative run takes a window that starts PEAK_QUIET_NS
# after the bracket, while the extraction runs and no pair arrives, and
# passes only if every lane fails.
ACTIVITY_DIR := $(SIM_DIR)/activity
ACTIVITY_TRACE := $(ACTIVITY_DIR)/func_peak.vcd
ACTIVITY_LIMIT ?= 0.45
ACTIVITY_FLAGS ?=
PEAK_QUIET_NS ?= 500

$(ACTIVITY_DIR)/verilator/cse_tb_trace: $(SIM_SOURCES) tb/cse_tb_trace.sv tools/verilator/lane_trace.vlt
	@mkdir -p $(dir $@)
	$(VERILATOR) --trace tools/verilator/lane_trace.vlt -f tb/cse_tb.f tb/cse_tb_trace.sv --top-module cse_tb_trace \
		--Mdir $(ACTIVITY_DIR)/verilator -o cse_tb_trace > $(ACTIVITY_DIR)/verilator.build.log 2>&1 \
		|| (tail -n 30 $(ACTIVITY_DIR)/verilator.build.log; exit 1)

$(ACTIVITY_TRACE): $(ACTIVITY_DIR)/verilator/cse_tb_trace
	@echo "Running func_peak of $(BLOCK) in Verilator with a dump of the lanes"
	@cmd="$< +test=func_peak +trace_file=$@"; log=$(ACTIVITY_DIR)/func_peak.log; \
	$(sim_run); \
	[ "$$(cat $$log.rc)" = 0 ] || { rm -f $@; exit 1; }

.PHONY: sim-peak-activity sim-peak-activity-negative
sim-peak-activity: $(ACTIVITY_TRACE)
	python3 scripts/lane_activity.py $(ACTIVITY_TRACE) $(ACTIVITY_DIR)/func_peak.log --limit $(ACTIVITY_LIMIT) $(ACTIVITY_FLAGS)

sim-peak-activity-negative: $(ACTIVITY_TRACE)
	@end=$$(sed -n 's/^FIGURE peak_end_ns //p' $(ACTIVITY_DIR)/func_peak.log); \
	[ -n "$$end" ] || { echo "no peak_end_ns in $(ACTIVITY_DIR)/func_peak.log"; exit 1; }; \
	low=$$(echo "$$end + $(PEAK_QUIET_NS)" | bc); high=$$(echo "$$end + $(PEAK_QUIET_NS) + 2000" | bc); \
	echo "Expecting every lane under $(ACTIVITY_LIMIT) from $$low to $$high ns, after the bracket"; \
	python3 scripts/lane_activity.py $(ACTIVITY_TRACE) $(ACTIVITY_DIR)/func_peak.log --limit $(ACTIVITY_LIMIT) \
		--from-ns $$low --to-ns $$high > $(ACTIVITY_DIR)/negative.log 2>&1; status=$$?; \
	tail -n 3 $(ACTIVITY_DIR)/negative.log; \
	lanes=$$(sed -n 's/^\[[0-9]*\] LANES //p' $(ACTIVITY_DIR)/func_peak.log); \
	if [ $$status -ne 0 ] && grep -q "FAIL $$lanes of $$lanes lanes under" $(ACTIVITY_DIR)/negative.log; then \
	  echo "1 passed, 0 failed"; \
	else \
	  echo "the window after the bracket did not fail on every lane"; echo "0 passed, 1 failed"; exit 1; \
	fi
