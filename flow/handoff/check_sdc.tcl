# Reads the hand-off constraints of one level in the timer with the level's netlist, SPEF and
# views, each mode in a scene of its own, and holds the worst setup and hold slack of each mode
# to those of the flow's own constraints of that mode on the same layout at the same corner.

# Everything runs inside a proc, because read_sdc runs a file at global level, where the
# variables of a constraint source would overwrite the check's own.
proc check_constraints {} {
    set faults {}
    set lines {}

    foreach lib $::env(CHECK_LIBS) {
        read_liberty $lib
    }
    read_verilog $::env(CHECK_NETLIST)
    link_design $::env(CHECK_CELL)
    read_spef -name routed $::env(CHECK_SPEF)

    # Plain constraints
    # A file that sources another or calls one of the sign-off command's SDC procedures reads
    # here, where those procedures are installed, but not at the chip.
    set modes {}
    foreach file $::env(CHECK_SDCS) {
        set mode [file rootname [file tail $file]]
        if {![file readable $file]} {
            lappend faults "$mode: no file $file"
            continue
        }
        set handle [open $file]
        set text [read $handle]
        close $handle
        set number 0
        foreach line [split $text \n] {
            incr number
            if {[regexp {^\s*#} $line]} {
                continue
            }
            if {[regexp {\m(source|at_mean_arrival|mean_clock_arrival|clock_arrival::\w+)\M} $line -> word]} {
                lappend faults "$mode: line $number calls $word"
            }
        }
        set references [regexp -all -- {-reference_pin} $text]

        # Every message while the file is read is a fault: an unknown command stops the read
        # with an error, and an object that matches nothing gives a warning.
        set_mode $mode
        define_scene $mode -mode $mode -liberty $::env(CHECK_LIBS) -spef routed
        sta::redirect_string_begin
        set failed [catch {read_sdc -mode $mode $file} message]
        set messages [string trim [sta::redirect_string_end]]
        if {$failed} {
            lappend faults "$mode: read stopped: $message"
        }
        foreach message [split $messages \n] {
            lappend faults "$mode: $message"
        }
        if {!$failed && $messages eq ""} {
            lappend modes $mode
            dict set counts $mode "[llength [split [string trim $text] \n]] lines, $references port budgets on a reference pin"
        }
    }
    if {[llength $faults]} {
        return [list $lines $faults]
    }

    # Flow's figures: the worst setup and hold of the flow's own constraints of each mode, timed
    # on the routed database at this corner alone in the session that wrote the hand-off's file
    set flow {}
    foreach mode $modes {
        set file [file join $::env(CHECK_REFERENCE_DIR) $::env(CHECK_CELL)_$mode.reference]
        if {![file readable $file]} {
            lappend faults "$mode: no reference figures in $file"
            continue
        }
        set handle [open $file]
        foreach line [split [string trim [read $handle]] \n] {
            if {![regexp {^(setup|hold) (-?[0-9.]+)$} $line -> check slack]} {
                lappend faults "$mode: unparsed line in $file: $line"
                continue
            }
            dict set flow $mode $check $slack
        }
        close $handle
    }

    # Worst slack of each mode at this corner
    foreach mode $modes {
        set figures {}
        foreach {check delay} {setup max hold min} {
            set worst {}
            foreach path [find_timing_paths -path_delay $delay -scenes $mode -group_path_count 1] {
                lappend worst [get_property $path slack]
            }
            if {![llength $worst]} {
                lappend faults "$mode: no $check path timed"
                continue
            }
            set slack [tcl::mathfunc::min {*}$worst]
            if {![dict exists $flow $mode $check]} {
                lappend faults "$mode: no $check figure of the flow's constraints"
            } else {
                set reported [dict get $flow $mode $check]
                lappend figures [format "%s %+.1f ps (flow %+.1f)" $check $slack $reported]
                if {abs($slack - $reported) > $::env(CHECK_TOLERANCE)} {
                    lappend faults [format "%s: worst %s %+.1f ps, %.1f ps from the flow's %+.1f ps" \
                        $mode $check $slack [expr {abs($slack - $reported)}] $reported]
                }
            }
        }
        lappend lines "$::env(CHECK_CELL) $mode: [dict get $counts $mode], read cleanly; [join $figures {, }]"
    }
    return [list $lines $faults]
}

lassign [check_constraints] lines faults
set summary [open $::env(CHECK_SUMMARY) w]
foreach line $lines {
    puts $summary $line
}
foreach fault $faults {
    puts $summary "FAIL $::env(CHECK_CELL) constraints: $fault"
}
close $summary
if {[llength $faults]} {
    exit 1
}
