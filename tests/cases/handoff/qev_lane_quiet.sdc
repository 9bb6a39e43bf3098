# ============================================================================
# qev_lane_quiet.sdc : unmatched object hidden by -quiet
# ============================================================================

# Expected: unmatched
# -quiet turns the missing pin into an empty list, so the timer would not warn.
create_clock -name clk -period 1176.0000 [get_ports {clk}]
set_case_analysis 0 [get_pins -quiet {test_mode_reg/QN}]
