# Mode constraints

source flow/load.tcl
read_db $results/final/$level.odb
read_spef $results/final/$level.spef

# Apply the mode
# The port budgets take their reference pins from the built tree, so the
# extracted parasitics are read before the constraints.
set mode $::env(VIEW_MODE)
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]

# Write the view
set view $results/views/${level}_$mode.sdc
write_sdc $view

# Name the level and mode on the first line
# The writer opens the file with its own stamp, so the line is put in front.
set file [open $view]
set text [read $file]
close $file
set file [open $view w]
puts $file "# $level constraints, $mode mode"
puts -nonewline $file $text
close $file
