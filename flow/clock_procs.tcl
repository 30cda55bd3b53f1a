# Procedures shared by the clock tree scripts

# Find the clock arrival at a pin
# The arrival is taken midway between early and late, as for the port
# budgets.
proc clock_arrival {pin {scene SS}} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 [get_pins $pin]]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no clock arrival at $pin"
    }
    return [expr {($early + $late) / 2}]
}

proc mean_arrival {pins {scene SS}} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [clock_arrival $pin $scene]}]
    }
    return [expr {$total / [llength $pins]}]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Add a clock buffer
# The buffer takes its input from a net and drives the given pins on a net
# of its own.
proc add_buffer {master name x y input loads} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    $buffer setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $buffer setPlacementStatus PLACED
    global_connect
    return $buffer
}

# Give the net that drives a net's driver
proc driver_input {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return $net
    }
    return [[[$driver getInst] findITerm A] getNet]
}
