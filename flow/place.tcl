# Placement and repair

source flow/load.tcl
read_db $results/4_spares.odb
read_sdc constraints/$level.sdc
source $platform/setRC.tcl
if {[file exists $::env(FLOW_HOOKS)/place_pre.tcl]} {
    source $::env(FLOW_HOOKS)/place_pre.tcl
}

# Give every tied pin its own tie cell
# Synthesis leaves one tie cell for all tied pins of a kind, and repair
# would buffer that net instead.
set tie_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match TIE* [$master getName]]} {
        continue
    }
    foreach pin [$master getMTerms] {
        if {[$pin getSigType] eq "SIGNAL"} {
            lappend tie_pins "*/[$master getName]/[$pin getName]"
        }
    }
}
foreach pin [lsort -unique $tie_pins] {
    repair_tie_fanout -separation 0.3 $pin
}

# Buffer ports and repair
# Later repair may take a port buffer out to rebuffer its fanout, which
# leaves the port on logic. Holding each port's own net keeps the buffer.
estimate_parasitics -placement
buffer_ports
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set_dont_touch [get_nets -of_objects $port]
}
repair_design
repair_timing -setup

# Legalize
detailed_placement
improve_placement
check_placement -verbose

# Report timing
# Clocks are still ideal here, so the port budgets count from the clock edge.
estimate_parasitics -placement
set report $results/5_place_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
if {[file exists $::env(FLOW_HOOKS)/place_post.tcl]} {
    source $::env(FLOW_HOOKS)/place_post.tcl
}

write_db $results/5_place.odb
write_def $results/5_place.def
write_verilog $results/5_place.v
