# ============================================================================
# eco_repair.tcl : the repair half of an ECO pass (sourced by flow/eco.tcl)
# ============================================================================

# Timing repair, the spreading of cells around the router's violations, the destruction of the
# wires to route again and the global router's update, on the session that flow/eco.tcl set up.
# A pass that resumes after a stop of the detailed router (ECO_RESUME) skips this file.

note [slack_line "before:"]
set setup_margin [env_or ECO_SETUP_MARGIN_PS 15]
set hold_floor   [env_or ECO_CHECK_HOLD_PS 5]

# Router violations
# Each violation in the router's report: its box and the nets it names.
set violations {}
set violation_nets {}
set drc_report $level_dir/reports/[env_or ECO_PREVIOUS $from]_drc.rpt
if {![file exists $drc_report]} {
    error "eco: no router report $drc_report"
}
set in [open $drc_report]
while {[gets $in line] >= 0} {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
        # Names keep their escapes, as the database holds them, so the line is not read as a list.
        foreach source [regexp -all -inline {\S+} $sources] {
            if {[regexp {^net:(.+)$} $source -> name]} {
                lappend violation_nets $name
            }
        }
    } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
        lappend violations [list $x0 $y0 $x1 $y1]
    } elseif {[regexp {^violation type:} $line] || [string trim $line] eq ""} {
        continue
    } else {
        close $in
        error "eco: unparsed line in $drc_report: $line"
    }
}
close $in
set violation_nets [lsort -unique $violation_nets]
note "router violations read: [llength $violations], on [llength $violation_nets] nets"

# Snapshot: master, place and status of every instance
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

global_route -start_incremental

# The last pass: SRAM leads trimmed first, since the repair must see the clock that they give
if {$pass eq "check"} {
    lassign [trim_sram_leads {*}[env_or SRAM_LEAD_BAND_PS "20 30"]] trim_report trimmed trim_nets
    foreach line $trim_report {
        note "trim $line"
    }
    if {[llength $trimmed]} {
        note [slack_line "after the trim:"]
    }
    set setup_low [expr {[sta::worst_slack -corner slow -max] < $setup_margin}]
    set hold_low  [expr {min([sta::worst_slack -corner slow -min], [sta::worst_slack -corner fast -min]) < $hold_floor}]
    # Slew and capacitance over their limits on the extracted parasitics. The first pass repairs
    # them before its rerouting, and that rerouting can make new ones: in the top's release run
    # at commit 22b50dc, a net rerouted in the first pass (net3609, 180 um, 45 fF of wire) reached
    # 338 ps at two far sinks against the 320 ps limit, and no later pass repaired it.
    set slew_over [sta::max_slew_violation_count]
    set cap_over  [sta::max_capacitance_violation_count]
    set design_low [expr {$slew_over + $cap_over > 0}]
    if {$design_low} {
        note "slew over its limit at $slew_over pins, capacitance at $cap_over: repaired again"
    }
    if {!$setup_low && !$hold_low && !$design_low && ![llength $trimmed]} {
        note "no SRAM lead buffer to change, no slew or capacitance over its limit, functional setup at SS above the $setup_margin ps margin and hold above $hold_floor ps at SS and FF: nothing to repair"
        close $report
        # The routing stays as the pass before left it, and so do its violations.
        file copy -force $drc_report $level_dir/reports/${stem}_drc.rpt
        exit
    }
}

# Timing repair on the extracted parasitics
# Setup is repaired to a margin, since rerouting the touched nets and sign-off's own extraction
# read a few ps worse: the lane's ECO reached +0.1 ps here, -1.2 ps after its rerouting and
# -8.1 ps at sign-off (res_out_ready into the result registers' enables).
if {$pass eq "func"} {

    # Own clock branches sized on the extracted parasitics, ahead of the repair, which must see
    # the clock that they give: sized after it, they left -2.5 ps of hold at SS on a port
    # register at sign-off (run lane-eco-5)
    lassign [split_branches [env_or ECO_BRANCH_SPREAD_UM 60]] split_report split_nets split_outputs
    foreach line $split_report {
        note "split $line"
    }
    note [leaf_edge_line]
    lassign [rehome_stray_sinks [env_or ECO_LEAF_EDGE_PS 50] [env_or ECO_BRANCH_SPREAD_UM 60]] leaf_report leaf_nets
    foreach line $leaf_report {
        note "leaf $line"
    }
    lappend split_nets {*}$leaf_nets
    if {[llength $leaf_nets]} {
        lappend split_outputs {*}$leaf_nets
    }
    # The split nets keep the extracted parasitics that they had (a new branch reads none) until
    # the extraction after routing: the estimator, run on the whole design to estimate them
    # alone, left the parasitics in a state that repair_design refused (EST-0104).
    if {[llength $split_outputs]} {
        note [slack_line "after the split:"]
    }
    lassign [size_branches [env_or SRAM_LEAD_PS 25] [env_or EARLY_OFFSET_PS 8]] branch_report resized
    foreach line $branch_report {
        note "branch $line"
    }

    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
    repair_hold [env_or HOLD_MARGIN_PS 10]
} elseif {$pass eq "test"} {
    foreach sdc $::env(TEST_HOLD_SDCS) {
        if {$sdc ne [lindex $::env(TEST_HOLD_SDCS) 0]} {
            read_sdc $sdc
            set_propagated_clock [all_clocks]
        }
        repair_hold [env_or ECO_TEST_HOLD_MARGIN_PS 10]
        note [slack_line "[file rootname [file tail $sdc]] repaired:"]
    }
} else {
    if {$design_low} {
        repair_design -slew_margin 10 -cap_margin 10
        note "slew over its limit at [sta::max_slew_violation_count] pins, capacitance at [sta::max_capacitance_violation_count] after the repair (extracted parasitics where the net kept its wires)"
        # The buffers change the paths through those nets: setup and hold are judged again.
        set setup_low [expr {[sta::worst_slack -corner slow -max] < $setup_margin}]
        set hold_low  [expr {min([sta::worst_slack -corner slow -min], [sta::worst_slack -corner fast -min]) < $hold_floor}]
    }
    if {$setup_low} {
        repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
    }
    if {$hold_low} {
        repair_hold [env_or HOLD_MARGIN_PS 10]
    }
}
note [slack_line "after repair:"]

# Cells around the violations
# Within the near radius they get padding; within the far radius they may move.
set near [expr {round([env_or ECO_NEAR_UM 2.0] * $dbu)}]
set far  [expr {round([env_or ECO_FAR_UM 6.0] * $dbu)}]
set padding [env_or ECO_PADDING_SITES 2]
set padded {}
set movable [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    foreach violation $violations {
        lassign $violation x0 y0 x1 y1
        set dx [expr {max(0, max(round($x0 * $dbu) - [$box xMax], [$box xMin] - round($x1 * $dbu)))}]
        set dy [expr {max(0, max(round($y0 * $dbu) - [$box yMax], [$box yMin] - round($y1 * $dbu)))}]
        set distance [expr {max($dx, $dy)}]
        if {$distance <= $far} {
            dict set movable [$inst getName] 1
            if {$distance <= $near && ![string match TAP* [$master getName]]} {
                lappend padded $inst
            }
            break
        }
    }
}
# The padding command takes timer instances, so the database's own call is used on these.
foreach inst $padded {
    dpl::set_padding_inst $inst $padding $padding
}
note "cells padded by $padding sites: [llength $padded]; free to move near violations: [dict size $movable]"

# Lock every cell that was neither added, resized nor near a violation
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict exists $movable $name]} continue
    lassign [dict get $before $name] master location status
    if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $padded {
    dpl::set_padding_inst $inst 0 0
}
check_placement -verbose

# Nets to route again
set touched [dict create]
foreach name $violation_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: net $name of the router's report is not in the database"
    }
    if {![$net isSpecial]} {
        dict set touched $name $net
    }
}
set moved 0
set changed 0
set changed_boxes {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location status
        set is_moved [expr {$location ne [$inst getLocation]}]
        set is_changed [expr {$master ne [[$inst getMaster] getName]}]
        if {!$is_moved && !$is_changed} continue
        incr moved $is_moved
        incr changed $is_changed
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
    lappend changed_boxes [$inst getBBox]
}

# A cell that changed or moved can take the access points of its neighbours' pins (DRT-1231 on a
# scan-enable pin beside a resized branch buffer, run lane-eco-4), so the nets of every cell that
# abuts it are routed again too.
set reach_dbu [expr {round(0.3 * $dbu)}]
set bin_dbu   [expr {round(5.0 * $dbu)}]
set bins [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set other [$inst getBBox]
    dict lappend bins [expr {[$other xMin] / $bin_dbu}],[expr {[$other yMin] / $bin_dbu}] $inst
}
foreach box $changed_boxes {
    set near {}
    for {set bx [expr {([$box xMin] - $bin_dbu) / $bin_dbu}]} {$bx <= [$box xMax] / $bin_dbu} {incr bx} {
        for {set by [expr {([$box yMin] - $bin_dbu) / $bin_dbu}]} {$by <= [$box yMax] / $bin_dbu} {incr by} {
            if {[dict exists $bins $bx,$by]} {
                lappend near {*}[dict get $bins $bx,$by]
            }
        }
    }
    foreach inst $near {
        set other [$inst getBBox]
        if {[$other xMax] < [$box xMin] - $reach_dbu || [$other xMin] > [$box xMax] + $reach_dbu ||
            [$other yMax] < [$box yMin] - $reach_dbu || [$other yMin] > [$box yMax] + $reach_dbu} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}} {
                dict set touched [$net getName] $net
            }
        }
    }
}
# Nets whose sinks a split branch moved to a new buffer, and nets that a lead buffer left
if {$pass eq "func"} {
    foreach net $split_nets {
        dict set touched [$net getName] $net
    }
} elseif {$pass eq "check"} {
    foreach net $trim_nets {
        dict set touched [$net getName] $net
    }
}
set destroyed 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
note "cells moved $moved, resized $changed; wires destroyed on $destroyed of [dict size $touched] nets"

# Few congestion iterations: the maze router spent over half an hour on the dirty nets of one
# lane ECO with the default fifty, and the detailed router clears what overflow is left.
global_route -end_incremental -congestion_iterations 5 -allow_congestion \
    -congestion_report_file $level_dir/reports/${stem}_congestion.rpt

# Lane obstructions back into the lane abstract
if {[env_or BLOCK_OBS_LEFS ""] ne ""} {
    source flow/macros.tcl
    foreach lef [split [string trim $::env(BLOCK_OBS_LEFS)]] {
        return_block_obstructions $lef $::env(BLOCK_TOP_LAYER)
    }
}
