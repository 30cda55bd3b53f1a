# Final timing of one mode and corner

source flow/load.tcl
read_db $results/final/$level.odb
set mode $::env(TIMING_MODE)
set corner $corners

# Read the open extractor's parasitics
# The router's own extraction puts some 9% more capacitance on the wires
# than sign-off's, which read up to 16 ps less setup on nearly critical
# paths.
read_spef $results/final/timing.spef

# Read the constraints on the extracted wires
# The port budgets take their reference pins from the built tree, so the
# constraints are read after the parasitics, as at sign-off. One corner is
# loaded, because with several a generated clock's latency mixes them.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]

# Report the worst path of every group
set report $results/final/timing_${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 1 -format end -digits 1 > $report
report_checks -path_delay min -group_path_count 1 -format end -digits 1 >> $report
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -digits 1 >> $report

# Sum up over every group
set line [format "%s %s %s setup %.1f tns %.1f hold %.1f hold_tns %.1f" $level $mode $corner \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
puts $line
set file [open $report a]
puts $file "worst $line"
close $file
