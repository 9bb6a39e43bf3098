# ============================================================================
# route_global.tcl : global routing, repair and antenna check
# ============================================================================

source flow/settings.tcl
read_db $level_dir/7_cts.odb
read_timing_views {slow fast}
set_parasitic_estimates
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use

# Global routing
# Signals on M2 to M6 and the clock on M4 to M6, below the M6 supply pins; overflow stops the run.
# The SRAM pins fill every M4 track along a third of each macro's side, and with a quarter of
# each layer held back the macros' inner corners overflowed (232 at three iterations, 4 at 0.10).
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_LAYER)
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) 0.10
global_route -congestion_iterations 50 -verbose -congestion_report_file $level_dir/reports/8_global_route_congestion.rpt
estimate_parasitics -global_routing

# Timing repair on routed wires
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100
# Hold to the level's margin, 15 ps unless it names one (GRT_HOLD_MARGIN_PS)
repair_hold [env_or GRT_HOLD_MARGIN_PS 15]
detailed_placement
global_route -end_incremental -congestion_report_file $level_dir/reports/8_global_route_incremental.rpt
estimate_parasitics -global_routing

# Antennas
# The kit's LEFs carry no antenna rules, so on ASAP7 this check reads clean and repair does not run.
set antenna_violations [check_antennas]
if {$antenna_violations > 0} {
    repair_antennas -iterations 3
    check_antennas
}

# Checks
connect_supplies
check_placement -verbose
write_db $level_dir/8_global_route.odb

# Reports
set report $level_dir/reports/8_global_route.txt
set summary [open $report w]
foreach corner {slow fast} {
    puts $summary [format "%-5s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %7.1f ps  TNS %9.1f ps" $corner \
        [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
        [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
puts $summary "antenna violations $antenna_violations"
close $summary
report_clock_skew -scenes slow -digits 1 >> $report
report_design_area >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [format "global route: %.1f ps setup at SS, %.1f ps hold at FF" \
    [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min]]
