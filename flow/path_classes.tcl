# Worst path to every endpoint

set level $::env(CLASS_LEVEL)
set corner $::env(CLASS_CORNER)
set mode $::env(CLASS_MODE)

# Read the corner's libraries
foreach file $::env(CLASS_LIBS) {
    read_liberty $file
}

# Link the level's final netlist
read_verilog $::env(CLASS_NETLIST)
link_design $level

# Read the open extractor's parasitics
read_spef $::env(CLASS_SPEF)

# Read the constraints at the grade's clk period
# The port budgets take their reference pins from the built tree, so the
# constraints are read after the parasitics, as at sign-off.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
set ::CLK_PERIOD $::env(CLASS_PERIOD)
read_sdc $::env(CLASS_SDC)
set_propagated_clock [all_clocks]

# Count loaded drivers without parasitics
# Unused SRAM outputs and unread carry outputs have no wire, so a driver
# counts only where a cell input is on its net.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set bare 0
foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    # A port's net has the port's name
    set pins [get_pins -quiet $name]
    if {[llength $pins]} {
        set nets [get_nets -quiet -of_objects $pins]
    } elseif {[llength [get_ports -quiet $name]]} {
        set nets [get_nets -quiet $name]
    } else {
        incr bare
        continue
    }
    set nets [lsearch -all -inline -not -exact $nets NULL]
    if {[llength $nets] && [llength [get_pins -quiet -of_objects $nets -filter "direction == input"]]} {
        incr bare
    }
}

# Write the session's figures
set report [open $::env(CLASS_REPORT) w]
puts $report "level $level"
puts $report "corner $corner"
puts $report "mode $mode"
foreach clock [all_clocks] {
    puts $report "period [get_name $clock] [get_property $clock period]"
}
puts $report "unannotated $bare"
puts $report "endpoints [sta::endpoint_count]"

# Write the worst path to each endpoint
# A path line gives its slack, the cells between its start and its end,
# and both ends. An endpoint that two clocks capture can come once a group.
foreach {check delay} {setup max hold min} {
    puts $report "worst $check [worst_slack -$delay]"
    puts $report "failing $check [sta::endpoint_violation_count $delay]"
    set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
    puts $report "section $check [llength $paths]"
    foreach path $paths {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        set ends [list [sta::top_instance] [$start instance] [$end instance]]
        set cells {}
        foreach point [get_property $path points] {
            set cell [[get_property $point pin] instance]
            if {$cell ni $ends && $cell ni $cells} {
                lappend cells $cell
            }
        }
        puts $report [format "%.2f %d %s %s" [get_property $path slack] [llength $cells] \
            [get_full_name $start] [get_full_name $end]]
    }
    puts $report "end $check"
    puts "classes: $check [llength $paths] endpoints timed, worst [format %.1f [worst_slack -$delay]] ps"
}
close $report
