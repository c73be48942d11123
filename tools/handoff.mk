# Hand-off views with laypnr

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff-work
HANDOFF_ODB ?= $(LAYOUT_DIR)/final.odb
HANDOFF_PARASITICS ?= $(SIGNOFF_OUT)/$(BLOCK)/parasitics
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF

HANDOFF_ENV = FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) LAYOUT_BLOCK=$(BLOCK) LAYOUT_DIR=$(abspath $(LAYOUT_DIR)) LAYOUT_TOP=$(BLOCK_TOP) \
	HANDOFF_ODB=$(abspath $(HANDOFF_ODB))

# Run one laypnr session and show the end of its log if it fails
define handoff_session
	@mkdir -p $(dir $(2))
	@echo "handoff: $(patsubst $(HANDOFF_WORK)/%.log,%,$(2))"
	$(HANDOFF_ENV) $(3) laypnr -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# Abstract and netlists
$(HANDOFF_DIR)/$(BLOCK_TOP).lef $(HANDOFF_DIR)/$(BLOCK_TOP).v $(HANDOFF_DIR)/$(BLOCK_TOP)_physical.v &: \
		$(HANDOFF_ODB) $(HANDOFF_WORK)/supply_pins.txt flow/handoff_abstract.tcl flow/setup.tcl
	@mkdir -p $(HANDOFF_DIR)
	$(call handoff_session,flow/handoff_abstract.tcl,$(HANDOFF_WORK)/abstract.log,\
		HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_SUPPLY_PINS=$(abspath $(HANDOFF_WORK)/supply_pins.txt))

# Timing model and its sample paths, one session a mode and corner
# laypnr's write_timing_model leaves the derates out of the clock-to-output
# arcs. The session lists each output's arrival with and without them, and
# derate_model.py scales the arcs of the written model by their ratio.
define handoff_model
$(HANDOFF_DIR)/$(BLOCK_TOP)_$(1)_$(2).lib $(HANDOFF_WORK)/model/$(1)_$(2).rpt &: $(HANDOFF_ODB) \
		$(HANDOFF_PARASITICS)/$(2).spef $(HANDOFF_WORK)/model/$(1).sdc flow/handoff_model.tcl flow/setup.tcl \
		scripts/derate_model.py
	@mkdir -p $(HANDOFF_DIR)
	$$(call handoff_session,flow/handoff_model.tcl,$(HANDOFF_WORK)/model/$(1)_$(2).log,\
		HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SPEF=$(abspath $(HANDOFF_PARASITICS)/$(2).spef) \
		HANDOFF_SDC=$(abspath $(HANDOFF_WORK)/model/$(1).sdc) \
		HANDOFF_LIB=$(abspath $(HANDOFF_WORK)/model/$(1)_$(2).lib) \
		HANDOFF_DERATES=$(abspath $(HANDOFF_WORK)/model/$(1)_$(2).arrivals) \
		HANDOFF_REPORT=$(abspath $(HANDOFF_WORK)/model/$(1)_$(2).rpt))
	python3 scripts/derate_model.py $(HANDOFF_WORK)/model/$(1)_$(2).lib $(HANDOFF_WORK)/model/$(1)_$(2).arrivals \
		$(HANDOFF_DIR)/$(BLOCK_TOP)_$(1)_$(2).lib
endef

# Block timing and clock arrival from the committed constraints
define handoff_timing
$(addprefix $(HANDOFF_WORK)/timing/$(1)_$(2)/,effective.sdc clock_arrival.rpt clock_pins.txt \
		$(if $(filter shift,$(1)),group_hold.rpt)) &: $(HANDOFF_ODB) $(HANDOFF_PARASITICS)/$(2).spef \
		constraints/$(1).sdc constraints/environment.sdc flow/handoff_timing.tcl scripts/clock_arrival.tcl flow/setup.tcl
	$$(call handoff_session,flow/handoff_timing.tcl,$(HANDOFF_WORK)/timing/$(1)_$(2).log,\
		HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SPEF=$(abspath $(HANDOFF_PARASITICS)/$(2).spef) \
		HANDOFF_SDC=constraints/$(1).sdc HANDOFF_TIMING_DIR=$(abspath $(HANDOFF_WORK)/timing/$(1)_$(2)))
endef

# Hand-off SDC as the timer reads it, at SS
define handoff_sdc
$(HANDOFF_WORK)/sdc/$(1)_SS.sdc: $(HANDOFF_DIR)/$(BLOCK_TOP)_$(1).sdc $(HANDOFF_ODB) $(HANDOFF_PARASITICS)/SS.spef \
		flow/handoff_sdc.tcl flow/setup.tcl
	$$(call handoff_session,flow/handoff_sdc.tcl,$(HANDOFF_WORK)/sdc/$(1)_SS.log,\
		HANDOFF_CORNER=SS HANDOFF_SPEF=$(abspath $(HANDOFF_PARASITICS)/SS.spef) \
		HANDOFF_SDC=$(abspath $(HANDOFF_DIR)/$(BLOCK_TOP)_$(1).sdc) HANDOFF_EFFECTIVE=$(abspath $$@))
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_model,$(mode),$(corner)))$(eval $(call handoff_timing,$(mode),$(corner)))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(mode))))

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,$(BLOCK_TOP).lef $(BLOCK_TOP).v $(BLOCK_TOP)_physical.v) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(BLOCK_TOP)_$(mode)_$(corner).lib)) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/sdc/$(mode)_SS.sdc)
