# Top floorplan

source flow/load.tcl

# Read the netlist
foreach file [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $file
}
read_verilog $results/synth/$level.v
link_design $level
read_sdc constraints/$level.sdc
source $results/outline.tcl

# Make rows and tracks
initialize_floorplan -site asap7sc7p5t -die_area $die_area -core_area $core_area
source $platform/openRoad/make_tracks.tcl

# Keep rows in the band only
# The gaps around the partitions are routing channels, and every port of the
# top and of the partitions lies on the band, so no top cell belongs there.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
lassign $band band_west band_south band_east band_north
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $band_south * $units || [$box yMax] > $band_north * $units} {
        odb::dbRow_destroy $row
    }
}

# Find instances of a master, sorted by name
proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# Place the partitions
# u_rx0 and u_rx1 stand north of the band, u_rx2 and u_rx3 south of it in
# MX, so that every port edge faces the band.
set partitions [instances_of fdc_rx]
if {[llength $partitions] != [llength $partition_sites]} {
    error "found [llength $partitions] partitions for [llength $partition_sites] sites"
}
foreach name $partitions site $partition_sites {
    lassign $site x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# Place the store SRAMs
# One row of eight pairs in the band, each pair mirrored so that both pin
# edges face the channel between them.
set srams [instances_of fakeregfile_128x64]
if {[llength $srams] != [llength $sram_sites]} {
    error "found [llength $srams] store SRAMs for [llength $sram_sites] sites"
}
foreach name $srams site $sram_sites {
    lassign $site x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# Keep cells off the SRAM edges
# As in the partition, every SRAM gets a halo of 1.08 um and a placement
# blockage of the same extent. Cells against the pin edges left the router
# too little room in the narrow pin channels.
set keep_out [expr {round(1.08 * $units)}]
foreach name $srams {
    set inst [$block findInst $name]
    odb::dbBox_create $inst $keep_out $keep_out $keep_out $keep_out
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
        [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]
}

# Insert taps
set tap TAPCELL_ASAP7_75t_[lindex $::env(VTS) 0]
tapcell -distance 20 -tapcell_master $tap -endcap_master $tap \
    -halo_width_x 1.08 -halo_width_y 1.08

# Place pins on the west edge in the transform block's order
source $results/pins.tcl

write_db $results/1_floorplan.odb
