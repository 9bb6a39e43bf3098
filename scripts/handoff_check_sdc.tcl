# ============================================================================
# handoff_check_sdc.tcl : one hand-off SDC read alone in OpenSTA
# ============================================================================

# The verdict is the last line, SDC PASS or SDC FAIL, and the exit status.
set sdc      $::env(CHECK_SDC)
set top      $::env(CHECK_TOP)
set failures {}

proc fail {reason text} {
    lappend ::failures "$reason: $text"
}

proc finish {} {
    foreach failure $::failures {
        puts "FAIL $failure"
    }
    if {[llength $::failures]} {
        puts "SDC FAIL $::sdc"
        exit 1
    }
    puts "SDC PASS $::sdc"
    exit 0
}

if {![file isfile $sdc]} {
    fail file "$sdc does not exist"
    finish
}

# Text
# write_sdc never hides an unmatched object, so -quiet in a hand-off SDC means hand editing.
set sdc_file [open $sdc]
set text [read $sdc_file]
close $sdc_file
set number 0
foreach line [split $text \n] {
    incr number
    set words [regexp -inline -all {\S+} [lindex [split $line #] 0]]
    if {![llength $words]} {
        continue
    }
    if {[lindex $words 0] in {source read_sdc include exec open}} {
        fail [expr {[lindex $words 0] eq "source" ? "source" : "file"}] "line $number: [string trim $line]"
    }
    if {"-quiet" in $words} {
        fail unmatched "line $number hides unmatched objects: [string trim $line]"
    }
}

# Libraries and netlist
# The kit's cell libraries time a timing group on an output pin (warning 1212), which is theirs;
# any other message means a library that is missing, read twice or unreadable.
foreach library [regexp -all -inline {\S+} $::env(CHECK_LIBERTY)] {
    sta::redirect_string_begin
    set read_failed [catch {read_liberty $library} message]
    set captured [sta::redirect_string_end]
    if {$read_failed} {
        fail liberty $message
    }
    foreach line [split [string trim $captured] \n] {
        if {[string trim $line] ne "" && ![string match "Warning 1212:*" $line]} {
            fail liberty $line
        }
    }
}
foreach netlist [regexp -all -inline {\S+} $::env(CHECK_NETLIST)] {
    read_verilog $netlist
}
sta::redirect_string_begin
set linked [catch {link_design $top} message]
set captured [sta::redirect_string_end]
if {$linked} {
    fail link $message
}
foreach line [split [string trim $captured] \n] {
    if {[string trim $line] ne ""} {
        fail link $line
    }
}
if {[llength $failures]} {
    finish
}

# Constraints
# A source or read_sdc inside the file is refused, so that nothing outside it is read.
rename ::source ::handoff_source
proc ::source {args} {
    fail source "sources [lindex $args end]"
    error "source refused"
}
rename ::read_sdc ::handoff_read_sdc
proc ::read_sdc {args} {
    fail file "reads [lindex $args end]"
    error "read_sdc refused"
}

sta::redirect_string_begin
set read_failed [catch {::handoff_read_sdc $sdc} message]
set captured [sta::redirect_string_end]
foreach line [split [string trim $captured] \n] {
    if {[regexp {not found|no valid objects|no objects} $line]} {
        fail unmatched $line
    } elseif {[regexp {cannot (open|read)|no such file} $line]} {
        fail file $line
    } elseif {[string trim $line] ne ""} {
        fail message $line
    }
}
if {$read_failed && ![regexp {refused} $message]} {
    if {[regexp {cannot (open|read)|no such file|couldn't read} $message]} {
        fail file $message
    } elseif {[regexp {not found} $message]} {
        fail unmatched $message
    } else {
        fail error $message
    }
}

# Clocks
if {![llength $failures] && ![llength [all_clocks]]} {
    fail content "no clock defined"
}
if {![llength $failures]} {
    puts "INFO [llength [all_clocks]] clocks, [llength [get_ports *]] ports of $top"
}
finish
