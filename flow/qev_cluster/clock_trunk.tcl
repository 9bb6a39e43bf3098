# ============================================================================
# clock_trunk.tcl : qev_cluster clock trunk to the lanes and the region taps
# ============================================================================

# Sourced by flow/cts.tcl before the tree builder runs, after flow/qev_cluster/clock_split.tcl
# took the lanes' clock pins ($block_clocks) and the top's registers ($core_groups) off the core
# clock net. The trunk starts at the core clock multiplexer, which the port wire reaches from the
# south-west clock pin, and runs in repeated stages along the south strip and up the strips and
# channels: up the vertical channel to a branch midway between the two rows of lane pins, once
# more for each row and a buffer beside each lane pin, and to one tap per region, below which the
# tree builder makes a local tree. flow/qev_cluster/clock_balance.tcl then delays each branch.

set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set stage_length [expr {round(100.0 * $dbu)}]

set root_driver [$root_net getFirstOutput]
if {$root_driver eq "NULL"} {
    error "core clock net [$root_net getName] has no driving cell"
}
lassign [$root_driver getAvgXY] ok root_x root_y
set channel_x [expr {($channel_x0 + $channel_x1) / 2}]
set channel_y [expr {($channel_y0 + $channel_y1) / 2}]

# Lane latency
# The lane's registers sit this far behind its clock pin, read from the view's latency file.
set latency_file [regsub {\.lib$} [lindex $::env(BLOCK_LIBS_SLOW) 0] .latency]
set lane_latency [string trim [read [set file [open $latency_file]]]]
close $file

# Buffers
proc trunk_buffer {name master x y input_net} {
    set block  [ord::get_db_block]
    set inst   [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $output
}

# Repeaters along a path of waypoints, one each stage length, the last at the path's end
proc trunk_path {name points input_net} {
    global trunk_master stage_length
    set net $input_net
    set count 0
    set travelled 0.0
    lassign [lindex $points 0] x0 y0
    foreach point [lrange $points 1 end] {
        lassign $point x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        for {set step $stage_length} {$step < $length} {incr step $stage_length} {
            set fraction [expr {double($step) / $length}]
            set net [trunk_buffer ${name}_$count $trunk_master \
                [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}] $net]
            incr count
        }
        set x0 $x1
        set y0 $y1
    }
    return [trunk_buffer ${name}_$count $trunk_master $x0 $y0 $net]
}

set entry [trunk_buffer clock_trunk_entry $trunk_master $root_x $root_y $root_net]

# Lanes
# Along the south strip to the vertical channel and up it to the point midway between the two
# rows of lane pins, one branch for each row, and a buffer beside each lane pin.
set south_y  [expr {$lanes_y0 - round(3.0 * $dbu)}]
set branch_y [expr {($south_y + $channel_y) / 2}]
set crossing [trunk_path clock_trunk_lanes [list [list $root_x $root_y] [list $channel_x $root_y] \
    [list $channel_x $branch_y]] $entry]
set lane_names {}
foreach row {south north} {
    set row_y  [expr {$row eq "south" ? $south_y : $channel_y}]
    set branch [trunk_buffer clock_trunk_$row $trunk_master $channel_x $row_y $crossing]
    foreach iterm $lane_pins {
        lassign [$iterm getAvgXY] ok pin_x pin_y
        if {($pin_y < $channel_y0) != ($row eq "south")} continue
        set lane [[$iterm getInst] getName]
        set leaf [trunk_buffer clock_trunk_$lane $trunk_master $pin_x [expr {$pin_y - round(2.0 * $dbu)}] $branch]
        $iterm connect $leaf
        lappend lane_names $lane/clk
    }
}
if {[llength $lane_names] != 4} {
    error "the trunk reached [llength $lane_names] lane pins, not 4"
}

# Region taps
# A strip's tap is reached along the south strip and up the strip; a channel's up the vertical
# channel and along the horizontal one.
set tap_nets {}
set tap_registers {}
dict for {region iterms} $core_groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] ok x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set tap_x [expr {$sum_x / [llength $iterms]}]
    set tap_y [expr {$sum_y / [llength $iterms]}]
    switch $region {
        channel      { set tap_x $channel_x }
        channel_west -
        channel_east { set tap_y $channel_y }
    }
    if {[string match channel* $region]} {
        set points [list [list $root_x $root_y] [list $channel_x $root_y] [list $channel_x $tap_y] [list $tap_x $tap_y]]
    } else {
        set points [list [list $root_x $root_y] [list $tap_x $root_y] [list $tap_x $tap_y]]
    }
    set feed [trunk_path clock_feed_$region $points $entry]
    set tap  [trunk_buffer clock_tap_$region $trunk_master $tap_x $tap_y $feed]
    set names {}
    foreach iterm $iterms {
        $iterm connect $tap
        lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    lappend tap_nets [$tap getName]
    dict set tap_registers $region $names
}
detailed_placement

# Trunk wires
# The port wires, the entry repeaters, the multiplexers' outputs, the trunk and the feeds run for
# hundreds of um beside signal wires. In a rebuild with the HB hold cells (run cluster-eco-14) their
# coupling capacitance doubled on the same routes (tck's entry net 3.4 to 15.5 fF, the core entry
# net 3.4 to 7.9 fF), insertion from tck in the scan modes rose by 27 ps to 599.6 ps at SS and
# skew across the hierarchy to 103.4 ps. They are routed at twice the minimum spacing on the clock
# layers, so that their neighbours stay a track away.
create_ndr -name clock_trunk_2s -spacing {M4:M7 *2}
set trunk_wires {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[regexp {^(test_)?clock_(entry|trunk|feed)_.+_out$} $name] || [regexp {_core_out$} $name] ||
        $name in {clk tck} || $net eq $root_net} {
        assign_ndr -ndr clock_trunk_2s -net $name
        lappend trunk_wires $name
    }
}
puts "clock trunk: [llength $trunk_wires] nets at twice the minimum spacing"

# Nets for the tree builder
# Every net into a register, latch or clock-gate clock pin: the taps, the fabric and test clocks.
set clock_nets {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
        dict set clock_nets [[$clock_pin getNet] getName] 1
    }
}
set clock_nets [dict keys $clock_nets]
