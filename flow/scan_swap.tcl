# Scan flop swap

source flow/load.tcl
read_db $results/2_grid.odb

# Swap every plain flop for its scan twin
# The masters differ in pins, so each flop is rebuilt under its own name
# with the same nets. ASAP7 scan flops have only QN, like the flops they
# replace, so no net changes polarity.
set block [ord::get_db_block]
set database [ord::get_db]
set port [$block findBTerm scan_en]
set scan_enable [$port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $port connect $scan_enable
}
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> size vt]} {
        continue
    }
    set twin [$database findMaster SDFHx${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "swapped $swapped flops for scan flops"

# Refuse flops without a twin
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
        error "[$inst getName] ($master) has no scan twin"
    }
}

global_connect
write_db $results/3_scan.odb
