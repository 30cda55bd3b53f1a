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
fdc_top,cell_area_um2,2278.91
fdc_top,core_area_um2,10932.6
fdc_top,die_area_um2,82801.7
fdc_top,excepted_endpoints,0
fdc_top,exceptions,1
fdc_top,hold_slack_ns,0.007909
fdc_top,period_ns,0.941
fdc_top,power_mw,195.399
fdc_top,setup_slack_ns,0.088896
fdc_top,synth_cells,10318
fdc_top,timed_endpoints,17422
fdc_top,wire_length_um,202527
