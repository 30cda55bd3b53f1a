# Global placement and scan stitch

source flow/load.tcl
read_db $results/3_scan.odb
read_sdc constraints/$level.sdc
source $platform/setRC.tcl
set block [ord::get_db_block]

# Spread cells before pins
global_placement -skip_io -density 0.60

# Place the pins
# The partition keeps the pins of release 1.1 on its port edge, so that its
# abstract keeps its pins and pin order. The top's pins were fixed in the
# floorplan.
if {$level eq "fdc_rx"} {
    source flow/pins/fdc_rx.tcl
}

# Place with timing
global_placement -timing_driven -density 0.60

# Order the chains by location
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set listing [open $results/scan_flops.txt w]
set index 0
foreach flop $flops {
    lassign [$flop getLocation] x y
    puts $listing "$index [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
    incr index
}
close $listing

# List where each chain's ports are
# A chain that starts and ends beside its pins keeps the port paths short,
# which the partition's scan pins need in functional mode.
set first_port [dict get {fdc_rx 0 fdc_top 16} $level]
proc port_centre {block name} {
    set box [[$block findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}
set listing [open $results/scan_ports.txt w]
foreach chain {0 1 2 3} {
    set bit [expr {$first_port + $chain}]
    puts $listing "$chain [port_centre $block scan_in\[$bit\]] [port_centre $block scan_out\[$bit\]]"
}
close $listing
puts [exec python3 flow/scan_chains.py $results/scan_flops.txt $results/scan_order.tcl --chains 4 \
    --ports $results/scan_ports.txt]
source $results/scan_order.tcl

# Find or make the net of a port
proc port_net {block name} {
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# Remove the cells that drove a net that nothing reads
proc remove_unread {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return
        }
        set upstream NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set upstream [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $upstream
    }
}

# Stitch each chain from its scan_in to its scan_out
# Each flop's QN feeds the next SI, so every stage of a chain inverts. The
# top's own chains are scan_in[19:16], the partition's scan_in[3:0].
foreach order $chain_order chain {0 1 2 3} {
    set bit [expr {$first_port + $chain}]
    set previous [port_net $block "scan_in\[$bit\]"]
    foreach index $order {
        set flop [lindex $flops $index]
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$flop getName]_scan_q"]
        }
        set previous [$output getNet]
    }

    # Move scan_out onto the last flop
    set port [$block findBTerm "scan_out\[$bit\]"]
    set tied [$port getNet]
    if {$tied ne "NULL"} {
        $port disconnect
        remove_unread $tied
    }
    $port connect $previous
    puts "chain $chain: scan_in\[$bit\] to scan_out\[$bit\], [llength $order] flops"
}

write_db $results/4_gplace.odb
write_def $results/4_gplace.def
write_verilog $results/4_gplace.v
