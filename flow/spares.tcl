# Spare cells and revision pairs

source flow/load.tcl
read_db $results/4_gplace.odb
read_sdc constraints/$level.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# Write out what the site choice needs
set dump [open $results/spares_in.txt w]
set die [$block getDieArea]
puts $dump "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] $units"
foreach row [$block getRows] {
    set box [$row getBBox]
    puts $dump "row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [$row getSpacing]"
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $dump "obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax] blockage"
}

# The clock net that a spare flop takes: the net of the register's own
# clock pin, unless that net also clocks a macro (a gated SRAM branch), in
# which case the level's root clock.
set root_clock [[$block findBTerm clk] getNet]
proc spare_clock {net} {
    if {$net eq "NULL"} {
        return $::root_clock
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return $::root_clock
        }
    }
    return $net
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock] || [$inst isFixed]} {
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            puts $dump "obstacle [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}] [$inst getName]"
        } else {
            puts $dump "obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]"
        }
        if {[$master isBlock]} {
            puts $dump "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$master getName] [list [$inst getName]]"
        }
        continue
    }
    set clock -
    set clock_pin [$inst findITerm CLK]
    if {[$master isSequential] && $clock_pin ne "NULL"} {
        set clock [[spare_clock [$clock_pin getNet]] getName]
    }
    puts $dump "cell [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$master getName] [list $clock] [list [$inst getName]]"
}

# The gates that read each revision bit
if {$level eq "fdc_top"} {
    for {set bit 0} {$bit < 8} {incr bit} {
        foreach side {high low} pin {H L} {
            set name "u_cfg.u_revision.g_bit\[$bit\].u_$side"
            set tie [$block findInst $name]
            if {$tie eq "NULL"} {
                error "revision cell $name is missing"
            }
            set net [[$tie findITerm $pin] getNet]
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    set box [[$iterm getInst] getBBox]
                    puts $dump "reader $bit $side [$box xMin] [$box yMin] [$box xMax] [$box yMax] [list [[$iterm getInst] getName]]"
                }
            }
        }
    }
}
close $dump

# Choose the sites
# The site choice is made outside the session, from a dump of the placed
# cells, rows, taps, macros and blockages.
puts [exec python3 flow/spare_sites.py --level $level --groups $::env(SPARE_GROUPS) \
    --dump $results/spares_in.txt --out $results/spares_sites.tcl --report $results/spares.rpt 2>@1]

# Make the cells
# spare_cell makes one spare and fixes it; revision_cell fixes a tie cell of
# the revision field where the site choice put it.
proc place_fixed {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation $x $y
    # FIRM is written as FIXED in DEF.
    $inst setPlacementStatus FIRM
}

set spare_gates {}
set spare_flops {}
proc spare_cell {group kind master_name x y orient} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set name "spare_${group}_$kind"
    set inst [odb::dbInst_create $::block $master $name]
    place_fixed $inst $x $y $orient
    dict lappend ::groups $group $inst
    return $inst
}

proc revision_cell {name x y orient} {
    set inst [$::block findInst $name]
    place_fixed $inst $x $y $orient
}

set groups {}
source $results/spares_sites.tcl

# The clocks of the spare flops
# The level's register clocks, by the number of registers on each: the
# partition has clk alone, the top clk and cfg_clk. A group's flop_0 takes
# the first and flop_1 the second, so that each top group has a flop in
# either domain.
set clock_counts {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {[[$inst getMaster] isSequential] && $clock_pin ne "NULL" && ![string match spare_* [$inst getName]]} {
        dict incr clock_counts [[spare_clock [$clock_pin getNet]] getName]
    }
}
set register_clocks [lmap pair [lsort -integer -decreasing -index 1 [lmap {net count} $clock_counts {list $net $count}]] {lindex $pair 0}]
puts "register clocks: $clock_counts"
proc spare_flop_clock {name} {
    regexp {flop_(\d+)$} $name -> index
    set net [lindex $::register_clocks [expr {$index % [llength $::register_clocks]}]]
    return [$::block findNet $net]
}

# Tie the inputs
# Every signal input of a group's gates and flops is on the group's own
# tie-low cell. A flop's clock pin is on a register clock (above), so that
# the tree builder gives it a leaf as it does every other register, and a
# metal-only change that uses it needs no clock wiring. The outputs, the
# tie-high cell's among them, are left open.
dict for {group insts} $groups {
    set tie_low ""
    foreach inst $insts {
        if {[string match TIELO* [[$inst getMaster] getName]]} {
            set tie_low $inst
        }
    }
    if {$tie_low eq ""} {
        error "spare group $group has no tie-low cell"
    }
    set low_net [odb::dbNet_create $block "spare_${group}_tie_lo"]
    [$tie_low findITerm L] connect $low_net
    foreach inst $insts {
        set name [$inst getName]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            if {[$mterm getName] eq "CLK"} {
                $iterm connect [spare_flop_clock $name]
                continue
            }
            $iterm connect $low_net
        }
    }
}

# Keep the spares
# The gates, ties and their nets are dont_touch, so that no repair sizes,
# buffers or removes them. The flops are fixed but left free of dont_touch,
# since the tree builder stops at a dont_touch register.
set kept_cells {}
set kept_nets {}
dict for {group insts} $groups {
    foreach inst $insts {
        if {![[$inst getMaster] isSequential]} {
            lappend kept_cells [$inst getName]
        }
    }
    lappend kept_nets "spare_${group}_tie_lo"
}
if {$level eq "fdc_top"} {
    for {set bit 0} {$bit < 8} {incr bit} {
        foreach side {high low} pin {H L} {
            set inst [$block findInst "u_cfg.u_revision.g_bit\[$bit\].u_$side"]
            lappend kept_cells [$inst getName]
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                lappend kept_nets [$net getName]
            }
        }
    }
}
# Join the new cells' supply pins to the grid's nets
global_connect

set_dont_touch [get_cells $kept_cells]
set_dont_touch [get_nets $kept_nets]
puts "spares: [dict size $groups] groups, [llength [concat {*}[dict values $groups]]] cells"

write_db $results/4_spares.odb
write_def $results/4_spares.def
