# Wires of a metal-only change

source flow/load.tcl
read_db $results/8_eco.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Lay each wire again
# A new net gets a wire of its own; a branch is added to the wire that
# its net already has. Junction numbers of the scratch session are mapped
# to those of the new wire as it is laid.
proc wire_begin {name mode} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "metal splice: no net $name"
    }
    set ::encoder [odb::dbWireEncoder]
    set wire [$net getWire]
    if {$mode eq "append"} {
        if {$wire eq "NULL"} {
            error "metal splice: net $name has no wire to extend"
        }
        $::encoder append $wire
    } else {
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        $::encoder begin [odb::dbWire_create $net]
    }
    set ::junctions {}
    incr ::spliced
}

proc wire_path {layer} {
    $::encoder newPath [$::tech findLayer $layer] ROUTED
}

proc wire_junction {id} {
    $::encoder newPath [dict get $::junctions $id] ROUTED
}

proc wire_point {id x y {extension {}}} {
    if {$extension eq ""} {
        dict set ::junctions $id [$::encoder addPoint $x $y]
    } else {
        dict set ::junctions $id [$::encoder addPoint $x $y $extension]
    }
}

proc wire_tech_via {id name} {
    set via [$::tech findVia $name]
    if {$via eq "NULL"} {
        error "metal splice: no via $name"
    }
    dict set ::junctions $id [$::encoder addTechVia $via]
}

proc wire_via {id name} {
    set via [$::block findVia $name]
    if {$via eq "NULL"} {
        error "metal splice: no via $name in the patched database"
    }
    dict set ::junctions $id [$::encoder addVia $via]
}

proc wire_rect {x1 y1 x2 y2} {
    $::encoder addRect $x1 $y1 $x2 $y2
}

proc wire_end {} {
    $::encoder end
}

set spliced 0
source $results/metal_wires.tcl
puts "metal splice: $spliced wires laid"

# Check the wiring
# The base has no violation and no wiring fault, so any one found here
# comes from the change and stops the flow.
drt::check_drc -output_file $results/metal_drc.rpt
set file [open $results/metal_drc.rpt]
set violations [regexp -all {violation type:} [read $file]]
close $file
set faults [check_wiring -verbose]
set file [open $results/metal_checks.txt w]
puts $file "violations $violations"
puts $file "wiring_faults $faults"
close $file
if {$violations > 0 || $faults > 0} {
    error "metal splice: $violations routing violations and $faults wiring faults, see $results/metal_drc.rpt"
}

write_db $results/8_route.odb
write_def $results/8_route.def
