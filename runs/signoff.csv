name,figure,value
fdc_rx,bench_block_cycles,512
fdc_rx,cell_area_um2,2527.47
fdc_rx,core_area_um2,15079.2
fdc_rx,die_area_um2,15126.3
fdc_rx,excepted_endpoints,0
fdc_rx,exceptions,1
fdc_rx,hold_slack_ns,0.003177
fdc_rx,period_ns,0.941
fdc_rx,power_mw,36.5952
fdc_rx,setup_slack_ns,0.027943
fdc_rx,synth_cells,15234
fdc_rx,timed_endpoints,10948
fdc_rx,wire_length_um,102095
fdc_top,bench_block_cycles,512
fdc_top,cell_area_um2,2285.5
fdc_top,core_area_um2,10932.6
fdc_top,die_area_um2,82801.7
fdc_top,excepted_endpoints,0
fdc_top,exceptions,1
fdc_top,hold_slack_ns,0.005477
fdc_top,period_ns,0.941
fdc_top,power_mw,225.943
fdc_top,setup_slack_ns,0.068194
fdc_top,synth_cells,10315
fdc_top,timed_endpoints,17422
fdc_top,wire_length_um,206982
