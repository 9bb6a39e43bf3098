# ============================================================================
# floorplan.tcl : qev_cluster die, lanes, strips, pins, taps and power grid
# ============================================================================

source flow/settings.tcl
source flow/pin_order.tcl
source flow/macros.tcl
read_db $level_dir/2_scan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Lanes and SRAMs
set lanes {}
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp {^u_lane([0-3])$} [$inst getName] -> index]} {
        dict set lanes $index $inst
    } else {
        dict set srams [$inst getName] $inst
    }
}
if {[dict size $lanes] != 4 || [dict size $srams] != 4} {
    error "qev_cluster holds [dict size $lanes] lanes and [dict size $srams] SRAMs, not 4 and 4"
}
set lane_master [[dict get $lanes 0] getMaster]
set lane_width  [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set const_sram  [dict get $srams u_const.u_ram.u_macro]
set result_sram [dict get $srams u_collect.u_ram.u_macro]
set stage_low   [dict get $srams u_stage.u_ram_lo.u_macro]
set stage_high  [dict get $srams u_stage.u_ram_hi.u_macro]
proc width_of {inst} {
    return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc height_of {inst} {
    return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Strips
# The west strip holds the column input, the staging and constant SRAMs and dispatch; the east
# strip the collector and its result SRAM; the south strip AHB-Lite, bridge, registers, MBIST,
# TAP and the clock entry. Each strip is its SRAMs plus a band of logic toward the lanes.
set halo         $::env(MACRO_HALO)
set channel      $::env(CHANNEL)
set margin       1.08
set west_width   [expr {[width_of $const_sram] + $halo + 12.0}]
set east_width   [expr {[width_of $result_sram] + $halo + 10.0}]
set south_height 18.0

# Lanes sit on a 1.728 um step in x and 0.576 um in y, common to the tracks of M2 to M7, so their
# pins land on the top's tracks; the channels round down.
proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}
set core_x0     $margin
set core_y0     $margin
set lane_x0     [snap_down [expr {$core_x0 + $west_width + $channel}] 1.728]
set lane_pitch_x [snap_down [expr {$lane_width + $channel}] 1.728]
set lane_y0     [snap_down [expr {$core_y0 + $south_height + $channel}] 0.576]
set lane_pitch_y [snap_down [expr {$lane_height + $channel}] 0.576]
set east_x0     [expr {$lane_x0 + $lane_pitch_x + $lane_width + $channel}]
set core_x1     [expr {ceil(($east_x0 + $east_width) / 0.054) * 0.054}]
set core_y1     [expr {ceil(($lane_y0 + $lane_pitch_y + $lane_height) / 0.27) * 0.27}]
set die_x1      [expr {$core_x1 + $margin}]
set die_y1      [expr {$core_y1 + $margin}]
puts [format "floorplan: die %.2f x %.2f um, lane %.2f x %.2f um" $die_x1 $die_y1 $lane_width $lane_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

# Lanes
# A 2 x 2 array in one orientation: lane 0 south-west, 1 south-east, 2 north-west, 3 north-east.
# Dispatch and results run west to east through each row, one channel per bus.
dict for {index inst} $lanes {
    set x [expr {$lane_x0 + ($index % 2) * $lane_pitch_x}]
    set y [expr {$lane_y0 + ($index / 2) * $lane_pitch_y}]
    $inst setOrient R0
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

# SRAMs
# The west column stacks the constant store over the south strip and the two staging halves
# above it, along the west edge with their pins facing dispatch. The result SRAM sits on the
# east edge between the lane rows, facing the collector.
set y [expr {$core_y0 + $south_height + $halo}]
foreach inst [list $const_sram $stage_low $stage_high] {
    place_facing $inst $core_x0 $y east
    set y [expr {$y + [height_of $inst] + 2 * $halo}]
}
set middle_y [expr {$lane_y0 + $lane_height + $channel / 2}]
place_facing $result_sram [expr {$core_x1 - [width_of $result_sram]}] \
    [expr {$middle_y - [height_of $result_sram] / 2}] west

# Rows and taps
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# Pins
# Clocks enter at the south-west corner; resets, TAP and scan follow along the south edge
# and AHB-Lite takes its east part.
set lanes_y0 $lane_y0
set lanes_y1 [expr {$lane_y0 + $lane_pitch_y + $lane_height}]
set south_x1 [expr {$core_x0 + 0.4 * ($core_x1 - $core_x0)}]
set spans [dict create \
    columns [list $lanes_y0 $lanes_y1] \
    results [list $lanes_y0 $lanes_y1] \
    clocks  [list [expr {$core_x0 + 0.5}] [expr {$core_x0 + 3.5}]] \
    south   [list [expr {$core_x0 + 5.0}] $south_x1] \
    fabric  [list $south_x1 [expr {$core_x1 - 2.0}]]]
set pin_count [place_pin_file flow/pins/qev_cluster.pins $spans]
puts "floorplan: $pin_count pins placed"

# Power grid
# While the grid is drawn, an M6 keep-out covers each lane and 1.08 um round it. The lanes are
# linked by their routing abstract, which has no M6 obstruction, so without it the core M6 straps
# ran across a lane wherever it has no M6 pin (a VDD and a VSS strap across lanes 0 and 1 at
# y 34 um in run cluster-eco-3, shorted to the lanes' wiring), and ran up to the lanes' M6 signal
# pins at their edges (100 router violations there in run cluster-route-3).
set top_layer [[$block getTech] findLayer $::env(BLOCK_TOP_LAYER)]
set keep_out  [expr {round(1.08 * $dbu)}]
set grid_keep_outs {}
dict for {index inst} $lanes {
    set box [$inst getBBox]
    lappend grid_keep_outs [odb::dbObstruction_create $block $top_layer \
        [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
        [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]]
}
source flow/qev_cluster/pdn.tcl
foreach obstruction $grid_keep_outs {
    odb::dbObstruction_destroy $obstruction
}

# Lane obstructions on M6
# The lanes are linked by their routing abstract, without the M6 obstruction, which is placed here
# over each lane instead (flow/abstract.tcl explains why).
foreach lef [split [string trim $::env(BLOCK_OBS_LEFS)]] {
    place_block_obstructions $lef $::env(BLOCK_TOP_LAYER)
}
# Keep-outs on the layer above a hardened block's edge pins
# A block's west and east pins stand on M4 and M6 at the same heights, so a wire of the layer
# above that runs along the edge can only drop to an M4 pin through the M6 track of a neighbouring
# M6 pin. The router did so for one net at the west edges of lanes 0 and 2, and no later pass moved
# it (6 shorts, run cluster-eco-4). An obstruction of that layer over each edge that has signal
# pins, width um to either side of it, from the lowest to the highest pin, keeps such wires off.
proc place_edge_keepouts {layer_name width} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set half  [expr {round($width * $dbu)}]
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [string match fakeram* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        foreach side {west east} {
            set edge [expr {$side eq "west" ? [$box xMin] : [$box xMax]}]
            set y0 1e12
            set y1 -1e12
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
                set pin [$iterm getBBox]
                if {abs([$pin xMin] - $edge) > $half && abs([$pin xMax] - $edge) > $half} continue
                set y0 [expr {min($y0, [$pin yMin])}]
                set y1 [expr {max($y1, [$pin yMax])}]
            }
            if {$y0 > $y1} continue
            odb::dbObstruction_create $block $layer [expr {$edge - $half}] [expr {round($y0 - $dbu)}] \
                [expr {$edge + $half}] [expr {round($y1 + $dbu)}]
            incr count
        }
    }
    puts "floorplan: $count $layer_name keep-outs of [format %.2f $width] um to either side of the blocks' pin edges"
    return $count
}
place_edge_keepouts M7 1.0

write_db $level_dir/3_floorplan.odb
