# ============================================================================
# config.mk : qev_cluster flow settings
# ============================================================================

CLOCK_PERIOD_PS_qev_cluster := 1176
BLACKBOXES_qev_cluster    := qev_lane
BLACKBOX_PARAMETERS_qev_cluster := WORD_BITS READ_LATENCY
SYNTH_EXCLUDE_qev_cluster :=
FLOW_SDC_qev_cluster      := constraints/qev_cluster/flow.sdc
PLACE_DENSITY_qev_cluster := 0.60
MAX_LAYER_qev_cluster     := M7
BLOCK_LEFS_qev_cluster    := $(BUILD)/qev_lane/views/qev_lane_route.lef
BLOCK_OBS_LEFS_qev_cluster := $(BUILD)/qev_lane/views/qev_lane.lef
BLOCK_TOP_LAYER_qev_cluster := M6
BLOCK_LIBS_qev_cluster    := $(BUILD)/qev_lane/views/qev_lane
MACRO_HALO_qev_cluster    := 2.16
CHANNEL_qev_cluster       := 12.0
UTILIZATION_qev_cluster   := 0.54
CELL_GROWTH_qev_cluster   := 1.10
CHECK_STAGE_qev_cluster   := 5_detail_place
UTILIZATION_BELOW_qev_cluster := 54
UTILIZATION_ABOVE_qev_cluster := 0
PLACE_HOOK_qev_cluster    := flow/qev_cluster/clock_entry.tcl
CTS_ARGS_qev_cluster      := -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 50
BLOCK_GDS_qev_cluster     := $(BUILD)/qev_lane/9_final.gds
CLOCK_ROOTS_qev_cluster   := core_clk fabric_clk
ROUTE_ITERATIONS_qev_cluster := 10
# Hold repair with the HB delay cells, as in the lane (3,030 buffers at the tree stage of run
# cluster-cts-12 with BUFx2 alone, 1,295 with them in a trial); the global-route stage repairs to the
# tree stage's and the ECO's 10 ps, since its 15 ps took 1,535 buffers on scan hops in cluster-grt-11
HOLD_CELLS_qev_cluster    := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
GRT_HOLD_MARGIN_PS_qev_cluster := 10
# Mode-register outputs whose nets get one repair without their case analysis (flow/place_global.tcl)
CASE_FREE_PINS_qev_cluster := test_mode/QN
# Test modes whose hold is repaired after the clock tree, capture first (flow/hold_test.tcl)
TEST_HOLD_SDCS_qev_cluster := constraints/qev_cluster/scan_capture.sdc constraints/qev_cluster/scan_shift.sdc
# Input ports whose registers get a clock branch of their own ahead of the tree's mean (flow/clock_taps.tcl)
EARLY_PORTS_qev_cluster   := col_* res_ready hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready
# Candidate nets on which every size of a branch buffer is tried; one, since each try re-times the top
BRANCH_NETS_qev_cluster   := 1
