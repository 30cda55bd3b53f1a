# Partition clock tree
#
# Each response SRAM is clocked through a clock gate of its own. The gate
# adds some 50 ps into the SRAM's clock pin, so a gate balanced like a
# register would clock its SRAM that much after the registers. The gates are
# therefore held off the tree while the register tree is built. Each gate
# then gets a branch of its own: a tap buffer beside a pin of the register
# tree, which drives the wire to the gate, and up to three buffers beside
# the gate. Of the tree's levels and chain lengths, the one that brings the
# SRAM's clock pin closest to the registers' mean arrival at both corners is
# kept. The arrival that decides is the one at the SRAM's pin, so it
# includes the gate's own delay.
#
# The tap sits on the tree where the tree's own wire already runs, so that
# the branch adds no wire to the registers' nets. A first version hung the
# gates straight from the tree's upper nets: their wires to the SRAMs loaded
# the root net and spread the registers from 8 to 43 ps.

source flow/clock_procs.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set root_net [[$block findBTerm clk] getNet]

# Cells of the gated branches
# The branch is built on LVT, the middle of the three flavours, which share
# one layout. The post-route stage can then make each cell slower (RVT) or
# faster (SLVT) without new wires.
set gate_master ICGx4_ASAP7_75t_L
set tap_buffer BUFx6f_ASAP7_75t_L
set branch_buffer BUFx4f_ASAP7_75t_L
set flavours {L}

# Targets
# The SRAM clock pins aim at the registers' mean arrival, plus a small lead
# of the registers, since no SRAM may be clocked before the earliest flop.
set sram_offset {SS 3.0 FF 2.0}

# Find the SRAM gates
set gates {}
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        error "[pin_name $iterm] is clocked without a gate"
    }
    if {![string match ICG* [$master getName]]} {
        continue
    }
    set sram_pin ""
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
            set sram_pin $load
        }
    }
    if {$sram_pin eq ""} {
        error "clock gate [$inst getName] drives no SRAM"
    }
    dict set gates [$inst getName] [pin_name $sram_pin]
}
if {[dict size $gates] != 4} {
    error "expected four SRAM clock gates, found [dict size $gates]"
}

# Place each gate by its SRAM's clock pin
# The gate stands in the row of the SRAM's clock pin, just outside the
# SRAM's halo on the side where the pin faces the logic, so that its output
# wire into the 25 fF pin is short. It is locked there, and detailed
# placement moves the cells that stood in its way. Left to the legaliser,
# the gates of the upper SRAMs, whose pins lie in the crowded top row,
# moved 17 and 24 um away.
set halo 1.08
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
dict for {name sram_pin} $gates {
    set gate [$block findInst $name]
    set pin_iterm [[$block findInst [lindex [split $sram_pin /] 0]] findITerm clk]
    lassign [$pin_iterm getAvgXY] ok pin_x pin_y
    set sram_box [[$pin_iterm getInst] getBBox]
    $gate swapMaster [[ord::get_db] findMaster $gate_master]
    set width [[$gate getMaster] getWidth]
    set gap [expr {round(($halo + 0.3) * $units)}]
    if {abs($pin_x - [$sram_box xMin]) < abs($pin_x - [$sram_box xMax])} {
        set x [expr {[$sram_box xMin] - $gap - $width}]
    } else {
        set x [expr {[$sram_box xMax] + $gap}]
    }
    set row ""
    foreach candidate [$block getRows] {
        set box [$candidate getBBox]
        if {$pin_y >= [$box yMin] && $pin_y < [$box yMax] && $x >= [$box xMin] && $x + $width <= [$box xMax]} {
            set row $candidate
        }
    }
    if {$row eq ""} {
        error "no row holds the gate $name by its SRAM's clock pin"
    }
    lassign [$row getOrigin] row_x row_y
    set x [expr {$row_x + (($x - $row_x) / $site_width) * $site_width}]
    $gate setOrient [$row getOrient]
    $gate setLocation $x $row_y
    $gate setPlacementStatus LOCKED
    [$gate findITerm CLK] disconnect
}
detailed_placement
dict for {name sram_pin} $gates {
    lassign [[$block findInst $name] getLocation] x y
    puts [format "clock tree: %s locked at %.3f %.3f um" $name [expr {$x / double($units)}] [expr {$y / double($units)}]]
}
puts "clock tree: held [dict size $gates] SRAM gates ($gate_master) off the register tree"

# Build the register tree
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -max_skew $::env(CTS_MAX_SKEW)
set_propagated_clock [all_clocks]

# Hold the tree back into the plan's window
# Without the SRAMs on it, the register tree is a level shallower than
# before, and its routed flops came 178 to 187 ps after the clk pin, against
# the plan's window of 180 to 230 ps. A buffer at the port, which then sees
# one input in place of the tree's root, moves them some 20 ps later. The
# tree's depth follows the register count, and with the 2,624 registers of
# the 1.2 GHz lanes the buffer put the routed flops 228.6 to 235.2 ps after
# the pin. The buffer therefore goes in only where the registers' mean
# arrival without it, estimated here on placement wires, is under 216 ps.
# On that partition it was 218.8 ps, and without the buffer the routed
# flops came 200.5 to 207.0 ps after the pin.
estimate_parasitics -placement
set tree_sample {}
set index 0
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    if {[incr index] % 8 == 0 && ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        lappend tree_sample [get_full_name $pin]
    }
}
set tree_mean [mean_arrival $tree_sample]
if {$tree_mean < 216.0} {
    set port_box [[$block findBTerm clk] getBBox]
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $units}]
    set port_y [expr {[$port_box yMax] / double($units) + 1.0}]
    set port_loads [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set root_buffer [add_buffer BUFx8_ASAP7_75t_R clock_root $port_x $port_y $root_net $port_loads]
    set_dont_touch [get_cells [$root_buffer getName]]
    detailed_placement
    estimate_parasitics -placement
    puts [format "clock tree: registers at %.1f ps without a port buffer, buffer added" $tree_mean]
} else {
    puts [format "clock tree: registers at %.1f ps without a port buffer, none added" $tree_mean]
}

# Find the registers
set flops {}
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![[[$iterm getInst] getMaster] isBlock]} {
        lappend flops $iterm
    }
}
set sample {}
for {set index 0} {$index < [llength $flops]} {incr index 4} {
    lappend sample [pin_name [lindex $flops $index]]
}
set leaves {}
foreach iterm $flops {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL"} {
        dict set leaves [[$driver getInst] getName] [$driver getInst]
    }
}

# Find each gate's taps
# A tap is a point of a tree net above the registers: the input net of the
# leaf buffer nearest the gate, and the nets one and two levels above it.
# On each, the tap stands by the pin of that net nearest the gate.
proc nearest_pin {net x y} {
    set best {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok pin_x pin_y
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 2]} {
            set best [list $pin_x $pin_y $distance]
        }
    }
    return [lrange $best 0 1]
}
set taps {}
dict for {name sram_pin} $gates {
    set gate [$block findInst $name]
    lassign [[$gate findITerm CLK] getAvgXY] ok x y
    set nearest {}
    dict for {leaf inst} $leaves {
        lassign [[$inst findITerm A] getAvgXY] ok leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 1]} {
            set nearest [list $inst $distance]
        }
    }
    set parent [[[lindex $nearest 0] findITerm A] getNet]
    set above [driver_input $parent]
    set higher [driver_input $above]
    foreach tier {parent above higher} {
        set net [set $tier]
        dict set taps $name $tier [list $net {*}[nearest_pin $net $x $y]]
    }
}

# Build and remove a branch
proc to_microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc build_branch {name tier stages} {
    set block [ord::get_db_block]
    set gate [$block findInst $name]
    lassign [dict get $::taps $name $tier] net tap_x tap_y
    lassign [[$gate findITerm CLK] getAvgXY] ok x y
    set prefix clock_[regsub -all {[^A-Za-z0-9]+} [lindex [split $name .] 0] _]
    set tap [add_buffer $::tap_buffer ${prefix}_tap [to_microns $tap_x] [to_microns $tap_y] $net {}]
    set cells [list $gate $tap]
    set input [[$tap findITerm Y] getNet]
    for {set stage 0} {$stage < $stages} {incr stage} {
        set buffer [add_buffer $::branch_buffer ${prefix}_$stage [to_microns $x] [to_microns $y] $input {}]
        lappend cells $buffer
        set input [[$buffer findITerm Y] getNet]
    }
    [$gate findITerm CLK] connect $input
    return $cells
}
proc remove_branch {cells} {
    set gate [lindex $cells 0]
    [$gate findITerm CLK] disconnect
    foreach buffer [lrange $cells 1 end] {
        set output [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
}
proc set_flavour {cells flavour} {
    foreach inst $cells {
        regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] "_ASAP7_75t_$flavour" master
        $inst swapMaster [[ord::get_db] findMaster $master]
    }
}

# Measure every way at both corners
# Each way is built for all four gates at once and measured against the
# registers' mean arrival, then taken down again.
set scenes [lmap scene [sta::scenes] {$scene name}]
proc register_means {} {
    set means {}
    foreach scene $::scenes {
        dict set means $scene [mean_arrival $::sample $scene]
    }
    return $means
}
proc sram_offsets {name means} {
    set offsets {}
    foreach scene $::scenes {
        dict set offsets $scene [expr {[clock_arrival [dict get $::gates $name] $scene] - [dict get $means $scene]}]
    }
    return $offsets
}
proc miss {offsets} {
    set worst 0.0
    dict for {scene offset} $offsets {
        set worst [expr {max($worst, abs($offset - [dict get $::sram_offset $scene]))}]
    }
    return $worst
}
proc describe {offsets} {
    return [join [lmap scene $::scenes {format "%s %+.1f ps" $scene [dict get $offsets $scene]}] ", "]
}
set choices {}
foreach tier {parent above higher} {
    foreach stages {0 1 2 3} {
        set built {}
        dict for {name sram_pin} $gates {
            dict set built $name [build_branch $name $tier $stages]
        }
        estimate_parasitics -placement
        set means [register_means]
        foreach flavour $flavours {
            dict for {name cells} $built {
                set_flavour $cells $flavour
            }
            dict for {name cells} $built {
                set offsets [sram_offsets $name $means]
                dict lappend choices $name [list [miss $offsets] $tier $stages $flavour $offsets]
            }
        }
        dict for {name cells} $built {
            remove_branch $cells
        }
    }
}

# Keep the best way of each gate
set branch_cells {}
dict for {name sram_pin} $gates {
    foreach choice [dict get $choices $name] {
        lassign $choice miss tier stages flavour offsets
        puts [format "clock tree:   %s from the %s net through %d buffers on %s: %s" \
            $name $tier $stages $flavour [describe $offsets]]
    }
    lassign [lindex [lsort -real -index 0 [dict get $choices $name]] 0] miss tier stages flavour offsets
    set cells [build_branch $name $tier $stages]
    set_flavour $cells $flavour
    dict set branch_cells $name $cells
    puts [format "clock tree: %s fed from the %s net through %d buffers on %s" $name $tier $stages $flavour]
}
detailed_placement
estimate_parasitics -placement

# Keep the gated branches
# Later repair would resize or move cells that are chosen by hand. The
# post-route stage finds each branch by the gate and the names of its
# buffers.
dict for {name cells} $branch_cells {
    foreach inst $cells {
        set_dont_touch [get_cells [$inst getName]]
        set_dont_touch [get_nets [[[$inst findITerm [expr {$inst eq [lindex $cells 0] ? "GCLK" : "Y"}]] getNet] getName]]
    }
}
set means [register_means]
dict for {name sram_pin} $gates {
    puts [format "clock tree: %s at %s from the register mean" $sram_pin [describe [sram_offsets $name $means]]]
}
