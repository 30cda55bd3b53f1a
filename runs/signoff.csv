name,figure,value
fdc_rx,bench_block_cycles,512
fdc_rx,cell_area_um2,2551.19
fdc_rx,core_area_um2,15079.2
fdc_rx,die_area_um2,15126.3
fdc_rx,excepted_endpoints,0
fdc_rx,exceptions,1
fdc_rx,hold_slack_ns,0.006377
fdc_rx,period_ns,0.941
fdc_rx,power_mw,29.2314
fdc_rx,setup_slack_ns,0.133537
fdc_rx,synth_cells,15119
fdc_rx,timed_endpoints,11248
fdc_rx,wire_length_um,90530.6
fdc_rx_1200,bench_block_cycles,512
fdc_rx_1200,cell_area_um2,2551.19
fdc_rx_1200,core_area_um2,15079.2
fdc_rx_1200,die_area_um2,15126.3
fdc_rx_1200,excepted_endpoints,0
fdc_rx_1200,exceptions,1
fdc_rx_1200,hold_slack_ns,0.006377
fdc_rx_1200,period_ns,0.833
fdc_rx_1200,power_mw,32.957
fdc_rx_1200,setup_slack_ns,0.025537
fdc_rx_1200,synth_cells,15119
fdc_rx_1200,timed_endpoints,11248
fdc_rx_1200,wire_length_um,90530.6
fdc_top,bench_block_cycles,512
fdc_top,cell_area_um2,2432
fdc_top,core_area_um2,10932.6
fdc_top,die_area_um2,82801.7
fdc_top,excepted_endpoints,20
fdc_top,exceptions,2
fdc_top,hold_slack_ns,0.008611
fdc_top,period_ns,0.941
fdc_top,power_mw,197.021
fdc_top,setup_slack_ns,0.129891
fdc_top,synth_cells,10717
fdc_top,timed_endpoints,17998
fdc_top,wire_length_um,216537
fdc_top_1200,bench_block_cycles,512
fdc_top_1200,cell_area_um2,2432
fdc_top_1200,core_area_um2,10932.6
fdc_top_1200,die_area_um2,82801.7
fdc_top_1200,excepted_endpoints,20
fdc_top_1200,exceptions,2
fdc_top_1200,hold_slack_ns,0.008611
fdc_top_1200,period_ns,0.833
fdc_top_1200,power_mw,222.133
fdc_top_1200,setup_slack_ns,0.021891
fdc_top_1200,synth_cells,10717
fdc_top_1200,timed_endpoints,17998
fdc_top_1200,wire_length_um,216537
