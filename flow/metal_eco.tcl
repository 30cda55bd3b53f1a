# Metal-only ECO

source flow/load.tcl
read_db $::env(METAL_START)
set block [ord::get_db_block]
set db [ord::get_db]
set lost {}
set gained {}
set changes {}

proc note {args} {
    lappend ::changes [join $args]
    puts "metal ECO: [join $args]"
}

# Nets that lose a pin, or are new, are routed again; nets that only gain
# loads keep their wires and get a branch to each new load.
proc lose {net} {
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ::lost [$net getName] 1
    }
}

proc gain {net iterm} {
    if {![$net isSpecial]} {
        dict lappend ::gained [$net getName] "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
    }
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "metal ECO: no instance $name"
    }
    return $inst
}

# Move a pin to another net
# Spares, tie cells and their nets are dont_touch, which would refuse the
# connection, so the mark is lifted for the move only.
proc move_pin {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set held {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    foreach object $held {
        $object setDoNotTouch 1
    }
    lose $old
    gain $net $iterm
}

# The output net of a spare gate, made on first use
proc gate_net {spare} {
    foreach candidate [[find_inst $spare] getITerms] {
        if {[$candidate isOutputSignal]} {
            set iterm $candidate
        }
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block ${spare}_out]
        move_pin $iterm $net
        lose $net
    }
    return $net
}

# The group's tie-low net
# A constant 1 would take the group's tie-high cell, which has no
# connection in the base and would count as an added cell.
proc tie_net {spare value} {
    if {$value} {
        error "metal ECO: $spare would need a constant 1"
    }
    regexp {^(spare_\d+)_} $spare -> group
    return [$::block findNet ${group}_tie_lo]
}

proc source_net {spare source} {
    lassign $source kind name
    switch $kind {
        net {
            set net [$::block findNet $name]
            if {$net eq "NULL"} {
                error "metal ECO: no net $name"
            }
            return $net
        }
        gate {
            return [gate_net $name]
        }
        const {
            return [tie_net $spare $name]
        }
    }
    error "metal ECO: unknown source $source"
}

# Patch commands
proc metal_gate {spare connections} {
    set inst [find_inst $spare]
    foreach {pin source} $connections {
        set net [source_net $spare $source]
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne $net} {
            move_pin $iterm $net
        }
    }
    gate_net $spare
    note "gate $spare [[$inst getMaster] getName] [join [lmap {pin source} $connections {list $pin [lindex $source 1]}]] -> ${spare}_out"
}

set old_sinks {}
proc metal_sink {target source} {
    lassign $target kind name pin
    if {$kind ne "pin"} {
        error "metal ECO: only register and cell pins are rewired, not $target"
    }
    if {[lindex $source 0] eq "const"} {
        error "metal ECO: $name/$pin would be tied to a constant"
    }
    set iterm [[find_inst $name] findITerm $pin]
    set old [$iterm getNet]
    set net [source_net $name $source]
    move_pin $iterm $net
    lappend ::old_sinks $old
    note "sink $name/$pin from [$old getName] to [$net getName]"
}

proc metal_revision {from_name to_name} {
    set from [find_inst $from_name]
    set to [find_inst $to_name]
    set from_pin [lindex [lmap iterm [$from getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}] 0]
    set to_pin [lindex [lmap iterm [$to getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}] 0]
    set bit_net [$from_pin getNet]
    set open_net [$to_pin getNet]
    # Swap the two nets, so that the open cell keeps a net of its own as in the base
    move_pin $to_pin $bit_net
    if {$open_net ne "NULL"} {
        move_pin $from_pin $open_net
    }
    note "revision $from_name to $to_name on net [$bit_net getName]"
}

# Apply the patch
foreach patch $::env(METAL_PATCHES) {
    puts "metal ECO: applying $patch"
    source $patch
}

# Tie off the gates that the change left without a load
# Each such gate's inputs go to the tie-low net of its nearest spare group,
# so that it no longer switches, and the search goes on into its inputs.
# Registers, macros, clock gates, the clock tree and dont_touch cells stay.
set tie_lows {}
foreach net [$block getNets] {
    if {[regexp {^spare_\d+_tie_lo$} [$net getName]]} {
        foreach iterm [$net getITerms] {
            if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
                set box [[$iterm getInst] getBBox]
                lappend tie_lows [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }
}

proc nearest_tie_low {inst} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach entry $::tie_lows {
        lassign $entry net tx ty
        set reach [expr {abs($tx - $x) + abs($ty - $y)}]
        if {$best eq "" || $reach < [lindex $best 1]} {
            set best [list $net $reach]
        }
    }
    return [lindex $best 0]
}

set queue $old_sinks
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[$net isSpecial] || [llength [$net getBTerms]] > 0} {
        continue
    }
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            incr loads
        }
    }
    if {$loads > 0 || $driver eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]
        || [string match ICG* [$master getName]] || [string match clkbuf* [$inst getName]]} {
        continue
    }
    set tie [nearest_tie_low $inst]
    foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {[$iterm isOutputSignal] || $input eq "NULL" || [$input isSpecial]} {
            continue
        }
        move_pin $iterm $tie
        lappend queue $input
    }
    note "freed [$inst getName] [$master getName], inputs to [$tie getName]"
}

# Take the wires off the nets to route again
# A net that only gains loads keeps its wire, on every layer, and is
# listed with its new loads.
set file [open $results/touched_nets.txt w]
set layer_names [lmap layer [[$db getTech] getLayers] {$layer getName}]
set top_index [lsearch $layer_names $::env(METAL_TOP_LAYER)]
foreach name [lsort [dict keys $lost]] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        # A net that lost a pin is routed anew on the lower layers, so it
        # must not hold wires above them.
        set path [odb::dbWirePath]
        set shape [odb::dbWirePathShape]
        set shapes [odb::dbWirePathItr]
        $shapes begin $wire
        while {[$shapes getNextPath $path]} {
            while {[$shapes getNextShape $shape]} {
                set box [$shape cget -shape]
                set layer [expr {[$box isVia] ? [[expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getVia]}] getTopLayer] : [$box getTechLayer]}]
                if {[lsearch $layer_names [$layer getName]] > $top_index} {
                    error "metal ECO: net $name loses a pin but has wires on [$layer getName], above $::env(METAL_TOP_LAYER)"
                }
            }
        }
        odb::dbWire_destroy $wire
    }
    puts $file [list route $name]
}
set extended 0
dict for {name loads} $gained {
    if {![dict exists $lost $name]} {
        puts $file [list extend $name {*}$loads]
        incr extended
    }
}
close $file
puts "metal ECO: [dict size $lost] nets to route, $extended nets to extend"

set file [open $results/eco_changes.txt w]
puts $file [join $changes \n]
close $file
write_db $results/8_eco.odb
write_def $results/8_eco.def
