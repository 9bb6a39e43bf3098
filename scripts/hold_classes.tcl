# ============================================================================
# hold_classes.tcl : hold buffers of a database by what they connect
# ============================================================================
#
# Every cell that the resizer's hold repair inserted (named hold<N>) is counted with its string
# (a hold buffer driven by another belongs to that one's string). Each string is traced back
# through combinational cells to its timing start points and forward to its end points, and its
# buffers are counted under those kinds (a register's data, scan-input or enable pin, an SRAM
# pin, a port), so that the run records name each class of hold repair with its count. Reads
# the database only, so a class is a structural reading, not the timer's path.
#
#   HOLD_DB=build/qev_lane/9_final.odb openroad -no_init -no_splash -exit scripts/hold_classes.tcl

if {![info exists ::env(HOLD_DB)] || ![file isfile $::env(HOLD_DB)]} {
    error "hold classes: HOLD_DB is not set or not a file"
}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

proc is_hold {inst} {
    return [regexp {^hold[0-9]+$} [$inst getName]]
}

# The kind of a pin or port at either end of a string
proc pin_kind {term} {
    if {[$term getName] eq "NULL"} {
        return "unknown"
    }
    if {[string match "*dbBTerm*" $term]} {
        return "port"
    }
    set inst   [$term getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$term getMTerm] getName]
    if {[string match "fakeram*" $master]} {
        return "SRAM [regsub {\[.*} $pin {}]"
    }
    if {[string match "qev_lane*" $master]} {
        return "lane pin"
    }
    if {[regexp {^(SDFH|DFF|ASYNC_DFF|DHL|DLL)} $master]} {
        if {[regexp {^(SDFH|DFF|ASYNC_DFF)} $master] && $pin eq "SI"} {
            return "scan input"
        }
        if {[regexp {^(SDFH|DFF|ASYNC_DFF)} $master] && $pin eq "SE"} {
            return "scan enable"
        }
        if {[regexp {^(DHL|DLL)} $master]} {
            return "latch"
        }
        return "register data"
    }
    if {[string match "ICG*" $master]} {
        return "clock gate"
    }
    return "logic"
}

# Driver of a net: an output iterm or an input bterm
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return ""
}

proc buffer_in {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc buffer_out {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_comb {inst} {
    set kind [pin_kind [lindex [$inst getITerms] 0]]
    return [expr {[is_hold $inst] || $kind eq "logic"}]
}

# Timing endpoints behind a net: loads followed through hold buffers and other combinational
# cells, up to a bound on the cells visited
proc net_endpoints {net} {
    set kinds {}
    set queue [list $net]
    set seen 0
    array set visited {}
    while {[llength $queue] && $seen < 400} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_comb $inst]} {
                if {[info exists visited([$inst getName])]} {
                    continue
                }
                set visited([$inst getName]) 1
                incr seen
                set out [buffer_out $inst]
                if {$out ne "" && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            } else {
                lappend kinds [pin_kind $iterm]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend kinds "port"
            }
        }
    }
    return [lsort -unique $kinds]
}

# Timing start points ahead of a net: drivers followed back through combinational cells
proc net_startpoints {net} {
    set kinds {}
    set queue [list $net]
    set seen 0
    array set visited {}
    while {[llength $queue] && $seen < 400} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set driver [net_driver $net]
        if {$driver eq ""} {
            lappend kinds "undriven"
            continue
        }
        if {[string match "*dbBTerm*" $driver]} {
            lappend kinds "port"
            continue
        }
        set inst [$driver getInst]
        if {![is_comb $inst]} {
            lappend kinds [string map {"register data" register} [regsub {^SRAM .*} [pin_kind $driver] "SRAM"]]
            continue
        }
        if {[info exists visited([$inst getName])]} {
            continue
        }
        set visited([$inst getName]) 1
        incr seen
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend queue [$iterm getNet]
            }
        }
    }
    return [lsort -unique $kinds]
}

# Each string of hold buffers is counted once, at its first buffer
set total 0
set strings 0
array set count {}
array set example {}
foreach inst [$block getInsts] {
    if {![is_hold $inst]} {
        continue
    }
    incr total
    set in [buffer_in $inst]
    if {$in eq "" || [$in getNet] eq "NULL"} {
        continue
    }
    set driver [net_driver [$in getNet]]
    if {$driver ne "" && [string match "*dbITerm*" $driver] && [is_hold [$driver getInst]]} {
        continue
    }
    incr strings
    set sources [net_startpoints [$in getNet]]
    set out [buffer_out $inst]
    set loads [expr {$out ne "" && [$out getNet] ne "NULL" ? [net_endpoints [$out getNet]] : {}}]
    set length 1
    set key "[join $sources {, }] -> [join $loads {, }]"
    if {![info exists count($key)]} {
        set count($key) 0
        set example($key) [$inst getName]
    }
    # The buffers of the string: this one and those that it drives, hold buffers in turn
    set chain [list $inst]
    set n 0
    while {[llength $chain]} {
        set cell [lindex $chain 0]
        set chain [lrange $chain 1 end]
        incr n
        set cell_out [buffer_out $cell]
        if {$cell_out eq "" || [$cell_out getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$cell_out getNet] getITerms] {
            if {[$iterm isInputSignal] && [is_hold [$iterm getInst]]} {
                lappend chain [$iterm getInst]
            }
        }
    }
    incr count($key) $n
}

puts [format "hold buffers: %d in %d strings, in %s" $total $strings $::env(HOLD_DB)]
foreach key [lsort -command {apply {{a b} {expr {$::count($b) - $::count($a)}}}} [array names count]] {
    puts [format "  %6d  %-50s (e.g. %s)" $count($key) $key $example($key)]
}
