include = "signoff/fdc_top_1200.limits.toml"
design = "designs/fdc_top_1200.json"
patience = 3

[files]
synth = "build/fdc_top/synth/fdc_top.v"
def = "build/fdc_top/final/fdc_top.def"
gds = "build/fdc_top/final/fdc_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/fdc_top.sdc"]
vars = { CLK_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/fdc_top.sdc"]
vars = { CLK_PERIOD = "833" }

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fdc_rx"
lef = "build/fdc_rx/views/fdc_rx.lef"
gds = "build/fdc_rx/final/fdc_rx.gds"
lib = { slow = "build/fdc_rx/views/fdc_rx_SS.lib", typical = "build/fdc_rx/views/fdc_rx_TT.lib", fast = "build/fdc_rx/views/fdc_rx_FF.lib" }
report = "build/signoff/fdc_rx_1200/report.json"

# Scan inputs in functional mode
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_rx*.scan_in"]
modes = ["func"]
reason = "scan_en is 0 in functional mode, so a scan input reaches only scan multiplexer inputs that the enable deselects; the constraints leave their setup out of that mode, and the floorplan and scan check proves that every scan_in port reaches only scan inputs; shift mode times them"

# Unread AXI bits
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "the registers are word aligned and the low two address bits are ignored; write data bits outside a register's fields are ignored (interface description, registers)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"

# Release 1.5 power target of the 1.2 GHz grade (specification, section Release 1.5, Targets)
[[goal]]
figure = "power_mw"
max = 225.9
