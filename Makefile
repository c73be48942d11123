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

clean:
	rm -rf $(BUILD)/*

# CI checks
# Each prints its own verdict; .ci/run counts them.
CI_OUT := $(BUILD)/ci
SIGNOFF_CONFIG := signoff/cse.toml

.PHONY: ci-function ci-flow ci-early ci-floorplan ci-equiv
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(CI_OUT)/function

ci-flow: $(LAYOUT_DIR)/route/route.odb
	python3 scripts/flow_check.py $(LAYOUT_DIR) signoff/pending

ci-early: $(LAYOUT_DIR)/place/place.def
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/place/place.def --out $(CI_OUT)/early

ci-floorplan: $(LAYOUT_DIR)/place/place.def
	python3 scripts/floorplan_check.py $(LAYOUT_DIR)/place/place.def

ci-equiv: $(LAYOUT_DIR)/route/route.v
	$(MAKE) equiv EQUIV_NETLIST=$(LAYOUT_DIR)/route/route.v
