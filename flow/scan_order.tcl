# ============================================================================
# scan_order.tcl : chain segments reordered by clock leaf
# ============================================================================

# Called by flow/cts.tcl once the tree is built. Each segment of a chain (the flops between two
# non-flop elements: a scan input, a lockup latch, a lane, the scan output gate) keeps its flops
# and its ends, and its flops are put in a new order: from the segment's entry, the nearest flop
# on the same leaf clock net as the last one, or else the nearest flop of any leaf. A shift hop
# between two flops of one leaf has almost no skew, so its hold slack is the flop's own
# clock-to-QN less the scan input's hold time and the uncertainty, about 16 ps at FF; a hop across
# leaves, as stitching before the tree gives, can carry 35 ps of skew (run lane-cts-4).

# Scan element at the far end of a net, through buffers: {kind iterm-or-bterm buffers}
proc scan_next {net} {
    set buffers {}
    set frontier [list $net]
    set found {}
    while {[llength $frontier]} {
        set next {}
        foreach current $frontier {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin    [[$iterm getMTerm] getName]
                if {[string match SDFH* $master] && $pin eq "SI"} {
                    lappend found [list flop $iterm]
                } elseif {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
                    lappend found [list lockup $iterm]
                } elseif {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
                    lappend found [list gate $iterm]
                } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
                    lappend found [list lane $iterm]
                } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
                    lappend buffers $inst
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend next $output
                    }
                }
            }
            foreach bterm [$current getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    lappend found [list port $bterm]
                }
            }
        }
        set frontier $next
    }
    if {[llength $found] != 1} {
        error "scan order: net [$net getName] reaches [llength $found] scan elements"
    }
    return [list {*}[lindex $found 0] $buffers]
}

proc order_scan_segments {} {
    global level_dir
    set block  [ord::get_db_block]
    set chains 8

    set hops_before 0
    set hops_after  0
    set leaf_changes_before 0
    set leaf_changes_after  0
    set segments 0
    set spare_buffers {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set entry_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set entry_box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
        set entry_xy  [list [$entry_box xMin] [$entry_box yMin]]
        while 1 {

            # Segment as stitched
            set flops {}
            set net $entry_net
            while 1 {
                lassign [scan_next $net] kind element buffers
                lappend spare_buffers {*}$buffers
                if {$kind ne "flop"} break
                lappend flops [$element getInst]
                set net [[[$element getInst] findITerm QN] getNet]
            }
            set exit_element $element

            # New order
            if {[llength $flops] > 1} {
                incr segments
                set remaining {}
                foreach flop $flops {
                    lassign [[$flop findITerm CLK] getAvgXY] ok x y
                    dict set remaining [$flop getName] [list $flop $x $y [[[$flop findITerm CLK] getNet] getName]]
                }
                set previous_leaf ""
                set previous_xy $entry_xy
                foreach flop $flops {
                    lassign [dict get $remaining [$flop getName]] inst x y leaf
                    set hops_before [expr {$hops_before + abs($x - [lindex $previous_xy 0]) + abs($y - [lindex $previous_xy 1])}]
                    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
                        incr leaf_changes_before
                    }
                    set previous_leaf $leaf
                    set previous_xy [list $x $y]
                }
                set order {}
                set previous_leaf ""
                set previous_xy $entry_xy
                while {[dict size $remaining]} {
                    set best ""
                    set best_distance 1e18
                    set best_same 0
                    dict for {name entry} $remaining {
                        lassign $entry inst x y leaf
                        set same [expr {$leaf eq $previous_leaf}]
                        if {$best_same && !$same} continue
                        set distance [expr {abs($x - [lindex $previous_xy 0]) + abs($y - [lindex $previous_xy 1])}]
                        if {($same && !$best_same) || $distance < $best_distance} {
                            set best $name
                            set best_distance $distance
                            set best_same $same
                        }
                    }
                    lassign [dict get $remaining $best] inst x y leaf
                    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
                        incr leaf_changes_after
                    }
                    set hops_after [expr {$hops_after + $best_distance}]
                    lappend order $inst
                    set previous_leaf $leaf
                    set previous_xy [list $x $y]
                    dict unset remaining $best
                }

                # Rewiring: each scan input from the new predecessor's output, the segment's exit
                # from the new last flop
                foreach flop $order {
                    [$flop findITerm SI] disconnect
                }
                $exit_element disconnect
                set net $entry_net
                foreach flop $order {
                    [$flop findITerm SI] connect $net
                    set net [[$flop findITerm QN] getNet]
                }
                $exit_element connect $net

                # A lockup latch follows its new last flop, on that flop's leaf.
                set last [lindex $order end]
                if {$kind eq "lockup"} {
                    set exit_inst [$exit_element getInst]
                    [$exit_inst findITerm CLK] disconnect
                    [$exit_inst findITerm CLK] connect [[$last findITerm CLK] getNet]
                    $exit_inst setLocation {*}[$last getLocation]
                    $exit_inst setPlacementStatus PLACED
                }
            }

            # Next segment
            if {$kind eq "port"} break
            set exit_inst [$exit_element getInst]
            set exit_name [[$exit_element getMTerm] getName]
            if {$kind eq "lockup"} {
                set entry_net [[$exit_inst findITerm Q] getNet]
            } elseif {$kind eq "lane"} {
                set entry_net [[$exit_inst findITerm [regsub {^scan_in} $exit_name scan_out]] getNet]
            } else {
                break
            }
            lassign [$exit_inst getLocation] x y
            set entry_xy [list $x $y]
        }
    }

    # Buffers of the old hops that now drive nothing
    set removed 0
    foreach inst [lsort -unique $spare_buffers] {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
        }
    }
    while 1 {
        set again 0
        foreach net [$block getNets] {
            if {[llength [$net getBTerms]] || [$net isSpecial]} continue
            set iterms [$net getITerms]
            if {[llength $iterms] != 1} continue
            set driver [[lindex $iterms 0] getInst]
            if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]] || ![[lindex $iterms 0] isOutputSignal]} continue
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            incr removed
            set again 1
        }
        if {!$again} break
    }

    set dbu [$block getDbUnitsPerMicron]
    set report [open $level_dir/reports/scan_order.txt w]
    puts $report [format "%-22s %d" "segments reordered" $segments]
    puts $report [format "%-22s %d -> %d" "leaf changes" $leaf_changes_before $leaf_changes_after]
    puts $report [format "%-22s %.0f -> %.0f um" "hop wiring" [expr {$hops_before / double($dbu)}] [expr {$hops_after / double($dbu)}]]
    puts $report [format "%-22s %d" "hop buffers removed" $removed]
    close $report
    puts [format "scan order: %d segments, leaf changes %d -> %d, hop wiring %.0f -> %.0f um, %d hop buffers removed" \
        $segments $leaf_changes_before $leaf_changes_after [expr {$hops_before / double($dbu)}] \
        [expr {$hops_after / double($dbu)}] $removed]
}
