# ============================================================================
# eco.tcl : repair on the routed database (slew, setup, hold, router violations)
# ============================================================================

# One scripted round on the routed layout, timed on its extracted parasitics:
#  1. stray sinks of the tree builder's leaves moved to a near leaf (rehome_stray_sinks), the
#     own clock branches split and sized, then slew and capacitance repair, then setup and hold
#     repair, at SS and FF;
#  2. around each violation that the router left, the cells get padding and, with their
#     neighbours, are free to move, so that the detailed placer spreads them;
#  3. every other cell is locked, so only new, resized and spread cells move;
#  4. the wires of every net whose pins moved or changed, and of every net in a violation,
#     are destroyed; the global router's guides are updated and the detailed router routes
#     those nets again and repairs what is left, with the rest of the routing in place.
# Steps 1 to 4 up to the global router's update are in flow/eco_repair.tcl. A stop of the
# detailed router on a pin without an access point ends the session with status 3, and the pass
# goes on in a new one (ECO_RESUME) from the database saved before routing.
#
# A level that names test-mode constraints (TEST_HOLD_SDCS) has a second pass (ECO_PASS = test)
# on the first pass's database, in a session of its own: routing took the test modes' hold below
# what the tree stage's repair had left (removal from rst_n into the core reset synchronizer,
# -9.3 ps at FF in scan capture at sign-off of run cluster-eco-5, 26.7 ps after the tree stage;
# sign-off read that path 17 ps worse than the flow, hence the margin of 30 ps).
# That pass reads those constraints and repairs hold only, in each mode in turn as
# flow/hold_test.tcl does: capture, then shift read on top of it. Read together before the repair,
# shift's resets held high hid capture's reset paths (run cluster-eco-6). The flow's
# constraints cannot share its session: sign-off's port budgets refuse an input delay on a port
# that already has one against another clock.

#
# A last pass (ECO_PASS = check), at every level, reads the flow's constraints again on the result
# of the passes before it, on the parasitics extracted after their routing. It repairs setup where
# the test modes' hold buffers took the functional margin: in run cluster-eco-7 they took 28 ps on
# the res_ready input path (+70.7 to +42.5 ps at sign-off). It repairs hold where the first
# pass's rerouting took it below ECO_CHECK_HOLD_PS (5 ps) at SS or FF: the first pass repairs on
# the parasitics it has, estimates for its new cells' nets, and after rerouting 1,318 nets the
# lane's hold at FF fell from +10.0 to -0.7 ps on a shift hop into dsp_out_data_reg[71]
# (run lane-eco-11). Before that repair it sizes again each SRAM lead buffer whose lead left its
# band in the first pass's rerouting (trim_sram_leads in flow/clock_taps.tcl). Where the leads
# are within their band and setup and hold above those bounds, it changes nothing. The stage runs
# the last pass twice (ECO_STEM 8_eco_check and 8_eco_check2), so that a lead buffer that the
# first of them moved to an earlier input net is sized on the extraction of its new wire. Each
# pass reads the router's report of the pass before it (ECO_PREVIOUS).

source flow/settings.tcl
source flow/clock_taps.tcl

# Sizes of the SRAM lead buffers on the routed layout: the fast flavour's sizes step by up to
# 18 ps at an SRAM clock pin (u_colbuf.u_ram2 read 33.0 ps ahead at BUFx3 and more than 8 ps
# short of 25 ps at BUFx2, run lane-eco-9), so the ECO also offers the small sizes in the regular
# and low flavours, each a few ps slower. The groups of port registers keep their sizes.
set group_sizes [group_masters]
proc group_masters {} {
    return $::group_sizes
}
foreach flavour {R L} {
    foreach size {2 3 4 5} {
        lappend tap_masters BUFx${size}_ASAP7_75t_$flavour
    }
}
set pass [env_or ECO_PASS func]
if {$pass eq "func"} {
    set from       8_route
    set stem       8_eco
} elseif {$pass eq "test"} {
    set from       8_eco
    set stem       8_eco_test
} elseif {$pass eq "check"} {
    set from       8_eco
    set stem       8_eco_check
} else {
    error "eco: unknown pass $pass"
}
set stem [env_or ECO_STEM $stem]
# A pass whose detailed routing stopped on a pin without an access point goes on in a new
# session (ECO_RESUME above 0): it reads the database that the pass saved before routing, with the
# repair done, and routes it again with the wires of the nets listed in its retry file destroyed.
set resume [env_or ECO_RESUME 0]
set unrouted_db $level_dir/${stem}_unrouted.odb
set retry_list  $level_dir/${stem}_retry_nets.txt
if {$resume} {
    if {![file exists $unrouted_db] || ![file exists $retry_list]} {
        error "eco: resume $resume of pass $pass without $unrouted_db and $retry_list"
    }
    read_db $unrouted_db
} else {
    file delete -force $unrouted_db $retry_list
    read_db $level_dir/$from.odb
}
read_timing_views {slow fast}
set_parasitic_estimates
# The parasitics come before the constraints: the port budgets count from the register nearest
# the mean clock arrival, chosen when the constraints are read. Read on the estimates, that
# register arrived 13 ps after the mean of the extracted tree at FF, and the lane's input-port
# hold read +5.6 ps here and -5.4 ps at sign-off (run lane-eco-8).
foreach corner {slow fast} {
    read_spef -corner $corner $level_dir/$from.spef
}
set ::clock_tree_built 1
if {$pass eq "test"} {
    read_sdc [lindex $::env(TEST_HOLD_SDCS) 0]
} else {
    read_flow_constraints
}
set_propagated_clock [all_clocks]
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set report [open $level_dir/reports/$stem.txt [expr {$resume ? "a" : "w"}]]
proc note {text} {
    puts $::report $text
    puts "eco: $text"
}
proc slack_line {when} {
    set line $when
    foreach corner {slow fast} {
        append line [format "  %s setup %.1f ps hold %.1f ps" $corner \
            [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
    }
    return $line
}
# Branch cutting
# Centre of a part's sinks
proc part_centre {part} {
    set x 0.0
    set y 0.0
    foreach sink $part {
        set x [expr {$x + [lindex $sink 1] / double([llength $part])}]
        set y [expr {$y + [lindex $sink 2] / double([llength $part])}]
    }
    return [list $x $y]
}

# Sinks, each {iterm x y}, cut at the widest gap along the axis in which they spread most until
# every part spreads over at most limit (database units) in either axis; the parts, largest first.
proc cut_sinks {sinks limit} {
    set parts [list $sinks]
    set done {}
    while {[llength $parts]} {
        set part [lindex $parts 0]
        set parts [lrange $parts 1 end]
        set xs [lmap sink $part {lindex $sink 1}]
        set ys [lmap sink $part {lindex $sink 2}]
        set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {[llength $part] < 2 || max($width, $height) <= $limit} {
            lappend done $part
            continue
        }
        set axis [expr {$width >= $height ? 1 : 2}]
        set sorted [lsort -real -index $axis $part]
        set cut 1
        set gap -1
        for {set i 1} {$i < [llength $sorted]} {incr i} {
            set step [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
            if {$step > $gap} {
                set gap $step
                set cut $i
            }
        }
        lappend parts [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]
    }
    return [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $done]
}

# Spread branches split
# The tree stage forms the port-register groups by sorting each tree's late registers along the
# axis in which they spread most, so a group can gather registers from distant edges: in run
# lane-eco-9 clock_early_17 drove two registers at the east edge, eight at the south edge and six
# in the middle, 100 um apart, with a 103.6 ps clock edge at TT against the 60 ps that sign-off
# allows. Each branch whose sinks spread over more than ECO_BRANCH_SPREAD_UM in either axis is cut
# at the widest gap along that axis until every part fits; the part with the most sinks keeps the
# buffer, and each other part gets a new buffer of the same size at its centre, fed from the same
# net. The buffers are then sized with the rest. Returns the report lines, the nets to route again
# and the branches' output nets. The groups of that run spread over at most 48 um with edges of at
# most 45 ps, so the limit of 60 um splits only such a stray group.
proc split_branches {limit_um} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set limit [expr {$limit_um * $dbu}]
    set report {}
    set nets {}
    set outputs {}
    set index 0
    foreach inst [$block getInsts] {
        if {[regexp {^clock_early_(\d+)$} [$inst getName] -> n]} {
            set index [expr {max($index, $n + 1)}]
        }
    }
    foreach inst [$block getInsts] {
        if {![regexp {^clock_early_\d+$} [$inst getName]]} continue
        set output [[$inst findITerm Y] getNet]
        set sinks {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] ok x y
                lappend sinks [list $iterm $x $y]
            }
        }
        set done [cut_sinks $sinks $limit]
        if {[llength $done] < 2} continue
        set input [[$inst findITerm A] getNet]
        lappend nets $output $input
        lappend outputs $output
        set names {}
        foreach part [lrange $done 1 end] {
            lassign [part_centre $part] x y
            set buffer [new_branch_buffer clock_early_$index $x $y]
            $buffer swapMaster [$inst getMaster]
            [$buffer findITerm A] connect $input
            set new_output [[$buffer findITerm Y] getNet]
            foreach sink $part {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $new_output
            }
            lappend nets $new_output
            lappend outputs $new_output
            lappend names "clock_early_$index ([llength $part])"
            incr index
        }
        lappend report [format "%s: %d sinks spread over more than %.1f um; it keeps %d, new %s" [$inst getName] \
            [llength $sinks] [expr {$limit_um}] [llength [lindex $done 0]] [join $names ", "]]
    }
    return [list $report $nets $outputs]
}

# Stray sinks of the tree builder's leaves
# The tree builder can form a leaf whose sinks lie far apart, with its buffer at their centre: at
# the top of run cluster-eco-11, clkbuf_leaf_14_clock_tap_south_out (BUFx16f at x 165.4 um) drove
# 16 u_collect registers at x 180 to 193 um and four bus_rdata registers at x 79 to 81 um, whose
# clock edge read 61.3 ps at TT at sign-off against the 60 ps allowed. Sign-off judges the edge at
# TT, which this stage does not load; on the same extraction that edge read 65.0 ps at SS and
# 60.2 ps at FF, so the bound is set at SS, where the edge is the largest, with room for the
# rerouting and for sign-off's own extraction: the next leaves read 48.6 ps at SS at the top and at
# most 31 ps in the lane (run lane-eco-12). Spread alone does not decide it, since leaves that
# spread widely can have a sound edge. A leaf whose worst clock edge over SS and FF exceeds
# edge_ps has its sinks cut as the port-register branches are (cut_sinks); the largest part stays,
# and every other part moves to the leaf of the same tree (the same net above the tree builder's
# cells) whose buffer is nearest the part's centre, within limit_um, with an edge under the bound,
# since that leaf is balanced with the rest of the tree; where there is none, the part gets a new
# buffer of the leaf's size at its centre, fed from the leaf's input net. The leaf's buffer moves to
# the centre of the part that it keeps. Returns the report
# lines and the nets to route again.
proc builder_root {net} {
    while {[builder_net $net]} {
        set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    }
    return $net
}

proc builder_leaves {} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        set sinks {}
        set leaf 1
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
                set leaf 0
                break
            }
            lappend sinks $iterm
        }
        if {$leaf && [llength $sinks]} {
            lappend leaves $inst $sinks
        }
    }
    return $leaves
}

proc sink_edge {iterm} {
    return [get_property [timer_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
}

proc leaf_edge {sinks} {
    set worst 0.0
    foreach iterm $sinks {
        set worst [expr {max($worst, [sink_edge $iterm])}]
    }
    return $worst
}

proc rehome_stray_sinks {edge_ps limit_um} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set limit [expr {$limit_um * $dbu}]
    set report {}
    set nets {}
    set leaves [builder_leaves]
    set edges [dict create]
    foreach {inst sinks} $leaves {
        dict set edges [$inst getName] [leaf_edge $sinks]
    }
    set index 0
    foreach {inst sinks} $leaves {
        set edge [dict get $edges [$inst getName]]
        if {$edge <= $edge_ps} continue
        set points [lmap iterm $sinks {
            lassign [$iterm getAvgXY] ok x y
            list $iterm $x $y
        }]
        set parts [cut_sinks $points $limit]
        if {[llength $parts] < 2} {
            lappend report [format "%s: edge %.1f ps, its %d sinks within %.1f um, left" [$inst getName] $edge [llength $sinks] $limit_um]
            continue
        }
        set input  [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        set root   [builder_root $output]
        lappend nets $output
        set moves {}
        foreach part [lrange $parts 1 end] {
            lassign [part_centre $part] x y
            # Nearest leaf of the same tree with a sound edge
            set target ""
            set nearest $limit
            foreach {other other_sinks} $leaves {
                if {$other eq $inst || [dict get $edges [$other getName]] > $edge_ps} continue
                set other_output [[$other findITerm Y] getNet]
                if {[builder_root $other_output] ne $root} continue
                lassign [$other getLocation] ox oy
                set distance [expr {max(abs($ox - $x), abs($oy - $y))}]
                if {$distance < $nearest} {
                    set nearest $distance
                    set target $other_output
                }
            }
            if {$target eq ""} {
                set buffer [new_branch_buffer clock_leaf_split_$index $x $y]
                incr index
                $buffer swapMaster [$inst getMaster]
                [$buffer findITerm A] connect $input
                set target [[$buffer findITerm Y] getNet]
                lappend nets $input
                set where "a new buffer [$buffer getName]"
            } else {
                set where "[$target getName] ([format %.1f [expr {$nearest / double($dbu)}]] um from its buffer)"
            }
            foreach sink $part {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $target
            }
            lappend nets $target
            lappend moves [format "%d sinks at (%.1f, %.1f) um to %s" [llength $part] \
                [expr {$x / $dbu}] [expr {$y / $dbu}] $where]
        }
        # The leaf's buffer moves to the centre of the sinks that it keeps
        set kept [lindex $parts 0]
        lassign [part_centre $kept] x y
        $inst setLocation [expr {round($x)}] [expr {round($y)}]
        lappend nets $input
        lappend report [format "%s: edge %.1f ps over %d sinks; it keeps %d and moves to (%.1f, %.1f) um; %s" \
            [$inst getName] $edge [llength $sinks] [llength $kept] [expr {$x / $dbu}] [expr {$y / $dbu}] \
            [join $moves "; "]]
    }
    return [list $report [lsort -unique $nets]]
}

# Worst clock edge over the tree builder's leaves
proc leaf_edge_line {} {
    set worst 0.0
    set name ""
    foreach {inst sinks} [builder_leaves] {
        set edge [leaf_edge $sinks]
        if {$edge > $worst} {
            set worst $edge
            set name [$inst getName]
        }
    }
    return [format "worst clock edge of the tree builder's leaves over SS and FF: %.1f ps (%s)" $worst $name]
}

# The repair, unless this session resumes a pass whose detailed routing stopped
if {!$resume} {
    source flow/eco_repair.tcl
}

# Detailed routing of the destroyed and new nets, and repair of what is left
# The router can stop on a pin that lost its access point (DRT-1231), on a net that the pass had
# not touched. A second detailed_route in the same session starts from the stopped router's
# state: in run lane-eco-15 that retry began at 3,277 violations, ended its first iteration at
# 9,112 and the router's last at 3,277, which the last pass then spread cells over. So the pass
# saves its database before routing; on such a stop it lists that pin's net and ends with
# status 3, and the stage routes the saved database in a new session with the wires of every
# listed net destroyed (flow/route.mk, at most four times). On the database of that run, a new
# session with the one net's wires destroyed routed to no violation.
if {$resume} {
    set in [open $retry_list]
    set retry_nets [split [string trim [read $in]] "\n"]
    close $in
    foreach name $retry_nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: net $name of $retry_list is not in $unrouted_db"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    note "resume $resume: detailed routing again in a new session, the wires of [llength $retry_nets] nets destroyed: [join $retry_nets { }]"
} else {
    write_db $unrouted_db
}
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $level_dir/reports/${stem}_drc.rpt \
                       -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1} message]
set output [utl::teeStringEnd]
if {$failed} {
    if {![regexp {Pin (\S+) does not have access point} $output -> pin]} {
        error $message
    }
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: $message, and no net on $pin"
    }
    set out [open $retry_list a]
    puts $out [[$iterm getNet] getName]
    close $out
    note "detailed routing stopped without an access point at $pin; net [[$iterm getNet] getName] listed for a new session"
    close $report
    exit 3
}
# The router's violations left: the last pass spreads the cells around a few, and more than
# ECO_MAX_VIOLATIONS is not a local fault that spreading can mend, so the pass fails there.
set left 0
set in [open $level_dir/reports/${stem}_drc.rpt]
while {[gets $in line] >= 0} {
    if {[regexp {^violation type:} $line]} {
        incr left
    }
}
close $in
note "router violations left: $left"
if {$left > [env_or ECO_MAX_VIOLATIONS 100]} {
    close $report
    error "eco: the detailed router left $left violations, over ECO_MAX_VIOLATIONS ([env_or ECO_MAX_VIOLATIONS 100])"
}
connect_supplies
write_db $level_dir/8_eco.odb

# Extraction
extract_routed $level_dir/8_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $level_dir/8_eco.spef
}
note [slack_line "after routing:"]
note [leaf_edge_line]
close $report

# Reports
set summary $level_dir/reports/$stem.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 1 >> $summary
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
puts [format "eco: %.1f ps setup at SS, %.1f ps hold at FF" \
    [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min]]
