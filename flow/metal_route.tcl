# Routing of a metal-only change

set results $::env(RESULTS)
set level $::env(LEVEL)

# Read the patched layout from its DEF
# The scratch session turns every other net into fixed metal, which the
# database of the flow does not survive, so it starts from the DEF.
foreach file [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $file
}
read_def $results/8_eco.def
set block [ord::get_db_block]

set routes {}
set extends {}
set file [open $results/touched_nets.txt]
foreach line [split [string trim [read $file]] \n] {
    set loads [lassign $line kind name]
    if {$kind eq "route"} {
        dict set routes $name 1
    } else {
        dict set extends $name $loads
    }
}
close $file

# Hold every other net as it is
# Each untouched net becomes special and its wires special wires, which
# the router takes as fixed shapes. Routed wires stay movable for the
# router even when marked FIXED, and it moves neighbours and clock trunks
# to clear its own faults.
set opcodes {0 PATH 1 JUNCTION 2 SHORT 3 VWIRE 4 POINT 5 POINT_EXT 6 VIA 7 TECH_VIA 8 RECT 9 ITERM 10 BTERM 11 RULE 12 END_DECODE}
set held 0
set kept_clear 0
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routes [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        set rule [$net getNonDefaultRule]
        set shapes [odb::dbWirePathItr]
        $shapes begin $wire
        while {[$shapes getNextPath $path]} {
            while {[$shapes getNextShape $shape]} {
                set box [$shape cget -shape]
                if {[$box isVia]} {
                    set point [$shape cget -point]
                    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getVia]}]
                    odb::dbSBox_create $special $via [$point getX] [$point getY] NONE
                } else {
                    set layer [$box getTechLayer]
                    odb::dbSBox_create $special $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE

                    # Keep a non-default rule's wider spacing
                    # A special wire gets only the layer's spacing, so an
                    # obstruction grown by the rule's extra spacing keeps
                    # new wires as far from a clock trunk as the rule asks.
                    if {$rule ne "NULL" && [set layer_rule [$rule getLayerRule $layer]] ne "NULL"} {
                        set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
                        if {$extra > 0} {
                            odb::dbObstruction_create $block $layer [expr {[$box xMin] - $extra}] \
                                [expr {[$box yMin] - $extra}] [expr {[$box xMax] + $extra}] [expr {[$box yMax] + $extra}]
                            incr kept_clear
                        }
                    }
                }
            }
        }
        # The router's patches are not path shapes: take them from the
        # wire's codes, each relative to the point before it.
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set opcode [dict get $opcodes [$decoder next]]] ne "END_DECODE"} {
            if {$opcode in {POINT POINT_EXT}} {
                lassign [$decoder getPoint] x y
            } elseif {$opcode eq "RECT"} {
                lassign [$decoder getRect] x1 y1 x2 y2
                odb::dbSBox_create $special [$decoder getLayer] [expr {$x + $x1}] [expr {$y + $y1}] \
                    [expr {$x + $x2}] [expr {$y + $y2}] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "metal route: $held nets held, $kept_clear clock wires kept clear by their rule's spacing,\
    [dict size $routes] to route, [dict size $extends] to extend"

# Give each extended net a branch to its new loads
# The new loads go on a net of their own that starts from the held net's
# nearest pin or nearest wire on the routing layers. A pin is moved onto
# the branch net with it, and the held first-metal shapes and vias on it
# are dropped from the scratch session. A wire is taken out of the held
# shapes and cut back from its ends by the spacing, and made the branch
# net's pin. In the patched database the branch joins the held net's whole
# wire there.
set top_layer $::env(METAL_TOP_LAYER)
set units [$block getDbUnitsPerMicron]
set layer_names [lmap layer [[[ord::get_db] getTech] getLayers] {$layer getName}]
set routing_layers [lrange $layer_names [lsearch $layer_names M2] [lsearch $layer_names $top_layer]]

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc reach {box x y} {
    set dx [expr {$x < [$box xMin] ? [$box xMin] - $x : $x > [$box xMax] ? $x - [$box xMax] : 0}]
    set dy [expr {$y < [$box yMin] ? [$box yMin] - $y : $y > [$box yMax] ? $y - [$box yMax] : 0}]
    return [expr {$dx + $dy}]
}

proc overlaps {a b} {
    return [expr {[$a xMin] <= [$b xMax] && [$b xMin] <= [$a xMax] && [$a yMin] <= [$b yMax] && [$b yMin] <= [$a yMax]}]
}

set targets {}
dict for {name loads} $extends {
    set net [$block findNet $name]
    set iterms [lmap load $loads {[$block findInst [lindex $load 0]] findITerm [lindex $load 1]}]
    set xs [lmap iterm $iterms {lindex [centre [$iterm getBBox]] 0}]
    set ys [lmap iterm $iterms {lindex [centre [$iterm getBBox]] 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

    # Find the nearest pin or wire
    set best {}
    foreach iterm [$net getITerms] {
        if {[lsearch $iterms $iterm] >= 0} {
            continue
        }
        set distance [reach [$iterm getBBox] $x $y]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance pin $iterm]
        }
    }
    foreach special [$net getSWires] {
        foreach box [$special getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ni $routing_layers} {
                continue
            }
            set layer [$box getTechLayer]
            set cut [$layer getSpacing]
            set horizontal [expr {[$box getDX] >= [$box getDY]}]
            if {($horizontal ? [$box getDX] : [$box getDY]) < 2 * $cut + [$layer getWidth]} {
                continue
            }
            # A wire is taken before a pin up to 5 um further off, because
            # the held net's shapes over a pin are dropped from the scratch
            # session and the branch can then break line-end rules with them.
            set distance [expr {[reach $box $x $y] - 5 * $units}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance wire $box $horizontal $cut]
            }
        }
    }
    if {$best eq ""} {
        error "metal route: net $name has no pin or wire to branch from"
    }

    # Make the branch net
    set branch [odb::dbNet_create $block ${name}_branch]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $branch
    }
    set kind [lindex $best 1]
    if {$kind eq "pin"} {
        set pin [lindex $best 2]
        foreach special [$net getSWires] {
            foreach box [$special getWires] {
                set layer [expr {[$box isVia] ? [[$box getTechVia] getBottomLayer] : [$box getTechLayer]}]
                if {[$layer getName] eq "M1" && [overlaps $box [$pin getBBox]]} {
                    odb::dbSBox_destroy $box
                }
            }
        }
        $pin disconnect
        $pin connect $branch
        set where "pin [[$pin getInst] getName]/[[$pin getMTerm] getName]"
    } else {
        lassign $best distance kind box horizontal cut
        set layer [$box getTechLayer]
        dict set targets ${name}_branch [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set corners [expr {$horizontal
            ? [list [expr {[$box xMin] + $cut}] [$box yMin] [expr {[$box xMax] - $cut}] [$box yMax]]
            : [list [$box xMin] [expr {[$box yMin] + $cut}] [$box xMax] [expr {[$box yMax] - $cut}]]}]
        odb::dbSBox_destroy $box
        set bterm [odb::dbBTerm_create $branch ${name}_branch]
        $bterm setSigType SIGNAL
        $bterm setIoType INOUT
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer {*}$corners
        $pin setPlacementStatus FIRM
        set where "[$layer getName] wire at $corners"
    }
    dict set routes ${name}_branch 1
    set reach [expr {[lindex $best 0] + ($kind eq "wire" ? 5 * $units : 0)}]
    puts "metal route: $name branches from its $where to [llength $iterms] new loads,\
        [format %.2f [expr {double($reach) / $units}]] um away"
}

# Route the touched nets on the lower layers
set_routing_layers -signal M2-$top_layer
global_route -guide_file $results/metal_route.guide -congestion_report_file $results/metal_congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer \
    -output_drc $results/metal_route_drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1

# Write the new wires for the patched database
# Each wire is written as the calls that build it again, with the
# junctions renumbered as they are laid.
proc inside {path target} {
    lassign $target layer x1 y1 x2 y2
    set start [lindex $path 0]
    if {[lindex $start 0] ne "wire_path" || [lindex $start 1] ne $layer} {
        return 0
    }
    foreach line [lrange $path 1 end] {
        if {[lindex $line 0] ne "wire_point"} {
            return 0
        }
        lassign $line command id x y
        if {$x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} {
            return 0
        }
    }
    return 1
}

set file [open $results/metal_wires.tcl w]
set routed 0
set dropped 0
foreach name [dict keys $routes] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr routed
    if {[regsub {_branch$} $name {} held_name]} {
        puts $file [list wire_begin $held_name append]
    } else {
        puts $file [list wire_begin $name new]
    }
    # A branch path that runs inside the wire it starts from is left out,
    # since that wire is there in the patched database.
    set target [expr {[dict exists $targets $name] ? [dict get $targets $name] : {}}]
    set paths {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [dict get $opcodes [$decoder next]]] ne "END_DECODE"} {
        switch $opcode {
            PATH {
                lappend paths [list [list wire_path [[$decoder getLayer] getName]]]
                continue
            }
            JUNCTION {
                set line [list wire_junction [$decoder getJunctionValue]]
                lappend paths [list $line]
                continue
            }
            POINT {
                set line [list wire_point [$decoder getJunctionId] {*}[$decoder getPoint]]
            }
            POINT_EXT {
                set line [list wire_point [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
            }
            TECH_VIA {
                set line [list wire_tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]]
            }
            VIA {
                set line [list wire_via [$decoder getJunctionId] [[$decoder getVia] getName]]
            }
            RECT {
                set line [list wire_rect {*}[$decoder getRect]]
            }
            ITERM - BTERM {
                continue
            }
            default {
                error "metal route: wire of $name has a $opcode, which is not copied"
            }
        }
        lset paths end [concat [lindex $paths end] [list $line]]
    }
    foreach path $paths {
        if {$target ne "" && [inside $path $target]} {
            incr dropped
            continue
        }
        puts $file [join $path \n]
    }
    puts $file wire_end
}
close $file
puts "metal route: $routed wires written, $dropped branch paths inside their held wires left out"
