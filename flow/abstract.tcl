# Abstract

set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS)
set level $::env(LEVEL)
set corner $::env(CORNER)

# Read one corner only
# With several corners loaded, every view would get the slow corner's clock
# to output.
set libraries [dict get {SS SLOW_CELL_LIBS FF FAST_CELL_LIBS TT TYPICAL_CELL_LIBS} $corner]
foreach file [concat $::env($libraries) [string map [list @CORNER@ $corner] $::env(MACRO_LIBS)]] {
    read_liberty $file
}
read_db $results/final/$level.odb

# Constrain without port drivers
# The tree is built, so the port budgets count from its mean arrival.
set timing_view 1
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
read_spef $results/final/${level}_$corner.spef

# Write the views
write_timing_model -library_name ${level}_$corner -cell_name $level $results/views/${level}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $results/views/$level.lef
}
