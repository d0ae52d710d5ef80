name,figure,value
huchen_vrs,bench_color_to_write_cycles,3
huchen_vrs,bench_pixels_per_cycle,128
huchen_vrs,bench_requests_per_cycle,1
huchen_vrs,bench_requests_per_cycle_tile0,1
huchen_vrs,bench_requests_per_cycle_tile1,1
huchen_vrs,bench_requests_per_cycle_tile2,1
huchen_vrs,bench_requests_per_cycle_tile3,1
huchen_vrs,bench_requests_per_cycle_tile4,1
huchen_vrs,bench_requests_per_cycle_tile5,1
huchen_vrs,bench_requests_per_cycle_tile6,1
huchen_vrs,bench_requests_per_cycle_tile7,1
huchen_vrs,bench_tag_to_request_cycles,4
huchen_vrs,cell_area_um2,1733.45
huchen_vrs,core_area_um2,55213.6
huchen_vrs,die_area_um2,55213.6
huchen_vrs,excepted_endpoints,1576
huchen_vrs,exceptions,9
huchen_vrs,hold_slack_ns,0.005889
huchen_vrs,max_delays_ns,2.25
huchen_vrs,period_ns,1
huchen_vrs,power_mw,60.2326
huchen_vrs,setup_slack_ns,0.028924
huchen_vrs,synth_cells,3728
huchen_vrs,timed_endpoints,29696
huchen_vrs,wire_length_um,180264
huchen_vrs_eco,bench_color_to_write_cycles,3
huchen_vrs_eco,bench_pixels_per_cycle,128
huchen_vrs_eco,bench_requests_per_cycle,1
huchen_vrs_eco,bench_requests_per_cycle_tile0,1
huchen_vrs_eco,bench_requests_per_cycle_tile1,1
huchen_vrs_eco,bench_requests_per_cycle_tile2,1
huchen_vrs_eco,bench_requests_per_cycle_tile3,1
huchen_vrs_eco,bench_requests_per_cycle_tile4,1
huchen_vrs_eco,bench_requests_per_cycle_tile5,1
huchen_vrs_eco,bench_requests_per_cycle_tile6,1
huchen_vrs_eco,bench_requests_per_cycle_tile7,1
huchen_vrs_eco,bench_tag_to_request_cycles,4
huchen_vrs_eco,cell_area_um2,1765.23
huchen_vrs_eco,core_area_um2,56995.2
huchen_vrs_eco,die_area_um2,56995.2
huchen_vrs_eco,excepted_endpoints,1548
huchen_vrs_eco,exceptions,9
huchen_vrs_eco,hold_slack_ns,0.015015
huchen_vrs_eco,max_delays_ns,2.25
huchen_vrs_eco,period_ns,1
huchen_vrs_eco,power_mw,67.9402
huchen_vrs_eco,setup_slack_ns,0.026181
huchen_vrs_eco,synth_cells,4367
huchen_vrs_eco,timed_endpoints,29657
huchen_vrs_eco,wire_length_um,175938
huchen_vrs_shift,bench_color_to_write_cycles,3
huchen_vrs_shift,bench_pixels_per_cycle,128
huchen_vrs_shift,bench_requests_per_cycle,1
huchen_vrs_shift,bench_requests_per_cycle_tile0,1
huchen_vrs_shift,bench_requests_per_cycle_tile1,1
huchen_vrs_shift,bench_requests_per_cycle_tile2,1
huchen_vrs_shift,bench_requests_per_cycle_tile3,1
huchen_vrs_shift,bench_requests_per_cycle_tile4,1
huchen_vrs_shift,bench_requests_per_cycle_tile5,1
huchen_vrs_shift,bench_requests_per_cycle_tile6,1
huchen_vrs_shift,bench_requests_per_cycle_tile7,1
huchen_vrs_shift,bench_tag_to_request_cycles,4
huchen_vrs_shift,cell_area_um2,1733.45
huchen_vrs_shift,core_area_um2,55213.6
huchen_vrs_shift,die_area_um2,55213.6
huchen_vrs_shift,power_mw,42.5969
vrs_tile,bench_color_to_write_cycles,3
vrs_tile,bench_pixels_per_cycle,128
vrs_tile,bench_requests_per_cycle,1
vrs_tile,bench_requests_per_cycle_tile0,1
vrs_tile,bench_requests_per_cycle_tile1,1
vrs_tile,bench_requests_per_cycle_tile2,1
vrs_tile,bench_requests_per_cycle_tile3,1
vrs_tile,bench_requests_per_cycle_tile4,1
vrs_tile,bench_requests_per_cycle_tile5,1
vrs_tile,bench_requests_per_cycle_tile6,1
vrs_tile,bench_requests_per_cycle_tile7,1
vrs_tile,bench_tag_to_request_cycles,4
vrs_tile,cell_area_um2,3133.04
vrs_tile,core_area_um2,5080.84
vrs_tile,die_area_um2,5393.43
vrs_tile,excepted_endpoints,0
vrs_tile,exceptions,6
vrs_tile,hold_slack_ns,0.005611
vrs_tile,period_ns,1
vrs_tile,power_mw,6.59274
vrs_tile,setup_slack_ns,0.042663
vrs_tile,synth_cells,13802
vrs_tile,timed_endpoints,30255
vrs_tile,wire_length_um,145129
vrs_tile_shift,cell_area_um2,3133.04
vrs_tile_shift,core_area_um2,5080.84
vrs_tile_shift,die_area_um2,5393.43
vrs_tile_shift,power_mw,5.14454
