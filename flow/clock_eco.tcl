# Gated SRAM clock correction

source flow/load.tcl
source flow/clock_procs.tcl
read_db $results/8_route.odb

# Apply the swaps
# Extraction changes the database in ways that would drop the router's
# patches, so the swaps are chosen in one session and written to a script,
# and a second session applies them to the routed database.
set swap_script $results/8_eco_swaps.tcl
if {$::env(ECO_STEP) eq "apply"} {
    source $swap_script
    write_db $results/8_eco.odb
    exit
}
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Targets, as for the tree
# Each SRAM clock pin aims at the registers' mean arrival plus the offset,
# and may come no earlier than the earliest register at any corner.
set sram_offset {SS 3.0 FF 2.0}
set flavours {L R SL}

# Extract the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/8_eco.spef
foreach corner $corners {
    read_spef -corner $corner $results/8_eco.spef
}
set scenes [lmap scene [sta::scenes] {$scene name}]

# Find the registers and the gated branches
# A branch is the SRAM's clock gate and the chain of buffers that the tree
# script put in front of it, each of which drives only the next, up to the
# register tree's net.
set block [ord::get_db_block]
set flops {}
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![[[$iterm getInst] getMaster] isBlock]} {
        lappend flops [pin_name $iterm]
    }
}
set registers {}
foreach scene $scenes {
    set arrivals [lmap pin $flops {clock_arrival $pin $scene}]
    dict set registers $scene mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set registers $scene earliest [lindex [lsort -real $arrivals] 0]
}
set branches {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set sram_pin ""
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
            set sram_pin [pin_name $load]
        }
    }
    if {$sram_pin eq ""} {
        continue
    }
    set cells [list $inst]
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    while {$driver ne "NULL" && [string match clock_* [[$driver getInst] getName]]
           && [llength [[$driver getNet] getITerms]] == 2} {
        lappend cells [$driver getInst]
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    dict set branches $sram_pin $cells
}
# The tree script keeps these cells from repair; the swaps may change them.
dict for {sram_pin cells} $branches {
    foreach inst $cells {
        $inst setDoNotTouch 0
    }
}
if {[dict size $branches] == 0} {
    error "no gated SRAM clock branch found"
}

proc offsets {sram_pin} {
    set result {}
    foreach scene $::scenes {
        dict set result $scene [expr {[clock_arrival $sram_pin $scene] - [dict get $::registers $scene mean]}]
    }
    return $result
}
proc miss {offsets} {
    set worst 0.0
    dict for {scene offset} $offsets {
        set worst [expr {max($worst, abs($offset - [dict get $::sram_offset $scene]))}]
    }
    return $worst
}
proc flavour_master {inst flavour} {
    regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] "_ASAP7_75t_$flavour" name
    return [[ord::get_db] findMaster $name]
}
proc describe {offsets} {
    return [join [lmap scene $::scenes {format "%s %+.1f ps" $scene [dict get $offsets $scene]}] ", "]
}

# Try every flavour on every cell of each branch
# Only the threshold flavour of a branch cell changes, since the three
# flavours share one layout and no wire moves. Of the settings with the
# least miss from the targets, the one with the fewest swaps is kept.
set report [open $results/8_eco_clock.rpt w]
foreach scene $scenes {
    set line [format "%s registers: mean %.1f ps, earliest %.1f ps" $scene \
        [dict get $registers $scene mean] [dict get $registers $scene earliest]]
    puts $line
    puts $report $line
}
set swaps 0
set broken {}
dict for {sram_pin cells} $branches {
    set original [lmap inst $cells {[$inst getMaster] getName}]
    set before [offsets $sram_pin]
    set best [list [miss $before] 0 $original]
    set count [llength $cells]
    set settings [expr {int(pow([llength $flavours], $count))}]
    for {set setting 0} {$setting < $settings} {incr setting} {
        set code $setting
        set changed 0
        foreach inst $cells name $original {
            set flavour [lindex $flavours [expr {$code % [llength $flavours]}]]
            set code [expr {$code / [llength $flavours]}]
            set master [flavour_master $inst $flavour]
            if {$master eq "NULL"} {
                error "no $flavour flavour of $name"
            }
            if {[$master getName] ne $name} {
                incr changed
            }
            $inst swapMaster $master
        }
        set trial [miss [offsets $sram_pin]]
        if {$trial < [lindex $best 0] - 0.05 || (abs($trial - [lindex $best 0]) <= 0.05 && $changed < [lindex $best 1])} {
            set best [list $trial $changed [lmap inst $cells {[$inst getMaster] getName}]]
        }
    }
    foreach inst $cells name [lindex $best 2] {
        $inst swapMaster [[ord::get_db] findMaster $name]
    }
    set after [offsets $sram_pin]
    incr swaps [lindex $best 1]
    set line [format "%s: %s; before %s, after %s, %d swaps" $sram_pin \
        [join [lmap inst $cells {format "%s %s" [$inst getName] [[$inst getMaster] getName]}] ", "] \
        [describe $before] [describe $after] [lindex $best 1]]
    puts $line
    puts $report $line
    foreach scene $scenes {
        set arrival [expr {[dict get $after $scene] + [dict get $registers $scene mean]}]
        if {$arrival < [dict get $registers $scene earliest] - 0.01} {
            lappend broken [format "%s at %s, %.1f ps before the earliest register" $sram_pin $scene \
                [expr {[dict get $registers $scene earliest] - $arrival}]]
        }
    }
}
close $report
puts "clock correction: $swaps swaps on [dict size $branches] gated branches"
if {[llength $broken]} {
    error "SRAM clock pins before the earliest register after correction: [join $broken {; }]"
}

# Write the swaps
set script [open $swap_script w]
puts $script "# Threshold voltage swaps on the gated SRAM clock branches, written by flow/clock_eco.tcl"
puts $script "set block \[ord::get_db_block\]"
dict for {sram_pin cells} $branches {
    foreach inst $cells {
        puts $script [format {set inst [$block findInst {%s}]} [$inst getName]]
        puts $script {$inst setDoNotTouch 0}
        puts $script [format {$inst swapMaster [[ord::get_db] findMaster %s]} [[$inst getMaster] getName]]
        puts $script {$inst setDoNotTouch 1}
    }
}
close $script
