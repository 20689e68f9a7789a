# Top constraints for all three modes, sourced by hi.sdc, lo.sdc and shift.sdc
# Times in ps, capacitance in fF.

# Mode
switch -- $mode {
    hi      { set lane_prefix lane_hi }
    lo      { set lane_prefix lane_lo }
    shift   { set lane_prefix "" }
    default { error "upstream_deframer constraints: unknown mode $mode" }
}
set lanes {0 1 2 3}

# Clocks
# The lane sources stay defined in every mode: each partition's mux keeps its enable flops on them.
foreach lane $lanes {
    create_clock -name lane_hi$lane -period 3215 [get_ports lane_hi$lane]
    create_clock -name lane_lo$lane -period 12860 [get_ports lane_lo$lane]
    set_clock_uncertainty -setup 96.5 [get_clocks lane_hi$lane]
    set_clock_uncertainty -setup 386 [get_clocks lane_lo$lane]
    set_clock_uncertainty -hold 10 [get_clocks [list lane_hi$lane lane_lo$lane]]
}

if {$mode eq "shift"} {
    create_clock -name scan_clk -period 10000 [get_ports scan_clk]
    set_clock_uncertainty -setup 100 [get_clocks scan_clk]
    set_clock_uncertainty -hold 10 [get_clocks scan_clk]
    set core_clock scan_clk
    set ring_clock scan_clk
} else {
    create_clock -name core_clk -period 1000 [get_ports core_clk]
    create_clock -name ring_clk -period 10000 [get_ports ring_clk]
    set_clock_uncertainty -setup 30 [get_clocks core_clk]
    set_clock_uncertainty -setup 100 [get_clocks ring_clk]
    set_clock_uncertainty -hold 10 [get_clocks {core_clk ring_clk}]
    set core_clock core_clk
    set ring_clock ring_clk
}

# Test controls
if {$mode eq "shift"} {
    # Test mode puts scan_clk on the core and ring roots and behind every lane mux for the whole test
    set_case_analysis 1 [get_ports scan_mode]
} else {
    # Functional modes never enter test mode or shift
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]

    # scan_clk reaches only the root muxes' test inputs and, through the partitions' scan clock
    # feeds, their scan_clk pins, which time nothing in these modes. It is held like the other
    # test inputs, since it is no clock here and takes no budget.
    set_case_analysis 0 [get_ports scan_clk]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have only a typical view, so they take twice the derate
set srams [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival $core_clock]
set ring_side [at_mean_arrival $ring_clock]

# North: DBA grants, at the far side of the MAC
set dba_inputs [get_ports {dba_data* dba_valid dba_sof}]
set_input_delay {*}$core_side -max 550 $dba_inputs
set_input_delay {*}$core_side -min 0 $dba_inputs
set_output_delay {*}$core_side -max 550 [get_ports dba_ready]
set_output_delay {*}$core_side -min 0 [get_ports dba_ready]

# North: egress to the adjacent packet buffer
set egress [get_ports egr_*]
set_output_delay {*}$core_side -max 450 $egress
set_output_delay {*}$core_side -min 0 $egress

# West: register ring
set ring_inputs [get_ports ring_in_*]
set ring_outputs [get_ports ring_out_*]
set_input_delay {*}$ring_side -max 4500 $ring_inputs
set_input_delay {*}$ring_side -min 0 $ring_inputs
set_output_delay {*}$ring_side -max 4500 $ring_outputs
set_output_delay {*}$ring_side -min 0 $ring_outputs

# South: each lane's PHY word and CDR reset in its lane clock. In shift they keep the HI budgets
# against lane_hi, because the partitions' views, written in the functional modes, time their
# south pins by the lane sources.
foreach lane $lanes {
    if {$mode eq "shift"} {
        set lane_side [at_mean_arrival lane_hi$lane]
        set phy_max 1290
        set cdr_max 1286
    } else {
        set lane_side [at_mean_arrival $lane_prefix$lane]
        set phy_max [dict get {hi 1290 lo 5140} $mode]
        set cdr_max [dict get {hi 1286 lo 5144} $mode]
    }
    set phy_inputs [get_ports [list phy${lane}_data* phy${lane}_valid]]
    set_input_delay {*}$lane_side -max $phy_max $phy_inputs
    set_input_delay {*}$lane_side -min 100 $phy_inputs
    set_output_delay {*}$lane_side -max $cdr_max [get_ports phy${lane}_cdr_rst]
    set_output_delay {*}$lane_side -min 0 [get_ports phy${lane}_cdr_rst]
}

# The partitions' views carry arcs at their south pins from both lane sources, because each
# partition's mux passes either. In a mode only one reaches the PHY registers: lane_hi in HI and
# in shift, whose budgets are the HI ones, and lane_lo in LO. The other source's gate in the mux
# stays shut for the whole mode (the partition's own constraints hold it by case analysis), so
# no path runs through its arcs at these pins. They are bound to one LO period, the longer of
# the two, with the port's budget inside it, in place of the one HI period between the sources
# below, which the LO budgets alone exceed.
set idle_prefix [dict get {hi lane_lo lo lane_hi shift lane_lo} $mode]
foreach lane $lanes {
    set_max_delay 12860 -ignore_clock_latency \
        -from [get_ports [list phy${lane}_data* phy${lane}_valid]] -to [get_clocks $idle_prefix$lane]
    set_max_delay 12860 -ignore_clock_latency \
        -from [get_clocks $idle_prefix$lane] -to [get_ports phy${lane}_cdr_rst]
}

# West and east: scan chains
if {$mode ne "shift"} {
    # scan_en is held low in the functional modes, so no register ever takes the shift data
    set_case_analysis 0 [get_ports scan_in*]

    # The last flops of the chains keep toggling with the logic. Nothing reads scan_out in these
    # modes, so each output takes the period of the clock of its chain's last flop, but for a
    # token 50 ps outside:
    # ring_clk for the top's chain 7, which ends in the ring domain, and core_clk for the rest.
    # The partitions' chains end on lane-clock flops, so theirs cross into core_clk under the
    # lane crossings' bound below.
    set core_tails {}
    for {set port 0} {$port < 40} {incr port} {
        if {$port != 7} {
            lappend core_tails "scan_out\[$port\]"
        }
    }
    set_output_delay {*}$core_side -max 50 [get_ports $core_tails]
    set_output_delay {*}$core_side -min 0 [get_ports $core_tails]
    set_output_delay {*}$ring_side -max 50 [get_ports {scan_out[7]}]
    set_output_delay {*}$ring_side -min 0 [get_ports {scan_out[7]}]
} else {
    set scan_side [at_mean_arrival scan_clk]
    set scan_inputs [get_ports {scan_in* scan_en}]
    set_input_delay {*}$scan_side -max 4000 $scan_inputs
    set_input_delay {*}$scan_side -min 0 $scan_inputs
    set_output_delay {*}$scan_side -max 4000 [get_ports scan_out*]
    set_output_delay {*}$scan_side -min 0 [get_ports scan_out*]
}

# Resets
# The raw resets are asserted asynchronously and released through each domain's reset_sync.
# A reset lasts 200 ns at least, so bound the assertion to 3 ns, under one HI lane period,
# and leave hold to the synchronizers.
set raw_resets [get_ports {core_rst_n ring_rst_n lane_rst_n*}]
set_max_delay 3000 -ignore_clock_latency -from $raw_resets
set_false_path -hold -from $raw_resets

# Crossings
if {$mode ne "shift"} {
    # Ring requests and acknowledges cross between ring_clk and core_clk by toggles through
    # synchronizers, with the request's words held stable. Bound each path to one core period
    # and leave hold to the synchronizers.
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
}

# Each partition's delimiter settings change only while its lane has no open window, many lane
# cycles before the search reads them. Bound them to 3 ns, under one HI lane period, in place of
# the one core period below.
set settings [get_pins {u_lane*/cfg_delimiter* u_lane*/cfg_threshold* u_lane*/cfg_search_words*}]
set_max_delay 3000 -ignore_clock_latency -to $settings

# Each partition's lane FIFO, syndrome handshake and descriptor FIFO cross between core_clk and
# its lane clock, and its mux enables between the two lane sources. Bound each path to the
# shorter period of its two clocks and leave hold to the synchronizers.
foreach lane $lanes {
    foreach {from to bound} [list \
        $core_clock lane_hi$lane 1000 lane_hi$lane $core_clock 1000 \
        $core_clock lane_lo$lane 1000 lane_lo$lane $core_clock 1000 \
        lane_hi$lane lane_lo$lane 3215 lane_lo$lane lane_hi$lane 3215] {
        set_max_delay $bound -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
        set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
}

# The partitions' views are written in the functional modes, where a chain's last flop is clocked
# by a lane source. In shift that flop runs on scan_clk through the partition's own mux, so each partition's scan_out
# gets one scan_clk period, with the output's budget inside it, in place of the one core period
# of the lane crossings above.
if {$mode eq "shift"} {
    set_max_delay 10000 -ignore_clock_latency -through [get_pins {u_lane*/scan_out*}] -to [get_ports scan_out*]
}
