# Clock tree and timing repair

source flow/load.tcl
source flow/clock_report.tcl
read_db $results/5_place.odb
read_sdc constraints/$level.sdc
source $platform/setRC.tcl
if {[file exists $::env(FLOW_HOOKS)/cts_pre.tcl]} {
    source $::env(FLOW_HOOKS)/cts_pre.tcl
}

# Estimate clock wires on upper layers
# The platform's clock estimate is set for thin layers and makes the tree
# far slower than it routes. The partition's routed tree came closest to
# M5's figures, and the top's, with its long trunks on M6 and M7, to M7's.
set_wire_rc -clock -layer [dict get {fdc_rx M5 fdc_top M7} $level]
estimate_parasitics -placement

# Build the tree
# A level with a clock tree script of its own builds its tree there.
if {[file exists flow/$level/clock_tree.tcl]} {
    source flow/$level/clock_tree.tcl
} else {
    clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -max_skew $::env(CTS_MAX_SKEW)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}

# Take the port budgets from the tree
# The SDC counts port delays from the mean clock arrival at the registers
# once the tree stands.
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold at both corners
repair_design
repair_timing -setup
repair_hold
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
set report $results/6_cts_timing.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 1 -format end -digits 1
    report_checks -path_delay min -scenes $corner -group_path_count 1 -format end -digits 1
}
report_tns -max -digits 1
report_tns -min -digits 1
report_clock_arrivals $results/6_cts_clock.rpt
report_design_area
if {[file exists $::env(FLOW_HOOKS)/cts_post.tcl]} {
    source $::env(FLOW_HOOKS)/cts_post.tcl
}

write_db $results/6_cts.odb
