# ============================================================================
# clock_taps.tcl : own clock branches for SRAMs and input port registers
# ============================================================================

# Sourced by flow/cts.tcl, which builds the branches on placement parasitics, and by flow/eco.tcl,
# which sizes their buffers again on the extracted parasitics of the routed layout. Every branch
# ends in one buffer of its own beside its sinks (clock_lead_N for an SRAM, clock_early_N for a
# group of port registers), so that resizing it moves that branch alone.

set tap_masters {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL
                 BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
                 BUFx16f_ASAP7_75t_SL}

proc timer_pin {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "no pin $name in the timer"
    }
    return $pin
}

proc pin_arrival {name} {
    return [get_property [timer_pin $name] arrival_max_rise]
}

proc mean_of_pins {names} {
    set total 0.0
    foreach name $names {
        set total [expr {$total + [pin_arrival $name]}]
    }
    return [expr {$total / [llength $names]}]
}

# Net at the top of a clock tree, above its buffers and inverters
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

# Clock nets from a sink's net up to the tree's root, nearest first
proc tree_ancestors {net} {
    set nets [list $net]
    while {1} {
        set output [$net getFirstOutput]
        if {$output eq "NULL" || $output eq "" || ![regexp {^(BUF|INV)} [[[$output getInst] getMaster] getName]]} {
            return $nets
        }
        set input [[$output getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return $nets
        }
        set net [$input getNet]
        lappend nets $net
    }
}

# Net at the top of a clock tree, above its buffers, inverters and clock gates
proc tree_top {net} {
    while {1} {
        set output [$net getFirstOutput]
        if {$output eq "NULL" || $output eq ""} {
            return $net
        }
        set master [[[$output getInst] getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
            set input [[$output getInst] findITerm A]
        } elseif {[string match ICG* $master]} {
            set input [[$output getInst] findITerm CLK]
        } else {
            return $net
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return $net
        }
        set net [$input getNet]
    }
}

# Clock pins of the flip-flops under one tree top
proc tree_register_pins {top} {
    set pins {}
    set top_of {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL"} continue
        set name [$net getName]
        if {![dict exists $top_of $name]} {
            dict set top_of $name [[tree_top $net] getName]
        }
        if {[dict get $top_of $name] eq [$top getName]} {
            lappend pins [$inst getName]/CLK
        }
    }
    return $pins
}

# Scan flops whose D input an input port drives through buffers and inverters alone
proc input_port_registers {patterns} {
    set block [ord::get_db_block]
    set found {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} continue
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                set matched 1
            }
        }
        if {!$matched || [$bterm getNet] eq "NULL"} continue
        set frontier [list [$bterm getNet]]
        for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
            set next {}
            foreach net $frontier {
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
                        dict set found [$inst getName] $inst
                    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                        set output [[$inst findITerm Y] getNet]
                        if {$output ne "NULL"} {
                            lappend next $output
                        }
                    }
                }
            }
            set frontier $next
        }
    }
    return [dict values $found]
}

# Parasitics of changed nets estimated again
# A changed net keeps its old parasitics in the timer until they are estimated again (a branch
# read 32 ps early without it). One net at a time is far quicker than the whole design.
proc refresh_nets {nets} {
    foreach net $nets {
        est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
    sta::delays_invalid
}

# Branch buffer of one group of sinks: its input net and master, the sinks' mean arrival read for
# each, the choice the one nearest the target. Every candidate net is read with a middle size, and
# every size is read on the BRANCH_NETS nets (two unless a level sets it) that came nearest. A
# new size moves the pins, so both nets are estimated again after each change.
proc branch_arrival {buffer master nets sink_pins} {
    $buffer swapMaster [[ord::get_db] findMaster $master]
    refresh_nets $nets
    return [mean_of_pins $sink_pins]
}

proc choose_branch {buffer sink_pins candidates masters target} {
    set output [[$buffer findITerm Y] getNet]
    set middle [lindex $masters [expr {[llength $masters] / 2}]]
    set ranked {}
    foreach input_net $candidates {
        [$buffer findITerm A] connect $input_net
        set arrival [branch_arrival $buffer $middle [list $input_net $output] $sink_pins]
        lappend ranked [list [expr {abs($arrival - $target)}] $input_net]
        [$buffer findITerm A] disconnect
        refresh_nets [list $input_net]
    }
    set chosen {}
    set chosen_error 1e9
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {[env_or BRANCH_NETS 2] - 1}]] {
        set input_net [lindex $entry 1]
        [$buffer findITerm A] connect $input_net
        foreach master $masters {
            set arrival [branch_arrival $buffer $master [list $input_net $output] $sink_pins]
            if {abs($arrival - $target) < $chosen_error} {
                set chosen [list $input_net $master]
                set chosen_error [expr {abs($arrival - $target)}]
            }
        }
        [$buffer findITerm A] disconnect
        refresh_nets [list $input_net]
    }
    lassign $chosen input_net master
    [$buffer findITerm A] connect $input_net
    set arrival [branch_arrival $buffer $master [list $input_net $output] $sink_pins]
    return [list $input_net $master $arrival]
}

# Sizes for a buffer that drives a group of registers: with a BUFx3 the clock edge at 16 flops
# slowed to 145 ps and their hold time rose to 20 ps (-2.0 ps at sign-off, run lane-eco-6), and a
# BUFx4 still gave 143 ps against the 60 ps of clock slew that sign-off allows (run lane-eco-7), so
# groups take BUFx12f or BUFx16f.
proc group_masters {} {
    global tap_masters
    return [lrange $tap_masters 7 end]
}

# A buffer set down at a macro's clock pin is moved the shortest way out of the macro's halo,
# where the cell rows have no straps: the lead buffer of u_ram3 sat 1.9 um inside it and was the
# worst point of the lane's VSS drop, 0.618% against 0.6% (run lane-eco-7).
proc clear_of_macros {inst} {
    set block [ord::get_db_block]
    set halo  [expr {round([env_or MACRO_HALO 0] * [$block getDbUnitsPerMicron])}]
    set box   [$inst getBBox]
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set keep [$macro getBBox]
        set x0 [expr {[$keep xMin] - $halo}]
        set y0 [expr {[$keep yMin] - $halo}]
        set x1 [expr {[$keep xMax] + $halo}]
        set y1 [expr {[$keep yMax] + $halo}]
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
        set moves [list [list [expr {[$box xMax] - $x0}] [expr {$x0 - [$box xMax]}] 0] \
                        [list [expr {$x1 - [$box xMin]}] [expr {$x1 - [$box xMin]}] 0] \
                        [list [expr {[$box yMax] - $y0}] 0 [expr {$y0 - [$box yMax]}]] \
                        [list [expr {$y1 - [$box yMin]}] 0 [expr {$y1 - [$box yMin]}]]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] distance dx dy
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
        $inst setPlacementStatus PLACED
        set box [$inst getBBox]
    }
}

proc new_branch_buffer {name x y} {
    set block  [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL] $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# ----------------------------------------------------------------------------
# SRAM clock lead
# ----------------------------------------------------------------------------

# Each macro's clock pin gets a buffer beside it, fed from the tree net on the path to the leaf
# buffer nearest the macro, or from one of the four nets of the same tree nearest it within 25 um,
# that brings its clock closest to 25 ps ahead of the mean of its wrapper's registers. Only nets
# that the tree builder drove (clkbuf_* cells) qualify, as for the port-register branches below:
# the top's u_stage.u_ram_lo lead took the root net core_clk in run cluster-cts-9, whose edge at
# the lead buffer's input read 0.603 ns at SS at sign-off against 0.32 ns (run cluster-eco-9). The macro has only a typical
# view with 50 ps of hold, and the wrapper registers have setup slack to give.
proc sram_wrapper_pins {inst} {
    set wrapper [regsub {\.u_macro$} [$inst getName] ""]
    set registers {}
    foreach register [[ord::get_db_block] getInsts] {
        if {[string match "$wrapper.*" [$register getName]] && [$register findITerm SE] ne "NULL"} {
            lappend registers [$register getName]/CLK
        }
    }
    if {![llength $registers]} {
        error "no scan flops in $wrapper"
    }
    return $registers
}

proc build_sram_leads {sram_clocks lead} {
    global tap_masters
    set block [ord::get_db_block]
    set report {}
    set index 0
    foreach {inst net} $sram_clocks {
        set macro_pin [$inst findITerm clk]
        set registers [sram_wrapper_pins $inst]
        set target [expr {[mean_of_pins $registers] - $lead}]
        lassign [$macro_pin getAvgXY] ok macro_x macro_y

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
        set leaf [[[$nearest getInst] findITerm A] getNet]
        set ancestors [tree_ancestors $leaf]
        set candidates {}
        foreach net $ancestors {
            if {[builder_net $net]} {
                lappend candidates $net
            }
        }
        if {![llength $candidates]} {
            set candidates [list $leaf]
        }
        set reach [expr {25.0 * [$block getDbUnitsPerMicron]}]
        set root [tree_root $leaf]
        set nearby {}
        foreach other [$block getNets] {
            if {[$other getSigType] ne "CLOCK" || $other in $ancestors || ![builder_net $other]} continue
            set output [$other getFirstOutput]
            set distance [expr {abs([lindex [$output getAvgXY] 1] - $macro_x) + abs([lindex [$output getAvgXY] 2] - $macro_y)}]
            if {$distance <= $reach && [tree_root $other] eq $root} {
                lappend nearby [list $distance $other]
            }
        }
        foreach entry [lrange [lsort -real -index 0 $nearby] 0 3] {
            lappend candidates [lindex $entry 1]
        }

        set buffer [new_branch_buffer clock_lead_$index $macro_x $macro_y]
        clear_of_macros $buffer
        $macro_pin connect [[$buffer findITerm Y] getNet]
        lassign [choose_branch $buffer [list [$inst getName]/clk] $candidates $tap_masters $target] \
            input_net master arrival
        lappend report [format "%-28s register mean %6.1f ps  lead %5.1f ps  from %s through %s" \
            [$inst getName] [expr {$target + $lead}] [expr {$target + $lead - $arrival}] [$input_net getName] $master]
        incr index
    }
    return $report
}

# Nets that may feed a group's branch: the nets above its leaf that the tree builder drove
# (clkbuf_* cells), never the tree's root or a net of the level's own trunk (clock_trunk_*,
# clock_delay_*, clock_feed_*, clock_tap_* cells). A branch hung on such a net slows every
# register below it, which the branch's own choice does not read: at the top of run cluster-cts-8
# one group on core_clk and three on trunk nets made each later group's registers later again
# (means 555 to 846 ps before their branches), the core tree's skew 389 ps and its hold -204.4 ps
# at SS. With no such net above the leaf, the leaf itself is the only candidate.
proc builder_net {net} {
    set output [$net getFirstOutput]
    return [expr {$output ne "NULL" && $output ne "" && [string match clkbuf_* [[$output getInst] getName]]}]
}

proc branch_candidates {leaf} {
    set candidates {}
    foreach net [lrange [tree_ancestors $leaf] 1 end] {
        if {[builder_net $net]} {
            lappend candidates $net
        }
    }
    if {![llength $candidates]} {
        return [list $leaf]
    }
    return $candidates
}

# ----------------------------------------------------------------------------
# Input port registers
# ----------------------------------------------------------------------------

# A port's minimum input delay counts from the tree's mean arrival, so a port register clocked
# after the mean needs hold buffers on its input. Port registers later than the mean are taken
# in groups of up to 16 along their edge, and each group gets a buffer at its centre, fed from
# the tree net above its leaf that brings the group's mean closest to the target ahead of the
# tree's mean.
proc build_early_branches {patterns offset} {
    global tap_masters
    set block [ord::get_db_block]
    set registers [input_port_registers $patterns]
    if {![llength $registers]} {
        error "no registers behind the input ports $patterns"
    }
    set means {}
    set late {}
    foreach inst $registers {
        set net  [[$inst findITerm CLK] getNet]
        set root [[tree_top $net] getName]
        if {![dict exists $means $root]} {
            dict set means $root [mean_of_pins [tree_register_pins [tree_top $net]]]
        }
        if {[pin_arrival [$inst getName]/CLK] > [dict get $means $root] - $offset} {
            dict lappend late $root $inst
        }
    }

    set report {}
    set index 0
    dict for {root members} $late {
        set mean [dict get $means $root]
        set target [expr {$mean - $offset}]

        # Groups along the edge: by the coordinate in which the registers spread most
        set xs [lmap inst $members {lindex [[$inst findITerm CLK] getAvgXY] 1}]
        set ys [lmap inst $members {lindex [[$inst findITerm CLK] getAvgXY] 2}]
        set axis [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) >= \
                        ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) ? 2 : 1}]
        set sorted [lsort -real -index 1 [lmap inst $members {list $inst [lindex [[$inst findITerm CLK] getAvgXY] $axis]}]]
        set groups [expr {([llength $sorted] + 15) / 16}]
        for {set group 0} {$group < $groups} {incr group} {
            set first [expr {$group * [llength $sorted] / $groups}]
            set last  [expr {($group + 1) * [llength $sorted] / $groups - 1}]
            set insts [lmap entry [lrange $sorted $first $last] {lindex $entry 0}]
            set pins  [lmap inst $insts {string cat [$inst getName] /CLK}]
            set before [mean_of_pins $pins]

            set x 0.0
            set y 0.0
            set leaves {}
            foreach inst $insts {
                lassign [[$inst findITerm CLK] getAvgXY] ok px py
                set x [expr {$x + $px / [llength $insts]}]
                set y [expr {$y + $py / [llength $insts]}]
                dict incr leaves [[[$inst findITerm CLK] getNet] getName]
            }
            set leaf [lindex [lsort -integer -stride 2 -index 1 -decreasing $leaves] 0]
            set candidates [branch_candidates [$block findNet $leaf]]

            set buffer [new_branch_buffer clock_early_$index $x $y]
            set old_leaves {}
            foreach inst $insts {
                lappend old_leaves [[$inst findITerm CLK] getNet]
                [$inst findITerm CLK] disconnect
                [$inst findITerm CLK] connect [[$buffer findITerm Y] getNet]
            }
            refresh_nets [lsort -unique $old_leaves]
            lassign [choose_branch $buffer $pins $candidates [group_masters] $target] input_net master arrival
            lappend report [format "clock_early_%-3d %2d registers  mean %6.1f -> %6.1f ps  tree mean %6.1f ps  from %s through %s" \
                $index [llength $insts] $before $arrival $mean [$input_net getName] $master]
            incr index
        }
    }
    return $report
}

# ----------------------------------------------------------------------------
# Clock gates' trees
# ----------------------------------------------------------------------------

# The tree builder balances a gated tree against the free one only coarsely: in the lane's tree
# stage (run lane-cts-9) the 2,048 registers under its clock gates were clocked 26 ps before the
# 6,081 free ones on placement parasitics, 38 ps flat on the routed layout, and those two groups
# made the lane's skew. Each gate whose registers' mean is ahead of the free registers' mean of its
# tree gets a buffer of its own ahead of its clock pin (clock_gate_N), fed from the gate's net or a
# tree-builder net of the same tree within 25 um (the GATE_NETS nearest, six unless a level sets
# it), whichever with its size brings the gate's registers' mean nearest the free registers' mean.
proc gate_register_pins {} {
    set gated {}
    set free {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL"} continue
        set root [tree_root $net]
        set driver [$root getFirstOutput]
        if {$driver ne "NULL" && $driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            dict lappend gated [[$driver getInst] getName] [$inst getName]/CLK
        } else {
            dict lappend free [$root getName] [$inst getName]/CLK
        }
    }
    return [list $gated $free]
}

proc balance_gated_trees {tolerance} {
    global tap_masters
    set block [ord::get_db_block]
    lassign [gate_register_pins] gated free
    set report {}
    set index 0
    set reach [expr {25.0 * [$block getDbUnitsPerMicron]}]
    # Tree-builder nets with their drivers' positions and roots, read once
    set tree_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || ![builder_net $net]} continue
        lassign [[$net getFirstOutput] getAvgXY] ok x y
        lappend tree_nets [list $net $x $y [tree_root $net]]
    }
    dict for {gate_name pins} $gated {
        set gate [$block findInst $gate_name]
        set clock_pin [$gate findITerm CLK]
        set parent [$clock_pin getNet]
        set root [tree_root $parent]
        if {![dict exists $free [$root getName]]} continue
        set target [mean_of_pins [dict get $free [$root getName]]]
        set before [mean_of_pins $pins]
        if {$before >= $target - $tolerance} {
            lappend report [format "%-40s %4d registers  mean %6.1f ps  free mean %6.1f ps  kept" \
                $gate_name [llength $pins] $before $target]
            continue
        }
        lassign [$clock_pin getAvgXY] ok gate_x gate_y
        set near {}
        foreach entry $tree_nets {
            lassign $entry other x y other_root
            if {$other eq $parent || $other_root ne $root} continue
            set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
            if {$distance <= $reach} {
                lappend near [list $distance $other]
            }
        }
        set candidates [list $parent]
        foreach entry [lrange [lsort -real -index 0 $near] 0 [expr {[env_or GATE_NETS 6] - 1}]] {
            lappend candidates [lindex $entry 1]
        }
        set buffer [new_branch_buffer clock_gate_$index $gate_x $gate_y]
        $clock_pin disconnect
        $clock_pin connect [[$buffer findITerm Y] getNet]
        refresh_nets [list $parent]
        lassign [choose_branch $buffer $pins $candidates $tap_masters $target] input_net master arrival
        lappend report [format "clock_gate_%-3d %-28s %4d registers  mean %6.1f -> %6.1f ps  free mean %6.1f ps  from %s through %s (%d nets read)" \
            $index $gate_name [llength $pins] $before $arrival $target [$input_net getName] $master [llength $candidates]]
        incr index
    }
    return $report
}

# ----------------------------------------------------------------------------
# Sizing on the routed layout
# ----------------------------------------------------------------------------

# Each master in turn on the instance, which keeps the first whose miss (a lambda for apply, given
# args) is at least 0.5 ps below the best before it; returns that master and its miss
proc choose_master {inst masters best best_miss miss args} {
    foreach master $masters {
        $inst swapMaster [[ord::get_db] findMaster $master]
        set value [apply $miss {*}$args]
        if {$value < $best_miss - 0.5} {
            set best $master
            set best_miss $value
        }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    return [list $best $best_miss]
}

# Each branch buffer takes the size whose arrival on the extracted parasitics is nearest its
# target; the input wire stays, so only the cell and its pin capacitance change. Returns the
# report lines and the resized instances.
proc size_branches {lead offset} {
    global tap_masters
    set block [ord::get_db_block]
    set report {}
    set resized {}
    set means {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp {^clock_lead_\d+$} $name]} {
            clear_of_macros $inst
            set sinks {}
            foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    set sinks [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                    set macro [$iterm getInst]
                }
            }
            set reference [mean_of_pins [sram_wrapper_pins $macro]]
            set target [expr {$reference - $lead}]
        } elseif {[regexp {^clock_early_\d+$} $name]} {
            set sinks {}
            foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend sinks [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
                }
            }
            set root [tree_top [[$inst findITerm A] getNet]]
            if {![dict exists $means [$root getName]]} {
                dict set means [$root getName] [mean_of_pins [tree_register_pins $root]]
            }
            set reference [dict get $means [$root getName]]
            set target [expr {$reference - $offset}]
        } else {
            continue
        }
        set old [[$inst getMaster] getName]
        set before [mean_of_pins $sinks]
        set masters [expr {[string match clock_early_* $name] ? [group_masters] : $tap_masters}]
        set best [lindex [choose_master $inst $masters "" 1e9 \
                              {{sinks target} {expr {abs([mean_of_pins $sinks] - $target)}}} $sinks $target] 0]
        set best_arrival [mean_of_pins $sinks]
        if {$best ne $old} {
            lappend resized $inst
        }
        lappend report [format "%-16s %-20s -> %-20s  %6.1f -> %6.1f ps ahead of %6.1f ps (target %5.1f)" $name \
            $old $best [expr {$reference - $before}] [expr {$reference - $best_arrival}] $reference [expr {$reference - $target}]]
    }
    return [list $report $resized]
}

# ----------------------------------------------------------------------------
# Lead trim after the ECO's rerouting
# ----------------------------------------------------------------------------

# A sink's latency at one corner, midway between its early and late arrival from the rising edge
# of clk, as sign-off's clock insertion check reads it
proc mid_latency {name scene} {
    sta::redirect_string_begin
    report_arrival -scene $scene -digits 3 [timer_pin $name]
    set text [sta::redirect_string_end]
    foreach {line clock rise} [regexp -all -inline -line {^\((\S+) \^\) r (\S+) f \S+} $text] {
        if {$clock eq "clk" && [regexp {^(-?[0-9.]+):(-?[0-9.]+)$} $rise -> early late]} {
            return [expr {($early + $late) / 2.0}]
        }
    }
    error "no rising arrival of clk at $name"
}

proc sram_leads {sink registers} {
    set leads {}
    foreach scene {slow fast} {
        set total 0.0
        foreach register $registers {
            set total [expr {$total + [mid_latency $register $scene]}]
        }
        lappend leads [expr {$total / [llength $registers] - [mid_latency $sink $scene]}]
    }
    return $leads
}

# The first pass sizes each SRAM lead buffer on the parasitics of the routing before it, and its
# rerouting moves the lead: every net of a resized buffer is routed again, the input net too,
# and in run lane-eco-16 the new route of u_colbuf.u_ram1's parent trunk net arrived 10 ps
# earlier, which left that SRAM 36.5 ps ahead at SS against the 29.1 ps that the sizing read.
# The last pass, on the parasitics of that rerouting, sizes again each lead buffer whose lead
# at SS or FF lies outside the band, to the master whose worse corner is nearest the band's
# middle. A buffer whose lead stays short at every size may take an earlier input net
# (earlier_input). Returns the report lines, the changed instances and the nets that a buffer
# left.
proc trim_sram_leads {low high} {
    global tap_masters
    set middle [expr {($low + $high) / 2.0}]
    set report {}
    set resized {}
    set rewired {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![regexp {^clock_lead_\d+$} $name]} continue
        set sink ""
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                set macro [$iterm getInst]
                set sink [$macro getName]/[[$iterm getMTerm] getName]
            }
        }
        if {$sink eq ""} {
            error "trim: $name drives no SRAM clock pin"
        }
        set registers [sram_wrapper_pins $macro]
        set old [[$inst getMaster] getName]
        lassign [sram_leads $sink $registers] slow_before fast_before
        if {min($slow_before, $fast_before) >= $low && max($slow_before, $fast_before) <= $high} {
            lappend report [format "%-16s %-20s kept  lead %5.1f ps at SS, %5.1f ps at FF" $name $old $slow_before $fast_before]
            continue
        }
        set miss_of {{sink registers middle} {
            lassign [sram_leads $sink $registers] slow fast
            expr {max(abs($slow - $middle), abs($fast - $middle))}
        }}
        set best [lindex [choose_master $inst $tap_masters $old [apply $miss_of $sink $registers $middle] \
                              $miss_of $sink $registers $middle] 0]
        set best_leads [sram_leads $sink $registers]
        if {$best ne $old} {
            lappend resized $inst
        }
        lappend report [format "%-16s %-20s -> %-20s  lead %5.1f -> %5.1f ps at SS, %5.1f -> %5.1f ps at FF" $name \
            $old $best $slow_before [lindex $best_leads 0] $fast_before [lindex $best_leads 1]]

        # Lead short at every size: an earlier input net
        if {min([lindex $best_leads 0], [lindex $best_leads 1]) < $low} {
            lassign [earlier_input $inst $sink $registers $middle] line old_net
            if {$old_net ne ""} {
                lappend report "$name $line"
                lappend rewired $old_net
                if {$inst ni $resized} {
                    lappend resized $inst
                }
            }
        }
    }
    return [list $report $resized $rewired]
}

# Earlier input net of a lead buffer whose lead stays short at every size
# At the top of release 1.1, u_stage.u_ram_lo's buffer hung on a net of 17 sinks whose wire took
# 24.6 ps at SS and 26.9 ps at FF to its input, and even BUFx12f left the lead at 17.1 and 11.9 ps
# (run cluster-eco-17). Moved beside that net's driver, the buffer drove the same distance itself
# and the lead fell to 10.2 and 5.0 ps. The candidates are the nets above the input net, up to and
# including the region tap's own net, which one more buffer input slows by about a picosecond.
# The wire to a new net has no extracted parasitics here, so a candidate's lead at each size is
# predicted as the measured lead at that size on the present net plus the time from the
# candidate's driver output to the buffer's input, at each corner, as if the new wire took none:
# counting only the tree cells between the two nets, the trial on run cluster-eco-17's database
# predicted 22.2 and 22.8 ps for u_ram_lo on its region tap's net at BUFx3 (low threshold) and
# read 51.6 and 50.2 ps after routing, where this estimate gives 52.6 and 55.7 ps. The buffer
# takes the net and size whose worse corner is predicted nearest the band's middle, if that beats
# the best size on the present net, and the next pass sizes it again on the extraction of its new
# wire. Returns the report line and the net left, or two empty strings.
proc earlier_input {inst sink registers middle} {
    global tap_masters
    set input [[$inst findITerm A] getNet]
    set old [[$inst getMaster] getName]
    set leads {}
    foreach master $tap_masters {
        $inst swapMaster [[ord::get_db] findMaster $master]
        dict set leads $master [sram_leads $sink $registers]
    }
    $inst swapMaster [[ord::get_db] findMaster $old]
    lassign [dict get $leads $old] slow_now fast_now
    set best_miss [expr {max(abs($slow_now - $middle), abs($fast_now - $middle))}]
    set best ""
    set net $input
    set slow_input [mid_latency [$inst getName]/A slow]
    set fast_input [mid_latency [$inst getName]/A fast]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} break
        set cell [$driver getInst]
        if {![regexp {^(BUF|INV)} [[$cell getMaster] getName]] || ![builder_net $net] && ![string match clock_tap_* [$cell getName]]} break
        set parent [[$cell findITerm A] getNet]
        if {$parent eq "NULL"} break
        set above [$parent getFirstOutput]
        if {$above eq "NULL" || $above eq "" || ![builder_net $parent] && ![string match clock_tap_* [[$above getInst] getName]]} break
        set output [[$above getInst] getName]/[[$above getMTerm] getName]
        set slow_gain [expr {$slow_input - [mid_latency $output slow]}]
        set fast_gain [expr {$fast_input - [mid_latency $output fast]}]
        dict for {master pair} $leads {
            lassign $pair slow fast
            set miss [expr {max(abs($slow + $slow_gain - $middle), abs($fast + $fast_gain - $middle))}]
            if {$miss < $best_miss - 0.5} {
                set best_miss $miss
                set best [list $parent $master [expr {$slow + $slow_gain}] [expr {$fast + $fast_gain}]]
            }
        }
        set net $parent
    }
    if {$best eq ""} {
        return [list "" ""]
    }
    lassign $best parent master slow fast
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $parent
    $inst swapMaster [[ord::get_db] findMaster $master]
    return [list [format "input %s -> %s, %s: lead predicted %.1f ps at SS, %.1f ps at FF, sized again on the next pass's extraction" \
                      [$input getName] [$parent getName] $master $slow $fast] $input]
}
