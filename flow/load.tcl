# Libraries and level settings

set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS)
set level $::env(LEVEL)

# Read the slow corner
foreach file [concat $::env(SLOW_CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $file
}

# Bar cells
# Flops stay on the first Vt in every size. The smallest cells are barred to
# ease routing.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* SDF* DH* DL*}
unset_dont_use SDFH*_ASAP7_75t_[lindex $::env(VTS) 0]
