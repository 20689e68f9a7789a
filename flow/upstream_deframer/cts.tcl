# Top clock trees: core_clk from its root mux to the top's registers, the SRAMs and the four
# partitions' core_clk pins, ring_clk from its root mux, and each lane clock to its partition

source flow/load_corners.tcl
source flow/clock_reports.tcl
source flow/upstream_deframer/clocks.tcl
set_routing_layers -signal M2-M7 -clock M5-M7
estimate_parasitics -placement

# SRAMs off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked about 250 ps before
# the registers round them. Their clock pins leave the net for the build and join the nearest
# leaf of the register tree afterwards, so that they are clocked with the logic they talk to.
set srams {}
foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        set pin [$inst findITerm clk]
        lappend srams $inst [$pin getNet]
        $pin disconnect
    }
}

# Scan clock feeds off the tree
# Each partition's scan_clk pin hangs on a feed mux whose test input takes the core root. The tree
# builder would leave those inputs on the root, some 300 ps ahead of the partition's core_clk pin.
# They leave the net for the build and join, afterwards, the leaf that drives their own
# partition's core_clk pin, with the mux beside it, so that in shift both pins take scan_clk at
# one time, as the partition's constraints assume.
set scan_feeds {}
foreach lane {0 1 2 3} {
    set feed [$block findInst u_scan_feed$lane.u_cell]
    if {$feed eq "NULL"} {
        error "top tree: no scan clock feed mux u_scan_feed$lane.u_cell"
    }
    set test_input [$feed findITerm B1]
    if {[[$test_input getNet] getName] ne [get_full_name $core_net]} {
        error "top tree: u_scan_feed$lane.u_cell/B1 is not on the core root"
    }
    $test_input disconnect
    lappend scan_feeds $lane $feed
}

# Trees
# LVT buffers keep the path to a partition pin near 300 ps at SS. The partitions' views carry
# their own insertion, so the builder balances the top's registers to the partitions' flops.
clock_tree_synthesis \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf BUFx12f_ASAP7_75t_L \
    -max_skew 50

# SRAMs onto the leaves
# A leaf is a tree buffer that drives register clock pins. Each SRAM takes the closest leaf of
# the net it came from, through a buffer of its own beside that leaf's buffer and on the same
# input net, so that it is clocked with the leaf's registers. The SRAM's clock pin (25 fF) hung
# straight on a leaf sized for its registers raised the leaf's slew to 61 to 71 ps at TT on 11
# of the 12 leaves, against the 60 ps limit on a register's clock pin (layout of bf86d37).
proc leaf_nets {root} {
    set leaves {}
    foreach pin [tree_sinks $root] {
        set net [get_nets -of_objects $pin]
        set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
        if {[regexp {^BUF} [get_property $driver ref_name]]} {
            dict set leaves [get_full_name $net] [get_full_name $driver]
        }
    }
    return $leaves
}
set leaves [leaf_nets $core_net]
set dbu [$block getDbUnitsPerMicron]
set sram_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
if {$sram_buffer_master eq "NULL"} {
    error "top tree: no BUFx12f_ASAP7_75t_L for the SRAMs' clock buffers"
}
foreach {inst net} $srams {
    set pin_box [[$inst findITerm clk] getBBox]
    set x [$pin_box xCenter]
    set y [$pin_box yCenter]
    set best ""
    set best_distance 1e18
    dict for {leaf driver} $leaves {
        lassign [[[$block findInst $driver] getBBox] getBox] box
        set cell [[$block findInst $driver] getBBox]
        set distance [expr {abs([$cell xCenter] - $x) + abs([$cell yCenter] - $y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set leaf_buffer [$block findInst [dict get $leaves $best]]
    set leaf_input [[$leaf_buffer findITerm A] getNet]
    set index [llength [$block getInsts]]
    set buffer [odb::dbInst_create $block $sram_buffer_master sram_clkbuf_$index]
    set net [odb::dbNet_create $block sram_clknet_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $leaf_input
    [$buffer findITerm Y] connect $net
    [$inst findITerm clk] connect $net
    lassign [$leaf_buffer getLocation] leaf_x leaf_y
    $buffer setLocation $leaf_x $leaf_y
    $buffer setPlacementStatus PLACED
    puts [format "SRAM %-56s on its buffer %s beside leaf %s, %.1f um away" [$inst getName] \
        [$buffer getName] $best [expr {$best_distance / double($dbu)}]]
}

# Scan clock feeds onto the partitions' core_clk leaves
# The mux and its select inverter stand in the first row above the partition's pins.
foreach {lane feed} $scan_feeds {
    set partition [$block findInst u_lane$lane]
    set core_pin [$partition findITerm core_clk]
    set leaf [$core_pin getNet]
    if {$leaf eq "NULL"} {
        error "top tree: u_lane$lane/core_clk is on no net"
    }
    [$feed findITerm B1] connect $leaf
    set x [[$core_pin getBBox] xCenter]
    set y [expr {[[$partition getBBox] yMax] + round(2.16 * $dbu)}]
    # Placement repair can take the select inverter out
    foreach inst [list $feed [$block findInst u_scan_feed$lane.u_select_inv]] {
        if {$inst eq "NULL"} continue
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    puts [format "scan clock feed %d on the leaf %s of u_lane%d/core_clk" $lane [$leaf getName] $lane]
}

# Delay on the partitions' setting pins
# The delimiter, threshold and search-length pins are quasi-static, and the partitions' views
# carry no check at them, so no repair here sees their hold. Flat timing in shift read -5.9 ps
# at FF from the search-length settings to the burst windows and +0.4 ps to the delimiter
# search, because the partitions' flops take scan_clk behind their lane muxes, about 110 ps
# after the top's registers. Three BUFx2 ahead of every setting pin add about 30 ps at FF,
# against the settings' budget of 3 ns.
set setting_buffers 0
foreach pin [get_pins -filter "direction == input" {u_lane*/cfg_delimiter* u_lane*/cfg_threshold* u_lane*/cfg_search_words*}] {
    set load [get_full_name $pin]
    for {set stage 0} {$stage < 3} {incr stage} {
        set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $load] \
            -buffer_name setting_delay -net_name setting_delay]
        set_dont_touch $buffer
        incr setting_buffers
    }
}
puts "setting delay: $setting_buffers buffers"

# Repair with the port budgets against the built tree, then hold on the scan paths
set clock_tree_built 1
read_main_sdc
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -hold_margin 15
add_hold_modes
source /opt/signoff/sdc.tcl
source flow/upstream_deframer/hold_margins.tcl
set_output_hold_margin $output_hold_margin
estimate_parasitics -placement
repair_timing -hold -hold_margin 15
set_output_hold_margin 0
detailed_placement
check_placement

report_clock_trees $::env(RESULTS_DIR)/$::env(STAGE).clocks.rpt $clock_trees $duty_pins
source flow/save_corners.tcl
