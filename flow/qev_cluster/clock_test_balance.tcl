# ============================================================================
# clock_test_balance.tcl : fabric and TAP trees delayed to the core tree in test mode
# ============================================================================

# Sourced by flow/hold_test.tcl with scan capture's constraints read. In the scan modes tck drives
# every tree, and the fabric tree and the TAP's tree reach their registers hundreds of ps before
# the core tree, which carries the trunk and the lanes: every functional crossing from them into
# the core became a tck-to-tck hold path (3,934 hold buffers in the flow's constraints and 6,383 in
# the scan modes, run cluster-cts-6). Each of the two gets a string of buffers on its tck input,
# ahead of the gate that selects tck for the fabric tree and ahead of the TAP's root buffer, until
# its registers' mean arrival meets the core tree's. The functional clocks do not pass them: hclk
# enters the fabric multiplexer on its other input, and the TAP runs on tck in every mode.

source flow/clock_taps.tcl

set block        [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set tck_net      [[$block findBTerm tck] getNet]

# Tree roots
set fabric_mux [[[$block findNet fabric_clk] getFirstOutput] getInst]
set fabric_select ""
foreach iterm [$fabric_mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set output [[$iterm getNet] getFirstOutput]
    if {$output eq "NULL"} continue
    foreach input [[$output getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] eq $tck_net} {
            set fabric_select $input
        }
    }
}
if {$fabric_select eq ""} {
    error "test balance: no gate between tck and [$fabric_mux getName]"
}
set tap_input [[$block findInst tck_tap_root] findITerm A]

set core_pins   [tree_register_pins [$block findNet core_clk]]
set fabric_pins [tree_register_pins [$block findNet fabric_clk]]
set tap_pins    [tree_register_pins $tck_net]
foreach {name pins} [list core $core_pins fabric $fabric_pins tap $tap_pins] {
    if {![llength $pins]} {
        error "test balance: no registers on the $name tree"
    }
}

# Delay strings
# Buffers are added in steps sized from the delay that the last step gave, at 60% of what it
# promises, since a buffer's delay grows along the string; a string that overshoots loses
# buffers from its end. It stops within 10 ps below the core tree's mean.
proc delay_string {label iterm pins target} {
    global block delay_master
    set start [mean_of_pins $pins]
    set mean  $start
    set added {}
    set step  0.0
    set rounds 0
    # A string whose one buffer steps over the whole window (run cluster-cts-8 with the fixed
    # branches: the TAP tree went from below the window to 714.2 ps against 713.5 ps and back,
    # until the rounds ran out) settles on the nearer of the two states, within 10 ps of the mean.
    set seen [dict create 0 $mean]
    set settled 0
    while {($mean < $target - 10.0 || $mean > $target) && $rounds < 40 && !$settled} {
        incr rounds
        set next [expr {[llength $added] + 1}]
        if {$mean > $target} {
            set last [lindex $added end]
            set added [lrange $added 0 end-1]
            set input [[$last findITerm A] getNet]
            set output [[$last findITerm Y] getNet]
            $iterm disconnect
            odb::dbInst_destroy $last
            odb::dbNet_destroy $output
            $iterm connect $input
            set count 1
        } elseif {[dict exists $seen $next] && [dict get $seen $next] > $target} {
            if {[dict get $seen $next] - $target >= $target - $mean} {
                set settled 1
                break
            }
            set count 1
            set settled 1
        } else {
            set count [expr {$step > 0 ? max(1, int(0.6 * ($target - 5.0 - $mean) / $step)) : 1}]
        }
        if {$mean <= $target} {
            lassign [$iterm getAvgXY] ok x y
            for {set index 0} {$index < $count} {incr index} {
                set name   test_delay_${label}_[llength $added]_$rounds
                set inst   [odb::dbInst_create $block $delay_master $name]
                set output [odb::dbNet_create $block ${name}_out]
                $output setSigType CLOCK
                set net [$iterm getNet]
                $iterm disconnect
                [$inst findITerm A] connect $net
                [$inst findITerm Y] connect $output
                $iterm connect $output
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                lappend added $inst
            }
        }
        set before $mean
        estimate_parasitics -placement
        set mean [mean_of_pins $pins]
        dict set seen [llength $added] $mean
        if {$mean > $before} {
            set step [expr {($mean - $before) / $count}]
        }
        if {[llength $added] >= 3 && ($mean - $start) / [llength $added] < 2.0} {
            error "test balance: [llength $added] buffers moved the $label tree by [format %.1f [expr {$mean - $start}]] ps"
        }
    }
    if {$settled ? abs($mean - $target) > 10.0 : ($mean < $target - 10.0 || $mean > $target)} {
        error "test balance: the $label tree's mean is [format %.1f $mean] ps against [format %.1f $target] ps after $rounds rounds"
    }
    return [format "%-7s %4d registers  mean %6.1f -> %6.1f ps against %6.1f ps  %3d delay buffers" \
        $label [llength $pins] $start $mean $target [llength $added]]
}

sta::worst_slack -max
set core_mean [mean_of_pins $core_pins]
set balance_report [list [format "core    %4d registers  mean %6.1f ps" [llength $core_pins] $core_mean]]
lappend balance_report [delay_string fabric $fabric_select $fabric_pins $core_mean]
lappend balance_report [delay_string tap $tap_input $tap_pins $core_mean]
detailed_placement
estimate_parasitics -placement
puts "test balance:\n[join $balance_report \n]"
