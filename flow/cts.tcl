# ============================================================================
# cts.tcl : clock tree, timing repair at SS and FF
# ============================================================================

source flow/settings.tcl
read_db $level_dir/5_detail_place.odb
read_timing_views {slow fast}
set_parasitic_estimates
read_flow_constraints
set_dont_use $dont_use

# Clock gates
# An SLVT ICGx3 drives the 256 registers under each gate with one buffer level fewer than the RTL's ICGx1.
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_SL]
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICGx* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
    }
}

# SRAM clock pins
# The tree builder would put the macros on a tree of their own, clocked well before or after their
# wrapper registers. They leave the clock net here and join the register tree afterwards.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match fakeram* [[$inst getMaster] getName]]} {
        set iterm [$inst findITerm clk]
        lappend sram_clocks $inst [$iterm getNet]
        $iterm disconnect
    }
}

# Hardened blocks' clock pins
# They leave the tree builder too: the level's own trunk reaches them after the tree is built.
set block_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![string match fakeram* [[$inst getMaster] getName]]} {
        set iterm [$inst findITerm clk]
        lappend block_clocks $inst [$iterm getNet]
        $iterm disconnect
    }
}

# Level's own trunk, to the hardened blocks and to taps for the local trees
if {[llength $block_clocks]} {
    source flow/$level/clock_split.tcl
    source flow/$level/clock_trunk.tcl
}

# Clock roots
# The tree builder draws a gate that drives a tree toward the middle of its sinks, away from the
# wire that feeds it, so the level's clock multiplexers keep their place.
foreach net_name $::env(CLOCK_ROOTS) {
    set driver [[$block findNet $net_name] getFirstOutput]
    [$driver getInst] setPlacementStatus FIRM
}

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
# With an own trunk, the tree builder takes only the nets below it.
set tree_nets {}
if {[info exists clock_nets]} {
    set tree_nets [list -clk_nets $clock_nets]
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL -apply_ndr none \
    -dont_use_dummy_load {*}$tree_nets {*}$::env(CTS_ARGS)
detailed_placement

# Trunk branches balanced
if {[llength $block_clocks]} {
    repair_clock_nets
    detailed_placement
    source flow/$level/clock_balance.tcl
}

# Propagated clocks
# Port budgets count from the registers' mean arrival, so the constraints are read again on the built tree.
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Chain order by clock leaf
source flow/scan_order.tcl
order_scan_segments
detailed_placement
estimate_parasitics -placement

# Own branches for the clock gates' trees, the input port registers and the SRAMs
# (flow/clock_taps.tcl). The gates' branches come first, since the port registers' and the SRAMs'
# targets are read from the registers' arrivals.
source flow/clock_taps.tcl
set gate_report {}
if {[env_or GATE_BALANCE 0]} {
    sta::worst_slack -max
    set gate_report [balance_gated_trees 3]
    estimate_parasitics -placement
}
sta::worst_slack -max
set early_report [build_early_branches $::env(EARLY_PORTS) [env_or EARLY_OFFSET_PS 8]]
estimate_parasitics -placement
sta::worst_slack -max
set lead_report [build_sram_leads $sram_clocks [env_or SRAM_LEAD_PS 25]]
detailed_placement
estimate_parasitics -placement

# Timing repair
# Hold is repaired with a margin at both corners, because the block's hold reads a few ps worse
# when timed flat and routing takes some of it; the ECO stage repairs to the same margin.
repair_timing -setup -repair_tns 100
repair_hold [env_or HOLD_MARGIN_PS 10]
detailed_placement
estimate_parasitics -placement

# Checks
connect_supplies
check_placement -verbose
write_db $level_dir/7_cts.odb

# Reports
set report $level_dir/reports/7_cts.txt
set summary [open $report w]
foreach corner {slow fast} {
    puts $summary [format "%-5s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %7.1f ps  TNS %9.1f ps" $corner \
        [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
        [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
close $summary
set summary [open $report a]
puts $summary "\nSRAM clock lead at SS\n[join $lead_report \n]"
puts $summary "\nInput port registers' branches at SS\n[join $early_report \n]"
puts $summary "\nClock gates' branches at SS\n[join $gate_report \n]"
close $summary
report_clock_latency -scenes slow -include_internal_latency -digits 1 >> $report
report_clock_skew -scenes slow -digits 1 >> $report
report_clock_skew -scenes fast -hold -digits 1 >> $report
report_design_area >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [format "clock tree: %.1f ps setup at SS, %.1f ps hold at FF" \
    [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min]]
