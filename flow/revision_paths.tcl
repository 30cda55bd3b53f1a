# Revision read paths

source flow/load.tcl
read_db $results/final/$level.odb
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
foreach corner $corners {
    read_spef -corner $corner $results/final/${level}_$corner.spef
}
set block [ord::get_db_block]
set report [open $::env(REVISION_PATHS) w]
for {set bit 0} {$bit < 8} {incr bit} {
    foreach side {high low} pin {H L} {
        set tie [$block findInst "u_cfg.u_revision.g_bit\[$bit\].u_$side"]
        set net [[$tie findITerm $pin] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set tie_box [$tie getBBox]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set gate [$iterm getInst]
            set box [$gate getBBox]
            set distance [expr {(abs([$box xMin] - [$tie_box xMin]) + abs([$box yMin] - [$tie_box yMin])) \
                / double([$block getDbUnitsPerMicron])}]
            set output ""
            foreach out [$gate getITerms] {
                if {[$out isOutputSignal]} {
                    set output "[$gate getName]/[[$out getMTerm] getName]"
                }
            }
            puts $report [format "bit %d on u_%s, read by %s/%s, %.2f um from its pair (Manhattan)" \
                $bit $side [$gate getName] [[$iterm getMTerm] getName] $distance]
            # Report through the read pin and through the gate's output
            # The timer takes a tie cell's output as a constant, so only the
            # read gates of bits on tie-high cells pass the read decode's arc.
            close $report
            report_checks -path_delay max -through [get_pins "[$gate getName]/[[$iterm getMTerm] getName]"] \
                -format end -digits 1 >> $::env(REVISION_PATHS)
            report_checks -path_delay max -through [get_pins $output] -format end -digits 1 >> $::env(REVISION_PATHS)
            set report [open $::env(REVISION_PATHS) a]
        }
    }
}
close $report
puts [exec cat $::env(REVISION_PATHS)]
