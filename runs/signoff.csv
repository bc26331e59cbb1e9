name,figure,value
txp_slice,bench_power_from_ns,1490
txp_slice,bench_power_to_ns,3538
txp_slice,bench_tile_cycles,128
txp_slice,bench_tile_cycles_blocked,128
txp_slice,bench_tile_cycles_swizzled,128
txp_slice,cell_area_um2,5458.66
txp_slice,core_area_um2,12899.6
txp_slice,die_area_um2,13121
txp_slice,excepted_endpoints,0
txp_slice,exceptions,1
txp_slice,hold_slack_ns,0.00714
txp_slice,period_ns,1
txp_slice,power_mw,68.06
txp_slice,setup_slack_ns,0.012681
txp_slice,synth_cells,32975
txp_slice,timed_endpoints,27704
txp_slice,wire_length_um,419805
txp_top,bench_power_from_ns,1490
txp_top,bench_power_to_ns,3538
txp_top,bench_tile_cycles,128
txp_top,bench_tile_cycles_blocked,128
txp_top,bench_tile_cycles_swizzled,128
txp_top,cell_area_um2,10984.9
txp_top,core_area_um2,91514.1
txp_top,die_area_um2,93374.1
txp_top,excepted_endpoints,2222
txp_top,exceptions,11
txp_top,hold_slack_ns,0.004116
txp_top,max_delays_ns,1
txp_top,period_ns,1
txp_top,power_mw,373.655
txp_top,setup_slack_ns,0.007599
txp_top,synth_cells,46209
txp_top,timed_endpoints,83967
txp_top,wire_length_um,846427
