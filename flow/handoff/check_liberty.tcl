# Reads each hand-off timing view of one level in the timer and holds it to the level's abstract:
# one cell of the level's name, exactly the abstract's signal pins, and checks and arcs to time
# them by. Prints the arcs of each view by kind.

set pins {}
set pin_file [open $::env(CHECK_PINS)]
foreach line [split [read $pin_file] \n] {
    if {[llength $line]} {
        lappend pins [lindex $line 0]
    }
}
close $pin_file
set pins [lsort $pins]
if {![llength $pins]} {
    error "check_liberty: no pins in $::env(CHECK_PINS)"
}

set faults {}
set lines {}
foreach file $::env(CHECK_LIBS) {
    read_liberty $file
    set library [file rootname [file tail $file]]
    set cell [get_lib_cells -quiet $library/$::env(CHECK_CELL)]
    if {[llength $cell] != 1} {
        lappend faults "$library has no cell $::env(CHECK_CELL)"
        continue
    }

    set ports {}
    foreach port [get_lib_pins -of_objects $cell] {
        if {![$port is_bus] && ![$port is_pwr_gnd]} {
            lappend ports [get_name $port]
        }
    }
    if {[lsort $ports] ne $pins} {
        set missing [llength [lmap pin $pins {if {$pin in $ports} continue; set pin}]]
        set extra [llength [lmap port $ports {if {$port in $pins} continue; set port}]]
        lappend faults "$library: $missing of the abstract's pins missing, $extra pins not in the abstract"
    }

    set roles {}
    foreach arcset [$cell timing_arc_sets] {
        dict incr roles [$arcset role]
    }
    foreach role {setup hold {Reg Clk to Q} {max clock tree path}} {
        if {![dict exists $roles $role]} {
            lappend faults "$library has no $role arc"
        }
    }
    lappend lines "$library: [llength $ports] pins, arcs [join [lmap {role count} $roles {string cat "$role $count"}] {, }]"
}

set summary [open $::env(CHECK_SUMMARY) w]
puts $summary [join $lines \n]
foreach fault $faults {
    puts $summary "FAIL $::env(CHECK_CELL) views: $fault"
}
close $summary
if {[llength $faults]} {
    exit 1
}
