# Netlist and delays of one level of the routed top for the rate-switch simulation

foreach lib $::env(SWITCH_LIBS) {
    read_liberty $lib
}
read_db $::env(SWITCH_DATABASE)
set block [ord::get_db_block]
set design [$block getName]

# Well taps and fillers have no signal pins and no model
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    set signal 0
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set signal 1
        }
    }
    if {!$signal} {
        lappend physical $master
    }
}
if {$::env(SWITCH_NETLIST) ne ""} {
    write_verilog -remove_cells $physical $::env(SWITCH_NETLIST)
}

read_sdc $::env(SWITCH_SDC)
# Clock nets take their slews from the tree. An ideal clock would give every clock pin the
# ideal transition, and the mux path's rise and fall delays would be wrong.
set_propagated_clock [all_clocks]

# The top's conditions at the partition's pins, averaged over its copies
if {[info exists ::env(SWITCH_BOUNDARY_IN)] && $::env(SWITCH_BOUNDARY_IN) ne ""} {
    source $::env(SWITCH_BOUNDARY_IN)
}

# Extracted parasitics, complete for every net that has a load
read_spef $::env(SWITCH_SPEF)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
    error "cannot read the parasitic annotation of $design"
}
set loaded {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
        error "unannotated driver $name not found in $design"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend loaded $name
    }
}
puts "$design: $count drivers without parasitics, [llength $loaded] of them with loads"
if {[llength $loaded]} {
    error "$design: drivers with loads but no parasitics: [lrange $loaded 0 9]"
}

# Delays. A partition's own arcs are left out of the top's file, since its netlist is simulated
# with delays of its own. The top's wires into a partition's inputs are set aside as well: the
# simulator takes an interconnect delay at the load, so these are added to the partition's own
# wires from each input port (below, in the partition's session).
set drop $::env(SWITCH_DROP_CELLS)
set partitions [expr {[info exists ::env(SWITCH_PARTITIONS)] ? $::env(SWITCH_PARTITIONS) : {}}]
source tests/rate_switch/scan_checks.tcl
set raw $::env(SWITCH_SDF).raw
write_sdf -divider . -compute_unused_arcs $raw
set in [open $raw r]
set out [open $::env(SWITCH_SDF) w]
if {[llength $partitions]} {
    set wires [open $::env(SWITCH_PORT_WIRES_OUT) w]
}
set opening ""
set skipping 0
set dropped 0
set set_aside 0
set unguarded 0
while {[gets $in line] >= 0} {
    if {$skipping} {
        if {$line eq " )"} {
            set skipping 0
        }
    } elseif {$line eq " (CELL"} {
        set opening $line
    } elseif {$opening ne ""} {
        if {[regexp {\(CELLTYPE "([^"]+)"\)} $line -> type] && $type in $drop} {
            set skipping 1
            incr dropped
        } else {
            puts $out $opening
            puts $out $line
        }
        set opening ""
    } elseif {[unguarded_scan_check $line]} {
        incr unguarded
    } elseif {[llength $partitions] && [regexp {^\s*\(INTERCONNECT \S+ ([^.\s]+)\.(\S+) (.*)\)$} $line -> instance port values]
              && $instance in $partitions} {
        puts $wires "$instance $port $values"
        incr set_aside
    } else {
        puts $out $line
    }
}
close $in
close $out
file delete $raw
if {[llength $partitions]} {
    close $wires
}
set note "$design: SDF written, $unguarded unguarded SI checks of scan flops left out"
if {[llength $drop]} {
    append note ", $dropped cells of [join $drop {, }] left out, $set_aside wires into them set aside"
}
puts $note

# The top's wire into each input of each copy, added to the partition's wire from that input to
# each load, in a small file for the copy that is read after the partition's own
proc add_delays {first second} {
    set sums {}
    foreach a [regexp -all -inline {\([^)]*\)} $first] b [regexp -all -inline {\([^)]*\)} $second] {
        set a [split [string trim $a ()] :]
        set b [split [string trim $b ()] :]
        if {[llength $a] == 1} {
            set a [list $a $a $a]
        }
        if {[llength $b] == 1} {
            set b [list $b $b $b]
        }
        set triple {}
        foreach x $a y $b {
            lappend triple [expr {$x eq "" || $y eq "" ? "" : [format %.3f [expr {$x + $y}]]}]
        }
        lappend sums "([join $triple :])"
    }
    return [join $sums " "]
}

if {[info exists ::env(SWITCH_PORT_WIRES_IN)] && $::env(SWITCH_PORT_WIRES_IN) ne ""} {
    set loads [dict create]
    set in [open $::env(SWITCH_SDF) r]
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*\(INTERCONNECT ([^.\s]+) (\S+) (.*)\)$} $line -> port load values]} {
            dict lappend loads $port [list $load $values]
        }
    }
    close $in
    set copies [dict create]
    set in [open $::env(SWITCH_PORT_WIRES_IN) r]
    while {[gets $in line] >= 0} {
        if {![regexp {^(\S+) (\S+) (.*)$} $line -> instance port values]} {
            error "unreadable top wire: $line"
        }
        dict lappend copies $instance [list $port $values]
    }
    close $in
    set unloaded 0
    set largest 0.0
    dict for {instance ports} $copies {
        set file [open [file rootname $::env(SWITCH_SDF)]_wires_$instance.sdf w]
        puts $file "(DELAYFILE\n (SDFVERSION \"3.0\")\n (DESIGN \"$design\")\n (DIVIDER .)\n (TIMESCALE 1ps)"
        puts $file " (CELL\n  (CELLTYPE \"$design\")\n  (INSTANCE)\n  (DELAY\n   (ABSOLUTE"
        foreach entry $ports {
            lassign $entry port values
            foreach value [regexp -all -inline {[0-9.]+} $values] {
                set largest [expr {max($largest, $value)}]
            }
            if {![dict exists $loads $port]} {
                incr unloaded
                continue
            }
            foreach load [dict get $loads $port] {
                lassign $load pin own
                puts $file "    (INTERCONNECT $port $pin [add_delays $values $own])"
            }
        }
        puts $file "   )\n  )\n )\n)"
        close $file
    }
    puts [format "%s: top wires into %d copies added, up to %.1f ps; %d inputs have no load inside" $design \
        [dict size $copies] $largest $unloaded]
}

# The top's slews and loads at the partition's pins, averaged over its copies, for the delays
# of the partition's own file
if {[info exists ::env(SWITCH_BOUNDARY_OUT)] && $::env(SWITCH_BOUNDARY_OUT) ne ""} {
    set partitions $::env(SWITCH_PARTITIONS)
    set copies [llength $partitions]
    set boundary [open $::env(SWITCH_BOUNDARY_OUT) w]
    puts $boundary "# The top's slews and loads at the partition's pins, written with its delays"
    foreach pin [get_pins [lindex $partitions 0]/*] {
        set port [get_property $pin name]
        set direction [get_property $pin direction]
        if {$direction eq "input"} {
            foreach {option property} {{-rise -max} slew_max_rise {-fall -max} slew_max_fall
                                       {-rise -min} slew_min_rise {-fall -min} slew_min_fall} {
                set sum 0.0
                foreach partition $partitions {
                    set sum [expr {$sum + [get_property [get_pins $partition/$port] $property]}]
                }
                puts $boundary [format "set_input_transition %s %.3f \[get_ports {%s}\]" $option \
                    [expr {$sum / $copies}] $port]
            }
        } elseif {$direction eq "output"} {
            set sum 0.0
            foreach partition $partitions {
                set net [get_nets -quiet -of_objects [get_pins $partition/$port]]
                if {![llength $net]} {
                    continue
                }
                sta::redirect_string_begin
                report_net -digits 4 [get_full_name $net]
                set report [sta::redirect_string_end]
                if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $report -> low high]} {
                    error "no capacitance for [get_full_name $net]"
                }
                set sum [expr {$sum + ($high ne "" ? $high : $low)}]
            }
            puts $boundary [format "set_load %.4f \[get_ports {%s}\]" [expr {$sum / $copies}] $port]
        }
    }
    close $boundary
    puts "$design: partition pin conditions written for [llength $partitions] copies"
}

# Interface windows for the testbench, in ns after the clock edge at the port: when an input may
# change, and when an output is steady. Each input is given zero external delay, so it may
# change from minus its hold slack to its setup slack.
proc window {kind ports period} {
    if {$kind eq "drive"} {
        set early [find_timing_paths -from $ports -path_delay min -group_path_count 1 -sort_by_slack]
        set late [find_timing_paths -from $ports -path_delay max -group_path_count 1 -sort_by_slack]
        if {![llength $early] || ![llength $late]} {
            error "no timed path from [llength $ports] inputs"
        }
        set from [expr {-[get_property [lindex $early 0] slack]}]
        set to [get_property [lindex $late 0] slack]
    } else {
        set early [find_timing_paths -to $ports -path_delay min -group_path_count 1 -sort_by_slack]
        set late [find_timing_paths -to $ports -path_delay max -group_path_count 1 -sort_by_slack]
        if {![llength $early] || ![llength $late]} {
            error "no timed path to [llength $ports] outputs"
        }
        set from [get_property [lindex $late 0] arrival]
        set to [expr {$period + [get_property [lindex $early 0] arrival]}]
    }
    return [list [expr {$from / 1000.0}] [expr {$to / 1000.0}]]
}

if {[info exists ::env(SWITCH_WINDOWS)] && $::env(SWITCH_WINDOWS) ne ""} {
    set core_inputs [get_ports {dba_data* dba_valid dba_sof}]
    set core_outputs [get_ports {egr_* dba_ready}]
    set ring_inputs [get_ports ring_in_*]
    set ring_outputs [get_ports ring_out_*]
    set lane_inputs [get_ports {phy*_data* phy*_valid}]
    set lane_outputs [get_ports phy*_cdr_rst]
    set_input_delay 0 -clock core_clk $core_inputs
    set_output_delay 0 -clock core_clk $core_outputs
    set_input_delay 0 -clock ring_clk $ring_inputs
    set_output_delay 0 -clock ring_clk $ring_outputs
    # Both sources of every lane; the HI period, the shorter, bounds the sampling
    foreach lane {0 1 2 3} {
        foreach source {lane_hi lane_lo} {
            set_input_delay 0 -add_delay -clock $source$lane [get_ports [list phy${lane}_data* phy${lane}_valid]]
            set_output_delay 0 -add_delay -clock $source$lane [get_ports phy${lane}_cdr_rst]
        }
    }
    set windows [open $::env(SWITCH_WINDOWS) w]
    foreach {name inputs outputs period} [list core $core_inputs $core_outputs 1000 ring $ring_inputs $ring_outputs 10000 \
                                              lane $lane_inputs $lane_outputs 3215] {
        lassign [window drive $inputs $period] drive_from drive_to
        lassign [window sample $outputs $period] sample_from sample_to
        puts [format "%s: inputs may change from %.3f to %.3f ns, outputs steady from %.3f to %.3f ns" $name \
            $drive_from $drive_to $sample_from $sample_to]
        puts $windows [format "+%s_drive_from=%.3f\n+%s_drive_to=%.3f\n+%s_sample_from=%.3f\n+%s_sample_to=%.3f" \
            $name $drive_from $name $drive_to $name $sample_from $name $sample_to]
    }
    close $windows
}
