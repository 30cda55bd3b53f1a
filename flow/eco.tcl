# Functional ECO

source flow/load.tcl
source flow/clock_report.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Report the start
foreach corner $corners {
    read_spef -corner $corner [file rootname $::env(ECO_START)]_$corner.spef
}
set report $results/eco_start_timing.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_tns -max -digits 1
report_tns -min -digits 1

# Take out the fill
# The ECO's cells go into the gaps that the fill held, and the fill is put
# back by the final stage.
set start_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        dict set start_insts [$inst getName] [$inst getPlacementStatus]
    }
}
remove_fillers
global_route -start_incremental

# Map the patch to the database
# A net's root is the net before any chain of buffers, so that a gate of the
# database is found however repair has buffered its inputs.
proc root_net {net} {
    while {$net ne "NULL"} {
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} {
            break
        }
        set master [[$driver getInst] getMaster]
        if {![string match {BUF*} [$master getName]] && ![string match {HB*} [$master getName]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc family {master} {
    regsub {x[0-9p]+_ASAP7_75t_[A-Z]+$} $master {} name
    return $name
}

proc source_net {source} {
    global block eco_nets
    switch [lindex $source 0] {
        pin {
            set inst [$block findInst [lindex $source 1]]
            if {$inst eq "NULL"} {
                error "ECO: no instance [lindex $source 1]"
            }
            return [[$inst findITerm [lindex $source 2]] getNet]
        }
        port {
            return [[$block findBTerm [lindex $source 1]] getNet]
        }
        gate {
            return [dict get $eco_nets [lindex $source 1]]
        }
        net {
            set net [$block findNet [lindex $source 1]]
            if {$net eq "NULL"} {
                error "ECO: no net [lindex $source 1]"
            }
            return $net
        }
        const {
            return [tie_net [lindex $source 1]]
        }
    }
    error "ECO: unknown source $source"
}

# Give a constant its own tie cell, as every tied pin has in the database
proc tie_net {value} {
    global block db eco_added
    set master [$db findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
    set name eco_tie_[llength $eco_added]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm [expr {$value ? "H" : "L"}]] connect $net
    lappend eco_added $inst
    return $net
}

# Find a gate of the database with the same function on the same nets
proc matching_gate {master inputs} {
    global block
    set roots {}
    foreach {pin net} $inputs {
        dict set roots $pin [root_net $net]
    }
    set first [lindex [dict values $roots] 0]
    set candidates {}
    set nets [list $first]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {[string match {BUF*} $name] || [string match {HB*} $name]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[family $name] eq [family $master]} {
                lappend candidates $inst
            }
        }
    }
    # Inputs of AND, OR and XOR gates may be swapped
    set symmetric [regexp {^X?N?(AND|OR)[2-5]$} [family $master]]
    foreach inst $candidates {
        set found {}
        foreach pin [dict keys $roots] {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                break
            }
            dict set found $pin [root_net [$iterm getNet]]
        }
        if {[dict size $found] != [dict size $roots]} {
            continue
        }
        if {$found eq $roots || ($symmetric && [lsort [dict values $found]] eq [lsort [dict values $roots]])} {
            return $inst
        }
    }
    return NULL
}

# Connect a pin, also to a port's net
# Port nets are dont_touch so that repair leaves them unbuffered. A new load
# there is part of the change, so the mark is lifted for the connection only.
proc connect_pin {iterm net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}

# Copy one gate of the patched netlist, or reuse the database's
set eco_nets {}
set eco_added {}
set eco_reused 0
set touched_nets {}
proc eco_gate {name master output inputs} {
    global block db eco_nets eco_added eco_reused touched_nets
    set nets {}
    foreach {pin source} $inputs {
        lappend nets $pin [source_net $source]
    }
    set inst [matching_gate $master $nets]
    if {$inst ne "NULL"} {
        dict set eco_nets $name [[$inst findITerm $output] getNet]
        incr eco_reused
        return
    }
    set cell_name eco_[string trim $name _]
    set inst [odb::dbInst_create $block [$db findMaster $master] $cell_name]
    set net [odb::dbNet_create $block ${cell_name}_net]
    [$inst findITerm $output] connect $net
    foreach {pin net_in} $nets {
        connect_pin [$inst findITerm $pin] $net_in
        dict set touched_nets [$net_in getName] 1
    }
    dict set touched_nets [$net getName] 1
    dict set eco_nets $name $net
    lappend eco_added $inst
}

# Move a register input, SRAM input or output port to its new cone
set old_nets {}
proc eco_sink {target source} {
    global block old_nets touched_nets
    set net [source_net $source]
    if {[lindex $target 0] eq "pin"} {
        set iterm [[$block findInst [lindex $target 1]] findITerm [lindex $target 2]]
        set old [$iterm getNet]
        if {$old eq $net} {
            return
        }
        $iterm disconnect
        connect_pin $iterm $net
    } else {
        set bterm [$block findBTerm [lindex $target 1]]
        set old [$bterm getNet]
        if {$old eq $net} {
            return
        }
        $bterm disconnect
        $bterm connect $net
    }
    lappend old_nets $old
    dict set touched_nets [$old getName] 1
    dict set touched_nets [$net getName] 1
}

source $::env(ECO_PATCH)

# Remove the gates that drive nothing
# Registers, SRAMs, clock gates, the clock tree and taps stay, even where
# their outputs are now unread.
set eco_removed {}
set queue {}
foreach net $old_nets {
    lappend queue [$net getName]
}
while {[llength $queue] > 0} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
        continue
    }
    set driver [driver_iterm $net]
    set loads [expr {[llength [$net getITerms]] - ($driver ne "NULL")}]
    if {$loads > 0} {
        continue
    }
    if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]
        || [string match {ICG*} [$master getName]] || [string match {clkbuf*} [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && ![$iterm isOutputSignal] && ![$input isSpecial]} {
            lappend queue [$input getName]
            dict set touched_nets [$input getName] 1
        }
    }
    lappend eco_removed [$inst getName]
    dict unset start_insts [$inst getName]
    odb::dbInst_destroy $inst
    if {[dict exists $touched_nets [$net getName]]} {
        dict unset touched_nets [$net getName]
    }
    odb::dbNet_destroy $net
}
puts "ECO: [llength $eco_added] cells added, $eco_reused gates reused, [llength $eco_removed] cells removed"

# Place the new cells beside what they connect to
# Each new cell goes to the mean of its anchors: the driver of each input
# and each load of its output. Anchors among the new cells move with them,
# so the places are found over a few rounds. A net of more than eight pins
# gives no anchor, since its driver is far from most of its loads, and a
# gate pulled towards it lengthens the short nets that set its delay.
proc pin_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_point {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set new_names {}
foreach inst $eco_added {
    dict set new_names [$inst getName] 1
}
set anchors {}
foreach inst $eco_added {
    set list {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] > 8} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            set others [lsearch -all -inline -not [$net getITerms] $iterm]
            foreach bterm [$net getBTerms] {
                lappend list [list point [port_point $bterm]]
            }
        } else {
            set driver [driver_iterm $net]
            set others [expr {$driver eq "NULL" ? {} : [list $driver]}]
            if {$driver eq "NULL"} {
                foreach bterm [$net getBTerms] {
                    lappend list [list point [port_point $bterm]]
                }
            }
        }
        foreach other $others {
            set name [[$other getInst] getName]
            if {[dict exists $new_names $name]} {
                lappend list [list cell $name]
            } else {
                lappend list [list point [pin_point $other]]
            }
        }
    }
    dict set anchors [$inst getName] $list
}
set places {}
for {set round 0} {$round < 30} {incr round} {
    set next {}
    dict for {name list} $anchors {
        set xs {}
        set ys {}
        foreach anchor $list {
            if {[lindex $anchor 0] eq "point"} {
                lassign [lindex $anchor 1] x y
            } elseif {[dict exists $places [lindex $anchor 1]]} {
                lassign [dict get $places [lindex $anchor 1]] x y
            } else {
                continue
            }
            lappend xs $x
            lappend ys $y
        }
        if {[llength $xs] > 0} {
            dict set next $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
    set places $next
}
foreach inst $eco_added {
    lassign [dict get $places [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# Repair what the change broke
# The start cells are locked and dont_touch from here to legalization, so
# that the repair sizes and buffers only the new logic and its legalizer
# moves no start cell. Untouched nets keep their extracted parasitics, and
# the changed ones are estimated.
set held_cells {}
dict for {name status} $start_insts {
    set inst [$block findInst $name]
    $inst setPlacementStatus LOCKED
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
# Hold is repaired with a margin just under zero. At zero the repair also
# pads start paths that meet hold narrowly, some 40 scan hops that the
# change does not touch.
repair_design
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin -0.1
foreach inst $held_cells {
    $inst setDoNotTouch 0
}
set eco_added [lsearch -all -inline -not -exact [lmap inst [$block getInsts] {
    expr {[dict exists $start_insts [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER" ? "" : $inst}
}] {}]
foreach inst $eco_added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched_nets [$net getName] 1
        }
    }
}
puts "ECO: [llength $eco_added] cells after repair"

# Legalize with every start cell locked
# Only the new cells move. The start cells get their own status back.
detailed_placement
dict for {name status} $start_insts {
    [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

# Route the touched nets again
set rerouted 0
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "ECO: $rerouted nets to route"
global_route -end_incremental -congestion_report_file $results/eco_congestion.rpt
set top_layer [dict get {fdc_rx M6 fdc_top M7} $level]
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer \
    -output_drc $results/eco_route_drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1

# Write the change list
set file [open $results/eco_cells.txt w]
foreach inst $eco_added {
    puts $file "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name $eco_removed {
    puts $file "removed $name"
}
close $file
write_db $results/8_route.odb
