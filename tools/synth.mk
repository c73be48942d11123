# Synthesis and equivalence

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(BLOCK_TOP).v
SYNTH_VT ?= R L S
EQUIV_DIR := $(BUILD)/equiv
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_WALL_S ?= 3600
empty :=
space := $(empty) $(empty)
comma := ,

ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach vt,RVT LVT SLVT,\
	$(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
	$(ASAP7_LIB_DIR)/fakeram_256x128.lib

.PHONY: synth equiv

synth: $(SYNTH_NETLIST)

# Stamp the inputs by content
$(SYNTH_DIR)/settings.txt: FORCE
	@mkdir -p $(dir $@)
	@echo "TOP=$(BLOCK_TOP) RTL=$(BLOCK_RTL_LIST) VT=$(SYNTH_VT)" > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/rtl.stamp: $(BLOCK_RTL_LIST) $(RTL_FILES) FORCE
	$(content_stamp)

$(SYNTH_DIR)/script.stamp: tools/synth.tcl constraints/func.sdc constraints/environment.sdc $(SYNTH_DIR)/settings.txt FORCE
	$(content_stamp)

# Synthesize at the slow corner
$(SYNTH_NETLIST): $(SYNTH_DIR)/rtl.stamp $(SYNTH_DIR)/script.stamp
	@echo "synth: $(BLOCK_TOP) VT=$(SYNTH_VT) THREADS=$(THREADS)"
	@rm -rf $(SYNTH_DIR)/stages
	@gatesyn tools/synth.tcl $(BLOCK_TOP) $(BLOCK_RTL_LIST) $(THREADS) $(SYNTH_DIR) "$(SYNTH_VT)" > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h 'FLOW-040\|PROOF-001' $(SYNTH_DIR)/synth.log || true

# Prove the last netlist equal to the RTL
# The checker refuses a path through a link and inputs in its own folder, so it
# runs in the real build folder with its inputs one level down.
equiv: $(EQUIV_NETLIST)
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	@echo "equiv: reference of $(BLOCK_TOP)"
	@gatesyn ref --top $(BLOCK_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) \
		--remove-port scan_out --findings $(EQUIV_DIR)/in/ref.findings \
		-o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
		|| { tail -n 20 $(EQUIV_DIR)/ref.log; exit 1; }
	@echo "equiv: netlist $(EQUIV_NETLIST) without scan_out"
	@tclsh tools/eqcheck/drop_port.tcl $(EQUIV_NETLIST) scan_out $(EQUIV_DIR)/in/net.v $(BLOCK_TOP)
	@python3 tools/eqcheck/merge_gate_copies.py $(EQUIV_DIR)/in/net.v $(EQUIV_DIR)/in/net.v
	@if [ -d $(SYNTH_DIR)/stages ]; then cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages; else mkdir $(EQUIV_DIR)/in/stages; fi
	@sed -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))|' \
		-e 's|@WALL@|$(EQUIV_WALL_S)|' -e 's|@THREADS@|$(THREADS)|' \
		-e 's|@TOP@|$(BLOCK_TOP)|' tools/eqcheck/job.yaml > $(EQUIV_DIR)/job.yaml
	@echo "equiv: checking"
	@cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
		tail -n 15 eqcheck.out; echo "equiv: eqcheck exit $$status"; exit $$status

