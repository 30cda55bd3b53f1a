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
set corner_libraries {SS SLOW_CELL_LIBS FF FAST_CELL_LIBS TT TYPICAL_CELL_LIBS}
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [concat $::env([dict get $corner_libraries $corner]) $::env(MACRO_LIBS)] {
            read_liberty -corner $corner $file
        }
    }
} else {
    foreach file [concat $::env([dict get $corner_libraries $corners]) $::env(MACRO_LIBS)] {
        read_liberty $file
    }
}

# Bar cells
# Flops stay on the first Vt in every size. The smallest cells are barred to
# ease routing.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* SDF* DH* DL*}
unset_dont_use SDFH*_ASAP7_75t_[lindex $::env(VTS) 0]
