# ============================================================================
# handoff.mk : hand-off views and exit simulations of the routed design
# ============================================================================

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func scan_shift scan_capture mbist
HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_RULES   := rcx_patterns.rules

handoff_session = $(call openroad_env,$*) HANDOFF_DIR=$(@D) openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS) \
                  flow/handoff.tcl > $(BUILD)/$*/reports/handoff_$(1).log 2>&1

# The stamp holds the commit and tree state that the views were written from.
handoff_stamp   = { echo "commit $$(git rev-parse HEAD)"; \
                    if [ -z "$$(git status --porcelain)" ]; then echo "tree clean"; else echo "tree dirty"; fi; }

# Every file is removed first, so that a failed session leaves none behind.
$(HANDOFF_DIR)/%/views.done: $(BUILD)/%/9_final.odb $(BUILD)/%/9_final.gds flow/handoff.tcl \
                             $$(call constraints_of,$$*) $(stage_common)
	@mkdir -p $(@D) $(BUILD)/$*/reports
	rm -f $(@D)/*
	cp $(BUILD)/$*/9_final.gds $(@D)/$*.gds
	HANDOFF_STEP=layout $(call handoff_session,layout)
	for corner in $(HANDOFF_CORNERS); do \
	    HANDOFF_STEP=liberty HANDOFF_CORNER=$$corner $(call handoff_session,liberty_$$corner) || exit 1; \
	    grep -q "cell *(" $(@D)/$*_$$corner.lib || { echo "$(@D)/$*_$$corner.lib missing or empty"; exit 1; }; \
	done
	for mode in $(HANDOFF_MODES); do \
	    HANDOFF_STEP=sdc HANDOFF_MODE=$$mode $(call handoff_session,sdc_$$mode) || exit 1; \
	done
	$(handoff_stamp) > $@

# Chains, pin order and TAP sequences beside the views, then the manifest. The manifest is written
# on every call, so that it names the run and commit of that call; HANDOFF_RUN_LEVEL names a run,
# and by default the level's newest ECO row of runs/runs.csv is taken.
HANDOFF_SEQUENCES_qev_cluster := tb/tap/idcode.seq tb/tap/bypass.seq tb/tap/scan_mode.seq \
                                 tb/tap/scan_mode_readback.seq tb/tap/mbist.seq
HANDOFF_LANE_CHAINS_qev_cluster = --lane $(HANDOFF_DIR)/qev_lane/qev_lane.chains

$(HANDOFF_DIR)/qev_cluster/manifest.txt: $(HANDOFF_DIR)/qev_lane/manifest.txt

$(HANDOFF_DIR)/%/manifest.txt: $(HANDOFF_DIR)/%/views.done $(BUILD)/$$*/views/$$*.chains flow/pins/%.pins \
                               $$(HANDOFF_SEQUENCES_$$*) scripts/check_chains.py scripts/handoff_manifest.py runs/runs.csv FORCE
	cp $(BUILD)/$*/views/$*.chains flow/pins/$*.pins $(HANDOFF_SEQUENCES_$*) $(@D)/
	$(PYTHON_EXE) scripts/check_chains.py $(@D)/$*.chains $(HANDOFF_LANE_CHAINS_$*) --netlist $(@D)/$*.v \
	    > $(@D)/$*_chains_check.txt || { cat $(@D)/$*_chains_check.txt; exit 1; }
	$(PYTHON_EXE) scripts/handoff_manifest.py --level $* --dir $(@D) --run "$(HANDOFF_RUN_$*)" \
	    --corners "$(HANDOFF_CORNERS)" --modes "$(HANDOFF_MODES)" --sequences "$(HANDOFF_SEQUENCES_$*)" \
	    --extraction $(HANDOFF_RULES)

handoff-qev_lane:    $(HANDOFF_DIR)/qev_lane/manifest.txt
handoff-qev_cluster: $(HANDOFF_DIR)/qev_cluster/manifest.txt
handoff:             handoff-qev_lane handoff-qev_cluster

# ----------------------------------------------------------------------------
# Hand-off constraints read alone
# ----------------------------------------------------------------------------

# Each SDC is read in a fresh sta session at each corner with only the hand-off netlist, the
# kit's cell and SRAM Liberty and, for the top, the lane's hand-off Liberty. Sessions always
# run and keep their exit status for the verdict; make -j3 runs three at once.
HANDOFF_CHECK_DIR := $(HANDOFF_DIR)/check
kit_cell_libs     = $(foreach lib,$(PACKED_LIBS),$(if $(findstring _$(1)_nldm_,$(lib)),$(lib))) \
                    $(foreach vt,$(VTS),$(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
corner_tag        = $(patsubst slow,SS,$(patsubst typical,TT,$(patsubst fast,FF,$(1))))
handoff_liberty   = $(call kit_cell_libs,$(call corner_tag,$(2))) $(MACRO_LIBS) \
                    $(if $(filter qev_cluster,$(1)),$(HANDOFF_DIR)/qev_lane/qev_lane_$(2).lib)
handoff_checks    = $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
                    $(HANDOFF_CHECK_DIR)/$(level).$(mode).$(corner).log)))

# A log is named LEVEL.MODE.CORNER.log, or bad.CASE.log for a committed bad input read with the
# lane. The kit's own Liberty warnings (1212, a timing group on an output pin) are left out of it
# and of the check.
check_level       = $(word 1,$(subst ., ,$(1)))
check_mode        = $(word 2,$(subst ., ,$(1)))
check_corner      = $(word 3,$(subst ., ,$(1)))
handoff_check_run = CHECK_TOP=$(1) CHECK_SDC=$(2) CHECK_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v \
                    CHECK_LIBERTY="$(call handoff_liberty,$(1),$(3))" \
                    sta -no_init -no_splash -exit scripts/handoff_check_sdc.tcl 2>&1 | grep -v "^Warning 1212: " > $@.part; \
                    echo "exit status $${PIPESTATUS[0]}" >> $@.part; mv $@.part $@

$(HANDOFF_CHECK_DIR)/%.log: $$(HANDOFF_DIR)/$$(call check_level,$$*)/manifest.txt scripts/handoff_check_sdc.tcl FORCE
	@mkdir -p $(@D)
	@echo "hand-off SDC of $(call check_level,$*) in $(call check_mode,$*) at $(call check_corner,$*)"
	@$(call handoff_check_run,$(call check_level,$*),$(HANDOFF_DIR)/$(call check_level,$*)/$(call check_level,$*)_$(call check_mode,$*).sdc,$(call check_corner,$*))

$(HANDOFF_CHECK_DIR)/bad.%.log: tests/cases/handoff/%.sdc $(HANDOFF_DIR)/qev_lane/views.done scripts/handoff_check_sdc.tcl FORCE
	@mkdir -p $(@D)
	@$(call handoff_check_run,qev_lane,$<,slow)

check-handoff-sdc: $(handoff_checks)
	@failed=0; \
	for log in $^; do \
	    if grep -q "^exit status 0$$" $$log && grep -q "^SDC PASS" $$log; then \
	        echo "PASS $$(basename $$log .log)"; \
	    else \
	        echo "FAIL $$(basename $$log .log)"; grep -E "^(FAIL|Error)" $$log | head -n 5; failed=1; \
	    fi; \
	done; \
	exit $$failed

# Committed bad inputs, each read with the lane's hand-off at SS, must fail for the reason that
# the case's own "# Expected:" line names.
HANDOFF_BAD       := $(wildcard tests/cases/handoff/*.sdc)

check-handoff-sdc-bad: $(HANDOFF_BAD:tests/cases/handoff/%.sdc=$(HANDOFF_CHECK_DIR)/bad.%.log)
	@failed=0; \
	for case in $(HANDOFF_BAD); do \
	    log=$(HANDOFF_CHECK_DIR)/bad.$$(basename $$case .sdc).log; \
	    reason=$$(sed -n 's/^# Expected: *//p' $$case); \
	    if [ -z "$$reason" ]; then echo "FAIL $$case names no expected reason"; failed=1; \
	    elif grep -q "^SDC PASS" $$log || grep -q "^exit status 0$$" $$log; then echo "FAIL $$case passed"; failed=1; \
	    elif ! grep -q "^FAIL $$reason:" $$log; then echo "FAIL $$case failed, but not on $$reason"; failed=1; \
	    else echo "PASS $$case fails on $$reason"; fi; \
	done; \
	[ -n "$(HANDOFF_BAD)" ] && exit $$failed

# ----------------------------------------------------------------------------
# Exit simulations on the cluster netlist
# ----------------------------------------------------------------------------

# EXIT_NETLIST = synth simulates the synthesized netlists, without scan flops, in place of the
# routed ones. Either path can also be given on its own.
EXIT_NETLIST      ?= final
exit_stage         = $(if $(filter synth,$(EXIT_NETLIST)),1_synth,9_final)
EXIT_TOP_NETLIST  ?= $(BUILD)/qev_cluster/$(exit_stage).v
EXIT_LANE_NETLIST ?= $(BUILD)/qev_lane/$(exit_stage).v
EXIT_WORK         ?= $(BUILD)/exit/$(EXIT_NETLIST)
EXIT_REPORTS      := $(BUILD)/qev_cluster/reports
EXIT_JOBS         ?= 2
EXIT_SEED         ?= 7

# Cell models from the typical Liberty, whose functions are those of every corner
CELL_MODEL_LIBS   := $(filter %_TT_nldm_211120.lib %_TT_nldm_220122.lib,$(UNPACKED_LIBS)) \
                     $(foreach v,$(VTS),$(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(v)_TT_nldm_220123.lib)
CELL_MODEL_LEFS   := $(foreach tag,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

$(BUILD)/exit/cells.v: tb/gate/cell_models.py $(CELL_MODEL_LIBS)
	@mkdir -p $(@D)
	$(PYTHON_EXE) tb/gate/cell_models.py --output $@ --work $(@D)/cells \
	    $(CELL_MODEL_LEFS:%=--lef %) $(CELL_MODEL_LIBS)

# The bench is compiled single-threaded, so every run takes one core. Unoptimized C++ builds in
# a fifth of the time and runs the longest sequence in about ten seconds.
EXIT_OPT          ?= -O0
EXIT_SOURCES      := $(BUILD)/exit/cells.v tb/models/fakeram7_64x256.sv tb/models/fakeram_256x128.sv \
                     $(EXIT_LANE_NETLIST) $(EXIT_TOP_NETLIST) tb/gate/qev_cluster_gate_tb.sv

# The netlists are the flow's: they are made here only if missing (order-only, so that make
# signoff runs the exit simulations after the layouts), and a new netlist changes the listing
# below, which rebuilds the bench.
$(EXIT_WORK)/netlists.txt: FORCE | $(EXIT_LANE_NETLIST) $(EXIT_TOP_NETLIST)
	@mkdir -p $(@D)
	@ls -l --time-style=full-iso $(EXIT_LANE_NETLIST) $(EXIT_TOP_NETLIST) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(EXIT_WORK)/Vgate: $(filter-out $(EXIT_LANE_NETLIST) $(EXIT_TOP_NETLIST),$(EXIT_SOURCES)) $(EXIT_WORK)/netlists.txt
	@mkdir -p $(@D) $(EXIT_REPORTS)
	start=$$(date +%s); \
	verilator --binary --timing --no-sched-zero-delay -j $(EXIT_JOBS) --top-module qev_cluster_gate_tb \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --x-assign unique --x-initial unique \
	    --timescale 1ns/1ps -MAKEFLAGS OPT_FAST=$(EXIT_OPT) -MAKEFLAGS OPT_SLOW=$(EXIT_OPT) \
	    -Mdir $(@D)/obj -o ../Vgate $(EXIT_SOURCES) \
	    > $(EXIT_REPORTS)/exit_compile_$(EXIT_NETLIST).log 2>&1 || exit 1; \
	echo "compile $$(( $$(date +%s) - start )) s" >> $(EXIT_REPORTS)/exit_compile_$(EXIT_NETLIST).log
	touch $@

# One run: a name, then the plusargs. Registers start from random values. The run passes only
# when its last line before the simulator's own report is BENCH PASS.
exit_run = start=$$(date +%s); \
	$(EXIT_WORK)/Vgate +verilator+rand+reset+2 +verilator+seed+$(EXIT_SEED) $(2) \
	    > $(EXIT_REPORTS)/exit_$(1)_$(EXIT_NETLIST).log 2>&1; \
	echo "run $$(( $$(date +%s) - start )) s" >> $(EXIT_REPORTS)/exit_$(1)_$(EXIT_NETLIST).log; \
	grep -E "^(ERROR|FIGURE|MBIST: (done|20)|TAP:|IDCODE:|SCAN_MODE:|run )" $(EXIT_REPORTS)/exit_$(1)_$(EXIT_NETLIST).log; \
	grep -v -e "^- " -e "^run " $(EXIT_REPORTS)/exit_$(1)_$(EXIT_NETLIST).log | tail -n 1 | grep -qx "BENCH PASS" \
	    || { echo "exit $(1) on the $(EXIT_NETLIST) netlist failed"; exit 1; }

# The scan engineer's select sequence is used where it exists.
SCAN_SELECT_SEQ   := $(or $(wildcard tb/tap/scan_mode.seq),tb/gate/scan_mode_select.seq)
comma             := ,

exit-mbist: $(EXIT_WORK)/Vgate tb/tap/mbist.seq
	$(call exit_run,mbist,+seq=tb/tap/mbist.seq)
	@grep -q "failing macros: none$$" $(EXIT_REPORTS)/exit_mbist_$(EXIT_NETLIST).log \
	    || { echo "exit mbist: a macro failed"; exit 1; }

# Planted faults, one run for each macro: fail flag, macro, stuck bit and its value. The flags
# read through the TAP must be exactly the macro's own at every status read with done set.
MBIST_FAULTS := 0:u_lane0.u_colbuf.u_ram0.u_macro:3:1    1:u_lane0.u_colbuf.u_ram1.u_macro:64:0 \
                2:u_lane0.u_colbuf.u_ram2.u_macro:129:1  3:u_lane0.u_colbuf.u_ram3.u_macro:255:0 \
                4:u_lane1.u_colbuf.u_ram0.u_macro:17:0   5:u_lane1.u_colbuf.u_ram1.u_macro:90:1 \
                6:u_lane1.u_colbuf.u_ram2.u_macro:160:0  7:u_lane1.u_colbuf.u_ram3.u_macro:230:1 \
                8:u_lane2.u_colbuf.u_ram0.u_macro:5:1    9:u_lane2.u_colbuf.u_ram1.u_macro:37:1 \
                10:u_lane2.u_colbuf.u_ram2.u_macro:200:0 11:u_lane2.u_colbuf.u_ram3.u_macro:128:1 \
                12:u_lane3.u_colbuf.u_ram0.u_macro:0:0   13:u_lane3.u_colbuf.u_ram1.u_macro:77:1 \
                14:u_lane3.u_colbuf.u_ram2.u_macro:151:0 15:u_lane3.u_colbuf.u_ram3.u_macro:254:1 \
                16:u_stage.u_ram_lo.u_macro:0:1          17:u_stage.u_ram_hi.u_macro:100:0 \
                18:u_const.u_ram.u_macro:42:1            19:u_collect.u_ram.u_macro:211:0
fault_field   = $(word $(2),$(subst :, ,$(filter $(1):%,$(MBIST_FAULTS))))
fault_log     = $(EXIT_REPORTS)/exit_mbist_fault_$(1)_$(EXIT_NETLIST).log
fault_run     = $(call exit_run,mbist_fault_$(1),+seq=tb/tap/mbist.seq +sram_stuck=$(call fault_field,$(1),2) \
                +sram_stuck_bit=$(call fault_field,$(1),3) +sram_stuck_value=$(call fault_field,$(1),4))

# Log, flag and macro: every done read shows that flag alone and the macro is the only one failing
fault_check   = expected=$$(printf "%05x" $$((1 << $(2)))); \
                done_reads=$$(grep -c "^MBIST_STATUS: running 0 done 1 fail " $(1)); \
                own_reads=$$(grep -c "^MBIST_STATUS: running 0 done 1 fail $$expected," $(1)); \
                if [ "$$done_reads" -eq 0 ] || [ "$$own_reads" -ne "$$done_reads" ]; then \
                    echo "flag $(2): $$own_reads of $$done_reads done reads show flags $$expected alone"; exit 1; \
                fi; \
                grep -q "failing macros: $(3)$$" $(1) || { echo "flag $(2): $(3) is not the only failing macro"; exit 1; }

exit-mbist-fault-%: $(EXIT_WORK)/Vgate tb/tap/mbist.seq
	@test -n "$(call fault_field,$*,2)" || { echo "no planted fault has flag $*"; exit 1; }
	$(call fault_run,$*)
	@$(call fault_check,$(call fault_log,$*),$*,$(call fault_field,$*,2))

exit-mbist-fault: $(foreach fault,$(MBIST_FAULTS),exit-mbist-fault-$(word 1,$(subst :, ,$(fault))))

exit-tap: $(EXIT_WORK)/Vgate tb/tap/idcode.seq tb/tap/bypass.seq tb/tap/scan_mode_readback.seq $(SCAN_SELECT_SEQ)
	$(call exit_run,tap_idcode,+seq=tb/tap/idcode.seq)
	$(call exit_run,tap_bypass,+seq=tb/tap/bypass.seq)
	$(call exit_run,tap_scan_mode,+seq=$(SCAN_SELECT_SEQ)$(comma)tb/tap/scan_mode_readback.seq +core_reset=hold)

# A copy of the IDCODE sequence with one expected bit inverted must fail on that bit.
exit-tap-mismatch: $(EXIT_WORK)/Vgate tb/tap/idcode.seq
	awk '!/^#/ && NF == 3 && $$3 != "x" && ++count == 20 { $$3 = 1 - $$3 } { print }' tb/tap/idcode.seq \
	    > $(EXIT_WORK)/idcode_inverted.seq
	$(EXIT_WORK)/Vgate +seq=$(EXIT_WORK)/idcode_inverted.seq > $(EXIT_REPORTS)/exit_tap_mismatch_$(EXIT_NETLIST).log 2>&1
	grep -E "^ERROR" $(EXIT_REPORTS)/exit_tap_mismatch_$(EXIT_NETLIST).log
	grep -v "^- " $(EXIT_REPORTS)/exit_tap_mismatch_$(EXIT_NETLIST).log | tail -n 1 | grep -qx "BENCH FAIL"

# The other own checks of the exit runs on bad inputs, each of which must fail with its own
# message: the IDCODE sequence started one tck period late, the MBIST run held to a start
# spread of 0 cycles, and the fault of flag 9 checked as if it were flag 8.
exit_bad_run  = $(EXIT_WORK)/Vgate +verilator+rand+reset+2 +verilator+seed+$(EXIT_SEED) $(2) \
                > $(EXIT_REPORTS)/exit_bad_$(1)_$(EXIT_NETLIST).log 2>&1; \
                grep -q "$(3)" $(EXIT_REPORTS)/exit_bad_$(1)_$(EXIT_NETLIST).log \
                    && grep -v "^- " $(EXIT_REPORTS)/exit_bad_$(1)_$(EXIT_NETLIST).log | tail -n 1 | grep -qx "BENCH FAIL" \
                    && echo "PASS $(1) fails: $(3)" || { echo "FAIL $(1) did not fail on: $(3)"; exit 1; }

exit-checks-bad: $(EXIT_WORK)/Vgate tb/tap/idcode.seq tb/tap/mbist.seq exit-mbist-fault-9
	@$(call exit_bad_run,late_first_line,+seq=tb/tap/idcode.seq +replay_delay_ns=20,not taken by the first rising tck edge)
	@$(call exit_bad_run,start_spread,+seq=tb/tap/mbist.seq +start_spread=0,MBIST macros start [0-9]* clk cycles apart)
	@if ( $(call fault_check,$(call fault_log,9),8,$(call fault_field,8,2)) ) > /dev/null; then \
	    echo "FAIL fault of flag 9 passed as flag 8"; exit 1; \
	else \
	    echo "PASS fault of flag 9 fails as flag 8"; \
	fi

exit: exit-mbist exit-mbist-fault exit-tap

# ----------------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------------

# Rendered from the final GDS with the kit's layer properties. The kit's SRAMs have no layout in
# the GDS, so their outlines are drawn from their LEF.
PICTURE_WIDTH_qev_lane    := 800
PICTURE_WIDTH_qev_cluster := 1000
PICTURE_MACRO_LEFS        := $(PLATFORM)/lef/fakeram7_64x256.lef $(PLATFORM)/lef/fakeram_256x128.lef

$(BUILD)/%/9_final_gds.png: $(BUILD)/%/9_final.gds scripts/gds_image.py
	$(PYTHON_EXE) scripts/gds_image.py $< $@ $(PICTURE_WIDTH_$*) \
	    --layer-properties $(PLATFORM)/KLayout/asap7.lyp $(PICTURE_MACRO_LEFS:%=--macro-lef %)

layout-pictures: $(foreach level,$(LEVELS),$(BUILD)/$(level)/9_final_gds.png)

.PHONY: layout-pictures

FORCE:

.PHONY: handoff handoff-qev_lane handoff-qev_cluster check-handoff-sdc check-handoff-sdc-bad exit exit-mbist exit-mbist-fault exit-tap exit-tap-mismatch exit-checks-bad FORCE
