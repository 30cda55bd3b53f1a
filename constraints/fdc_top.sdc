# Top-level constraints

set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
}
# Take the grade's clk period, in ps
# A run sets CLK_PERIOD once for its grade, as a Tcl or an environment
# variable. Without one the period is the specification's 941 ps.
set clk_period 941
if {[info exists ::CLK_PERIOD]} {
    set clk_period $::CLK_PERIOD
} elseif {[info exists ::env(CLK_PERIOD)]} {
    set clk_period $::env(CLK_PERIOD)
}
set period [dict get [list func $clk_period shift 5000] $mode]

# Core clock
create_clock -name clk -period $period [get_ports clk]

# Scan enable
# Hold scan_en in the sign-off modes only. The layout flow reads this file
# without SIGNOFF_MODE and leaves scan_en free, so that the shift paths get
# hold repair as well.
if {[info exists ::SIGNOFF_MODE]} {
    set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
}

# Configuration clock
# The root clock gate passes every second clk edge. The store SRAM ports
# have clock gates of their own, so the root gate is found by the name of
# its wrapper. In shift mode scan_en holds every gate open and every
# register runs on clk.
if {$mode eq "func"} {
    set root_gate {}
    foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
        if {[string match *u_cfg_gate* [get_full_name $gate]]} {
            lappend root_gate $gate
        }
    }
    if {[llength $root_gate] != 1} {
        error "expected one root clock gate, found [llength $root_gate]"
    }
    create_generated_clock -name cfg_clk -source [get_ports clk] -edges {1 2 5} \
        [get_pins -of_objects $root_gate -filter "direction == output"]
}
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Port drivers and loads
# Leave the driver out when a timing view is written, because the view
# would count the driver's delay into every arc.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
proc port_budget {clock delay inputs outputs} {
    set outside [at_mean_arrival $clock]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $delay $inputs
        set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $delay $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}
if {$mode eq "func"} {
    port_budget clk 380 [get_ports spec_*] [get_ports out_*]
    port_budget clk 470 [get_ports {rsp_valid rsp_data*}] [get_ports rsp_ready]
    port_budget cfg_clk 940 [get_ports axi_* -filter "direction == input"] [get_ports axi_* -filter "direction == output"]
    port_budget cfg_clk 470 [get_ports cfg_rst_n] {}
    port_budget clk 470 [get_ports {rst_n scan_en scan_in*}] [get_ports {cfg_phase scan_out*}]
} else {
    port_budget clk 2000 [all_inputs -no_clocks] [all_outputs]
}

# Scan enable timing in the layout flow
# scan_en changes only between shift and capture, and a test holds it for
# at least two clk cycles before a capture edge, so its paths to clk
# registers and partitions get two cycles where the flow leaves it free.
# Sign-off holds it by case analysis and needs no exception.
if {![info exists ::SIGNOFF_MODE]} {
    set_multicycle_path -setup 2 -from [get_ports scan_en] -to [get_clocks clk]
    set_multicycle_path -hold 1 -from [get_ports scan_en] -to [get_clocks clk]
}

# The same rule holds for the cfg_clk registers' scan enables, whose
# capture edge comes every second clk edge. Their two clk cycles are given
# as a delay limit, because timers count a multicycle into a clock of half
# the frequency from different edges.
if {![info exists ::SIGNOFF_MODE] && $mode eq "func"} {
    set_max_delay [expr {2 * $period}] -from [get_ports scan_en] -to [get_clocks cfg_clk]
    set_min_delay 0 -from [get_ports scan_en] -to [get_clocks cfg_clk]
}

# Scan inputs in functional mode
# scan_en is 0 in functional mode, so a scan input reaches only scan
# multiplexer inputs that the enable deselects. The partitions' timing views
# cannot see that case and give each partition's scan_in pin a setup arc
# against its early clock pin, so the setup of these paths is left out in
# this mode. Shift mode times them, and their hold stays timed here.
if {$mode eq "func"} {
    set_false_path -setup -from [get_ports scan_in*]
}

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the store SRAMs by 10%, because their only view is typical
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
