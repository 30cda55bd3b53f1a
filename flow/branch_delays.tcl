# SRAM clock branch arrivals

source flow/load.tcl
source flow/clock_procs.tcl
read_db $results/$::env(BRANCH_DB)
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {$::env(BRANCH_EXTRACT)} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef $results/branch_delays.spef
    write_spef $spef
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

proc at {pin} {
    return [format %.1f [clock_arrival $pin SS]]
}
set block [ord::get_db_block]
foreach inst [lsort -dictionary [lmap inst [$block getInsts] {$inst getName}]] {
    set gate [$block findInst $inst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set sram ""
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
            set sram [pin_name $load]
        }
    }
    if {$sram eq ""} {
        continue
    }
    set chain {}
    set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
    while {$driver ne "NULL" && [string match clock_* [[$driver getInst] getName]]
           && [llength [[$driver getNet] getITerms]] == 2} {
        set chain [linsert $chain 0 [$driver getInst]]
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    puts "branch of $sram:"
    foreach cell $chain {
        set name [$cell getName]
        set wire [[[$cell findITerm Y] getNet] getWire]
        set length [expr {$wire eq "NULL" ? "unrouted" : [format "%.1f um" [expr {[$wire getLength] / 1000.0}]]}]
        puts [format "  %-28s %-20s A %7s  Y %7s ps, output wire %s" $name [[$cell getMaster] getName] \
            [at $name/A] [at $name/Y] $length]
    }
    set name [get_full_name [get_cells -of_objects [get_pins $sram]]]
    puts [format "  %-28s %-20s CLK %7s  GCLK %7s ps" gate [[$gate getMaster] getName] \
        [at [$gate getName]/CLK] [at [$gate getName]/GCLK]]
    puts [format "  %-28s %7s ps" "SRAM clock pin" [at $sram]]
}
