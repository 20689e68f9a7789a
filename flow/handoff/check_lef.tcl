# Reads one hand-off abstract and holds it to the chip's rules: its size, signal pins on the
# edge and on their layers, power pins on their layers, the die obstructed on the routing layers
# and nothing obstructed on the supply layers. Writes its signal pins, side and layer, one a line.

read_lef $::env(TECH_LEF)
read_lef $::env(CHECK_LEF)

set faults {}
set master [[ord::get_db] findMaster $::env(CHECK_CELL)]
if {$master eq "NULL"} {
    error "check_lef: no cell $::env(CHECK_CELL) in $::env(CHECK_LEF)"
}
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($units)}]
set height [expr {[$master getHeight] / double($units)}]
lassign $::env(CHECK_SIZE) expected_width expected_height
if {abs($width - $expected_width) > 0.001 || abs($height - $expected_height) > 0.001} {
    lappend faults "size $width x $height um, the routed die is $expected_width x $expected_height"
}

# Signal pins: one shape each, on an allowed layer, at the die's edge
set pins [open $::env(CHECK_PINS) w]
set signal_count 0
set sides {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_count
    set boxes {}
    foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
    }
    if {[llength $boxes] != 1} {
        lappend faults "pin $name has [llength $boxes] shapes"
        continue
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    if {$layer ni $::env(CHECK_PIN_LAYERS)} {
        lappend faults "pin $name on $layer"
    }
    set side [expr {[$box yMin] == 0 ? "south" : [$box yMax] == [$master getHeight] ? "north" :
        [$box xMin] == 0 ? "west" : [$box xMax] == [$master getWidth] ? "east" : ""}]
    if {$side eq ""} {
        lappend faults "pin $name is not on the die's edge"
    }
    dict incr sides "$side $layer"
    puts $pins "$name $side $layer"
}
close $pins
if {$signal_count != $::env(CHECK_SIGNAL_PINS)} {
    lappend faults "$signal_count signal pins, the routed level has $::env(CHECK_SIGNAL_PINS)"
}

# Power pins: shapes on each supply layer and nowhere else
foreach name {VDD VSS} {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        lappend faults "no power pin $name"
        continue
    }
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            dict incr layers [[$box getTechLayer] getName]
        }
    }
    if {[lsort [dict keys $layers]] ne [lsort $::env(CHECK_SUPPLY_LAYERS)]} {
        lappend faults "$name has shapes on [lsort [dict keys $layers]], expected $::env(CHECK_SUPPLY_LAYERS)"
    }
    lappend supplies "$name [join [lmap {layer count} $layers {string cat "$count on $layer"}] {, }]"
}

# Obstructions: the whole die on every routing layer of the level, nothing on the free layers
set covered {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer in $::env(CHECK_FREE_LAYERS)} {
        lappend faults "obstruction on $layer"
    }
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
        lappend covered $layer
    }
}
foreach layer $::env(CHECK_BLOCKED_LAYERS) {
    if {$layer ni $covered} {
        lappend faults "$layer is not obstructed over the die"
    }
}

set summary [open $::env(CHECK_SUMMARY) w]
puts $summary "$::env(CHECK_CELL) abstract: $width x $height um, $signal_count signal pins\
    ([join [lmap {place count} $sides {string cat "$count $place"}] {, }]); [join $supplies {; }];\
    obstructed over the die on [lsort -unique $covered]"
foreach fault $faults {
    puts $summary "FAIL $::env(CHECK_CELL) abstract: $fault"
}
close $summary
if {[llength $faults]} {
    exit 1
}
