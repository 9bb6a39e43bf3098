# ============================================================================
# clock_insertion.tcl : core clock insertion, skew and SRAM clock lead
# ============================================================================

source scripts/flat_load.tcl

set limit_insertion $::env(LIMIT_INSERTION_PS)
set limit_lane_skew $::env(LIMIT_LANE_SKEW_PS)
set limit_skew      $::env(LIMIT_SKEW_PS)
lassign $::env(SRAM_LEAD_PS) lead_low lead_high
set clock_port      $::env(CLOCK_PORT)

# ----------------------------------------------------------------------------
# Sinks of the core tree
# ----------------------------------------------------------------------------

# The core tree is everything that the clock port reaches through any arc, whatever the mode holds
# constant, so that the scan modes measure the same registers on the test clock. Clock gates are not
# sinks. SRAM clock pins are counted apart.
set registers {}
set srams {}
set port [get_ports -quiet $clock_port]
if {$port eq ""} {
    error "clock insertion: no port $clock_port"
}
foreach pin [get_fanout -from $port -flat -trace_arcs all] {
    if {![get_property $pin is_register_clock]} {
        continue
    }
    set name [get_full_name $pin]
    set group [expr {[regexp {^(u_lane[0-3])/} $name -> lane] ? $lane : $level}]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $cell]} {
        dict lappend srams $group $pin
    } else {
        dict lappend registers $group $pin
    }
}
if {![dict size $registers]} {
    error "clock insertion: port $clock_port reaches no register"
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ----------------------------------------------------------------------------
# Latencies
# ----------------------------------------------------------------------------

# Insertion and skew are read on one edge, the rising edge of the clock at its source, as it
# arrives at every sink: a lockup latch opens on the falling edge, whose arrival differs from the
# rising one's by the rise and fall delays of the whole tree, and that difference is no skew. The
# latches' falling-edge latencies are shown apart. A sink's latency is taken midway between its
# early and late arrival, the late one being shown beside it.
proc rising_edge_latencies {pin} {
    global edge_times
    sta::redirect_string_begin
    report_arrival $pin
    set arrivals [sta::redirect_string_end]
    set found {}
    foreach {line clock rise fall} [regexp -all -inline -line {^\((\S+) \^\) r (\S+) f (\S+)} $arrivals] {
        if {![regexp {^(-?[0-9.]+):(-?[0-9.]+)$} $rise -> early late] &&
            ![regexp {^(-?[0-9.]+):(-?[0-9.]+)$} $fall -> early late]} {
            continue
        }
        set edge [dict get $edge_times $clock ^]
        dict set found $clock [list [expr {$early - $edge}] [expr {$late - $edge}]]
    }
    return $found
}

set clocks {}
set unclocked {}
set latch_latencies {}
foreach {kind sinks} [list register $registers sram $srams] {
    dict for {group pins} $sinks {
        foreach pin $pins {
            set found [rising_edge_latencies $pin]
            if {![dict size $found]} {
                lappend unclocked [get_full_name $pin]
            }
            dict for {clock times} $found {
                lassign $times early late
                dict lappend clocks $clock $kind $group [get_full_name $pin] [expr {($early + $late) / 2}] $late
            }
            if {$kind eq "register" && [active_transition $pin] eq "f"} {
                dict for {clock times} [clock_latencies $pin] {
                    lassign $times early late
                    dict lappend latch_latencies $clock [expr {($early + $late) / 2}]
                }
            }
        }
    }
}
dict for {clock times} $latch_latencies {
    puts [format "INFO %s in %s at %s: %d sinks open on the falling edge (lockup latches), its latency %.1f to %.1f ps" \
              $clock $mode $corner [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
set register_count [tcl::mathop::+ {*}[lmap pins [dict values $registers] {llength $pins}]]
set sram_count     [tcl::mathop::+ 0 {*}[lmap pins [dict values $srams] {llength $pins}]]
result [expr {![llength $unclocked]}] \
    "clocked: [llength $unclocked] of [expr {$register_count + $sram_count}] sinks of the $clock_port tree receive no clock in $mode [lrange $unclocked 0 4]"

set report [open $::env(REPORT) w]
puts $report "clock insertion of $level in $mode at $corner"
foreach clock [dict keys $clocks] {
    set entries [dict get $clocks $clock]
    set register_latencies {}
    set by_group {}
    set latency_of {}
    set sram_by_group {}
    set worst_late -1e30
    set worst_pin ""
    foreach {kind group pin latency late_latency} $entries {
        if {$kind eq "register"} {
            lappend register_latencies $latency
            dict lappend by_group $group $latency
            dict set latency_of $pin $latency
            if {$late_latency > $worst_late} {
                set worst_late $late_latency
                set worst_pin $pin
            }
        } else {
            dict lappend sram_by_group $group [list $pin $latency]
        }
    }
    if {![llength $register_latencies]} {
        continue
    }
    puts [format "INFO %s in %s at %s: %d register and latch clock pins of the %s tree (%s), %d SRAM clock pins apart" \
              $clock $mode $corner [llength $register_latencies] $clock_port \
              [join [lmap group [dict keys $by_group] {format "%s %d" $group [llength [dict get $by_group $group]]}] ", "] \
              [llength [concat {*}[dict values $sram_by_group]]]]

    # Insertion and skew over the hierarchy
    set source [join [lmap pin [get_property [get_clocks $clock] sources] {get_full_name $pin}] ", "]
    set insertion [tcl::mathfunc::max {*}$register_latencies]
    set skew [expr {$insertion - [tcl::mathfunc::min {*}$register_latencies]}]
    result [expr {$insertion <= $limit_insertion}] \
        [format "insertion_ps %.1f from port %s, %s in %s at %s, late %.1f at %s (at most %.0f)" \
             $insertion $source $clock $mode $corner $worst_late $worst_pin $limit_insertion]
    result [expr {$skew <= $limit_skew}] \
        [format "skew_ps %.1f over %d registers, %s in %s at %s (at most %.0f)" \
             $skew [llength $register_latencies] $clock $mode $corner $limit_skew]

    # Skew within each lane
    dict for {group times} $by_group {
        set low  [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        puts $report [format "%-12s %6d registers  latency %7.1f to %7.1f ps  mean %7.1f ps" \
                          $group [llength $times] $low $high [mean $times]]
        if {$group ne "qev_cluster"} {
            result [expr {$high - $low <= $limit_lane_skew}] \
                [format "lane_skew_ps %.1f in %s, %s in %s at %s (at most %.0f)" \
                     [expr {$high - $low}] $group $clock $mode $corner $limit_lane_skew]
        }
    }

    # SRAM clock lead over the mean of its wrapper's registers
    # The wrapper is the instance that holds the macro (NAME.u_macro); its registers are the
    # register clock pins whose names begin with the wrapper's name and a dot.
    dict for {group pins} $sram_by_group {
        set leads {}
        foreach entry $pins {
            lassign $entry pin latency
            if {![regexp {^(.*)\.u_macro/[^/]+$} $pin -> wrapper]} {
                result 0 "sram_lead: $pin is not the clock pin of a wrapper's u_macro"
                continue
            }
            set wrapper_latencies [dict values [dict filter $latency_of script {name value} {
                expr {[string first "$wrapper." $name] == 0}
            }]]
            if {![llength $wrapper_latencies]} {
                result 0 "sram_lead: no register clock pin in the wrapper $wrapper of $pin"
                continue
            }
            set wrapper_mean [mean $wrapper_latencies]
            set lead [expr {$wrapper_mean - $latency}]
            lappend leads $lead
            puts $report [format "%-12s SRAM %-48s latency %7.1f ps  wrapper %d registers mean %7.1f ps  lead %6.1f ps" \
                              $group $pin $latency [llength $wrapper_latencies] $wrapper_mean $lead]
        }
        if {![llength $leads]} {
            continue
        }
        set low  [tcl::mathfunc::min {*}$leads]
        set high [tcl::mathfunc::max {*}$leads]
        result [expr {$low >= $lead_low && $high <= $lead_high}] \
            [format "sram_lead_ps %.1f to %.1f for %d SRAMs in %s over their wrappers' register means, %s in %s at %s (%.0f to %.0f)" \
                 $low $high [llength $leads] $group $clock $mode $corner $lead_low $lead_high]
    }

    # Lane clock pins, against the budget of the plan
    if {$level eq "qev_cluster"} {
        set pin_times {}
        foreach lane $lanes {
            set times {}
            foreach load [get_pins -quiet -of_objects [get_nets $lane/$clock_port]] {
                if {[get_property $load direction] ne "input" || [get_property $load is_hierarchical]} {
                    continue
                }
                sta::redirect_string_begin
                report_arrival $load
                set arrivals [sta::redirect_string_end]
                set edge [dict get $edge_times $clock ^]
                if {[regexp -line "^\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $arrivals -> early late_time]} {
                    lappend times [expr {($early + $late_time) / 2 - $edge}]
                }
            }
            if {[llength $times]} {
                dict set pin_times $lane [tcl::mathfunc::min {*}$times]
                puts $report [format "%-12s clock pin %7.1f ps" $lane [dict get $pin_times $lane]]
            }
        }
        if {[dict size $pin_times] == [llength $lanes]} {
            set spread [expr {[tcl::mathfunc::max {*}[dict values $pin_times]] - [tcl::mathfunc::min {*}[dict values $pin_times]]}]
            puts [format "INFO lane clock pins %s within %.1f ps, %s in %s at %s (budget 20)" \
                      [join [lmap {lane time} $pin_times {format "%s %.1f" $lane $time}] ", "] $spread $clock $mode $corner]
        }
    }
}
close $report

puts "clock insertion $mode $corner: $failed failed"
exit [expr {$failed > 0}]
