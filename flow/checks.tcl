# Flow checks

source flow/load.tcl
read_db $results/5_place.odb
set block [ord::get_db_block]
set faults 0
set report [open $results/ci_checks.rpt w]
proc fault {text} {
    upvar report report faults faults
    puts $report "FAIL $text"
    puts "FAIL $text"
    incr faults
}

# Read the constraints strictly
# A query without -quiet that finds nothing is a constraint that matches
# nothing, so it fails here rather than warning.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command loose_$command
    proc $command {args} [format {
        set found [loose_%1$s {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            uplevel #0 [list lappend unmatched "%1$s $args"]
        }
        return $found
    } $command]
}
set unmatched {}
read_sdc constraints/$level.sdc
foreach query $unmatched {
    fault "constraint matches nothing: $query"
}

# Check for unconstrained endpoints
source $platform/setRC.tcl
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $results/check_setup.rpt
set found [read [set file [open $results/check_setup.rpt]]]
close $file
if {[string trim $found] ne ""} {
    fault "check_setup:\n$found"
}

# Check the macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros $inst
    if {![$inst isFixed]} {
        fault "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fault "macro $name is off the manufacturing grid"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[string compare [$first getName] [$second getName]] >= 0} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fault "macros [$first getName] and [$second getName] overlap"
        }
    }
}

# Check supply pins
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open
            if {$open <= 10} {
                fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
}
if {$open > 10} {
    fault "[expr {$open - 10}] more supply pins are not connected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fault "grid of $net: $message"
    }
}

puts $report "[llength $macros] macros, $faults faults"
close $report
if {$faults} {
    error "$faults flow checks failed"
}
puts "flow checks passed"
