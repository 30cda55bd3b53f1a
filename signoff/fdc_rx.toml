include = "signoff/fdc_rx.limits.toml"
design = "designs/fdc_rx.json"

[files]
synth = "build/fdc_rx/synth/fdc_rx.v"
def = "build/fdc_rx/final/fdc_rx.def"
gds = "build/fdc_rx/final/fdc_rx.gds"

[[mode]]
name = "func"
sdc = ["constraints/fdc_rx.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fdc_rx_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"
