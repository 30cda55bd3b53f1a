# Gyongyos-FDC receiver partition, 1.2 GHz grade: limits from the specification
kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# SRAM power for IR scaled from 1.0625 GHz to 1.2 GHz
macro_mw.fakeram_256x128 = 4.52

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# Outline at RTL freeze: 87.264 x 173.34 um, the core sized for 54% utilization
[[goal]]
figure = "die_area_um2"
max = 15127
