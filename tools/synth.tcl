# Synthesis script

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)

# Read the slow libraries
# Read every Vt at SS, cells first, because the first file sets the time unit.
foreach file $::env(SYNTH_CELL_LIBS) {
    read_liberty $file
}
foreach file $::env(SYNTH_MACRO_LIBS) {
    read_liberty $file
}

# Bar cells
# Keep flops and latches on the first Vt, so that the scan swap finds a twin
# of the same Vt. DFFHQx4 has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
foreach vt [lrange $::env(VTS) 1 end] {
    set_dont_use [list DFF*_ASAP7_75t_$vt DH*_ASAP7_75t_$vt DL*_ASAP7_75t_$vt]
}

# Read the design
set_thread_count $::env(SYNTH_THREADS)
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs $::env(SYNTH_RESETS)
foreach module $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $module
}
read_rtl -top $top {*}$::env(SYNTH_FILES)
link_design $top

# Constrain
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
# Keep the instantiated clock gates and the revision field's tie cells, so
# that no constant of a tie pair is folded into the ID's read path.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
set ties [get_cells -hierarchical -quiet -filter "ref_name =~ TIE*"]
foreach kept [list $gates $ties] {
    if {[llength $kept] > 0} {
        set_dont_touch $kept
    }
}

# Build
synthesize -stages $out/stages
write_netlist $out/$top.v

# Report
report_cell_usage -flat > $out/synth_cells.rpt
report_design_area
report_checks -path_count 5 > $out/synth_timing.rpt
report_wns
report_tns
