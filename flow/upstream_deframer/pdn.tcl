# Top power grid: M1 and M2 rails, M5 straps over the logic and the SRAMs, M6 straps over all
# that meet the partitions' M5 pins, M7 straps across them, and an M8 and M9 mesh for the bumps

source flow/load.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Mesh and straps
# The SRAM groups draw up to 3.4 W/mm2. At a 25 um mesh with M6 every 10.8 um and M7 every
# 12.8 um, sign-off read 2.56% static drop on VDD at the codeword buffers' SRAMs and 1.7% among
# the context banks' logic, most of it laterally along M6 and M7, whose straps are thin (0.29 and
# 0.54 um). The mesh runs at 12.5 um, M7 every 6.4 um and M6 every 5.4 um, which halves each of
# those runs. M6 straps cross each partition's M5 straps.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.2

# M5 straps beside each SRAM column
# Rows end at an SRAM's 2.16 um halo, where the 10.8 um strap pitch can leave the last cells
# 9 um of thin M2 rail from their strap: sign-off read 1.62% of VDD drop at such a row end
# beside grant table 0. A strap pair just outside each side's halo serves those row ends, and
# pdngen trims it wherever it crosses another macro's halo. A side that already has a core
# strap within a micron keeps only that one.
set block [ord::get_db_block]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set core_width [ord::dbu_to_microns [[$block getCoreArea] dx]]
set sram_halo 2.16
set pair_span 0.312
set flank_offsets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {fakeram7_128x64 fakeram_256x64 fakeram_256x128}} {
        continue
    }
    set left [ord::dbu_to_microns [[$inst getBBox] xMin]]
    set right [ord::dbu_to_microns [[$inst getBBox] xMax]]
    foreach strap [list [expr {$left - $sram_halo - 0.1 - $pair_span + 0.06}] \
                        [expr {$right + $sram_halo + 0.1 + 0.06}]] {
        set offset [expr {round(($strap - $core_left) / 0.024) * 0.024}]
        set core_phase [expr {fmod($offset - 1.2 + 1000 * 10.8, 10.8)}]
        if {$core_phase < 1.0 || $core_phase > 9.8} {
            continue
        }
        lappend flank_offsets [format %.3f $offset]
    }
}
foreach offset [lsort -unique -real $flank_offsets] {
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $core_width -offset $offset
}
puts "pdn: [llength [lsort -unique $flank_offsets]] M5 strap pairs beside the SRAMs"
# M6 and M8 both run across, so they meet only where two straps happen to overlap: M7 straps
# run upright between them to carry the bumps' current down to every M6 strap.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.576 -pitch 6.4 -offset 3.2
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Via arrays at the default pitch break the cut spacing above M6
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: the top's M6 straps drop onto their M5 supply pins
define_pdn_grid -name partitions -macro -cells lane_rx -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M5 M6}

# SRAMs: M5 straps over their M4 supply pins, under the M6 straps
# The halo below them is 0.54 um. At 2.16 um the core's M5 straps ended 0.5 um short of the top
# row of the logic band under the SRAMs, whose rails then reached the grid only between the SRAM
# columns, and sign-off read 2.03% of VSS drop there.
define_pdn_grid -name srams -macro -cells {fakeram7_128x64 fakeram_256x64 fakeram_256x128} \
    -voltage_domains CORE -halo {2.16 0.54 2.16 2.16}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

source flow/save.tcl
