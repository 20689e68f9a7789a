# The top with every partition's netlist inside, at one corner and in one mode

source checks/summary.tcl

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)

# Inputs
set inputs [dict create \
    "top netlist" $::env(CHECK_TOP_NETLIST) \
    "partition netlist" $::env(CHECK_LANE_NETLIST) \
    "top parasitics" $::env(CHECK_TOP_SPEF) \
    "partition parasitics" $::env(CHECK_LANE_SPEF) \
    constraints $::env(CHECK_SDC)]
set libraries $::env(CHECK_LIBS)
if {![llength $libraries]} {
    error "no libraries for corner $corner"
}
foreach file $libraries {
    if {![file readable $file]} {
        error "missing library $file"
    }
}
dict for {what file} $inputs {
    if {![file readable $file]} {
        error "missing $what $file"
    }
}
say "flat $mode at $corner"
foreach what {"top netlist" "partition netlist" "top parasitics" "partition parasitics" constraints} {
    say [format "  %-21s %s" $what [dict get $inputs $what]]
}
say [format "  %-21s %d files" libraries [llength $libraries]]

foreach file $libraries {
    read_liberty $file
}
read_verilog [dict get $inputs "partition netlist"]
read_verilog [dict get $inputs "top netlist"]
link_design upstream_deframer

# Partitions
set partitions {}
foreach name $::env(CHECK_PARTITIONS) {
    set instance [get_cells -quiet $name]
    if {![llength $instance] || [get_property $instance ref_name] ne "lane_rx"} {
        error "no lane_rx instance $name in the top netlist"
    }
    lappend partitions $instance
}
set others [get_cells -quiet -filter "ref_name == lane_rx" *]
if {[llength $others] != [llength $partitions]} {
    error "the top holds [llength $others] lane_rx instances, expected [llength $partitions]"
}

# Parasitics, the partition's once for every copy
read_spef [dict get $inputs "top parasitics"]
foreach instance $partitions {
    read_spef -path [get_full_name $instance] [dict get $inputs "partition parasitics"]
}

sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "cannot read the parasitic annotation: $annotation"
}
say [format "  %-21s %d drivers have none" "nets without RC" $unannotated]

# The layouts have their trees, so the port budgets count from the registers' mean clock
# arrival, as in the flow and at sign-off
set ::clock_tree_built 1
read_sdc [dict get $inputs constraints]
set_propagated_clock [all_clocks]

# The partitions' own exceptions at their pins
# Each partition bounds its delimiter settings to 3 ns from its ports. The top's constraints name
# those pins as the views' endpoints; flat they are hierarchical pins inside the paths, so the
# bound goes through them here.
foreach instance $partitions {
    set name [get_full_name $instance]
    set settings [get_pins -quiet [list $name/cfg_delimiter* $name/cfg_threshold* $name/cfg_search_words*]]
    if {![llength $settings]} {
        error "no delimiter setting pins on $name"
    }
    set_max_delay 3000 -ignore_clock_latency -through $settings
}
# In shift the top's constraints keep the PHY ports' HI budgets against lane_hi, by which the
# views time those pins. Flat, the PHY registers run on scan_clk through each partition's mux,
# so the ports take the same budgets against scan_clk, as in the partition's own shift
# constraints.
if {$mode eq "shift"} {
    set scan_side [at_mean_arrival scan_clk]
    set phy_inputs [get_ports {phy*_data* phy*_valid}]
    set cdr_outputs [get_ports {phy*_cdr_rst}]
    if {![llength $phy_inputs] || ![llength $cdr_outputs]} {
        error "no PHY ports in the top"
    }
    set_input_delay {*}$scan_side -max 1290 $phy_inputs
    set_input_delay {*}$scan_side -min 100 $phy_inputs
    set_output_delay {*}$scan_side -max 1286 $cdr_outputs
    set_output_delay {*}$scan_side -min 0 $cdr_outputs
}

# Lane muxes
# The top's constraints leave each partition's lane mux to the partition's own constraints,
# which shut the other source's gate in hi and lo. Flat, that gate is held shut here in every
# copy. In shift, scan_mode selects scan_clk through the top's constraints.
set shut_gate [dict create hi u_clock_mux.u_gate_lo.u_cell/ENA lo u_clock_mux.u_gate_hi.u_cell/ENA]
if {[dict exists $shut_gate $mode]} {
    foreach instance $partitions {
        set pin [get_pins -quiet [get_full_name $instance]/[dict get $shut_gate $mode]]
        if {![llength $pin]} {
            error "no lane mux gate enable in [get_full_name $instance]"
        }
        set_case_analysis 0 $pin
    }
}
