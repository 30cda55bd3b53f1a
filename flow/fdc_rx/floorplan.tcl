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

# Insert taps
set tap TAPCELL_ASAP7_75t_[lindex $::env(VTS) 0]
tapcell -distance 20 -tapcell_master $tap -endcap_master $tap \
    -halo_width_x 1.08 -halo_width_y 1.08

write_db $results/1_floorplan.odb
