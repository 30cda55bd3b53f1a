include = "signoff/fdc_rx.limits.toml"
design = "eco/fdc_rx.json"

[files]
synth = "build/eco/fdc_rx/synth/fdc_rx.v"
def = "build/eco/fdc_rx/final/fdc_rx.def"
gds = "build/eco/fdc_rx/final/fdc_rx.gds"

[[mode]]
name = "func"
sdc = ["constraints/fdc_rx.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fdc_rx.sdc"]

# Partition port budgets: 40% of the period on every port
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.3764]
output_ns = [0.0, 0.3764]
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

# Partition testbench: words at the traffic rule's limit against reads, and
# two words queued for one bank as the partition's reset begins
[[extra_bench]]
top = "fdc_rx_tb"
files = ["tb/macros/fakeram_256x128.v", "build/eco/src/tb/fdc_ref_pkg.sv", "build/eco/src/tb/fdc_rx_tb.sv"]
plusargs = ["+test=rule_edge +seed=1", "+test=rule_edge +seed=2", "+test=reset_queue +seed=1"]

# Start database and what the ECO keeps
[frozen]
start = "build/fdc_rx/final/fdc_rx.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_29902_", "_29890_", "_29892_", "_29903_", "_29904_", "_29886_", "_29888_", "_29905_", "_29906_", "_29894_", "_29896_", "_29907_", "_29908_", "_29882_", "_29884_", "_29909_", "_17346_", "rebuffer1652", "_29880_", "rebuffer447", "rebuffer442", "rebuffer443", "rebuffer438"]
reason = "the ECO removes these 23 gates of the bank queues' old reset logic, which drive nothing once each queue register's input is moved to its new cone (build/eco/fdc_rx/eco_cells.txt lists them)"

# Release 1.1 power target (specification, section Budgets)
[[goal]]
figure = "power_mw"
max = 30.0

# ECO targets (specification, section Release 1.2 ECO)
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_moved"

[[goal]]
figure = "nets_rerouted"
