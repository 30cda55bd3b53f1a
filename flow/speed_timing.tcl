# Timing at a faster clock

set out $::env(SPEED_RESULTS)
set view $::env(SPEED_VIEW)
file mkdir $out

# Read the slow corner
foreach file $::env(SPEED_LIBS) {
    read_liberty $file
}

# Load the level, or both levels flat
# The top's netlist names the partition as a module, so reading the
# partition's netlist first puts its gates in every copy.
if {$view eq "flat"} {
    foreach file $::env(SPEED_LEFS) {
        read_lef $file
    }
    foreach file $::env(SPEED_NETLISTS) {
        read_verilog $file
    }
    link_design -hier fdc_top
} else {
    read_db $::env(SPEED_DB)
}

# Read the parasitics
proc read_parasitics {} {
    read_spef $::env(SPEED_SPEF)
    foreach instance $::env(SPEED_BLOCKS) {
        read_spef -path $instance $::env(SPEED_BLOCK_SPEF)
    }
}
read_parasitics

# Read the constraints at the given clk period
# The parasitics go in first, so that the port budgets take their reference
# pin from the extracted tree as sign-off does. They are read once more
# afterwards, because a port load set after them is timed wrongly until then.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
set ::CLK_PERIOD $::env(SPEED_PERIOD)
read_sdc $::env(SPEED_SDC)
set_propagated_clock [all_clocks]
read_parasitics

# Derate the response SRAMs as the partition's own constraints do
# The top's constraints name only the store SRAMs.
if {$::env(SPEED_DERATE_SDC) ne ""} {
    set file [open $::env(SPEED_DERATE_SDC)]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*set_timing_derate\s.*get_lib_cells} $line]} {
            puts "speed: [string trim $line]"
            eval $line
        }
    }
    close $file
}

# List the loaded drivers without parasitics
# Unused SRAM outputs and unread carry outputs have no wire, so a driver
# counts only where a cell input is on its net.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pins [get_pins -quiet $name]
    if {![llength $pins]} {
        set pins [get_ports -quiet $name]
    }
    set nets [lsearch -all -inline -not -exact [get_nets -quiet -of_objects $pins] NULL]
    if {![llength $pins] || ([llength $nets]
            && [llength [get_pins -quiet -of_objects $nets -filter "direction == input"]])} {
        lappend bare $name
    }
}
set file [open $out/unannotated.txt w]
puts $file [join $bare "\n"]
close $file

# Report the worst endpoints
# Each path group gives its worst endpoints, and the summary keeps the
# worst of them over all groups.
set count $::env(SPEED_ENDPOINTS)
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
    -format json > $out/endpoints.json

# Report a wider pool for the worst path of each group
report_checks -path_delay max -group_path_count $::env(SPEED_POOL) -endpoint_path_count 1 -sort_by_slack \
    -format json > $out/pool.json
set srams [get_cells -hierarchical -filter "ref_name =~ fake*"]
set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]
report_checks -path_delay max -from $sram_outputs -group_path_count $::env(SPEED_POOL) -endpoint_path_count 1 \
    -sort_by_slack -format json > $out/srams.json

# Write the figures
set summary [open $out/summary.txt w]
foreach clock [all_clocks] {
    puts $summary "period [get_name $clock] [get_property $clock period]"
}
puts $summary "setup_wns [worst_slack -max]"
puts $summary "setup_tns [total_negative_slack -max]"
puts $summary "failing_endpoints [sta::endpoint_violation_count max]"
puts $summary "unannotated [llength $bare]"
close $summary
puts "speed: $view [worst_slack -max] ps worst, [total_negative_slack -max] ps total"

# Mark the session finished
close [open $out/done w]
