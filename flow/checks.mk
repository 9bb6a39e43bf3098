# ============================================================================
# checks.mk : flat timing, clock tree and layout figures of final layouts
# ============================================================================

# Sessions of OpenSTA run one mode and one corner each; make -j2 runs two side by side.
MEASURE_MODES    := func scan_shift scan_capture mbist
MEASURE_CORNERS  := slow fast
STA_THREADS      ?= 2

# Final layouts
LANE_NETLIST     ?= $(BUILD)/qev_lane/9_final.v
LANE_SPEF        ?= $(BUILD)/qev_lane/9_final.spef
CLUSTER_NETLIST  ?= $(BUILD)/qev_cluster/9_final.v
CLUSTER_SPEF     ?= $(BUILD)/qev_cluster/9_final.spef
FIGURES_DB_qev_lane    ?= $(BUILD)/qev_lane/9_final.odb
FIGURES_DB_qev_cluster ?= $(BUILD)/qev_cluster/9_final.odb

# Limits of the specification that the limits files do not hold
LIMIT_INSERTION_PS := 595
LIMIT_LANE_SKEW_PS := 80
LIMIT_SKEW_PS      := 100
SRAM_LEAD_PS       := 20 30
LIMIT_SLVT_PCT     := 28
LIMIT_CHANNEL_UM   := 12

measure_limit    = $(shell $(PYTHON) -c "import tomllib; print(tomllib.load(open('signoff/$(1).limits.toml', 'rb'))$(2))")
mode_sdc         = $(shell $(PYTHON) -c "import tomllib; modes = tomllib.load(open('signoff/$(1).toml', 'rb'))['mode']; print(' '.join(next(m['sdc'] for m in modes if m['name'] == '$(2)')))")

# ----------------------------------------------------------------------------
# Timer sessions
# ----------------------------------------------------------------------------

# A session log is named LEVEL/reports/CHECK/MODE.CORNER.session.log; its report sits beside it as .txt.
session_level    = $(word 1,$(subst /, ,$(1)))
session_check    = $(word 3,$(subst /, ,$(1)))
session_mode     = $(basename $(notdir $(1)))
session_corner   = $(subst .,,$(suffix $(notdir $(1))))

sta_env          = LEVEL=$(1) MODE=$(2) CORNER=$(3) MODE_SDC="$(4)" \
                   LANE_NETLIST=$(LANE_NETLIST) LANE_SPEF=$(LANE_SPEF) \
                   CLUSTER_NETLIST=$(CLUSTER_NETLIST) CLUSTER_SPEF=$(CLUSTER_SPEF) \
                   CLOCK_PORT=clk LIMIT_INSERTION_PS=$(LIMIT_INSERTION_PS) LIMIT_LANE_SKEW_PS=$(LIMIT_LANE_SKEW_PS) \
                   LIMIT_SKEW_PS=$(LIMIT_SKEW_PS) SRAM_LEAD_PS="$(SRAM_LEAD_PS)"
run_sta          = sta -no_init -no_splash -exit -threads $(STA_THREADS) $(1)

# The session always runs; its exit status is kept in its log for the verdict.
$(BUILD)/%.session.log: scripts/flat_load.tcl measure-force
	@mkdir -p $(@D)
	@echo "$(call session_check,$*) of $(call session_level,$*) in $(call session_mode,$*) at $(call session_corner,$*)"
	@$(call sta_env,$(call session_level,$*),$(call session_mode,$*),$(call session_corner,$*),$(call mode_sdc,$(call session_level,$*),$(call session_mode,$*))) \
	REPORT=$(@:.session.log=.txt) $(call run_sta,scripts/$(call session_check,$*).tcl) > $@.part 2>&1; \
	echo "exit status $$?" >> $@.part
	@mv $@.part $@

# Verdict over session logs: their PASS, FAIL and INFO lines, and a failure for any session that stopped
measure_verdict  = failed=0; \
                   for log in $(1); do \
                       grep -E "^(PASS|FAIL|INFO)" $$log; \
                       if ! grep -q "^exit status 0$$" $$log; then \
                           failed=1; \
                           grep -q "^FAIL" $$log || echo "FAIL $$log stopped: $$(grep -m1 -E "^Error" $$log || tail -n 1 $$log)"; \
                       fi; \
                   done; \
                   exit $$failed

sessions_of      = $(foreach mode,$(MEASURE_MODES),$(foreach corner,$(MEASURE_CORNERS),$(BUILD)/$(1)/reports/$(2)/$(mode).$(corner).session.log))

# ----------------------------------------------------------------------------
# Flat timing, clock insertion and clock slew
# ----------------------------------------------------------------------------

# Each session reads the final netlists and parasitics, which are made here if they are missing.
$(call sessions_of,qev_cluster,flat_timing) $(call sessions_of,qev_cluster,clock_insertion) \
$(call sessions_of,qev_cluster,clock_slew): $(LANE_NETLIST) $(LANE_SPEF) $(CLUSTER_NETLIST) $(CLUSTER_SPEF)
$(call sessions_of,qev_lane,clock_slew): $(LANE_NETLIST) $(LANE_SPEF)

flat-timing: $(call sessions_of,qev_cluster,flat_timing)
	@($(call measure_verdict,$^)) | tee $(BUILD)/qev_cluster/reports/flat_timing.txt; exit $${PIPESTATUS[0]}

clock-insertion: $(call sessions_of,qev_cluster,clock_insertion)
	@($(call measure_verdict,$^)) | tee $(BUILD)/qev_cluster/reports/clock_insertion.txt; exit $${PIPESTATUS[0]}

# Clock slew is measured only at a level whose constraints limit it.
clock_slew_levels = $(foreach level,$(LEVELS),$(if $(shell grep -lE '^[^#]*set_max_transition[^#]*-clock_path' constraints/$(level)/*.sdc),$(level)))

clock-slew: $(foreach level,$(clock_slew_levels),$(call sessions_of,$(level),clock_slew))
	@($(foreach level,$(filter-out $(clock_slew_levels),$(LEVELS)),\
	    echo "INFO $(level): no SDC in constraints/$(level) sets set_max_transition -clock_path, so no clock slew limit applies";) \
	  $(call measure_verdict,$^)) | tee $(BUILD)/qev_cluster/reports/clock_slew.txt; exit $${PIPESTATUS[0]}

# ----------------------------------------------------------------------------
# Layout figures
# ----------------------------------------------------------------------------

figures_env      = FIGURES_DB=$(2) LEVEL=$(1) MACRO_HALO=$(MACRO_HALO_$(1)) UTILIZATION=$(UTILIZATION_$(1)) \
                   UTILIZATION_BELOW=$(UTILIZATION_BELOW_$(1)) UTILIZATION_ABOVE=$(UTILIZATION_ABOVE_$(1)) \
                   LIMIT_SLVT_PCT=$(LIMIT_SLVT_PCT) LIMIT_CHANNEL_UM=$(LIMIT_CHANNEL_UM) \
                   LIMIT_TOP_LAYER=$(call measure_limit,$(1),['routing']['top_layer'])
run_openroad_check = openroad -no_init -no_splash -exit -threads $(STA_THREADS) $(1)

figures-qev_lane: $(FIGURES_DB_qev_lane)
figures-qev_cluster: $(FIGURES_DB_qev_cluster)
figures-qev_lane figures-qev_cluster: figures-%: scripts/layout_figures.tcl measure-force
	@mkdir -p $(BUILD)/$*/reports
	@$(call figures_env,$*,$(FIGURES_DB_$*)) $(call run_openroad_check,scripts/layout_figures.tcl) \
	    > $(BUILD)/$*/reports/layout_figures.log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL|INFO)" $(BUILD)/$*/reports/layout_figures.log | tee $(BUILD)/$*/reports/layout_figures.txt; \
	if [ $$status -ne 0 ] && ! grep -q "^FAIL" $(BUILD)/$*/reports/layout_figures.txt; then \
	    echo "FAIL layout figures of $* stopped: $$(grep -m1 -E "^Error|ERROR" $(BUILD)/$*/reports/layout_figures.log)"; fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Each check on its bad input
# ----------------------------------------------------------------------------

# Each check runs on the final lane alone, in functional mode at SS, with a committed input that
# must make it fail. A check that stops without its own FAIL line fails here too.
BAD_DIR          := $(BUILD)/qev_lane/reports/checks_bad
bad_sta_env      = $(call sta_env,qev_lane,func,slow,$(call mode_sdc,qev_lane,func) $(1)) REPORT=$(BAD_DIR)/$(2).txt

expect_failure   = if $(2) > $(BAD_DIR)/$(1).log 2>&1; then \
                       echo "FAIL $(1): the check passed on its bad input"; exit 1; \
                   elif grep -qE "$(3)" $(BAD_DIR)/$(1).log; then \
                       echo "PASS $(1): failed on its bad input: $$(grep -m1 -E "$(3)" $(BAD_DIR)/$(1).log)"; \
                   else \
                       echo "FAIL $(1): stopped without the expected failure, see $(BAD_DIR)/$(1).log"; exit 1; \
                   fi

checks-bad-flat-timing: scripts/flat_timing.tcl tests/measure/flat_timing_negative.sdc measure-force
	@mkdir -p $(BAD_DIR)
	@$(call expect_failure,flat_timing,$(call bad_sta_env,tests/measure/flat_timing_negative.sdc,flat_timing) \
	    $(call run_sta,scripts/flat_timing.tcl),^FAIL setup_wns_ps)

checks-bad-clock-insertion: scripts/clock_insertion.tcl tests/measure/clock_insertion_late.sdc measure-force
	@mkdir -p $(BAD_DIR)
	@$(call expect_failure,clock_insertion,$(call bad_sta_env,tests/measure/clock_insertion_late.sdc,clock_insertion) \
	    $(call run_sta,scripts/clock_insertion.tcl),^FAIL insertion_ps)

# The late SRAM must read at least 40 ps behind its wrapper, which no SRAM of the final lane does.
checks-bad-sram-lead: scripts/clock_insertion.tcl tests/measure/sram_lead_late.sdc measure-force
	@mkdir -p $(BAD_DIR)
	@$(call expect_failure,sram_lead,$(call bad_sta_env,tests/measure/sram_lead_late.sdc,sram_lead) \
	    $(call run_sta,scripts/clock_insertion.tcl),^FAIL sram_lead_ps -[4-9][0-9]\.[0-9] to)

checks-bad-clock-slew: scripts/clock_slew.tcl tests/measure/clock_slew_limit.sdc measure-force
	@mkdir -p $(BAD_DIR)
	@$(call expect_failure,clock_slew,$(call bad_sta_env,tests/measure/clock_slew_limit.sdc,clock_slew) \
	    $(call run_sta,scripts/clock_slew.tcl),^FAIL clock_slew_ps)

checks-bad-figures: scripts/layout_figures.tcl tests/measure/figures_bad_layout.tcl measure-force
	@mkdir -p $(BAD_DIR)
	@SOURCE_DB=$(FIGURES_DB_qev_lane) BAD_DB=$(BAD_DIR)/figures_bad_layout.odb \
	    $(call run_openroad_check,tests/measure/figures_bad_layout.tcl) > $(BAD_DIR)/figures_bad_layout.log 2>&1 \
	    || { echo "FAIL figures: the bad layout was not written, see $(BAD_DIR)/figures_bad_layout.log"; exit 1; }
	@$(call expect_failure,figures,$(call figures_env,qev_lane,$(BAD_DIR)/figures_bad_layout.odb) \
	    $(call run_openroad_check,scripts/layout_figures.tcl),^FAIL slvt_cells_pct)
	@grep -q "^FAIL routing_layers" $(BAD_DIR)/figures.log \
	    || { echo "FAIL figures: the M7 wire of the bad layout was not seen"; exit 1; }
	@rm -f $(BAD_DIR)/figures_bad_layout.odb

checks-bad: checks-bad-flat-timing checks-bad-clock-insertion checks-bad-sram-lead checks-bad-clock-slew checks-bad-figures

measure-force:

.PHONY: flat-timing clock-insertion clock-slew figures-qev_lane figures-qev_cluster measure-force
.PHONY: checks-bad checks-bad-flat-timing checks-bad-clock-insertion checks-bad-sram-lead checks-bad-clock-slew checks-bad-figures

# ----------------------------------------------------------------------------
# Hold buffers by class
# ----------------------------------------------------------------------------

# A report, not a check: the hold buffers after the tree stage and in the final layout, each
# string of them counted under its start and end points (scripts/hold_classes.tcl).
hold-classes-qev_lane hold-classes-qev_cluster: hold-classes-%: $(BUILD)/%/7_cts.odb $(BUILD)/%/9_final.odb scripts/hold_classes.tcl
	@mkdir -p $(BUILD)/$*/reports
	@for stage in 7_cts 9_final; do \
	    HOLD_DB=$(BUILD)/$*/$$stage.odb openroad -no_init -no_splash -exit scripts/hold_classes.tcl 2>&1 \
	        | grep -v "^\[INFO ODB" || exit 1; \
	done | tee $(BUILD)/$*/reports/hold_classes.txt; exit $${PIPESTATUS[0]}

.PHONY: hold-classes-qev_lane hold-classes-qev_cluster
