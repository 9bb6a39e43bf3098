# ============================================================================
# hold_test.tcl : hold repair in the test modes, after the clock tree
# ============================================================================

# In scan shift and scan capture, test mode puts tck on every tree. The paths from registers on
# the short test and fabric trees into registers on the core tree then have the core tree's
# insertion as hold skew: -593 ps at SS from mbist_run into its synchronizer, -105 ps removal
# from hresetn and -44 ps output hold at FF (sign-off of run cluster-eco-2). The flow's own
# constraints hold test mode off, so its repair never saw them.
#
# One session reads the test modes' sign-off constraints in turn, shift on top of capture, which
# it only widens (shift enable and the resets held high), and repairs hold at SS and FF in each.
# Before that, a level's flow/LEVEL/clock_test_balance.tcl delays its short trees to the core
# tree's arrival in capture, so that the crossings between them need no hold buffers.
# The functional modes are timed again by the stages after this one.
source flow/settings.tcl
read_db $level_dir/7_cts.odb
read_timing_views {slow fast}
set_parasitic_estimates
set_dont_use $dont_use

set ::clock_tree_built 1
set report $level_dir/reports/7_cts_test_hold.txt
set summary [open $report w]
proc hold_line {label} {
    return [format "%-24s hold WNS %7.1f ps at SS  %7.1f ps at FF  setup WNS %7.1f ps at SS" $label \
        [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min] \
        [sta::worst_slack -corner slow -max]]
}
foreach sdc $::env(TEST_HOLD_SDCS) {
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set mode [file rootname [file tail $sdc]]
    if {$sdc eq [lindex $::env(TEST_HOLD_SDCS) 0] && [file exists flow/$level/clock_test_balance.tcl]} {
        puts $summary [hold_line "$mode unbalanced"]
        source flow/$level/clock_test_balance.tcl
        puts $summary [join $balance_report \n]
    }
    puts $summary [hold_line "$mode before"]
    repair_hold [env_or TEST_HOLD_MARGIN_PS 10]
    detailed_placement
    estimate_parasitics -placement
    puts $summary [hold_line "$mode after"]
}
close $summary
report_checks -path_delay min -scenes slow -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $report

connect_supplies
check_placement -verbose
write_db $level_dir/7_cts.odb
puts "test-mode hold: [format %.1f [sta::worst_slack -corner slow -min]] ps at SS, [format %.1f [sta::worst_slack -corner fast -min]] ps at FF"
