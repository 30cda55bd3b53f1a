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
set route_options [list -bottom_routing_layer M2 -top_routing_layer $top_layer \
    -output_drc $results/8_route_drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1]
# Route the store SRAMs' nets first
# Their pins face each other across the narrow channels between SRAM pairs,
# and routed among the rest the write-data nets of a pair kept shorts and
# cut-spacing faults at the pin edges through every rip-up pass. Routed first,
# they give way last, and the rest route round them.
set first_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fakeregfile* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set first_nets [$net getName] 1
        }
    }
}
if {[dict size $first_nets] > 0} {
    puts "detailed route: [dict size $first_nets] store SRAM nets first"
    lappend route_options -first_nets [dict keys $first_nets]
}
detailed_route {*}$route_options

if {[file exists $::env(FLOW_HOOKS)/detail_route_post.tcl]} {
    source $::env(FLOW_HOOKS)/detail_route_post.tcl
}

# Route again while violations are left
# A further call goes on from the wires that stand. The signal nets of the
# violations lose their wires first, so that they are laid anew, and each
# call gets a seed of its own, because the router repeats a call that
# changes nothing.
proc violating_nets {report} {
    drt::check_drc -output_file $report
    set file [open $report]
    set text [read $file]
    close $file
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        if {$name ni {VDD VSS}} {
            dict set nets $name 1
        }
    }
    puts "detailed route: [regexp -all {violation type:} $text] violations on [dict size $nets] signal nets"
    return [dict keys $nets]
}
set block [ord::get_db_block]
set passes 0
while {[llength [set nets [violating_nets $results/8_route_drc.rpt]]] > 0 && $passes < 8} {
    foreach name $nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    incr passes
    detailed_route {*}$route_options -or_seed $passes
}
write_db $results/8_route.odb
