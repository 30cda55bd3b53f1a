# Fill, extraction and final files

source flow/load.tcl
source flow/clock_report.tcl
read_db $::env(ROUTED_DB)
source $platform/setRC.tcl

# Fill the rows
# Plain fillers only, because decaps dropped between routed wires can break
# spacing on M1. A metal-only change keeps the fill of its base (FILL=0).
if {![info exists ::env(FILL)] || $::env(FILL)} {
    filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
}
global_connect
check_placement -verbose

# Write the layout
# The database and the DEF are written before extraction, which would drop
# the router's patches.
set final $results/final
file mkdir $final
write_db $final/$level.odb
write_def $final/$level.def
write_verilog -remove_cells {FILLER* TAPCELL*} $final/$level.v

# Extract
# The kit has one set of extraction rules, so the SPEF of every corner
# holds the same parasitics as the level's own file.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach name [list $level ${level}_SS ${level}_FF ${level}_TT] {
    write_spef $final/$name.spef
}
foreach corner $corners {
    read_spef -corner $corner $final/${level}_$corner.spef
}

# Report the clock arrivals
# The constraints are read on the extracted wires, since their port budgets
# take reference pins from the built tree. The timing of each mode is
# reported by a session of its own on the final files.
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
report_clock_arrivals $results/9_final_clock.rpt
report_design_area

# Report the cell area by kind
# Fill, taps and macros are left out of the cell area.
set areas {hold 0 clock 0 other 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set name [$inst getName]
    set kind [expr {[string match hold* $name] ? "hold" : [string match clkbuf* $name] ? "clock" : "other"}]
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
set cell_area [tcl::mathop::+ {*}[dict values $areas]]
set report [open $results/9_final_area.rpt w]
dict for {kind area} $areas {
    set line [format "%-6s %9.1f um2 %5.1f%%" $kind $area [expr {100 * $area / $cell_area}]]
    puts $line
    puts $report $line
}
puts $report [format "cells  %9.1f um2" $cell_area]
close $report
