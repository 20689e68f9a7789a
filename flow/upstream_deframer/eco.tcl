# Top ECO on the routed database: setup and hold repair on the extracted wires of the detailed
# route, then the router redraws only the nets whose pins changed or moved

set clock_tree_built 1
source flow/load_corners.tcl
source flow/clock_reports.tcl
source flow/upstream_deframer/clocks.tcl
set_routing_layers -signal M2-M7 -clock M5-M7

# Extracted wires of the detailed route, in every scene
add_hold_modes
set spef [file rootname $::env(STAGE_INPUT)].spef
if {![file exists $spef]} {
    error "eco: no extracted wires at $spef"
}
foreach scene [lmap scene [sta::scenes] {$scene name}] {
    read_spef -corner $scene $spef
}
set_mode $main_mode

# Each signal net's pins and where they stand, to find the nets that the repair touches
set block [ord::get_db_block]
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
            [$inst getOrient] {*}[$inst getLocation]]
    }
    return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set before [$net getName] [net_pins $net]
    }
}

global_route -start_incremental

# Slew and capacitance on the extracted wires, ahead of the timing repair: the global route's
# estimate, which the earlier repairs read, ran short on the long nets from the west edge's
# scan inputs, and three of their buffers' inputs read up to 382 ps at SS against the limit
# of 320 ps once extracted. Port buffers keep their do-not-touch mark, so the repair buffers
# the nets behind them.
repair_design -slew_margin 10

repair_timing -setup -setup_margin 5
source /opt/signoff/sdc.tcl
source flow/upstream_deframer/hold_margins.tcl
set_output_hold_margin $output_hold_margin
repair_timing -hold -hold_margin 10
set_output_hold_margin 0
detailed_placement
check_placement

# A net whose pins changed or moved loses its wires, so that the router draws it anew
set touched 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr touched
}
puts "eco: $touched nets to route again"
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/eco.congestion.rpt

detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $::env(RESULTS_DIR)/eco.drc.rpt \
    -verbose 1

# The database is written before extraction, as at the detailed route, and the final stage
# extracts it again
estimate_parasitics -global_routing
source flow/save.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/eco.spef
foreach scene [lmap scene [sta::scenes] {$scene name}] {
    read_spef -corner $scene $::env(RESULTS_DIR)/eco.spef
}
set parasitics "extracted"
report_clock_trees $::env(RESULTS_DIR)/$::env(STAGE).clocks.rpt $clock_trees $duty_pins
source flow/report_corners.tcl
