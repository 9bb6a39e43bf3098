# ============================================================================
# config.mk : qev_lane flow settings
# ============================================================================

CLOCK_PERIOD_PS_qev_lane := 1176
BLACKBOXES_qev_lane    :=
SYNTH_EXCLUDE_qev_lane :=
FLOW_SDC_qev_lane        := constraints/qev_lane/flow.sdc
PLACE_DENSITY_qev_lane   := 0.62
MAX_LAYER_qev_lane       := M6
BLOCK_LEFS_qev_lane      :=
BLOCK_LIBS_qev_lane      :=
UTILIZATION_qev_lane     := 0.54
# Cell area from the scan netlist to the final lane: 6,836 to 8,010 um2 in run lane-eco-3
CELL_GROWTH_qev_lane     := 1.17
MACRO_HALO_qev_lane      := 2.16
CHECK_STAGE_qev_lane     := 5_detail_place
UTILIZATION_BELOW_qev_lane := 4
# The placed lane reads 5 points below the final one, which the tree and the repair fill (47.2% at
# placement, 52.2% final, runs lane-place-5 and lane-eco-7); the final lane is held to 50 to 55%.
PLACED_UTILIZATION_BELOW_qev_lane := 8
UTILIZATION_ABOVE_qev_lane := 1
PLACE_HOOK_qev_lane       :=
CTS_ARGS_qev_lane         :=
CLOCK_ROOTS_qev_lane      :=
ROUTE_ITERATIONS_qev_lane := 10
HOLD_CELLS_qev_lane       := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
# Input ports whose registers get a clock branch of their own ahead of the tree's mean (flow/clock_taps.tcl)
EARLY_PORTS_qev_lane      := rst_n lane_id* dsp_in_* res_in_* res_out_ready bist_*
# Each clock gate's tree is brought to the free registers' mean arrival by a buffer ahead of the
# gate (flow/clock_taps.tcl): the 2,048 gated registers were clocked 26 ps early at the tree stage
# and 38 ps early on the routed lane (runs lane-cts-10 and lane-eco-14), which made its skew
GATE_BALANCE_qev_lane     := 1
