# Karaganda-CSE build

LANES ?= 16
THREADS ?= 4
BUILD ?= build
SIGNOFF_OUT ?= $(BUILD)/signoff

RTL_FILES := $(shell sed -n 's/^\(rtl\/[^ ]*\.sv\)$$/\1/p' rtl/files.f 2>/dev/null)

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

clean:
	rm -rf $(BUILD)/*

# Project checks
# Each prints its own verdict; .ci/run and make signoff count them.
CI_OUT := $(BUILD)/ci
SIGNOFF_CONFIG := signoff/cse.toml
PLACED_DEF := $(LAYOUT_DIR)/place/place.def

.PHONY: ci-function ci-flow ci-early ci-floorplan ci-cases ci-equiv checks-final
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(CI_OUT)/function

ci-flow: $(LAYOUT_DIR)/final.gds
	python3 scripts/check_flow.py $(LAYOUT_DIR)/finish/summary.rpt $(LAYOUT_DIR)/route/drc.rpt signoff/pending

ci-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(CI_OUT)/early

ci-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py $(PLACED_DEF)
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
	python3 scripts/check_floorplan.py $(LAYOUT_DIR)/final.def
	python3 scripts/check_flow.py $(LAYOUT_DIR)/finish/summary.rpt $(LAYOUT_DIR)/route/drc.rpt signoff/pending
	$(MAKE) spread-final

# Whole sign-off: both power modes, then the project's own checks
.PHONY: signoff
signoff: $(LAYOUT_DIR)/final.gds
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/cse
	signoff run $(SIGNOFF_CONFIG) -D mode=shift -D run=test=shift_power --only power,ir --out $(SIGNOFF_OUT)/cse-shift
	$(MAKE) checks-final
	$(MAKE) sim-chains
	$(MAKE) sim-xcheck
