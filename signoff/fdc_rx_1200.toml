include = "signoff/fdc_rx_1200.limits.toml"
design = "designs/fdc_rx_1200.json"

[files]
synth = "build/fdc_rx/synth/fdc_rx.v"
def = "build/fdc_rx/final/fdc_rx.def"
gds = "build/fdc_rx/final/fdc_rx.gds"

[[mode]]
name = "func"
sdc = ["constraints/fdc_rx.sdc"]
vars = { CLK_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/fdc_rx.sdc"]
vars = { CLK_PERIOD = "833" }

# Partition port budgets: 40% of the period on every port
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.3332]
output_ns = [0.0, 0.3332]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"

# Partition testbench: words at the traffic rule's limit against reads, two
# words queued for one bank as the partition's reset begins, and negate bits
# at even and odd slots
[[extra_bench]]
top = "fdc_rx_tb"
files = ["tb/macros/fakeram_256x128.v", "tb/fdc_ref_pkg.sv", "tb/fdc_rx_tb.sv"]
plusargs = ["+test=rule_edge +seed=1", "+test=rule_edge +seed=2", "+test=reset_queue +seed=1", "+test=negate_slots +seed=1"]

# Release 1.5 power target of the 1.2 GHz grade (specification, section Release 1.5, Targets)
[[goal]]
figure = "power_mw"
max = 33.8
