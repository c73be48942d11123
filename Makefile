# Karaganda-CSE build

BLOCK ?= cse
THREADS ?= 4
BUILD_ROOT ?= build
BUILD ?= $(BUILD_ROOT)/$(BLOCK)
SIGNOFF_OUT ?= $(BUILD_ROOT)/signoff
SIGNOFF_FLAGS ?=

# Read the block's top, file list and configuration
# LANES and the chain count are set in the block's own RTL, never here.
ifeq ($(wildcard blocks/$(BLOCK).mk),)
$(error no block file blocks/$(BLOCK).mk)
endif
include blocks/$(BLOCK).mk
SIGNOFF_JOBS := $(if $(BLOCK_SIGNOFF_CORES),-j $(BLOCK_SIGNOFF_CORES))

RTL_FILES := $(shell sed -n 's/^\(rtl\/[^ ]*\.sv\)$$/\1/p' $(BLOCK_RTL_LIST) 2>/dev/null)
PREFIX_OPTION := $(if $(BLOCK_PREFIX),--prefix $(BLOCK_PREFIX))

.PHONY: all ci signoff handoff clean FORCE
all: gds

# Write a stamp whose date moves only when the listed files change content
# (make compares dates, the flow wants content).
define content_stamp
	@mkdir -p $(dir $@)
	@cat $(filter-out FORCE,$^) /dev/null | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

include tools/synth.mk
include tools/layout.mk
include tools/sim.mk
include tools/chain.mk
include tools/checks.mk
include tools/handoff.mk

clean:
	rm -rf $(BUILD)/*

# Project checks
# Each prints its own verdict; .ci/run and make signoff count them.
CI_OUT := $(BUILD)/ci
SIGNOFF_CONFIG := $(BLOCK_CONFIG)
PLACED_DEF := $(LAYOUT_DIR)/place/place.def

.PHONY: ci-function ci-flow ci-early ci-floorplan ci-cases ci-equiv checks-final
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(CI_OUT)/function

ci-flow: $(LAYOUT_DIR)/final.gds
	python3 scripts/check_flow.py $(LAYOUT_DIR)/finish/summary.rpt $(LAYOUT_DIR)/route/drc.rpt signoff/pending --name $(BLOCK)

ci-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(CI_OUT)/early

ci-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py $(PLACED_DEF) $(PREFIX_OPTION) --units $(BLOCK_FLOORPLAN_OPTIONS)
	python3 scripts/check_scan.py $(PLACED_DEF)

ci-cases:
	bash tests/run_check_cases.sh

ci-equiv: $(LAYOUT_DIR)/final.gds
	$(MAKE) equiv EQUIV_NETLIST=$(LAYOUT_DIR)/final.v

# Targets that the sign-off command does not measure, on the final layout
checks-final: $(LAYOUT_DIR)/final.gds
	python3 scripts/check_vt.py $(LAYOUT_DIR)/final.def
	python3 scripts/check_scan.py $(LAYOUT_DIR)/final.def
	python3 scripts/utilization.py $(LAYOUT_DIR)/final.def
	python3 scripts/check_floorplan.py $(LAYOUT_DIR)/final.def $(PREFIX_OPTION) --units $(BLOCK_FLOORPLAN_OPTIONS)
	python3 scripts/check_flow.py $(LAYOUT_DIR)/finish/summary.rpt $(LAYOUT_DIR)/route/drc.rpt signoff/pending --name $(BLOCK)
	$(MAKE) spread-final
	$(MAKE) paths-final

# Whole sign-off: both power modes, then the project's own checks
.PHONY: signoff
signoff: $(LAYOUT_DIR)/final.gds
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(BLOCK)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_JOBS) -D mode=shift -D run=test=shift_power -D from=shift_start_ns -D to=shift_end_ns --only power,ir --out $(SIGNOFF_OUT)/$(BLOCK)-shift
	@mkdir -p $(BUILD)/checks
	python3 scripts/drop_map.py $(SIGNOFF_OUT)/$(BLOCK)/ir $(BUILD)/checks/drop_func.png --supply 0.7 --mode func
	python3 scripts/drop_map.py $(SIGNOFF_OUT)/$(BLOCK)-shift/ir $(BUILD)/checks/drop_shift.png --supply 0.7 --mode shift
	$(MAKE) checks-final
	$(MAKE) sim-chains
	$(MAKE) sim-chains-negative
	$(MAKE) sim-xcheck
	$(MAKE) sim-units

# Synthesis of cse against a release's own
# The release is checked out into a worktree under the build folder and
# synthesized with its own make; the netlists must be byte-identical.
RELEASE ?= 0b6ed6f
RELEASE_THREADS ?= 4

.PHONY: compare-release
compare-release:
	bash scripts/compare_release.sh $(RELEASE) $(RELEASE_THREADS) $(BUILD_ROOT)

# Library of both blocks' hand-off GDS
# Shared cells must be identical in the two blocks, and the library must
# hold exactly the two tops.
PYTHON_EXE ?= python3
LIBRARY_GDS ?= $(BUILD_ROOT)/cse/handoff/cse_top.gds $(BUILD_ROOT)/cse64/handoff/cse64_top.gds
LIBRARY_OUT ?= $(BUILD_ROOT)/library/cse_library.gds

.PHONY: library
library:
	@mkdir -p $(dir $(LIBRARY_OUT))
	$(PYTHON_EXE) scripts/merge_library.py $(LIBRARY_GDS) -o $(LIBRARY_OUT) --top cse_top --top cse64_top

# Hand-off to chip integration
# The views come from the final database and the sign-off run's parasitics
# and reports, so run make gds and make signoff first. Nothing here rebuilds
# the layout.
HANDOFF_REPORTS := $(HANDOFF_DIR)/reports
HANDOFF_FILES := $(HANDOFF_VIEWS) $(HANDOFF_DIR)/$(BLOCK_TOP).gds $(HANDOFF_DIR)/$(BLOCK).limits.toml $(HANDOFF_DIR)/scan_chains.txt \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(BLOCK_TOP)_$(mode).sdc) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(BLOCK_TOP)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
		$(addprefix $(HANDOFF_REPORTS)/timing/$(mode)/$(corner)/,setup.rpt hold.rpt clock_arrival.rpt))) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_REPORTS)/timing/shift/$(corner)/group_hold.rpt) \
	$(HANDOFF_REPORTS)/timing/shift/SS/spread.rpt $(HANDOFF_REPORTS)/timing/shift/FF/spread.rpt \
	$(HANDOFF_REPORTS)/ir/summary.txt

# The check counts one chain for each scan_in port of the hand-off netlist.
HANDOFF_SCAN_MSB := sed -n 's/^[[:space:]]*input[[:space:]]*\[\([0-9]*\):0\][[:space:]]*scan_in[[:space:]]*;.*/\1/p'

handoff: $(HANDOFF_FILES)
	@msb=$$($(HANDOFF_SCAN_MSB) $(HANDOFF_DIR)/$(BLOCK_TOP).v | head -n 1); \
		[ -n "$$msb" ] || { echo "handoff: FAIL no scan_in bus in $(HANDOFF_DIR)/$(BLOCK_TOP).v"; exit 1; }; \
		echo "handoff: checking $(BLOCK_TOP) with $$((msb + 1)) scan chains"; \
		python3 scripts/check_handoff.py all $(HANDOFF_DIR) --top $(BLOCK_TOP) --chains $$((msb + 1)) \
		--work $(HANDOFF_WORK) --def $(LAYOUT_DIR)/final.def --bumps $(BLOCK_BUMPS) --limits $(BLOCK_LIMITS) \
		> $(HANDOFF_WORK)/check.log 2>&1; \
		status=$$?; cat $(HANDOFF_WORK)/check.log; exit $$status

# Copy a file that another step made, and fail if it is missing
define handoff_copy
	@test -s $(1) || { echo "handoff: missing $(1)"; exit 1; }
	@mkdir -p $(dir $@)
	cp $(1) $@
endef

$(HANDOFF_DIR)/$(BLOCK_TOP).gds: $(HANDOFF_ODB)
	$(call handoff_copy,$(LAYOUT_DIR)/final.gds)

$(HANDOFF_DIR)/$(BLOCK).limits.toml: $(BLOCK_LIMITS)
	$(call handoff_copy,$<)

$(HANDOFF_DIR)/$(BLOCK_TOP)_%.spef: $(HANDOFF_PARASITICS)/%.spef
	$(call handoff_copy,$<)

$(HANDOFF_DIR)/scan_chains.txt: $(LAYOUT_DIR)/scan/chains.txt
	$(call handoff_copy,$<)

# Constraints for the model without the outside driver
$(HANDOFF_WORK)/model/environment.sdc: constraints/environment.sdc
	@mkdir -p $(dir $@)
	sed '/^set_driving_cell/d' $< > $@
	@! grep -q set_driving_cell $@

$(HANDOFF_WORK)/model/%.sdc: constraints/%.sdc $(HANDOFF_WORK)/model/environment.sdc
	sed 's|^source constraints/environment.sdc$$|source $(abspath $(HANDOFF_WORK))/model/environment.sdc|' $< > $@
	@grep -q '^source $(abspath $(HANDOFF_WORK))/model/environment.sdc$$' $@

# Standalone SDC of each mode, counting from the same registers at every corner
define handoff_mode_sdc
$(HANDOFF_DIR)/$(BLOCK_TOP)_$(1).sdc: constraints/$(1).sdc constraints/environment.sdc scripts/handoff_sdc.py \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/timing/$(1)_$(corner)/clock_pins.txt)
	python3 scripts/handoff_sdc.py constraints/$(1).sdc constraints/environment.sdc $$@ \
		--pins $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_WORK)/timing/$(1)_$(corner)/clock_pins.txt)
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode_sdc,$(mode))))

# Supply pin shapes under the bumps
$(HANDOFF_WORK)/supply_pins.txt: $(LAYOUT_DIR)/final.def scripts/bumps.py
	@mkdir -p $(dir $@)
	python3 scripts/bumps.py $< $(HANDOFF_WORK)/bumps.toml --pins $@

# Reports of each mode and corner
$(HANDOFF_REPORTS)/timing/%/setup.rpt: $(SIGNOFF_OUT)/$(BLOCK)/timing/%/setup.rpt
	$(call handoff_copy,$<)

$(HANDOFF_REPORTS)/timing/%/hold.rpt: $(SIGNOFF_OUT)/$(BLOCK)/timing/%/hold.rpt
	$(call handoff_copy,$<)

define handoff_block_reports
$(HANDOFF_REPORTS)/timing/$(1)/$(2)/clock_arrival.rpt: $(HANDOFF_WORK)/timing/$(1)_$(2)/clock_arrival.rpt
	$$(call handoff_copy,$$<)

$(HANDOFF_REPORTS)/timing/$(1)/$(2)/group_hold.rpt: $(HANDOFF_WORK)/timing/$(1)_$(2)/group_hold.rpt
	$$(call handoff_copy,$$<)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_block_reports,$(mode),$(corner)))))

# Shift clock spread
# The script exits 1 when a group is over its limit. Its figures are kept
# all the same, because the hand-off reports the layout as it stands.
$(HANDOFF_REPORTS)/timing/shift/%/spread.rpt: $(LAYOUT_DIR)/final.def $(HANDOFF_PARASITICS)/%.spef scripts/check_spread.tcl
	@mkdir -p $(dir $@) $(HANDOFF_WORK)
	-$(MAKE) --no-print-directory check-spread SPREAD_DEF=$(LAYOUT_DIR)/final.def SPREAD_CORNER=$* \
		SPREAD_SPEF=$(HANDOFF_PARASITICS)/$*.spef > $(HANDOFF_WORK)/spread_$*.log 2>&1
	grep '^\(spread\|shift hold\):' $(HANDOFF_WORK)/spread_$*.log > $@

# IR drop of both power modes
HANDOFF_IR := $(foreach mode,func shift,$(foreach net,VDD VSS,$(HANDOFF_REPORTS)/ir/$(mode)/$(net).log))
$(HANDOFF_REPORTS)/ir/func/%.log: $(SIGNOFF_OUT)/$(BLOCK)/ir/%.log
	$(call handoff_copy,$<)

$(HANDOFF_REPORTS)/ir/shift/%.log: $(SIGNOFF_OUT)/$(BLOCK)-shift/ir/%.log
	$(call handoff_copy,$<)

$(HANDOFF_REPORTS)/ir/summary.txt: $(HANDOFF_IR) scripts/ir_summary.py
	python3 scripts/ir_summary.py $(foreach mode,func shift,$(mode)=$(HANDOFF_REPORTS)/ir/$(mode)) -o $@
