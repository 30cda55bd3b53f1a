# Timing through a metal-only change

source flow/load.tcl
read_db $results/8_route.odb
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set block [ord::get_db_block]

# Extract
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/metal_timing.spef
foreach corner $corners {
    read_spef -corner $corner $results/metal_timing.spef
}

# Find the spares in use
# A spare gate is in use once its output drives a net.
set used {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_} [$inst getName]] || [[$inst getMaster] isSequential]
        || [string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend used [$inst getName]
        }
    }
}
if {[llength $used] == 0} {
    error "metal timing: no spare in use"
}
set outputs [get_pins -of_objects [get_cells $used] -filter "direction == output"]

# Report every path through the change
set report $results/metal_timing.rpt
set summary {}
set hold_misses {}
file delete $report
foreach corner $corners {
    foreach {delay kind} {max setup min hold} {
        report_checks -through $outputs -path_delay $delay -scenes $corner -group_path_count 1000 \
            -endpoint_path_count 1 -format end -digits 1 >> $report
        report_checks -through $outputs -path_delay $delay -scenes $corner -group_path_count 1 \
            -fields {slew capacitance fanout} -digits 1 >> $report
        set worst ""
        foreach end [find_timing_paths -through $outputs -path_delay $delay -scenes $corner \
                -group_path_count 1000 -endpoint_path_count 1] {
            set slack [expr {[$end slack] * 1e12}]
            set pin [get_full_name [$end pin]]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack $pin]
            }
            if {$kind eq "hold" && $slack < $::env(HOLD_MARGIN)} {
                dict set hold_misses $pin 1
            }
        }
        lassign $worst slack pin
        set line [format "%-5s %-5s %8.1f ps at %s" $corner $kind $slack $pin]
        puts "metal timing: $line"
        lappend summary $line
    }
}
set file [open $results/metal_timing.txt w]
puts $file [join $summary \n]
close $file

# Mend hold with spare buffers
# A changed register input whose path through the change has less hold
# slack than the flow's hold margin, which covers extraction and the
# sign-off derates, gets the nearest free spare buffer in front of it, by
# rewiring only.
# The buffers join the hold patch, and the change is laid again.
set free {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_buf[24]$} [$inst getName]] && [lsearch $used [$inst getName]] < 0} {
        lappend free $inst
    }
}
set file [open $results/metal_hold.tcl a]
dict for {pin _} $hold_misses {
    set iterm [$block findITerm $pin]
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach inst $free {
        set reach [expr {abs([[$inst getBBox] xMin] - $x) + abs([[$inst getBBox] yMin] - $y)}]
        if {$best eq "" || $reach < [lindex $best 1]} {
            set best [list $inst $reach]
        }
    }
    lassign $best inst reach
    set units [$block getDbUnitsPerMicron]
    if {$inst eq "" || $reach > $::env(METAL_BOUND) * $units} {
        error "metal timing: hold misses at $pin and no free spare buffer lies within $::env(METAL_BOUND) um"
    }
    set free [lsearch -all -inline -not -exact $free $inst]
    set net [$iterm getNet]
    puts $file [list metal_gate [$inst getName] [list A [list net [$net getName]]]]
    puts $file [list metal_sink [list pin [[$iterm getInst] getName] [[$iterm getMTerm] getName]] [list gate [$inst getName]]]
    puts "metal timing: hold at $pin mended with [$inst getName], [format %.1f [expr {double($reach) / $units}]] um away"
}
close $file
set file [open $results/metal_hold.count w]
puts $file [dict size $hold_misses]
close $file
