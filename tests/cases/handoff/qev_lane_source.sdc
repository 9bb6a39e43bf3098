# ============================================================================
# qev_lane_source.sdc : budgets left to the sign-off helper
# ============================================================================

# Expected: source
# The port budget is measured by at_mean_arrival, which only the build machine has.
create_clock -name clk -period 1176 [get_ports clk]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 600 [get_ports {dsp_in_valid}]
