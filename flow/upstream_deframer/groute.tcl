# Top global route on M2 to M7, with repair on the routed wires at both corners

set clock_tree_built 1
source flow/load_corners.tcl
source flow/clock_reports.tcl
source flow/upstream_deframer/clocks.tcl

# Layers
# M8 and M9 carry the grid alone. M2 to M5 keep a quarter of their tracks for the detailed
# router's pin access and repairs, and M2 a third, because it serves every pin. M6 and M7
# carry the long routes across the SRAM groups and the partitions, with few pins, so they
# keep a tenth.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2 0.33
set_global_routing_layer_adjustment M3-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
global_route -verbose -congestion_report_file $::env(RESULTS_DIR)/groute.congestion.rpt

# Repair on the global routes, setup at SS and hold at SS and FF, in the main mode and then
# in the shift mode. Slew keeps a 10% margin for the detailed route's detours: without it a
# 160 um net from one BUFx16f reached 329.6 ps against the 320 ps limit once routed (layout of
# commit 8d0e5c1), and buffering long wires on the routed layout cost 70 ps of setup.
estimate_parasitics -global_routing
repair_design -slew_margin 10
repair_timing -setup -hold -hold_margin 15
add_hold_modes
source /opt/signoff/sdc.tcl
source flow/upstream_deframer/hold_margins.tcl
set_output_hold_margin $output_hold_margin
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 15
set_output_hold_margin 0

# The shift mode's hold buffers sit on functional paths too, and with the legalization and
# the routes after them they took the main mode from +24 ps after its repair to -17 ps at the
# end of this stage, and -27 ps extracted. A last setup repair in the main mode keeps 30 ps in
# hand for that.
set_mode $main_mode
repair_timing -setup -setup_margin 30
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/groute.congestion.rpt
check_placement
estimate_parasitics -global_routing

# The kit's technology file has no antenna rules, so this is expected to find nothing
check_antennas -report_file $::env(RESULTS_DIR)/groute.antenna.rpt

report_clock_trees $::env(RESULTS_DIR)/$::env(STAGE).clocks.rpt $clock_trees $duty_pins
source flow/save_corners.tcl
