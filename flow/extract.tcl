# Parasitics for final timing

set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS)
set level $::env(LEVEL)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $results/final/$level.def

# Set the via resistances
# The technology LEF gives the cut layers none, and the extractor takes each
# via's resistance from its cut layer. The RC settings take their units from
# Liberty.
suppress_message STA 1212
foreach file $::env(SLOW_CELL_LIBS) {
    read_liberty $file
}
source $platform/setRC.tcl

# Extract
# The kit has one set of rules, so this file serves every corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final/timing.spef
