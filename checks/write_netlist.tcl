# Netlist of a placed level

# Read the views and the layout
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

# Write the netlist
write_verilog $::env(CHECK_NETLIST)
