# Lane partition global route on M2 to M5, with repair on the routed wires at both corners

set clock_tree_built 1
source flow/load_corners.tcl
source flow/clock_reports.tcl
source flow/lane_rx/clocks.tcl

# Layers
# Signals use M2 to M5, and the clock trunks M4 and M5, for which the tree was estimated.
# Each layer keeps a quarter of its tracks for the detailed router's pin access and repairs.
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25
global_route -verbose -congestion_report_file $::env(RESULTS_DIR)/groute.congestion.rpt

# Repair on the global routes, setup at SS and hold at SS and FF, in the main mode and then
# in the shift mode
estimate_parasitics -global_routing
repair_design
repair_timing -setup -hold -hold_margin 15
add_hold_modes
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 15

# Port buffers
# The repairs take a scan input's port buffer out again where its path has slack to spare, so
# after the last repair each scan input and scan_en whose pin meets anything but one buffer gets
# a buffer of its own.
foreach port [get_ports {scan_en scan_in*}] {
    set net [get_nets -of_objects $port]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] == 1 && [string match BUF* [get_property [get_cells -of_objects $loads] ref_name]]} {
        continue
    }
    set name [regsub -all {[][]} [get_full_name $port] _]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_full_name $net] -buffer_name groute_port_$name \
        -net_name groute_port_$name
    puts "port buffer on [get_full_name $port]"
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/groute.congestion.rpt
check_placement
estimate_parasitics -global_routing

# The kit's technology file has no antenna rules, so this is expected to find nothing
check_antennas -report_file $::env(RESULTS_DIR)/groute.antenna.rpt

report_clock_trees $::env(RESULTS_DIR)/$::env(STAGE).clocks.rpt $clock_trees $duty_pins
source flow/save_corners.tcl
