name,figure,value
dpa_tile,bench_bf16_macs_per_cycle,64
dpa_tile,bench_cycles,10037
dpa_tile,bench_fp8_macs_per_cycle,256
dpa_tile,bench_lanes_per_tile,4
dpa_tile,cell_area_um2,5160.87
dpa_tile,core_area_um2,8203.06
dpa_tile,die_area_um2,8293.1
dpa_tile,excepted_endpoints,0
dpa_tile,exceptions,6
dpa_tile,hold_slack_ns,0.008652
dpa_tile,period_ns,1.176
dpa_tile,power_mw,11.3785
dpa_tile,setup_slack_ns,0.045204
dpa_tile,synth_cells,28603
dpa_tile,timed_endpoints,39555
dpa_tile,wire_length_um,173711
dpa_tile-rec,bench_bf16_macs_per_cycle,64
dpa_tile-rec,bench_cycles,10037
dpa_tile-rec,bench_fp8_macs_per_cycle,256
dpa_tile-rec,bench_lanes_per_tile,4
dpa_tile-rec,cell_area_um2,5160.87
dpa_tile-rec,core_area_um2,8203.06
dpa_tile-rec,die_area_um2,8293.1
dpa_tile-rec,excepted_endpoints,0
dpa_tile-rec,exceptions,6
dpa_tile-rec,hold_slack_ns,0.008929
dpa_tile-rec,period_ns,1.176
dpa_tile-rec,power_mw,10.6303
dpa_tile-rec,setup_slack_ns,0.042079
dpa_tile-rec,synth_cells,28603
dpa_tile-rec,timed_endpoints,39555
dpa_tile-rec,wire_length_um,173711
dpa_top,bench_bf16_macs_per_cycle,64
dpa_top,bench_cycles,10037
dpa_top,bench_fp8_macs_per_cycle,256
dpa_top,bench_lanes_per_tile,4
dpa_top,bf16_macs_per_cycle_at_4_lanes,64
dpa_top,cell_area_um2,7244.52
dpa_top,core_area_um2,49921
dpa_top,die_area_um2,128228
dpa_top,excepted_endpoints,17362
dpa_top,exceptions,14
dpa_top,fp8_macs_per_cycle_at_4_lanes,256
dpa_top,hold_slack_ns,0.006449
dpa_top,max_delays_ns,16.176
dpa_top,period_ns,1.176
dpa_top,power_mw,159.589
dpa_top,setup_slack_ns,0.150424
dpa_top,synth_cells,21042
dpa_top,timed_endpoints,54996
dpa_top,wire_length_um,802814
dpa_top-area,bench_bf16_macs_per_cycle,64
dpa_top-area,bench_cycles,10037
dpa_top-area,bench_fp8_macs_per_cycle,256
dpa_top-area,bench_lanes_per_tile,4
dpa_top-area,bf16_macs_per_cycle_at_4_lanes,64
dpa_top-area,cell_area_um2,5058.3
dpa_top-area,core_area_um2,49921
dpa_top-area,die_area_um2,128228
dpa_top-area,excepted_endpoints,17373
dpa_top-area,exceptions,15
dpa_top-area,fp8_macs_per_cycle_at_4_lanes,256
dpa_top-area,hold_slack_ns,0.00701
dpa_top-area,max_delays_ns,16.176
dpa_top-area,period_ns,1.176
dpa_top-area,power_mw,150.138
dpa_top-area,setup_slack_ns,0.045475
dpa_top-area,synth_cells,21237
dpa_top-area,timed_endpoints,55013
dpa_top-area,wire_length_um,716136
dpa_top-eco,bench_bf16_macs_per_cycle,64
dpa_top-eco,bench_cycles,10037
dpa_top-eco,bench_fp8_macs_per_cycle,256
dpa_top-eco,bench_lanes_per_tile,4
dpa_top-eco,bf16_macs_per_cycle_at_4_lanes,64
dpa_top-eco,cell_area_um2,7247.89
dpa_top-eco,core_area_um2,49921
dpa_top-eco,die_area_um2,128228
dpa_top-eco,excepted_endpoints,17375
dpa_top-eco,exceptions,15
dpa_top-eco,fp8_macs_per_cycle_at_4_lanes,256
dpa_top-eco,hold_slack_ns,0.006356
dpa_top-eco,max_delays_ns,16.176
dpa_top-eco,period_ns,1.176
dpa_top-eco,power_mw,159.612
dpa_top-eco,setup_slack_ns,0.150377
dpa_top-eco,synth_cells,21237
dpa_top-eco,timed_endpoints,55014
dpa_top-eco,wire_length_um,808733
dpa_top-fix,bench_bf16_macs_per_cycle,64
dpa_top-fix,bench_cycles,10037
dpa_top-fix,bench_fp8_macs_per_cycle,256
dpa_top-fix,bench_lanes_per_tile,4
dpa_top-fix,bf16_macs_per_cycle_at_4_lanes,64
dpa_top-fix,cell_area_um2,5055.12
dpa_top-fix,core_area_um2,49921
dpa_top-fix,die_area_um2,128228
dpa_top-fix,excepted_endpoints,17353
dpa_top-fix,exceptions,17
dpa_top-fix,fp8_macs_per_cycle_at_4_lanes,256
dpa_top-fix,hold_slack_ns,0.006326
dpa_top-fix,max_delays_ns,16.176
dpa_top-fix,period_ns,1.176
dpa_top-fix,power_mw,150.066
dpa_top-fix,setup_slack_ns,0.052402
dpa_top-fix,synth_cells,21312
dpa_top-fix,timed_endpoints,55106
dpa_top-fix,wire_length_um,715246
dpa_top-rec,bench_bf16_macs_per_cycle,64
dpa_top-rec,bench_cycles,10037
dpa_top-rec,bench_fp8_macs_per_cycle,256
dpa_top-rec,bench_lanes_per_tile,4
dpa_top-rec,bf16_macs_per_cycle_at_4_lanes,64
dpa_top-rec,cell_area_um2,7247.89
dpa_top-rec,core_area_um2,49921
dpa_top-rec,die_area_um2,128228
dpa_top-rec,excepted_endpoints,17375
dpa_top-rec,exceptions,15
dpa_top-rec,fp8_macs_per_cycle_at_4_lanes,256
dpa_top-rec,hold_slack_ns,0.006538
dpa_top-rec,max_delays_ns,16.176
dpa_top-rec,period_ns,1.176
dpa_top-rec,power_mw,152.388
dpa_top-rec,setup_slack_ns,0.046189
dpa_top-rec,synth_cells,21237
dpa_top-rec,timed_endpoints,55014
dpa_top-rec,wire_length_um,808733
