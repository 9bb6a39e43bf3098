# ============================================================================
# flow.mk : two-stage toy flow behind the content-date hook
# ============================================================================

BUILD              ?= build
PYTHON             ?= python3
CONTENT_DATES_HOOK ?= $(PYTHON) scripts/content_dates.py

# The repository Makefile calls its hook the same way
CONTENT_DATES      := $(shell $(CONTENT_DATES_HOOK) --build $(BUILD))
ifneq ($(.SHELLSTATUS),0)
$(error content-date hook failed on $(BUILD))
endif

all: $(BUILD)/2_scan.odb

# Comments do not reach the netlist, as with Yosys
$(BUILD)/1_synth.v: flow/synth.tcl rtl/core.sv
	@mkdir -p $(@D)
	grep -hv '^#' $^ > $@

$(BUILD)/2_scan.odb: $(BUILD)/1_synth.v flow/scan.tcl
	cat $^ > $@

.PHONY: all
