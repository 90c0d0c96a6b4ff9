name,figure,value
pcs_tile,bench_blocks_dropped,0
pcs_tile,bench_blocks_per_kcycle,4211
pcs_tile,bench_cycles,2985
pcs_tile,cell_area_um2,4596.01
pcs_tile,core_area_um2,18750.1
pcs_tile,die_area_um2,18750.1
pcs_tile,excepted_endpoints,16
pcs_tile,exceptions,5
pcs_tile,hold_slack_ns,0.007501
pcs_tile,max_delays_ns,5
pcs_tile,period_ns,0.6779
pcs_tile,power_mw,115.191
pcs_tile,setup_slack_ns,0.029287
pcs_tile,synth_cells,20860
pcs_tile,timed_endpoints,55209
pcs_tile,wire_length_um,341780
