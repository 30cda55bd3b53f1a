# Response SRAM paths

source flow/load.tcl
source flow/clock_report.tcl
read_db $results/final/$level.odb
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $results/final/${level}_$corner.spef
}

set srams [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
if {[llength $srams] != 4} {
    error "expected four response SRAMs, found [llength $srams]"
}
set inputs [get_pins -of_objects $srams -filter "direction == input && name != clk"]
set outputs [get_pins -of_objects $srams -filter "direction == output"]
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set enables [get_pins -of_objects $gates -filter "name == ENA"]
set report [open $::env(SRAM_PATHS) w]
foreach corner $corners {
    set groups [list "into the SRAMs" $inputs "from the SRAMs" $outputs]
    if {[llength $enables]} {
        lappend groups "into the gate enables" $enables
    } else {
        puts $report "$corner: no SRAM clock gates"
    }
    foreach {kind pins} $groups {
        foreach {check delay} {setup max hold min} {
            set option [expr {$kind eq "from the SRAMs" ? "-from" : "-to"}]
            set path [find_timing_paths -path_delay $delay -scene $corner $option $pins -group_path_count 1]
            if {[llength $path] == 0} {
                error "no $check path $kind at $corner"
            }
            set path [lindex $path 0]
            set line [format "%s %s %s: slack %+.1f ps, %s to %s" $corner $check $kind \
                [expr {[get_property $path slack]}] [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
            puts $line
            puts $report $line
        }
    }
}
close $report
report_clock_arrivals $::env(SRAM_PATHS).clock
