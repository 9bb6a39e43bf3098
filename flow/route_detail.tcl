# ============================================================================
# route_detail.tcl : detailed routing and routed timing
# ============================================================================

source flow/settings.tcl
read_db $level_dir/8_global_route.odb
read_timing_views {slow fast}

# Lane obstructions back into the lane abstract
if {[env_or BLOCK_OBS_LEFS ""] ne ""} {
    source flow/macros.tcl
    foreach lef [split [string trim $::env(BLOCK_OBS_LEFS)]] {
        return_block_obstructions $lef $::env(BLOCK_TOP_LAYER)
    }
}

# Detailed routing
# The iterations are bounded: on the lane, the last few violations at the SRAM corners took 25 min
# an iteration from the fortieth on, without converging.
detailed_route -output_drc $level_dir/reports/8_route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

# Checks
# The database is written before extraction, which drops the router's patches.
connect_supplies
write_db $level_dir/8_route.odb

# Extraction
# The constraints are read on the extracted parasitics: the port budgets count from the register
# nearest the mean clock arrival, chosen when they are read, as sign-off chooses it on its own.
extract_routed $level_dir/8_route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $level_dir/8_route.spef
}
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

# Reports
set report $level_dir/reports/8_route.txt
set summary [open $report w]
foreach corner {slow fast} {
    puts $summary [format "%-5s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %7.1f ps  TNS %9.1f ps" $corner \
        [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
        [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
close $summary
report_clock_latency -scenes slow -include_internal_latency -digits 1 >> $report
report_clock_skew -scenes slow -digits 1 >> $report
report_clock_skew -scenes fast -hold -digits 1 >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [format "detailed route: %.1f ps setup at SS, %.1f ps hold at FF" \
    [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min]]
