# Top power grid

source flow/load.tcl
read_db $results/1_floorplan.odb

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Line the straps up with the SRAM pairs
# The vertical straps run over the SRAMs and never through the pin channels
# between them, where the router needs every track. A pair of SRAMs takes
# three M5 straps, two near the left SRAM's edges and one in the right
# SRAM, and two M7 straps, one in the middle of each SRAM.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set lefts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [$inst getOrient] eq "MY"} {
        lappend lefts [expr {[[$inst getBBox] xMin] / double($units)}]
    }
}
set lefts [lsort -real $lefts]
set pair_pitch [expr {([lindex $lefts end] - [lindex $lefts 0]) / ([llength $lefts] - 1)}]
set sram_width 8.36
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch [expr {round($pair_pitch / 3 * 1000) / 1000.0}]
set m5_offset [expr {fmod([lindex $lefts 0] + 0.3, $m5_pitch)}]
set m7_width 0.544
set m7_spacing 0.128
set m7_pitch [expr {round($pair_pitch / 2 * 1000) / 1000.0}]
set m7_offset [expr {fmod([lindex $lefts 0] + ($sram_width - 2 * $m7_width - $m7_spacing) / 2, $m7_pitch)}]
puts [format "grid: SRAM pair pitch %.3f um, M5 straps every %.3f um from %.3f, M7 every %.3f um from %.3f" \
    $pair_pitch $m5_pitch $m5_offset $m7_pitch $m7_offset]

# Build the cell grid
# Rails on M1 and M2 and straps on M5 and M6 where the top places cells,
# M7 straps over the whole die with the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the M6 to M7 cuts
# The default via arrays put V6 cuts closer than the deck's spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Reach the partitions
# Each partition has its supply pins on M6 straps, joined here by M7.
define_pdn_grid -name partitions -macro -cells fdc_rx -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# Reach the store SRAMs
# Four pairs of M5 straps cross each SRAM, drop onto its M4 supply pins and
# rise to the M6 straps. With the core grid's one pair an SRAM, the drop at
# the SRAMs in the middle of the band was 2.4%.
define_pdn_grid -name store -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid store -layer M5 -width 0.12 -spacing 0.072 -pitch 2.0 -offset 0.6
add_pdn_connect -grid store -layers {M4 M5}
add_pdn_connect -grid store -layers {M5 M6}

pdngen

# Clip the straps and supply pins at the die edge
# pdngen ends the full-height M7 straps and their pin shapes 9 nm below the
# south edge, outside the block's outline.
set die [$block getDieArea]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set y_min [expr {max([$box yMin], [$die yMin])}]
            set y_max [expr {min([$box yMax], [$die yMax])}]
            if {$y_min == [$box yMin] && $y_max == [$box yMax]} {
                continue
            }
            odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] $y_min [$box xMax] $y_max \
                [$box getWireShapeType] 2
            odb::dbSBox_destroy $box
        }
    }
    set bterm [$block findBTerm $net_name]
    foreach bpin [$bterm getBPins] {
        set boxes [$bpin getBoxes]
        set outside 0
        foreach box $boxes {
            if {[$box yMin] < [$die yMin] || [$box yMax] > [$die yMax]} {
                set outside 1
            }
        }
        if {!$outside} {
            continue
        }
        set clipped [odb::dbBPin_create $bterm]
        foreach box $boxes {
            odb::dbBox_create $clipped [$box getTechLayer] [$box xMin] [expr {max([$box yMin], [$die yMin])}] \
                [$box xMax] [expr {min([$box yMax], [$die yMax])}]
        }
        $clipped setPlacementStatus [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
    }
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/2_grid.odb
