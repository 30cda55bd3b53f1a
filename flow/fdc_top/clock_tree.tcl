# Top clock tree

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set root_net [[$block findBTerm clk] getNet]

source flow/clock_procs.tcl

# Hold the macro clock pins
# The tree builder puts SRAMs and partitions on a macro tree of their own,
# with offsets far outside the budgets. Each SRAM port has a clock gate in
# front of it, so the gates' clock pins are held instead of the SRAM pins.
# They and the partitions' pins are taken off clk before the tree and
# joined by hand once the register tree stands. The one gate that drives
# no SRAM is the root gate of cfg_clk, which stays on the tree.
set partition_pins {}
set sram_gates {}
set sram_clock_pins {}
set root_gates {}
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] eq "fdc_rx"} {
        lappend partition_pins $iterm
        continue
    }
    if {[$master isBlock]} {
        error "[pin_name $iterm] is clocked without a gate"
    }
    if {![string match ICG* [$master getName]]} {
        continue
    }
    set macro ""
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
            set macro [[$load getInst] getName]
            dict set sram_clock_pins $macro [pin_name $load]
        }
    }
    if {$macro eq ""} {
        lappend root_gates $inst
    } else {
        dict lappend sram_gates $macro $iterm
    }
}
if {[llength $root_gates] != 1} {
    error "expected one root gate on clk, found [llength $root_gates]"
}
set gate [lindex $root_gates 0]
foreach iterm $partition_pins {
    $iterm disconnect
}

# Size the SRAM port gates
# Synthesis gives each port the smallest gate, whose slew into the SRAM's
# 25 fF clock pin is near 400 ps at SS. The x4 gate drives it at a quarter
# of that.
set sram_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set sized_gates {}
dict for {macro pins} $sram_gates {
    foreach iterm $pins {
        set inst [$iterm getInst]
        $iterm disconnect
        $inst swapMaster $sram_gate_master
        dict lappend sized_gates $macro [$inst findITerm CLK]
    }
}
set sram_gates $sized_gates
puts "clock tree: held [llength $partition_pins] partition pins and the gates of [dict size $sram_gates] SRAMs"

# Build the register tree
# The tree also reaches the root gate and balances the cfg_clk registers
# behind it against the clk registers.
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -max_skew $::env(CTS_MAX_SKEW)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the registers
# Only the clk registers count. Those behind the root gate run on cfg_clk,
# and no SRAM may hang on their tree. The timer's registers of clk include
# those of the clocks generated from it, so these are taken out.
set generated {}
set cfg_sample {}
foreach pin [all_registers -clock [get_clocks cfg_clk] -edge_triggered -clock_pins] {
    dict set generated [get_full_name $pin] 1
    if {[dict size $generated] % 8 == 1 && ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        lappend cfg_sample [get_full_name $pin]
    }
}
set flops {}
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![dict exists $generated [get_full_name $pin]] && ![[[$iterm getInst] getMaster] isBlock]} {
        lappend flops $iterm
    }
}
# Measure the tree on every eighth register while it is built
set sample {}
for {set index 0} {$index < [llength $flops]} {incr index 8} {
    lappend sample [pin_name [lindex $flops $index]]
}

# Set the targets
# The partitions' clock budget of 200 ps holds at each partition's root
# buffer, which sits one input wire inside its clk pin (4.3 ps at SS in the
# extracted partition), so the pins aim that much earlier. Their own flops
# sit one partition tree later, and the top's registers are lined up with
# them. The SRAMs clock up to 30 ps before the registers, and aim at the
# middle.
set partition_target [expr {200.0 - 4.3}]
set report [open $::env(PARTITION_CLOCKS)]
regexp {SS clk: \d+ flops, arrival \S+ to \S+, mean ([0-9.]+)} [read $report] -> partition_tree
close $report
set register_target [expr {$partition_target + $partition_tree}]
set sram_lead 15.0
puts [format "clock tree: partition pins at %.1f ps, partition tree %.1f ps, registers at %.1f ps" \
    $partition_target $partition_tree $register_target]

# Hang the SRAMs
# Each SRAM gets a buffer of its own beside its two port gates. The buffer
# is fed from the net above the nearest leaf buffer of the register tree,
# or from one or two levels higher, directly or through up to three more
# buffers, whichever clocks the SRAM closest to its lead over the
# registers. The levels of the tree lie some 50 ps apart, each extra buffer
# takes about 20 ps of that, and the port gate adds some 70 ps.
proc add_delay {name x y input stages} {
    set buffers {}
    set net $input
    for {set stage 0} {$stage < $stages} {incr stage} {
        set buffer [add_buffer BUFx4f_ASAP7_75t_R ${name}_$stage $x $y $net {}]
        lappend buffers $buffer
        set net [[$buffer findITerm Y] getNet]
    }
    return [list $net $buffers]
}
set leaves {}
foreach iterm $flops {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL"} {
        dict set leaves [[$driver getInst] getName] [$driver getInst]
    }
}
set sram_buffers {}
set feeds {}
set extras {}
set clock_pins {}
set ways {0 1 2 3 4 5 6 7}
dict for {name pins} $sram_gates {
    lassign [[lindex $pins 0] getAvgXY] ok x y
    set nearest {}
    dict for {leaf inst} $leaves {
        lassign [$inst getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 1]} {
            set nearest [list $inst $distance]
        }
    }
    set parent [[[lindex $nearest 0] findITerm A] getNet]
    set above [driver_input $parent]
    set higher [driver_input $above]
    set x [expr {$x / double($units)}]
    set y [expr {$y / double($units)}]
    set buffer_name clock_[regsub -all {[^A-Za-z0-9]+} $name _]
    set way_nets [list $parent]
    set way_buffers [list {}]
    foreach {tier counts} {above {2 1 0} higher {3 2 1 0}} {
        foreach stages $counts {
            lassign [add_delay ${buffer_name}_${tier}_$stages $x $y [set $tier] $stages] net buffers
            lappend way_nets $net
            lappend way_buffers $buffers
        }
    }
    set buffer [add_buffer BUFx4f_ASAP7_75t_R $buffer_name $x $y $parent $pins]
    lappend sram_buffers $buffer
    dict set feeds [$buffer getName] $way_nets
    dict set extras [$buffer getName] $way_buffers
    dict set clock_pins [$buffer getName] [dict get $sram_clock_pins $name]
}
set choices {}
foreach way $ways {
    foreach buffer $sram_buffers {
        set input [$buffer findITerm A]
        $input disconnect
        $input connect [lindex [dict get $feeds [$buffer getName]] $way]
    }
    estimate_parasitics -placement
    set register_mean [mean_arrival $sample]
    foreach buffer $sram_buffers {
        set lead [expr {$register_mean - [clock_arrival [dict get $clock_pins [$buffer getName]]]}]
        dict lappend choices [$buffer getName] [list [expr {abs($lead - $sram_lead)}] $way $lead]
    }
}
foreach buffer $sram_buffers {
    puts [format "clock tree: %s leads by %s ps on the eight feeds" [$buffer getName] \
        [join [lmap choice [dict get $choices [$buffer getName]] {format %.1f [lindex $choice 2]}] " "]]
    lassign [lindex [lsort -real -index 0 [dict get $choices [$buffer getName]]] 0] miss way lead
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [lindex [dict get $feeds [$buffer getName]] $way]
    foreach buffers [dict get $extras [$buffer getName]] index $ways {
        if {$index == $way} {
            lappend sram_buffers {*}$buffers
            continue
        }
        foreach extra $buffers {
            set net [[$extra findITerm Y] getNet]
            odb::dbInst_destroy $extra
            odb::dbNet_destroy $net
        }
    }
}
estimate_parasitics -placement

# Line up the cfg_clk registers
# The tree builder can leave the registers behind the root gate some 20 ps
# ahead of the clk registers, which costs a hold buffer on each of the 480
# bits that COMMIT copies into the active set. A buffer in front of the
# gate, of the size that brings them closest, moves them back. It is left
# out where it would not bring them closer.
proc cfg_offset {} {
    return [expr {[mean_arrival $::cfg_sample] - [mean_arrival $::sample]}]
}
set gate_delays {}
set offset [cfg_offset]
if {$offset < -5.0} {
    set clock_pin [$gate findITerm CLK]
    set gate_net [$clock_pin getNet]
    lassign [$clock_pin getAvgXY] ok x y
    set buffer [add_buffer BUFx2_ASAP7_75t_R clock_gate_delay [expr {$x / double($units)}] \
        [expr {$y / double($units)}] $gate_net [list $clock_pin]]
    set best [list {} $offset]
    foreach size {BUFx2 BUFx4f BUFx8 BUFx16f} {
        $buffer swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_R]
        estimate_parasitics -placement
        set trial [cfg_offset]
        if {abs($trial) < abs([lindex $best 1])} {
            set best [list $size $trial]
        }
    }
    lassign $best size offset
    if {$size eq ""} {
        set output [[$buffer findITerm Y] getNet]
        $clock_pin disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        $clock_pin connect $gate_net
    } else {
        $buffer swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_R]
        lappend gate_delays $buffer
    }
    estimate_parasitics -placement
}
puts [format "clock tree: %d buffers before the root gate, cfg_clk registers %+.1f ps from the clk registers" \
    [llength $gate_delays] $offset]

# Feed the partitions
# A buffer at the port drives a buffer in the middle of the band, which
# drives a buffer beside each partition's clk pin. The four pins lie
# symmetric about the middle, so their arrivals differ by little. The feed
# starts on the port's net and moves to its tap on the delay chain below.
set root_box [[$block findBTerm clk] getBBox]
set root_x [expr {[$root_box xMax] / double($units) + 1.0}]
set root_y [expr {([$root_box yMin] + [$root_box yMax]) / 2.0 / $units}]
set pin_places {}
foreach iterm $partition_pins {
    lassign [$iterm getAvgXY] ok x y
    lappend pin_places [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
}
set middle_x [expr {[tcl::mathop::+ {*}[lmap place $pin_places {lindex $place 0}]] / [llength $pin_places]}]
set middle_y [expr {[tcl::mathop::+ {*}[lmap place $pin_places {lindex $place 1}]] / [llength $pin_places]}]
set feed [add_buffer BUFx12f_ASAP7_75t_R clock_partitions_tap $root_x $root_y $root_net {}]
set middle [add_buffer BUFx12f_ASAP7_75t_R clock_partitions $middle_x $middle_y [[$feed findITerm Y] getNet] {}]
set partition_buffers [list $feed $middle]
foreach iterm $partition_pins place $pin_places {
    lassign $place x y
    set y [expr {$y < $middle_y ? $y + 1.0 : $y - 1.5}]
    lappend partition_buffers [add_buffer BUFx8_ASAP7_75t_R clock_[[$iterm getInst] getName] $x $y \
        [[$middle findITerm Y] getNet] [list $iterm]]
}
estimate_parasitics -placement
set partition_names [lmap iterm $partition_pins {pin_name $iterm}]

# Delay the register tree
# A chain of buffers at the port holds back the whole register tree. Each
# stage goes in at the port end of the chain.
set chain {}
set chain_nets [list $root_net]
while {[mean_arrival $sample] < $register_target - 10.0} {
    if {[llength $chain] == 20} {
        error "the delay chain needs over 20 stages"
    }
    set loads {}
    foreach iterm [$root_net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $feed} {
            lappend loads $iterm
        }
    }
    set buffer [add_buffer BUFx4f_ASAP7_75t_R clock_delay_[llength $chain] $root_x $root_y $root_net $loads]
    lappend chain $buffer
    lappend chain_nets [[$buffer findITerm Y] getNet]
    estimate_parasitics -placement
}
puts [format "clock tree: %d delay stages, registers at about %.1f ps" [llength $chain] [mean_arrival $sample]]

# Tap the chain for the partitions
# Every net of the chain is tried with several sizes of the feed's first
# buffer, which drives the long wire to the middle of the band, and the
# pair that brings the partition pins closest to their target is kept.
set best {}
foreach net $chain_nets {
    foreach size {BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f} {
        [$feed findITerm A] disconnect
        [$feed findITerm A] connect $net
        $feed swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_R]
        estimate_parasitics -placement
        set arrival [mean_arrival $partition_names]
        if {$best eq "" || abs($arrival - $partition_target) < abs([lindex $best 2] - $partition_target)} {
            set best [list $net $size $arrival]
        }
    }
}
lassign $best tap size arrival
[$feed findITerm A] disconnect
[$feed findITerm A] connect $tap
$feed swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_R]
estimate_parasitics -placement
puts [format "clock tree: partitions fed from %s through %s, pins at %.1f ps" [$tap getName] $size $arrival]

# Keep the hand-built cells
# Later repair would resize or remove cells that are placed by hand.
foreach inst [concat $chain $partition_buffers $sram_buffers $gate_delays] {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
}

# Report the clock budgets
set register_mean [mean_arrival [lmap iterm $flops {pin_name $iterm}]]
puts [format "clock tree: registers %.1f ps, partition pins %.1f ps" $register_mean [mean_arrival $partition_names]]
foreach name $partition_names {
    puts [format "clock tree: %s at %.1f ps" $name [clock_arrival $name]]
}
foreach buffer $sram_buffers {
    if {![dict exists $clock_pins [$buffer getName]]} {
        continue
    }
    set name [dict get $clock_pins [$buffer getName]]
    puts [format "clock tree: %s (%s) at %.1f ps, %+.1f from the registers" $name \
        [[$buffer getMaster] getName] [clock_arrival $name] [expr {[clock_arrival $name] - $register_mean}]]
}
