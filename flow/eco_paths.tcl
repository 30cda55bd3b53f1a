# Paths of the ECO's changed inputs

source flow/load.tcl
read_db $::env(PATHS_DB)
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
foreach corner $corners {
    read_spef -corner $corner [file rootname $::env(PATHS_DB)]_$corner.spef
}

# Collect the inputs that the patch moves
# A metal-only change names them in PATHS_PINS.
set pins {}
if {[info exists ::env(PATHS_PINS)]} {
    foreach name $::env(PATHS_PINS) {
        lappend pins [get_pins $name]
    }
} else {
    set file [open $::env(ECO_PATCH)]
    foreach line [split [read $file] \n] {
        if {[lindex $line 0] eq "eco_sink" && [lindex $line 1 0] eq "pin"} {
            lappend pins [get_pins "[lindex $line 1 1]/[lindex $line 1 2]"]
        }
    }
    close $file
}

# Report the worst setup and hold path to each
set report [open $::env(PATHS_REPORT) w]
puts $report "# [llength $pins] inputs of $::env(PATHS_DB)"
close $report
report_checks -path_delay max -to $pins -group_path_count 1 -scenes SS -digits 1 >> $::env(PATHS_REPORT)
report_checks -path_delay min -to $pins -group_path_count 1 -scenes FF -digits 1 >> $::env(PATHS_REPORT)
report_checks -path_delay max -to $pins -endpoint_path_count 1 -group_path_count 100 -format end -scenes SS -digits 1 >> $::env(PATHS_REPORT)
report_checks -path_delay min -to $pins -endpoint_path_count 1 -group_path_count 100 -format end -scenes FF -digits 1 >> $::env(PATHS_REPORT)
