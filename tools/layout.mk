# Layout with laypnr, pictures with openroad

LAYOUT_DIR ?= $(BUILD)/layout
LAYOUT_NETLIST ?= $(BUILD)/synth/cse_top.v
LAYOUT_SDC ?= constraints/func.sdc
LAYOUT_SHIFT_SDC ?= constraints/shift.sdc
LAYOUT_TOP ?= cse_top
LAYOUT_STAGES := floorplan macros pins regions grid scan place cts route finish

LAYOUT_ENV = FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) \
	LAYOUT_DIR=$(abspath $(LAYOUT_DIR)) LAYOUT_TOP=$(LAYOUT_TOP) \
	LAYOUT_NETLIST=$(abspath $(LAYOUT_NETLIST)) \
	LAYOUT_SDC=$(abspath $(LAYOUT_SDC)) LAYOUT_SHIFT_SDC=$(abspath $(LAYOUT_SHIFT_SDC))

.PHONY: layout gds layout-pictures $(addprefix layout-,$(LAYOUT_STAGES))

layout: $(LAYOUT_DIR)/finish/finish.odb
gds: $(LAYOUT_DIR)/final.gds

# Stage inputs: the previous database, the stage script and the set-up
layout_inputs_floorplan := $(LAYOUT_NETLIST) $(LAYOUT_SDC)
layout_previous_macros := floorplan
layout_previous_pins := macros
layout_previous_regions := pins
layout_previous_grid := regions
layout_previous_scan := grid
layout_previous_place := scan
layout_previous_cts := place
layout_previous_route := cts
layout_previous_finish := route
layout_inputs_cts := $(LAYOUT_SHIFT_SDC)
layout_inputs_route := $(LAYOUT_SHIFT_SDC)

define layout_stage
$(LAYOUT_DIR)/$(1)/inputs.sha: flow/setup.tcl flow/$(1).tcl $(layout_inputs_$(1)) \
		$(if $(layout_previous_$(1)),$(LAYOUT_DIR)/$(layout_previous_$(1))/$(layout_previous_$(1)).odb) FORCE
	$$(content_stamp)

$(LAYOUT_DIR)/$(1)/$(1).odb: $(LAYOUT_DIR)/$(1)/inputs.sha
	@mkdir -p $(LAYOUT_DIR)/$(1)
	@echo "layout: $(1)"
	$(LAYOUT_ENV) laypnr -exit flow/$(1).tcl > $(LAYOUT_DIR)/$(1)/$(1).log 2>&1 || \
		{ tail -20 $(LAYOUT_DIR)/$(1)/$(1).log; exit 1; }
	@grep -h "^\(WNS\|TNS\|hold\|overflow\|stage\)" $(LAYOUT_DIR)/$(1)/$(1).log || true

layout-$(1): $(LAYOUT_DIR)/$(1)/$(1).odb
endef
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(stage))))

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/finish/finish.odb
	@test -s $@

# Pictures after placement and after routing
LAYOUT_PICTURE = QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit flow/picture.tcl

$(LAYOUT_DIR)/%/picture.def: $(LAYOUT_DIR)/%/inputs.sha $(LAYOUT_DIR)/%/%.odb
	echo 'read_db $(LAYOUT_DIR)/$*/$*.odb; write_def $@' > $(LAYOUT_DIR)/$*/picture.tcl
	laypnr -exit $(LAYOUT_DIR)/$*/picture.tcl > $(LAYOUT_DIR)/$*/picture.log 2>&1

$(LAYOUT_DIR)/%/picture.png: $(LAYOUT_DIR)/%/picture.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_ROUTING=$(if $(filter route finish,$*),1,0) \
		$(LAYOUT_PICTURE) > $(LAYOUT_DIR)/$*/picture_openroad.log 2>&1

layout-pictures: $(LAYOUT_DIR)/place/picture.png $(LAYOUT_DIR)/finish/picture.png
