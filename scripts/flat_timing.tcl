# ============================================================================
# flat_timing.tcl : setup and hold of the cluster timed flat
# ============================================================================

source scripts/flat_load.tcl

# Endpoints
# A register that its active clock edge never reaches is left untimed without a word from the
# timer, so each register clock pin must show that arrival.
set unclocked {}
foreach pin [all_registers -clock_pins] {
    if {![dict size [clock_latencies $pin]]} {
        lappend unclocked [get_full_name $pin]
    }
}
result [expr {![llength $unclocked]}] \
    "clocked: [llength $unclocked] register clock pins without a clock arrival in $mode [lrange $unclocked 0 4]"

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained_pins [sta::redirect_string_end]
set unconstrained 0
foreach {line number} [regexp -all -inline -line {There (?:is|are) (\d+)} $unconstrained_pins] {
    incr unconstrained $number
}
puts "INFO endpoints: $unconstrained unconstrained endpoints in $mode"

# Slack
set report $::env(REPORT)
foreach {side name} {max setup min hold} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    if {abs($worst) > 1e29} {
        result 0 "${name}: no timed path in $mode at $corner"
        continue
    }
    result [expr {$worst >= 0.0}] [format "%s_wns_ps %.1f in %s at %s (at least 0)" $name $worst $mode $corner]
    result [expr {$total >= 0.0}] [format "%s_tns_ps %.1f in %s at %s (at least 0)" $name $total $mode $corner]
}

# Report
set file [open $report w]
puts $file "flat timing of $level in $mode at $corner"
close $file
report_checks -path_delay max -group_path_count 10 -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators -max_count 20 >> $report
set file [open $report a]
puts $file [join $unclocked \n]
puts $file $unconstrained_pins
close $file

puts "flat timing $mode $corner: $failed failed"
exit [expr {$failed > 0}]
