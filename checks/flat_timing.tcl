# Timing session of one corner

set out $::env(CHECK_OUT)
file mkdir $out

proc progress {text} {
    puts "session: $text"
    flush stdout
}

# Read the corner's libraries
progress "reading [llength $::env(CHECK_LIBS)] Liberty files"
foreach file $::env(CHECK_LIBS) {
    read_liberty $file
}

# Link the netlists
# The top's netlist names the partition as a module, so reading the
# partition's netlist ahead of the link puts its gates in every copy.
foreach file $::env(CHECK_NETLISTS) {
    progress "reading $file"
    read_verilog $file
}
link_design $::env(CHECK_DESIGN)

# Read the constraints at the grade's clk period
# The tree is built, so the SDC takes its port budgets from the mean clock
# arrival, as at sign-off.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
set ::CLK_PERIOD $::env(CHECK_PERIOD)
progress "clk period $::CLK_PERIOD ps"
progress "reading $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Derate the partition's SRAMs as its own SDC does
# The top's SDC names only the store SRAMs, so in a flat session the
# response SRAMs would otherwise go without their 10% derate.
if {$::env(CHECK_EXTRA_SDC) ne ""} {
    set extra [open $::env(CHECK_EXTRA_SDC)]
    foreach line [split [read $extra] "\n"] {
        if {[regexp {^\s*set_timing_derate\s.*get_lib_cells} $line]} {
            progress "applying [string trim $line]"
            eval $line
        }
    }
    close $extra
}

# Read the parasitics
progress "reading $::env(CHECK_SPEF)"
read_spef $::env(CHECK_SPEF)
foreach instance $::env(CHECK_BLOCKS) {
    progress "reading $::env(CHECK_BLOCK_SPEF) for $instance"
    read_spef -path $instance $::env(CHECK_BLOCK_SPEF)
}

# Count drivers without parasitics
# Unused SRAM outputs and the carry outputs of adders that nothing reads have
# no wire, so only drivers with a load are counted.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set report [open $out/parasitics.rpt w]
puts $report $text
close $report
set bare {}
foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pins [get_pins -quiet $name]
    if {![llength $pins]} {
        set pins [get_ports -quiet $name]
    }
    if {![llength $pins]} {
        lappend bare $name
        continue
    }
    # An unconnected pin gives the net NULL
    set nets [lsearch -all -inline -not -exact [get_nets -quiet -of_objects $pins] NULL]
    if {[llength $nets] && [llength [get_pins -quiet -of_objects $nets -filter "direction == input"]]} {
        lappend bare $name
    }
}

# Report paths and skew
progress "timing"
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $out/hold.rpt
report_clock_skew -setup -digits 1 > $out/skew.rpt
report_clock_skew -hold -digits 1 >> $out/skew.rpt

# Write the figures
set summary [open $out/summary.txt w]
foreach clock [all_clocks] {
    puts $summary "period [get_name $clock] [get_property $clock period]"
}
puts $summary "setup_wns [worst_slack -max]"
puts $summary "setup_tns [total_negative_slack -max]"
puts $summary "hold_wns [worst_slack -min]"
puts $summary "hold_tns [total_negative_slack -min]"
puts $summary "unannotated [llength $bare] [lrange $bare 0 4]"
close $summary

# Collect the clock pins of every register and SRAM
# The timer lists one clock pin a macro among the registers, so the store
# SRAMs' write clocks are added from their Liberty.
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
foreach master $::env(CHECK_MACROS) {
    set clocks {}
    foreach port [get_lib_pins -quiet -of_objects [get_lib_cells -quiet */$master]] {
        if {[get_property $port is_clock]} {
            lappend clocks [get_name $port]
        }
    }
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
        foreach pin [get_pins -quiet -of_objects $cell] {
            if {[get_property $pin lib_pin_name] in $clocks} {
                dict set sinks [get_full_name $pin] $pin
            }
        }
    }
}

# Write the rising arrival of each clock at each pin
# Early and late are written apart, less the edge's own time in the clock's
# waveform.
progress "writing the clock arrivals at [dict size $sinks] pins"
set rise {}
foreach clock [all_clocks] {
    dict set rise [get_name $clock] [sta::time_sta_ui [lindex [$clock waveform] 0]]
}
set arrivals [open $out/arrivals.txt w]
dict for {name pin} $sinks {
    with_output_to_variable text [list report_arrival $pin]
    set cell [get_property [$pin instance] ref_name]
    set found 0
    foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
        if {[dict exists $rise $clock]} {
            puts $arrivals [format "%s %s %s %.2f %.2f" $clock $name $cell \
                [expr {$early - [dict get $rise $clock]}] [expr {$late - [dict get $rise $clock]}]]
            incr found
        }
    }
    if {!$found} {
        puts $arrivals "unclocked $name $cell 0 0"
    }
}

# Write the clock arrival at each partition's clk pin
# The timer keeps no arrival on a hierarchical pin, so the input of the
# partition's root clock buffer stands for it. Only the partition's short
# wire from its port lies between them.
foreach instance $::env(CHECK_BLOCKS) {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/clk] -filter "direction == input"] {
        with_output_to_variable text [list report_arrival $pin]
        if {[regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
            puts $arrivals [format "entry %s %s %.2f %.2f" [get_full_name $pin] \
                [get_property [$pin instance] ref_name] $early $late]
        }
    }
}
close $arrivals
progress "done"
