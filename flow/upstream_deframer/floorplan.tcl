# Top floorplan: outline, partitions and SRAMs by data flow, pins, rows and taps

source flow/load.tcl

set block [ord::get_db_block]
set site_width 0.054
set row_height 0.270
proc snap {value step} {
    expr {$step * round($value / $step)}
}
proc size_of {master} {
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# Macros by kind and lane
# Partitions u_laneN; codeword buffers g_lane[N]; grant tables u_grant_tableN; banks g_bank[N]
set macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {(?:u_lane|g_lane\\?\[|g_bank\\?\[|u_grant_table)(\d)} $name -> index]} {
        error "top floorplan: no lane for macro $name"
    }
    set kind [dict get {lane_rx partition fakeram7_128x64 buffer fakeram_256x64 grants fakeram_256x128 bank} $master]
    dict set macros $kind $index $inst
}
foreach kind {partition buffer grants bank} {
    if {[dict size [dict get $macros $kind]] != 4} { error "top floorplan: expected four macros of kind $kind" }
}
lassign [size_of [[dict get $macros partition 0] getMaster]] lane_width lane_height
lassign [size_of [[dict get $macros bank 0] getMaster]] sram_width bank_height
lassign [size_of [[dict get $macros buffer 0] getMaster]] - buffer_height
lassign [size_of [[dict get $macros grants 0] getMaster]] - grants_height

# Outline
# The partitions stand on a strip of 2.16 um that carries their PHY pins to the south edge.
# Above them 48.6 um of logic and routing meets their north pins, then the 84 um banks and a
# 5.4 um margin for the north pins. The width stays that of the outline frozen with a 21.6 um
# strip (2.4 times its height). The banks' owner and hit flops took the cells to 64% of that
# outline's rows, and no placement tried in it kept every bank's logic beside its SRAM and the
# crossbar: the SRAM buses of the banks that the placer moved away overflowed the global route
# round their SRAMs and along the strip, the only place where M2 and M4 cross the SRAM groups,
# or missed setup by 159 to 379 ps at those SRAMs and the crossbar. The wider strip, the first
# width tried, adds 12,700 um2 of rows where those routes run. With a strip of 10.8 um, the
# 500 north pins of each partition overflowed the global route there.
set south_strip 2.16
set lane_gap 48.6
set north_margin 5.4
set channel 4.32
set die_height [snap [expr {$south_strip + $lane_height + $lane_gap + $bank_height + $north_margin}] $row_height]
set die_width 472.392
set side 1.08
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $side $south_strip [expr {$die_width - $side}] [expr {$die_height - $side}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7
puts [format "upstream_deframer die %.3f x %.3f um" $die_width $die_height]

# Partitions
# A row on the south edge with 4.32 um channels. No partition is mirrored: its pin tracks sit a
# quarter pitch off the origin on M3 and M5, which a mirror turns to three quarters, and no
# place puts both layers back on the top's tracks. So every lane is laid out alike.
set row_width [expr {4 * $lane_width + 3 * $channel}]
set row_start [snap [expr {($die_width - $row_width) / 2}] 0.144]
for {set lane 0} {$lane < 4} {incr lane} {
    set lane_x($lane) [expr {$row_start + $lane * ($lane_width + $channel)}]
    place_macro -macro_name [[dict get $macros partition $lane] getName] \
        -location [list $lane_x($lane) $south_strip] -orientation R0
}

# SRAMs
# Each lane's column stands over the west end of its partition, above the descriptor and FIFO
# pins: the codeword buffer first, the grant table over it, both turned (MY) so that their
# left-edge pins face east into the lane's logic. Banks 0 and 1 stand between the columns of
# lanes 0 and 1, banks 2 and 3 between those of lanes 2 and 3. Each bank stands 3.8 um from
# the nearer column, and the pair faces each other across the rest (about 19 um) for their
# two pipelines. The decoder takes the middle, between the columns of lanes 1 and 2, where
# the syndrome pins of lanes 0 to 2 end.
set upper [expr {$south_strip + $lane_height + $lane_gap}]
proc place_sram {inst x y facing_east} {
    global site_width row_height
    place_macro -macro_name [$inst getName] -location [list [snap $x $site_width] [snap $y $row_height]] \
        -orientation [expr {$facing_east ? "MY" : "R0"}]
}
for {set lane 0} {$lane < 4} {incr lane} {
    set column [expr {$lane_x($lane) + 1.08}]
    place_sram [dict get $macros buffer $lane] $column $upper 1
    place_sram [dict get $macros grants $lane] $column [expr {$upper + $buffer_height + 2.16}] 1
}
set bank_margin 3.8
foreach {first second} {0 1 2 3} {
    set west [expr {$lane_x($first) + 1.08 + $sram_width + $bank_margin}]
    set east [expr {$lane_x($second) + 1.08 - $bank_margin - $sram_width}]
    place_sram [dict get $macros bank $first] $west $upper 1
    place_sram [dict get $macros bank $second] $east $upper 0
}

# Pins
# South: every lane pin of the top stands directly under the partition pin that it feeds, as
# wide as that pin, because M3 takes only the widths of its table (0.024 um broke it), and
# standing on the edge, not across it.
set south_pins {}
for {set lane 0} {$lane < 4} {incr lane} {
    set partition [dict get $macros partition $lane]
    foreach {top_port partition_pin} [list lane_hi$lane lane_hi lane_lo$lane lane_lo lane_rst_n$lane lane_rst_n \
                                           phy${lane}_valid phy_valid phy${lane}_cdr_rst phy_cdr_rst] {
        lappend south_pins $top_port $partition $partition_pin
    }
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend south_pins "phy${lane}_data\[$bit\]" $partition "phy_data\[$bit\]"
    }
}
foreach {top_port partition partition_pin} $south_pins {
    set iterm [$partition findITerm $partition_pin]
    set box [$iterm getBBox]
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set width [ord::dbu_to_microns [$shape getDX]]
    place_pin -pin_name $top_port -layer [[$shape getTechLayer] getName] -location [list $x 0.048] -pin_size [list $width 0.096]
}

# North: DBA grants west of the middle, core_clk, scan_clk and core_rst_n in the middle above
# the core root, egress east of it. West: the register ring and test controls, with the scan
# inputs; east: the scan outputs, so chains run from west to east.
proc pin_region {edge from to names} {
    global die_width die_height
    set length [expr {$edge in {top bottom} ? $die_width : $die_height}]
    set span [format "%s:%.3f-%.3f" $edge [expr {$from * $length}] [expr {$to * $length}]]
    set ports [lsort -dictionary [lmap port [get_ports $names] {get_name $port}]]
    set_io_pin_constraint -pin_names $ports -region $span -group -order
}
pin_region top 0.30 0.46 {dba_data* dba_valid dba_ready dba_sof}
pin_region top 0.48 0.52 {core_clk scan_clk core_rst_n}
pin_region top 0.54 0.74 {egr_*}
pin_region left 0.30 0.50 {ring_clk ring_rst_n ring_in_* ring_out_*}
pin_region left 0.55 0.75 {scan_mode scan_en scan_in*}
pin_region right 0.55 0.75 {scan_out*}
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -exclude bottom:*

# Rows and taps
# A halo of 2.16 um round every macro keeps rows out of the 4.32 um channels and leaves the
# SRAM pins room; taps every 25 um keep every cell within 13 um of one, against the kit's 30.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2.16 -halo_width_y 2.16

source flow/save.tcl
