# Top global placement, driven by timing at SS, round the partitions and SRAMs

source flow/load.tcl
set_routing_layers -signal M2-M7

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

# The top's cells take about half of the room that the macros leave. A target of 0.85 kept
# each unit together but overflowed the global route by 52,000 tracks round the decoder. The
# target is 0.70 and cells get no padding: the site of padding on each side that served at
# 45% (with a target of 0.60) takes about a fifth more room than the cells.
set density 0.70
global_placement -timing_driven -routability_driven -density $density

# The register file is placed freely. Moved beside the ring pins after the first pass, its
# registers went back beside the setting pins they drive, and the write strobe's cone stayed
# spread between the two: it was the worst setup path (+4.3 ps at sign-off), and +38.7 ps
# once the move was left out.

# Slew, capacitance and fanout repair on the placed wires, then legal rows
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# Annealing with a last pass that the timer judges moves the cells of late paths
estimate_parasitics -placement
improve_placement
check_placement

# Setup repair on the placed wires, so that the tree stage starts near timing
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
detailed_placement
check_placement
estimate_parasitics -placement

source flow/save.tcl
