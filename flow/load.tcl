# Libraries and level settings

set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS)
set level $::env(LEVEL)

# Read the corners
# Placement reads the slow corner alone. From the clock tree on, a stage
# sets CORNERS to "SS FF" so that hold is repaired at both.
set corners SS
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
}
# Each corner reads the partition's view of that corner.
set corner_libraries {SS SLOW_CELL_LIBS FF FAST_CELL_LIBS TT TYPICAL_CELL_LIBS}
proc corner_libraries {corner} {
    set macros [string map [list @CORNER@ $corner] $::env(MACRO_LIBS)]
    return [concat $::env([dict get $::corner_libraries $corner]) $macros]
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [corner_libraries $corner] {
            read_liberty -corner $corner $file
        }
    }
} else {
    foreach file [corner_libraries $corners] {
        read_liberty $file
    }
}

# Bar cells
# Flops stay on the first Vt in every size. The smallest cells are barred to
# ease routing.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* SDF* DH* DL*}
unset_dont_use SDFH*_ASAP7_75t_[lindex $::env(VTS) 0]

# Repair hold
# The HB delay cells are freed for hold repair alone. HB4xp67 gives some
# 2.6 times the delay of BUFx2 for 1.4 times its area, which halves the
# area spent on hold, and setup repair never sees these slow cells.
proc repair_hold {} {
    set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
    set_dont_use $delay_cells
}
