# Project checks that need the tools: which are installed, and the shift
# clock spread and hold on the final layout in the open timer, which, like
# sign-off, passes no rising edge through a gate whose enable is held high

SPREAD_DEF ?= $(BUILD)/layout/final.def
SPREAD_CHAINS ?= $(BUILD)/layout/scan/chains.txt
SPREAD_SPEF_DIR ?= $(SIGNOFF_OUT)/$(BLOCK)/parasitics
SPREAD_OUT ?= $(BUILD)/checks

.PHONY: check-tools check-spread spread-final

check-tools:
	@for tool in signoff gatesyn laypnr poppy eqcheck openroad verilator klayout python3 make; do \
		command -v $$tool >/dev/null || { echo "tools: missing $$tool"; exit 1; }; \
	done
	@echo "tools: every tool found"

# One corner a session, with that corner's extracted parasitics if given,
# and each group's flop count held against the stitched chain list
check-spread:
	FLOW_HOME=$(FLOW_HOME) SPREAD_DEF=$(SPREAD_DEF) SPREAD_CORNER=$(SPREAD_CORNER) \
		SPREAD_CHAINS=$(SPREAD_CHAINS) SPREAD_SPEF=$(SPREAD_SPEF) openroad -no_init -exit scripts/check_spread.tcl

spread-final:
	@mkdir -p $(SPREAD_OUT)
	for corner in SS FF; do \
		$(MAKE) --no-print-directory check-spread SPREAD_CORNER=$$corner \
			SPREAD_SPEF=$(SPREAD_SPEF_DIR)/$$corner.spef > $(SPREAD_OUT)/spread_$$corner.txt 2>&1; \
		status=$$?; \
		grep -h "^\(spread\|shift hold\)" $(SPREAD_OUT)/spread_$$corner.txt; \
		[ $$status -eq 0 ] || exit 1; \
	done

# Slack of the through-bus stages and the search's running maximum
.PHONY: report-paths paths-final
report-paths:
	FLOW_HOME=$(FLOW_HOME) PATHS_DEF=$(PATHS_DEF) PATHS_CORNER=$(PATHS_CORNER) \
		PATHS_SPEF=$(PATHS_SPEF) PATHS_PREFIX=$(BLOCK_PREFIX) laypnr -exit scripts/report_paths.tcl

paths-final:
	@mkdir -p $(SPREAD_OUT)
	for corner in SS FF; do \
		$(MAKE) --no-print-directory report-paths PATHS_DEF=$(SPREAD_DEF) PATHS_CORNER=$$corner \
			PATHS_SPEF=$(SPREAD_SPEF_DIR)/$$corner.spef > $(SPREAD_OUT)/paths_$$corner.txt 2>&1; \
		status=$$?; \
		grep -h "^paths:" $(SPREAD_OUT)/paths_$$corner.txt; \
		[ $$status -eq 0 ] || exit 1; \
	done
