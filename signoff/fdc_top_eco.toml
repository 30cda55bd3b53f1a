include = "signoff/fdc_top.limits.toml"
design = "eco/fdc_top.json"
patience = 3

[files]
synth = "build/metal/fdc_top/synth/fdc_top.v"
def = "build/metal/fdc_top/final/fdc_top.def"
gds = "build/metal/fdc_top/final/fdc_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/fdc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fdc_top.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

# The partition of release 1.3, unchanged
[[macro]]
name = "fdc_rx"
lef = "build/fdc_rx/views/fdc_rx.lef"
gds = "build/fdc_rx/final/fdc_rx.gds"
lib = { slow = "build/fdc_rx/views/fdc_rx_SS.lib", typical = "build/fdc_rx/views/fdc_rx_TT.lib", fast = "build/fdc_rx/views/fdc_rx_FF.lib" }

# Unread AXI bits
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "the registers are word aligned and the low two address bits are ignored; write data bits outside a register's fields are ignored (interface description, registers)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"

# Release 1.1 power target (specification, section Budgets)
[[goal]]
figure = "power_mw"
max = 200.0

# Start database and what the metal-only change keeps (specification, section Release 1.4)
[frozen]
start = "build/fdc_top/final/fdc_top.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
reason = "a metal-only change on the release 1.3 base, on M1 to M4 and the vias between them"

# Metal-only ECO targets (specification, section Release 1.4)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
