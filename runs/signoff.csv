name,figure,value
fdc_rx,bench_block_cycles,512
fdc_rx,cell_area_um2,2582.73
fdc_rx,core_area_um2,15079.2
fdc_rx,die_area_um2,15126.3
fdc_rx,excepted_endpoints,0
fdc_rx,exceptions,1
fdc_rx,hold_slack_ns,0.00373
fdc_rx,period_ns,0.941
fdc_rx,power_mw,29.0009
fdc_rx,setup_slack_ns,0.024316
fdc_rx,synth_cells,15314
fdc_rx,timed_endpoints,10956
fdc_rx,wire_length_um,104492
fdc_top,bench_block_cycles,512
fdc_top,cell_area_um2,2287.12
fdc_top,core_area_um2,10932.6
fdc_top,die_area_um2,82801.7
fdc_top,excepted_endpoints,0
fdc_top,exceptions,1
fdc_top,hold_slack_ns,0.002722
fdc_top,period_ns,0.941
fdc_top,power_mw,195.512
fdc_top,setup_slack_ns,0.034109
fdc_top,synth_cells,10189
fdc_top,timed_endpoints,17422
fdc_top,wire_length_um,204579
fdc_top_eco,bench_block_cycles,512
fdc_top_eco,cell_area_um2,2287.12
fdc_top_eco,core_area_um2,10932.6
fdc_top_eco,die_area_um2,82801.7
fdc_top_eco,excepted_endpoints,0
fdc_top_eco,exceptions,1
fdc_top_eco,hold_slack_ns,0.004854
fdc_top_eco,period_ns,0.941
fdc_top_eco,power_mw,195.514
fdc_top_eco,setup_slack_ns,0.034104
fdc_top_eco,synth_cells,10318
fdc_top_eco,timed_endpoints,17422
fdc_top_eco,wire_length_um,204862
