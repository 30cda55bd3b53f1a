# Clock arrival report

# Print the arrival of each clock at its flops and macro clock pins
# An arrival is taken midway between early and late, as for the port
# budgets. Flops are counted apart from the macros, whose clock pins the
# skew limit does not cover.
proc report_clock_arrivals {path} {
    set blocks {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master isBlock]} {
                lappend blocks [$master getName]
            }
        }
    }
    set report [open $path w]
    foreach scene [sta::scenes] {
        set corner [$scene name]
        foreach clock [all_clocks] {
            set clock_name [get_name $clock]
            set flops {}
            set macros {}
            foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
                with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
                if {![regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
                    continue
                }
                set arrival [expr {($early + $late) / 2}]
                if {[get_property [$pin instance] ref_name] in $blocks} {
                    lappend macros [list [get_full_name $pin] $arrival]
                } else {
                    lappend flops $arrival
                }
            }
            if {![llength $flops]} {
                continue
            }
            set flops [lsort -real $flops]
            set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
            set line [format "%s %s: %d flops, arrival %.1f to %.1f, mean %.1f, spread %.1f ps" \
                $corner $clock_name [llength $flops] [lindex $flops 0] [lindex $flops end] $mean \
                [expr {[lindex $flops end] - [lindex $flops 0]}]]
            puts $line
            puts $report $line
            foreach macro [lsort -index 0 -dictionary $macros] {
                lassign $macro name arrival
                set line [format "%s %s: %s at %.1f ps, %+.1f from the flop mean" \
                    $corner $clock_name $name $arrival [expr {$arrival - $mean}]]
                puts $line
                puts $report $line
            }
        }
    }
    close $report
}
