# Lane partition floorplan: outline, rows, pins by data flow, taps

source flow/load.tcl

# Outline
# The core is the one frozen at RTL freeze, 73.926 x 81.540 um. It was sized for the cells at
# 53% once every DFFHQN has become its scan twin, 1.1 times as tall as wide, and the tree, the
# repairs and the scan chains add about 9% of cell area, so the routed partition ends near
# the plan's 58%. The cell area is printed against it.
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> size vt]} {
        set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core_width 73.926
set core_height 81.540

# A margin of four rows round the core carries the pin escapes
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "lane_rx core %.3f x %.3f um for %.1f um2 of cells" $core_width $core_height $cell_area]

set_routing_layers -signal M2-M5

# Pins
# South: the PHY word, the CDR reset, and the lane clocks in the middle beside the clock mux.
# North, west to east: descriptors for the grant table above, the FIFO head for the codeword
# buffer above, core clock and controls, settings and scan, then syndromes towards the decoder
# in the middle of the top (lanes 2 and 3 stand mirrored).
proc pin_region {edge from to names} {
    global die_width
    set span [format "%s:%.3f-%.3f" $edge [expr {$from * $die_width}] [expr {$to * $die_width}]]
    set ports [lsort -dictionary [lmap port [get_ports $names] {get_name $port}]]
    set_io_pin_constraint -pin_names $ports -region $span -group -order
}

pin_region bottom 0.06 0.40 {phy_data* phy_valid}
pin_region bottom 0.46 0.54 {lane_hi lane_lo lane_rst_n}
pin_region bottom 0.60 0.66 {phy_cdr_rst}

pin_region top 0.02 0.18 {frame_sof desc_data* desc_valid desc_ready}
pin_region top 0.20 0.42 {fifo_data* fifo_tag* fifo_valid fifo_pop}
pin_region top 0.45 0.53 {core_clk scan_clk core_rst_n scan_mode scan_en lane_ready}
pin_region top 0.54 0.64 {cfg_delimiter* cfg_threshold* cfg_search_words* scan_in* scan_out*}
pin_region top 0.66 0.99 {synd_data* synd_slot* synd_rate synd_words* synd_valid synd_ack}

place_pins -hor_layers M4 -ver_layers {M3 M5} -exclude left:* -exclude right:*

# Taps every 25 um leave every cell within 13 um of one, against the kit's 30
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

source flow/save.tcl
