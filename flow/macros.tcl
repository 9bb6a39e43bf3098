# ============================================================================
# macros.tcl : turn and place macros so their pins face a side
# ============================================================================

# Side of the master on which its signal pins lie
proc pin_side {master} {
    set x0 1e9; set y0 1e9; set x1 -1e9; set y1 -1e9
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set box [$mterm getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    if {$x1 - $x0 < $y1 - $y0} {
        return [expr {$x0 == 0 ? "west" : "east"}]
    }
    return [expr {$y0 == 0 ? "south" : "north"}]
}

# Orientation that turns the pin side to the given side
# A half turn is made as a mirror image, so the pins keep their order along the side and stay on
# the tracks of their own layer.
proc orientation_facing {master side} {
    set sides {east north west south}
    set turns [expr {([lsearch $sides $side] - [lsearch $sides [pin_side $master]] + 4) % 4}]
    if {$turns == 2} {
        return [expr {$side in {east west} ? "MY" : "MX"}]
    }
    return [lindex {R0 R90 R180 R270} $turns]
}

# Place a macro with its lower-left corner near (x, y) um, pins facing side
# The macro then moves inward by less than one pitch, so that its pins sit on the tracks that reach
# them: their own layer's tracks where they face east or west, the next layer's where they face
# north or south.
proc place_facing {inst x y side} {
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    set dbu   [$block getDbUnitsPerMicron]
    $inst setOrient [orientation_facing [$inst getMaster] $side]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]

    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} break
    }
    set pin_box   [$iterm getBBox]
    set geometry  [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry]
    set pin_layer [[lindex $geometry 0] getTechLayer]
    if {$side in {north south}} {
        set access [$tech findRoutingLayer [expr {[$pin_layer getRoutingLevel] + 1}]]
        set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set tracks [[$block findTrackGrid $access] getGridX]
    } else {
        set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set tracks [[$block findTrackGrid $pin_layer] getGridY]
    }
    set pitch  [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set offset [expr {($centre - [lindex $tracks 0]) % $pitch}]

    set box  [$inst getBBox]
    set core [$block getCoreArea]
    if {$side in {north south}} {
        set inward [expr {[$box xMin] - [$core xMin] < [$core xMax] - [$box xMax] ? 1 : -1}]
        set shift  [expr {$inward > 0 ? ($pitch - $offset) % $pitch : -$offset}]
        $inst setLocation [expr {[$box xMin] + $shift}] [$box yMin]
    } else {
        set inward [expr {[$box yMin] - [$core yMin] < [$core yMax] - [$box yMax] ? 1 : -1}]
        set shift  [expr {$inward > 0 ? ($pitch - $offset) % $pitch : -$offset}]
        $inst setLocation [$box xMin] [expr {[$box yMin] + $shift}]
    }
    $inst setPlacementStatus FIRM
}

# Obstructions of a hardened block's top layer
# The top links the routing abstract of a block, which leaves out the obstruction on the block's
# top layer (flow/abstract.tcl, write_routing_abstract); this places the rectangles of that
# obstruction, taken from the full abstract, as obstructions of the top over each instance.
# Each of the block's signal pins on that layer, grown by the layer's spacing, is cut out of them:
# the detailed router reads a top obstruction over a pin as a short with every wire that reaches it.
proc place_block_obstructions {full_lef layer_name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set spacing [$layer getSpacing]
    set rects {}
    set macro ""
    set in_obs 0
    set on_layer 0
    set in [open $full_lef]
    while {[gets $in line] >= 0} {
        if {[regexp {^MACRO\s+(\S+)} $line -> name]} { set macro $name }
        if {[regexp {^\s+OBS\s*$} $line]} { set in_obs 1; continue }
        if {$in_obs && [regexp {^\s+END\s*$} $line]} { set in_obs 0; set on_layer 0; continue }
        if {$in_obs && [regexp {^\s+LAYER\s+(\S+)\s*;} $line -> name]} { set on_layer [expr {$name eq $layer_name}]; continue }
        if {$in_obs && $on_layer} {
            if {![regexp {^\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
                error "place_block_obstructions: unparsed line in $full_lef: $line"
            }
            lappend rects [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                               [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
        }
    }
    close $in
    if {$macro eq "" || [llength $rects] == 0} {
        error "place_block_obstructions: no $layer_name obstruction in $full_lef"
    }
    set master [[ord::get_db] findMaster $macro]
    if {$master eq "NULL"} {
        error "place_block_obstructions: $macro is not linked"
    }

    # Pin notches, in the block's own coordinates
    set notches {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer_name} continue
                lappend notches [list [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
                                      [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
            }
        }
    }

    # Each obstruction rectangle less the notches, cut into bands between their edges
    set pieces {}
    foreach rect $rects {
        lassign $rect rx0 ry0 rx1 ry1
        set edges [list $ry0 $ry1]
        foreach notch $notches {
            lassign $notch nx0 ny0 nx1 ny1
            if {$nx1 <= $rx0 || $nx0 >= $rx1 || $ny1 <= $ry0 || $ny0 >= $ry1} continue
            lappend edges [expr {max($ny0, $ry0)}] [expr {min($ny1, $ry1)}]
        }
        set edges [lsort -integer -unique $edges]
        for {set i 0} {$i < [llength $edges] - 1} {incr i} {
            set y0 [lindex $edges $i]
            set y1 [lindex $edges [expr {$i + 1}]]
            set cuts {}
            foreach notch $notches {
                lassign $notch nx0 ny0 nx1 ny1
                if {$ny0 <= $y0 && $ny1 >= $y1 && $nx1 > $rx0 && $nx0 < $rx1} {
                    lappend cuts [list [expr {max($nx0, $rx0)}] [expr {min($nx1, $rx1)}]]
                }
            }
            set x $rx0
            foreach cut [lsort -integer -index 0 $cuts] {
                lassign $cut cx0 cx1
                if {$cx0 > $x} {
                    lappend pieces [list $x $y0 $cx0 $y1]
                }
                set x [expr {max($x, $cx1)}]
            }
            if {$x < $rx1} {
                lappend pieces [list $x $y0 $rx1 $y1]
            }
        }
    }

    set count 0
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master} continue
        if {[$inst getOrient] ne "R0"} {
            error "place_block_obstructions: [$inst getName] is [$inst getOrient]; only R0 is handled"
        }
        set ox [[$inst getBBox] xMin]
        set oy [[$inst getBBox] yMin]
        foreach piece $pieces {
            lassign $piece x0 y0 x1 y1
            odb::dbObstruction_create $block $layer [expr {$ox + $x0}] [expr {$oy + $y0}] [expr {$ox + $x1}] [expr {$oy + $y1}]
            incr count
        }
    }
    puts "floorplan: $count $layer_name obstructions over the $macro instances, [llength $notches] pin notches each"
    return $count
}

# Obstructions of a hardened block for the detailed router
# The detailed router reads a top obstruction over a block's pin as a short with every wire that
# reaches the pin, with or without a notch around it, so before detailed routing the top's
# obstructions go back into the block's abstract, as in the full LEF; the global router, which
# ran before, no longer reads them.
proc return_block_obstructions {full_lef layer_name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set macro ""
    set rects {}
    set in_obs 0
    set on_layer 0
    set in [open $full_lef]
    while {[gets $in line] >= 0} {
        if {[regexp {^MACRO\s+(\S+)} $line -> name]} { set macro $name }
        if {[regexp {^\s+OBS\s*$} $line]} { set in_obs 1; continue }
        if {$in_obs && [regexp {^\s+END\s*$} $line]} { set in_obs 0; set on_layer 0; continue }
        if {$in_obs && [regexp {^\s+LAYER\s+(\S+)\s*;} $line -> name]} { set on_layer [expr {$name eq $layer_name}]; continue }
        if {$in_obs && $on_layer} {
            if {![regexp {^\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
                error "return_block_obstructions: unparsed line in $full_lef: $line"
            }
            lappend rects [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                               [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
        }
    }
    close $in
    set master [[ord::get_db] findMaster $macro]
    if {$master eq "NULL" || [llength $rects] == 0} {
        error "return_block_obstructions: no $layer_name obstruction of a linked block in $full_lef"
    }
    set removed 0
    foreach obstruction [$block getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] eq $layer_name} {
            odb::dbObstruction_destroy $obstruction
            incr removed
        }
    }
    foreach box [$master getObstructions] {
        if {[[$box getTechLayer] getName] eq $layer_name} {
            if {$removed > 0} {
                error "return_block_obstructions: $macro has an obstruction on $layer_name and the top has $removed"
            }
            puts "route: $macro already holds its $layer_name obstruction"
            return
        }
    }
    foreach rect $rects {
        odb::dbBox_create $master $layer {*}$rect
    }
    puts "route: $removed top obstructions on $layer_name returned to $macro as [llength $rects]"
}
