# Partition abstract

set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS)
set level $::env(LEVEL)
set corner $::env(CORNER)

# Read one corner only
# With several corners loaded, every view would get the slow corner's clock
# to output.
set libraries [dict get {SS SLOW_CELL_LIBS FF FAST_CELL_LIBS TT TYPICAL_CELL_LIBS} $corner]
foreach file [concat $::env($libraries) $::env(MACRO_LIBS)] {
    read_liberty $file
}
read_db $results/5_place.odb

# Constrain without port drivers
set timing_view 1
read_sdc constraints/$level.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# Write the views
write_timing_model -library_name ${level}_$corner -cell_name $level $results/views/${level}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $results/views/$level.lef
}
