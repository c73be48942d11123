# Layout with laypnr, pictures with openroad

LAYOUT_DIR ?= $(BUILD)/layout
LAYOUT_NETLIST ?= $(BUILD)/synth/$(BLOCK_TOP).v
LAYOUT_SDC ?= constraints/func.sdc
LAYOUT_SHIFT_SDC ?= constraints/shift.sdc
LAYOUT_TOP ?= $(BLOCK_TOP)
# A block may list routed mend stages (flow/NAME.tcl) between eco and finish
# in BLOCK_LAYOUT_MEND; each loads the database of the stage before it.
LAYOUT_MEND_STAGES := $(BLOCK_LAYOUT_MEND)
LAYOUT_STAGES := floorplan macros pins regions grid scan place cts route eco $(LAYOUT_MEND_STAGES) finish

LAYOUT_ENV = FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) LAYOUT_BLOCK=$(BLOCK) \
	LAYOUT_DIR=$(abspath $(LAYOUT_DIR)) LAYOUT_TOP=$(LAYOUT_TOP) \
	LAYOUT_NETLIST=$(abspath $(LAYOUT_NETLIST)) \
	LAYOUT_SDC=$(abspath $(LAYOUT_SDC)) LAYOUT_SHIFT_SDC=$(abspath $(LAYOUT_SHIFT_SDC))

.PHONY: layout gds layout-pictures layout-unit-picture $(addprefix layout-,$(LAYOUT_STAGES))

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
layout_previous_eco := route
layout_mend_chain := eco $(LAYOUT_MEND_STAGES)
$(foreach i,$(shell seq 1 $(words $(LAYOUT_MEND_STAGES))),\
	$(eval layout_previous_$(word $(i),$(LAYOUT_MEND_STAGES)) := $(word $(i),$(layout_mend_chain))))
layout_previous_finish := $(lastword eco $(LAYOUT_MEND_STAGES))
layout_inputs_place := flow/enable_tree.tcl flow/join_regions.tcl
layout_inputs_cts := $(LAYOUT_SHIFT_SDC) flow/clock_balance.tcl flow/join_regions.tcl
layout_inputs_route := $(LAYOUT_SHIFT_SDC)
layout_inputs_finish := flow/merge_gds.py

define layout_stage
$(LAYOUT_DIR)/$(1)/inputs.sha: flow/setup.tcl blocks/$(BLOCK).tcl flow/$(1).tcl $(layout_inputs_$(1)) \
		$(if $(layout_previous_$(1)),$(LAYOUT_DIR)/$(layout_previous_$(1))/$(layout_previous_$(1)).odb) FORCE
	$$(content_stamp)

$(LAYOUT_DIR)/$(1)/$(1).odb: $(LAYOUT_DIR)/$(1)/inputs.sha
	@mkdir -p $(LAYOUT_DIR)/$(1)
	@echo "layout: $(1)"
	$(LAYOUT_ENV) LAYOUT_PREVIOUS=$(layout_previous_$(1)) laypnr -exit flow/$(1).tcl > $(LAYOUT_DIR)/$(1)/$(1).log 2>&1 || \
		{ tail -20 $(LAYOUT_DIR)/$(1)/$(1).log; exit 1; }
	@grep -h "^\(WNS\|TNS\|hold\|overflow\|stage\)" $(LAYOUT_DIR)/$(1)/$(1).log || true

layout-$(1): $(LAYOUT_DIR)/$(1)/$(1).odb
endef
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(stage))))

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/finish/finish.odb
	@test -s $@ || { echo "layout: $@ was not written"; exit 1; }

# Pictures after placement and after routing
LAYOUT_PICTURE = QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit flow/picture.tcl

define layout_picture
$(LAYOUT_DIR)/$(1)/picture.png: $(LAYOUT_DIR)/$(1)/$(1).odb flow/picture.tcl
	echo 'read_db $(LAYOUT_DIR)/$(1)/$(1).odb; write_def $(LAYOUT_DIR)/$(1)/picture.def' > $(LAYOUT_DIR)/$(1)/picture.tcl
	laypnr -exit $(LAYOUT_DIR)/$(1)/picture.tcl > $(LAYOUT_DIR)/$(1)/picture.log 2>&1
	PICTURE_DEF=$(LAYOUT_DIR)/$(1)/picture.def PICTURE_PNG=$$@ PICTURE_ROUTING=$(2) \
		$(LAYOUT_PICTURE) >> $(LAYOUT_DIR)/$(1)/picture.log 2>&1
endef
$(eval $(call layout_picture,place,0))
$(eval $(call layout_picture,finish,1))

layout-pictures: $(LAYOUT_DIR)/place/picture.png $(LAYOUT_DIR)/finish/picture.png

# Cells coloured by unit
# laypnr writes each cell's owner and box from the database that
# UNIT_PICTURE_DB names, by default the finish stage's. The stamp follows the
# content of that database, so naming another one redraws the picture.
UNIT_PICTURE_DB ?= $(LAYOUT_DIR)/finish/finish.odb
UNIT_PICTURE_DIR := $(LAYOUT_DIR)/finish

$(UNIT_PICTURE_DIR)/units.sha: $(UNIT_PICTURE_DB) flow/unit_map.tcl flow/setup.tcl blocks/$(BLOCK).tcl FORCE
	$(content_stamp)

$(UNIT_PICTURE_DIR)/units.csv: $(UNIT_PICTURE_DIR)/units.sha
	UNIT_MAP_DB=$(abspath $(UNIT_PICTURE_DB)) UNIT_MAP_CSV=$(abspath $@) $(LAYOUT_ENV) \
		laypnr -exit flow/unit_map.tcl > $(UNIT_PICTURE_DIR)/units.log 2>&1 || \
		{ tail -20 $(UNIT_PICTURE_DIR)/units.log; rm -f $@; exit 1; }
	@grep "^unit map:" $(UNIT_PICTURE_DIR)/units.log

$(UNIT_PICTURE_DIR)/units.png: $(UNIT_PICTURE_DIR)/units.csv flow/unit_picture.py
	$(PYTHON_EXE) flow/unit_picture.py $< $@ $(if $(BLOCK_PREFIX),--prefix $(BLOCK_PREFIX))

layout-unit-picture: $(UNIT_PICTURE_DIR)/units.png

# Placed DEF for the early sign-off run and the floorplan check
$(LAYOUT_DIR)/place/place.def: $(LAYOUT_DIR)/place/place.odb
	echo 'read_db $<; write_def $@' > $(LAYOUT_DIR)/place/write_def.tcl
	laypnr -exit $(LAYOUT_DIR)/place/write_def.tcl > $(LAYOUT_DIR)/place/write_def.log 2>&1
