# ============================================================================
# settings.tcl : kit views, corners and parasitics for OpenROAD
# ============================================================================

set_thread_count $::env(THREADS)
source $::env(PLATFORM)/liberty_suppressions.tcl

set platform   $::env(PLATFORM)
set kit_lib    $::env(KIT_LIB)
set level      $::env(LEVEL)
set level_dir  $::env(LEVEL_DIR)
set vt_tags    {L R SL}
set dont_use   {*x1p*_ASAP7* *xp*_ASAP7* DFF* *DC_ASAP7*}

# Physical views
# Technology first, then the three threshold flavours, the SRAMs and any hardened block of the level.
proc read_physical_views {} {
    global platform vt_tags
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach tag $vt_tags {
        read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram7_64x256.lef
    read_lef $platform/lef/fakeram_256x128.lef
    foreach lef [split [string trim $::env(BLOCK_LEFS)]] {
        read_lef $lef
    }
}

# Liberty of one corner
# Standard cells come first, so their ps and fF set the session's units.
proc corner_libraries {corner} {
    global platform kit_lib
    set corner_tag [dict get {slow SS typical TT fast FF} $corner]
    set libraries {}
    foreach vt {LVT RVT SLVT} {
        lappend libraries {*}[lsort [glob $kit_lib/asap7sc7p5t_*_${vt}_${corner_tag}_nldm_*.lib]]
        lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
    }
    lappend libraries $platform/lib/NLDM/fakeram7_64x256.lib
    lappend libraries $platform/lib/NLDM/fakeram_256x128.lib
    foreach block_lib [split [string trim $::env(BLOCK_LIBS_[string toupper $corner])]] {
        lappend libraries $block_lib
    }
    return $libraries
}

# Timing views
# One corner is read plainly; several are defined as named corners.
proc read_timing_views {corners} {
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach library [corner_libraries $corner] {
                read_liberty -corner $corner $library
            }
        }
    } else {
        foreach library [corner_libraries [lindex $corners 0]] {
            read_liberty $library
        }
    }
}

# Parasitic estimates
proc set_parasitic_estimates {} {
    global platform
    source $platform/setRC.tcl
    # The platform gives M8 and M9 no resistance; these are the extraction rules' values.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    # Clock nets are routed on M5 and above, whose resistance is far below the platform's clock default.
    set_wire_rc -clock -layer M5
}

# Extraction of the routed layout
# The technology LEF gives the cuts no resistance; sign-off sets the platform's via values
# (setRC.tcl, in kilohms there) on the cut layers before it extracts, and so does the flow,
# V9 taking V8's, as sign-off does. The kit has one set of RC rules, so every corner reads the
# same parasitics.
proc extract_routed {spef} {
    global platform
    set tech [ord::get_db_tech]
    set in [open $platform/setRC.tcl]
    set vias [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $in]]
    close $in
    if {![llength $vias]} {
        error "no via resistance in $platform/setRC.tcl"
    }
    set ohms 0.0
    foreach {line layer kilohms} $vias {
        set ohms [expr {$kilohms * 1000.0}]
        [$tech findLayer $layer] setResistance $ohms
    }
    if {[$tech findLayer V9] ne "NULL"} {
        [$tech findLayer V9] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
}

# Flow constraints
# A name in the SDC that matches nothing is an error here, not the timer's warning.
proc read_flow_constraints {} {
    utl::teeStringBegin
    read_sdc $::env(FLOW_SDC)
    set messages [utl::teeStringEnd]
    set unmatched [regexp -all -inline -line {^.*(not found|no valid objects).*$} $messages]
    if {[llength $unmatched]} {
        error "$::env(FLOW_SDC) names objects that do not exist:\n[join $unmatched \n]"
    }
}

# Supply connections
# Cells added by repair and the tree join the supply nets and every supply pin must be on one.
# Once the cells sit on rows, each supply net must also reach every cell in one piece.
proc connect_supplies {{legal 1}} {
    global_connect
    set unconnected {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $unconnected]} {
        error "[llength $unconnected] supply pins on no net: [lrange $unconnected 0 9]"
    }
    if {$legal} {
        foreach net {VDD VSS} {
            check_power_grid -net $net
        }
    }
}

# Hold repair
# The platform bars every *xp* cell, and with them its hold delay cells; where a level names them
# in HOLD_CELLS, hold repair alone may use them, since one delay cell replaces a string of buffers.
proc repair_hold {margin} {
    set hold_cells {}
    if {[info exists ::env(HOLD_CELLS)] && [string trim $::env(HOLD_CELLS)] ne ""} {
        set hold_cells [get_lib_cells [split [string trim $::env(HOLD_CELLS)]]]
        unset_dont_use $hold_cells
    }
    repair_timing -hold -hold_margin $margin
    if {[llength $hold_cells]} {
        set_dont_use $hold_cells
    }
}

# A setting from the environment, or its default
proc env_or {name default} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
        return $::env($name)
    }
    return $default
}
