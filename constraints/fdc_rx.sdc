# Receiver partition constraints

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
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable
# Hold scan_en in the sign-off modes only. The layout flow reads this file
# without SIGNOFF_MODE and leaves scan_en free, so that the shift paths get
# hold repair as well.
if {[info exists ::SIGNOFF_MODE]} {
    set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
}

# Port drivers and loads
# Leave the driver out when a timing view is written, because the view
# would count the driver's delay into every arc.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets
# Every port gets 40% of the period outside, in both modes.
source /opt/signoff/sdc.tcl
set port_delay [expr {0.4 * $period}]
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $port_delay $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $port_delay [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the response SRAMs by 10%, because their only view is typical
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
