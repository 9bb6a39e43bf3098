# ============================================================================
# place_global.tcl : timing-driven global placement and design repair
# ============================================================================

source flow/settings.tcl
read_db $level_dir/3_floorplan.odb
read_timing_views slow
set_parasitic_estimates
read_flow_constraints

# Cells kept out of repair
# The kit bars the smallest drives to ease routing, and plain flops have no place after the scan swap.
set_dont_use $dont_use

# Global placement
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_LAYER)
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Scan chains
# Stitched in placement order before repair, which then buffers and sizes the chain nets.
source flow/scan_stitch.tcl
stitch_scan_chains

# Level's own placement steps
if {$::env(PLACE_HOOK) ne ""} {
    source $::env(PLACE_HOOK)
}

# Design repair
# Every port gets a buffer, the scan tie is split per load, then slew, capacitance and fanout are repaired.
estimate_parasitics -placement
buffer_ports
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
    repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */$tie] 0]
}
repair_design

# Nets that the flow holds constant
# A pin under case analysis carries no slew, so repair passes over the nets behind it. The mode
# registers are constant in every mode, but their nets still switch when the mode is set, and
# sign-off judges their slew (test_mode into the four lanes, 0.870 ns at SS in run cluster-eco-2).
# Their case analysis is lifted for one more repair, then the constraints are read again.
if {[string trim [env_or CASE_FREE_PINS ""]] ne ""} {
    foreach pin $::env(CASE_FREE_PINS) {
        unset_case_analysis [get_pins $pin]
    }
    repair_design
    read_flow_constraints
}

# Checks
# Port buffers are not on rows until detailed placement, which then checks the grid.
connect_supplies 0

# The asynchronous resets have no input delay, and the clock multiplexers put two clocks on
# one tree by design, so those two items are left to sign-off.
if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
    error "constraint check failed after global placement"
}

# Reports
set report $level_dir/reports/4_global_place.txt
report_tns > $report
report_wns >> $report
report_design_area >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "global placement: [format %.1f [sta::worst_slack -max]] ps worst slack"

write_db $level_dir/4_global_place.odb
