# Lane partition global placement, driven by timing at SS

source flow/load.tcl
set_routing_layers -signal M2-M5

# Every port gets its own buffer at the edge. The buffers and their port signal nets are kept by
# dont_touch, which the database holds for every later stage, so that no repair removes a buffer
# or moves logic onto a port net: setup repair takes out buffers on late paths, port buffers too.
set block [ord::get_db_block]
set insts_before [dict create]
foreach inst [$block getInsts] {
    dict set insts_before [$inst getName] 1
}
buffer_ports -inputs -outputs
set port_buffers 0
foreach inst [$block getInsts] {
    if {[dict exists $insts_before [$inst getName]]} {
        continue
    }
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]] > 0} {
            $net setDoNotTouch 1
        }
    }
    incr port_buffers
}
puts "port buffers kept: $port_buffers"

# A density 10 points over the 58% utilization leaves the placer room for its repairs
global_placement -timing_driven -density 0.68

# Slew, capacitance and fanout repair on the placed wires, then legal rows
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
estimate_parasitics -placement

source flow/save.tcl
