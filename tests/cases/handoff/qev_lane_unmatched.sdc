# ============================================================================
# qev_lane_unmatched.sdc : reference pin that the netlist lacks
# ============================================================================

# Expected: unmatched
# The reference register is named as in an earlier placement, so its pin is not found.
create_clock -name clk -period 1176.0000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_input_delay 600.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_regfile.entry[9999]/CLK}] [get_ports {dsp_in_valid}]
