# Netlist with supplies of a routed level, and for the top its abstract and the M8 straps that
# join its power pins

foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_db $::env(VIEW_DATABASE)

write_verilog -include_pwr_gnd $::env(HANDOFF_POWER_NETLIST)

if {[info exists ::env(HANDOFF_ABSTRACT)]} {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_ABSTRACT)

    # Straps of the supply nets on M8, in database units, one line each: net and box
    set block [ord::get_db_block]
    set straps [open $::env(HANDOFF_STRAPS) w]
    puts $straps "units [$block getDefUnits]"
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} {
                    continue
                }
                puts $straps "$name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
    close $straps
}
