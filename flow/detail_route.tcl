# Detailed route

source flow/load.tcl
read_db $results/7_groute.odb
read_guides $results/7_groute.guide
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[file exists $::env(FLOW_HOOKS)/detail_route_pre.tcl]} {
    source $::env(FLOW_HOOKS)/detail_route_pre.tcl
}

# Route
set top_layer [dict get {fdc_rx M6 fdc_top M7} $level]
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer \
    -output_drc $results/8_route_drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1

if {[file exists $::env(FLOW_HOOKS)/detail_route_post.tcl]} {
    source $::env(FLOW_HOOKS)/detail_route_post.tcl
}
write_db $results/8_route.odb
