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

# Set the grade's clk period
# Each view names its grade, whose period overrides the layout's own.
set ::CLK_PERIOD $::env(VIEW_PERIOD)
set view $results/views/${level}_${mode}_$::CLK_PERIOD.sdc
set title "# $level constraints, $mode mode, $::CLK_PERIOD ps grade"

read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]

# Write the view
write_sdc $view

# Name the level, mode and grade on the first line
# The writer opens the file with its own stamp, so the line is put in front.
set file [open $view]
set text [read $file]
close $file
set file [open $view w]
puts $file $title
puts -nonewline $file $text
close $file
