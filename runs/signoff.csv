name,figure,value
pcs_tile,bench_blocks_dropped,0
pcs_tile,bench_blocks_per_kcycle,4211
pcs_tile,bench_cycles,2985
pcs_tile,cell_area_um2,4589.2
pcs_tile,core_area_um2,18750
pcs_tile,die_area_um2,18750
pcs_tile,excepted_endpoints,16
pcs_tile,exceptions,5
pcs_tile,hold_slack_ns,0.00479
pcs_tile,max_delays_ns,5
pcs_tile,period_ns,0.6779
pcs_tile,power_mw,115.06
pcs_tile,setup_slack_ns,0.015266
pcs_tile,synth_cells,20989
pcs_tile,timed_endpoints,55223
pcs_tile,wire_length_um,312560
