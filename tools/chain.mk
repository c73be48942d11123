# Scan chain simulation of the routed netlist in Poppy

BUILD ?= build
CHAIN_DIR := $(BUILD)/chains
CHAIN_NETLIST ?= $(BUILD)/layout/final.v
CHAIN_LIST ?= $(BUILD)/layout/scan/chains.txt
CHAIN_SEEDS ?= 1 2
CHAIN_THREADS ?= 4
CHAIN_BAD_LIST ?= $(CHAIN_DIR)/negative/chains_length_off.txt
CHAIN_BAD_CHAIN ?= 17
CHAIN_GATE_GROUP ?= 1

# Chains of scan group 0, and the phase-0 clock gate inside the engine
CHAIN_GROUP0 := $(shell seq -s ' ' 0 $$(( $(BLOCK_SCAN_CHAINS) / 4 - 1 )))
CHAIN_PHASE0_GATE := $(BLOCK_ENGINE)u_clock_ctrl.u_phase_gate[0].u_icg

# A netlist with gated register banks sets this to 1, so that a gate table
# without gated flops fails the runs instead of skipping the gate check
CHAIN_REQUIRE_GATES ?= 1

CHAIN_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHAIN_MODELS := $(CHAIN_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	$(CHAIN_KIT)/asap7sc7p5t_AO_RVT_TT_201020.v \
	$(CHAIN_KIT)/asap7sc7p5t_OA_RVT_TT_201020.v \
	$(CHAIN_KIT)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	$(CHAIN_KIT)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

# The kit's models hold only RVT names, so the LVT and SLVT cells of the
# netlist run on generated wrappers over the RVT models
CHAIN_POPPY = poppy sim -nospecify --threads $(CHAIN_THREADS) --cache $(CHAIN_DIR)/poppy-cache \
	$(CHAIN_MODELS) $(CHAIN_DIR)/wrappers.v tb/models/fakeram_256x128.sv $(CHAIN_NETLIST) \
	+incdir+$(CHAIN_DIR) +incdir+$(BLOCK_BENCH_INC) tb/cse_chain_tb.sv --top cse_chain_tb \
	+memory_registers=$(CHAIN_DIR)/memory_registers.txt \
	+gate_table=$(CHAIN_DIR)/gates.txt $(if $(filter 1,$(CHAIN_REQUIRE_GATES)),+require_gates)

.PHONY: sim-chains sim-chains-negative chain-inputs

# Write the length table, the memory read registers, the clock gate table
# with its probes, and the cell wrappers
chain-inputs:
	@mkdir -p $(CHAIN_DIR)
	python3 scripts/chain_table.py $(CHAIN_LIST) -o $(CHAIN_DIR)/lengths.hex \
		--count $(BLOCK_SCAN_CHAINS) --engine '$(BLOCK_ENGINE)' --netlist $(CHAIN_NETLIST) --memory-output $(CHAIN_DIR)/memory_registers.txt \
		--gate-table $(CHAIN_DIR)/gates.txt --gate-probes $(CHAIN_DIR)/gate_probes.svh
	python3 scripts/cell_wrappers.py $(CHAIN_NETLIST) $(CHAIN_MODELS) -o $(CHAIN_DIR)/wrappers.v

# Run one seed a run and pass a run only on BENCH PASS as its last line
sim-chains: chain-inputs
	@echo "Running the chain bench on $(CHAIN_NETLIST), seeds $(CHAIN_SEEDS)"
	@pass=0; fail=0; \
	for seed in $(CHAIN_SEEDS); do \
	  log=$(CHAIN_DIR)/seed$$seed.log; \
	  start=$$(date +%s); \
	  $(CHAIN_POPPY) +chain_table=$(CHAIN_DIR)/lengths.hex +seed=$$seed > $$log 2>&1; rc=$$?; \
	  echo "seed $$seed: $$(tail -n 1 $$log) in $$(( $$(date +%s) - start )) s, log $$log"; \
	  grep -E '^unload: (group|no clock gate|no gated)' $$log | sed 's/^unload: /  /'; \
	  if [ $$rc -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then pass=$$((pass + 1)); else fail=$$((fail + 1)); fi; \
	done; \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]

# Expect BENCH FAIL from a length off by one, from enables raised with
# test_clk high, from a copy of the netlist whose phase-0 clock gate has its
# enable tied to 0, and from a copy in which one bank clock gate has its test
# enable tied to 0, each run naming the fault it was given. The first raises
# chain CHAIN_BAD_CHAIN in a copy of CHAIN_LIST, so that it follows the
# layout. The third is the fault of the two mutants that the engine bench
# cannot see (a phase-0 compare or gate enable stuck at 0): the load must
# fail on exactly the chains of group 0 (CHAIN_GROUP0), which never shift. The
# fourth takes the gate with the most flops in group CHAIN_GATE_GROUP (the
# lowest number on a tie) from the gate table, and the load must fail on
# exactly the chains that hold its flops, which then shift only while the
# functional enable is high. A netlist without such a gate fails that run,
# because it checks nothing.
sim-chains-negative: chain-inputs
	@mkdir -p $(CHAIN_DIR)/negative
	awk -v chain=$(CHAIN_BAD_CHAIN) '$$1 == "chain" && $$2 == chain {$$6 = $$6 + 1} {print}' \
		$(CHAIN_LIST) > $(CHAIN_DIR)/negative/chains_length_off.txt
	python3 scripts/chain_table.py $(CHAIN_BAD_LIST) -o $(CHAIN_DIR)/negative/lengths.hex --count $(BLOCK_SCAN_CHAINS)
	@pass=0; fail=0; \
	log=$(CHAIN_DIR)/negative/length_off.log; \
	$(CHAIN_POPPY) +chain_table=$(CHAIN_DIR)/negative/lengths.hex +seed=1 > $$log 2>&1; \
	bad=$$(grep '^MISMATCH' $$log | awk '{print $$4}' | sort -u | tr '\n' ' '); \
	echo "length off by one: $$(tail -n 1 $$log), mismatches on chains $$bad"; \
	if [ "$$(tail -n 1 $$log)" = "BENCH FAIL" ] && [ "$$bad" = "$(CHAIN_BAD_CHAIN) " ]; then pass=$$((pass + 1)); else fail=$$((fail + 1)); fi; \
	log=$(CHAIN_DIR)/negative/enable_while_high.log; \
	$(CHAIN_POPPY) +chain_table=$(CHAIN_DIR)/lengths.hex +seed=1 +enable_while_high > $$log 2>&1; \
	echo "enables raised with test_clk high: $$(tail -n 1 $$log), $$(grep -c '^MISMATCH hold' $$log) hold mismatches reported"; \
	if [ "$$(tail -n 1 $$log)" = "BENCH FAIL" ] && grep -q '^MISMATCH hold' $$log; then pass=$$((pass + 1)); else fail=$$((fail + 1)); fi; \
	log=$(CHAIN_DIR)/negative/phase0_off.log; \
	if python3 scripts/tie_pin.py $(CHAIN_NETLIST) '$(CHAIN_PHASE0_GATE)' ENA 0 \
	    -o $(CHAIN_DIR)/negative/phase0_off.v > $$log 2>&1 \
	  && $(subst $(CHAIN_NETLIST),$(CHAIN_DIR)/negative/phase0_off.v,$(CHAIN_POPPY)) \
	    +chain_table=$(CHAIN_DIR)/lengths.hex +seed=1 +report_limit=100000 >> $$log 2>&1; then :; fi; \
	bad=$$(grep '^MISMATCH load' $$log | awk '{print $$4}' | sort -un | tr '\n' ' '); \
	echo "phase-0 gate enable tied to 0: $$(tail -n 1 $$log), load mismatches on chains $$bad"; \
	if [ "$$(tail -n 1 $$log)" = "BENCH FAIL" ] && [ "$$bad" = "$(CHAIN_GROUP0) " ]; then pass=$$((pass + 1)); else fail=$$((fail + 1)); fi; \
	log=$(CHAIN_DIR)/negative/gate_test_enable_off.log; \
	gate=$$(awk '$$1 == "gate" && $$4 == $(CHAIN_GATE_GROUP) {print $$6, $$2, $$9}' $(CHAIN_DIR)/gates.txt | sort -k1,1nr -k2,2n | head -n 1); \
	if [ -z "$$gate" ]; then \
	  echo "gate test enable tied to 0: no clock gate drives a scan flop of group $(CHAIN_GATE_GROUP) in $(CHAIN_NETLIST), nothing to check" | tee $$log; \
	  fail=$$((fail + 1)); \
	else \
	  set -- $$gate; flops=$$1; number=$$2; instance=$$3; \
	  expected=$$(awk -v gate=$$number '$$1 == "flop" && $$4 == gate {print $$2}' $(CHAIN_DIR)/gates.txt | sort -un | tr '\n' ' '); \
	  if python3 scripts/tie_pin.py $(CHAIN_NETLIST) "$$instance" SE 0 \
	      -o $(CHAIN_DIR)/negative/gate_test_enable_off.v > $$log 2>&1 \
	    && $(subst $(CHAIN_NETLIST),$(CHAIN_DIR)/negative/gate_test_enable_off.v,$(CHAIN_POPPY)) \
	      +chain_table=$(CHAIN_DIR)/lengths.hex +seed=1 +report_limit=100000 >> $$log 2>&1; then :; fi; \
	  bad=$$(grep '^MISMATCH load' $$log | awk '{print $$4}' | sort -un | tr '\n' ' '); \
	  echo "test enable of gate $$number tied to 0 ($$instance, $$flops flops): $$(tail -n 1 $$log), load mismatches on chains $$bad, expected $$expected"; \
	  if [ "$$(tail -n 1 $$log)" = "BENCH FAIL" ] && [ -n "$$expected" ] && [ "$$bad" = "$$expected" ]; then pass=$$((pass + 1)); else fail=$$((fail + 1)); fi; \
	fi; \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]

# Run the bench on the block's RTL with the length table CHAIN_TABLE_CASE
# and an empty gate table. The RTL has no chains, so only the bench's
# checks of its inputs can be judged without a layout: a table of another
# block's chain count must stop the run before the first shift, and any
# table ends in BENCH FAIL, which the target passes on as its exit code.
CHAIN_TABLE_CASE ?= tests/cases/chain_table_48.hex
CHAIN_TABLE_CASE_DIR := $(CHAIN_DIR)/table-case

.PHONY: sim-chains-table
sim-chains-table:
	@mkdir -p $(CHAIN_TABLE_CASE_DIR)
	@printf 'localparam int GATES = 0;\n\ntask automatic sample_gates();\nendtask\n' > $(CHAIN_TABLE_CASE_DIR)/gate_probes.svh
	@: > $(CHAIN_TABLE_CASE_DIR)/gates.txt
	@echo "Running the chain bench of $(BLOCK) on its RTL with $(CHAIN_TABLE_CASE)"
	@log=$(CHAIN_TABLE_CASE_DIR)/run.log; \
	poppy sim -nospecify --threads $(CHAIN_THREADS) --cache $(CHAIN_DIR)/poppy-cache -f $(BLOCK_RTL_LIST) \
		$(CHAIN_MODELS) tb/models/fakeram_256x128.sv +incdir+$(CHAIN_TABLE_CASE_DIR) +incdir+$(BLOCK_BENCH_INC) \
		tb/cse_chain_tb.sv --top cse_chain_tb +chain_table=$(CHAIN_TABLE_CASE) \
		+gate_table=$(CHAIN_TABLE_CASE_DIR)/gates.txt +seed=1 > $$log 2>&1; \
	grep -v '^- ' $$log | grep -m 3 '^chain\|lists\|cannot\|BENCH' ; \
	[ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]
