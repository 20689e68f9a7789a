# Lane partition constraints for all three modes, sourced by hi.sdc, lo.sdc and shift.sdc
# Times in ps, capacitance in fF.

# Mode
switch -- $mode {
    hi      { set lane_clock lane_hi }
    lo      { set lane_clock lane_lo }
    shift   { set lane_clock scan_clk }
    default { error "lane_rx constraints: unknown mode $mode" }
}

# Clocks
create_clock -name lane_hi -period 3215 [get_ports lane_hi]
create_clock -name lane_lo -period 12860 [get_ports lane_lo]
set_clock_uncertainty -setup 96.5 [get_clocks lane_hi]
set_clock_uncertainty -setup 386 [get_clocks lane_lo]
set_clock_uncertainty -hold 10 [get_clocks {lane_hi lane_lo}]

if {$mode eq "shift"} {
    # The top's root mux drives core_clk from scan_clk in test mode, so both pins carry the one scan clock
    create_clock -name scan_clk -period 10000 [get_ports {scan_clk core_clk}]
    set_clock_uncertainty -setup 100 [get_clocks scan_clk]
    set_clock_uncertainty -hold 10 [get_clocks scan_clk]
    set core_clock scan_clk
} else {
    create_clock -name core_clk -period 1000 [get_ports core_clk]
    set_clock_uncertainty -setup 30 [get_clocks core_clk]
    set_clock_uncertainty -hold 10 [get_clocks core_clk]
    set core_clock core_clk
}

# Test controls
if {$mode eq "shift"} {
    # Test mode selects scan_clk behind each lane mux and holds it there for the whole test
    set_case_analysis 1 [get_ports scan_mode]
} else {
    # Functional modes never enter test mode or shift
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# Lane clock mux
# Both sources stay defined for the mux's own enable flops. Holding the other source's gate
# enable low passes only this mode's lane clock to the registers behind the mux.
set mux_gates [dict create \
    hi [get_pins -quiet u_clock_mux.u_gate_lo.u_cell/ENA] \
    lo [get_pins -quiet u_clock_mux.u_gate_hi.u_cell/ENA]]
if {$mode ne "shift"} {
    if {![llength [dict get $mux_gates $mode]]} { error "lane_rx constraints: no lane mux gate enable found" }
    if {![info exists ::env(TIMING_VIEW)]} {
        # Rate of the mode: the other source's gate stays shut
        set_case_analysis 0 [dict get $mux_gates $mode]
    }
    # A timing view serves the top in both rates, so it leaves both gates open: its arcs at the
    # south pins and scan_out then count from lane_hi and from lane_lo, and the top's constraints
    # of each mode set aside those of the other source.
}

# Drivers and loads
# Timing views of the partition are written without the driver, which would count into every arc
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival $core_clock]
set lane_side [at_mean_arrival $lane_clock]

# North: descriptors, lane FIFO, syndromes and status in core_clk
set core_inputs [get_ports {frame_sof desc_data* desc_valid fifo_pop synd_ack}]
set core_outputs [get_ports {desc_ready fifo_data* fifo_tag* fifo_valid synd_data* synd_slot* synd_rate synd_words* synd_valid lane_ready}]
set_input_delay {*}$core_side -max 500 $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set_output_delay {*}$core_side -max 500 $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs

# North: delimiter settings, static while the lane has no open window
set settings [get_ports {cfg_delimiter* cfg_threshold* cfg_search_words*}]
set_input_delay {*}$core_side -max 500 $settings
set_input_delay {*}$core_side -min 0 $settings

# South: PHY words and the CDR reset in the lane clock
set phy_max [dict get {hi 1300 lo 5150 shift 1300} $mode]
set cdr_max [dict get {hi 1296 lo 5154 shift 1296} $mode]
set phy_inputs [get_ports {phy_data* phy_valid}]
set_input_delay {*}$lane_side -max $phy_max $phy_inputs
set_input_delay {*}$lane_side -min 100 $phy_inputs
set_output_delay {*}$lane_side -max $cdr_max [get_ports phy_cdr_rst]
set_output_delay {*}$lane_side -min 0 [get_ports phy_cdr_rst]

# Scan chains
if {$mode ne "shift"} {
    # scan_en is held low in the functional modes, so no register ever takes the shift data
    set_case_analysis 0 [get_ports scan_in*]

    # The chains end on lane-clock flops, which keep toggling with the logic. Nothing reads
    # scan_out in these modes, so each output takes the lane clock's period but for a token
    # 50 ps outside.
    set_output_delay {*}$lane_side -max 50 [get_ports scan_out*]
    set_output_delay {*}$lane_side -min 0 [get_ports scan_out*]
} else {
    set scan_side [at_mean_arrival scan_clk]
    set scan_inputs [get_ports {scan_in* scan_en}]
    set_input_delay {*}$scan_side -max 4500 $scan_inputs
    set_input_delay {*}$scan_side -min 0 $scan_inputs
    set_output_delay {*}$scan_side -max 4500 [get_ports scan_out*]
    set_output_delay {*}$scan_side -min 0 [get_ports scan_out*]
}

# Resets
# The raw resets are asserted asynchronously and released through each domain's reset_sync.
# A reset lasts 200 ns at least, so bound the assertion to 3 ns, under one HI lane period,
# and leave hold to the synchronizers.
set raw_resets [get_ports {core_rst_n lane_rst_n}]
set_max_delay 3000 -ignore_clock_latency -from $raw_resets
set_false_path -hold -from $raw_resets

# The delimiter settings change only while the lane has no open window, many lane cycles
# before the search reads them. Bound them to 3 ns, under one HI lane period, in place of
# the one core period of the other crossings below.
set_max_delay 3000 -ignore_clock_latency -from $settings

# Crossings
# Descriptors, lane FIFO entries and syndromes cross between core_clk and the lane clock through
# Gray pointers and toggle handshakes. Bound each path to one core period so that a pointer or a
# held word has settled before the far side samples it, and leave hold to the synchronizers.
# In shift the lane sources clock only the mux enable flops, which meet scan_clk there.
foreach lane {lane_hi lane_lo} {
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks $core_clock] -to [get_clocks $lane]
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks $lane] -to [get_clocks $core_clock]
    set_false_path -hold -from [get_clocks $core_clock] -to [get_clocks $lane]
    set_false_path -hold -from [get_clocks $lane] -to [get_clocks $core_clock]
}

# The mux sees each source's enable through two flops of the other source. Bound those paths to
# one HI period, the shorter of the two, and leave hold to the synchronizers.
set_max_delay 3215 -ignore_clock_latency -from [get_clocks lane_hi] -to [get_clocks lane_lo]
set_max_delay 3215 -ignore_clock_latency -from [get_clocks lane_lo] -to [get_clocks lane_hi]
set_false_path -hold -from [get_clocks lane_hi] -to [get_clocks lane_lo]
set_false_path -hold -from [get_clocks lane_lo] -to [get_clocks lane_hi]
