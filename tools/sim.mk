# Simulation of the engine testbench

SIM_DIR := $(BUILD)/sim
SIM_THREADS ?= $(THREADS)
SIM_TESTS ?= workload shift_power wrap edges table beam_delays full_scale requests resets reset_offsets refinement
SIM_RANDOM_SEEDS ?= 1 2
SIM_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELLS := $(SIM_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	$(SIM_KIT)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	$(SIM_KIT)/asap7sc7p5t_AO_RVT_TT_201020.v
SIM_TB_FILES := $(shell cat tb/cse_tb.f 2>/dev/null)
SIM_XCHECK_FILES := $(shell cat tb/cse_xcheck_tb.f 2>/dev/null)
SIM_SOURCES := $(RTL_FILES) $(SIM_TB_FILES) tb/cse_tb_lanes80.sv tools/sim.mk

POPPY := poppy sim -f rtl/files.f $(SIM_CELLS) --cache $(SIM_DIR)/poppy-cache --threads $(SIM_THREADS)
VERILATOR := verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	--x-assign unique --x-initial unique -f rtl/files.f $(SIM_CELLS)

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
	@echo "Running $(words $(SIM_TESTS)) runs in Poppy"
	@for test in $(SIM_TESTS); do \
	  cmd="$(POPPY) -f tb/cse_tb.f --top cse_tb +test=$$test"; log=$(SIM_DIR)/poppy/$$test.log; \
	  $(sim_run); \
	done
	$(call sim_summary,$(foreach test,$(SIM_TESTS),$(SIM_DIR)/poppy/$(test).log))

sim-verilator: $(SIM_DIR)/verilator/cse_tb
	@echo "Running $(words $(SIM_TESTS)) runs in Verilator"
	@for test in $(SIM_TESTS); do \
	  cmd="$(SIM_DIR)/verilator/cse_tb +test=$$test"; log=$(SIM_DIR)/verilator-runs/$$test.log; \
	  $(sim_run); \
	done
	@cat $(foreach test,$(SIM_TESTS),$(SIM_DIR)/verilator-runs/$(test).log.seconds) | paste -sd+ | bc | sed 's/^/total run time in seconds: /'
	$(call sim_summary,$(foreach test,$(SIM_TESTS),$(SIM_DIR)/verilator-runs/$(test).log))

# Poppy takes the wrapper's defparam by its full path, which Verilator
# refuses, so this target runs in Poppy alone
sim-lanes80:
	@echo "Running $(words $(SIM_TESTS)) runs at LANES 80 in Poppy"
	@for test in $(SIM_TESTS); do \
	  cmd="$(POPPY) -f tb/cse_tb.f tb/cse_tb_lanes80.sv --top cse_tb_lanes80 +test=$$test +expect_lanes=80"; \
	  log=$(SIM_DIR)/lanes80/$$test.log; \
	  $(sim_run); \
	done
	$(call sim_summary,$(foreach test,$(SIM_TESTS),$(SIM_DIR)/lanes80/$(test).log))

# Random start states: the engine in two states in Poppy, and every
# unknown drawn at random in Verilator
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
	@echo "Running the four-state check of the control outputs in Poppy"
	@cmd="$(POPPY) -f tb/cse_xcheck_tb.f --top cse_xcheck_tb"; log=$(SIM_DIR)/xcheck/xcheck.log; \
	$(sim_run)
	$(call sim_summary,$(SIM_DIR)/xcheck/xcheck.log)
