# Layout picture

foreach file [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $file
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set resolution $::env(PICTURE_RESOLUTION)

# Hide the supplies, the wires, fill and taps
# The top's signal wires cross the band on M5 to M7 and would hide its
# SRAMs, so the picture shows cells and macros alone.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# Fill the standard cells in one colour
# Macros and partitions keep the viewer's own fill and outline.
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
        gui::highlight_inst [$inst getName] 1
    }
}

# Label the macros too narrow for their names
# The viewer leaves out a name that does not fit, as on the store SRAMs,
# so such a macro gets the index of its generate loop at its centre.
foreach inst $macros {
    set box [$inst getBBox]
    set width [ord::dbu_to_microns [$box getDX]]
    set name [string map {\\ {}} [$inst getName]]
    if {$width / $resolution < 50 && [regexp {\[(\d+)\]} $name -> index]} {
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        add_label -position [list $x $y] -anchor center -color black -size 9 $index
    }
}

# Draw the die
set die [$block getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -resolution $resolution $::env(PICTURE_PNG)
