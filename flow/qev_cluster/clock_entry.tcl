# ============================================================================
# clock_entry.tcl : qev_cluster clock pin to its multiplexer
# ============================================================================

# Sourced by flow/place_global.tcl after global placement. The core clock multiplexer, where the
# top's trunk starts, moves into the south strip below the vertical channel between the lanes,
# from where the trunk rises to the lanes and reaches the west and east strips at about the same
# length. The port wire from the south-west clock pin to it gets repeaters, which repair leaves
# alone on a clock net, and the gate that drives the core tree takes the strong SLVT flavour of
# its function.

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set repeater [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set spacing  [expr {round(80.0 * $dbu)}]

set tree_net [$block findNet core_clk]
if {$tree_net eq "NULL"} {
    error "no core clock net core_clk"
}
set driver [$tree_net getFirstOutput]
if {$driver eq "NULL"} {
    error "core clock net core_clk has no driving cell"
}
set mux [$driver getInst]
set strong [[ord::get_db] findMaster [regsub {x(p[0-9]+|1)_ASAP7_75t_[A-Z]+$} [[$mux getMaster] getName] x2_ASAP7_75t_SL]]
if {$strong ne "NULL"} {
    $mux swapMaster $strong
}

# Multiplexer below the vertical channel
# It goes on the row nearest the middle of the south strip, and the gates between the clock pin
# and it beside it; the gates that select the clock stay where they are.
set lane_x {}
set lane_y {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "qev_lane"} {
        lappend lane_x [[$inst getBBox] xMin] [[$inst getBBox] xMax]
        lappend lane_y [[$inst getBBox] yMin]
    }
}
set lane_x   [lsort -integer $lane_x]
set entry_x  [expr {([lindex $lane_x 3] + [lindex $lane_x 4]) / 2}]
set entry_y  [expr {([[$block getCoreArea] yMin] + [::tcl::mathfunc::min {*}$lane_y]) / 2}]
set row [lindex [lsort -real -index 0 [lmap row [$block getRows] {
    list [expr {abs([[$row getBBox] yMin] - $entry_y) + ([[$row getBBox] xMin] > $entry_x || [[$row getBBox] xMax] < $entry_x ? 1e9 : 0)}] $row
}]] 0 1]
set site_width [[$row getSite] getWidth]
set row_x0     [[$row getBBox] xMin]
$mux setOrient [$row getOrient]
$mux setLocation [expr {$row_x0 + (($entry_x - $row_x0) / $site_width) * $site_width}] [[$row getBBox] yMin]
$mux setPlacementStatus FIRM
lassign [$driver getAvgXY] ok mux_x mux_y

# Repeaters on the port wire
# Every load of the clk port is a gate of the multiplexer, so the repeaters drive them all.
set port_net [[$block findBTerm clk] getNet]
set port_box [[$block findBTerm clk] getBBox]
set port_x [$port_box xMin]
set port_y [$port_box yMax]
set count  [expr {([expr {abs($mux_x - $port_x) + abs($mux_y - $port_y)}] + $spacing - 1) / $spacing - 1}]
set loads  {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads $iterm
        if {[$iterm getInst] ne $mux} {
            [$iterm getInst] setLocation [expr {[[$mux getBBox] xMax] + $site_width}] [[$row getBBox] yMin]
            [$iterm getInst] setPlacementStatus PLACED
        }
    }
}
set net    $port_net
for {set index 0} {$index < $count} {incr index} {
    set inst   [odb::dbInst_create $block $repeater clock_entry_$index]
    set output [odb::dbNet_create $block clock_entry_${index}_out]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    set fraction [expr {($index + 1.0) / ($count + 1.0)}]
    $inst setLocation [expr {round($port_x + $fraction * ($mux_x - $port_x))}] \
                      [expr {round($port_y + $fraction * ($mux_y - $port_y))}]
    $inst setPlacementStatus PLACED
    set net $output
}
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
}
puts [format "clock entry: core_clk from %s (%s) at (%.1f, %.1f) um, %d repeaters on the clk port wire" \
    [$mux getName] [[$mux getMaster] getName] [expr {$mux_x / double($dbu)}] [expr {$mux_y / double($dbu)}] $count]

# Test clock entry
# In the scan modes tck reaches the core tree through the gate that selects it, which synthesis
# shares between the core and fabric multiplexers. The core multiplexer gets a copy of that gate
# beside it, fed from the tck pin by repeaters as the clk side is. The TAP's own registers move to
# a net of their own, rooted in a buffer at the pin, so that the tree builder, which takes every
# net into a clock pin, no longer sees the multiplexer's branch: with the TAP's registers and the
# gate on one net, it balanced that branch against them with nine delay buffers, and the core tree
# carried tck 251 ps later than clk (insertion 792.9 ps from tck at SS against 541.9 ps from clk,
# run cluster-eco-4).
set tck_net [[$block findBTerm tck] getNet]
set select  ""
foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set gate_output [[$iterm getNet] getFirstOutput]
    if {$gate_output eq "NULL"} continue
    foreach input [[$gate_output getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] eq $tck_net} {
            set select    [$gate_output getInst]
            set mux_input $iterm
        }
    }
}
if {$select eq ""} {
    error "clock entry: no gate between tck and [$mux getName]"
}

# The copy of the select gate, beside the multiplexer, on the other side from the clk gates
set copy [odb::dbInst_create $block [$select getMaster] [$select getName]_core]
set copy_output [odb::dbNet_create $block [$select getName]_core_out]
$copy_output setSigType CLOCK
foreach iterm [$select getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect $copy_output
    } else {
        [$copy findITerm [[$iterm getMTerm] getName]] connect $net
    }
}
$mux_input disconnect
$mux_input connect $copy_output
$copy setOrient [$row getOrient]
$copy setLocation [expr {[[$mux getBBox] xMin] - [[$copy getMaster] getWidth] - $site_width}] [[$row getBBox] yMin]
$copy setPlacementStatus PLACED

# The TAP's registers on a net of their own
set tap_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] tck_tap_root]
set tap_net  [odb::dbNet_create $block tck_tap]
$tap_net setSigType CLOCK
[$tap_root findITerm Y] connect $tap_net
set tck_box [[$block findBTerm tck] getBBox]
set tck_x   [$tck_box xMin]
set tck_y   [$tck_box yMax]
set tap_loads 0
foreach iterm [$tck_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $select && [$iterm getInst] ne $copy} {
        $iterm disconnect
        $iterm connect $tap_net
        incr tap_loads
    }
}
[$tap_root findITerm A] connect $tck_net
$tap_root setLocation $tck_x $tck_y
$tap_root setPlacementStatus PLACED

# Repeaters from the tck pin to the copy
set copy_tck_input ""
foreach iterm [$copy getITerms] {
    if {[$iterm getNet] eq $tck_net} {
        set copy_tck_input $iterm
    }
}
lassign [$copy_tck_input getAvgXY] ok copy_x copy_y
set tck_count [expr {(abs($copy_x - $tck_x) + abs($copy_y - $tck_y) + $spacing - 1) / $spacing - 1}]
set net $tck_net
for {set index 0} {$index < $tck_count} {incr index} {
    set inst   [odb::dbInst_create $block $repeater test_clock_entry_$index]
    set output [odb::dbNet_create $block test_clock_entry_${index}_out]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    set fraction [expr {($index + 1.0) / ($tck_count + 1.0)}]
    $inst setLocation [expr {round($tck_x + $fraction * ($copy_x - $tck_x))}] \
                      [expr {round($tck_y + $fraction * ($copy_y - $tck_y))}]
    $inst setPlacementStatus PLACED
    set net $output
}
$copy_tck_input disconnect
$copy_tck_input connect $net
puts [format "clock entry: tck to %s through %s beside it, %d repeaters on the tck pin wire, %d TAP clock loads under %s" \
    [$mux getName] [$copy getName] $tck_count $tap_loads [$tap_root getName]]
