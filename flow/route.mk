# ============================================================================
# route.mk : clock tree, routing and final layout stages
# ============================================================================

# Thread count of the routing stages, pinned per level so that runs compare
PNR_THREADS_qev_lane    ?= 6
PNR_THREADS_qev_cluster ?= 10

$(BUILD)/%/7_cts.odb $(BUILD)/%/8_global_route.odb $(BUILD)/%/8_route.odb $(BUILD)/%/8_eco.odb $(BUILD)/%/9_final.odb: THREADS = $(PNR_THREADS_$*)

# 7 Clock tree and timing repair at SS and FF, then hold repair in the test modes where a level
# names their constraints (flow/hold_test.tcl)
$(BUILD)/%/7_cts.odb: $(BUILD)/%/5_detail_place.odb flow/cts.tcl flow/hold_test.tcl flow/clock_taps.tcl flow/scan_order.tcl $$(wildcard flow/$$*/clock_*.tcl) $$(call constraints_of,$$*) $(stage_common)
	@mkdir -p $(@D)/logs $(@D)/reports
	$(call run_openroad,flow/cts.tcl)
	$(if $(TEST_HOLD_SDCS_$*),$(call openroad_env,$*) openroad -no_init -no_splash -exit -threads $(THREADS) \
	    flow/hold_test.tcl > $(@D)/logs/7_cts_test_hold.log 2>&1)

# 8 Global routing, then detailed routing
$(BUILD)/%/8_global_route.odb: $(BUILD)/%/7_cts.odb flow/route_global.tcl $$(call constraints_of,$$*) $(stage_common)
	$(call run_openroad,flow/route_global.tcl)

$(BUILD)/%/8_route.odb: $(BUILD)/%/8_global_route.odb flow/route_detail.tcl $$(call constraints_of,$$*) $(stage_common)
	$(call run_openroad,flow/route_detail.tcl)

# ECO on the routed database: slew, setup and hold repair on the extracted parasitics, and the
# cells around the router's last violations spread and their nets routed again; where the level
# names test-mode constraints, a second pass repairs hold in those modes; a last pass, at every
# level, repairs functional setup and hold where the passes before it left them short once their
# nets were routed again, and runs a second time to size the SRAM lead buffers that it gave an
# earlier input net
# A pass whose detailed routing stops on a pin without an access point ends with status 3 and goes
# on in a new session from its database saved before routing (flow/eco.tcl, ECO_RESUME), at most
# four times; each session has a log of its own (8_eco.log, 8_eco_resume1.log, ...).
eco_pass = status=3; for resume in 0 1 2 3 4; do \
	    $(call openroad_env,$*) ECO_PASS=$(1) ECO_STEM=$(2) ECO_PREVIOUS=$(3) ECO_RESUME=$$resume openroad -no_init -no_splash -exit \
	        -threads $(THREADS) flow/eco.tcl > $(@D)/logs/$(2)$$(test $$resume = 0 || echo _resume$$resume).log 2>&1; \
	    status=$$?; test $$status = 3 || break; done; test $$status = 0

$(BUILD)/%/8_eco.odb: $(BUILD)/%/8_route.odb flow/eco.tcl flow/eco_repair.tcl flow/clock_taps.tcl $$(call constraints_of,$$*) $(stage_common)
	$(call eco_pass,func,8_eco,8_route)
	$(if $(strip $(TEST_HOLD_SDCS_$*)),$(call eco_pass,test,8_eco_test,8_eco))
	$(call eco_pass,check,8_eco_check,$(if $(strip $(TEST_HOLD_SDCS_$*)),8_eco_test,8_eco))
	$(call eco_pass,check,8_eco_check2,8_eco_check)

# 9 Filler and final database
$(BUILD)/%/9_final.odb: $(BUILD)/%/8_eco.odb flow/finish.tcl $(stage_common)
	$(call run_openroad,flow/finish.tcl)

# Netlist and DEF, written with the final database
$(BUILD)/%/9_final.v $(BUILD)/%/9_final.def: $(BUILD)/%/9_final.odb
	test -s $@

# Parasitics of the final layout
# Filler cells join no signal net, so the extraction after the ECO stands for the final database.
$(BUILD)/%/9_final.spef: $(BUILD)/%/9_final.odb
	cp $(@D)/8_eco.spef $@

# GDS
# KLayout reads the LEF paths relative to the DEF's folder. The kit's 64x256 SRAM has no layout,
# so its cell stays empty and sign-off treats it as a black box.
KLAYOUT_LEFS   := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
                  $(foreach tag,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
                  $(PLATFORM)/lef/fakeram7_64x256.lef $(PLATFORM)/lef/fakeram_256x128.lef
CELL_GDS       := $(foreach tag,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

$(BUILD)/%/9_final.gds: $(BUILD)/%/9_final.odb $$(BLOCK_GDS_$$*)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	    --output $(@D)/klayout.lyt --lef-files $(KLAYOUT_LEFS) $(BLOCK_LEFS_$*) --reference-dir $(@D)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(call design_top,$*) \
	    -rd in_def=$(@D)/9_final.def -rd in_files="$(CELL_GDS) $(BLOCK_GDS_$*)" -rd seal_file= \
	    -rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(@D)/logs/9_final_gds.log 2>&1

# ----------------------------------------------------------------------------
# Targets by level
# ----------------------------------------------------------------------------

cluster-cts:       $(BUILD)/qev_cluster/7_cts.odb
cluster-route:     $(BUILD)/qev_cluster/8_route.odb
cluster-eco:       $(BUILD)/qev_cluster/8_eco.odb
cluster-final:     $(BUILD)/qev_cluster/9_final.gds

lane-cts:          $(BUILD)/qev_lane/7_cts.odb
lane-route:        $(BUILD)/qev_lane/8_route.odb
lane-eco:          $(BUILD)/qev_lane/8_eco.odb
lane-final:        $(BUILD)/qev_lane/9_final.gds

.PHONY: lane-cts lane-route lane-eco lane-final cluster-cts cluster-route cluster-eco cluster-final
