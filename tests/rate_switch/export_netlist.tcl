# Netlist of a laid-out partition for the rate-switch simulation, and its delays when asked for

foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEF)] {
    read_lef $lef
}
foreach lib $::env(SWITCH_LIBS) {
    read_liberty $lib
}
read_db $::env(SWITCH_DATABASE)

# Well taps and fillers have no signal pins and no model
set block [ord::get_db_block]
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set signal 1
        }
    }
    if {!$signal && [$master getName] ni $physical} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells $physical $::env(SWITCH_NETLIST)

# Delays from the placed wires, or from the extracted ones once the partition is routed
if {[info exists ::env(SWITCH_SDF)] && $::env(SWITCH_SDF) ne ""} {
    read_sdc $::env(SWITCH_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    if {[info exists ::env(SWITCH_SPEF)] && $::env(SWITCH_SPEF) ne ""} {
        read_spef $::env(SWITCH_SPEF)
    } else {
        estimate_parasitics -placement
    }
    source tests/rate_switch/scan_checks.tcl
    set raw $::env(SWITCH_SDF).raw
    write_sdf -divider . $raw
    set in [open $raw r]
    set out [open $::env(SWITCH_SDF) w]
    set unguarded 0
    while {[gets $in line] >= 0} {
        if {[unguarded_scan_check $line]} {
            incr unguarded
        } else {
            puts $out $line
        }
    }
    close $in
    close $out
    file delete $raw
    puts "rate switch SDF: $unguarded unguarded SI checks of scan flops left out"
}
