# Global route and repair

source flow/load.tcl
source flow/clock_report.tcl
read_db $results/6_cts.odb
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer [dict get {fdc_rx M5 fdc_top M7} $level]
if {[file exists $::env(FLOW_HOOKS)/global_route_pre.tcl]} {
    source $::env(FLOW_HOOKS)/global_route_pre.tcl
}

# Route
# The partition keeps M7 free for the top's straps.
set top_layer [dict get {fdc_rx M6 fdc_top M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
global_route -congestion_report_file $results/7_congestion.rpt -verbose
estimate_parasitics -global_routing
report_clock_arrivals $results/7_groute_clock.rpt

# Repair on the routes
global_route -start_incremental
repair_design
repair_timing -setup

# Repair hold on placement estimates
# The global routes put some leaf nets of the top's tree 30 ps later than
# extraction does, and hold repair then padded some 2,400 paths that met.
# The placement estimate of the clock matches extraction within 5 ps, and
# its shorter data wires keep hold on the safe side.
estimate_parasitics -placement
repair_hold
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $results/7_congestion.rpt

# Report
estimate_parasitics -global_routing
set report $results/7_groute_timing.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 1 -format end -digits 1
    report_checks -path_delay min -scenes $corner -group_path_count 1 -format end -digits 1
}
report_tns -max -digits 1
report_tns -min -digits 1
report_design_area

write_guides $results/7_groute.guide
write_db $results/7_groute.odb
