# Partition floorplan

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

# Place the response SRAMs
# Sorted by name, the banks come in lane order.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend srams [$inst getName]
    }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != [llength $sram_sites]} {
    error "found [llength $srams] response SRAMs for [llength $sram_sites] sites"
}
foreach name $srams site $sram_sites {
    lassign $site x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    puts "placed $name at $x $y $orientation"
}

# Keep cells off the SRAM edges
# Every SRAM gets a halo of 1.08 um, which leaves the router room along the
# pin edge. A placement blockage of the same extent, cut at the core edge,
# holds the placers to it.
set keep_out [expr {round(1.08 * [$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
foreach name $srams {
    set inst [$block findInst $name]
    odb::dbBox_create $inst $keep_out $keep_out $keep_out $keep_out
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $keep_out, [$core xMin])}] [expr {max([$box yMin] - $keep_out, [$core yMin])}] \
        [expr {min([$box xMax] + $keep_out, [$core xMax])}] [expr {min([$box yMax] + $keep_out, [$core yMax])}]
}

# Insert taps
set tap TAPCELL_ASAP7_75t_[lindex $::env(VTS) 0]
tapcell -distance 20 -tapcell_master $tap -endcap_master $tap \
    -halo_width_x 1.08 -halo_width_y 1.08

write_db $results/1_floorplan.odb
