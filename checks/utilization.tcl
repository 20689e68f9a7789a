# Standard-cell utilization of the partition, against the specification's band

source checks/summary.tcl
source checks/read_layout.tcl

set utilization_min $::env(CHECK_UTILIZATION_MIN_PCT)
set utilization_max $::env(CHECK_UTILIZATION_MAX_PCT)

# Core less hard blockages and macros, and logic cells on it. Taps, fill and decap are left out,
# as in the floorplan's figure.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
if {$core_area <= 0} {
    error "$layout has no core area"
}
proc overlap {box core} {
    set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}
}
set available $core_area
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set available [expr {$available - [overlap [$blockage getBBox] $core]}]
    }
}
set cells 0
set cell_area 0.0
set left_out 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set available [expr {$available - [overlap [$inst getBBox] $core]}]
    } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}} {
        set left_out [expr {$left_out + double([$master getWidth]) * [$master getHeight]}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
if {!$cells} {
    error "$layout has no standard cells"
}

set utilization [expr {100.0 * $cell_area / $available}]
set inside [expr {$utilization >= $utilization_min && $utilization <= $utilization_max}]
say "utilization of [$block getName] from $layout, $utilization_min% to $utilization_max%"
say [format "%-4s %.1f%% (%d cells, %.2f um2 on %.2f um2 of core; taps, fill and decap %.2f um2 left out)" \
    [expr {$inside ? "pass" : "FAIL"}] $utilization $cells \
    [expr {$cell_area / $dbu / $dbu}] [expr {$available / $dbu / $dbu}] [expr {$left_out / $dbu / $dbu}]]
exit [expr {!$inside}]
