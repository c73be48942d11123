# Karaganda-CSE build

LANES ?= 32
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
