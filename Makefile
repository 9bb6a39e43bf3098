# ============================================================================
# Makefile : QEV cluster implementation flow and checks
# ============================================================================

SHELL          := /bin/bash
.SHELLFLAGS    := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:

THREADS        ?= 8
SIGNOFF_JOBS   ?= 6
SIGNOFF_JOBS_TOP ?= 12
BUILD          ?= build
PLATFORM       ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB        := $(BUILD)/kit/lib
PYTHON         ?= python3
PYTHON_EXE     ?= python3

export THREADS PLATFORM KIT_LIB
export TMPDIR  ?= /tmp

# Repository files take the dates recorded with their content before make reads any date, so a
# fresh checkout over a kept build folder rebuilds only what changed
CONTENT_DATES  := $(shell $(PYTHON) scripts/content_dates.py --build $(BUILD))
ifneq ($(.SHELLSTATUS),0)
$(error scripts/content_dates.py failed on $(BUILD), see its message above)
endif

# Hand-off views of both levels
all: handoff-qev_lane handoff-qev_cluster

.PHONY: all

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

# Liberty at the three corners in the three threshold flavours, unpacked for ABC and OpenROAD
CORNERS        := SS TT FF
VTS            := LVT RVT SLVT
LIB_GROUPS     := AO_%_211120 INVBUF_%_220122 OA_%_211120 SIMPLE_%_211120
PACKED_LIBS    := $(foreach c,$(CORNERS),$(foreach v,$(VTS),$(foreach g,$(LIB_GROUPS),$(PLATFORM)/lib/NLDM/asap7sc7p5t_$(subst %,$(v)_$(c)_nldm,$(g)).lib.gz)))
UNPACKED_LIBS  := $(patsubst $(PLATFORM)/lib/NLDM/%.lib.gz,$(KIT_LIB)/%.lib,$(PACKED_LIBS))

$(KIT_LIB)/%.lib: $(PLATFORM)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

kit: $(UNPACKED_LIBS)

ss_libs         = $(filter %_SS_nldm_211120.lib %_SS_nldm_220122.lib,$(UNPACKED_LIBS)) \
                  $(foreach v,$(VTS),$(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(v)_SS_nldm_220123.lib)
MACRO_LIBS     := $(PLATFORM)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM)/lib/NLDM/fakeram_256x128.lib

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

LEVELS         := qev_lane qev_cluster
include $(foreach level,$(LEVELS),flow/$(level)/config.mk)

design_json     = $(or $(DESIGN_JSON_$(1)),designs/$(1).json)
design_top      = $(shell $(PYTHON) -c "import json; print(json.load(open('$(call design_json,$(1))'))['top'])")
design_files    = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(call design_json,$(1))'))['files']))")

# ----------------------------------------------------------------------------
# 1 Synthesis
# ----------------------------------------------------------------------------

$(BUILD)/%/1_synth.v: flow/synth.tcl flow/%/config.mk $$(call design_files,$$*) $(UNPACKED_LIBS)
	@mkdir -p $(@D)/reports $(@D)/logs
	DESIGN_TOP=$(call design_top,$*) \
	DESIGN_FILES="$(filter-out $(SYNTH_EXCLUDE_$*),$(call design_files,$*))" \
	BLACKBOXES="$(BLACKBOXES_$*)" BLACKBOX_PARAMETERS="$(BLACKBOX_PARAMETERS_$*)" \
	LEVEL_DIR=$(@D) \
	CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS_$*) \
	SYNTH_LIBS="$(ss_libs)" \
	MACRO_LIBS="$(MACRO_LIBS)" \
	SEQ_LIB=$(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	ABC_DRIVER=BUFx2_ASAP7_75t_L ABC_LOAD_FF=3.9 \
	TIEHI_CELL="TIEHIx1_ASAP7_75t_L H" TIELO_CELL="TIELOx1_ASAP7_75t_L L" \
	PORT_BUFFER="BUFx2_ASAP7_75t_L A Y" \
	yosys -c flow/synth.tcl -l $(@D)/logs/1_synth.log > /dev/null

# ----------------------------------------------------------------------------
# OpenROAD stages
# ----------------------------------------------------------------------------

# Settings of one level for the stage scripts
openroad_env    = LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) DESIGN_TOP=$(call design_top,$(1)) \
                  FLOW_SDC=$(FLOW_SDC_$(1)) PLACE_DENSITY=$(PLACE_DENSITY_$(1)) \
                  MIN_LAYER=M2 MAX_LAYER=$(MAX_LAYER_$(1)) MIN_CLOCK_LAYER=M4 \
                  UTILIZATION=$(UTILIZATION_$(1)) CELL_GROWTH=$(CELL_GROWTH_$(1)) MACRO_HALO=$(MACRO_HALO_$(1)) \
                  CHANNEL=$(CHANNEL_$(1)) PLACE_HOOK=$(PLACE_HOOK_$(1)) CTS_ARGS="$(CTS_ARGS_$(1))" \
                  CLOCK_ROOTS="$(CLOCK_ROOTS_$(1))" ROUTE_ITERATIONS=$(ROUTE_ITERATIONS_$(1)) HOLD_CELLS="$(HOLD_CELLS_$(1))" \
                  BLOCK_LEFS="$(BLOCK_LEFS_$(1))" BLOCK_OBS_LEFS="$(BLOCK_OBS_LEFS_$(1))" BLOCK_TOP_LAYER=$(BLOCK_TOP_LAYER_$(1)) \
                  BLOCK_LIBS_SLOW="$(BLOCK_LIBS_$(1):%=%_slow.lib)" \
                  BLOCK_LIBS_TYPICAL="$(BLOCK_LIBS_$(1):%=%_typical.lib)" BLOCK_LIBS_FAST="$(BLOCK_LIBS_$(1):%=%_fast.lib)" \
                  CASE_FREE_PINS="$(CASE_FREE_PINS_$(1))" TEST_HOLD_SDCS="$(TEST_HOLD_SDCS_$(1))" \
                  EARLY_PORTS="$(EARLY_PORTS_$(1))" BRANCH_NETS=$(BRANCH_NETS_$(1)) GATE_BALANCE=$(GATE_BALANCE_$(1)) \
                  GRT_HOLD_MARGIN_PS=$(GRT_HOLD_MARGIN_PS_$(1))
run_openroad    = $(call openroad_env,$*) openroad -no_init -no_splash -exit -threads $(THREADS) \
                  $(1) > $(@D)/logs/$(basename $(@F)).log 2>&1

constraints_of  = $(wildcard constraints/$(1)/*.sdc)
stage_common    := flow/settings.tcl $(UNPACKED_LIBS)

# 2 Scan-flop swap
$(BUILD)/%/2_scan.odb: $(BUILD)/%/1_synth.v flow/scan.tcl $(stage_common)
	$(call run_openroad,flow/scan.tcl)

# The cluster links the lane as a hardened block, by its views
$(BUILD)/qev_cluster/2_scan.odb: $(BUILD)/qev_lane/views/done

# 3 Floorplan, pins, taps and power grid
$(BUILD)/%/3_floorplan.odb: $(BUILD)/%/2_scan.odb flow/%/floorplan.tcl flow/%/pdn.tcl flow/pins/%.pins flow/pin_order.tcl flow/macros.tcl $(stage_common)
	$(call run_openroad,flow/$*/floorplan.tcl)

# 4 Global placement
$(BUILD)/%/4_global_place.odb: $(BUILD)/%/3_floorplan.odb flow/place_global.tcl flow/scan_stitch.tcl $$(PLACE_HOOK_$$*) $$(call constraints_of,$$*) $(stage_common)
	$(call run_openroad,flow/place_global.tcl)

# 5 Detailed placement
$(BUILD)/%/5_detail_place.odb: $(BUILD)/%/4_global_place.odb flow/place_detail.tcl $$(call constraints_of,$$*) $(stage_common)
	$(call run_openroad,flow/place_detail.tcl)

# 6 Trial clock tree
$(BUILD)/%/6_cts_trial.odb: $(BUILD)/%/5_detail_place.odb flow/cts_trial.tcl $$(call constraints_of,$$*) $(stage_common)
	$(call run_openroad,flow/cts_trial.tcl)

# Block views: LEF abstract and one Liberty view per corner, each in its own session
VIEW_CORNERS   := slow typical fast

$(BUILD)/%/views/done: $(BUILD)/%/9_final.odb $(BUILD)/%/9_final.spef flow/abstract.tcl $$(call constraints_of,$$*) $(stage_common)
	@mkdir -p $(@D)
	for corner in $(VIEW_CORNERS); do \
	    VIEW_CORNER=$$corner VIEW_DB=$< VIEW_SPEF=$(BUILD)/$*/9_final.spef VIEW_SDC=constraints/$*/func.sdc $(call openroad_env,$*) \
	    openroad -no_init -no_splash -exit -threads $(THREADS) flow/abstract.tcl > $(@D)/abstract_$$corner.log 2>&1 || exit 1; \
	done
	touch $@

# Layout picture of a stage
$(BUILD)/%.png: $(BUILD)/%.odb scripts/layout_dump.tcl scripts/layout_image.py
	DUMP_DB=$< DUMP_FILE=$(@:.png=.boxes) openroad -no_init -no_splash -exit scripts/layout_dump.tcl > /dev/null
	$(PYTHON_EXE) scripts/layout_image.py $(@:.png=.boxes) $@ 1000

$(BUILD)/%/reports/5_detail_place.png: $(BUILD)/%/5_detail_place.png
	cp $< $@

# ----------------------------------------------------------------------------
# Floorplan and scan targets of a placed level
# ----------------------------------------------------------------------------

limit_top_layer = $(shell $(PYTHON) -c "import tomllib; print(tomllib.load(open('signoff/$(1).limits.toml', 'rb'))['routing']['top_layer'])")

check-floorplan-%: $(BUILD)/%/$$(CHECK_STAGE_$$*).odb scripts/check_floorplan.tcl
	CHECK_DB=$< LEVEL=$* MACRO_HALO=$(MACRO_HALO_$*) UTILIZATION=$(UTILIZATION_$*) CHANNEL=$(CHANNEL_$*) \
	UTILIZATION_BELOW=$(or $(PLACED_UTILIZATION_BELOW_$*),$(UTILIZATION_BELOW_$*)) UTILIZATION_ABOVE=$(UTILIZATION_ABOVE_$*) \
	MAX_LAYER=$(MAX_LAYER_$*) LIMIT_TOP_LAYER=$(call limit_top_layer,$*) \
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/$*/reports/check_floorplan.txt | grep -E "^(PASS|FAIL)"
	! grep -q "^FAIL" $(BUILD)/$*/reports/check_floorplan.txt

# Clock tree, routing and final layout
include flow/route.mk

# Scan chains, own checks of the final layouts, hand-off views and exit simulations
include flow/scan.mk
include flow/checks.mk
include flow/handoff.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Both levels to GDS, the sign-off command on the lane and then the top, and the project's own
# checks of the final layouts, the lane's command on SIGNOFF_JOBS cores so that it runs beside the
# top's stages under make -j2 without taking every core, and the top's, which runs once every stage
# is done, on SIGNOFF_JOBS_TOP. The command exits 0 for SIGNOFF PASS and OPEN, and the top's run
# reads the lane's from build/signoff. Each run writes its figures to runs/signoff.csv.
signoff-qev_lane: $(BUILD)/qev_lane/9_final.gds $(BUILD)/qev_lane/1_synth.v
	signoff run signoff/qev_lane.toml -j $(SIGNOFF_JOBS) --record

signoff-qev_cluster: $(BUILD)/qev_cluster/9_final.gds $(BUILD)/qev_cluster/1_synth.v $(BUILD)/qev_lane/views/done signoff-qev_lane
	signoff run signoff/qev_cluster.toml -j $(SIGNOFF_JOBS_TOP) --record

# The functional-mode false path through the lanes' scan inputs, proven on the lane's final netlist,
# and the proof seen to fail on its bad inputs
SCAN_INPUT_CASES := $(wildcard tests/cases/scan_inputs/*.v)

check-scan-inputs: $(BUILD)/qev_lane/9_final.v scripts/check_scan_inputs.py
	@mkdir -p $(BUILD)/qev_lane/reports
	$(PYTHON) scripts/check_scan_inputs.py $< | tee $(BUILD)/qev_lane/reports/check_scan_inputs.txt

check-scan-inputs-bad: scripts/check_scan_inputs.py $(SCAN_INPUT_CASES)
	@for case in $(SCAN_INPUT_CASES); do \
	    if $(PYTHON) scripts/check_scan_inputs.py $$case > /dev/null; then echo "FAIL $$case passed"; exit 1; fi; \
	    echo "PASS $$case fails"; \
	done

.PHONY: check-scan-inputs check-scan-inputs-bad

OWN_CHECKS     := check-scan-inputs check-chains-qev_lane check-chains-qev_cluster scan-shift-qev_lane scan-shift-qev_cluster \
                  flat-timing clock-insertion clock-slew figures-qev_lane figures-qev_cluster \
                  exit-mbist exit-mbist-fault exit-tap

own-checks: $(OWN_CHECKS)

signoff: signoff-qev_lane signoff-qev_cluster own-checks

.PHONY: signoff signoff-qev_lane signoff-qev_cluster own-checks

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci:
	scripts/ci.sh

# ----------------------------------------------------------------------------
# Targets by level
# ----------------------------------------------------------------------------

lane-synth:        $(BUILD)/qev_lane/1_synth.v
lane-scan:         $(BUILD)/qev_lane/2_scan.odb
lane-floorplan:    $(BUILD)/qev_lane/3_floorplan.odb
lane-global-place: $(BUILD)/qev_lane/4_global_place.odb
lane-place:        $(BUILD)/qev_lane/5_detail_place.odb
lane-cts-trial:    $(BUILD)/qev_lane/6_cts_trial.odb
lane-views:        $(BUILD)/qev_lane/views/done

cluster-synth:     $(BUILD)/qev_cluster/1_synth.v
cluster-scan:      $(BUILD)/qev_cluster/2_scan.odb
cluster-floorplan: $(BUILD)/qev_cluster/3_floorplan.odb
cluster-global-place: $(BUILD)/qev_cluster/4_global_place.odb
cluster-place:     $(BUILD)/qev_cluster/5_detail_place.odb

lane-image:        $(BUILD)/qev_lane/reports/5_detail_place.png
cluster-image:     $(BUILD)/qev_cluster/reports/5_detail_place.png

.PHONY: ci kit lane-synth lane-scan lane-floorplan lane-global-place lane-place lane-cts-trial lane-views
.PHONY: cluster-synth cluster-scan cluster-floorplan cluster-global-place cluster-place lane-image cluster-image
