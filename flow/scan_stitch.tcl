# Scan chains of one level, stitched by location on the placed database

# Shift mode first, because it tells which flops scan_clk reaches. The main mode then replaces
# it for the rest of the stage.
set main_sdc $::env(SDC_FILE)
set ::env(SDC_FILE) [file join [file dirname $main_sdc] shift.sdc]
source flow/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set results $::env(RESULTS_DIR)
set chain_count 8
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

proc clock_names {pin} {
    set names {}
    foreach clock [get_property [get_pins $pin] clocks] {
        lappend names [get_name $clock]
    }
    return [lsort -unique $names]
}

# The mux's own flops on the raw lane sources never see scan_clk, so they stay off the chains.
# They go back to plain flops of the same size and flavour, because scan_en would otherwise reach
# their SE from scan_clk's domain as a path of the lane source's period.
set scanned {}
set kept_off {}
set plain_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} {
        continue
    }
    if {"scan_clk" in [clock_names [$inst getName]/CLK]} {
        lappend scanned $inst
    } else {
        lappend plain_flops $inst
    }
}
foreach inst $plain_flops {
    set plain_name [$inst getName]
    if {![regexp {^SDFHx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> plain_size plain_vt]} {
        error "scan stitch: $plain_name is off the chains but no SDFH"
    }
    set plain_nets {}
    foreach pin {CLK D QN} {
        dict set plain_nets $pin [[$inst findITerm $pin] getNet]
    }
    set plain_location [$inst getLocation]
    set plain_orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set plain [odb::dbInst_create $block [$db findMaster DFFHQNx${plain_size}_ASAP7_75t_$plain_vt] $plain_name]
    dict for {pin net} $plain_nets {
        [$plain findITerm $pin] connect $net
    }
    $plain setOrient $plain_orient
    $plain setLocation {*}$plain_location
    $plain setPlacementStatus PLACED
    lappend kept_off $plain_name
}

read_sdc -mode functional $main_sdc
set ::env(SDC_FILE) $main_sdc
foreach inst $scanned {
    set name [$inst getName]
    set functional($name) [join [clock_names $name/CLK] +]
}
puts "scan stitch: [llength $scanned] scan flops on chains, [llength $kept_off] kept off: $kept_off"

# Chain order of the domains: core_clk, lane clocks, ring_clk, then any other
proc domain_rank {clock} {
    switch -regexp -- $clock {
        {^core_clk$} { return 0 }
        {^lane_}     { return 1 }
        {^ring_clk$} { return 2 }
        default      { return 3 }
    }
}

# Units: a synchronizer's stages stay together in stage order, so that no chain ends on a
# first stage; every other flop is a unit of its own
foreach inst $scanned {
    set name [$inst getName]
    set box [$inst getBBox]
    set x($name) [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y($name) [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[regexp {^(.*)\.stage\\?\[([0-9]+)\\?\]} $name -> prefix stage]} {
        set key "$functional($name) $prefix"
        lappend stages($key) [list $stage $name]
    } else {
        set units($name) [list $name]
        set unit_domain($name) $functional($name)
    }
}
foreach key [array names stages] {
    set members {}
    foreach entry [lsort -integer -index 0 $stages($key)] {
        lappend members [lindex $entry 1]
    }
    set unit [lindex $members 0]
    set units($unit) $members
    set unit_domain($unit) [lindex $key 0]
}
foreach unit [array names units] {
    set sum_x 0.0
    set sum_y 0.0
    foreach name $units($unit) {
        set sum_x [expr {$sum_x + $x($name)}]
        set sum_y [expr {$sum_y + $y($name)}]
    }
    set size($unit) [llength $units($unit)]
    set unit_x($unit) [expr {$sum_x / $size($unit)}]
    set unit_y($unit) [expr {$sum_y / $size($unit)}]
}

set domains {}
foreach unit [array names units] {
    lappend domain_units($unit_domain($unit)) $unit
}
foreach domain [array names domain_units] {
    lappend domains [list [domain_rank $domain] $domain]
}
set domains [lmap entry [lsort -index 0 -integer [lsort -index 1 $domains]] {lindex $entry 1}]

# Scan ports
proc port_point {name} {
    global block dbu
    set box [[$block findBTerm $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set head_point($chain) [port_point "scan_in\[$chain\]"]
    set tail_point($chain) [port_point "scan_out\[$chain\]"]
}

# Balanced lengths. The domains follow one another in rank order and are cut into eight runs of
# equal length, so only a chain that takes the end of one domain and the start of the next
# crosses between clock trees.
set total [llength $scanned]
for {set chain 0} {$chain <= $chain_count} {incr chain} {
    set boundary($chain) [expr {round(double($chain) * $total / $chain_count)}]
}

# The heads spread along one edge, so each domain is cut into slabs across that edge, in the
# order of the heads
lassign $head_point(0) first_x first_y
lassign $head_point([expr {$chain_count - 1}]) last_x last_y
if {abs($last_x - $first_x) >= abs($last_y - $first_y)} {
    set slab_axis x
    set slab_sign [expr {$last_x >= $first_x ? 1 : -1}]
} else {
    set slab_axis y
    set slab_sign [expr {$last_y >= $first_y ? 1 : -1}]
}

set placed 0
set pieces {}
foreach domain $domains {
    set sorted {}
    foreach unit $domain_units($domain) {
        set along [expr {$slab_axis eq "x" ? $unit_x($unit) : $unit_y($unit)}]
        lappend sorted [list [expr {$slab_sign * $along}] $unit]
    }
    set sorted [lmap entry [lsort -real -index 0 $sorted] {lindex $entry 1}]
    set chain 0
    while {$boundary([expr {$chain + 1}]) <= $placed} {
        incr chain
    }
    set piece {}
    foreach unit $sorted {
        # A synchronizer that would straddle a cut goes whole to the chain where it starts
        if {$placed >= $boundary([expr {$chain + 1}]) && $chain < $chain_count - 1} {
            lappend pieces [list $chain $domain $piece]
            set piece {}
            incr chain
        }
        lappend piece $unit
        incr placed $size($unit)
    }
    lappend pieces [list $chain $domain $piece]
}

# Path through the units of one piece from an entry point towards an exit point. The piece is
# swept in strips across its long side. An exit near the entry turns the sweep into a U, out
# along one half of the piece and back along the other.
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc sweep {points entry} {
    set count [llength $points]
    if {$count <= 2} {
        return [lmap point [lsort -real -index 1 $points] {lindex $point 0}]
    }
    set long_min [tcl::mathfunc::min {*}[lmap point $points {lindex $point 1}]]
    set long_max [tcl::mathfunc::max {*}[lmap point $points {lindex $point 1}]]
    set short_min [tcl::mathfunc::min {*}[lmap point $points {lindex $point 2}]]
    set short_max [tcl::mathfunc::max {*}[lmap point $points {lindex $point 2}]]
    set long [expr {max($long_max - $long_min, 0.1)}]
    set short [expr {max($short_max - $short_min, 0.1)}]
    # A strip this wide balances the sweep across the strips against the steps along them
    set width [expr {min($long, max(0.5, sqrt(3.0 * $long * $short / $count)))}]
    lassign $entry entry_long entry_short
    set reverse [expr {abs($entry_long - $long_max) < abs($entry_long - $long_min)}]
    set down [expr {abs($entry_short - $short_max) < abs($entry_short - $short_min)}]
    set keyed {}
    foreach point $points {
        lassign $point id along across
        set strip [expr {int(($along - $long_min) / $width)}]
        if {$reverse} {
            set strip [expr {-$strip}]
        }
        lappend keyed [list $strip $across $id]
    }
    set order {}
    set strips [lsort -integer -unique [lmap entry $keyed {lindex $entry 0}]]
    foreach strip $strips {
        set members [lsearch -all -inline -integer -index 0 $keyed $strip]
        set members [lsort -real -index 1 $members]
        if {$down} {
            set members [lreverse $members]
        }
        foreach member $members {
            lappend order [lindex $member 2]
        }
        set down [expr {!$down}]
    }
    return $order
}

proc improve {order entry exit} {
    # Windowed 2-opt with both ends fixed
    global unit_x unit_y
    set window 24
    set count [llength $order]
    for {set pass 0} {$pass < 4} {incr pass} {
        set gain 0.0
        for {set i 0} {$i < $count - 1} {incr i} {
            set before [expr {$i == 0 ? $entry : [list $unit_x([lindex $order [expr {$i - 1}]]) $unit_y([lindex $order [expr {$i - 1}]])]}]
            set first [list $unit_x([lindex $order $i]) $unit_y([lindex $order $i])]
            set last_j [expr {min($count - 1, $i + $window)}]
            for {set j [expr {$i + 1}]} {$j <= $last_j} {incr j} {
                set last [list $unit_x([lindex $order $j]) $unit_y([lindex $order $j])]
                if {$j == $count - 1} {
                    if {$exit eq ""} {
                        set old [distance $before $first]
                        set new [distance $before $last]
                    } else {
                        set old [expr {[distance $before $first] + [distance $last $exit]}]
                        set new [expr {[distance $before $last] + [distance $first $exit]}]
                    }
                } else {
                    set after [list $unit_x([lindex $order [expr {$j + 1}]]) $unit_y([lindex $order [expr {$j + 1}]])]
                    set old [expr {[distance $before $first] + [distance $last $after]}]
                    set new [expr {[distance $before $last] + [distance $first $after]}]
                }
                if {$new < $old - 1e-6} {
                    set order [lreplace $order $i $j {*}[lreverse [lrange $order $i $j]]]
                    set gain [expr {$gain + $old - $new}]
                    set first [list $unit_x([lindex $order $i]) $unit_y([lindex $order $i])]
                }
            }
        }
        if {$gain < 0.01} {
            break
        }
    }
    return $order
}

proc route_piece {piece entry exit} {
    global unit_x unit_y
    set xs [lmap unit $piece {set unit_x($unit)}]
    set ys [lmap unit $piece {set unit_y($unit)}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    # Work in (long, short) coordinates of the piece
    set swap [expr {$span_y > $span_x}]
    set points {}
    foreach unit $piece {
        if {$swap} {
            lappend points [list $unit $unit_y($unit) $unit_x($unit)]
        } else {
            lappend points [list $unit $unit_x($unit) $unit_y($unit)]
        }
    }
    set local_entry [expr {$swap ? [lreverse $entry] : $entry}]
    set long_span [expr {$swap ? $span_y : $span_x}]
    set u_turn 0
    if {$exit ne ""} {
        set local_exit [expr {$swap ? [lreverse $exit] : $exit}]
        set u_turn [expr {abs([lindex $local_exit 0] - [lindex $local_entry 0]) < $long_span / 2.0 && [llength $points] > 8}]
    }
    if {!$u_turn} {
        set order [sweep $points $local_entry]
    } else {
        # Out along the half nearer the entry, back along the other
        set middle [lindex [lsort -real [lmap point $points {lindex $point 2}]] [expr {[llength $points] / 2}]]
        set near_low [expr {[lindex $local_entry 1] <= $middle}]
        set out {}
        set back {}
        foreach point $points {
            if {([lindex $point 2] < $middle) == $near_low} {
                lappend out $point
            } else {
                lappend back $point
            }
        }
        set out_order [sweep $out $local_entry]
        set far [lindex [lsearch -exact -inline -index 0 $points [lindex $out_order end]] 1]
        set back_order [sweep $back [list $far $middle]]
        set order [concat $out_order $back_order]
    }
    return [improve $order $entry $exit]
}

# Order of each chain: its pieces in domain order, each entered from the end of the one before
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set chain_pieces [lsearch -all -inline -integer -index 0 $pieces $chain]
    set entry $head_point($chain)
    set order {}
    for {set index 0} {$index < [llength $chain_pieces]} {incr index} {
        set piece [lindex $chain_pieces $index 2]
        if {![llength $piece]} {
            continue
        }
        if {$index == [llength $chain_pieces] - 1} {
            set exit $tail_point($chain)
        } else {
            set next [lindex $chain_pieces [expr {$index + 1}] 2]
            set next_x [expr {[tcl::mathop::+ 0.0 {*}[lmap unit $next {set unit_x($unit)}]] / [llength $next]}]
            set next_y [expr {[tcl::mathop::+ 0.0 {*}[lmap unit $next {set unit_y($unit)}]] / [llength $next]}]
            set exit [list $next_x $next_y]
        }
        set piece_order [route_piece $piece $entry $exit]
        lappend order {*}$piece_order
        set tail [lindex $units([lindex $piece_order end]) end]
        set entry [list $x($tail) $y($tail)]
    }
    set flop_order($chain) {}
    foreach unit $order {
        lappend flop_order($chain) {*}$units($unit)
    }
}

# Wire length of the nets that stitching will touch, for the report
proc net_length {net} {
    global dbu
    if {$net eq "NULL"} {
        return 0.0
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok px py
        if {$ok} {
            lappend xs $px
            lappend ys $py
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}
}

proc output_net {inst} {
    # The net on a cell's output, made if the output was left open
    global block
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            if {[$iterm getNet] eq "NULL"} {
                set net [odb::dbNet_create $block "scan_link_[$inst getId]"]
                $iterm connect $net
            }
            return [$iterm getNet]
        }
    }
    error "scan stitch: [$inst getName] has no output"
}

proc output_inverts {inst} {
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
            return [string match *N [$mterm getName]]
        }
    }
    return 0
}

proc place_near {inst px py} {
    global dbu
    $inst setLocation [expr {round($px * $dbu)}] [expr {round($py * $dbu)}]
    $inst setPlacementStatus PLACED
}

proc inside_core {point} {
    global block dbu
    set core [$block getCoreArea]
    lassign $point px py
    set px [expr {min(max($px, [$core xMin] / double($dbu) + 1.0), [$core xMax] / double($dbu) - 2.0)}]
    set py [expr {min(max($py, [$core yMin] / double($dbu) + 1.0), [$core yMax] / double($dbu) - 2.0)}]
    list $px $py
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

set touched {}
foreach inst $scanned {
    lappend touched [output_net $inst]
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend touched [[$block findBTerm "scan_in\[$chain\]"] getNet] [[$block findBTerm "scan_out\[$chain\]"] getNet]
}
set length_before 0.0
foreach net [lsort -unique $touched] {
    set length_before [expr {$length_before + [net_length $net]}]
}

# Stitch
set lockups 0
set removed_ties {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    # Head: the scan_in port through its own buffer beside the pin
    set port [$block findBTerm "scan_in\[$chain\]"]
    set port_net [$port getNet]
    set head_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    place_near $head_buffer {*}[inside_core $head_point($chain)]
    # A port net that placement keeps for its port buffer is opened for the link alone
    set port_net_kept [$port_net isDoNotTouch]
    $port_net setDoNotTouch 0
    [$head_buffer findITerm A] connect $port_net
    $port_net setDoNotTouch $port_net_kept
    set net [odb::dbNet_create $block "scan_head_$chain"]
    [$head_buffer findITerm Y] connect $net
    set previous $head_buffer

    set cells {}
    set inversions 0
    set chain_lockups 0
    set position 0
    foreach name $flop_order($chain) {
        set inst [$block findInst $name]
        # A lockup latch, open while the launching clock is low, holds each bit for half a
        # cycle where the chain passes to another clock tree, whichever tree is later
        if {$position > 0 && $functional($name) ne $functional([$previous getName])} {
            set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$chain_lockups"]
            set box [$previous getBBox]
            place_near $lockup [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]
            [$lockup findITerm D] connect $net
            [$lockup findITerm CLK] connect [[$previous findITerm CLK] getNet]
            set net [odb::dbNet_create $block "scan_lockup_${chain}_${chain_lockups}_q"]
            [$lockup findITerm Q] connect $net
            lappend cells [list $position lockup $functional([$previous getName]) [$lockup getName]]
            incr chain_lockups
            incr lockups
        }
        [$inst findITerm SI] connect $net
        lappend cells [list $position flop $functional($name) $name]
        incr inversions [output_inverts $inst]
        set net [output_net $inst]
        set previous $inst
        incr position
    }

    # Tail: the scan_out port buffer leaves the tie cell and takes the last flop
    set port [$block findBTerm "scan_out\[$chain\]"]
    set out_driver [driver_of [$port getNet]]
    if {$out_driver eq "NULL"} {
        error "scan stitch: scan_out\[$chain\] has no driver"
    }
    set out_buffer [$out_driver getInst]
    set out_input {}
    foreach iterm [$out_buffer getITerms] {
        if {[$iterm isInputSignal]} {
            lappend out_input $iterm
        }
    }
    if {[llength $out_input] != 1} {
        error "scan stitch: scan_out\[$chain\] is not driven by a buffer"
    }
    set out_input [lindex $out_input 0]
    set tie_net [$out_input getNet]
    # Placement keeps the port buffer by dont_touch: it is opened for the new input alone
    set out_buffer_kept [$out_buffer isDoNotTouch]
    $out_buffer setDoNotTouch 0
    $out_input disconnect
    $out_input connect $net
    $out_buffer setDoNotTouch $out_buffer_kept
    place_near $out_buffer {*}[inside_core $tail_point($chain)]
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        lappend removed_ties [$tie getName]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }

    set chain_length($chain) [llength $flop_order($chain)]
    set chain_inversions($chain) $inversions
    set chain_lockup_count($chain) $chain_lockups
    set chain_cells($chain) $cells
}

# Walk every chain from its port back to its head and compare with the intended order
proc load_pins {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[[$block findInst "scan_in_buffer_$chain"] findITerm Y] getNet]
    set walked {}
    while 1 {
        set next {}
        foreach iterm [load_pins $net] {
            set pin [[$iterm getMTerm] getName]
            set load [[$iterm getInst] getName]
            if {($pin eq "D" && [string match scan_lockup_* $load]) || ($pin eq "SI" && $load ni $kept_off)} {
                lappend next [$iterm getInst]
            }
        }
        if {[llength $next] == 0} {
            break
        }
        if {[llength $next] > 1} {
            error "scan stitch: chain $chain forks after [llength $walked] cells"
        }
        set inst [lindex $next 0]
        if {![string match scan_lockup_* [$inst getName]]} {
            lappend walked [$inst getName]
        }
        set net [output_net $inst]
    }
    set tail_buffer [[driver_of [[$block findBTerm "scan_out\[$chain\]"] getNet]] getInst]
    set reaches_port [expr {[lsearch -exact [lmap iterm [load_pins $net] {[$iterm getInst] getName}] [$tail_buffer getName]] >= 0}]
    if {$walked ne $flop_order($chain) || !$reaches_port} {
        error "scan stitch: chain $chain does not walk from scan_in to scan_out as stitched"
    }
}

# Legal rows for the new cells
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

set length_after 0.0
foreach net [lsort -unique $touched] {
    set length_after [expr {$length_after + [net_length $net]}]
}
set new_length 0.0
foreach net [$block getNets] {
    if {[string match scan_head_* [$net getName]] || [string match scan_lockup_* [$net getName]]} {
        set new_length [expr {$new_length + [net_length $net]}]
    }
}

# Length of each chain's own hops, from one cell's output pin to the next one's input
proc pin_point {inst pin} {
    global dbu
    lassign [[$inst findITerm $pin] getAvgXY] ok px py
    list [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set from [pin_point [$block findInst "scan_in_buffer_$chain"] Y]
    set hops 0.0
    set longest 0.0
    foreach cell $chain_cells($chain) {
        set inst [$block findInst [lindex $cell 3]]
        set input [expr {[lindex $cell 1] eq "lockup" ? "D" : "SI"}]
        set output [expr {[lindex $cell 1] eq "lockup" ? "Q" : "QN"}]
        set hop [distance $from [pin_point $inst $input]]
        set hops [expr {$hops + $hop}]
        set longest [expr {max($longest, $hop)}]
        set from [pin_point $inst $output]
    }
    set out_buffer [[driver_of [[$block findBTerm "scan_out\[$chain\]"] getNet]] getInst]
    set hop [distance $from [pin_point $out_buffer A]]
    set chain_wire($chain) [expr {$hops + $hop}]
    set chain_longest($chain) [expr {max($longest, $hop)}]
}

# Chain file: one line a chain, then one line a cell in shift order
set chain_file [open $results/scan_chains.txt w]
puts $chain_file "# $::env(DESIGN_NAME) scan chains, written by the stitch stage"
puts $chain_file "# chain CHAIN HEAD TAIL FLOPS INVERSION_PARITY LOCKUPS"
puts $chain_file "# cell CHAIN POSITION flop|lockup CLOCK INSTANCE (a lockup stands before the flop of its position)"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] $chain_length($chain) [expr {$chain_inversions($chain) % 2}] $chain_lockup_count($chain)"
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    foreach cell $chain_cells($chain) {
        puts $chain_file "cell $chain [join $cell { }]"
    }
}
close $chain_file

# Summary
set report [open $results/scan_stitch.rpt w]
foreach channel [list stdout $report] {
    puts $channel "scan stitch: $total flops in $chain_count chains, $lockups lockup latches, domains in order: $domains"
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set clocks [lsort -unique [lmap cell $chain_cells($chain) {lindex $cell 2}]]
        puts $channel [format "  chain %d  %5d flops  parity %d  lockups %d  hops %6.0f um, longest %5.1f um  %s" \
            $chain $chain_length($chain) [expr {$chain_inversions($chain) % 2}] $chain_lockup_count($chain) \
            $chain_wire($chain) $chain_longest($chain) $clocks]
    }
    puts $channel [format "scan stitch: wire length (half perimeter) of the flop outputs %.0f um before, %.0f um after, plus %.0f um of new nets; %.0f um added" \
        $length_before $length_after $new_length [expr {$length_after - $length_before + $new_length}]]
    puts $channel "scan stitch: tie cells left without loads and removed: [expr {[llength $removed_ties] ? $removed_ties : "none"}]"
}
close $report

source flow/save.tcl
