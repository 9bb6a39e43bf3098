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

# SRAM clock lead
# Each macro's clock pin joins the tree net, on the path to the leaf buffer nearest it, directly or
# through one buffer, that brings its clock closest to 25 ps ahead of the mean of its wrapper's
# registers. The macro has only a typical view with 50 ps of hold, and the wrapper registers have
# setup slack to give.
proc pin_arrival {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "no pin $name in the timer"
    }
    return [get_property $pin arrival_max_rise]
}
proc tree_root {net} {
    while {1} {
        set output [$net getFirstOutput]
        if {$output eq "NULL" || $output eq "" || ![regexp {^(BUF|INV)} [[[$output getInst] getMaster] getName]]} {
            return $net
        }
        set input [[$output getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return $net
        }
        set net [$input getNet]
    }
}
set lead_report {}
set lead_masters {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
sta::worst_slack -max
foreach {inst net} $sram_clocks {
    set macro_pin [$inst findITerm clk]
    set wrapper   [regsub {\.u_macro$} [$inst getName] ""]
    set registers {}
    foreach register [$block getInsts] {
        if {[string match "$wrapper.*" [$register getName]] && [$register findITerm SE] ne "NULL"} {
            lappend registers [$register getName]/CLK
        }
    }
    if {![llength $registers]} {
        error "no scan flops in $wrapper"
    }
    set target 0.0
    foreach pin $registers {
        set target [expr {$target + [pin_arrival $pin]}]
    }
    set target [expr {$target / [llength $registers]}]

    set macro_x [lindex [$macro_pin getAvgXY] 1]
    set macro_y [lindex [$macro_pin getAvgXY] 2]
    set nearest ""
    set nearest_distance 1e12
    foreach pin $registers {
        set driver [[[$block findITerm $pin] getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set distance [expr {abs([lindex [$driver getAvgXY] 1] - $macro_x) + abs([lindex [$driver getAvgXY] 2] - $macro_y)}]
        if {$distance < $nearest_distance} {
            set nearest $driver
            set nearest_distance $distance
        }
    }

    # Candidate nets: the tree nets from the nearest leaf buffer upward, until one leads by more
    # than 30 ps, and every other clock net whose buffer lies within 40 um of the macro's clock
    # pin, since neighbouring leaves arrive a few ps apart.
    set candidates {}
    set driver $nearest
    while {$driver ne "NULL" && $driver ne ""} {
        set input_net ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
                set input_net [$iterm getNet]
            }
        }
        if {$input_net eq ""} break
        lappend candidates $input_net
        $macro_pin connect $input_net
        set direct_lead [expr {$target - [pin_arrival [$inst getName]/clk]}]
        $macro_pin disconnect
        if {$direct_lead > 30.0} break
        set driver [$input_net getFirstOutput]
    }
    set reach [expr {40.0 * [$block getDbUnitsPerMicron]}]
    set root [tree_root [lindex $candidates 0]]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || $net in $candidates} continue
        set output [$net getFirstOutput]
        if {$output eq "NULL" || ![string match BUF* [[[$output getInst] getMaster] getName]]} continue
        set distance [expr {abs([lindex [$output getAvgXY] 1] - $macro_x) + abs([lindex [$output getAvgXY] 2] - $macro_y)}]
        if {$distance <= $reach && [tree_root $net] eq $root} {
            lappend candidates $net
        }
    }

    # Each candidate is tried directly and through one buffer beside the macro.
    set index    [llength $lead_report]
    set buffer   [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $lead_masters 0]] clock_lead_$index]
    set lead_net [odb::dbNet_create $block clock_lead_${index}_out]
    $lead_net setSigType CLOCK
    [$buffer findITerm Y] connect $lead_net
    $buffer setLocation [expr {round($macro_x)}] [expr {round($macro_y)}]
    $buffer setPlacementStatus PLACED
    set chosen {}
    set chosen_lead 1e9
    foreach input_net $candidates {
        $macro_pin connect $input_net
        set tries [list [list [expr {$target - [pin_arrival [$inst getName]/clk]}] ""]]
        $macro_pin disconnect
        $macro_pin connect $lead_net
        foreach master $lead_masters {
            $buffer swapMaster [[ord::get_db] findMaster $master]
            [$buffer findITerm A] connect $input_net
            lappend tries [list [expr {$target - [pin_arrival [$inst getName]/clk]}] $master]
            [$buffer findITerm A] disconnect
        }
        $macro_pin disconnect
        puts "clock lead: [$inst getName] from [$input_net getName]: $tries"
        foreach try $tries {
            lassign $try lead master
            if {abs($lead - 25.0) < abs($chosen_lead - 25.0)} {
                set chosen [list $input_net $master]
                set chosen_lead $lead
            }
        }
    }
    if {![llength $chosen]} {
        error "no clock net found for [$inst getName]"
    }
    lassign $chosen net master
    if {$master eq ""} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $lead_net
        $macro_pin connect $net
        set via "[$net getName]"
    } else {
        $buffer swapMaster [[ord::get_db] findMaster $master]
        [$buffer findITerm A] connect $net
        $macro_pin connect $lead_net
        set via "[$net getName] through $master"
    }
    lappend lead_report [format "%-28s register mean %6.1f ps  lead %5.1f ps  from %s" \
        [$inst getName] $target $chosen_lead $via]
}
estimate_parasitics -placement

# Timing repair
# Hold is repaired with margin at both corners, because the block's hold reads a few ps worse when timed flat.
repair_timing -setup -repair_tns 100
repair_hold 15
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
