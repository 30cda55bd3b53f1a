# Timing of the revision bits' read arcs

source flow/load.tcl
set out $::env(REVISION_OUT)
set unswapped {}
if {[info exists ::env(REVISION_UNSWAPPED)]} {
    set unswapped $::env(REVISION_UNSWAPPED)
}

# Name an instance as SPEF does
# The database keeps a backslash before each bracket of a name.
proc spef_name {names name} {
    regsub -all {[^A-Za-z0-9_]} [string map {\\ {}} $name] {\\&} escaped
    if {[dict exists $names $escaped]} {
        return [dict get $names $escaped]
    }
    return $escaped
}

# Copy a SPEF file with the tie pins of the swapped pairs moved
# Each moved pin's node stays in the net as an inner node, and the pin of the
# other cell of the pair joins it through the stub that a metal-only change
# draws. A net that the file lacks is left out, as in the base.
proc swap_spef {source target moves stub_ohm stub_ff} {
    set file [open $source]
    set text [read $file]
    close $file

    # Read the units
    if {![regexp {\*C_UNIT (\S+) (\S+)} $text -> c_scale c_unit] ||
        ![regexp {\*R_UNIT (\S+) (\S+)} $text -> r_scale r_unit]} {
        error "$source: no *C_UNIT or *R_UNIT"
    }
    set stub_c [expr {$stub_ff / ($c_scale * [dict get {PF 1000.0 FF 1.0} $c_unit])}]
    set stub_r [expr {$stub_ohm / ($r_scale * [dict get {OHM 1.0 KOHM 1000.0} $r_unit])}]

    # Read the name map
    set names {}
    set map_end [string first "\n*D_NET " $text]
    foreach {line index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} [string range $text 0 $map_end]] {
        dict set names $name "*$index"
    }

    # Turn each moved pin into an inner node of its net
    set inner_map {}
    set found {}
    foreach move $moves {
        lassign $move net old_pin new_pin new_cell
        set net_ref [spef_name $names $net]
        set start [string first "\n*D_NET $net_ref " $text]
        if {$start < 0} {
            continue
        }
        set end [string first "\n*END" $text $start]
        set last 0
        foreach word [regexp -all -inline {\S+} [string range $text $start $end]] {
            if {[string first "$net_ref:" $word] == 0} {
                set node [string range $word [string length "$net_ref:"] end]
                if {[string is integer -strict $node] && $node > $last} {
                    set last $node
                }
            }
        }
        lassign [split $old_pin /] instance pin
        set old [spef_name $names $instance]:$pin
        set inner $net_ref:[expr {$last + 1}]
        lassign [split $new_pin /] instance pin
        dict set inner_map " $old " " $inner "
        dict set inner_map " $old\n" " $inner\n"
        lappend found [list $net_ref $inner [spef_name $names $instance]:$pin $new_cell]
    }
    set text [string map $inner_map $text]

    # Attach the new pins through their stubs
    foreach entry $found {
        lassign $entry net_ref inner new new_cell
        set start [string first "\n*D_NET $net_ref " $text]
        set end [expr {[string first "\n*END" $text $start] + 5}]
        set result {}
        set section {}
        set count 0
        set moved 0
        foreach line [split [string range $text $start+1 $end-1] \n] {
            set words [regexp -all -inline {\S+} $line]
            if {[lindex $words 0] eq "*D_NET"} {
                set line [format "*D_NET %s %.6g" $net_ref [expr {[lindex $words 2] + $stub_c}]]
            } elseif {$line in {*CAP *RES *END}} {
                if {$section eq "*CAP"} {
                    lappend result "[incr count] $new $stub_c"
                }
                if {$section eq "*RES"} {
                    lappend result "[incr count] $new $inner $stub_r"
                }
                if {$line eq "*END" && $section ne "*RES"} {
                    lappend result *RES "1 $new $inner $stub_r"
                }
                set section $line
                set count 0
            } elseif {[lindex $words 0] eq "*I" && [lindex $words 1] eq $inner} {
                set line "*I $new O *D $new_cell"
                set moved 1
            } elseif {$section in {*CAP *RES} && [string is integer -strict [lindex $words 0]]} {
                set count [lindex $words 0]
            }
            lappend result $line
        }
        if {!$moved} {
            error "$source: net $net_ref has no tie pin to move"
        }
        set text [string replace $text $start+1 $end-1 [join $result \n]]
    }

    set file [open $target w]
    puts -nonewline $file $text
    close $file
    return [llength $found]
}

# Make the swapped copy
# Both nets of a pair change cells, and both cells keep their dont_touch.
# The nets keep their routed wires, which the copy's SPEF moves onto the new
# pins, and the copy serves timing alone.
if {$::env(REVISION_STEP) eq "swap"} {
    read_db $results/final/$level.odb
    source $platform/setRC.tcl
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]

    # Read the kit's M2 and V1 values
    sta::redirect_string_begin
    report_layer_rc
    set layer_rc [sta::redirect_string_end]
    if {![regexp -line {^\s*M2 \|\s*(\S+) \|\s*(\S+)} $layer_rc -> m2_kohm m2_ff] ||
        ![regexp -line {^\s*V1 \|\s*(\S+)} $layer_rc -> v1_kohm]} {
        error "no M2 or V1 values in the layer RC report"
    }

    set moves {}
    set stubs {}
    for {set bit 0} {$bit < 8} {incr bit} {
        if {$bit in $unswapped} {
            puts "bit $bit: left as built"
            continue
        }
        set high [$block findInst "u_cfg.u_revision.g_bit\[$bit\].u_high"]
        set low [$block findInst "u_cfg.u_revision.g_bit\[$bit\].u_low"]
        if {$high eq "NULL" || $low eq "NULL"} {
            error "bit $bit: pair not found"
        }
        set high_pin [$high findITerm H]
        set low_pin [$low findITerm L]
        set high_net [$high_pin getNet]
        set low_net [$low_pin getNet]

        # Swap the nets of the pair
        set objects [list $high $low]
        foreach net [list $high_net $low_net] {
            if {$net ne "NULL"} {
                lappend objects $net
            }
        }
        foreach object $objects {
            $object setDoNotTouch 0
        }
        $high_pin disconnect
        $low_pin disconnect
        if {$low_net ne "NULL"} {
            $high_pin connect $low_net
            lappend moves [list [$low_net getName] [$low getName]/L [$high getName]/H [[$high getMaster] getName]]
        }
        if {$high_net ne "NULL"} {
            $low_pin connect $high_net
            lappend moves [list [$high_net getName] [$high getName]/H [$low getName]/L [[$low getMaster] getName]]
        }
        foreach object $objects {
            $object setDoNotTouch 1
        }

        # Size the stub from pin to pin
        set high_box [$high_pin getBBox]
        set low_box [$low_pin getBBox]
        set length [expr {(abs([$high_box xCenter] - [$low_box xCenter]) + abs([$high_box yCenter] - [$low_box yCenter])) \
            / double($micron)}]
        lappend stubs $length
        puts [format "bit %d: swapped, pins %.3f um apart" $bit $length]
    }

    # Write the copy
    # The stub takes the longest pair's length on M2 with a V1 at each end,
    # its capacitance on the new pin. A tie cell has no timing arc, so this
    # RC enters no path delay and only keeps every bit's net annotated.
    set length [tcl::mathfunc::max 0 {*}$stubs]
    set stub_ohm [expr {1000 * ($length * $m2_kohm + 2 * $v1_kohm)}]
    set stub_ff [expr {$length * $m2_ff}]
    puts [format "stub %.3f um, %.1f ohm, %.4f fF" $length $stub_ohm $stub_ff]
    file mkdir $out
    write_db $out/${level}_swapped.odb
    foreach corner $corners {
        set nets [swap_spef $results/final/${level}_$corner.spef $out/${level}_swapped_$corner.spef \
            $moves $stub_ohm $stub_ff]
        puts "$corner: $nets nets moved in ${level}_swapped_$corner.spef"
    }
    exit
}

# Read the database to time
set run $::env(REVISION_RUN)
read_db $::env(REVISION_DB)
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
foreach corner $corners {
    read_spef -corner $corner $::env(REVISION_SPEF)_$corner.spef
}

# List the drivers without parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
regexp {Found (\d+) unannotated} $annotation -> unannotated_count
set unannotated [lmap line [lrange [split $annotation \n] 1 end] {string map {\\ {}} [string trim $line]}]
puts "$run: $unannotated_count drivers without parasitics"

# Time every input of each read gate
# The tie-low bit's own arcs are found by the timer's constants, which block
# them. A tie-high bit's arcs are all timed here and sorted out against the
# other run, where the same bit is on tie-low.
set block [ord::get_db_block]
set results_file [open $out/$run.txt w]
set paths $out/${run}_paths.rpt
file delete $paths
for {set bit 0} {$bit < 8} {incr bit} {
    set level_of_bit {}
    foreach side {high low} pin {H L} {
        set tie [$block findInst "u_cfg.u_revision.g_bit\[$bit\].u_$side"]
        if {$tie eq "NULL"} {
            error "$run: bit $bit has no u_$side cell"
        }
        set net [[$tie findITerm $pin] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads]} {
            lappend level_of_bit $side
            set bit_net $net
            set bit_loads $loads
            set driver [string map {\\ {}} [$tie getName]]/$pin
        }
    }
    if {[llength $level_of_bit] != 1} {
        error "$run: bit $bit is read from [llength $level_of_bit] cells of its pair"
    }
    if {$driver in $unannotated} {
        error "$run: bit $bit's driver $driver has no parasitics"
    }
    puts "$run: bit $bit on tie-$level_of_bit, net [$bit_net getName]"

    foreach load $bit_loads {
        set gate [$load getInst]
        set gate_name [string map {[ \\[ ] \\]} [string map {\\ {}} [$gate getName]]]
        set outputs {}
        foreach iterm [$gate getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend outputs $iterm
            }
        }
        foreach input [$gate getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq $bit_net} {
                continue
            }
            set from [get_pins $gate_name/[[$input getMTerm] getName]]
            foreach output $outputs {
                set to [get_pins $gate_name/[[$output getMTerm] getName]]

                # Find the arcs that constants block
                sta::redirect_string_begin
                report_edges -from $from -to $to
                set edges [sta::redirect_string_end]
                set arcs [regexp -all -line {^\S+ -> \S+ } $edges]
                set blocked [expr {$arcs > 0 && [regexp -all {Disabled by constant} $edges] == $arcs}]

                # Find the worst path through the arc
                set slacks {}
                foreach corner $corners {
                    foreach delay {max min} {
                        set worst -
                        foreach end [find_timing_paths -through $from -through $to -path_delay $delay -scenes $corner] {
                            set slack [get_property $end slack]
                            if {$worst eq "-" || $slack < $worst} {
                                set worst $slack
                            }
                        }
                        if {$worst ne "-"} {
                            set worst [format %.1f $worst]
                            set file [open $paths a]
                            puts $file "\nbit $bit, [$gate getName] [[$input getMTerm] getName] to [[$output getMTerm] getName], $corner $delay"
                            close $file
                            report_checks -through $from -through $to -path_delay $delay -scenes $corner \
                                -format summary -digits 1 >> $paths
                        }
                        lappend slacks $worst
                    }
                }
                puts $results_file [list $bit $level_of_bit [$bit_net getName] [$gate getName] \
                    [[$input getMTerm] getName] [[$output getMTerm] getName] $blocked {*}$slacks]
            }
        }
    }
}
close $results_file
puts "$run: arcs in $out/$run.txt"

# Check the cover of both runs
# Each bit is on tie-low in one run, where its blocked arcs are found, and on
# tie-high in the other, where each of them needs a setup and a hold path at
# every corner with slack at least zero.
if {![info exists ::env(REVISION_OTHER)]} {
    exit
}
set other $::env(REVISION_OTHER)
set rows [dict create $run {} $other {}]
foreach name [list $other $run] {
    set file [open $out/$name.txt]
    foreach line [split [string trim [read $file]] \n] {
        dict lappend rows $name $line
    }
    close $file
}
set checks {}
foreach corner $corners {
    lappend checks "$corner setup" "$corner hold"
}
set report [open $out/revision_timing.rpt w]
set row_format "%-4s %-8s %-8s %-15s [string repeat {%9s } [expr {2 * [llength $checks]}]] %s"
set width [expr {10 * [llength $checks]}]
puts $report "Read arcs of the revision bits, worst slack in ps, func mode\n"
puts $report [format "%-39s %-${width}s %-${width}s" "" "$other" "$run"]
puts $report [format $row_format bit $other $run "read arc" {*}$checks {*}$checks "timed in"]
set failures {}
for {set bit 0} {$bit < 8} {incr bit} {
    set levels {}
    set arcs {}
    foreach name [list $other $run] {
        set bit_rows [lsearch -all -inline -index 0 [dict get $rows $name] $bit]
        if {![llength $bit_rows]} {
            lappend failures "bit $bit: no arc in $name"
            lappend levels none
            continue
        }
        lappend levels [lindex $bit_rows 0 1]
        foreach row $bit_rows {
            dict set arcs $name [join [lrange $row 3 5] /] [lrange $row 6 end]
        }
    }
    lassign $levels other_level run_level
    if {$other_level eq $run_level} {
        if {$run_level eq "low"} {
            lappend failures "bit $bit: on tie-low in both runs, so its read arc is never timed"
        } else {
            lappend failures "bit $bit: on tie-high in both runs, so the arc that tie-low blocks is not known"
        }
        puts $report [format "%-4s %-8s %-8s %s" $bit $other_level $run_level "pair not swapped"]
        continue
    }
    if {"none" in $levels} {
        continue
    }
    set low_run [expr {$other_level eq "low" ? $other : $run}]
    set high_run [expr {$other_level eq "low" ? $run : $other}]

    # Take the worst of the blocked arcs
    set read_arcs [dict keys [dict filter [dict get $arcs $low_run] script {arc values} {lindex $values 0}]]
    if {![llength $read_arcs]} {
        lappend failures "bit $bit: tie-low blocks no arc of its read gate in $low_run"
    }
    set worst [lrepeat [llength $checks] -]
    foreach arc $read_arcs {
        if {![dict exists $arcs $high_run $arc]} {
            lappend failures "bit $bit: arc $arc missing in $high_run"
            continue
        }
        set values [lrange [dict get $arcs $high_run $arc] 1 end]
        set index -1
        foreach value $values check $checks {
            incr index
            if {$value eq "-"} {
                lappend failures "bit $bit: arc $arc has no $check path in $high_run"
                continue
            }
            if {$value < 0} {
                lappend failures "bit $bit: arc $arc fails $check by $value ps in $high_run"
            }
            if {[lindex $worst $index] eq "-" || $value < [lindex $worst $index]} {
                lset worst $index $value
            }
        }
    }
    set columns {}
    foreach name [list $other $run] {
        lappend columns {*}[expr {$name eq $high_run ? $worst : [lrepeat [llength $checks] const]}]
    }
    puts $report [format $row_format $bit $other_level $run_level \
        [join [lmap arc $read_arcs {format "%s %s" {*}[lrange [split $arc /] 0 1]}] {, }] {*}$columns $high_run]
}
if {[llength $failures]} {
    puts $report "\nFAIL"
    puts $report [join $failures \n]
} else {
    puts $report "\nPASS: every bit's read arc timed at [join $corners { and }], setup and hold"
}
close $report
puts [exec cat $out/revision_timing.rpt]
if {[llength $failures]} {
    error "[llength $failures] revision arcs untimed or failing"
}
